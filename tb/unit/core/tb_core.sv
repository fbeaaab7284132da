module tb_core;
  import ofr_pkg::*;

  localparam int WA = WORK_ADDR_BITS;
  localparam int WB = WORK_BITS;
  localparam int NA = WIDE_ADDR_BITS;
  localparam int NB = WIDE_BITS;
  localparam int PERIOD = SLOTS_PER_LANE;
  localparam int STEP = SLOTS_PER_LANE / EDGE_PIXELS;

  // expected engine phases: slots of the schedule plus the pipeline flush
  localparam int ENGINE_DEPTH = 17 + PERIOD;
  localparam int EDGE_CYCLES = ((TILE + 2) * 8 + (ENGINE_DEPTH + STEP - 1) / STEP) * STEP;
  localparam int SOR_CYCLES = ((2 * TILE * INNER_ITERATIONS + 4) * 4 + 1 + (ENGINE_DEPTH + PERIOD - 1) / PERIOD) * PERIOD;

  // cycles of the phases that other units run, at four lanes
  localparam int PLANNED_LOAD = 1312;
  localparam int PLANNED_CHECK = 4130;
  localparam int PLANNED_DRAIN = 460;
  localparam int TILE_LIMIT = 25000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_rst_n;
  logic checking = 1'b0;

  always #5 clk = ~clk;

  ofr_reset_sync u_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(1'b0),
    .rst_out_n(core_rst_n)
  );

  // sequencer
  logic       seek;
  logic       load_go;
  logic       abort;
  logic       flow_head_drop;
  logic       grad_head_drop;
  logic       flow_head_valid = 1'b0;
  logic [7:0] flow_head_tile = 8'd0;
  logic       flow_done = 1'b0;
  logic       flow_frame_err = 1'b0;
  logic       grad_head_valid = 1'b0;
  logic [7:0] grad_head_tile = 8'd0;
  logic       grad_done = 1'b0;
  logic       grad_frame_err = 1'b0;
  logic       check_start;
  logic       check_done = 1'b0;
  logic       drain_start;
  logic [7:0] drain_tile;
  logic       drain_done = 1'b0;
  logic       commit_apply;
  logic       frame_err;
  logic       tile_out;
  logic       busy;
  logic [2:0] phase;
  logic       engine_enable;
  logic       sched_start;
  logic       sched_edge;
  logic       sched_run;
  logic       sched_active;
  logic       sched_next_active;
  logic       sched_color;
  logic [6:0] sched_row;
  logic [1:0] sched_third;
  logic [2:0] sched_word;

  // clients
  logic [WORK_BANKS-1:0]    fin_work_ce = '0;
  logic [WORK_BANKS-1:0]    fin_work_we = '0;
  logic [WORK_BANKS*WA-1:0] fin_work_addr = '0;
  logic [WORK_BANKS*WB-1:0] fin_work_wd = '0;
  logic [ANCH_BANKS-1:0]    fin_anch_ce = '0;
  logic [ANCH_BANKS-1:0]    fin_anch_we = '0;
  logic [ANCH_BANKS*NA-1:0] fin_anch_addr = '0;
  logic [ANCH_BANKS*NB-1:0] fin_anch_wd = '0;
  logic [BACK_BANKS-1:0]    fin_back_ce = '0;
  logic [BACK_BANKS-1:0]    fin_back_we = '0;
  logic [BACK_BANKS*NA-1:0] fin_back_addr = '0;
  logic [BACK_BANKS*NB-1:0] fin_back_wd = '0;
  logic [GRAD_BANKS-1:0]    gin_grad_ce = '0;
  logic [GRAD_BANKS-1:0]    gin_grad_we = '0;
  logic [GRAD_BANKS*NA-1:0] gin_grad_addr = '0;
  logic [GRAD_BANKS*NB-1:0] gin_grad_wd = '0;
  logic [ANCH_BANKS-1:0]    chk_anch_ce = '0;
  logic [ANCH_BANKS-1:0]    chk_anch_we = '0;
  logic [ANCH_BANKS*NA-1:0] chk_anch_addr = '0;
  logic [ANCH_BANKS*NB-1:0] chk_anch_wd = '0;
  logic [BACK_BANKS-1:0]    chk_back_ce = '0;
  logic [BACK_BANKS-1:0]    chk_back_we = '0;
  logic [BACK_BANKS*NA-1:0] chk_back_addr = '0;
  logic [BACK_BANKS*NB-1:0] chk_back_wd = '0;
  logic [WORK_BANKS-1:0]    drn_work_ce = '0;
  logic [WORK_BANKS-1:0]    drn_work_we = '0;
  logic [WORK_BANKS*WA-1:0] drn_work_addr = '0;
  logic [WORK_BANKS*WB-1:0] drn_work_wd = '0;
  logic [ANCH_BANKS-1:0]    drn_anch_ce = '0;
  logic [ANCH_BANKS-1:0]    drn_anch_we = '0;
  logic [ANCH_BANKS*NA-1:0] drn_anch_addr = '0;
  logic [ANCH_BANKS*NB-1:0] drn_anch_wd = '0;
  logic [WORK_BANKS*WB-1:0] work_rd;
  logic [ANCH_BANKS*NB-1:0] anch_rd;
  logic [GRAD_BANKS*NB-1:0] grad_rd;
  logic [BACK_BANKS*NB-1:0] back_rd;

  // memories
  logic [WORK_BANKS-1:0]    work_ce;
  logic [WORK_BANKS-1:0]    work_we;
  logic [WORK_BANKS*WA-1:0] work_addr;
  logic [WORK_BANKS*WB-1:0] work_wd;
  logic [WORK_BANKS*WB-1:0] work_rdata;
  logic [ANCH_BANKS-1:0]    anch_ce;
  logic [ANCH_BANKS-1:0]    anch_we;
  logic [ANCH_BANKS*NA-1:0] anch_addr;
  logic [ANCH_BANKS*NB-1:0] anch_wd;
  logic [ANCH_BANKS*NB-1:0] anch_rdata;
  logic [GRAD_BANKS-1:0]    grad_ce;
  logic [GRAD_BANKS-1:0]    grad_we;
  logic [GRAD_BANKS*NA-1:0] grad_addr;
  logic [GRAD_BANKS*NB-1:0] grad_wd;
  logic [GRAD_BANKS*NB-1:0] grad_rdata;
  logic [BACK_BANKS-1:0]    back_ce;
  logic [BACK_BANKS-1:0]    back_we;
  logic [BACK_BANKS*NA-1:0] back_addr;
  logic [BACK_BANKS*NB-1:0] back_wd;
  logic [BACK_BANKS*NB-1:0] back_rdata;

  // lanes
  logic [LANES-1:0]    sor_valid;
  logic [LANES*24-1:0] sor_f;
  logic [LANES*24-1:0] sor_anchor;
  logic [LANES*8-1:0]  sor_wd;
  logic [LANES*96-1:0] sor_nbr;
  logic [LANES*16-1:0] sor_w;
  logic [LANES-1:0]    sor_out_valid;
  logic [LANES*24-1:0] sor_out_f;
  logic [LANES-1:0]    edge_valid;
  logic [LANES*48-1:0] edge_f;
  logic [LANES*48-1:0] edge_east;
  logic [LANES*48-1:0] edge_south;
  logic [LANES*16-1:0] edge_wd;
  logic [LANES*16-1:0] edge_wd_east;
  logic [LANES*16-1:0] edge_wd_south;
  logic [LANES*32-1:0] edge_grad;
  logic [LANES*2-1:0]  edge_has_east;
  logic [LANES*2-1:0]  edge_has_south;
  logic [LANES-1:0]    edge_out_valid;
  logic [LANES*16-1:0] edge_out_w;

  // configuration
  logic [63:0] config_words [3];
  logic [3:0]  cfg_k;
  logic [24:0] cfg_edge_thr;
  logic [63:0] cfg_grad_table;

  assign cfg_k = config_words[0][3:0];
  assign cfg_edge_thr = config_words[1][24:0];
  assign cfg_grad_table = config_words[2];

  ofr_seq u_seq (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .seek(seek),
    .load_go(load_go),
    .abort(abort),
    .flow_head_drop(flow_head_drop),
    .grad_head_drop(grad_head_drop),
    .flow_head_valid(flow_head_valid),
    .flow_head_tile(flow_head_tile),
    .flow_done(flow_done),
    .flow_frame_err(flow_frame_err),
    .grad_head_valid(grad_head_valid),
    .grad_head_tile(grad_head_tile),
    .grad_done(grad_done),
    .grad_frame_err(grad_frame_err),
    .check_start(check_start),
    .check_done(check_done),
    .drain_start(drain_start),
    .drain_tile(drain_tile),
    .drain_done(drain_done),
    .commit_apply(commit_apply),
    .frame_err(frame_err),
    .tile_out(tile_out),
    .busy(busy),
    .phase(phase),
    .engine_enable(engine_enable),
    .outlier_enable(),
    .gather_enable(),
    .lane_enable(),
    .out_enable(),
    .sched_start(sched_start),
    .sched_edge(sched_edge),
    .sched_run(sched_run),
    .sched_active(sched_active),
    .sched_next_active(sched_next_active),
    .sched_color(sched_color),
    .sched_row(sched_row),
    .sched_third(sched_third),
    .sched_word(sched_word)
  );

  ofr_gather u_gather (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .reset_port_n(rst_n),
    .test_en(1'b0),
    .phase(phase),
    .engine_enable(engine_enable),
    .sched_start(sched_start),
    .sched_edge(sched_edge),
    .sched_run(sched_run),
    .sched_active(sched_active),
    .sched_next_active(sched_next_active),
    .sched_color(sched_color),
    .sched_row(sched_row),
    .sched_third(sched_third),
    .sched_word(sched_word),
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
    .fin_back_wd(fin_back_wd),
    .gin_grad_ce(gin_grad_ce),
    .gin_grad_we(gin_grad_we),
    .gin_grad_addr(gin_grad_addr),
    .gin_grad_wd(gin_grad_wd),
    .chk_anch_ce(chk_anch_ce),
    .chk_anch_we(chk_anch_we),
    .chk_anch_addr(chk_anch_addr),
    .chk_anch_wd(chk_anch_wd),
    .chk_back_ce(chk_back_ce),
    .chk_back_we(chk_back_we),
    .chk_back_addr(chk_back_addr),
    .chk_back_wd(chk_back_wd),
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
    .grad_rd(grad_rd),
    .back_rd(back_rd),
    .work_ce(work_ce),
    .work_we(work_we),
    .work_addr(work_addr),
    .work_wd(work_wd),
    .work_rdata(work_rdata),
    .anch_ce(anch_ce),
    .anch_we(anch_we),
    .anch_addr(anch_addr),
    .anch_wd(anch_wd),
    .anch_rdata(anch_rdata),
    .grad_ce(grad_ce),
    .grad_we(grad_we),
    .grad_addr(grad_addr),
    .grad_wd(grad_wd),
    .grad_rdata(grad_rdata),
    .back_ce(back_ce),
    .back_we(back_we),
    .back_addr(back_addr),
    .back_wd(back_wd),
    .back_rdata(back_rdata),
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

  for (genvar l = 0; l < LANES; l++) begin : lane
    core_lane_model u_lane (
      .clk(clk),
      .core_rst_n(core_rst_n),
      .test_en(1'b0),
      .cfg_k(cfg_k),
      .cfg_edge_thr(cfg_edge_thr),
      .cfg_grad_table(cfg_grad_table),
      .sor_valid(sor_valid[l]),
      .sor_f(sor_f[24*l +: 24]),
      .sor_anchor(sor_anchor[24*l +: 24]),
      .sor_wd(sor_wd[8*l +: 8]),
      .sor_nbr(sor_nbr[96*l +: 96]),
      .sor_w(sor_w[16*l +: 16]),
      .sor_out_valid(sor_out_valid[l]),
      .sor_out_f(sor_out_f[24*l +: 24]),
      .edge_valid(edge_valid[l]),
      .edge_f(edge_f[48*l +: 48]),
      .edge_east(edge_east[48*l +: 48]),
      .edge_south(edge_south[48*l +: 48]),
      .edge_wd(edge_wd[16*l +: 16]),
      .edge_wd_east(edge_wd_east[16*l +: 16]),
      .edge_wd_south(edge_wd_south[16*l +: 16]),
      .edge_grad(edge_grad[32*l +: 32]),
      .edge_has_east(edge_has_east[2*l +: 2]),
      .edge_has_south(edge_has_south[2*l +: 2]),
      .edge_out_valid(edge_out_valid[l]),
      .edge_out_w(edge_out_w[16*l +: 16])
    );
  end

  for (genvar b = 0; b < WORK_BANKS; b++) begin : work_memory
    core_sram_model #(.WORDS(64), .BITS(WB)) u_memory (
      .clk(clk),
      .ce(work_ce[b]),
      .we(work_we[b]),
      .addr(work_addr[b*WA +: WA]),
      .wd(work_wd[b*WB +: WB]),
      .rd(work_rdata[b*WB +: WB])
    );
  end

  for (genvar b = 0; b < ANCH_BANKS; b++) begin : anch_memory
    core_sram_model #(.WORDS(256), .BITS(NB)) u_memory (
      .clk(clk),
      .ce(anch_ce[b]),
      .we(anch_we[b]),
      .addr(anch_addr[b*NA +: NA]),
      .wd(anch_wd[b*NB +: NB]),
      .rd(anch_rdata[b*NB +: NB])
    );
  end

  for (genvar b = 0; b < GRAD_BANKS; b++) begin : grad_memory
    core_sram_model #(.WORDS(256), .BITS(NB)) u_memory (
      .clk(clk),
      .ce(grad_ce[b]),
      .we(grad_we[b]),
      .addr(grad_addr[b*NA +: NA]),
      .wd(grad_wd[b*NB +: NB]),
      .rd(grad_rdata[b*NB +: NB])
    );
  end

  for (genvar b = 0; b < BACK_BANKS; b++) begin : back_memory
    core_sram_model #(.WORDS(256), .BITS(NB)) u_memory (
      .clk(clk),
      .ce(back_ce[b]),
      .we(back_we[b]),
      .addr(back_addr[b*NA +: NA]),
      .wd(back_wd[b*NB +: NB]),
      .rd(back_rdata[b*NB +: NB])
    );
  end

  // tile images
  logic [WB-1:0] work_image [WORK_BANKS*64];
  logic [WB-1:0] expect_image [WORK_BANKS*64];
  logic [NB-1:0] anch_load_image [ANCH_BANKS*256];
  logic [NB-1:0] anch_check_image [ANCH_BANKS*256];
  logic [NB-1:0] grad_image [GRAD_BANKS*256];
  logic [NB-1:0] back_image [BACK_BANKS*256];
  string         data_folder;
  int            errors = 0;

  task automatic read_tile(input int index);
    string prefix;
    prefix = $sformatf("%s/tile%0d", data_folder, index);
    $readmemh({prefix, "_work.hex"}, work_image);
    $readmemh({prefix, "_expect.hex"}, expect_image);
    $readmemh({prefix, "_anch_load.hex"}, anch_load_image);
    $readmemh({prefix, "_anch_check.hex"}, anch_check_image);
    $readmemh({prefix, "_grad.hex"}, grad_image);
    $readmemh({prefix, "_back.hex"}, back_image);
  endtask

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // phase runs, counted on the falling edge
  int  run_phase [$];
  int  run_length [$];
  int  current_length = 0;
  logic [2:0] current_phase = PHASE_SEEK;

  always @(negedge clk) begin
    if (checking && core_rst_n) begin
      if (phase != current_phase) begin
        run_phase.push_back(int'(current_phase));
        run_length.push_back(current_length);
        current_phase = phase;
        current_length = 0;
      end
      current_length++;
    end
  end

  // sequencer outputs that must agree at every cycle
  always @(negedge clk) begin
    if (checking && core_rst_n) begin
      if (commit_apply != load_go)
        fail("commit_apply and load_go differ");
      if (seek != (phase == PHASE_SEEK))
        fail("seek does not follow the phase");
      if (engine_enable != (phase == PHASE_EDGE || phase == PHASE_SOR))
        fail("engine enable does not follow the phase");
    end
  end

  // lane latency, bank read to write-back, at the memory pins
  // An engine write is paired with the last read of its bank and address. In the edge and relaxation phases
  // no other read of that word falls between the read for the lane and the write-back, so this is the latency
  // that the requirement bounds. Index 0 counts the relaxation, 1 the edge pass.
  localparam int RELAXATION = 0;
  localparam int EDGE = 1;

  longint cycle = 0;
  longint last_read [WORK_BANKS][64];
  int     write_latency_max [2] = '{0, 0};
  int     writes_measured [2] = '{0, 0};
  longint sor_entry [LANES][$];
  longint edge_entry [LANES][$];
  int     pipeline_max [2] = '{0, 0};
  int     results_measured [2] = '{0, 0};

  initial begin
    for (int b = 0; b < WORK_BANKS; b++)
      for (int a = 0; a < 64; a++)
        last_read[b][a] = -1;
  end

  always @(negedge clk) begin
    logic [WA-1:0] address;
    int latency;
    int kind;
    cycle++;
    if (checking && core_rst_n) begin
      kind = (phase == PHASE_EDGE) ? EDGE : RELAXATION;
      for (int b = 0; b < WORK_BANKS; b++) begin
        address = work_addr[b*WA +: WA];
        if (work_ce[b] && !work_we[b])
          last_read[b][address] = cycle;
        if (work_ce[b] && work_we[b] && (phase == PHASE_EDGE || phase == PHASE_SOR)) begin
          latency = last_read[b][address] < 0 ? -1 : int'(cycle - last_read[b][address]);
          writes_measured[kind]++;
          if (latency < 0 || latency > MAX_LANE_LATENCY)
            fail($sformatf("work bank %0d word %0d written %0d cycles after its read, the limit is %0d", b,
                           address, latency, MAX_LANE_LATENCY));
          if (latency > write_latency_max[kind])
            write_latency_max[kind] = latency;
        end
      end

      // lane ports, results in order of their inputs
      for (int l = 0; l < LANES; l++) begin
        if (sor_out_valid[l]) begin
          if (sor_entry[l].size() == 0)
            fail($sformatf("lane %0d: relaxation result with no input", l));
          else begin
            latency = int'(cycle - sor_entry[l].pop_front());
            results_measured[RELAXATION]++;
            if (latency > pipeline_max[RELAXATION])
              pipeline_max[RELAXATION] = latency;
          end
        end
        if (edge_out_valid[l]) begin
          if (edge_entry[l].size() == 0)
            fail($sformatf("lane %0d: edge result with no input", l));
          else begin
            latency = int'(cycle - edge_entry[l].pop_front());
            results_measured[EDGE]++;
            if (latency > pipeline_max[EDGE])
              pipeline_max[EDGE] = latency;
          end
        end
        if (sor_valid[l])
          sor_entry[l].push_back(cycle);
        if (edge_valid[l])
          edge_entry[l].push_back(cycle);
      end
    end
  end

  task automatic report_latency();
    int worst;
    for (int l = 0; l < LANES; l++)
      if (sor_entry[l].size() != 0 || edge_entry[l].size() != 0)
        fail($sformatf("lane %0d: %0d relaxation and %0d edge inputs without a result", l, sor_entry[l].size(),
                       edge_entry[l].size()));
    if (writes_measured[RELAXATION] == 0 || writes_measured[EDGE] == 0)
      fail("no engine write-back was measured");
    worst = write_latency_max[RELAXATION] > write_latency_max[EDGE] ? write_latency_max[RELAXATION]
                                                                      : write_latency_max[EDGE];
    if (worst > MAX_LANE_LATENCY)
      fail($sformatf("lane latency %0d cycles, the limit is %0d", worst, MAX_LANE_LATENCY));
    $display("bank read to write-back: relaxation %0d cycles over %0d writes, edge pass %0d cycles over %0d writes",
             write_latency_max[RELAXATION], writes_measured[RELAXATION], write_latency_max[EDGE],
             writes_measured[EDGE]);
    $display("lane input to result: relaxation %0d cycles over %0d results, edge pass %0d cycles over %0d results",
             pipeline_max[RELAXATION], results_measured[RELAXATION], pipeline_max[EDGE], results_measured[EDGE]);
    $display("lane_latency_max %0d cycles", worst);
  endtask

  // pairing: each stream shows a head, the older one is dropped and replaced by the target
  task automatic pair_heads(input logic [7:0] flow_tile, input logic [7:0] grad_tile, input logic [7:0] target,
                            input int drops_expected);
    int drops;
    int cycles;
    drops = 0;
    cycles = 0;
    @(negedge clk);
    if (!seek)
      fail("not seeking before the heads arrive");
    flow_head_valid = 1'b1;
    flow_head_tile = flow_tile;
    grad_head_valid = 1'b1;
    grad_head_tile = grad_tile;
    while (!load_go) begin
      @(negedge clk);
      cycles++;
      if (cycles > 100)
        $fatal(1, "pairing did not finish");
      if (flow_head_drop) begin
        drops++;
        if (flow_head_tile == target)
          fail("the newer flow head was dropped");
        flow_head_valid = 1'b0;
        repeat (3) @(negedge clk);
        flow_head_valid = 1'b1;
        flow_head_tile = target;
      end
      if (grad_head_drop) begin
        drops++;
        if (grad_head_tile == target)
          fail("the newer gradient head was dropped");
        grad_head_valid = 1'b0;
        repeat (3) @(negedge clk);
        grad_head_valid = 1'b1;
        grad_head_tile = target;
      end
    end
    if (phase != PHASE_LOAD || !busy)
      fail("load did not start with load_go");
    if (drops != drops_expected)
      fail($sformatf("%0d head drops, expected %0d", drops, drops_expected));
    flow_head_valid = 1'b0;
    grad_head_valid = 1'b0;
  endtask

  // load: whole words into every bank through the ingress ports
  task automatic load_banks();
    for (int a = 0; a < 64; a++) begin
      @(negedge clk);
      fin_work_ce = '1;
      fin_work_we = '1;
      for (int b = 0; b < WORK_BANKS; b++) begin
        fin_work_addr[b*WA +: WA] = WA'(a);
        fin_work_wd[b*WB +: WB] = work_image[b*64 + a];
      end
    end
    @(negedge clk);
    fin_work_ce = '0;
    fin_work_we = '0;
    for (int a = 0; a < 256; a++) begin
      fin_anch_ce = '1;
      fin_anch_we = '1;
      fin_back_ce = '1;
      fin_back_we = '1;
      gin_grad_ce = '1;
      gin_grad_we = '1;
      for (int b = 0; b < ANCH_BANKS; b++) begin
        fin_anch_addr[b*NA +: NA] = NA'(a);
        fin_anch_wd[b*NB +: NB] = anch_load_image[b*256 + a];
      end
      for (int b = 0; b < BACK_BANKS; b++) begin
        fin_back_addr[b*NA +: NA] = NA'(a);
        fin_back_wd[b*NB +: NB] = back_image[b*256 + a];
      end
      for (int b = 0; b < GRAD_BANKS; b++) begin
        gin_grad_addr[b*NA +: NA] = NA'(a);
        gin_grad_wd[b*NB +: NB] = grad_image[b*256 + a];
      end
      @(negedge clk);
    end
    fin_anch_ce = '0;
    fin_anch_we = '0;
    fin_back_ce = '0;
    fin_back_we = '0;
    gin_grad_ce = '0;
    gin_grad_we = '0;
    grad_done = 1'b1;
    @(negedge clk);
    grad_done = 1'b0;
    repeat (5) @(negedge clk);
    if (phase != PHASE_LOAD)
      fail("load ended before both streams were done");
    flow_done = 1'b1;
    @(negedge clk);
    flow_done = 1'b0;
    if (!check_start || phase != PHASE_CHECK)
      fail("check did not start after both streams were done");
  endtask

  // check stand-in: backward words read back, anchor words read and given their data weights
  task automatic check_banks();
    for (int a = 0; a < 256 + READ_LATENCY; a++) begin
      chk_back_ce = (a < 256) ? '1 : '0;
      for (int b = 0; b < BACK_BANKS; b++)
        chk_back_addr[b*NA +: NA] = NA'(a);
      if (a >= READ_LATENCY) begin
        for (int b = 0; b < BACK_BANKS; b++)
          if (back_rd[b*NB +: NB] !== back_image[b*256 + a - READ_LATENCY])
            fail($sformatf("backward bank %0d word %0d read back wrong", b, a - READ_LATENCY));
      end
      @(negedge clk);
    end
    chk_back_ce = '0;
    for (int a = 0; a < 256; a++) begin
      chk_anch_ce = '1;
      chk_anch_we = '0;
      for (int b = 0; b < ANCH_BANKS; b++)
        chk_anch_addr[b*NA +: NA] = NA'(a);
      @(negedge clk);
      chk_anch_ce = '0;
      repeat (READ_LATENCY - 1) @(negedge clk);
      for (int b = 0; b < ANCH_BANKS; b++) begin
        if (anch_rd[b*NB +: NB] !== anch_load_image[b*256 + a])
          fail($sformatf("anchor bank %0d word %0d read back wrong", b, a));
        chk_anch_wd[b*NB +: NB] = anch_check_image[b*256 + a];
      end
      chk_anch_ce = '1;
      chk_anch_we = '1;
      @(negedge clk);
      chk_anch_ce = '0;
      chk_anch_we = '0;
    end
    check_done = 1'b1;
    @(negedge clk);
    check_done = 1'b0;
    if (phase != PHASE_EDGE)
      fail("edge pass did not follow the check");
  endtask

  // drain stand-in: every working and anchor word compared with the reference
  task automatic drain_banks(input logic [7:0] tile);
    int mismatches;
    mismatches = 0;
    if (drain_tile != tile)
      fail($sformatf("drain tile %0d, expected %0d", drain_tile, tile));
    for (int a = 0; a < 64 + READ_LATENCY; a++) begin
      drn_work_ce = (a < 64) ? '1 : '0;
      for (int b = 0; b < WORK_BANKS; b++)
        drn_work_addr[b*WA +: WA] = WA'(a);
      if (a >= READ_LATENCY) begin
        for (int b = 0; b < WORK_BANKS; b++) begin
          if (work_rd[b*WB +: WB] !== expect_image[b*64 + a - READ_LATENCY]) begin
            mismatches++;
            if (mismatches <= 8)
              $display("  work bank %0d word %0d\n    got    %h\n    expect %h", b, a - READ_LATENCY,
                       work_rd[b*WB +: WB], expect_image[b*64 + a - READ_LATENCY]);
          end
        end
      end
      @(negedge clk);
    end
    drn_work_ce = '0;
    if (mismatches != 0)
      fail($sformatf("%0d of 512 working words differ from the reference", mismatches));
    for (int a = 0; a < 256 + READ_LATENCY; a++) begin
      drn_anch_ce = (a < 256) ? '1 : '0;
      for (int b = 0; b < ANCH_BANKS; b++)
        drn_anch_addr[b*NA +: NA] = NA'(a);
      if (a >= READ_LATENCY) begin
        for (int b = 0; b < ANCH_BANKS; b++)
          if (anch_rd[b*NB +: NB] !== anch_check_image[b*256 + a - READ_LATENCY])
            fail($sformatf("anchor bank %0d word %0d changed by the engine", b, a - READ_LATENCY));
      end
      @(negedge clk);
    end
    drn_anch_ce = '0;
    drain_done = 1'b1;
    @(negedge clk);
    drain_done = 1'b0;
    if (!tile_out || busy || phase != PHASE_SEEK)
      fail("tile did not end after the drain");
  endtask

  task automatic run_tile(input int index, input logic [7:0] flow_tile, input logic [7:0] grad_tile,
                          input logic [7:0] target, input int drops);
    int cycles;
    read_tile(index);
    pair_heads(flow_tile, grad_tile, target, drops);
    load_banks();
    check_banks();
    cycles = 0;
    while (!drain_start) begin
      @(negedge clk);
      cycles++;
      if (cycles > 2 * TILE_LIMIT)
        $fatal(1, "no drain after %0d cycles", cycles);
    end
    @(negedge clk);
    drain_banks(target);
    $display("tile%0d (number %0d): %0d errors so far", index, target, errors);
  endtask

  // a framing error in the load drops the tile
  task automatic abort_tile(input logic [7:0] target);
    pair_heads(target, target, target, 0);
    repeat (20) @(negedge clk);
    flow_frame_err = 1'b1;
    @(negedge clk);
    flow_frame_err = 1'b0;
    if (!abort || !frame_err || busy)
      fail("framing error did not abort the load");
    if (phase != PHASE_LOAD || seek)
      fail("the load phase ended before the abort cycle");

    // the other stream fails in the abort cycle, which is the same dropped tile
    grad_frame_err = 1'b1;
    @(negedge clk);
    grad_frame_err = 1'b0;
    if (abort || frame_err)
      fail("abort is longer than one cycle, or a second error of the dropped tile was counted");
    if (phase != PHASE_SEEK || !seek)
      fail("no seek after the abort cycle");
  endtask

  // deliberate faults, each expected to stop the run at one of the gather's checks
  string inject = "";

  initial begin
    if ($value$plusargs("inject=%s", inject)) begin
      wait (phase == PHASE_SOR);
      repeat (5) @(negedge clk);
      if (inject == "double") begin
        while (u_gather.engine_work_ce_q == '0)
          @(negedge clk);
        drn_work_ce = u_gather.engine_work_ce_q;
        @(negedge clk);
        drn_work_ce = '0;
      end else if (inject == "late") begin
        force u_gather.work_ce_q = 8'h01;
        force u_gather.work_we_q = 8'h01;
        @(negedge clk);
        release u_gather.work_ce_q;
        release u_gather.work_we_q;
      end
    end
  end

  initial begin
    int edge_runs;
    int sor_runs;
    int engine_cycles;
    int late_reset;
    if (!$value$plusargs("data=%s", data_folder))
      data_folder = "build/core";
    $readmemh({data_folder, "/config.hex"}, config_words);
    $display("LANES %0d, word period %0d, edge step %0d", LANES, PERIOD, STEP);

    // with late_reset the core first runs from its random start state, where no check may fire
    if (!$value$plusargs("late_reset=%d", late_reset))
      late_reset = 0;
    if (late_reset > 0) begin
      rst_n = 1'b1;
      repeat (late_reset) @(negedge clk);
    end
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    wait (core_rst_n);
    @(negedge clk);
    checking = 1'b1;
    @(negedge clk);
    if (phase != PHASE_SEEK || busy || sched_start || engine_enable)
      fail("state after reset");
    if ($isunknown({seek, load_go, abort, flow_head_drop, grad_head_drop, check_start, drain_start, drain_tile,
                    commit_apply, frame_err, tile_out, busy, phase, engine_enable, sched_start, sched_run,
                    sched_edge, sched_active, sched_next_active, sched_color, sched_row, sched_third, sched_word, work_ce, work_we,
                    anch_ce, anch_we, grad_ce, grad_we, back_ce, back_we, sor_valid, edge_valid}))
      fail("control output unknown after reset");

    // grad head older, then a framing error, then flow head older
    run_tile(0, 8'd5, 8'd4, 8'd5, 1);
    abort_tile(8'd6);
    run_tile(1, 8'd250, 8'd7, 8'd7, 1);
    run_tile(2, 8'd8, 8'd8, 8'd8, 0);

    if (run_length.size() > 0)
      run_length.delete(0);
    if (run_phase.size() > 0)
      run_phase.delete(0);
    edge_runs = 0;
    sor_runs = 0;
    engine_cycles = 0;
    for (int i = 0; i < run_phase.size(); i++) begin
      $display("phase %0d for %0d cycles", run_phase[i], run_length[i]);
      if (run_phase[i] == int'(PHASE_EDGE)) begin
        edge_runs++;
        engine_cycles += run_length[i];
        if (run_length[i] != EDGE_CYCLES)
          fail($sformatf("edge pass took %0d cycles, expected %0d", run_length[i], EDGE_CYCLES));
      end
      if (run_phase[i] == int'(PHASE_SOR)) begin
        sor_runs++;
        engine_cycles += run_length[i];
        if (run_length[i] != SOR_CYCLES)
          fail($sformatf("relaxation took %0d cycles, expected %0d", run_length[i], SOR_CYCLES));
      end
    end
    if (edge_runs != 3 * OUTER_ITERATIONS || sor_runs != 3 * OUTER_ITERATIONS)
      fail($sformatf("%0d edge passes and %0d relaxation phases for three tiles", edge_runs, sor_runs));
    engine_cycles = engine_cycles / 3;
    $display("per tile: edge passes %0d, relaxation %0d (%0d a sweep), engine %0d cycles", EDGE_CYCLES * OUTER_ITERATIONS,
             SOR_CYCLES * OUTER_ITERATIONS, 2 * TILE * 4 * PERIOD, engine_cycles);
    $display("tile estimate with the planned load, check and drain: %0d cycles",
             PLANNED_LOAD + PLANNED_CHECK + PLANNED_DRAIN + engine_cycles);
    if (LANES == 4 && PLANNED_LOAD + PLANNED_CHECK + PLANNED_DRAIN + engine_cycles >= TILE_LIMIT)
      fail("tile estimate over the limit");
    report_latency();

    if (errors != 0)
      $fatal(1, "core testbench: %0d errors", errors);
    $display("core testbench passed");
    $finish;
  end

endmodule
