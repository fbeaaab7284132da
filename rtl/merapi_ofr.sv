module merapi_ofr
  import ofr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [255:0] s_flow_tdata,
  input  logic         s_flow_tvalid,
  input  logic         s_flow_tlast,
  input  logic [8:0]   s_flow_tuser,
  output logic         s_flow_tready,

  input  logic [127:0] s_grad_tdata,
  input  logic         s_grad_tvalid,
  input  logic         s_grad_tlast,
  input  logic [8:0]   s_grad_tuser,
  output logic         s_grad_tready,

  output logic [255:0] m_out_tdata,
  output logic         m_out_tvalid,
  output logic         m_out_tlast,
  output logic [8:0]   m_out_tuser,
  input  logic         m_out_tready,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // resets and test
  logic core_rst_n;
  logic apb_rst_n;
  logic test_en;

  assign test_en = scan_en | test_mode;

  ofr_reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  ofr_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_in_n(presetn),
    .test_mode(test_mode),
    .rst_out_n(apb_rst_n)
  );

  // coarse clock gates
  // Each unit runs on a gate of its own at the root of the tree, above the unit's fine gates. The
  // sequencer sets the enables of the phased units a cycle ahead, and each ingress asks for its next edge.
  logic flow_in_clk;
  logic grad_in_clk;
  logic outlier_clk;
  logic gather_clk;
  logic lane_clk;
  logic out_clk;
  logic flow_in_wake;
  logic grad_in_wake;
  logic flow_in_enable;
  logic grad_in_enable;
  logic outlier_enable;
  logic gather_enable;
  logic lane_enable;
  logic out_enable;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flow_in_enable <= 1'b1;
      grad_in_enable <= 1'b1;
    end else begin
      flow_in_enable <= flow_in_wake;
      grad_in_enable <= grad_in_wake;
    end
  end

  ofr_clock_gate u_gate_flow_in (
    .clk(clk),
    .en(flow_in_enable),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(flow_in_clk)
  );

  ofr_clock_gate u_gate_grad_in (
    .clk(clk),
    .en(grad_in_enable),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(grad_in_clk)
  );

  ofr_clock_gate u_gate_outlier (
    .clk(clk),
    .en(outlier_enable),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(outlier_clk)
  );

  ofr_clock_gate u_gate_gather (
    .clk(clk),
    .en(gather_enable),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(gather_clk)
  );

  ofr_clock_gate u_gate_lanes (
    .clk(clk),
    .en(lane_enable),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(lane_clk)
  );

  ofr_clock_gate u_gate_out (
    .clk(clk),
    .en(out_enable),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(out_clk)
  );

  // apb bridge and registers
  logic         req;
  logic         req_write;
  logic [9:0]   req_addr;
  logic [31:0]  req_wdata;
  logic [3:0]   req_strb;
  logic         ack;
  logic [31:0]  ack_rdata;
  logic         ack_err;
  logic         commit_apply;
  logic         frame_err;
  logic         tile_out;
  logic         busy;
  logic [3:0]   cfg_k;
  logic [7:0]   cfg_alpha;
  logic [23:0]  cfg_beta;
  logic [24:0]  cfg_edge_thr;
  logic [127:0] cfg_cost_table;
  logic [63:0]  cfg_grad_table;

  ofr_apb u_apb (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .core_rst_n(core_rst_n),
    .test_en(test_en),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_strb(req_strb),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_err(ack_err)
  );

  ofr_regs u_regs (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .test_en(test_en),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_strb(req_strb),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_err(ack_err),
    .commit_apply(commit_apply),
    .frame_err(frame_err),
    .tile_out(tile_out),
    .busy(busy),
    .cfg_k(cfg_k),
    .cfg_alpha(cfg_alpha),
    .cfg_beta(cfg_beta),
    .cfg_edge_thr(cfg_edge_thr),
    .cfg_cost_table(cfg_cost_table),
    .cfg_grad_table(cfg_grad_table)
  );

  // bank requests of the clients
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
  logic [ANCH_BANKS-1:0]                chk_anch_ce;
  logic [ANCH_BANKS-1:0]                chk_anch_we;
  logic [ANCH_BANKS*WIDE_ADDR_BITS-1:0] chk_anch_addr;
  logic [ANCH_BANKS*WIDE_BITS-1:0]      chk_anch_wd;
  logic [BACK_BANKS-1:0]                chk_back_ce;
  logic [BACK_BANKS-1:0]                chk_back_we;
  logic [BACK_BANKS*WIDE_ADDR_BITS-1:0] chk_back_addr;
  logic [BACK_BANKS*WIDE_BITS-1:0]      chk_back_wd;
  logic [WORK_BANKS-1:0]                drn_work_ce;
  logic [WORK_BANKS-1:0]                drn_work_we;
  logic [WORK_BANKS*WORK_ADDR_BITS-1:0] drn_work_addr;
  logic [WORK_BANKS*WORK_BITS-1:0]      drn_work_wd;
  logic [ANCH_BANKS-1:0]                drn_anch_ce;
  logic [ANCH_BANKS-1:0]                drn_anch_we;
  logic [ANCH_BANKS*WIDE_ADDR_BITS-1:0] drn_anch_addr;
  logic [ANCH_BANKS*WIDE_BITS-1:0]      drn_anch_wd;

  // read data
  logic [WORK_BANKS*WORK_BITS-1:0]      work_rd;
  logic [ANCH_BANKS*WIDE_BITS-1:0]      anch_rd;
  logic [GRAD_BANKS*WIDE_BITS-1:0]      grad_rd;
  logic [BACK_BANKS*WIDE_BITS-1:0]      back_rd;

  // macro side
  logic [WORK_BANKS-1:0]                work_ce;
  logic [WORK_BANKS-1:0]                work_we;
  logic [WORK_BANKS*WORK_ADDR_BITS-1:0] work_addr;
  logic [WORK_BANKS*WORK_BITS-1:0]      work_wd;
  logic [WORK_BANKS*WORK_BITS-1:0]      work_rdata;
  logic [ANCH_BANKS-1:0]                anch_ce;
  logic [ANCH_BANKS-1:0]                anch_we;
  logic [ANCH_BANKS*WIDE_ADDR_BITS-1:0] anch_addr;
  logic [ANCH_BANKS*WIDE_BITS-1:0]      anch_wd;
  logic [ANCH_BANKS*WIDE_BITS-1:0]      anch_rdata;
  logic [GRAD_BANKS-1:0]                grad_ce;
  logic [GRAD_BANKS-1:0]                grad_we;
  logic [GRAD_BANKS*WIDE_ADDR_BITS-1:0] grad_addr;
  logic [GRAD_BANKS*WIDE_BITS-1:0]      grad_wd;
  logic [GRAD_BANKS*WIDE_BITS-1:0]      grad_rdata;
  logic [BACK_BANKS-1:0]                back_ce;
  logic [BACK_BANKS-1:0]                back_we;
  logic [BACK_BANKS*WIDE_ADDR_BITS-1:0] back_addr;
  logic [BACK_BANKS*WIDE_BITS-1:0]      back_wd;
  logic [BACK_BANKS*WIDE_BITS-1:0]      back_rdata;

  // sequencer handshakes
  logic       seek;
  logic       load_go;
  logic       abort;
  logic       flow_head_drop;
  logic       grad_head_drop;
  logic       flow_head_valid;
  logic [7:0] flow_head_tile;
  logic       flow_done;
  logic       flow_frame_err;
  logic       grad_head_valid;
  logic [7:0] grad_head_tile;
  logic       grad_done;
  logic       grad_frame_err;
  logic       check_start;
  logic       check_done;
  logic       drain_start;
  logic [7:0] drain_tile;
  logic       drain_done;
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

  // stream ingress
  ofr_flow_in u_flow_in (
    .clk(flow_in_clk),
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
    .wake(flow_in_wake),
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

  ofr_grad_in u_grad_in (
    .clk(grad_in_clk),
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
    .wake(grad_in_wake),
    .gin_grad_ce(gin_grad_ce),
    .gin_grad_we(gin_grad_we),
    .gin_grad_addr(gin_grad_addr),
    .gin_grad_wd(gin_grad_wd)
  );

  // sequencer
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
    .outlier_enable(outlier_enable),
    .gather_enable(gather_enable),
    .lane_enable(lane_enable),
    .out_enable(out_enable),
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

  // outlier check
  ofr_outlier u_outlier (
    .clk(outlier_clk),
    .core_rst_n(core_rst_n),
    .test_en(test_en),
    .chk_anch_ce(chk_anch_ce),
    .chk_anch_we(chk_anch_we),
    .chk_anch_addr(chk_anch_addr),
    .chk_anch_wd(chk_anch_wd),
    .chk_back_ce(chk_back_ce),
    .chk_back_we(chk_back_we),
    .chk_back_addr(chk_back_addr),
    .chk_back_wd(chk_back_wd),
    .anch_rd(anch_rd),
    .back_rd(back_rd),
    .check_start(check_start),
    .check_done(check_done),
    .cfg_alpha(cfg_alpha),
    .cfg_beta(cfg_beta),
    .cfg_cost_table(cfg_cost_table)
  );

  // lane slots
  logic [LANES-1:0]             sor_valid;
  logic [LANES*24-1:0]          sor_f;
  logic [LANES*24-1:0]          sor_anchor;
  logic [LANES*8-1:0]           sor_wd;
  logic [LANES*96-1:0]          sor_nbr;
  logic [LANES*16-1:0]          sor_w;
  logic [LANES-1:0]             sor_out_valid;
  logic [LANES*24-1:0]          sor_out_f;
  logic [LANES-1:0]             edge_valid;
  logic [LANES*48-1:0]          edge_f;
  logic [LANES*48-1:0]          edge_east;
  logic [LANES*48-1:0]          edge_south;
  logic [LANES*16-1:0]          edge_wd;
  logic [LANES*16-1:0]          edge_wd_east;
  logic [LANES*16-1:0]          edge_wd_south;
  logic [LANES*32-1:0]          edge_grad;
  logic [LANES*2-1:0]           edge_has_east;
  logic [LANES*2-1:0]           edge_has_south;
  logic [LANES-1:0]             edge_out_valid;
  logic [LANES*16-1:0]          edge_out_w;

  // gather and bank registers
  ofr_gather u_gather (
    .clk(gather_clk),
    .core_rst_n(core_rst_n),
    .reset_port_n(rst_n),
    .test_en(test_en),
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

  // relaxation lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ofr_lane u_lane (
      .clk(lane_clk),
      .core_rst_n(core_rst_n),
      .test_en(test_en),
      .cfg_k(cfg_k),
      .cfg_edge_thr(cfg_edge_thr),
      .cfg_grad_table(cfg_grad_table),
      .sor_valid(sor_valid[lane]),
      .sor_f(sor_f[lane*24 +: 24]),
      .sor_anchor(sor_anchor[lane*24 +: 24]),
      .sor_wd(sor_wd[lane*8 +: 8]),
      .sor_nbr(sor_nbr[lane*96 +: 96]),
      .sor_w(sor_w[lane*16 +: 16]),
      .sor_out_valid(sor_out_valid[lane]),
      .sor_out_f(sor_out_f[lane*24 +: 24]),
      .edge_valid(edge_valid[lane]),
      .edge_f(edge_f[lane*48 +: 48]),
      .edge_east(edge_east[lane*48 +: 48]),
      .edge_south(edge_south[lane*48 +: 48]),
      .edge_wd(edge_wd[lane*16 +: 16]),
      .edge_wd_east(edge_wd_east[lane*16 +: 16]),
      .edge_wd_south(edge_wd_south[lane*16 +: 16]),
      .edge_grad(edge_grad[lane*32 +: 32]),
      .edge_has_east(edge_has_east[lane*2 +: 2]),
      .edge_has_south(edge_has_south[lane*2 +: 2]),
      .edge_out_valid(edge_out_valid[lane]),
      .edge_out_w(edge_out_w[lane*16 +: 16])
    );
  end

  // drain and output
  ofr_out u_out (
    .clk(out_clk),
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

  // memories, placed by the floorplan in data-flow order and clocked from the gather's gate
  for (genvar bank = 0; bank < WORK_BANKS; bank++) begin : g_work
    ofr_sram_64x256 u_work_bank (
      .clk(gather_clk),
      .scan_en(scan_en),
      .ce(work_ce[bank]),
      .we(work_we[bank]),
      .addr(work_addr[bank*WORK_ADDR_BITS +: WORK_ADDR_BITS]),
      .wd(work_wd[bank*WORK_BITS +: WORK_BITS]),
      .rd(work_rdata[bank*WORK_BITS +: WORK_BITS])
    );
  end

  for (genvar bank = 0; bank < ANCH_BANKS; bank++) begin : g_anch
    ofr_sram_256x128 u_anch_bank (
      .clk(gather_clk),
      .scan_en(scan_en),
      .ce(anch_ce[bank]),
      .we(anch_we[bank]),
      .addr(anch_addr[bank*WIDE_ADDR_BITS +: WIDE_ADDR_BITS]),
      .wd(anch_wd[bank*WIDE_BITS +: WIDE_BITS]),
      .rd(anch_rdata[bank*WIDE_BITS +: WIDE_BITS])
    );
  end

  for (genvar bank = 0; bank < GRAD_BANKS; bank++) begin : g_grad
    ofr_sram_256x128 u_grad_bank (
      .clk(gather_clk),
      .scan_en(scan_en),
      .ce(grad_ce[bank]),
      .we(grad_we[bank]),
      .addr(grad_addr[bank*WIDE_ADDR_BITS +: WIDE_ADDR_BITS]),
      .wd(grad_wd[bank*WIDE_BITS +: WIDE_BITS]),
      .rd(grad_rdata[bank*WIDE_BITS +: WIDE_BITS])
    );
  end

  for (genvar bank = 0; bank < BACK_BANKS; bank++) begin : g_back
    ofr_sram_256x128 u_back_bank (
      .clk(gather_clk),
      .scan_en(scan_en),
      .ce(back_ce[bank]),
      .we(back_we[bank]),
      .addr(back_addr[bank*WIDE_ADDR_BITS +: WIDE_ADDR_BITS]),
      .wd(back_wd[bank*WIDE_BITS +: WIDE_BITS]),
      .rd(back_rdata[bank*WIDE_BITS +: WIDE_BITS])
    );
  end

endmodule
