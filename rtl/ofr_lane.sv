module ofr_lane
  import ofr_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_rst_n,
  input  logic                        test_en,
  input  logic [3:0]                  cfg_k,
  input  logic [24:0]                 cfg_edge_thr,
  input  logic [63:0]                 cfg_grad_table,
  input  logic                        sor_valid,
  input  logic [23:0]                 sor_f,
  input  logic [23:0]                 sor_anchor,
  input  logic [7:0]                  sor_wd,
  input  logic [95:0]                 sor_nbr,
  input  logic [15:0]                 sor_w,
  output logic                        sor_out_valid,
  output logic [23:0]                 sor_out_f,
  input  logic                        edge_valid,
  input  logic [EDGE_PIXELS*24-1:0]   edge_f,
  input  logic [EDGE_PIXELS*24-1:0]   edge_east,
  input  logic [EDGE_PIXELS*24-1:0]   edge_south,
  input  logic [EDGE_PIXELS*8-1:0]    edge_wd,
  input  logic [EDGE_PIXELS*8-1:0]    edge_wd_east,
  input  logic [EDGE_PIXELS*8-1:0]    edge_wd_south,
  input  logic [EDGE_PIXELS*16-1:0]   edge_grad,
  input  logic [EDGE_PIXELS-1:0]      edge_has_east,
  input  logic [EDGE_PIXELS-1:0]      edge_has_south,
  output logic                        edge_out_valid,
  output logic [EDGE_PIXELS*8-1:0]    edge_out_w
);

  // term 0 pulls towards the anchor, terms 1 to 4 towards N, S, W and E
  localparam int TERMS = 5;
  localparam int MAX_DEN = 255 + 4 * 15;

  // floor(2^20 / den) for den 1 to 315
  // Entry 0 feeds no result, because den 0 means every weight is zero and the update then keeps f.
  function automatic logic [511:0][20:0] reciprocal_table();
    logic [511:0][20:0] entries;
    for (int den = 0; den < 512; den++) begin
      if (den == 0 || den > MAX_DEN)
        entries[den] = '0;
      else
        entries[den] = 21'((1 << 20) / den);
    end
    return entries;
  endfunction

  localparam logic [511:0][20:0] RECIPROCAL = reciprocal_table();

  // the stages below are written out for nine
  if (LANE_STAGES != 9) begin : g_stage_check
    $error("ofr_lane is written for LANE_STAGES = 9");
  end

  // valid chain
  logic in_valid;
  logic [LANE_STAGES:1] stage_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
      stage_valid <= '0;
    end else begin
      in_valid <= sor_valid;
      stage_valid <= {stage_valid[LANE_STAGES-1:1], in_valid};
    end
  end

  // stage clocks, each opened by the valid bit of the stage before
  logic [LANE_STAGES:0] stage_enable;
  logic in_clk;
  logic [LANE_STAGES:1] stage_clk;

  assign stage_enable = {stage_valid[LANE_STAGES-1:1], in_valid, sor_valid};

  ofr_clock_gate u_in_gate (
    .clk(clk),
    .en(stage_enable[0]),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(in_clk)
  );

  for (genvar s = 1; s <= LANE_STAGES; s++) begin : g_stage_gate
    ofr_clock_gate u_gate (
      .clk(clk),
      .en(stage_enable[s]),
      .rst_n(core_rst_n),
      .test_en(test_en),
      .gclk(stage_clk[s])
    );
  end

  // transport register
  logic [23:0] in_f;
  logic [23:0] in_anchor;
  logic [7:0]  in_wd;
  logic [95:0] in_nbr;
  logic [15:0] in_w;

  always_ff @(posedge in_clk) begin
    in_f <= sor_f;
    in_anchor <= sor_anchor;
    in_wd <= sor_wd;
    in_nbr <= sor_nbr;
    in_w <= sor_w;
  end

  // stage 1: denominator
  logic [8:0]  s1_den;
  logic [23:0] s1_f;
  logic [23:0] s1_anchor;
  logic [7:0]  s1_wd;
  logic [95:0] s1_nbr;
  logic [15:0] s1_w;

  always_ff @(posedge stage_clk[1]) begin
    s1_den <= 9'(in_wd) + 9'(in_w[3:0]) + 9'(in_w[7:4]) + 9'(in_w[11:8]) + 9'(in_w[15:12]);
    s1_f <= in_f;
    s1_anchor <= in_anchor;
    s1_wd <= in_wd;
    s1_nbr <= in_nbr;
    s1_w <= in_w;
  end

  // stage 2: reciprocal
  logic [20:0] s2_recip;
  logic [23:0] s2_f;
  logic [23:0] s2_anchor;
  logic [7:0]  s2_wd;
  logic [95:0] s2_nbr;
  logic [15:0] s2_w;

  always_ff @(posedge stage_clk[2]) begin
    s2_recip <= RECIPROCAL[s1_den];
    s2_f <= s1_f;
    s2_anchor <= s1_anchor;
    s2_wd <= s1_wd;
    s2_nbr <= s1_nbr;
    s2_w <= s1_w;
  end

  // stage 3: normalized weights and differences
  logic [7:0]  term_weight [TERMS];
  logic [23:0] term_target [TERMS];

  assign term_weight[0] = s2_wd;
  assign term_target[0] = s2_anchor;

  for (genvar i = 1; i < TERMS; i++) begin : g_term
    assign term_weight[i] = 8'(s2_w[4*(i-1) +: 4]);
    assign term_target[i] = s2_nbr[24*(i-1) +: 24];
  end

  // the weights of one pixel sum to den, so each normalized weight is at most 2^17
  logic [17:0]        s3_norm [TERMS];
  logic signed [12:0] s3_diff [2][TERMS];
  logic [23:0]        s3_f;

  always_ff @(posedge stage_clk[3]) begin
    for (int i = 0; i < TERMS; i++) begin
      s3_norm[i] <= 18'((29'(term_weight[i]) * 29'(s2_recip)) >> 3);
      for (int c = 0; c < 2; c++) begin
        s3_diff[c][i] <= 13'($signed(term_target[i][12*c +: 12])) - 13'($signed(s2_f[12*c +: 12]));
      end
    end
    s3_f <= s2_f;
  end

  // stage 4: products split at bit 7 of the difference
  // The low part is needed only for its carry into bit 13, so its lowest seven bits are dropped.
  logic signed [23:0] s4_high [2][TERMS];
  logic [16:0]        s4_low [2][TERMS];
  logic [23:0]        s4_f;

  always_ff @(posedge stage_clk[4]) begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < TERMS; i++) begin
        s4_high[c][i] <= $signed({1'b0, s3_norm[i]}) * $signed(s3_diff[c][i][12:7]);
        s4_low[c][i] <= 17'(({7'd0, s3_norm[i]} * 25'(s3_diff[c][i][6:0])) >> 7);
      end
    end
    s4_f <= s3_f;
  end

  // stage 5: truncated products, 4 fraction bits
  logic signed [24:0] product [2][TERMS];
  logic signed [17:0] s5_q [2][TERMS];
  logic [23:0]        s5_f;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < TERMS; i++) begin
        product[c][i] = 25'(s4_high[c][i]) + $signed({8'd0, s4_low[c][i]});
      end
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < TERMS; i++) begin
        s5_q[c][i] <= 18'(product[c][i] >>> 6);
      end
    end
    s5_f <= s4_f;
  end

  // stage 6: sum of the terms
  logic signed [17:0] term_sum [2];
  logic signed [17:0] s6_sum [2];
  logic [3:0]         s6_k;
  logic [23:0]        s6_f;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      term_sum[c] = s5_q[c][0] + s5_q[c][1] + s5_q[c][2] + s5_q[c][3] + s5_q[c][4];
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    s6_sum <= term_sum;
    s6_k <= cfg_k;
    s6_f <= s5_f;
  end

  // stage 7: over-relaxation by (16 + K) / 16
  logic signed [21:0] s7_scaled [2];
  logic [23:0]        s7_f;

  always_ff @(posedge stage_clk[7]) begin
    for (int c = 0; c < 2; c++) begin
      s7_scaled[c] <= 22'(s6_sum[c]) * 22'($signed({2'b01, s6_k}));
    end
    s7_f <= s6_f;
  end

  // stage 8: round half away from zero and add
  // A negative sum rounds with 127 in place of 128, so one floor shift serves both signs.
  logic signed [22:0] unrounded [2];
  logic signed [14:0] s8_moved [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      unrounded[c] = (23'($signed(s7_f[12*c +: 12])) <<< 8) + 23'(s7_scaled[c]) + (s7_scaled[c] < 0 ? 23'sd127 : 23'sd128);
    end
  end

  always_ff @(posedge stage_clk[8]) begin
    for (int c = 0; c < 2; c++) begin
      s8_moved[c] <= 15'(unrounded[c] >>> 8);
    end
  end

  // stage 9: saturate
  logic [11:0] s9_f [2];

  always_ff @(posedge stage_clk[9]) begin
    for (int c = 0; c < 2; c++) begin
      if (s8_moved[c] > 15'sd2047)
        s9_f[c] <= 12'h7ff;
      else if (s8_moved[c] < -15'sd2048)
        s9_f[c] <= 12'h800;
      else
        s9_f[c] <= s8_moved[c][11:0];
    end
  end

  assign sor_out_valid = stage_valid[LANE_STAGES];
  assign sor_out_f = {s9_f[1], s9_f[0]};

  // edge weights
  ofr_edge_slice u_edge (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .test_en(test_en),
    .cfg_edge_thr(cfg_edge_thr),
    .cfg_grad_table(cfg_grad_table),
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

endmodule
