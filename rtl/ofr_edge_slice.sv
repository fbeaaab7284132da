module ofr_edge_slice
  import ofr_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_rst_n,
  input  logic                        test_en,
  input  logic [24:0]                 cfg_edge_thr,
  input  logic [63:0]                 cfg_grad_table,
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

  localparam int LINKS = 2 * EDGE_PIXELS;

  // size of a 12-bit signed difference
  function automatic logic [11:0] distance(input logic [11:0] to, input logic [11:0] from);
    logic signed [12:0] difference;
    difference = 13'($signed(to)) - 13'($signed(from));
    if (difference < 0)
      difference = -difference;
    return difference[11:0];
  endfunction

  // gradient table entry
  function automatic logic [3:0] grad_weight(input logic [7:0] gradient, input logic [63:0] table_entries);
    logic [7:0] magnitude;
    logic [3:0] index;
    magnitude = gradient[7] ? -gradient : gradient;
    index = magnitude[7] ? 4'd15 : magnitude[6:3];
    return table_entries[4*index +: 4];
  endfunction

  // valid chain
  logic in_valid;
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      in_valid <= edge_valid;
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // stage clocks
  logic in_clk;
  logic s1_clk;
  logic s2_clk;
  logic s3_clk;

  ofr_clock_gate u_in_gate (
    .clk(clk),
    .en(edge_valid),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(in_clk)
  );

  ofr_clock_gate u_s1_gate (
    .clk(clk),
    .en(in_valid),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(s1_clk)
  );

  ofr_clock_gate u_s2_gate (
    .clk(clk),
    .en(s1_valid),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(s2_clk)
  );

  ofr_clock_gate u_s3_gate (
    .clk(clk),
    .en(s2_valid),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(s3_clk)
  );

  // transport register
  logic [EDGE_PIXELS*24-1:0] in_f;
  logic [EDGE_PIXELS*24-1:0] in_east;
  logic [EDGE_PIXELS*24-1:0] in_south;
  logic [EDGE_PIXELS*8-1:0]  in_wd;
  logic [EDGE_PIXELS*8-1:0]  in_wd_east;
  logic [EDGE_PIXELS*8-1:0]  in_wd_south;
  logic [EDGE_PIXELS*16-1:0] in_grad;
  logic [EDGE_PIXELS-1:0]    in_has_east;
  logic [EDGE_PIXELS-1:0]    in_has_south;
  logic [63:0]               in_grad_table;

  always_ff @(posedge in_clk) begin
    in_f <= edge_f;
    in_east <= edge_east;
    in_south <= edge_south;
    in_wd <= edge_wd;
    in_wd_east <= edge_wd_east;
    in_wd_south <= edge_wd_south;
    in_grad <= edge_grad;
    in_has_east <= edge_has_east;
    in_has_south <= edge_has_south;
    in_grad_table <= cfg_grad_table;
  end

  // link k of pixel j is 2j (east) or 2j+1 (south)
  logic [23:0] link_other [LINKS];
  logic        link_both_weighted [LINKS];
  logic [3:0]  link_weight [LINKS];

  for (genvar j = 0; j < EDGE_PIXELS; j++) begin : g_pixel
    logic        own_weighted;
    logic [7:0]  ix;
    logic [7:0]  iy;

    assign own_weighted = in_wd[8*j +: 8] != 8'd0;
    assign ix = in_grad[16*j +: 8];
    assign iy = in_grad[16*j+8 +: 8];

    assign link_other[2*j] = in_east[24*j +: 24];
    assign link_both_weighted[2*j] = own_weighted && in_wd_east[8*j +: 8] != 8'd0;
    assign link_weight[2*j] = in_has_east[j] ? grad_weight(ix, in_grad_table) : 4'd0;

    assign link_other[2*j+1] = in_south[24*j +: 24];
    assign link_both_weighted[2*j+1] = own_weighted && in_wd_south[8*j +: 8] != 8'd0;
    assign link_weight[2*j+1] = in_has_south[j] ? grad_weight(iy, in_grad_table) : 4'd0;
  end

  // stage 1: flow differences and table weights
  logic [11:0] s1_du [LINKS];
  logic [11:0] s1_dv [LINKS];
  logic        s1_both_weighted [LINKS];
  logic [3:0]  s1_weight [LINKS];

  always_ff @(posedge s1_clk) begin
    for (int k = 0; k < LINKS; k++) begin
      s1_du[k] <= distance(link_other[k][11:0], in_f[24*(k/2) +: 12]);
      s1_dv[k] <= distance(link_other[k][23:12], in_f[24*(k/2)+12 +: 12]);
      s1_both_weighted[k] <= link_both_weighted[k];
      s1_weight[k] <= link_weight[k];
    end
  end

  // stage 2: squares
  logic [23:0] s2_du_square [LINKS];
  logic [23:0] s2_dv_square [LINKS];
  logic        s2_both_weighted [LINKS];
  logic [3:0]  s2_weight [LINKS];
  logic [24:0] s2_thr;

  always_ff @(posedge s2_clk) begin
    for (int k = 0; k < LINKS; k++) begin
      s2_du_square[k] <= s1_du[k] * s1_du[k];
      s2_dv_square[k] <= s1_dv[k] * s1_dv[k];
      s2_both_weighted[k] <= s1_both_weighted[k];
      s2_weight[k] <= s1_weight[k];
    end
    s2_thr <= cfg_edge_thr;
  end

  // stage 3: threshold and cut
  logic [24:0] energy [LINKS];
  logic        cut [LINKS];
  logic [3:0]  s3_weight [LINKS];

  for (genvar k = 0; k < LINKS; k++) begin : g_link
    assign energy[k] = {1'b0, s2_du_square[k]} + {1'b0, s2_dv_square[k]};
    assign cut[k] = s2_both_weighted[k] && energy[k] > s2_thr;
  end

  always_ff @(posedge s3_clk) begin
    for (int k = 0; k < LINKS; k++) begin
      s3_weight[k] <= cut[k] ? 4'd0 : s2_weight[k];
    end
  end

  assign edge_out_valid = s3_valid;

  for (genvar k = 0; k < LINKS; k++) begin : g_out
    assign edge_out_w[4*k +: 4] = s3_weight[k];
  end

endmodule
