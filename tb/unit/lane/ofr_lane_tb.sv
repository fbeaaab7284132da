module ofr_lane_tb;
  import ofr_pkg::*;

  localparam int MAX_VECTORS = 65536;
  localparam int RESET_CYCLES = 4;
  localparam int TIMEOUT_CYCLES = 400000;
  localparam int REPORT_LIMIT = 10;

  typedef struct packed {
    logic [3:0]  pad;
    logic [3:0]  k;
    logic [23:0] f;
    logic [23:0] anchor;
    logic [7:0]  wd;
    logic [95:0] nbr;
    logic [15:0] w;
    logic [23:0] result;
  } sor_vector_t;

  typedef struct packed {
    logic [2:0]                  pad;
    logic [24:0]                 thr;
    logic [63:0]                 grad_table;
    logic [EDGE_PIXELS*24-1:0]   f;
    logic [EDGE_PIXELS*24-1:0]   east;
    logic [EDGE_PIXELS*24-1:0]   south;
    logic [EDGE_PIXELS*8-1:0]    wd;
    logic [EDGE_PIXELS*8-1:0]    wd_east;
    logic [EDGE_PIXELS*8-1:0]    wd_south;
    logic [EDGE_PIXELS*16-1:0]   grad;
    logic [EDGE_PIXELS-1:0]      has_east;
    logic [EDGE_PIXELS-1:0]      has_south;
    logic [EDGE_PIXELS*8-1:0]    result;
  } edge_vector_t;

  typedef struct {
    int index;
    int cycle;
  } issue_t;

  // design under test
  logic                        clk;
  logic                        core_rst_n;
  logic                        test_en;
  logic [3:0]                  cfg_k;
  logic [24:0]                 cfg_edge_thr;
  logic [63:0]                 cfg_grad_table;
  logic                        sor_valid;
  logic [23:0]                 sor_f;
  logic [23:0]                 sor_anchor;
  logic [7:0]                  sor_wd;
  logic [95:0]                 sor_nbr;
  logic [15:0]                 sor_w;
  logic                        sor_out_valid;
  logic [23:0]                 sor_out_f;
  logic                        edge_valid;
  logic [EDGE_PIXELS*24-1:0]   edge_f;
  logic [EDGE_PIXELS*24-1:0]   edge_east;
  logic [EDGE_PIXELS*24-1:0]   edge_south;
  logic [EDGE_PIXELS*8-1:0]    edge_wd;
  logic [EDGE_PIXELS*8-1:0]    edge_wd_east;
  logic [EDGE_PIXELS*8-1:0]    edge_wd_south;
  logic [EDGE_PIXELS*16-1:0]   edge_grad;
  logic [EDGE_PIXELS-1:0]      edge_has_east;
  logic [EDGE_PIXELS-1:0]      edge_has_south;
  logic                        edge_out_valid;
  logic [EDGE_PIXELS*8-1:0]    edge_out_w;

  ofr_lane dut (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .test_en(test_en),
    .cfg_k(cfg_k),
    .cfg_edge_thr(cfg_edge_thr),
    .cfg_grad_table(cfg_grad_table),
    .sor_valid(sor_valid),
    .sor_f(sor_f),
    .sor_anchor(sor_anchor),
    .sor_wd(sor_wd),
    .sor_nbr(sor_nbr),
    .sor_w(sor_w),
    .sor_out_valid(sor_out_valid),
    .sor_out_f(sor_out_f),
    .edge_valid(edge_valid),
    .edge_f(edge_f),
    .edge_east(edge_east),
    .edge_south(edge_south),
    .edge_wd(edge_wd),
    .edge_wd_east(edge_wd_east),
    .edge_wd_south(edge_wd_south),
    .edge_grad(edge_grad),
    .edge_has_east(edge_has_east),
    .edge_has_south(edge_has_south),
    .edge_out_valid(edge_out_valid),
    .edge_out_w(edge_out_w)
  );

  // clock and cycle count
  int cycle;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // vectors
  logic [$bits(sor_vector_t)-1:0]  sor_words [MAX_VECTORS];
  logic [$bits(edge_vector_t)-1:0] edge_words [MAX_VECTORS];
  logic [31:0]                     counts [2];
  string                           vector_dir;
  int                              sor_count;
  int                              edge_count;

  // scoreboard
  issue_t sor_issued [$];
  issue_t edge_issued [$];
  bit     expect_outputs;
  int     sor_passed;
  int     edge_passed;
  int     failures;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("FAIL cycle %0d: %s", cycle, message);
  endfunction

  // checks on every edge
  logic [23:0] last_sor_out_f;
  logic [15:0] last_edge_out_w;
  bit          in_reset;

  always @(posedge clk) begin
    sor_vector_t  sor_vector;
    edge_vector_t edge_vector;
    issue_t       issue;

    if (in_reset && (sor_out_valid !== 1'b0 || edge_out_valid !== 1'b0) && cycle > 1)
      fail("output valid during reset");

    // outputs change only with their valid
    if (!in_reset && sor_out_valid === 1'b0 && sor_out_f !== last_sor_out_f)
      fail($sformatf("sor_out_f changed from %h to %h while idle", last_sor_out_f, sor_out_f));
    if (!in_reset && edge_out_valid === 1'b0 && edge_out_w !== last_edge_out_w)
      fail($sformatf("edge_out_w changed from %h to %h while idle", last_edge_out_w, edge_out_w));
    last_sor_out_f <= sor_out_f;
    last_edge_out_w <= edge_out_w;

    if (!in_reset && sor_out_valid !== 1'b0) begin
      if (sor_out_valid !== 1'b1)
        fail("sor_out_valid unknown");
      else if (!expect_outputs || sor_issued.size() == 0)
        fail("unexpected SOR output");
      else begin
        issue = sor_issued.pop_front();
        sor_vector = sor_words[issue.index];
        if (cycle != issue.cycle + SOR_LATENCY)
          fail($sformatf("SOR vector %0d after %0d cycles, expected %0d", issue.index, cycle - issue.cycle, SOR_LATENCY));
        else if (sor_out_f !== sor_vector.result)
          fail($sformatf("SOR vector %0d: got u %0d v %0d, expected u %0d v %0d", issue.index, $signed(sor_out_f[11:0]), $signed(sor_out_f[23:12]), $signed(sor_vector.result[11:0]), $signed(sor_vector.result[23:12])));
        else
          sor_passed++;
      end
    end

    if (!in_reset && edge_out_valid !== 1'b0) begin
      if (edge_out_valid !== 1'b1)
        fail("edge_out_valid unknown");
      else if (!expect_outputs || edge_issued.size() == 0)
        fail("unexpected edge output");
      else begin
        issue = edge_issued.pop_front();
        edge_vector = edge_words[issue.index];
        if (cycle != issue.cycle + EDGE_LATENCY)
          fail($sformatf("edge vector %0d after %0d cycles, expected %0d", issue.index, cycle - issue.cycle, EDGE_LATENCY));
        else if (edge_out_w !== edge_vector.result)
          fail($sformatf("edge vector %0d: got %h, expected %h", issue.index, edge_out_w, edge_vector.result));
        else
          edge_passed++;
      end
    end

    if (cycle > TIMEOUT_CYCLES) begin
      $display("FAIL: timeout with %0d SOR and %0d edge vectors outstanding", sor_issued.size(), edge_issued.size());
      $fatal(1, "ofr_lane_tb timed out");
    end
  end

  // slot drivers, which change inputs on the falling edge
  task automatic idle_inputs();
    sor_valid = 1'b0;
    edge_valid = 1'b0;
  endtask

  task automatic drive_sor(int index, bit record);
    sor_vector_t vector;
    vector = sor_words[index];
    sor_valid = 1'b1;
    sor_f = vector.f;
    sor_anchor = vector.anchor;
    sor_wd = vector.wd;
    sor_nbr = vector.nbr;
    sor_w = vector.w;
    if (record)
      sor_issued.push_back('{index: index, cycle: cycle});
  endtask

  task automatic drive_edge(int index, bit record);
    edge_vector_t vector;
    vector = edge_words[index];
    edge_valid = 1'b1;
    edge_f = vector.f;
    edge_east = vector.east;
    edge_south = vector.south;
    edge_wd = vector.wd;
    edge_wd_east = vector.wd_east;
    edge_wd_south = vector.wd_south;
    edge_grad = vector.grad;
    edge_has_east = vector.has_east;
    edge_has_south = vector.has_south;
    if (record)
      edge_issued.push_back('{index: index, cycle: cycle});
  endtask

  // random gaps in blocks of 256 slots, from none to one in two
  function automatic bit take_gap(int index);
    int percent;
    case ((index / 256) % 4)
      0: percent = 0;
      1: percent = 10;
      2: percent = 50;
      default: percent = 0;
    endcase
    return $urandom_range(99) < percent;
  endfunction

  task automatic run_sor();
    sor_vector_t vector;
    sor_vector_t previous;
    for (int n = 0; n < sor_count; n++) begin
      vector = sor_words[n];
      if (n == 0 || vector.k != previous.k) begin
        sor_valid = 1'b0;
        while (sor_issued.size() != 0)
          @(negedge clk);
        cfg_k = vector.k;
        @(negedge clk);
      end
      while (take_gap(n)) begin
        sor_valid = 1'b0;
        @(negedge clk);
      end
      drive_sor(n, 1'b1);
      @(negedge clk);
      previous = vector;
    end
    sor_valid = 1'b0;
  endtask

  task automatic run_edge();
    edge_vector_t vector;
    edge_vector_t previous;
    for (int n = 0; n < edge_count; n++) begin
      vector = edge_words[n];
      if (n == 0 || vector.thr != previous.thr || vector.grad_table != previous.grad_table) begin
        edge_valid = 1'b0;
        while (edge_issued.size() != 0)
          @(negedge clk);
        cfg_edge_thr = vector.thr;
        cfg_grad_table = vector.grad_table;
        @(negedge clk);
      end
      while (take_gap(n)) begin
        edge_valid = 1'b0;
        @(negedge clk);
      end
      drive_edge(n, 1'b1);
      @(negedge clk);
      previous = vector;
    end
    edge_valid = 1'b0;
  endtask

  task automatic apply_reset();
    in_reset = 1'b1;
    core_rst_n = 1'b0;
    idle_inputs();
    repeat (RESET_CYCLES)
      @(negedge clk);
    core_rst_n = 1'b1;
    @(negedge clk);
    in_reset = 1'b0;
  endtask

  initial begin
    test_en = 1'b0;
    core_rst_n = 1'b0;
    sor_valid = 1'b0;
    edge_valid = 1'b0;
    cfg_k = '0;
    cfg_edge_thr = '0;
    cfg_grad_table = '0;
    in_reset = 1'b1;
    expect_outputs = 1'b0;
    sor_passed = 0;
    edge_passed = 0;
    failures = 0;

    if (!$value$plusargs("vectors=%s", vector_dir))
      vector_dir = "build/lane";
    counts[0] = '0;
    counts[1] = '0;
    $readmemh({vector_dir, "/counts.hex"}, counts);
    $readmemh({vector_dir, "/sor.hex"}, sor_words);
    $readmemh({vector_dir, "/edge.hex"}, edge_words);
    sor_count = int'(counts[0]);
    edge_count = int'(counts[1]);
    if (sor_count <= 0 || edge_count <= 0 || sor_count > MAX_VECTORS || edge_count > MAX_VECTORS)
      $fatal(1, "no usable vectors in %s (counts %0d, %0d)", vector_dir, sor_count, edge_count);

    apply_reset();

    // slots in flight when the reset arrives never come out
    for (int n = 0; n < 3; n++) begin
      drive_sor(n, 1'b0);
      drive_edge(n, 1'b0);
      @(negedge clk);
    end
    apply_reset();
    repeat (2 * SOR_LATENCY)
      @(negedge clk);

    expect_outputs = 1'b1;
    fork
      run_sor();
      run_edge();
    join
    while (sor_issued.size() != 0 || edge_issued.size() != 0)
      @(negedge clk);
    repeat (2 * SOR_LATENCY)
      @(negedge clk);

    if (sor_passed != sor_count || edge_passed != edge_count)
      fail($sformatf("%0d of %0d SOR and %0d of %0d edge vectors matched", sor_passed, sor_count, edge_passed, edge_count));
    $display("ofr_lane: %0d passed, %0d failed", sor_passed + edge_passed, failures);
    if (failures != 0)
      $fatal(1, "ofr_lane_tb failed");
    $finish;
  end

endmodule
