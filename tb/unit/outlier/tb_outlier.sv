module tb_outlier;
  import ofr_pkg::*;

  localparam int PIXELS = TILE * TILE;
  localparam int WORDS = PIXELS / 4;
  localparam int DEPTH = 256;

  // cycles from check_start to the first backward request and to check_done
  localparam int REQUEST_DELAY = 9;
  localparam int CHECK_CYCLES = 4118;

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic check_start = 1'b0;
  logic check_done;

  logic [7:0]   cfg_alpha;
  logic [23:0]  cfg_beta;
  logic [127:0] cfg_cost_table;

  logic [ANCH_BANKS-1:0]                 chk_anch_ce;
  logic [ANCH_BANKS-1:0]                 chk_anch_we;
  logic [ANCH_BANKS*WIDE_ADDR_BITS-1:0]  chk_anch_addr;
  logic [ANCH_BANKS*WIDE_BITS-1:0]       chk_anch_wd;
  logic [BACK_BANKS-1:0]                 chk_back_ce;
  logic [BACK_BANKS-1:0]                 chk_back_we;
  logic [BACK_BANKS*WIDE_ADDR_BITS-1:0]  chk_back_addr;
  logic [BACK_BANKS*WIDE_BITS-1:0]       chk_back_wd;
  logic [ANCH_BANKS*WIDE_BITS-1:0]       anch_rd;
  logic [BACK_BANKS*WIDE_BITS-1:0]       back_rd;

  always #1 clk = ~clk;

  ofr_outlier dut (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .test_en        (1'b0),
    .chk_anch_ce    (chk_anch_ce),
    .chk_anch_we    (chk_anch_we),
    .chk_anch_addr  (chk_anch_addr),
    .chk_anch_wd    (chk_anch_wd),
    .chk_back_ce    (chk_back_ce),
    .chk_back_we    (chk_back_we),
    .chk_back_addr  (chk_back_addr),
    .chk_back_wd    (chk_back_wd),
    .anch_rd        (anch_rd),
    .back_rd        (back_rd),
    .check_start    (check_start),
    .check_done     (check_done),
    .cfg_alpha      (cfg_alpha),
    .cfg_beta       (cfg_beta),
    .cfg_cost_table (cfg_cost_table)
  );

  outlier_bank_model #(
    .BANKS     (ANCH_BANKS),
    .DEPTH     (DEPTH),
    .ADDR_BITS (WIDE_ADDR_BITS),
    .WIDTH     (WIDE_BITS)
  ) u_anchor (
    .clk  (clk),
    .ce   (chk_anch_ce),
    .we   (chk_anch_we),
    .addr (chk_anch_addr),
    .wd   (chk_anch_wd),
    .rd   (anch_rd)
  );

  outlier_bank_model #(
    .BANKS     (BACK_BANKS),
    .DEPTH     (DEPTH),
    .ADDR_BITS (WIDE_ADDR_BITS),
    .WIDTH     (WIDE_BITS)
  ) u_back (
    .clk  (clk),
    .ce   (chk_back_ce),
    .we   (chk_back_we),
    .addr (chk_back_addr),
    .wd   (chk_back_wd),
    .rd   (back_rd)
  );

  // expected images
  string        case_dir;
  logic [127:0] anchor_out [ANCH_BANKS*DEPTH];
  logic [47:0]  expected_reads [PIXELS];
  logic [159:0] config_line [1];

  // protocol monitor
  int  cycle;
  int  start_cycle;
  int  reads_at_start;
  int  done_cycle;
  int  done_pulses;
  int  errors;
  int  anchor_reads [ANCH_BANKS*DEPTH];
  int  anchor_writes [ANCH_BANKS*DEPTH];
  bit  checking;
  bit  idle_checking;

  logic [ANCH_BANKS*WIDE_BITS-1:0]      held_anch_wd;
  logic [ANCH_BANKS*WIDE_ADDR_BITS-1:0] held_anch_addr;
  logic [BACK_BANKS*WIDE_ADDR_BITS-1:0] held_back_addr;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("%s: error at cycle %0d: %s", case_dir, cycle, message);
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // between checks nothing is requested and the request registers hold still
  always @(negedge clk) begin
    if (core_rst_n && idle_checking && !checking) begin
      if (chk_anch_ce != '0 || chk_back_ce != '0 || check_done)
        fail("request or check_done outside a check");
      if (chk_anch_wd !== held_anch_wd || chk_anch_addr !== held_anch_addr || chk_back_addr !== held_back_addr)
        fail("request registers changed outside a check");
    end
    held_anch_wd = chk_anch_wd;
    held_anch_addr = chk_anch_addr;
    held_back_addr = chk_back_addr;
  end

  always @(negedge clk) begin
    if (core_rst_n && checking) begin
      int pixel;
      pixel = cycle - start_cycle - REQUEST_DELAY;

      if ($isunknown({chk_anch_ce, chk_anch_we, chk_back_ce, chk_back_we, check_done}))
        fail("unknown enable or check_done");
      if (chk_back_we != '0 || chk_back_wd != '0)
        fail("backward write port not idle");

      // backward reads, pixel by pixel
      if (pixel >= 0 && pixel < PIXELS) begin
        logic [4:0] mask;
        mask = expected_reads[pixel][44:40];
        if (chk_back_ce != mask)
          fail($sformatf("pixel %0d: backward enables %b, expected %b", pixel, chk_back_ce, mask));
        for (int bank = 0; bank < BACK_BANKS; bank++)
          if (mask[bank] && chk_back_addr[8*bank +: 8] != expected_reads[pixel][8*bank +: 8])
            fail($sformatf("pixel %0d: bank %0d address %0d, expected %0d", pixel, bank,
                           chk_back_addr[8*bank +: 8], expected_reads[pixel][8*bank +: 8]));
      end else if (chk_back_ce != '0) begin
        fail($sformatf("backward request %b outside the pixel walk", chk_back_ce));
      end

      // anchor accesses: one a cycle, each word read once and then written once
      if ($countones(chk_anch_ce) > 1)
        fail($sformatf("anchor enables %b in one cycle", chk_anch_ce));
      if ((chk_anch_we & ~chk_anch_ce) != '0)
        fail("anchor write enable without bank enable");
      for (int bank = 0; bank < ANCH_BANKS; bank++) begin
        if (chk_anch_ce[bank]) begin
          int index;
          index = bank * DEPTH + int'(chk_anch_addr[8*bank +: 8]);
          if (chk_anch_we[bank]) begin
            if (anchor_reads[index] != 1 || anchor_writes[index] != 0)
              fail($sformatf("anchor bank %0d word %0d written out of order", bank, index % DEPTH));
            anchor_writes[index]++;
          end else begin
            if (anchor_reads[index] != 0)
              fail($sformatf("anchor bank %0d word %0d read twice", bank, index % DEPTH));
            anchor_reads[index]++;
          end
        end
      end

      if (check_done) begin
        done_pulses++;
        done_cycle = cycle;
      end
    end
  end

  task automatic load_file(input string name, input int kind);
    int handle;
    string path;
    path = {case_dir, "/", name};
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", path);
    $fclose(handle);
    case (kind)
      0: $readmemh(path, u_anchor.memory);
      1: $readmemh(path, u_back.memory);
      2: $readmemh(path, anchor_out);
      3: $readmemh(path, expected_reads);
      default: $readmemh(path, config_line);
    endcase
  endtask

  task automatic preload_anchor();
    load_file("anchor_in.hex", 0);
    for (int index = 0; index < ANCH_BANKS * DEPTH; index++) begin
      anchor_reads[index] = 0;
      anchor_writes[index] = 0;
    end
  endtask

  // stimulus changes on the falling edge, away from the registers
  task automatic start_check();
    @(negedge clk);
    check_start = 1'b1;
    start_cycle = cycle;
    reads_at_start = u_back.reads;
    done_pulses = 0;
    done_cycle = -1;
    checking = 1'b1;
    @(negedge clk);
    check_start = 1'b0;
  endtask

  task automatic finish_check(input string label);
    int mismatches;
    int counted_reads;
    string dump_path;
    mismatches = 0;
    counted_reads = 0;

    repeat (CHECK_CYCLES + 40)
      @(posedge clk);
    checking = 1'b0;

    if (done_pulses != 1)
      fail($sformatf("%s: %0d check_done pulses", label, done_pulses));
    if (done_cycle - start_cycle != CHECK_CYCLES)
      fail($sformatf("%s: check took %0d cycles, expected %0d", label, done_cycle - start_cycle, CHECK_CYCLES));

    if ($value$plusargs("dump=%s", dump_path))
      $writememh(dump_path, u_anchor.memory);

    for (int pixel = 0; pixel < PIXELS; pixel++)
      counted_reads += $countones(expected_reads[pixel][44:40]);
    if (u_back.reads - reads_at_start != counted_reads)
      fail($sformatf("%s: %0d backward reads, expected %0d", label, u_back.reads - reads_at_start, counted_reads));

    for (int index = 0; index < ANCH_BANKS * DEPTH; index++) begin
      if (anchor_reads[index] != 1 || anchor_writes[index] != 1)
        fail($sformatf("%s: anchor bank %0d word %0d read %0d and written %0d times", label,
                       index / DEPTH, index % DEPTH, anchor_reads[index], anchor_writes[index]));
      if (u_anchor.memory[index] !== anchor_out[index]) begin
        mismatches++;
        fail($sformatf("%s: anchor bank %0d word %0d is %h, expected %h", label,
                       index / DEPTH, index % DEPTH, u_anchor.memory[index], anchor_out[index]));
      end
    end

    $display("%s %s: %0d cycles, %0d backward reads (%0d expected), %0d of %0d anchor words match",
             case_dir, label, done_cycle - start_cycle, u_back.reads - reads_at_start, counted_reads,
             ANCH_BANKS * DEPTH - mismatches, ANCH_BANKS * DEPTH);
  endtask

  initial begin
    int abort_cycle;

    errors = 0;
    checking = 1'b0;
    idle_checking = 1'b0;
    cycle = 0;
    if (!$value$plusargs("case=%s", case_dir))
      $fatal(1, "no +case=DIR given");
    load_file("back.hex", 1);
    load_file("anchor_out.hex", 2);
    load_file("reads.hex", 3);
    load_file("config.hex", 4);
    {cfg_alpha, cfg_beta, cfg_cost_table} = config_line[0];
    preload_anchor();

    // full check out of reset
    repeat (5)
      @(negedge clk);
    core_rst_n = 1'b1;
    repeat (3)
      @(posedge clk);
    idle_checking = 1'b1;
    repeat (20)
      @(posedge clk);
    start_check();
    finish_check("first");

    // second check without reset, on fresh anchors
    preload_anchor();
    start_check();
    finish_check("second");

    // reset in the middle of a check, then a full check
    if (!$value$plusargs("abort=%d", abort_cycle))
      abort_cycle = 1777;
    preload_anchor();
    start_check();
    checking = 1'b0;
    idle_checking = 1'b0;
    repeat (abort_cycle)
      @(negedge clk);
    core_rst_n = 1'b0;
    repeat (4)
      @(negedge clk);
    core_rst_n = 1'b1;
    repeat (2)
      @(posedge clk);
    idle_checking = 1'b1;
    repeat (20)
      @(posedge clk);
    preload_anchor();
    start_check();
    finish_check("after reset");
    repeat (100)
      @(posedge clk);

    $display("%s: %0d passed, %0d failed", case_dir, errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0)
      $fatal(1, "%s: %0d errors", case_dir, errors);
    $finish;
  end

endmodule
