module ofr_stream_in_tb;
  import ofr_pkg::*;

  localparam int TIMEOUT_CYCLES = 600000;
  localparam int REPORT_LIMIT = 10;
  localparam int RESET_CYCLES = 4;
  localparam int FLOW_STREAM = 0;
  localparam int GRAD_STREAM = 1;

  typedef enum int {
    GOOD,
    LAST_AT,
    NO_LAST,
    CUT_AT,
    WRONG_TILE_AT
  } kind_t;

  typedef enum int {
    SEQ_SEEK,
    SEQ_LOAD,
    SEQ_BUSY
  } seq_phase_t;

  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic [8:0]   user;
  } beat_t;

  // design under test
  logic         clk;
  logic         core_rst_n;
  logic         test_en;

  logic [255:0] s_flow_tdata;
  logic         s_flow_tvalid;
  logic         s_flow_tlast;
  logic [8:0]   s_flow_tuser;
  logic         s_flow_tready;
  logic [127:0] s_grad_tdata;
  logic         s_grad_tvalid;
  logic         s_grad_tlast;
  logic [8:0]   s_grad_tuser;
  logic         s_grad_tready;

  logic         seek;
  logic         flow_head_drop;
  logic         grad_head_drop;
  logic         load_go;
  logic         abort;
  logic         flow_head_valid;
  logic [7:0]   flow_head_tile;
  logic         flow_done;
  logic         flow_frame_err;
  logic         grad_head_valid;
  logic [7:0]   grad_head_tile;
  logic         grad_done;
  logic         grad_frame_err;

  logic [WORK_BANKS-1:0]                fin_work_ce;
  logic [WORK_BANKS-1:0]                fin_work_we;
  logic [WORK_BANKS*WORK_ADDR_BITS-1:0] fin_work_addr;
  logic [WORK_BANKS*WORK_BITS-1:0]      fin_work_wd;
  logic [ANCH_BANKS-1:0]                fin_anch_ce;
  logic [ANCH_BANKS-1:0]                fin_anch_we;
  logic [ANCH_BANKS*WIDE_ADDR_BITS-1:0] fin_anch_addr;
  logic [ANCH_BANKS*WIDE_BITS-1:0]      fin_anch_wd;
  logic [BACK_BANKS-1:0]                fin_back_ce;
  logic [BACK_BANKS-1:0]                fin_back_we;
  logic [BACK_BANKS*WIDE_ADDR_BITS-1:0] fin_back_addr;
  logic [BACK_BANKS*WIDE_BITS-1:0]      fin_back_wd;
  logic [GRAD_BANKS-1:0]                gin_grad_ce;
  logic [GRAD_BANKS-1:0]                gin_grad_we;
  logic [GRAD_BANKS*WIDE_ADDR_BITS-1:0] gin_grad_addr;
  logic [GRAD_BANKS*WIDE_BITS-1:0]      gin_grad_wd;

  // each ingress runs on a coarse gate opened by its own registered wake, as in the top
  logic flow_wake;
  logic grad_wake;
  logic flow_enable;
  logic grad_enable;
  logic flow_clk;
  logic grad_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flow_enable <= 1'b1;
      grad_enable <= 1'b1;
    end else begin
      flow_enable <= flow_wake;
      grad_enable <= grad_wake;
    end
  end

  ofr_clock_gate u_flow_gate (
    .clk(clk),
    .en(flow_enable),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(flow_clk)
  );

  ofr_clock_gate u_grad_gate (
    .clk(clk),
    .en(grad_enable),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(grad_clk)
  );

  ofr_flow_in u_flow (
    .clk(flow_clk),
    .core_rst_n(core_rst_n),
    .test_en(test_en),
    .s_flow_tdata(s_flow_tdata),
    .s_flow_tvalid(s_flow_tvalid),
    .s_flow_tlast(s_flow_tlast),
    .s_flow_tuser(s_flow_tuser),
    .s_flow_tready(s_flow_tready),
    .seek(seek),
    .head_drop(flow_head_drop),
    .load_go(load_go),
    .abort(abort),
    .head_valid(flow_head_valid),
    .head_tile(flow_head_tile),
    .done(flow_done),
    .frame_err(flow_frame_err),
    .wake(flow_wake),
    .fin_work_ce(fin_work_ce),
    .fin_work_we(fin_work_we),
    .fin_work_addr(fin_work_addr),
    .fin_work_wd(fin_work_wd),
    .fin_anch_ce(fin_anch_ce),
    .fin_anch_we(fin_anch_we),
    .fin_anch_addr(fin_anch_addr),
    .fin_anch_wd(fin_anch_wd),
    .fin_back_ce(fin_back_ce),
    .fin_back_we(fin_back_we),
    .fin_back_addr(fin_back_addr),
    .fin_back_wd(fin_back_wd)
  );

  ofr_grad_in u_grad (
    .clk(grad_clk),
    .core_rst_n(core_rst_n),
    .test_en(test_en),
    .s_grad_tdata(s_grad_tdata),
    .s_grad_tvalid(s_grad_tvalid),
    .s_grad_tlast(s_grad_tlast),
    .s_grad_tuser(s_grad_tuser),
    .s_grad_tready(s_grad_tready),
    .seek(seek),
    .head_drop(grad_head_drop),
    .load_go(load_go),
    .abort(abort),
    .head_valid(grad_head_valid),
    .head_tile(grad_head_tile),
    .done(grad_done),
    .frame_err(grad_frame_err),
    .wake(grad_wake),
    .gin_grad_ce(gin_grad_ce),
    .gin_grad_we(gin_grad_we),
    .gin_grad_addr(gin_grad_addr),
    .gin_grad_wd(gin_grad_wd)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // tile contents
  function automatic logic [31:0] mix(input int a, input int b, input int c);
    logic [31:0] h;
    h = (32'(a) * 32'h9E3779B1) ^ (32'(b) * 32'h85EBCA77) ^ (32'(c) * 32'hC2B2AE3D);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic logic [31:0] flow_pixel(input int tile, input int beat, input int i);
    logic [31:0] value;
    value = mix(tile, beat, i);
    if (beat >= FORWARD_BEATS)
      value[31:24] = 8'd0;
    return value;
  endfunction

  function automatic logic [15:0] grad_pixel(input int tile, input int beat, input int i);
    logic [31:0] value;
    value = mix(tile + 1000, beat, i);
    return value[15:0];
  endfunction

  function automatic logic [255:0] flow_beat(input int tile, input int beat);
    logic [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = flow_pixel(tile, beat, i);
    return data;
  endfunction

  function automatic logic [127:0] grad_beat(input int tile, input int beat);
    logic [127:0] data;
    for (int i = 0; i < 8; i++)
      data[16*i +: 16] = grad_pixel(tile, beat, i);
    return data;
  endfunction

  // forward pixel (x, y) and window pixel (wx, wr), straight from the tile format
  function automatic logic [31:0] forward_pixel(input int tile, input int x, input int y);
    return flow_pixel(tile, 8*y + x/8, x%8);
  endfunction

  function automatic logic [31:0] window_pixel(input int tile, input int wx, input int wr);
    return flow_pixel(tile, FORWARD_BEATS + 10*wr + wx/8, wx%8);
  endfunction

  bit break_expectation;

  // expected words, from bank and address back to pixels
  function automatic logic [255:0] expected_work(input int tile, input int bank, input int addr);
    logic [255:0] word;
    int c;
    int y;
    int k;
    int x;
    logic [31:0] pixel;
    c = bank / 4;
    y = 4*(addr/4) + bank%4;
    k = addr % 4;
    for (int s = 0; s < 8; s++) begin
      x = 16*k + 2*s + (y + c)%2;
      pixel = forward_pixel(tile, x, y);
      word[32*s +: 32] = {8'd0, pixel[23:0]};
    end
    return word;
  endfunction

  function automatic logic [127:0] expected_anch(input int tile, input int bank, input int addr);
    logic [127:0] word;
    int c;
    int b;
    int y;
    int x;
    int slot;
    c = (addr/8) % 2;
    b = addr % 8;
    y = 4*(addr/16) + (bank - c + 4)%4;
    for (int s = 0; s < 4; s++) begin
      x = 8*b + 2*s + (y + c)%2;
      slot = break_expectation ? 3 - s : s;
      word[32*slot +: 32] = forward_pixel(tile, x, y);
    end
    return word;
  endfunction

  function automatic logic [127:0] expected_back(input int tile, input int bank, input int addr);
    logic [127:0] word;
    int w;
    int wr;
    logic [31:0] pixel;
    w = addr % 16;
    wr = 5*(addr/16) + (bank - (2*w)%5 + 5)%5;
    word = '0;
    for (int i = 0; i < 5; i++) begin
      pixel = window_pixel(tile, 5*w + i, wr);
      word[24*i +: 24] = pixel[23:0];
    end
    return word;
  endfunction

  function automatic logic [127:0] expected_grad(input int tile, input int bank, input int addr);
    int y;
    y = 2*(addr/8) + bank;
    return grad_beat(tile, 8*y + addr%8);
  endfunction

  // scenario
  beat_t flow_beats[$];
  int    flow_gaps[$];
  beat_t grad_beats[$];
  int    grad_gaps[$];
  int    expected_tiles[$];
  int    expected_errors;
  int    tile_base;
  int    gap_percent;
  int    reset_beat;

  task automatic add_tile(input int stream, input int tile, input kind_t kind, input int position, input int delay);
    int beats;
    int count;
    beat_t beat;
    tile = tile % 256;
    beats = stream == FLOW_STREAM ? FLOW_BEATS : GRAD_BEATS;
    count = kind == LAST_AT ? position + 1 : kind == CUT_AT ? position : beats;
    for (int k = 0; k < count; k++) begin
      beat.data = stream == FLOW_STREAM ? flow_beat(tile, k) : {128'd0, grad_beat(tile, k)};
      beat.user = {8'(tile), k == 0};
      beat.last = kind == LAST_AT ? k == position : kind == NO_LAST ? 1'b0 : k == beats - 1;
      if (kind == WRONG_TILE_AT && k == position)
        beat.user[8:1] = 8'(tile + 1);
      if (stream == FLOW_STREAM) begin
        flow_beats.push_back(beat);
        flow_gaps.push_back(k == 0 ? delay : 0);
      end else begin
        grad_beats.push_back(beat);
        grad_gaps.push_back(k == 0 ? delay : 0);
      end
    end
  endtask

  task automatic add_both(input int tile, input kind_t flow_kind, input int flow_position, input kind_t grad_kind,
                          input int grad_position);
    add_tile(FLOW_STREAM, tile, flow_kind, flow_position, 0);
    add_tile(GRAD_STREAM, tile, grad_kind, grad_position, 0);
  endtask

  int reset_tile_start;

  task automatic build_scenario();
    int t;
    t = tile_base;
    add_both(t + 1, GOOD, 0, GOOD, 0);
    expected_tiles.push_back(t + 1);
    add_both(t + 2, LAST_AT, 200, GOOD, 0);
    add_both(t + 3, GOOD, 0, GOOD, 0);
    expected_tiles.push_back(t + 3);
    add_both(t + 4, LAST_AT, 900, GOOD, 0);
    add_both(t + 5, GOOD, 0, GOOD, 0);
    expected_tiles.push_back(t + 5);
    add_both(t + 6, NO_LAST, 0, GOOD, 0);
    add_both(t + 7, GOOD, 0, GOOD, 0);
    expected_tiles.push_back(t + 7);
    add_both(t + 8, CUT_AT, 700, GOOD, 0);
    add_both(t + 9, GOOD, 0, GOOD, 0);
    expected_tiles.push_back(t + 9);
    add_both(t + 10, GOOD, 0, WRONG_TILE_AT, 300);
    add_both(t + 11, GOOD, 0, GOOD, 0);
    expected_tiles.push_back(t + 11);

    // gradients late: the flow head waits
    add_tile(FLOW_STREAM, t + 12, GOOD, 0, 0);
    add_tile(GRAD_STREAM, t + 12, GOOD, 0, 3000);
    expected_tiles.push_back(t + 12);

    // gradients skip a tile: the older flow head is dropped
    add_tile(FLOW_STREAM, t + 13, GOOD, 0, 0);
    add_both(t + 14, GOOD, 0, GOOD, 0);
    expected_tiles.push_back(t + 14);

    add_both(t + 15, GOOD, 0, LAST_AT, 100);
    add_both(t + 16, GOOD, 0, NO_LAST, 0);
    add_both(t + 17, GOOD, 0, GOOD, 0);
    expected_tiles.push_back(t + 17);

    // flow late: the gradient head waits
    add_tile(FLOW_STREAM, t + 18, GOOD, 0, 2000);
    add_tile(GRAD_STREAM, t + 18, GOOD, 0, 0);
    expected_tiles.push_back(t + 18);

    add_both(t + 19, GOOD, 0, CUT_AT, 300);
    add_both(t + 20, GOOD, 0, GOOD, 0);
    expected_tiles.push_back(t + 20);
    add_both(t + 21, WRONG_TILE_AT, 1000, GOOD, 0);

    // both streams fail at about the same beat, so the abort can meet the next head in either stream
    add_both(t + 22, CUT_AT, 512, NO_LAST, 0);
    add_both(t + 23, GOOD, 0, GOOD, 0);
    expected_tiles.push_back(t + 23);

    // core reset in the middle of a load
    reset_tile_start = flow_beats.size();
    add_both(t + 24, GOOD, 0, GOOD, 0);
    add_both(t + 25, GOOD, 0, GOOD, 0);
    expected_tiles.push_back(t + 25);
    add_both(t + 26, GOOD, 0, GOOD, 0);
    expected_tiles.push_back(t + 26);

    expected_errors = 10;
  endtask

  // sources
  int flow_index;
  int grad_index;
  int flow_wait;
  int grad_wait;

  always @(posedge clk) begin
    if (s_flow_tvalid && s_flow_tready)
      flow_index = flow_index + 1;
    if (!(s_flow_tvalid && !s_flow_tready)) begin
      s_flow_tvalid <= 1'b0;
      if (flow_index < flow_beats.size()) begin
        if (flow_wait < 0)
          flow_wait = flow_gaps[flow_index];
        if (flow_wait > 0) begin
          flow_wait = flow_wait - 1;
        end else if ($urandom_range(99) >= gap_percent) begin
          s_flow_tvalid <= 1'b1;
          s_flow_tdata <= flow_beats[flow_index].data;
          s_flow_tlast <= flow_beats[flow_index].last;
          s_flow_tuser <= flow_beats[flow_index].user;
          flow_wait = -1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (s_grad_tvalid && s_grad_tready)
      grad_index = grad_index + 1;
    if (!(s_grad_tvalid && !s_grad_tready)) begin
      s_grad_tvalid <= 1'b0;
      if (grad_index < grad_beats.size()) begin
        if (grad_wait < 0)
          grad_wait = grad_gaps[grad_index];
        if (grad_wait > 0) begin
          grad_wait = grad_wait - 1;
        end else if ($urandom_range(99) >= gap_percent) begin
          s_grad_tvalid <= 1'b1;
          s_grad_tdata <= grad_beats[grad_index].data[127:0];
          s_grad_tlast <= grad_beats[grad_index].last;
          s_grad_tuser <= grad_beats[grad_index].user;
          grad_wait = -1;
        end
      end
    end
  end

  // sequencer model and bank checker
  seq_phase_t phase;
  logic       pulsed;
  logic       flow_done_seen;
  logic       grad_done_seen;
  logic       check_pending;
  int         load_tile;
  int         load_start;
  int         busy_left;
  logic       aborted;
  int         cycle;
  int         accepted[$];
  int         errors_seen;
  int         failures;
  int         checks;
  int         work_count [WORK_BANKS][64];
  int         anch_count [ANCH_BANKS][256];
  int         back_count [BACK_BANKS][256];
  int         grad_count [GRAD_BANKS][256];

  assign seek = phase == SEQ_SEEK;

  task automatic fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  task automatic clear_counts();
    foreach (work_count[b, a])
      work_count[b][a] = 0;
    foreach (anch_count[b, a])
      anch_count[b][a] = 0;
    foreach (back_count[b, a])
      back_count[b][a] = 0;
    foreach (grad_count[b, a])
      grad_count[b][a] = 0;
  endtask

  task automatic check_complete();
    int missing;
    missing = 0;
    foreach (work_count[b, a])
      if (work_count[b][a] != 1)
        missing++;
    foreach (anch_count[b, a])
      if (anch_count[b][a] != 1)
        missing++;
    foreach (back_count[b, a])
      if (back_count[b][a] != 1)
        missing++;
    foreach (grad_count[b, a])
      if (grad_count[b][a] != 1)
        missing++;
    checks++;
    if (missing != 0)
      fail($sformatf("tile %0d: %0d words not written exactly once", load_tile, missing));
  endtask

  task automatic check_writes();
    int addr;
    bit live;
    live = phase == SEQ_LOAD;
    for (int b = 0; b < WORK_BANKS; b++) begin
      if (fin_work_ce[b]) begin
        addr = int'(fin_work_addr[WORK_ADDR_BITS*b +: WORK_ADDR_BITS]);
        checks++;
        if (!fin_work_we[b])
          fail($sformatf("work bank %0d read by the flow ingress", b));
        else if (!live)
          fail($sformatf("work bank %0d written outside a load", b));
        else if (live) begin
          work_count[b][addr]++;
          if (fin_work_wd[WORK_BITS*b +: WORK_BITS] !== expected_work(load_tile, b, addr))
            fail($sformatf("work bank %0d addr %0d: %h expected %h", b, addr, fin_work_wd[WORK_BITS*b +: WORK_BITS],
                           expected_work(load_tile, b, addr)));
        end
      end
    end
    for (int b = 0; b < ANCH_BANKS; b++) begin
      if (fin_anch_ce[b]) begin
        addr = int'(fin_anch_addr[WIDE_ADDR_BITS*b +: WIDE_ADDR_BITS]);
        checks++;
        if (!fin_anch_we[b])
          fail($sformatf("anchor bank %0d read by the flow ingress", b));
        else if (!live)
          fail($sformatf("anchor bank %0d written outside a load", b));
        else if (live) begin
          anch_count[b][addr]++;
          if (fin_anch_wd[WIDE_BITS*b +: WIDE_BITS] !== expected_anch(load_tile, b, addr))
            fail($sformatf("anchor bank %0d addr %0d: %h expected %h", b, addr, fin_anch_wd[WIDE_BITS*b +: WIDE_BITS],
                           expected_anch(load_tile, b, addr)));
        end
      end
    end
    for (int b = 0; b < BACK_BANKS; b++) begin
      if (fin_back_ce[b]) begin
        addr = int'(fin_back_addr[WIDE_ADDR_BITS*b +: WIDE_ADDR_BITS]);
        checks++;
        if (!fin_back_we[b])
          fail($sformatf("backward bank %0d read by the flow ingress", b));
        else if (!live)
          fail($sformatf("backward bank %0d written outside a load", b));
        else if (live) begin
          back_count[b][addr]++;
          if (fin_back_wd[WIDE_BITS*b +: WIDE_BITS] !== expected_back(load_tile, b, addr))
            fail($sformatf("backward bank %0d addr %0d: %h expected %h", b, addr, fin_back_wd[WIDE_BITS*b +: WIDE_BITS],
                           expected_back(load_tile, b, addr)));
        end
      end
    end
    for (int b = 0; b < GRAD_BANKS; b++) begin
      if (gin_grad_ce[b]) begin
        addr = int'(gin_grad_addr[WIDE_ADDR_BITS*b +: WIDE_ADDR_BITS]);
        checks++;
        if (!gin_grad_we[b])
          fail($sformatf("gradient bank %0d read by the gradient ingress", b));
        else if (!live)
          fail($sformatf("gradient bank %0d written outside a load", b));
        else if (live) begin
          grad_count[b][addr]++;
          if (gin_grad_wd[WIDE_BITS*b +: WIDE_BITS] !== expected_grad(load_tile, b, addr))
            fail($sformatf("gradient bank %0d addr %0d: %h expected %h", b, addr, gin_grad_wd[WIDE_BITS*b +: WIDE_BITS],
                           expected_grad(load_tile, b, addr)));
        end
      end
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!core_rst_n) begin
      phase <= SEQ_SEEK;
      pulsed <= 1'b0;
      flow_head_drop <= 1'b0;
      grad_head_drop <= 1'b0;
      load_go <= 1'b0;
      abort <= 1'b0;
      flow_done_seen <= 1'b0;
      grad_done_seen <= 1'b0;
      check_pending <= 1'b0;
      aborted <= 1'b0;
    end else begin
      checks++;
      if ($isunknown({s_flow_tready, s_grad_tready, flow_head_valid, grad_head_valid, flow_done, grad_done,
                      flow_frame_err, grad_frame_err, fin_work_ce, fin_anch_ce, fin_back_ce, gin_grad_ce}))
        fail("control output unknown");
      check_writes();

      // no transfer while the core computes
      if (phase == SEQ_BUSY && busy_left < 40 && (s_flow_tready || s_grad_tready))
        fail("tready high while the core computes");

      flow_head_drop <= 1'b0;
      grad_head_drop <= 1'b0;
      load_go <= 1'b0;
      abort <= 1'b0;
      case (phase)
        SEQ_SEEK: begin
          if (!pulsed && flow_head_valid && grad_head_valid) begin
            pulsed <= 1'b1;
            if (flow_head_tile == grad_head_tile) begin
              load_go <= 1'b1;
              phase <= SEQ_LOAD;
              load_tile <= int'(flow_head_tile);
              load_start <= cycle;
              flow_done_seen <= 1'b0;
              grad_done_seen <= 1'b0;
              clear_counts();
            end else if (8'(flow_head_tile - grad_head_tile) >= 8'd128) begin
              flow_head_drop <= 1'b1;
            end else begin
              grad_head_drop <= 1'b1;
            end
          end else begin
            pulsed <= 1'b0;
          end
        end

        // the load lasts through the abort cycle, and a framing error in that cycle is not counted
        SEQ_LOAD: begin
          aborted <= 1'b0;
          if (aborted) begin
            phase <= SEQ_SEEK;
            pulsed <= 1'b1;
          end else if (flow_frame_err || grad_frame_err) begin
            abort <= 1'b1;
            aborted <= 1'b1;
            errors_seen++;
          end else if ((flow_done || flow_done_seen) && (grad_done || grad_done_seen)) begin
            accepted.push_back(load_tile);
            $display("tile %0d loaded in %0d cycles (load_go to last done)", load_tile, cycle - load_start);
            checks++;
            if (gap_percent == 0 && cycle - load_start > FLOW_BEATS + 2)
              fail($sformatf("tile %0d: load took %0d cycles, one beat a cycle gives %0d", load_tile,
                             cycle - load_start, FLOW_BEATS + 2));
            phase <= SEQ_BUSY;
            busy_left <= 41 + int'($urandom_range(40));
            check_pending <= 1'b1;
          end
          if (flow_done)
            flow_done_seen <= 1'b1;
          if (grad_done)
            grad_done_seen <= 1'b1;
        end

        default: begin
          if (check_pending) begin
            check_complete();
            check_pending <= 1'b0;
          end
          busy_left <= busy_left - 1;
          if (busy_left == 0)
            phase <= SEQ_SEEK;
        end
      endcase
    end
  end

  // framing seen at the pins: no beat after a head until it is paired or dropped, and none after the last
  // beat of a tile until the streams seek again
  typedef enum int {
    PIN_SEEK,
    PIN_HEAD,
    PIN_LOAD,
    PIN_DONE
  } pin_state_t;

  pin_state_t pin_state [2];
  int         pin_count [2];
  int         pin_tile [2];
  bit         pin_head_last [2];

  function automatic string stream_name(input int stream);
    return stream == FLOW_STREAM ? "flow" : "gradient";
  endfunction

  task automatic pin_error();
    for (int s = 0; s < 2; s++)
      if (pin_state[s] != PIN_HEAD)
        pin_state[s] = PIN_SEEK;
  endtask

  task automatic pin_beat(input int stream, input logic [8:0] user, input logic last);
    int beats;
    beats = stream == FLOW_STREAM ? FLOW_BEATS : GRAD_BEATS;
    checks++;
    case (pin_state[stream])
      PIN_HEAD:
        fail($sformatf("%s beat taken while a head is held", stream_name(stream)));
      PIN_DONE:
        fail($sformatf("%s beat taken after the tile was complete", stream_name(stream)));
      PIN_LOAD: begin
        if (user[0]) begin
          pin_error();
          pin_state[stream] = PIN_HEAD;
          pin_head_last[stream] = last;
        end else if (int'(user[8:1]) != pin_tile[stream] || last != (pin_count[stream] == beats - 1)) begin
          pin_error();
        end else begin
          pin_count[stream]++;
          if (pin_count[stream] == beats)
            pin_state[stream] = PIN_DONE;
        end
      end
      default:
        if (user[0]) begin
          pin_state[stream] = PIN_HEAD;
          pin_head_last[stream] = last;
        end
    endcase
    if (pin_state[stream] == PIN_HEAD && user[0])
      pin_tile[stream] = int'(user[8:1]);
  endtask

  always @(posedge clk) begin
    if (!core_rst_n) begin
      pin_state[FLOW_STREAM] = PIN_SEEK;
      pin_state[GRAD_STREAM] = PIN_SEEK;
    end else begin
      if (s_flow_tvalid && s_flow_tready)
        pin_beat(FLOW_STREAM, s_flow_tuser, s_flow_tlast);
      if (s_grad_tvalid && s_grad_tready)
        pin_beat(GRAD_STREAM, s_grad_tuser, s_grad_tlast);
      if (flow_head_drop)
        pin_state[FLOW_STREAM] = PIN_SEEK;
      if (grad_head_drop)
        pin_state[GRAD_STREAM] = PIN_SEEK;
      if (load_go) begin
        for (int s = 0; s < 2; s++) begin
          checks++;
          if (pin_state[s] != PIN_HEAD)
            fail($sformatf("%s load starts without a head taken at the pins", stream_name(s)));
          pin_state[s] = PIN_LOAD;
          pin_count[s] = 1;
        end
        if (pin_head_last[FLOW_STREAM] || pin_head_last[GRAD_STREAM])
          pin_error();
      end
      if (abort)
        pin_error();
      if (phase == SEQ_SEEK && pin_state[FLOW_STREAM] == PIN_DONE && pin_state[GRAD_STREAM] == PIN_DONE) begin
        pin_state[FLOW_STREAM] = PIN_SEEK;
        pin_state[GRAD_STREAM] = PIN_SEEK;
      end
    end
  end

  // core reset in mid-load
  always @(posedge clk) begin
    if (reset_beat >= 0 && flow_index == reset_tile_start + reset_beat) begin
      reset_beat = -1;
      core_rst_n <= 1'b0;
      repeat (RESET_CYCLES) @(posedge clk);
      core_rst_n <= 1'b1;
    end
  end

  // run
  int idle;

  initial begin
    if (!$value$plusargs("tile_base=%d", tile_base))
      tile_base = 0;
    if (!$value$plusargs("gap=%d", gap_percent))
      gap_percent = 0;
    break_expectation = $test$plusargs("break_expectation");
    reset_beat = 300;
    test_en = 1'b0;
    core_rst_n = 1'b0;
    s_flow_tvalid = 1'b0;
    s_grad_tvalid = 1'b0;
    s_flow_tdata = '0;
    s_grad_tdata = '0;
    s_flow_tlast = 1'b0;
    s_grad_tlast = 1'b0;
    s_flow_tuser = '0;
    s_grad_tuser = '0;
    flow_index = 0;
    grad_index = 0;
    flow_wait = -1;
    grad_wait = -1;
    cycle = 0;
    failures = 0;
    checks = 0;
    errors_seen = 0;
    build_scenario();
    repeat (RESET_CYCLES) @(posedge clk);
    core_rst_n <= 1'b1;

    idle = 0;
    while (idle < 500 && cycle < TIMEOUT_CYCLES) begin
      @(posedge clk);
      if (flow_index == flow_beats.size() && grad_index == grad_beats.size() && phase == SEQ_SEEK)
        idle++;
    end
    if (cycle >= TIMEOUT_CYCLES)
      fail("timed out");

    checks++;
    if (accepted.size() != expected_tiles.size())
      fail($sformatf("%0d tiles loaded, expected %0d", accepted.size(), expected_tiles.size()));
    foreach (expected_tiles[i]) begin
      checks++;
      if (i >= accepted.size() || accepted[i] != expected_tiles[i] % 256)
        fail($sformatf("tile %0d: expected tile %0d", i, expected_tiles[i] % 256));
    end
    checks++;
    if (errors_seen != expected_errors)
      fail($sformatf("%0d framing errors, expected %0d", errors_seen, expected_errors));

    $display("ofr_stream_in_tb (gap %0d%%, tile base %0d): %0d passed, %0d failed", gap_percent, tile_base,
             checks - failures, failures);
    if (failures != 0)
      $fatal(1, "ofr_stream_in_tb failed");
    $finish;
  end

endmodule
