module ofr_out_tb;
  import ofr_pkg::*;

  parameter int BUFFER_BEATS = 4;

  localparam int TIMEOUT_CYCLES = 200000;
  localparam int REPORT_LIMIT = 10;
  localparam int RESET_CYCLES = 4;
  localparam int READY_MODES = 5;
  localparam int DRAINS = 12;
  localparam int RESET_DRAIN = 7;
  localparam int RESET_BEAT = 150;

  // design under test
  logic                                 clk;
  logic                                 core_rst_n;
  logic                                 test_en;
  logic                                 drain_start;
  logic [7:0]                           drain_tile;
  logic                                 drain_done;
  logic [WORK_BANKS-1:0]                drn_work_ce;
  logic [WORK_BANKS-1:0]                drn_work_we;
  logic [WORK_BANKS*WORK_ADDR_BITS-1:0] drn_work_addr;
  logic [WORK_BANKS*WORK_BITS-1:0]      drn_work_wd;
  logic [ANCH_BANKS-1:0]                drn_anch_ce;
  logic [ANCH_BANKS-1:0]                drn_anch_we;
  logic [ANCH_BANKS*WIDE_ADDR_BITS-1:0] drn_anch_addr;
  logic [ANCH_BANKS*WIDE_BITS-1:0]      drn_anch_wd;
  logic [WORK_BANKS*WORK_BITS-1:0]      work_rd;
  logic [ANCH_BANKS*WIDE_BITS-1:0]      anch_rd;
  logic [255:0]                         m_out_tdata;
  logic                                 m_out_tvalid;
  logic                                 m_out_tlast;
  logic [8:0]                           m_out_tuser;
  logic                                 m_out_tready;

  ofr_out #(
    .BUFFER_BEATS(BUFFER_BEATS)
  ) u_out (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .test_en(test_en),
    .drain_start(drain_start),
    .drain_tile(drain_tile),
    .drain_done(drain_done),
    .drn_work_ce(drn_work_ce),
    .drn_work_we(drn_work_we),
    .drn_work_addr(drn_work_addr),
    .drn_work_wd(drn_work_wd),
    .drn_anch_ce(drn_anch_ce),
    .drn_anch_we(drn_anch_we),
    .drn_anch_addr(drn_anch_addr),
    .drn_anch_wd(drn_anch_wd),
    .work_rd(work_rd),
    .anch_rd(anch_rd),
    .m_out_tdata(m_out_tdata),
    .m_out_tvalid(m_out_tvalid),
    .m_out_tlast(m_out_tlast),
    .m_out_tuser(m_out_tuser),
    .m_out_tready(m_out_tready)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int cycle;
  int failures;
  int checks;
  bit break_expectation;

  task automatic fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // bank contents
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

  logic [255:0] work_mem [WORK_BANKS][64];
  logic [127:0] anch_mem [ANCH_BANKS][256];

  task automatic fill_banks(input int tile);
    for (int b = 0; b < WORK_BANKS; b++)
      for (int a = 0; a < 64; a++)
        for (int w = 0; w < 8; w++)
          work_mem[b][a][32*w +: 32] = mix(tile, 1000*b + a, w);
    for (int b = 0; b < ANCH_BANKS; b++)
      for (int a = 0; a < 256; a++)
        for (int w = 0; w < 4; w++)
          anch_mem[b][a][32*w +: 32] = mix(tile + 500, 1000*b + a, w);
  endtask

  // expected beat, from pixel coordinates through the memory maps
  function automatic logic [255:0] expected_beat(input int n);
    logic [255:0] data;
    logic [255:0] work;
    logic [127:0] anchor;
    int y;
    int x;
    int c;
    y = 4 + n/7;
    for (int i = 0; i < 8; i++) begin
      x = 4 + 8*(n%7) + i;
      c = (x + y) % 2;
      work = work_mem[4*c + y%4][4*(y/4) + x/16];
      anchor = anch_mem[(y + c)%4][16*(y/4) + 8*c + x/8];
      data[32*i +: 24] = work[32*((x%16)/2) +: 24];
      data[32*i + 24 +: 8] = anchor[32*((x%8)/2) + 24 +: 8];
    end
    return data;
  endfunction

  // gather model: a request sampled at the end of cycle t is read at the end of t+1 and registered at the end
  // of t+2, so it shows on the read port in t+3 and holds until that bank's next read
  logic [WORK_BANKS-1:0] work_request;
  logic [WORK_BANKS-1:0] work_returned;
  logic [5:0]            work_request_addr [WORK_BANKS];
  logic [255:0]          work_sram [WORK_BANKS];
  logic [ANCH_BANKS-1:0] anch_request;
  logic [ANCH_BANKS-1:0] anch_returned;
  logic [7:0]            anch_request_addr [ANCH_BANKS];
  logic [127:0]          anch_sram [ANCH_BANKS];
  logic                  draining;
  int                    reads;

  always @(posedge clk) begin
    for (int b = 0; b < WORK_BANKS; b++) begin
      if (work_returned[b])
        work_rd[WORK_BITS*b +: WORK_BITS] <= work_sram[b];
      work_returned[b] <= work_request[b];
      if (work_request[b])
        work_sram[b] <= work_mem[b][work_request_addr[b]];
      work_request[b] <= drn_work_ce[b] === 1'b1;
      work_request_addr[b] <= drn_work_addr[WORK_ADDR_BITS*b +: WORK_ADDR_BITS];
      if (drn_work_ce[b] === 1'b1) begin
        reads++;
        if (drn_work_we[b] !== 1'b0)
          fail($sformatf("write to work bank %0d", b));
        if (!draining)
          fail($sformatf("work bank %0d read outside a drain", b));
      end
    end
    for (int b = 0; b < ANCH_BANKS; b++) begin
      if (anch_returned[b])
        anch_rd[WIDE_BITS*b +: WIDE_BITS] <= anch_sram[b];
      anch_returned[b] <= anch_request[b];
      if (anch_request[b])
        anch_sram[b] <= anch_mem[b][anch_request_addr[b]];
      anch_request[b] <= drn_anch_ce[b] === 1'b1;
      anch_request_addr[b] <= drn_anch_addr[WIDE_ADDR_BITS*b +: WIDE_ADDR_BITS];
      if (drn_anch_ce[b] === 1'b1) begin
        reads++;
        if (drn_anch_we[b] !== 1'b0)
          fail($sformatf("write to anchor bank %0d", b));
        if (!draining)
          fail($sformatf("anchor bank %0d read outside a drain", b));
      end
    end
  end

  // sink
  int ready_mode;
  int ready_run;
  bit ready_level;

  always @(posedge clk) begin
    case (ready_mode)
      0: m_out_tready <= 1'b1;
      1: m_out_tready <= $urandom_range(1) == 1;
      2: m_out_tready <= $urandom_range(9) != 0;
      3: begin
        if (ready_run == 0) begin
          ready_level = !ready_level;
          ready_run = 1 + int'($urandom_range(29));
        end
        ready_run--;
        m_out_tready <= ready_level;
      end
      default: m_out_tready <= $urandom_range(9) == 0;
    endcase
  end

  // checker
  int           beat;
  int           tile;
  bit           held;
  logic [255:0] held_data;
  logic         held_last;
  logic [8:0]   held_user;
  int           done_count;
  int           start_cycle;
  int           first_cycle;
  int           done_cycle;

  always @(posedge clk) begin
    cycle++;
    if (drain_start === 1'b1) begin
      start_cycle = cycle;
      first_cycle = -1;
    end
    if (m_out_tvalid === 1'b1 && first_cycle < 0)
      first_cycle = cycle;
    if (drain_done === 1'b1)
      done_cycle = cycle;
    if (!core_rst_n) begin
      held = 1'b0;
      checks++;
      if (m_out_tvalid !== 1'b0)
        fail("m_out_tvalid high in reset");
    end else begin
      checks++;
      if (m_out_tvalid === 1'bx)
        fail("m_out_tvalid unknown");
      if (held) begin
        checks++;
        if (m_out_tvalid !== 1'b1 || m_out_tdata !== held_data || m_out_tlast !== held_last || m_out_tuser !== held_user)
          fail("beat changed or withdrawn before it was taken");
      end
      held = m_out_tvalid === 1'b1 && m_out_tready !== 1'b1;
      held_data = m_out_tdata;
      held_last = m_out_tlast;
      held_user = m_out_tuser;

      if (m_out_tvalid === 1'b1 && m_out_tready === 1'b1) begin
        checks++;
        if (beat >= OUT_BEATS)
          fail($sformatf("tile %0d: beat %0d beyond the tile", tile, beat));
        else if (m_out_tdata !== expected_beat(beat))
          fail($sformatf("tile %0d beat %0d: %h expected %h", tile, beat, m_out_tdata, expected_beat(beat)));
        checks++;
        if (m_out_tlast !== (beat == OUT_BEATS - 1))
          fail($sformatf("tile %0d beat %0d: tlast %b", tile, beat, m_out_tlast));
        checks++;
        if (m_out_tuser !== {8'(tile), beat == (break_expectation ? 1 : 0)})
          fail($sformatf("tile %0d beat %0d: tuser %h", tile, beat, m_out_tuser));
        beat++;
      end

      if (drain_done === 1'b1) begin
        done_count++;
        checks++;
        if (beat != OUT_BEATS)
          fail($sformatf("tile %0d: drain_done after %0d beats", tile, beat));
      end
    end
  end

  // run
  int wait_cycles;
  int cut_beat;
  bit cut;

  initial begin
    break_expectation = $test$plusargs("break_expectation");
    test_en = 1'b0;
    core_rst_n = 1'b0;
    drain_start = 1'b0;
    drain_tile = '0;
    ready_mode = 0;
    ready_run = 0;
    ready_level = 1'b0;
    draining = 1'b0;
    cycle = 0;
    failures = 0;
    checks = 0;
    reads = 0;
    work_request = '0;
    work_returned = '0;
    anch_request = '0;
    anch_returned = '0;
    repeat (RESET_CYCLES) @(posedge clk);
    core_rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int d = 0; d < DRAINS; d++) begin
      tile = (37*d + 200) % 256;
      ready_mode = d % READY_MODES;
      fill_banks(tile);
      beat = 0;
      done_count = 0;
      reads = 0;
      cut = 1'b0;
      drain_tile <= 8'(tile);
      drain_start <= 1'b1;
      draining = 1'b1;
      @(posedge clk);
      drain_start <= 1'b0;
      wait_cycles = 0;
      while (done_count == 0 && wait_cycles < TIMEOUT_CYCLES) begin
        @(posedge clk);
        wait_cycles++;

        // core reset in the middle of a drain
        if (d == RESET_DRAIN && beat == RESET_BEAT && !cut) begin
          cut = 1'b1;
          core_rst_n <= 1'b0;
          @(posedge clk);
          cut_beat = beat;
          repeat (RESET_CYCLES) @(posedge clk);
          core_rst_n <= 1'b1;
          draining = 1'b0;
          repeat (20) @(posedge clk);
          checks++;
          if (beat != cut_beat || m_out_tvalid !== 1'b0)
            fail($sformatf("tile %0d: output went on after a reset (%0d beats, %0d at the reset)", tile, beat, cut_beat));
          break;
        end
      end
      if (cut) begin
        $display("tile %0d (ready mode %0d): cut by a core reset after %0d beats", tile, ready_mode, beat);
        continue;
      end
      checks++;
      if (wait_cycles >= TIMEOUT_CYCLES)
        fail($sformatf("tile %0d: drain timed out after %0d beats", tile, beat));
      checks++;
      if (reads != 56*(16 + 8))
        fail($sformatf("tile %0d: %0d bank reads, expected %0d", tile, reads, 56*24));
      // cycle 0 is the one in which drain_start is high
      $display("tile %0d (ready mode %0d): first beat valid in cycle %0d, drain_done in cycle %0d", tile, ready_mode,
               first_cycle - start_cycle, done_cycle - start_cycle);
      draining = 1'b0;
      repeat (2 + $urandom_range(20)) @(posedge clk);
      checks++;
      if (done_count != 1)
        fail($sformatf("tile %0d: %0d drain_done pulses", tile, done_count));
    end

    $display("ofr_out_tb (buffer %0d beats): %0d passed, %0d failed", BUFFER_BEATS, checks - failures, failures);
    if (failures != 0)
      $fatal(1, "ofr_out_tb failed");
    $finish;
  end

endmodule
