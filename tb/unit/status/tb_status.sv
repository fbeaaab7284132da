module tb_status;

  import ofr_pkg::LANES;

  localparam realtime CLK_PERIOD = 740.7;
  localparam realtime PCLK_PERIOD = 5000.0;

  localparam int FLOW_BEATS = 1312;
  localparam int GRAD_BEATS = 512;
  localparam int OUT_BEATS = 392;
  localparam int ERROR_BEAT = 50;
  localparam int APB_BOUND = 10;
  localparam int READY_TIMEOUT = 200;
  localparam int TILE_TIMEOUT = LANES == 2 ? 80800 : 50000;

  localparam int FLOW = 0;
  localparam int GRAD = 1;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERR_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_TILE_COUNT = 12'h010;

  // events whose register changes are swept
  localparam int LOAD = 0;
  localparam int DROP = 1;
  localparam int TILE_END = 2;
  localparam int EVENTS = 3;

  // sweep ranges in clk cycles from the end of the read's setup phase to the event at the ports
  localparam int PHASES = 4;
  localparam int OFFSET_FIRST = -2;
  localparam int OFFSET_LAST = 16;
  localparam int END_FIRST = 5;
  localparam int END_LAST = 10;
  localparam int END_PHASE = 1;
  localparam int ATTEMPTS = 3;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  realtime pclk_stretch = 0.0;
  realtime clk_origin = 0.0;
  longint cycle = 0;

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
  logic m_out_tready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(32'h0),
    .scan_out(scan_out)
  );

  // clk edges sit on an absolute grid, so edge k rises at clk_origin + k periods
  initial begin : core_clock
    realtime next_edge;
    next_edge = 0.0;
    forever begin
      next_edge += CLK_PERIOD / 2.0;
      #(next_edge - $realtime) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle == 1)
      clk_origin = $realtime - CLK_PERIOD;
  end

  // the APB master places a read by stretching one low phase of pclk while the bus is idle. This only
  // moves the phase of an asynchronous clock, and no period gets shorter than 5 ns.
  initial begin : apb_clock
    #(1234.5);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0 + pclk_stretch);
      pclk_stretch = 0.0;
    end
  end

  function automatic realtime edge_time(longint index);
    return clk_origin + index * CLK_PERIOD;
  endfunction

  // results
  typedef struct {
    int kind;
    string name;
    logic [31:0] data;
    int offset;
    int phase;
    int position;
    int state;
  } read_t;

  read_t reads [$];
  int failures = 0;
  int drops = 0;
  int tiles = 0;
  int tile_number = 0;
  bit reached [EVENTS][2][OFFSET_FIRST:OFFSET_LAST][PHASES];
  longint load_delay = 2;
  longint drop_delay = 0;

  function automatic void fail(string message);
    failures++;
    $error("%s", message);
  endfunction

  initial begin : watchdog
    #(3_000_000_000.0);
    $fatal(1, "watchdog: still running after 3 ms");
  end

  // output stream
  int out_beats = 0;
  int out_tiles = 0;
  longint last_out_edge = 0;

  bit monitor_on = 1'b0;
  bit output_expected = 1'b0;

  always @(negedge clk) begin
    if (monitor_on && m_out_tvalid && m_out_tready) begin
      if (!output_expected)
        fail($sformatf("output beat %0d sent for the dropped tile %0d", out_beats, tile_number));
      if (m_out_tuser[0] != (out_beats == 0))
        fail($sformatf("output beat %0d has tuser[0] %b", out_beats, m_out_tuser[0]));
      if (m_out_tuser[8:1] != 8'(tile_number))
        fail($sformatf("output beat %0d carries tile %0d, expected %0d", out_beats, m_out_tuser[8:1],
                       8'(tile_number)));
      if (m_out_tlast != (out_beats == OUT_BEATS - 1))
        fail($sformatf("output beat %0d has tlast %b", out_beats, m_out_tlast));
      out_beats++;
      if (m_out_tlast) begin
        last_out_edge = cycle + 1;
        out_beats = 0;
        out_tiles++;
      end
    end
  end

  // input streams
  // beats are driven and tready is sampled at the falling edge of clk, so a beat seen with tready high
  // there is taken at the next rising edge.
  task automatic drive_beat(int stream, bit valid, int beat, bit last);
    logic [8:0] user;
    user = {8'(tile_number), valid && beat == 0};
    if (stream == FLOW) begin
      s_flow_tvalid = valid;
      s_flow_tdata = valid ? {8{8'(beat), 24'h0}} : '0;
      s_flow_tlast = valid && last;
      s_flow_tuser = valid ? user : '0;
    end else begin
      s_grad_tvalid = valid;
      s_grad_tdata = '0;
      s_grad_tlast = valid && last;
      s_grad_tuser = valid ? user : '0;
    end
  endtask

  function automatic bit ready(int stream);
    return stream == FLOW ? s_flow_tready : s_grad_tready;
  endfunction

  task automatic wait_falling(longint index);
    while (cycle < index)
      @(negedge clk);
  endtask

  // beats first to last, each held until taken, and the edge that took the last one
  task automatic send(int stream, int first, int last, int last_beat, output longint taken);
    int waited;
    for (int beat = first; beat <= last; beat++) begin
      drive_beat(stream, 1'b1, beat, beat == last_beat);
      waited = 0;
      while (!ready(stream)) begin
        waited++;
        if (waited > READY_TIMEOUT)
          $fatal(1, "no tready on %s for beat %0d of tile %0d after %0d cycles", stream == FLOW ? "s_flow" : "s_grad",
                 beat, tile_number, READY_TIMEOUT);
        @(negedge clk);
      end
      taken = cycle + 1;
      @(negedge clk);
    end
    drive_beat(stream, 1'b0, 0, 1'b0);
  endtask

  // apb master
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, realtime setup_end,
                            output logic [31:0] rdata, output realtime setup_time);
    int edges;
    if (setup_end > 0.0) begin
      @(posedge pclk);
      while (setup_end - $realtime >= 2.0 * PCLK_PERIOD)
        @(posedge pclk);
      if (setup_end - $realtime < PCLK_PERIOD)
        $fatal(1, "read of %h placed %0.1f ps ahead, too late to align pclk", address, setup_end - $realtime);
      pclk_stretch = setup_end - $realtime - PCLK_PERIOD;
    end
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : '0;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    setup_time = $realtime;
    @(negedge pclk);
    apb_penable = 1'b1;
    edges = 0;
    do begin
      @(posedge pclk);
      edges++;
      if (edges > APB_BOUND && !apb_pready)
        $fatal(1, "access to %h not answered within %0d pclk cycles", address, APB_BOUND);
    end while (!apb_pready);
    rdata = apb_prdata;
    if (apb_pslverr)
      fail($sformatf("access to %h ended with PSLVERR", address));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    apb_pstrb = '0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    realtime setup_time;
    apb_access(1'b1, address, data, 0.0, unused, setup_time);
  endtask

  task automatic apb_check(string name, logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    realtime setup_time;
    apb_access(1'b0, address, '0, 0.0, data, setup_time);
    if (data !== expected)
      fail($sformatf("%s read %08h, expected %08h", name, data, expected));
  endtask

  // read placement
  function automatic realtime read_time(longint event_edge, int offset, int phase);
    return edge_time(event_edge - longint'(offset)) + CLK_PERIOD * (2 * phase + 1) / (2 * PHASES);
  endfunction

  function automatic string event_name(int kind);
    case (kind)
      LOAD: return "later first beat";
      DROP: return "beat in error";
      default: return "last output beat";
    endcase
  endfunction

  // the value before and after each event, for each register that the bench reads around it. Any other
  // value shows one half of the event without the other.
  function automatic logic [31:0] legal_value(int kind, string name, int base, bit after);
    case (kind)
      LOAD: return name == "CTRL" ? 32'(!after) : after ? 32'h1 : 32'h2;
      DROP: return name == "ERR_COUNT" ? 32'(base + 32'(after)) : after ? 32'h4 : 32'h1;
      default: return name == "TILE_COUNT" ? 32'(base + 32'(after)) : after ? 32'h0 : 32'h1;
    endcase
  endfunction

  task automatic record(int kind, int sweep, string name, logic [31:0] data, int base, longint event_edge,
                        realtime setup_time, int phase);
    read_t entry;
    longint before_edge;
    realtime cycles;
    before_edge = longint'($floor((setup_time - clk_origin) / CLK_PERIOD));
    cycles = (edge_time(event_edge) - setup_time) / CLK_PERIOD;
    entry.kind = kind;
    entry.name = name;
    entry.data = data;
    entry.offset = int'(event_edge - before_edge);
    entry.phase = phase;
    entry.position = 2 * PHASES * entry.offset - (2 * phase + 1);
    if (data === legal_value(kind, name, base, 1'b0))
      entry.state = 0;
    else if (data === legal_value(kind, name, base, 1'b1))
      entry.state = 1;
    else begin
      entry.state = -1;
      fail($sformatf("%s read %08h, setup phase ending %0.2f clk cycles %s the %s, expected %08h or %08h", name, data,
                     cycles < 0.0 ? -cycles : cycles, cycles < 0.0 ? "after" : "before", event_name(kind),
                     legal_value(kind, name, base, 1'b0), legal_value(kind, name, base, 1'b1)));
    end
    if (entry.offset >= OFFSET_FIRST && entry.offset <= OFFSET_LAST)
      reached[kind][sweep][entry.offset][phase] = 1'b1;
    reads.push_back(entry);
  endtask

  // power-up
  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (10) @(posedge pclk);
    apb_check("STATUS", ADDR_STATUS, 32'h0);
    apb_check("ERR_COUNT", ADDR_ERR_COUNT, 32'h0);
    apb_check("TILE_COUNT", ADDR_TILE_COUNT, 32'h0);
    monitor_on = 1'b1;
  endtask

  // one tile with a commit pending and a read placed around the start of its load, then tlast on flow
  // beat 50 with a read placed around the drop. Sweep 0 reads STATUS both times, sweep 1 reads CTRL at
  // the load and ERR_COUNT at the drop.
  task automatic short_tile(int offset, int phase, int sweep);
    longint start_edge;
    longint flow_taken;
    longint grad_taken;
    longint load_edge;
    longint error_edge;
    longint unused;
    logic [31:0] data;
    realtime setup_time;
    string name;
    tile_number++;

    apb_write(ADDR_STATUS, 32'h4);
    apb_write(ADDR_CTRL, 32'h1);
    apb_check("STATUS", ADDR_STATUS, 32'h2);

    // first beats
    @(negedge clk);
    start_edge = cycle + 40;
    name = sweep == 0 ? "STATUS" : "CTRL";
    fork
      begin
        wait_falling(start_edge - 1);
        fork
          send(FLOW, 0, 0, -1, flow_taken);
          send(GRAD, 0, 0, -1, grad_taken);
        join
      end
      apb_access(1'b0, sweep == 0 ? ADDR_STATUS : ADDR_CTRL, '0, read_time(start_edge + load_delay, offset, phase),
                 data, setup_time);
    join
    load_edge = flow_taken > grad_taken ? flow_taken : grad_taken;
    load_delay = load_edge - start_edge;
    record(LOAD, sweep, name, data, 0, load_edge, setup_time, phase);

    // beat in error
    @(negedge clk);
    start_edge = cycle + longint'(ERROR_BEAT) + 40;
    name = sweep == 0 ? "STATUS" : "ERR_COUNT";
    fork
      begin
        fork
          send(GRAD, 1, ERROR_BEAT - 1, -1, unused);
          begin
            send(FLOW, 1, ERROR_BEAT - 1, -1, unused);
            wait_falling(start_edge - 1);
            send(FLOW, ERROR_BEAT, ERROR_BEAT, ERROR_BEAT, error_edge);
          end
        join
      end
      apb_access(1'b0, sweep == 0 ? ADDR_STATUS : ADDR_ERR_COUNT, '0,
                 read_time(start_edge + drop_delay, offset, phase), data, setup_time);
    join
    drop_delay = error_edge - start_edge;
    record(DROP, sweep, name, data, drops, error_edge, setup_time, phase);
    drops++;

    repeat (20) @(negedge clk);
    apb_check("STATUS", ADDR_STATUS, 32'h4);
  endtask

  // whole tiles
  task automatic whole_tile(int offset, int phase, int sweep, longint duration, output longint measured);
    longint flow_taken;
    longint grad_taken;
    longint load_edge;
    longint unused;
    logic [31:0] data;
    realtime setup_time;
    string name;
    int waited;
    tile_number++;
    output_expected = 1'b1;

    @(negedge clk);
    fork
      send(FLOW, 0, 0, -1, flow_taken);
      send(GRAD, 0, 0, -1, grad_taken);
    join
    load_edge = flow_taken > grad_taken ? flow_taken : grad_taken;
    name = sweep == 0 ? "STATUS" : "TILE_COUNT";
    fork
      send(FLOW, 1, FLOW_BEATS - 1, FLOW_BEATS - 1, unused);
      send(GRAD, 1, GRAD_BEATS - 1, GRAD_BEATS - 1, unused);
      if (duration > 0) begin
        wait_falling(load_edge + duration - 60);
        apb_access(1'b0, sweep == 0 ? ADDR_STATUS : ADDR_TILE_COUNT, '0,
                   read_time(load_edge + duration, offset, phase), data, setup_time);
      end
    join

    waited = 0;
    while (out_tiles < tiles + 1) begin
      waited++;
      if (waited > TILE_TIMEOUT)
        $fatal(1, "tile %0d not sent within %0d cycles of its load", tile_number, TILE_TIMEOUT);
      @(negedge clk);
    end
    measured = last_out_edge - load_edge;
    output_expected = 1'b0;
    if (duration > 0)
      record(TILE_END, sweep, name, data, tiles, last_out_edge, setup_time, phase);

    // a read that saw one side of the tile end must be followed by reads that see that side too.
    if (duration > 0 && sweep == 0 && data == 32'h0)
      apb_check("TILE_COUNT after STATUS.BUSY was seen low", ADDR_TILE_COUNT, 32'(tiles + 1));
    if (duration > 0 && sweep == 1 && data == 32'(tiles + 1))
      apb_check("STATUS after TILE_COUNT was seen incremented", ADDR_STATUS, 32'h0);
    tiles++;
    apb_check("STATUS", ADDR_STATUS, 32'h0);
    apb_check("TILE_COUNT", ADDR_TILE_COUNT, 32'(tiles));
  endtask

  // reads of one event, ordered by the end of their setup phase, must show its old state and then its new
  // one. Reads with the same offset and phase are answered at the same clk edge, so they must agree.
  function automatic void check_order(int kind);
    int shown;
    shown = 0;
    foreach (reads[i]) begin
      foreach (reads[j]) begin
        if (reads[i].kind == kind && reads[j].kind == kind && reads[i].state == 1 && reads[j].state == 0
            && reads[i].position >= reads[j].position && shown < 5) begin
          fail({$sformatf("%s read %08h at offset %0d phase %0d shows the state after the %s, ", reads[i].name,
                          reads[i].data, reads[i].offset, reads[i].phase, event_name(kind)),
                $sformatf("%s read %08h at offset %0d phase %0d the state before", reads[j].name, reads[j].data,
                          reads[j].offset, reads[j].phase)});
          shown++;
        end
      end
    end
  endfunction

  function automatic void check_bracket(int kind);
    int old_state;
    int new_state;
    old_state = 0;
    new_state = 0;
    foreach (reads[i]) begin
      if (reads[i].kind == kind && reads[i].state == 0)
        old_state++;
      if (reads[i].kind == kind && reads[i].state == 1)
        new_state++;
    end
    if (old_state == 0 || new_state == 0)
      fail($sformatf("the sweep around the %s saw %0d reads before it and %0d after it", event_name(kind), old_state,
                     new_state));
  endfunction

  // where each event was seen, in clk cycles from the end of the setup phase to the event at the ports
  function automatic void report(int kind);
    int latest_before;
    int earliest_after;
    latest_before = 1 << 30;
    earliest_after = -(1 << 30);
    foreach (reads[i]) begin
      if (reads[i].kind == kind && reads[i].state == 0 && reads[i].position < latest_before)
        latest_before = reads[i].position;
      if (reads[i].kind == kind && reads[i].state == 1 && reads[i].position > earliest_after)
        earliest_after = reads[i].position;
    end
    $display("%s: read before it with setup ending %0.3f cycles ahead, after it with %0.3f cycles ahead",
             event_name(kind), real'(latest_before) / (2 * PHASES), real'(earliest_after) / (2 * PHASES));
  endfunction

  function automatic bit missing(int offset, int phase);
    for (int kind = LOAD; kind <= DROP; kind++)
      for (int sweep = 0; sweep < 2; sweep++)
        if (!reached[kind][sweep][offset][phase])
          return 1'b1;
    return 1'b0;
  endfunction

  initial begin : main
    longint duration;
    longint measured;
    int offsets;

    power_up();

    // load and drop sweep
    for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++)
      for (int phase = 0; phase < PHASES; phase++)
        for (int attempt = 0; attempt < ATTEMPTS && missing(offset, phase); attempt++)
          for (int sweep = 0; sweep < 2; sweep++)
            short_tile(offset, phase, sweep);
    for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++)
      for (int phase = 0; phase < PHASES; phase++)
        if (missing(offset, phase))
          fail($sformatf("offset %0d phase %0d of the load and drop sweep not reached", offset, phase));
    apb_check("ERR_COUNT", ADDR_ERR_COUNT, 32'(drops));
    apb_check("TILE_COUNT", ADDR_TILE_COUNT, 32'h0);

    $display("load and drop sweep: %0d tiles dropped by cycle %0d", drops, cycle);

    // tile end sweep
    apb_write(ADDR_STATUS, 32'h4);
    whole_tile(0, 0, 0, 0, duration);
    $display("tile %0d: last output beat %0d cycles after the load", tile_number, duration);
    for (int offset = END_FIRST; offset <= END_LAST; offset++)
      for (int sweep = 0; sweep < 2; sweep++) begin
        whole_tile(offset, END_PHASE, sweep, duration, measured);
        if (measured != duration)
          $display("tile %0d: last output beat %0d cycles after the load", tile_number, measured);
        duration = measured;
      end
    for (int offset = END_FIRST; offset <= END_LAST; offset++)
      for (int sweep = 0; sweep < 2; sweep++)
        if (!reached[TILE_END][sweep][offset][END_PHASE])
          fail($sformatf("offset %0d of the tile end sweep not reached", offset));

    for (int kind = LOAD; kind < EVENTS; kind++) begin
      report(kind);
      check_bracket(kind);
      check_order(kind);
    end

    offsets = (OFFSET_LAST - OFFSET_FIRST + 1) * PHASES + END_LAST - END_FIRST + 1;
    if (failures == 0)
      $display("tb_status: PASS, %0d reads across %0d offsets, %0d tiles dropped and %0d sent, lanes %0d", reads.size(),
               offsets, drops, tiles, LANES);
    else
      $fatal(1, "tb_status: FAIL, %0d failed checks in %0d reads", failures, reads.size());
    $finish;
  end

endmodule
