`timescale 1ns/1ps

module merapi_ofr_tb;

  import ofr_pkg::LANES;

  localparam int FLOW_BEATS = 1312;
  localparam int GRAD_BEATS = 512;
  localparam int OUT_BEATS = 392;
  localparam int CONFIG_WORDS = 10;
  localparam int MAX_CASES = 16;
  localparam int APB_BOUND = 10;
  localparam int SATURATING_ERRORS = 65540;

  // the sweeps scale inversely with the lane count, so the tile limit follows it
  localparam int TILE_LIMIT = LANES == 2 ? 40400 : 25000;
  localparam int TILE_TIMEOUT = 2 * TILE_LIMIT;

  localparam int FLOW = 0;
  localparam int GRAD = 1;

  // stream states of the framing model
  localparam int SEEK = 0;
  localparam int HEAD = 1;
  localparam int LOAD = 2;
  localparam int DONE = 3;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERR_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_TILE_COUNT = 12'h010;
  localparam logic [11:0] ADDR_CONFIG = 12'h014;
  localparam logic [11:0] ADDR_SOR = 12'h020;
  localparam logic [11:0] ADDR_ALPHA = 12'h024;
  localparam logic [11:0] ADDR_BETA = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h4F46_5202;

  localparam int WORD_SOR = 0;
  localparam int WORD_ALPHA = 1;
  localparam int WORD_BETA = 2;

  // clocks and resets
  real clk_period = 0.7407;
  real pclk_period = 5.0;
  real pclk_rise_time = 0.0;
  real core_release_time = 0.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // dut ports
  logic [255:0] s_flow_tdata = '0;
  logic s_flow_tvalid = 1'b0;
  logic s_flow_tlast = 1'b0;
  logic [8:0] s_flow_tuser = '0;
  logic s_flow_tready;
  logic [127:0] s_grad_tdata = '0;
  logic s_grad_tvalid = 1'b0;
  logic s_grad_tlast = 1'b0;
  logic [8:0] s_grad_tuser = '0;
  logic s_grad_tready;
  logic [255:0] m_out_tdata;
  logic m_out_tvalid;
  logic m_out_tlast;
  logic [8:0] m_out_tuser;
  logic m_out_tready = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  merapi_ofr dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_flow_tdata(s_flow_tdata),
    .s_flow_tvalid(s_flow_tvalid),
    .s_flow_tlast(s_flow_tlast),
    .s_flow_tuser(s_flow_tuser),
    .s_flow_tready(s_flow_tready),
    .s_grad_tdata(s_grad_tdata),
    .s_grad_tvalid(s_grad_tvalid),
    .s_grad_tlast(s_grad_tlast),
    .s_grad_tuser(s_grad_tuser),
    .s_grad_tready(s_grad_tready),
    .m_out_tdata(m_out_tdata),
    .m_out_tvalid(m_out_tvalid),
    .m_out_tlast(m_out_tlast),
    .m_out_tuser(m_out_tuser),
    .m_out_tready(m_out_tready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // edges are placed on an absolute grid, so the mean period is exact at 1 ps precision
  initial begin : core_clock
    real next_edge;
    void'($value$plusargs("period_ns=%f", clk_period));
    next_edge = 0.0;
    forever begin
      next_edge += clk_period / 2.0;
      #(next_edge - $realtime) clk = ~clk;
    end
  end

  initial begin : apb_clock
    real next_edge;
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    next_edge = 0.0;
    forever begin
      next_edge += pclk_period / 2.0;
      #(next_edge - $realtime) pclk = ~pclk;
      if (pclk)
        pclk_rise_time = $realtime;
    end
  end

  // run state
  string test_name = "";
  string case_dir = "tests/cases";
  longint cycle = 0;
  longint pclk_cycle = 0;
  longint watchdog_limit = 0;
  longint trace_from = 0;
  longint trace_to = 0;

  function automatic void fail(string message);
    $error("cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
  endfunction

  // run budget in whole tiles plus the run's own traffic
  function automatic void set_watchdog(int tiles, int extra);
    watchdog_limit = longint'(tiles) * TILE_LIMIT + extra;
  endfunction

  initial begin : watchdog
    forever begin
      @(posedge clk);
      if (watchdog_limit > 0 && cycle > watchdog_limit) begin
        $error("watchdog: run %s still going after %0d clk cycles", test_name, cycle);
        $finish;
      end
    end
  end

  // test cases
  string case_names [MAX_CASES];
  int case_count = 0;
  bit case_exact [MAX_CASES];
  bit case_near [MAX_CASES];
  logic [255:0] flow_data [0:MAX_CASES*FLOW_BEATS-1];
  logic [127:0] grad_data [0:MAX_CASES*GRAD_BEATS-1];
  logic [255:0] out_data [0:MAX_CASES*OUT_BEATS-1];
  logic [31:0] config_data [0:MAX_CASES*CONFIG_WORDS-1];

  function automatic bit hex_digit(byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f")
           || (character >= "A" && character <= "F");
  endfunction

  function automatic int data_lines(string path);
    int file;
    int lines;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    lines = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 0 && hex_digit(line[0]))
        lines++;
    end
    $fclose(file);
    return lines;
  endfunction

  function automatic void check_case_file(string path, int lines);
    int found;
    found = data_lines(path);
    if (found < 0)
      fail($sformatf("case file %s is missing", path));
    else if (found != lines)
      fail($sformatf("case file %s has %0d data lines, expected %0d", path, found, lines));
  endfunction

  function automatic int case_index(string name);
    int index;
    string path;
    for (int i = 0; i < case_count; i++)
      if (case_names[i] == name)
        return i;
    if (case_count == MAX_CASES) begin
      fail("too many cases");
      return 0;
    end
    index = case_count;
    path = {case_dir, "/", name};
    check_case_file({path, "/config.hex"}, CONFIG_WORDS);
    check_case_file({path, "/flow.hex"}, FLOW_BEATS);
    check_case_file({path, "/grad.hex"}, GRAD_BEATS);
    check_case_file({path, "/out.hex"}, OUT_BEATS);
    $readmemh({path, "/config.hex"}, config_data, index * CONFIG_WORDS, index * CONFIG_WORDS + CONFIG_WORDS - 1);
    $readmemh({path, "/flow.hex"}, flow_data, index * FLOW_BEATS, index * FLOW_BEATS + FLOW_BEATS - 1);
    $readmemh({path, "/grad.hex"}, grad_data, index * GRAD_BEATS, index * GRAD_BEATS + GRAD_BEATS - 1);
    $readmemh({path, "/out.hex"}, out_data, index * OUT_BEATS, index * OUT_BEATS + OUT_BEATS - 1);
    case_names[index] = name;
    case_count++;
    case_exact[index] = name == "uniform_pos" || name == "uniform_neg" || name == "den0" || name == "zero";
    case_near[index] = name == "outlier";
    return index;
  endfunction

  // register map
  logic [11:0] config_address [CONFIG_WORDS] = '{12'h020, 12'h024, 12'h028, 12'h02C, 12'h040, 12'h044, 12'h048,
                                                 12'h04C, 12'h050, 12'h054};
  logic [31:0] config_mask [CONFIG_WORDS] = '{32'h0000_000F, 32'h0000_00FF, 32'h00FF_FFFF, 32'h01FF_FFFF, '1, '1, '1,
                                              '1, '1, '1};

  function automatic logic [31:0] reset_value(int word);
    logic [31:0] value;
    value = '0;
    case (word)
      0: value = 32'h8;
      1: value = 32'h3;
      2: value = 32'h80;
      3: value = 32'h400;
      4, 5, 6, 7:
        for (int m = 0; m < 4; m++)
          value[8 * m +: 8] = 8'(255 - 16 * (4 * (word - 4) + m));
      default:
        for (int m = 0; m < 8; m++)
          value[4 * m +: 4] = 4'(15 - (8 * (word - 8) + m));
    endcase
    return value;
  endfunction

  function automatic int config_word(logic [11:0] address);
    for (int i = 0; i < CONFIG_WORDS; i++)
      if (config_address[i] == {address[11:2], 2'b00})
        return i;
    return -1;
  endfunction

  function automatic bit mapped(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word == ADDR_ID || word == ADDR_CTRL || word == ADDR_STATUS || word == ADDR_ERR_COUNT
           || word == ADDR_TILE_COUNT || word == ADDR_CONFIG || config_word(address) >= 0;
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // stream sources
  typedef struct {
    int id;
    int case_index;
    int tile;
    int beats;
    int stray_last;
    bit no_last;
    int wrong_number;
    longint not_before;
  } tile_t;

  typedef struct {
    int id;
    int case_index;
    int beat;
  } tag_t;

  tile_t source_queue [2][$];
  tile_t source_tile [2];
  bit source_busy [2] = '{1'b0, 1'b0};
  bit source_valid [2] = '{1'b0, 1'b0};
  bit source_taken [2] = '{1'b0, 1'b0};
  bit source_gate [2] = '{1'b1, 1'b1};
  int source_beat [2] = '{0, 0};
  int gap_percent [2] = '{0, 0};
  tag_t source_tag [2];
  tag_t fired_tag [2];
  int descriptor_count = 0;
  int next_tile = 0;
  bit junk_streams = 1'b0;
  bit junk_sof = 1'b0;
  bit heads_only = 1'b0;
  bit heads_only_held [2] = '{1'b0, 1'b0};
  logic [7:0] heads_only_tile = '0;
  bit quiet = 1'b0;
  bit junk_apb = 1'b0;

  // sink
  int ready_mode = 0;
  int ready_percent = 50;
  int burst_left = 0;
  bit burst_on = 1'b0;

  function automatic tile_t make_tile(int case_index);
    tile_t tile;
    tile.id = descriptor_count;
    descriptor_count++;
    tile.case_index = case_index;
    tile.tile = next_tile;
    next_tile = (next_tile + 1) % 256;
    tile.beats = -1;
    tile.stray_last = -1;
    tile.no_last = 1'b0;
    tile.wrong_number = -1;
    tile.not_before = 0;
    return tile;
  endfunction

  function automatic void push(int stream, tile_t tile);
    tile_t copy;
    copy = tile;
    if (copy.beats < 0)
      copy.beats = stream == FLOW ? FLOW_BEATS : GRAD_BEATS;
    source_queue[stream].push_back(copy);
  endfunction

  function automatic void push_tile(tile_t tile);
    push(FLOW, tile);
    push(GRAD, tile);
  endfunction

  function automatic void flush_sources();
    for (int s = 0; s < 2; s++) begin
      source_queue[s].delete();
      source_busy[s] = 1'b0;
      source_valid[s] = 1'b0;
      source_taken[s] = 1'b0;
    end
    s_flow_tvalid = 1'b0;
    s_grad_tvalid = 1'b0;
  endfunction

  function automatic bit sources_idle();
    return !source_busy[FLOW] && !source_busy[GRAD] && source_queue[FLOW].size() == 0
           && source_queue[GRAD].size() == 0;
  endfunction

  function automatic void drive_beat(int stream, bit valid, logic [255:0] data, bit last, logic [8:0] user);
    if (stream == FLOW) begin
      s_flow_tvalid = valid;
      s_flow_tdata = data;
      s_flow_tlast = last;
      s_flow_tuser = user;
    end else begin
      s_grad_tvalid = valid;
      s_grad_tdata = data[127:0];
      s_grad_tlast = last;
      s_grad_tuser = user;
    end
  endfunction

  function automatic void drive_source(int stream);
    tile_t tile;
    int beat;
    int beats;
    logic [255:0] data;
    logic [7:0] number;

    if (junk_streams) begin
      data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      source_valid[stream] = 1'b0;
      source_taken[stream] = 1'b0;
      source_tag[stream] = '{-1, -1, -1};
      drive_beat(stream, 1'($urandom_range(1)), data, 1'($urandom_range(1)),
                 {8'($urandom), junk_sof ? 1'($urandom_range(1)) : 1'b0});
      return;
    end

    // hold a beat until it is taken
    if (source_valid[stream] && !source_taken[stream])
      return;

    // a head on every beat, so each load ends in a framing error at its second beat
    if (heads_only || heads_only_held[stream]) begin
      source_valid[stream] = heads_only;
      source_taken[stream] = 1'b0;
      heads_only_held[stream] = heads_only;
      source_tag[stream] = '{-2, -1, 0};
      drive_beat(stream, heads_only, '0, 1'b0, {heads_only_tile, heads_only});
      return;
    end
    if (source_valid[stream]) begin
      source_beat[stream]++;
      if (source_beat[stream] >= source_tile[stream].beats)
        source_busy[stream] = 1'b0;
    end
    source_valid[stream] = 1'b0;
    source_taken[stream] = 1'b0;

    if (!source_busy[stream] && source_gate[stream] && source_queue[stream].size() > 0
        && cycle >= source_queue[stream][0].not_before) begin
      source_tile[stream] = source_queue[stream].pop_front();
      source_busy[stream] = 1'b1;
      source_beat[stream] = 0;
    end

    if (!source_busy[stream] || (source_beat[stream] > 0 && $urandom_range(99) < gap_percent[stream])) begin
      drive_beat(stream, 1'b0, '0, 1'b0, '0);
      return;
    end

    tile = source_tile[stream];
    beat = source_beat[stream];
    beats = stream == FLOW ? FLOW_BEATS : GRAD_BEATS;
    if (stream == FLOW)
      data = flow_data[tile.case_index * FLOW_BEATS + beat];
    else
      data = {128'b0, grad_data[tile.case_index * GRAD_BEATS + beat]};
    number = beat == tile.wrong_number ? 8'(tile.tile + 77) : 8'(tile.tile);
    source_valid[stream] = 1'b1;
    source_tag[stream] = '{tile.id, tile.case_index, beat};
    drive_beat(stream, 1'b1, data, (beat == beats - 1 && !tile.no_last) || beat == tile.stray_last,
               {number, beat == 0});
  endfunction

  function automatic void drive_sink();
    case (ready_mode)
      0: m_out_tready = 1'b1;
      1: m_out_tready = $urandom_range(99) < ready_percent;
      2: begin
        if (burst_left == 0) begin
          burst_on = !burst_on;
          burst_left = burst_on ? $urandom_range(1, 80) : $urandom_range(1, 60);
        end
        burst_left--;
        m_out_tready = burst_on;
      end
      3: m_out_tready = 1'b0;
      default: ;
    endcase
    if (junk_streams)
      m_out_tready = 1'($urandom_range(1));
  endfunction

  always @(negedge clk) begin
    drive_source(FLOW);
    drive_source(GRAD);
    drive_sink();
  end

  always @(negedge pclk) begin
    if (junk_apb) begin
      apb_psel = 1'($urandom_range(1));
      apb_penable = 1'($urandom_range(1));
      apb_pwrite = 1'($urandom_range(1));
      apb_paddr = 12'($urandom);
      apb_pwdata = $urandom;
      apb_pstrb = 4'($urandom);
    end
  end

  // framing model and scoreboard
  typedef struct {
    int tile;
    int case_index;
    bit interior;
    longint first_cycle;
    real first_time;
  } expect_t;

  expect_t expected [$];
  int stream_state [2] = '{SEEK, SEEK};
  int stream_count [2] = '{0, 0};
  int stream_number [2] = '{0, 0};
  int stream_id [2] = '{0, 0};
  int stream_case [2] = '{0, 0};
  bit stream_clean [2] = '{1'b0, 1'b0};
  bit head_last [2] = '{1'b0, 1'b0};
  longint head_cycle [2] = '{0, 0};
  real head_time [2] = '{0.0, 0.0};
  longint load_first_cycle = 0;
  real load_first_time = 0.0;

  int model_errors = 0;
  bit model_frame_err = 1'b0;
  int model_tile_count = 0;
  bit model_pending = 1'b0;
  logic [31:0] model_shadow [CONFIG_WORDS];
  logic [31:0] model_active [CONFIG_WORDS];

  int loads_started = 0;
  int loads_completed = 0;
  int heads_dropped = 0;
  int framing_errors = 0;
  int output_beat = 0;
  int tiles_received = 0;
  int output_beats_total = 0;
  int reset_count = 0;
  int cut_tiles = 0;
  int cut_beats = 0;
  longint done_cycle [$];
  real done_time [$];
  longint done_first_cycle [$];
  real done_first_time [$];
  string done_name [$];

  function automatic void model_registers_reset();
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      model_shadow[i] = reset_value(i);
      model_active[i] = reset_value(i);
    end
    model_pending = 1'b0;
    model_frame_err = 1'b0;
    model_errors = 0;
    model_tile_count = 0;
  endfunction

  // a tile is in flight until its last output beat has been taken at the pins
  function automatic bit tile_in_flight();
    return expected.size() > 0;
  endfunction

  function automatic string stream_name(int stream);
    return stream == FLOW ? "flow" : "gradient";
  endfunction

  function automatic void frame_error(string reason);
    if (model_errors < 65535)
      model_errors++;
    model_frame_err = 1'b1;
    framing_errors++;
    stream_state[FLOW] = SEEK;
    stream_state[GRAD] = SEEK;
    if (!quiet)
      $display("framing error expected at cycle %0d: %s", cycle, reason);
  endfunction

  function automatic void take_head(int stream, tag_t tag, int number, bit last);
    stream_state[stream] = HEAD;
    stream_number[stream] = number;
    stream_id[stream] = tag.id;
    stream_case[stream] = tag.case_index;
    stream_clean[stream] = tag.beat == 0;
    head_last[stream] = last;
    head_cycle[stream] = cycle;
    head_time[stream] = $realtime;
  endfunction

  function automatic void model_complete();
    expect_t entry;
    if (stream_state[FLOW] != DONE || stream_state[GRAD] != DONE)
      return;
    stream_state[FLOW] = SEEK;
    stream_state[GRAD] = SEEK;
    loads_completed++;
    if (!stream_clean[FLOW] || !stream_clean[GRAD] || stream_case[FLOW] != stream_case[GRAD]) begin
      fail($sformatf("bench: tile %0d was assembled from beats of different tiles", stream_number[FLOW]));
      return;
    end
    for (int i = 0; i < CONFIG_WORDS; i++)
      if (model_active[i] != (config_data[stream_case[FLOW] * CONFIG_WORDS + i] & config_mask[i]))
        fail($sformatf("bench: tile %0d (%s) loaded with register word %0d = %h, its case needs %h",
                       stream_number[FLOW], case_names[stream_case[FLOW]], i, model_active[i],
                       config_data[stream_case[FLOW] * CONFIG_WORDS + i] & config_mask[i]));
    entry.tile = stream_number[FLOW];
    entry.case_index = stream_case[FLOW];
    entry.interior = case_exact[stream_case[FLOW]] || case_near[stream_case[FLOW]];
    entry.first_cycle = load_first_cycle;
    entry.first_time = load_first_time;
    expected.push_back(entry);
  endfunction

  function automatic void model_beat(int stream, tag_t tag, bit sof, int number, bit last);
    int beats;
    int index;
    beats = stream == FLOW ? FLOW_BEATS : GRAD_BEATS;
    if (tile_in_flight()) begin
      fail($sformatf("%s stream accepted a beat while a tile is being computed", stream_name(stream)));
      return;
    end
    case (stream_state[stream])
      SEEK:
        if (sof)
          take_head(stream, tag, number, last);
      HEAD:
        fail($sformatf("%s stream accepted a beat while holding a head that has no partner", stream_name(stream)));
      DONE:
        fail($sformatf("%s stream accepted a beat after its part of the tile was complete", stream_name(stream)));
      default: begin
        index = stream_count[stream];
        if (sof) begin
          frame_error($sformatf("%s SOF at beat %0d", stream_name(stream), index));
          take_head(stream, tag, number, last);
        end else if (number != stream_number[stream])
          frame_error($sformatf("%s tile number %0d at beat %0d of tile %0d", stream_name(stream), number, index,
                                stream_number[stream]));
        else if (last && index != beats - 1)
          frame_error($sformatf("%s tlast at beat %0d", stream_name(stream), index));
        else if (!last && index == beats - 1)
          frame_error($sformatf("%s beat %0d without tlast", stream_name(stream), index));
        else begin
          if (tag.id != stream_id[stream] || tag.beat != index)
            stream_clean[stream] = 1'b0;
          stream_count[stream]++;
          if (index == beats - 1) begin
            stream_state[stream] = DONE;
            model_complete();
          end
        end
      end
    endcase
  endfunction

  // pairing is resolved once per edge, after both streams' beats, as a head cannot pair in the cycle it arrives
  function automatic void model_pair();
    int older;
    if (stream_state[FLOW] != HEAD || stream_state[GRAD] != HEAD)
      return;
    if (stream_number[FLOW] != stream_number[GRAD]) begin
      older = ((stream_number[FLOW] - stream_number[GRAD]) & 255) >= 128 ? FLOW : GRAD;
      stream_state[older] = SEEK;
      heads_dropped++;
      if (!quiet)
        $display("head of tile %0d on the %s stream dropped at cycle %0d", stream_number[older],
                 stream_name(older), cycle);
      return;
    end
    loads_started++;
    if (model_pending) begin
      model_active = model_shadow;
      model_pending = 1'b0;
    end
    load_first_cycle = head_cycle[FLOW] < head_cycle[GRAD] ? head_cycle[FLOW] : head_cycle[GRAD];
    load_first_time = head_time[FLOW] < head_time[GRAD] ? head_time[FLOW] : head_time[GRAD];
    for (int s = 0; s < 2; s++) begin
      stream_state[s] = LOAD;
      stream_count[s] = 1;
    end
    for (int s = 0; s < 2; s++)
      if (head_last[s]) begin
        frame_error($sformatf("%s tlast at beat 0", stream_name(s)));
        return;
      end
  endfunction

  function automatic void model_core_reset();
    if (output_beat > 0) begin
      cut_tiles++;
      cut_beats = output_beat;
    end
    expected.delete();
    output_beat = 0;
    stream_state[FLOW] = SEEK;
    stream_state[GRAD] = SEEK;
    model_registers_reset();
  endfunction

  // exact: the tile returns its input flow, near: every pixel within 1 LSB of the first input pixel
  function automatic void check_interior(expect_t entry, int index);
    int row;
    int x;
    logic [23:0] input_flow;
    logic [23:0] first_flow;
    int du;
    int dv;
    row = 4 + index / 7;
    first_flow = flow_data[entry.case_index * FLOW_BEATS][23:0];
    for (int i = 0; i < 8; i++) begin
      x = 4 + 8 * (index % 7) + i;
      input_flow = flow_data[entry.case_index * FLOW_BEATS + 8 * row + x / 8][32 * (x % 8) +: 24];
      du = int'($signed(m_out_tdata[32 * i +: 12])) - int'($signed(first_flow[11:0]));
      dv = int'($signed(m_out_tdata[32 * i + 12 +: 12])) - int'($signed(first_flow[23:12]));
      if (case_exact[entry.case_index] && m_out_tdata[32 * i +: 24] != input_flow)
        fail($sformatf("tile %0d (%s) output beat %0d pixel (%0d, %0d): flow %h differs from the input %h",
                       entry.tile, case_names[entry.case_index], index, x, row, m_out_tdata[32 * i +: 24],
                       input_flow));
      if (case_near[entry.case_index] && (du < -1 || du > 1 || dv < -1 || dv > 1))
        fail($sformatf("tile %0d (%s) output beat %0d pixel (%0d, %0d): flow %h is more than 1 LSB from %h",
                       entry.tile, case_names[entry.case_index], index, x, row, m_out_tdata[32 * i +: 24],
                       first_flow));
    end
  endfunction

  // output rate: the cycle at which each of the last seven beats was taken, and the last cycle with tready low
  longint take_cycle [7] = '{default: 0};
  longint ready_low_cycle = 0;
  longint rate_worst = 0;

  // tile boundary: the last beat of a tile, and whether both heads of the next tile were waiting for it
  longint turn_cycle = 0;
  bit turn_heads = 1'b0;

  function automatic void check_output_beat();
    expect_t entry;
    logic [255:0] data;
    logic [8:0] user;
    bit last;
    string detail;
    longint span;
    if (expected.size() == 0) begin
      fail($sformatf("output beat with no tile expected: data %h user %h last %b", m_out_tdata, m_out_tuser,
                     m_out_tlast));
      return;
    end
    entry = expected[0];
    data = out_data[entry.case_index * OUT_BEATS + output_beat];
    user = {8'(entry.tile), output_beat == 0};
    last = output_beat == OUT_BEATS - 1;
    if (m_out_tdata !== data || m_out_tuser !== user || m_out_tlast !== last) begin
      detail = "";
      for (int i = 0; i < 8; i++)
        if (detail == "" && m_out_tdata[32 * i +: 32] !== data[32 * i +: 32])
          detail = $sformatf(" (first pixel x=%0d y=%0d: expected u %0d v %0d conf %0d, got u %0d v %0d conf %0d)",
                             4 + 8 * (output_beat % 7) + i, 4 + output_beat / 7,
                             $signed(data[32 * i +: 12]), $signed(data[32 * i + 12 +: 12]), data[32 * i + 24 +: 8],
                             $signed(m_out_tdata[32 * i +: 12]), $signed(m_out_tdata[32 * i + 12 +: 12]),
                             m_out_tdata[32 * i + 24 +: 8]);
      fail($sformatf("tile %0d (%s) output beat %0d: expected data %h user %h last %b, got data %h user %h last %b%s",
                     entry.tile, case_names[entry.case_index], output_beat, data, user, last, m_out_tdata,
                     m_out_tuser, m_out_tlast, detail));
    end
    if (entry.interior)
      check_interior(entry, output_beat);

    // with tready high since then, the beat seven places back left at most eight cycles ago
    if (output_beat >= 7 && ready_low_cycle < take_cycle[output_beat % 7]) begin
      span = cycle - take_cycle[output_beat % 7];
      if (span > rate_worst)
        rate_worst = span;
      if (span > 8)
        fail($sformatf("tile %0d output beat %0d left %0d cycles after beat %0d with tready high throughout, the drain sends seven beats in eight cycles",
                       entry.tile, output_beat, span, output_beat - 7));
    end
    take_cycle[output_beat % 7] = cycle;
    if (last) begin
      turn_cycle = cycle;
      turn_heads = s_flow_tvalid && s_flow_tuser[0] && s_grad_tvalid && s_grad_tuser[0];
    end
    output_beat++;
    output_beats_total++;
    if (output_beat == OUT_BEATS) begin
      void'(expected.pop_front());
      output_beat = 0;
      tiles_received++;
      model_tile_count++;
      done_cycle.push_back(cycle);
      done_time.push_back($realtime);
      done_first_cycle.push_back(entry.first_cycle);
      done_first_time.push_back(entry.first_time);
      done_name.push_back(case_names[entry.case_index]);
    end
  endfunction

  // clk-side monitor
  logic rst_sample_1 = 1'b1;
  logic rst_sample_2 = 1'b1;
  bit armed = 1'b0;
  bit core_held = 1'b0;
  bit hold_pending = 1'b0;
  logic [255:0] hold_data = '0;
  logic [8:0] hold_user = '0;
  logic hold_last = 1'b0;
  int handshakes [2] = '{0, 0};

  always @(posedge clk) begin
    bit in_reset;
    bit fire [2];
    tag_t tag [2];
    logic [8:0] user [2];
    logic last [2];

    cycle++;
    if (!m_out_tready)
      ready_low_cycle = cycle;

    // the handshake outputs see rst_n through the two-flop synchroniser, two edges late
    in_reset = !rst_sample_2;
    if (in_reset)
      armed = 1'b1;
    fire[FLOW] = s_flow_tvalid && s_flow_tready;
    fire[GRAD] = s_grad_tvalid && s_grad_tready;
    user[FLOW] = s_flow_tuser;
    user[GRAD] = s_grad_tuser;
    last[FLOW] = s_flow_tlast;
    last[GRAD] = s_grad_tlast;
    if (cycle >= trace_from && cycle < trace_to)
      $display("cycle %0d: flow %b%b beat %0d user %h last %b, gradient %b%b beat %0d user %h last %b, out %b%b user %h last %b, states %0d %0d",
               cycle, s_flow_tvalid, s_flow_tready, source_tag[FLOW].beat, s_flow_tuser, s_flow_tlast, s_grad_tvalid,
               s_grad_tready, source_tag[GRAD].beat, s_grad_tuser, s_grad_tlast, m_out_tvalid, m_out_tready,
               m_out_tuser, m_out_tlast, stream_state[FLOW], stream_state[GRAD]);
    for (int s = 0; s < 2; s++) begin
      tag[s] = source_tag[s];
      if (fire[s] && source_valid[s])
        source_taken[s] = 1'b1;
      if (fire[s]) begin
        fired_tag[s] = tag[s];
        handshakes[s]++;
      end
    end

    if (armed && in_reset) begin
      if (s_flow_tready || s_grad_tready || m_out_tvalid)
        fail($sformatf("handshake output high while the core is in reset: s_flow_tready %b s_grad_tready %b m_out_tvalid %b",
                       s_flow_tready, s_grad_tready, m_out_tvalid));
    end else if (armed) begin
      if (hold_pending && (!m_out_tvalid || m_out_tdata !== hold_data || m_out_tuser !== hold_user
                           || m_out_tlast !== hold_last))
        fail($sformatf("m_out changed while stalled: valid %b, data %h -> %h, user %h -> %h, last %b -> %b",
                       m_out_tvalid, hold_data, m_out_tdata, hold_user, m_out_tuser, hold_last, m_out_tlast));
      if (m_out_tvalid && expected.size() == 0)
        fail($sformatf("m_out_tvalid with no tile expected: data %h user %h", m_out_tdata, m_out_tuser));
      for (int s = 0; s < 2; s++)
        if (fire[s])
          model_beat(s, tag[s], user[s][0], int'(user[s][8:1]), last[s]);
      model_pair();
      if (m_out_tvalid && m_out_tready)
        check_output_beat();
    end

    hold_pending = armed && !in_reset && rst_sample_1 && m_out_tvalid && !m_out_tready;
    hold_data = m_out_tdata;
    hold_user = m_out_tuser;
    hold_last = m_out_tlast;

    // core_rst_n falls at this edge
    if (!rst_sample_1) begin
      if (!core_held)
        reset_count++;
      core_held = 1'b1;
      model_core_reset();
    end else
      core_held = 1'b0;
    rst_sample_2 = rst_sample_1;
    rst_sample_1 = rst_n;
  end

  // pclk-side monitor
  logic preset_sample_1 = 1'b1;
  logic preset_sample_2 = 1'b1;
  bit apb_armed = 1'b0;

  always @(posedge pclk) begin
    pclk_cycle++;
    if (!preset_sample_2)
      apb_armed = 1'b1;
    if (apb_armed && !preset_sample_2 && apb_pready)
      fail("apb_pready high while the APB bridge is in reset");
    preset_sample_2 = preset_sample_1;
    preset_sample_1 = presetn;
  end

  // apb master
  bit apb_busy = 1'b0;
  bit apb_immediate = 1'b0;
  int apb_bound = APB_BOUND;
  int apb_worst = 0;
  real apb_done_time = 0.0;
  int sweep_landed = 0;
  int sweep_refused = 0;

  localparam int AT_FLOW_BEAT = 0;
  localparam int AFTER_LOAD = 1;
  localparam int AT_OUTPUT_BEAT = 2;

  // test procedures, in a class so each is compiled once rather than at every call
  class Runs;

    static task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output bit error,
                              output int cycles, output bit aborted);
      if (apb_immediate)
        apb_immediate = 1'b0;
      else begin
        while (apb_busy)
          @(negedge pclk);
        @(negedge pclk);
      end
      apb_busy = 1'b1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = write ? data : '0;
      apb_pstrb = write ? strobe : '0;
      @(posedge pclk);
      @(negedge pclk);
      apb_penable = 1'b1;
      cycles = 0;
      aborted = 1'b0;
      error = 1'b0;
      read_data = '0;
      forever begin
        @(posedge pclk);
        cycles++;
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        if (apb_pready) begin
          read_data = apb_prdata;
          error = apb_pslverr;
          break;
        end
        if (cycles > 2000) begin
          fail($sformatf("APB access to %h never completed", address));
          break;
        end
      end
      apb_done_time = $realtime;
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_pwdata = '0;
      apb_pstrb = '0;
      apb_busy = 1'b0;
      if (!aborted && cycles > apb_worst)
        apb_worst = cycles;
      if (!aborted && cycles > apb_bound)
        fail($sformatf("APB access to %h took %0d pclk cycles in the access phase, the bound is %0d", address, cycles,
                       apb_bound));
    endtask

    // after a core reset the bridge may still answer PSLVERR for a few pclk cycles
    static function automatic bit apb_settled(real start);
      return rst_n && !core_held && start - core_release_time > 8 * pclk_period;
    endfunction

    static function automatic void model_register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      int word;
      logic [31:0] mask;
      word = config_word(address);
      mask = strobe_mask(strobe);
      if (word >= 0)
        model_shadow[word] = ((model_shadow[word] & ~mask) | (data & mask)) & config_mask[word];
      else if ({address[11:2], 2'b00} == ADDR_CTRL && strobe[0] && data[0])
        model_pending = 1'b1;
      else if ({address[11:2], 2'b00} == ADDR_STATUS && strobe[0] && data[2])
        model_frame_err = 1'b0;
    endfunction

    static task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output bit error);
      logic [31:0] read_data;
      int cycles;
      bit aborted;
      int epoch;
      real start;
      epoch = reset_count;
      start = $realtime;
      apb_access(1'b1, address, data, strobe, read_data, error, cycles, aborted);
      if (aborted || epoch != reset_count || core_held || !rst_n)
        return;
      if (apb_settled(start) && error != !mapped(address))
        fail($sformatf("APB write to %h: PSLVERR %b, expected %b", address, error, !mapped(address)));
      if (!error)
        model_register_write(address, data, strobe);
    endtask

    static task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
      int cycles;
      bit aborted;
      real start;
      start = $realtime;
      apb_access(1'b0, address, '0, '0, data, error, cycles, aborted);
      if (aborted)
        return;
      if (apb_settled(start) && error != !mapped(address))
        fail($sformatf("APB read of %h: PSLVERR %b, expected %b", address, error, !mapped(address)));
      if (apb_settled(start) && error && data != 0)
        fail($sformatf("APB read of unmapped %h returned %h, expected 0", address, data));
    endtask

    // busy: 0 or 1 to check STATUS.BUSY, -1 to leave it out
    static function automatic logic [31:0] expected_register(logic [11:0] address, int busy, output logic [31:0] mask);
      int word;
      mask = '1;
      word = config_word(address);
      if (word >= 0)
        return model_shadow[word];
      case ({address[11:2], 2'b00})
        ADDR_ID: return ID_VALUE;
        ADDR_CTRL: return {31'b0, model_pending};
        ADDR_STATUS: begin
          if (busy < 0)
            mask[0] = 1'b0;
          return {29'b0, model_frame_err, model_pending, busy > 0};
        end
        ADDR_ERR_COUNT: return 32'(model_errors);
        ADDR_TILE_COUNT: return 32'(model_tile_count);
        ADDR_CONFIG: return 32'(LANES);
        default: return '0;
      endcase
    endfunction

    static task automatic apb_check(input logic [11:0] address, input int busy);
      logic [31:0] data;
      logic [31:0] value;
      logic [31:0] mask;
      bit error;
      apb_read(address, data, error);
      value = expected_register(address, busy, mask);
      if (mapped(address) && !error && (data & mask) != (value & mask))
        fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value, mask));
    endtask

    static task automatic check_registers(input int busy);
      apb_check(ADDR_ID, busy);
      apb_check(ADDR_CONFIG, busy);
      apb_check(ADDR_CTRL, busy);
      apb_check(ADDR_STATUS, busy);
      apb_check(ADDR_ERR_COUNT, busy);
      apb_check(ADDR_TILE_COUNT, busy);
      for (int i = 0; i < CONFIG_WORDS; i++)
        apb_check(config_address[i], busy);
    endtask

    // Software that reads too early after a core reset gets PSLVERR and 0, as from a release 2.0 block,
    // so each register is read again until an answer is served, and that answer is checked.
    static task automatic check_served(input logic [11:0] address);
      logic [31:0] data;
      logic [31:0] value;
      logic [31:0] mask;
      bit error;
      int attempt;
      attempt = 0;
      do begin
        apb_read(address, data, error);
        if (error && data != 0)
          fail($sformatf("read of %h answered PSLVERR with data %h", address, data));
        attempt++;
      end while (error && attempt < 8);
      value = expected_register(address, -1, mask);
      if (error)
        fail($sformatf("%h answered PSLVERR to %0d reads after a reset", address, attempt));
      else if ((data & mask) != (value & mask))
        fail($sformatf("first served read of %h after a reset returned %h, expected %h", address, data, value));
    endtask

    // identity in the first accesses served after a reset
    static task automatic check_identity();
      check_served(ADDR_ID);
      check_served(ADDR_CONFIG);
    endtask

    // retries cover PSLVERR while the bridge still sees the end of a core reset
    static task automatic apb_write_retry(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
      bit error;
      for (int attempt = 0; attempt < 8; attempt++) begin
        apb_write(address, data, strobe, error);
        if (!error)
          return;
        repeat (4) @(negedge pclk);
      end
      fail($sformatf("APB write to %h kept failing", address));
    endtask

    static task automatic configure(int case_index);
      logic [31:0] value;
      bit differs;
      differs = 1'b0;
      for (int i = 0; i < CONFIG_WORDS; i++) begin
        value = config_data[case_index * CONFIG_WORDS + i] & config_mask[i];
        if (model_shadow[i] != value)
          apb_write_retry(config_address[i], value, 4'hF);
        if (model_active[i] != value)
          differs = 1'b1;
      end
      if (differs && !model_pending)
        apb_write_retry(ADDR_CTRL, 32'h1, 4'hF);
    endtask

    // waits
    static task automatic wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    static task automatic wait_received(int count, int limit);
      longint start;
      start = cycle;
      @(negedge clk);
      while (tiles_received < count) begin
        if (cycle - start > limit) begin
          fail($sformatf("waited %0d cycles for output tile %0d, %0d received, %0d beats into the next",
                         limit, count, tiles_received, output_beat));
          return;
        end
        @(negedge clk);
      end
    endtask

    static task automatic wait_loads(int count, int limit);
      longint start;
      start = cycle;
      @(negedge clk);
      while (loads_started < count) begin
        if (cycle - start > limit) begin
          fail($sformatf("waited %0d cycles for load %0d to start", limit, count));
          return;
        end
        @(negedge clk);
      end
    endtask

    static task automatic wait_flow_beat(int id, int beat, int limit);
      longint start;
      start = cycle;
      @(negedge clk);
      while (!(fired_tag[FLOW].id == id && fired_tag[FLOW].beat >= beat)) begin
        if (cycle - start > limit) begin
          fail($sformatf("waited %0d cycles for flow beat %0d", limit, beat));
          return;
        end
        @(negedge clk);
      end
    endtask

    static task automatic wait_output_beat(int beat);
      longint start;
      start = cycle;
      while (output_beat < beat) begin
        @(negedge clk);
        if (cycle - start > TILE_TIMEOUT) begin
          fail($sformatf("waited %0d cycles for output beat %0d", TILE_TIMEOUT, beat));
          return;
        end
      end
    endtask

    static task automatic wait_idle(int limit);
      longint start;
      start = cycle;
      @(negedge clk);
      while (expected.size() > 0 || !sources_idle() || stream_state[FLOW] == LOAD || stream_state[GRAD] == LOAD) begin
        if (cycle - start > limit) begin
          fail($sformatf("waited %0d cycles for the traffic to drain", limit));
          return;
        end
        @(negedge clk);
      end
      repeat (40) @(negedge clk);
    endtask

    // resets
    static function automatic bit clear_of_pclk(real time_ns);
      real phase;
      phase = time_ns - pclk_rise_time;
      phase = phase - pclk_period * $floor(phase / pclk_period);
      return phase > 0.1 && phase < pclk_period - 0.1;
    endfunction

    static function automatic int core_reset_minimum();
      int cycles;
      cycles = int'($ceil(3.0 * pclk_period / clk_period));
      return cycles > 8 ? cycles : 8;
    endfunction

    static task automatic core_reset_assert();
      @(negedge clk);
      rst_n = 1'b0;
    endtask

    // with clear set, the release avoids pclk rising edges, so an access can start in the next pclk cycle
    static task automatic core_reset_release(bit clear);
      @(negedge clk);
      while (clear && !clear_of_pclk($realtime))
        @(negedge clk);
      rst_n = 1'b1;
      core_release_time = $realtime;
    endtask

    static task automatic core_reset(int low_cycles, bit clear);
      core_reset_assert();
      repeat (low_cycles - 1) @(negedge clk);
      core_reset_release(clear);
    endtask

    static task automatic apb_reset(int low_cycles);
      @(negedge pclk);
      presetn = 1'b0;
      repeat (low_cycles) @(negedge pclk);
      presetn = 1'b1;
    endtask

    static task automatic power_up();
      rst_n = 1'b0;
      presetn = 1'b0;
      repeat (6) @(negedge pclk);
      presetn = 1'b1;
      core_reset_release(1'b1);
      repeat (10) @(negedge pclk);
    endtask

    // figures
    static function automatic longint tile_duration(int index);
      return done_cycle[index] - done_first_cycle[index];
    endfunction

    static function automatic void report_tiles();
      for (int i = 0; i < done_cycle.size(); i++)
        $display("tile %0d (%s): %0d cycles from first input beat to last output beat, done at cycle %0d", i,
                 done_name[i], tile_duration(i), done_cycle[i]);
    endfunction

    static task automatic finish_run();
      if (expected.size() > 0)
        fail($sformatf("%0d tiles still expected at the end of the run", expected.size()));
      report_tiles();
      $display("run %s: %0d tiles, %0d output beats, %0d framing errors, worst APB access %0d pclk cycles, %0d cycles",
               test_name, tiles_received, output_beats_total, framing_errors, apb_worst, cycle);
      if (rate_worst > 0)
        $display("slowest seven output beats with tready high: %0d cycles", rate_worst);
      $display("BENCH PASS");
      $finish;
    endtask

    static task automatic single_tile(string name, bit limit);
      int index;
      index = case_index(name);
      configure(index);
      push_tile(make_tile(index));
      wait_received(tiles_received + 1, TILE_TIMEOUT);
      if (limit && tile_duration(tiles_received - 1) > TILE_LIMIT)
        fail($sformatf("tile %s took %0d cycles from its first input beat to its last output beat, the limit is %0d",
                       name, tile_duration(tiles_received - 1), TILE_LIMIT));
    endtask

    // 1: sustained back-to-back tiles, the power workload
    static task automatic test_workload();
      int cases [3];
      longint worst;
      set_watchdog(2, 15000);
      cases[0] = case_index("random0");
      cases[1] = case_index("random1");
      cases[2] = case_index("random2");
      power_up();
      configure(cases[0]);

      // the third tile keeps both streams valid through the measured window
      for (int i = 0; i < 3; i++)
        push_tile(make_tile(cases[i]));
      fork
        begin
          for (int i = 1; i < 3; i++) begin
            wait_loads(i, TILE_TIMEOUT);
            configure(cases[i]);
          end
        end
      join_none
      wait_received(2, 2 * TILE_TIMEOUT);

      worst = done_cycle[1] - done_cycle[0];
      for (int i = 0; i < 2; i++)
        if (tile_duration(i) > TILE_LIMIT)
          fail($sformatf("tile %0d took %0d cycles from its first input beat to its last output beat, the limit is %0d",
                         i, tile_duration(i), TILE_LIMIT));
      if (worst > TILE_LIMIT)
        fail($sformatf("%0d cycles between the last output beats of consecutive tiles, the limit is %0d", worst,
                       TILE_LIMIT));
      $display("FIGURE tile_cycles %0d", worst);
      $display("FIGURE power_from_ns %0d", longint'(done_time[0]));
      $display("FIGURE power_to_ns %0d", longint'(done_time[1]));
      report_tiles();
      $display("run %s: %0d tiles, %0d cycles, slowest seven output beats %0d cycles", test_name, tiles_received, cycle,
               rate_worst);
      $display("BENCH PASS");
      $finish;
    endtask

    // 2: configured, then no traffic
    static task automatic test_idle();
      logic flow_ready;
      logic grad_ready;
      real from_time;
      set_watchdog(1, 15000);
      power_up();
      configure(case_index("random0"));
      check_registers(0);
      wait_cycles(200);
      flow_ready = s_flow_tready;
      grad_ready = s_grad_tready;
      from_time = $realtime;
      for (int i = 0; i < TILE_LIMIT; i++) begin
        @(negedge clk);
        if (m_out_tvalid || s_flow_tready !== flow_ready || s_grad_tready !== grad_ready)
          fail($sformatf("idle outputs moved: m_out_tvalid %b, s_flow_tready %b -> %b, s_grad_tready %b -> %b",
                         m_out_tvalid, flow_ready, s_flow_tready, grad_ready, s_grad_tready));
      end
      $display("FIGURE power_from_ns %0d", longint'(from_time));
      $display("FIGURE power_to_ns %0d", longint'($realtime));
      check_registers(0);
      finish_run();
    endtask

    // 3: tiles at 40 % of the rate the first tile shows
    static task automatic test_partial();
      int first;
      int second;
      longint period;
      tile_t tile;
      set_watchdog(4, 15000);
      first = case_index("random1");
      second = case_index("random2");
      power_up();
      configure(first);
      push_tile(make_tile(first));
      wait_received(1, TILE_TIMEOUT);
      period = (tile_duration(0) * 100 + 39) / 40;
      configure(second);
      tile = make_tile(second);
      tile.not_before = done_first_cycle[0] + period;
      push_tile(tile);
      wait_received(2, 2 * TILE_TIMEOUT);
      $display("tile period %0d cycles, gap %0d cycles", done_first_cycle[1] - done_first_cycle[0],
               done_first_cycle[1] - done_cycle[0]);
      $display("FIGURE power_from_ns %0d", longint'(done_first_time[0]));
      $display("FIGURE power_to_ns %0d", longint'(done_first_time[1]));
      check_registers(0);
      finish_run();
    endtask

    // 4: targets straddling backward words, and the window limits
    static task automatic test_straddle();
      set_watchdog(2, 10000);
      power_up();
      single_tile("straddle", 1'b1);
      $display("FIGURE straddle_cycles %0d", tile_duration(0));
      single_tile("window_edges", 1'b1);
      $display("FIGURE window_edges_cycles %0d", tile_duration(1));
      check_registers(0);
      finish_run();
    endtask

    // 5: uniform flow returns unchanged, and the denominator and saturation limits
    static task automatic test_uniform();
      set_watchdog(5, 10000);
      power_up();
      single_tile("uniform_pos", 1'b0);
      single_tile("uniform_neg", 1'b0);
      single_tile("den0", 1'b0);
      single_tile("den1", 1'b0);
      single_tile("saturate", 1'b0);
      finish_run();
    endtask

    // 6: an isolated outlier, and zero flow
    static task automatic test_outlier();
      set_watchdog(2, 10000);
      power_up();
      single_tile("outlier", 1'b0);
      single_tile("zero", 1'b0);
      finish_run();
    endtask

    // 7: output stalls and input gaps
    static task automatic test_backpressure();
      set_watchdog(2, 15000);
      power_up();
      gap_percent[FLOW] = 30;
      gap_percent[GRAD] = 30;
      ready_mode = 1;
      ready_percent = 50;
      single_tile("random3", 1'b0);
      gap_percent[FLOW] = 10;
      gap_percent[GRAD] = 60;
      ready_mode = 2;
      single_tile("random0", 1'b0);
      check_registers(0);
      finish_run();
    endtask

    // 8: framing errors, each followed by a good tile
    static task automatic framing_case(string label, string name, int kind);
      int index;
      int errors;
      tile_t bad;
      tile_t good;
      tile_t older;
      bit error;
      errors = model_errors;
      index = case_index(name);
      configure(index);
      $display("framing case: %s", label);
      case (kind)
        0: begin
          bad = make_tile(index);
          push(GRAD, bad);
          bad.beats = 201;
          bad.stray_last = 200;
          push(FLOW, bad);
        end
        1: begin
          bad = make_tile(index);
          bad.stray_last = 900;
          push_tile(bad);
        end
        2: begin
          bad = make_tile(index);
          push(FLOW, bad);
          bad.beats = 101;
          bad.stray_last = 100;
          push(GRAD, bad);
        end
        3: begin
          bad = make_tile(index);
          push(GRAD, bad);
          bad.no_last = 1'b1;
          push(FLOW, bad);
        end
        4: begin
          bad = make_tile(index);
          push(GRAD, bad);
          bad.beats = 700;
          push(FLOW, bad);
        end
        5: begin
          bad = make_tile(index);
          push(FLOW, bad);
          bad.wrong_number = 300;
          push(GRAD, bad);
        end
        6: begin
          older = make_tile(index);
          push(FLOW, older);
        end
        default: begin
          next_tile = 255;
          older = make_tile(index);
          push(GRAD, older);
        end
      endcase
      good = make_tile(index);
      push_tile(good);
      wait_received(tiles_received + 1, 2 * TILE_TIMEOUT);
      wait_idle(2000);
      if (model_errors != errors + (kind < 6 ? 1 : 0))
        fail($sformatf("bench: %s gave %0d framing errors in the model", label, model_errors - errors));
      if (kind >= 6 && heads_dropped == 0)
        fail("bench: no head was dropped");
      check_registers(0);
      if (model_frame_err) begin
        apb_write(ADDR_STATUS, 32'h0000_0003, 4'hF, error);
        apb_check(ADDR_STATUS, 0);
        apb_write(ADDR_STATUS, 32'h0000_0004, 4'hF, error);
        apb_check(ADDR_STATUS, 0);
        apb_check(ADDR_ERR_COUNT, 0);
      end
    endtask

    static task automatic test_framing();
      set_watchdog(8, 50000);
      power_up();
      framing_case("flow tlast at beat 200, tile cut there", "random0", 0);
      framing_case("flow tlast at beat 900 as well as 1311", "random1", 1);
      framing_case("gradient tlast at beat 100, tile cut there", "random2", 2);
      framing_case("flow tile without tlast", "random3", 3);
      framing_case("flow SOF at beat 700", "random0", 4);
      framing_case("gradient tile number changes at beat 300", "random1", 5);
      framing_case("flow head older than the gradient head", "random2", 6);
      framing_case("gradient head 255 older than flow head 0", "random3", 7);
      finish_run();
    endtask

    // 9: core reset in each phase, each followed by a good tile
    // length: 0 for a random length from the minimum up, released clear of pclk edges, else exactly that many cycles

    static task automatic reset_case(string label, string name, int kind, int point, bit restart, int length);
      int index;
      int received;
      int completed;
      int low_cycles;
      tile_t victim;
      tile_t good;
      longint start;
      bit write_error;
      bit error;
      logic [31:0] data;
      logic [31:0] value;

      index = case_index(name);
      configure(index);
      received = tiles_received;
      completed = loads_completed;
      victim = make_tile(index);
      push_tile(victim);
      $display("core reset case: %s", label);
      case (kind)
        AT_FLOW_BEAT: wait_flow_beat(victim.id, point, TILE_TIMEOUT);
        AFTER_LOAD: begin
          start = cycle;
          while (loads_completed == completed) begin
            @(negedge clk);
            if (cycle - start > TILE_TIMEOUT) begin
              fail("victim tile never finished loading");
              return;
            end
          end
          wait_cycles(point);
        end
        default: begin
          start = cycle;
          while (output_beat < point) begin
            @(negedge clk);
            if (cycle - start > TILE_TIMEOUT) begin
              fail("victim tile never reached its output");
              return;
            end
          end
        end
      endcase

      if (tiles_received != received) begin
        fail($sformatf("%s: the tile finished before the reset point", label));
        return;
      end

      // the gradient head of the good tile waits until the registers are set again
      core_reset_assert();
      if (restart)
        flush_sources();
      source_gate[GRAD] = 1'b0;
      good = make_tile(index);
      push_tile(good);
      if (restart)
        source_queue[FLOW][0].not_before = longint'(1) << 60;
      low_cycles = length > 0 ? length : $urandom_range(core_reset_minimum(), 3 * core_reset_minimum());
      repeat (low_cycles - 1) @(negedge clk);

      // release with a flow beat and an APB write in the first cycle after it
      while (length == 0 && !clear_of_pclk($realtime + clk_period))
        @(negedge clk);
      if (restart)
        source_queue[FLOW][0].not_before = cycle + 1;
      @(negedge clk);
      rst_n = 1'b1;
      core_release_time = $realtime;
      value = ~reset_value(WORD_ALPHA) & config_mask[WORD_ALPHA];
      apb_immediate = 1'b1;
      apb_write(ADDR_ALPHA, value, 4'hF, write_error);
      check_identity();
      repeat (10) @(negedge pclk);
      apb_read(ADDR_ALPHA, data, error);
      if (error)
        fail("APB read after a core reset failed");
      else if (data != (write_error ? reset_value(WORD_ALPHA) : value))
        fail($sformatf("write of ALPHA in the first pclk cycle after a core reset: PSLVERR %b, ALPHA reads %h",
                       write_error, data));
      model_shadow[WORD_ALPHA] = data;
      if (kind == AT_OUTPUT_BEAT)
        $display("output tile cut after %0d beats", cut_beats);

      configure(index);
      check_registers(0);
      source_gate[GRAD] = 1'b1;
      wait_received(received + 1, TILE_TIMEOUT);
      if (done_name[done_name.size() - 1] != name)
        fail("the tile after a core reset is not the good tile");
      wait_idle(2000);
      check_registers(0);
    endtask

    static task automatic test_core_reset();
      real nominal_period;
      set_watchdog(12, 30000);
      power_up();
      reset_case("reset at flow beat 1, source restarts", "random0", AT_FLOW_BEAT, 1, 1'b1, 0);
      reset_case("reset at flow beat 300, source keeps streaming", "random1", AT_FLOW_BEAT, 300, 1'b0, 0);
      reset_case("reset at flow beat 512, source restarts", "random2", AT_FLOW_BEAT, 512, 1'b1, 0);
      reset_case("reset at flow beat 1000, source keeps streaming", "random3", AT_FLOW_BEAT, 1000, 1'b0, 0);
      reset_case("reset during the check", "random0", AFTER_LOAD, 2000, 1'b1, 0);
      reset_case("reset during the SOR iterations", "random1", AFTER_LOAD, 9000, 1'b0, 0);
      reset_case("reset during the drain", "random2", AT_OUTPUT_BEAT, 150, 1'b1, 0);

      // At a 2 ns clk the 8-cycle term of the minimum binds, which the nominal clocks never reach. The reset
      // falls at two points two cycles apart, so that at two lanes it meets both halves of the word period.
      nominal_period = clk_period;
      clk_period = 2.0;
      reset_case("reset of the minimum 8 cycles during the SOR iterations, clk at 2 ns", "random3", AFTER_LOAD, 9000,
                 1'b0, core_reset_minimum());
      reset_case("reset of the minimum 8 cycles two cycles later, clk at 2 ns", "random0", AFTER_LOAD, 9002, 1'b0,
                 core_reset_minimum());
      clk_period = nominal_period;
      if (cut_tiles == 0 || cut_beats < 150 || cut_beats >= OUT_BEATS)
        fail($sformatf("drain reset: %0d cut tiles, last cut after %0d beats", cut_tiles, cut_beats));
      finish_run();
    endtask

    // 10: APB reset in traffic, core reset stepped through a write, accesses during a core reset
    // offset: clk cycles from the start of the write's setup phase to the reset edge, assert or release
    static task automatic reset_through_write(int offset, bit releasing);
      logic [31:0] value;
      logic [31:0] data;
      logic [31:0] read_data;
      bit error;
      bit read_error;
      int cycles;
      bit aborted;
      int long_cycles;
      real write_start;
      real rise_time;
      real done_time;

      value = 32'h00A5_5A00 ^ 32'(offset & 255);
      long_cycles = int'($ceil(6.0 * pclk_period / clk_period));
      if (releasing) begin
        core_reset_assert();
        repeat (long_cycles) @(negedge clk);
      end
      @(negedge pclk);
      write_start = $realtime + 4 * pclk_period;
      rise_time = 0.0;
      fork
        begin
          repeat (4) @(negedge pclk);
          apb_immediate = 1'b1;
          apb_access(1'b1, ADDR_BETA, value, 4'hF, read_data, error, cycles, aborted);
        end
        begin
          @(negedge clk);
          while ($realtime < write_start + offset * clk_period)
            @(negedge clk);
          if (!releasing) begin
            rst_n = 1'b0;
            repeat (long_cycles) @(negedge clk);
          end
          rst_n = 1'b1;
          core_release_time = $realtime;
          rise_time = $realtime;
        end
      join
      done_time = apb_done_time;
      check_identity();
      repeat (12) @(negedge pclk);
      apb_read(ADDR_BETA, data, read_error);
      if (read_error)
        fail("APB read after a reset sweep step failed");

      // the write may count only when it completed without PSLVERR after the core left reset
      if (data == value)
        sweep_landed++;
      else
        sweep_refused++;
      if (!error && done_time > rise_time) begin
        if (data != value)
          fail($sformatf("core reset %s %0d clk cycles into a write: no PSLVERR, but BETA reads %h, not %h",
                         releasing ? "released" : "asserted", offset, data, value));
      end else if (data != reset_value(WORD_BETA))
        fail($sformatf("core reset %s %0d clk cycles into a write: PSLVERR %b at %0.3f ns, reset ended %0.3f ns, BETA reads %h, not its reset value",
                       releasing ? "released" : "asserted", offset, error, done_time, rise_time, data));
      if (releasing && offset * clk_period >= 3 * pclk_period && (!error || cycles > 2))
        fail($sformatf("write started %0d clk cycles before the core left reset: PSLVERR %b after %0d pclk cycles",
                       offset, error, cycles));
      model_registers_reset();
      model_shadow[WORD_BETA] = data;
    endtask

    static task automatic test_apb_reset();
      int index;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] data;
      logic [31:0] read_data;
      bit error;
      int cycles;
      bit aborted;
      int steps;
      int step;
      set_watchdog(2, 80000);
      index = case_index("random1");
      power_up();

      // core reset stepped through a write, asserted and then released
      steps = int'($ceil(pclk_period / clk_period));
      step = 1;
      void'($value$plusargs("step=%d", step));
      for (int offset = -steps; offset < 13 * steps; offset += step)
        reset_through_write(offset, 1'b0);
      for (int offset = -3 * steps; offset < 10 * steps; offset += step)
        reset_through_write(offset, 1'b1);
      $display("core reset stepped through %0d writes: %0d took effect, %0d had none", sweep_landed + sweep_refused,
               sweep_landed, sweep_refused);

      // accesses while the core is in reset
      core_reset_assert();
      repeat (8) @(negedge pclk);
      apb_bound = 2;
      apb_access(1'b0, ADDR_ID, '0, '0, data, error, cycles, aborted);
      if (!error)
        fail("read of ID during a core reset completed without PSLVERR");
      apb_access(1'b1, ADDR_SOR, 32'h5, 4'hF, data, error, cycles, aborted);
      if (!error)
        fail("write of SOR during a core reset completed without PSLVERR");
      apb_access(1'b1, ADDR_CTRL, 32'h1, 4'hF, data, error, cycles, aborted);
      if (!error)
        fail("write of CTRL during a core reset completed without PSLVERR");
      apb_access(1'b0, ADDR_STATUS, '0, '0, data, error, cycles, aborted);
      if (!error)
        fail("read of STATUS during a core reset completed without PSLVERR");
      apb_access(1'b0, ADDR_CONFIG, '0, '0, data, error, cycles, aborted);
      if (!error || data != 0)
        fail($sformatf("read of CONFIG during a core reset: PSLVERR %b, data %h", error, data));
      apb_bound = APB_BOUND;

      // identity read from the first pclk cycle after the release, through the PSLVERR answers
      core_reset_release(1'b1);
      apb_immediate = 1'b1;
      check_identity();
      repeat (12) @(negedge pclk);
      model_registers_reset();
      check_registers(0);

      // APB reset during a write while tiles flow
      configure(index);
      push_tile(make_tile(index));
      push_tile(make_tile(index));
      wait_loads(1, TILE_TIMEOUT);
      wait_cycles(3000);
      old_value = model_shadow[WORD_ALPHA];
      new_value = old_value ^ 32'h5A;
      fork
        apb_access(1'b1, ADDR_ALPHA, new_value, 4'hF, read_data, error, cycles, aborted);
        begin
          @(posedge apb_penable);
          @(negedge pclk);
          presetn = 1'b0;
          repeat (4) @(negedge pclk);
          presetn = 1'b1;
          apb_bound = APB_BOUND + 2;
          apb_immediate = 1'b1;
          check_identity();
          apb_bound = APB_BOUND;
          apb_read(ADDR_ALPHA, data, error);
        end
      join
      if (error || (data != old_value && data != new_value))
        fail($sformatf("ALPHA after an APB reset in a write: PSLVERR %b, reads %h, expected %h or %h", error, data,
                       old_value, new_value));
      model_shadow[WORD_ALPHA] = data;
      check_registers(1);

      // APB reset with no access, during the second tile's load
      wait_loads(2, TILE_TIMEOUT);
      wait_cycles(300);
      apb_reset(6);
      apb_immediate = 1'b1;
      apb_bound = APB_BOUND + 2;
      check_identity();
      apb_bound = APB_BOUND;
      wait_received(2, 2 * TILE_TIMEOUT);
      wait_idle(2000);
      check_registers(0);
      finish_run();
    endtask

    // 11: minimum reset lengths from a random start
    static task automatic test_min_reset();
      int first;
      int second;
      int core_cycles;
      int count;
      real offset;
      logic [31:0] value;
      logic [31:0] data;
      bit error;
      set_watchdog(2, 20000);
      first = case_index("random2");
      second = case_index("random3");
      core_cycles = core_reset_minimum();

      // random inputs from a random state, neither reset asserted
      rst_n = 1'b1;
      presetn = 1'b1;
      junk_streams = 1'b1;
      junk_sof = 1'b1;
      junk_apb = 1'b1;
      wait_cycles($urandom_range(200, 2000));

      // both resets at their minimum, in random order
      offset = real'($urandom_range(0, 4000)) / 1000.0 * pclk_period;
      junk_sof = 1'b0;
      fork
        begin
          if ($urandom_range(1))
            #(offset);
          core_reset(core_cycles, 1'b0);
        end
        begin
          if ($urandom_range(1))
            #(offset);
          @(negedge pclk);
          junk_apb = 1'b0;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          presetn = 1'b0;
          repeat (4) @(negedge pclk);
          presetn = 1'b1;
        end
      join
      wait_cycles(300);
      junk_streams = 1'b0;
      repeat (10) @(negedge pclk);
      model_registers_reset();
      check_registers(0);
      single_tile("random2", 1'b0);

      // core reset alone at its minimum, under random non-head beats
      junk_streams = 1'b1;
      wait_cycles(200);
      core_reset(core_cycles, 1'b0);
      wait_cycles(200);
      junk_streams = 1'b0;
      repeat (10) @(negedge pclk);
      check_registers(0);

      // in test mode the core reset comes straight from its port, so both tready fall at the first edge
      // Test mode is left while rst_n is still low, because its open clock gates let registers take any value.
      junk_streams = 1'b1;
      wait_cycles(10);
      count = 0;
      while (!(s_flow_tready && s_grad_tready) && count < 100) begin
        @(negedge clk);
        count++;
      end
      if (!(s_flow_tready && s_grad_tready))
        fail("test mode: no cycle with both tready high while seeking");
      test_mode = 1'b1;
      rst_n = 1'b0;
      @(negedge clk);
      if (s_flow_tready || s_grad_tready)
        fail($sformatf("test mode: s_flow_tready %b s_grad_tready %b one edge after rst_n fell", s_flow_tready,
                       s_grad_tready));
      repeat (core_cycles - 1) @(negedge clk);
      test_mode = 1'b0;
      wait_cycles(4);
      core_reset_release(1'b1);
      wait_cycles(20);
      junk_streams = 1'b0;
      repeat (10) @(negedge pclk);
      check_registers(0);

      // APB reset alone at its minimum leaves the registers
      value = reset_value(WORD_BETA) ^ 32'h0012_3400;
      apb_write(ADDR_BETA, value, 4'hF, error);
      apb_reset(4);
      apb_immediate = 1'b1;
      apb_bound = APB_BOUND + 2;
      apb_read(ADDR_BETA, data, error);
      apb_bound = APB_BOUND;
      if (error || data != value)
        fail($sformatf("BETA after an APB reset: PSLVERR %b, reads %h, expected %h", error, data, value));
      check_registers(0);
      single_tile("random3", 1'b0);
      check_registers(0);
      finish_run();
    endtask

    // 12: register access, commit between tiles, error status
    static task automatic test_config();
      int old_set;
      int new_set;
      logic [31:0] data;
      logic [31:0] value;
      logic [3:0] strobe;
      bit error;
      logic [11:0] unmapped [11] = '{12'h018, 12'h01C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h058, 12'h05C,
                                     12'h100, 12'h800, 12'hFFC};
      tile_t bad;
      set_watchdog(2, 30000 + 9 * SATURATING_ERRORS);
      old_set = case_index("config_old");
      new_set = case_index("config_new");
      power_up();

      // reset values, and the low address bits ignored
      check_registers(0);
      for (int low = 1; low < 4; low++) begin
        apb_check(ADDR_ID | 12'(low), 0);
        apb_check(ADDR_CONFIG | 12'(low), 0);
      end

      // strobes and field widths
      for (int i = 0; i < CONFIG_WORDS; i++) begin
        apb_write(config_address[i], '1, 4'hF, error);
        apb_check(config_address[i], 0);
        for (int trial = 0; trial < 4; trial++) begin
          value = $urandom;
          strobe = trial == 0 ? 4'h0 : 4'($urandom);
          apb_write(config_address[i] | 12'(trial), value, strobe, error);
          apb_check(config_address[i], 0);
        end
      end

      // unmapped offsets answer PSLVERR and change nothing
      foreach (unmapped[i]) begin
        apb_write(unmapped[i], $urandom, 4'hF, error);
        apb_check(unmapped[i], 0);
      end

      // CONFIG takes writes without PSLVERR and keeps the lane count
      for (int trial = 0; trial < 4; trial++) begin
        apb_write(ADDR_CONFIG | 12'(trial), $urandom, 4'hF, error);
        apb_check(ADDR_CONFIG, 0);
      end

      // read-only registers ignore writes
      apb_write(ADDR_ID, 32'h1234_5678, 4'hF, error);
      apb_write(ADDR_ERR_COUNT, 32'hFFFF, 4'hF, error);
      apb_write(ADDR_TILE_COUNT, 32'h77, 4'hF, error);
      apb_write(ADDR_STATUS, 32'h3, 4'hF, error);
      check_registers(0);

      // commit during a tile: the tile keeps the old set, the next one takes the new
      configure(old_set);
      apb_check(ADDR_CTRL, 0);
      apb_check(ADDR_STATUS, 0);
      push_tile(make_tile(old_set));
      wait_loads(1, TILE_TIMEOUT);
      wait_cycles(2000);
      check_registers(1);
      configure(new_set);
      if (!model_pending)
        apb_write(ADDR_CTRL, 32'h1, 4'h1, error);
      check_registers(1);
      push_tile(make_tile(new_set));
      wait_received(2, 2 * TILE_TIMEOUT);
      wait_idle(2000);
      check_registers(0);

      // framing errors raise FRAME_ERR and count, W1C honours the strobe
      // heads with tlast on each stream, then a gradient head at beat 2 that stays held
      for (int i = 0; i < 2; i++) begin
        bad = make_tile(new_set);
        bad.beats = 1;
        bad.stray_last = i == 0 ? 0 : -1;
        push(FLOW, bad);
        bad.stray_last = i == 1 ? 0 : -1;
        push(GRAD, bad);
        wait_idle(2000);
      end
      bad = make_tile(new_set);
      bad.beats = 4;
      push(FLOW, bad);
      bad.beats = 2;
      push(GRAD, bad);
      bad = make_tile(new_set);
      bad.beats = 1;
      push(GRAD, bad);
      wait_idle(2000);
      if (model_errors != 3 || stream_state[GRAD] != HEAD)
        fail($sformatf("bench: %0d framing errors in the model, 3 expected, gradient stream state %0d",
                       model_errors, stream_state[GRAD]));
      check_registers(0);
      apb_write(ADDR_STATUS, 32'h0000_0004, 4'h2, error);
      apb_check(ADDR_STATUS, 0);
      apb_write(ADDR_STATUS, 32'h0000_0004, 4'h1, error);
      apb_check(ADDR_STATUS, 0);
      apb_check(ADDR_ERR_COUNT, 0);
      check_registers(0);

      // ERR_COUNT saturates, then a core reset clears the load left open by the last heads
      heads_only_tile = 8'(next_tile);
      quiet = 1'b1;
      heads_only = 1'b1;
      while (framing_errors < SATURATING_ERRORS)
        @(negedge clk);
      heads_only = 1'b0;
      wait_cycles(100);
      quiet = 1'b0;
      $display("%0d framing errors by heads on every beat, %0d loads started", framing_errors, loads_started);
      check_registers(-1);
      apb_write(ADDR_STATUS, 32'h0000_0004, 4'h1, error);
      apb_check(ADDR_STATUS, -1);
      apb_check(ADDR_ERR_COUNT, -1);
      core_reset(core_reset_minimum(), 1'b1);
      repeat (12) @(negedge pclk);
      check_registers(0);
      finish_run();
    endtask

    // 13: tready held low across the last beat and across the end of the tile
    static task automatic test_drain_end();
      int first;
      int second;
      int loads;
      set_watchdog(2, 20000);
      first = case_index("random1");
      second = case_index("random2");
      power_up();
      configure(first);
      ready_mode = 4;
      m_out_tready = 1'b1;
      push_tile(make_tile(first));
      wait_loads(1, TILE_TIMEOUT);
      configure(second);
      push_tile(make_tile(second));

      // twenty beats short of the end the sink stops, so both slots and the buffer fill and the drain stalls
      wait_output_beat(OUT_BEATS - 20);
      m_out_tready = 1'b0;
      wait_cycles(40);

      // single takes, seven cycles apart, until the last beat is at the pins
      while (output_beat < OUT_BEATS - 1) begin
        m_out_tready = 1'b1;
        @(negedge clk);
        m_out_tready = 1'b0;
        wait_cycles(7);
      end

      // the last beat waits at the pins with the next tile's heads offered, and the inputs stay closed
      wait_cycles(60);
      if (!(m_out_tvalid && m_out_tlast && output_beat == OUT_BEATS - 1))
        fail("bench: the last beat of the tile is not waiting at the pins");
      if (!(s_flow_tvalid && s_flow_tuser[0] && s_grad_tvalid && s_grad_tuser[0]))
        fail("bench: the next tile's heads are not offered");
      loads = loads_started;

      // one take, then tready stays low across the end of the tile while the next load begins
      m_out_tready = 1'b1;
      @(negedge clk);
      m_out_tready = 1'b0;
      if (tiles_received != 1)
        fail("bench: the last beat was not taken");
      wait_cycles(60);
      if (m_out_tvalid)
        fail("m_out_tvalid high after the last beat of the tile was taken");
      if (loads_started == loads)
        fail("the next load did not begin within 60 cycles of the last output beat");
      $display("heads of the next tile taken %0d (flow) and %0d (gradient) cycles after the last output beat, tready low",
               head_cycle[FLOW] - turn_cycle, head_cycle[GRAD] - turn_cycle);

      // the second tile under random back-pressure, and its last beat held for one cycle
      ready_mode = 1;
      wait_output_beat(OUT_BEATS - 1);
      ready_mode = 4;
      m_out_tready = 1'b0;
      @(negedge clk);
      m_out_tready = 1'b1;
      wait_received(2, 100);
      wait_cycles(40);
      if (m_out_tvalid)
        fail("m_out_tvalid high after the last beat of the second tile was taken");
      check_registers(0);
      finish_run();
    endtask

    // 14: the next tile's heads wait at the pins when the drain ends, with a commit pending
    static task automatic test_tile_turn();
      int first;
      int second;
      set_watchdog(2, 20000);
      first = case_index("config_old");
      second = case_index("config_new");
      power_up();
      configure(first);
      push_tile(make_tile(first));
      push_tile(make_tile(second));
      wait_loads(1, TILE_TIMEOUT);
      configure(second);
      check_registers(1);
      wait_loads(2, TILE_TIMEOUT);
      if (!turn_heads)
        fail("bench: the second tile's heads were not waiting when the first tile's last beat left");
      $display("heads of the next tile taken %0d (flow) and %0d (gradient) cycles after the last output beat",
               head_cycle[FLOW] - turn_cycle, head_cycle[GRAD] - turn_cycle);

      // the flags of the turn: busy again, the commit applied, one tile counted
      check_registers(1);
      wait_received(2, TILE_TIMEOUT);
      wait_idle(2000);
      check_registers(0);
      finish_run();
    endtask

    // 15: each reset alone at its minimum length, while coarse gates are closed
    // kind: -1 idle, else a point of a tile that the core reset then drops
    static task automatic closed_gate_reset(string label, int index, int kind, int point);
      tile_t victim;
      int completed;
      longint start;
      bit write_error;
      bit error;
      logic [31:0] value;
      logic [31:0] data;

      $display("resets with closed gates: %s", label);
      completed = loads_completed;
      if (kind < 0)
        wait_cycles(point);
      else begin
        victim = make_tile(index);
        push_tile(victim);
        if (kind == AT_FLOW_BEAT)
          wait_flow_beat(victim.id, point, TILE_TIMEOUT);
        else begin
          start = cycle;
          while (loads_completed == completed) begin
            @(negedge clk);
            if (cycle - start > TILE_TIMEOUT) begin
              fail("victim tile never finished loading");
              return;
            end
          end
          wait_cycles(point);
        end
      end

      // the APB reset alone, with an access in the first pclk cycle after it; the tile goes on
      apb_reset(4);
      apb_immediate = 1'b1;
      apb_bound = APB_BOUND + 2;
      check_identity();
      apb_bound = APB_BOUND;
      if (kind >= 0 && tiles_received != 0)
        fail($sformatf("%s: the tile finished before the core reset", label));

      // the core reset alone, exactly the minimum, with a flow beat and an APB write in the first cycle after
      core_reset_assert();
      source_gate[GRAD] = 1'b0;
      repeat (core_reset_minimum() - 1) @(negedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      core_release_time = $realtime;
      value = ~reset_value(WORD_ALPHA) & config_mask[WORD_ALPHA];
      apb_immediate = 1'b1;
      apb_write(ADDR_ALPHA, value, 4'hF, write_error);
      check_identity();
      repeat (10) @(negedge pclk);
      apb_read(ADDR_ALPHA, data, error);
      if (error || data != (write_error ? reset_value(WORD_ALPHA) : value))
        fail($sformatf("write of ALPHA in the first pclk cycle after a core reset: PSLVERR %b, ALPHA reads %h (read PSLVERR %b)",
                       write_error, data, error));
      model_shadow[WORD_ALPHA] = data;
      configure(index);
      check_registers(0);
      source_gate[GRAD] = 1'b1;
    endtask

    static task automatic test_reset_gates();
      int index;
      real nominal_period;
      set_watchdog(2, 30000);
      index = case_index("random2");
      power_up();
      configure(index);

      // idle: every coarse gate is closed
      closed_gate_reset("idle", index, -1, 200);

      // load: the gates of the check, the lanes and the drain are closed, and the flow source streams on
      closed_gate_reset("load, flow beat 300", index, AT_FLOW_BEAT, 300);
      wait_idle(4000);

      // check: both ingress gates, the lanes and the drain are closed
      closed_gate_reset("check", index, AFTER_LOAD, 1500);

      // relaxation: both ingress gates, the check and the drain are closed
      closed_gate_reset("relaxation", index, AFTER_LOAD, 8000);

      // At a 2 ns clk the 8-cycle term of the minimum binds instead.
      nominal_period = clk_period;
      clk_period = 2.0;
      closed_gate_reset("idle, 8 cycles at a 2 ns clk", index, -1, 200);
      closed_gate_reset("relaxation, 8 cycles at a 2 ns clk", index, AFTER_LOAD, 8000);
      clk_period = nominal_period;

      // a whole tile afterwards, with the APB reset alone in its check, relaxation and drain
      push_tile(make_tile(index));
      wait_loads(loads_started + 1, TILE_TIMEOUT);
      wait_cycles(1500);
      apb_reset(4);
      wait_cycles(8000);
      apb_reset(4);
      wait_output_beat(100);
      apb_reset(4);
      apb_immediate = 1'b1;
      apb_bound = APB_BOUND + 2;
      check_identity();
      apb_bound = APB_BOUND;
      wait_received(1, TILE_TIMEOUT);
      wait_idle(2000);
      check_registers(0);
      finish_run();
    endtask

    // 16: ingress gates at aborts and at the end of the load, with the next beats offered behind each
    static task automatic test_ingress_edges();
      int index;
      longint start;
      tile_t bad;
      set_watchdog(2, 30000);
      index = case_index("random3");
      power_up();
      configure(index);

      // flow tile cut by tlast at beat 200, the flow source then quiet while the gradient tile streams on
      bad = make_tile(index);
      push(GRAD, bad);
      bad.beats = 201;
      bad.stray_last = 200;
      push(FLOW, bad);
      wait_idle(4000);

      // gradient tile number changes at beat 300 while the flow tile streams on
      bad = make_tile(index);
      push(FLOW, bad);
      bad.wrong_number = 300;
      push(GRAD, bad);
      wait_idle(4000);

      // flow head at beat 700: it stays as the head of the next tile, which loads at once, with a third tile
      // offered right behind it on both streams
      bad = make_tile(index);
      push(GRAD, bad);
      bad.beats = 700;
      push(FLOW, bad);
      push_tile(make_tile(index));
      push_tile(make_tile(index));
      wait_received(1, 2 * TILE_TIMEOUT);
      if (model_errors != 3)
        fail($sformatf("bench: %0d framing errors in the model, 3 expected", model_errors));

      // the third tile's load ends as well, then a core reset drops it
      start = cycle;
      while (loads_completed < 2 && cycle - start < 4000)
        @(negedge clk);
      if (loads_completed < 2)
        fail("the third tile did not finish loading");
      wait_cycles(200);
      core_reset(core_reset_minimum(), 1'b1);
      repeat (12) @(negedge pclk);
      check_registers(0);
      finish_run();
    endtask

  endclass

  initial begin : main
    int seed;
    model_registers_reset();
    for (int s = 0; s < 2; s++) begin
      source_tag[s] = '{-1, -1, -1};
      fired_tag[s] = '{-1, -1, -1};
    end
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("run %s, clk period %0.4f ns, pclk period %0.4f ns, %0d lanes, tile limit %0d cycles", test_name,
             clk_period, pclk_period, LANES, TILE_LIMIT);
    if (LANES != 2 && LANES != 4)
      fail($sformatf("no tile limit is given for %0d lanes", LANES));
    case (test_name)
      "workload": Runs::test_workload();
      "idle": Runs::test_idle();
      "partial": Runs::test_partial();
      "straddle": Runs::test_straddle();
      "uniform": Runs::test_uniform();
      "outlier": Runs::test_outlier();
      "backpressure": Runs::test_backpressure();
      "framing": Runs::test_framing();
      "core_reset": Runs::test_core_reset();
      "apb_reset": Runs::test_apb_reset();
      "min_reset": Runs::test_min_reset();
      "config": Runs::test_config();
      "drain_end": Runs::test_drain_end();
      "tile_turn": Runs::test_tile_turn();
      "reset_gates": Runs::test_reset_gates();
      "ingress_edges": Runs::test_ingress_edges();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $finish;
  end

endmodule
