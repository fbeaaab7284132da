module ofr_regs
  import ofr_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         test_en,
  input  logic         req,
  input  logic         req_write,
  input  logic [9:0]   req_addr,
  input  logic [31:0]  req_wdata,
  input  logic [3:0]   req_strb,
  output logic         ack,
  output logic [31:0]  ack_rdata,
  output logic         ack_err,
  input  logic         commit_apply,
  input  logic         frame_err,
  input  logic         tile_out,
  input  logic         busy,
  output logic [3:0]   cfg_k,
  output logic [7:0]   cfg_alpha,
  output logic [23:0]  cfg_beta,
  output logic [24:0]  cfg_edge_thr,
  output logic [127:0] cfg_cost_table,
  output logic [63:0]  cfg_grad_table
);

  // offsets
  localparam logic [11:0] OFFSET_ID = 12'h000;
  localparam logic [11:0] OFFSET_CTRL = 12'h004;
  localparam logic [11:0] OFFSET_STATUS = 12'h008;
  localparam logic [11:0] OFFSET_ERR_COUNT = 12'h00C;
  localparam logic [11:0] OFFSET_TILE_COUNT = 12'h010;
  localparam logic [11:0] OFFSET_CONFIG = 12'h014;
  localparam logic [11:0] OFFSET_SOR = 12'h020;
  localparam logic [11:0] OFFSET_ALPHA = 12'h024;
  localparam logic [11:0] OFFSET_BETA = 12'h028;
  localparam logic [11:0] OFFSET_EDGE_THR = 12'h02C;
  localparam logic [11:0] OFFSET_COST_TABLE = 12'h040;
  localparam logic [11:0] OFFSET_GRAD_TABLE = 12'h050;

  // reset values
  localparam logic [31:0] ID_VALUE = 32'h4F46_5202;
  localparam logic [3:0] RESET_K = 4'h8;
  localparam logic [7:0] RESET_ALPHA = 8'h03;
  localparam logic [23:0] RESET_BETA = 24'h00_0080;
  localparam logic [24:0] RESET_EDGE_THR = 25'h000_0400;
  localparam logic [127:0] RESET_COST_TABLE = 128'h0F1F2F3F_4F5F6F7F_8F9FAFBF_CFDFEFFF;
  localparam logic [63:0] RESET_GRAD_TABLE = 64'h01234567_89ABCDEF;

  logic         req_sync;
  logic         req_seen;
  logic         serve;
  logic         respond;
  logic         hit_id;
  logic         hit_ctrl;
  logic         hit_status;
  logic         hit_err_count;
  logic         hit_tile_count;
  logic         hit_config;
  logic         hit_sor;
  logic         hit_alpha;
  logic         hit_beta;
  logic         hit_edge_thr;
  logic [3:0]   hit_cost;
  logic [1:0]   hit_grad;
  logic         mapped;
  logic [31:0]  read_value;
  logic [31:0]  byte_mask;
  logic [31:0]  write_value;
  logic         write_sor;
  logic         write_alpha;
  logic         write_beta;
  logic         write_edge_thr;
  logic [3:0]   write_cost;
  logic [1:0]   write_grad;
  logic         commit_write;
  logic         error_clear;
  logic         commit_pending;
  logic         frame_error;
  logic         busy_status;
  logic         copy;
  logic [15:0]  err_count;
  logic [31:0]  tile_count;
  logic [3:0]   shadow_k;
  logic [7:0]   shadow_alpha;
  logic [23:0]  shadow_beta;
  logic [24:0]  shadow_edge_thr;
  logic [127:0] shadow_cost_table;
  logic [63:0]  shadow_grad_table;
  logic         response_clk;
  logic         err_count_clk;
  logic         tile_count_clk;
  logic         sor_clk;
  logic         alpha_clk;
  logic         beta_clk;
  logic         edge_thr_clk;
  logic [3:0]   cost_clk;
  logic [1:0]   grad_clk;
  logic         active_clk;

  // request detector
  ofr_sync u_req_sync (
    .clk(clk),
    .d(req),
    .q(req_sync)
  );

  // req_seen leaves reset set, so a request already up when the reset ends is never served
  assign serve = req_sync & ~req_seen;

  // address decode
  assign hit_id = req_addr == OFFSET_ID[11:2];
  assign hit_ctrl = req_addr == OFFSET_CTRL[11:2];
  assign hit_status = req_addr == OFFSET_STATUS[11:2];
  assign hit_err_count = req_addr == OFFSET_ERR_COUNT[11:2];
  assign hit_tile_count = req_addr == OFFSET_TILE_COUNT[11:2];
  assign hit_config = req_addr == OFFSET_CONFIG[11:2];
  assign hit_sor = req_addr == OFFSET_SOR[11:2];
  assign hit_alpha = req_addr == OFFSET_ALPHA[11:2];
  assign hit_beta = req_addr == OFFSET_BETA[11:2];
  assign hit_edge_thr = req_addr == OFFSET_EDGE_THR[11:2];

  for (genvar j = 0; j < 4; j++) begin : g_cost_hit
    assign hit_cost[j] = req_addr == OFFSET_COST_TABLE[11:2] + 10'(j);
  end

  for (genvar j = 0; j < 2; j++) begin : g_grad_hit
    assign hit_grad[j] = req_addr == OFFSET_GRAD_TABLE[11:2] + 10'(j);
  end

  assign mapped = hit_id | hit_ctrl | hit_status | hit_err_count | hit_tile_count | hit_config
                | hit_sor | hit_alpha | hit_beta | hit_edge_thr | (|hit_cost) | (|hit_grad);

  // read data
  always_comb begin
    read_value = '0;
    if (hit_id)
      read_value = ID_VALUE;
    if (hit_ctrl)
      read_value[0] = commit_pending;
    if (hit_status)
      read_value[2:0] = {frame_error, commit_pending, busy_status};
    if (hit_err_count)
      read_value[15:0] = err_count;
    if (hit_tile_count)
      read_value = tile_count;
    // CONFIG: the lane count of the build, read-only
    if (hit_config)
      read_value[3:0] = 4'(LANES);
    if (hit_sor)
      read_value[3:0] = shadow_k;
    if (hit_alpha)
      read_value[7:0] = shadow_alpha;
    if (hit_beta)
      read_value[23:0] = shadow_beta;
    if (hit_edge_thr)
      read_value[24:0] = shadow_edge_thr;
    for (int j = 0; j < 4; j++) begin
      if (hit_cost[j])
        read_value = shadow_cost_table[32*j +: 32];
    end
    for (int j = 0; j < 2; j++) begin
      if (hit_grad[j])
        read_value = shadow_grad_table[32*j +: 32];
    end
  end

  // byte merge for shadow writes
  for (genvar b = 0; b < 4; b++) begin : g_byte_mask
    assign byte_mask[8*b +: 8] = {8{req_strb[b]}};
  end

  assign write_value = (req_wdata & byte_mask) | (read_value & ~byte_mask);

  // request actions, one cycle after the request is seen
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      req_seen <= 1'b1;
      respond <= 1'b0;
      write_sor <= 1'b0;
      write_alpha <= 1'b0;
      write_beta <= 1'b0;
      write_edge_thr <= 1'b0;
      write_cost <= '0;
      write_grad <= '0;
      commit_write <= 1'b0;
      error_clear <= 1'b0;
    end else begin
      req_seen <= req_sync;
      respond <= serve;
      write_sor <= serve & req_write & hit_sor;
      write_alpha <= serve & req_write & hit_alpha;
      write_beta <= serve & req_write & hit_beta;
      write_edge_thr <= serve & req_write & hit_edge_thr;
      write_cost <= {4{serve & req_write}} & hit_cost;
      write_grad <= {2{serve & req_write}} & hit_grad;
      commit_write <= serve & req_write & hit_ctrl & req_strb[0] & req_wdata[0];
      error_clear <= serve & req_write & hit_status & req_strb[0] & req_wdata[2];
    end
  end

  // acknowledge
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      ack <= 1'b0;
    else if (respond)
      ack <= 1'b1;
    else if (!req_sync)
      ack <= 1'b0;
  end

  // The response gate stays closed in reset, so read data that the bridge may be sampling
  // does not change under a core reset.
  ofr_clock_gate u_response_gate (
    .clk(clk),
    .en(respond),
    .rst_n(1'b1),
    .test_en(test_en),
    .gclk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    ack_rdata <= req_write ? '0 : read_value;
    ack_err <= ~mapped;
  end

  // commit and status flags
  // a set in the same cycle as its clear wins, so no request or error is lost
  // The sequencer's pulses take effect here one edge after its busy flag moves, so BUSY is delayed by
  // the same edge to change together with COMMIT_PENDING, FRAME_ERR and the counters.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      commit_pending <= 1'b0;
      frame_error <= 1'b0;
      busy_status <= 1'b0;
      copy <= 1'b0;
    end else begin
      busy_status <= busy;
      copy <= commit_apply & commit_pending;
      if (commit_write)
        commit_pending <= 1'b1;
      else if (commit_apply)
        commit_pending <= 1'b0;
      if (frame_err)
        frame_error <= 1'b1;
      else if (error_clear)
        frame_error <= 1'b0;
    end
  end

  // counters
  ofr_clock_gate u_err_count_gate (
    .clk(clk),
    .en(frame_err),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(err_count_clk)
  );

  always_ff @(posedge err_count_clk) begin
    if (!core_rst_n)
      err_count <= '0;
    else if (err_count != 16'hFFFF)
      err_count <= err_count + 16'd1;
  end

  ofr_clock_gate u_tile_count_gate (
    .clk(clk),
    .en(tile_out),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(tile_count_clk)
  );

  always_ff @(posedge tile_count_clk) begin
    if (!core_rst_n)
      tile_count <= '0;
    else
      tile_count <= tile_count + 32'd1;
  end

  // shadow set
  ofr_clock_gate u_sor_gate (
    .clk(clk),
    .en(write_sor),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(sor_clk)
  );

  always_ff @(posedge sor_clk) begin
    if (!core_rst_n)
      shadow_k <= RESET_K;
    else
      shadow_k <= write_value[3:0];
  end

  ofr_clock_gate u_alpha_gate (
    .clk(clk),
    .en(write_alpha),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(alpha_clk)
  );

  always_ff @(posedge alpha_clk) begin
    if (!core_rst_n)
      shadow_alpha <= RESET_ALPHA;
    else
      shadow_alpha <= write_value[7:0];
  end

  ofr_clock_gate u_beta_gate (
    .clk(clk),
    .en(write_beta),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(beta_clk)
  );

  always_ff @(posedge beta_clk) begin
    if (!core_rst_n)
      shadow_beta <= RESET_BETA;
    else
      shadow_beta <= write_value[23:0];
  end

  ofr_clock_gate u_edge_thr_gate (
    .clk(clk),
    .en(write_edge_thr),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(edge_thr_clk)
  );

  always_ff @(posedge edge_thr_clk) begin
    if (!core_rst_n)
      shadow_edge_thr <= RESET_EDGE_THR;
    else
      shadow_edge_thr <= write_value[24:0];
  end

  for (genvar j = 0; j < 4; j++) begin : g_cost
    ofr_clock_gate u_cost_gate (
      .clk(clk),
      .en(write_cost[j]),
      .rst_n(core_rst_n),
      .test_en(test_en),
      .gclk(cost_clk[j])
    );

    logic [31:0] shadow_word;

    always_ff @(posedge cost_clk[j]) begin
      if (!core_rst_n)
        shadow_word <= RESET_COST_TABLE[32*j +: 32];
      else
        shadow_word <= write_value;
    end

    assign shadow_cost_table[32*j +: 32] = shadow_word;
  end

  for (genvar j = 0; j < 2; j++) begin : g_grad
    ofr_clock_gate u_grad_gate (
      .clk(clk),
      .en(write_grad[j]),
      .rst_n(core_rst_n),
      .test_en(test_en),
      .gclk(grad_clk[j])
    );

    logic [31:0] shadow_word;

    always_ff @(posedge grad_clk[j]) begin
      if (!core_rst_n)
        shadow_word <= RESET_GRAD_TABLE[32*j +: 32];
      else
        shadow_word <= write_value;
    end

    assign shadow_grad_table[32*j +: 32] = shadow_word;
  end

  // active set
  // copied one cycle after commit_apply, which is still long before the check reads it
  ofr_clock_gate u_active_gate (
    .clk(clk),
    .en(copy),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!core_rst_n) begin
      cfg_k <= RESET_K;
      cfg_alpha <= RESET_ALPHA;
      cfg_beta <= RESET_BETA;
      cfg_edge_thr <= RESET_EDGE_THR;
      cfg_cost_table <= RESET_COST_TABLE;
      cfg_grad_table <= RESET_GRAD_TABLE;
    end else begin
      cfg_k <= shadow_k;
      cfg_alpha <= shadow_alpha;
      cfg_beta <= shadow_beta;
      cfg_edge_thr <= shadow_edge_thr;
      cfg_cost_table <= shadow_cost_table;
      cfg_grad_table <= shadow_grad_table;
    end
  end

endmodule
