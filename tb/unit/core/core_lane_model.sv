module core_lane_model
  import ofr_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_en,
  input  logic [3:0]  cfg_k,
  input  logic [24:0] cfg_edge_thr,
  input  logic [63:0] cfg_grad_table,
  input  logic        sor_valid,
  input  logic [23:0] sor_f,
  input  logic [23:0] sor_anchor,
  input  logic [7:0]  sor_wd,
  input  logic [95:0] sor_nbr,
  input  logic [15:0] sor_w,
  output logic        sor_out_valid,
  output logic [23:0] sor_out_f,
  input  logic        edge_valid,
  input  logic [47:0] edge_f,
  input  logic [47:0] edge_east,
  input  logic [47:0] edge_south,
  input  logic [15:0] edge_wd,
  input  logic [15:0] edge_wd_east,
  input  logic [15:0] edge_wd_south,
  input  logic [31:0] edge_grad,
  input  logic [1:0]  edge_has_east,
  input  logic [1:0]  edge_has_south,
  output logic        edge_out_valid,
  output logic [15:0] edge_out_w
);

  function automatic longint component(input logic [23:0] flow, input int index);
    return index == 0 ? longint'($signed(flow[11:0])) : longint'($signed(flow[23:12]));
  endfunction

  function automatic logic [23:0] relax(input logic [23:0] f, input logic [23:0] anchor, input logic [7:0] wd,
                                        input logic [95:0] nbr, input logic [15:0] w, input logic [3:0] k);
    longint weight [5];
    longint den;
    longint r;
    logic [23:0] result;
    weight[0] = longint'(wd);
    for (int q = 0; q < 4; q++)
      weight[q+1] = longint'(w[4*q +: 4]);
    den = weight[0] + weight[1] + weight[2] + weight[3] + weight[4];
    if (den == 0)
      return f;
    r = (longint'(1) << 20) / den;
    for (int c = 0; c < 2; c++) begin
      longint own;
      longint total;
      longint t;
      longint delta;
      longint next;
      own = component(f, c);
      total = 0;
      for (int q = 0; q < 5; q++) begin
        longint n;
        longint other;
        n = (weight[q] * r) >>> 3;
        other = (q == 0) ? component(anchor, c) : component(nbr[24*(q-1) +: 24], c);
        total += (n * (other - own)) >>> 13;
      end
      t = (16 + longint'(k)) * total;
      delta = (t >= 0) ? ((t + 128) >>> 8) : -((-t + 128) >>> 8);
      next = own + delta;
      if (next > 2047)
        next = 2047;
      if (next < -2048)
        next = -2048;
      result[12*c +: 12] = next[11:0];
    end
    return result;
  endfunction

  function automatic logic [3:0] link(input logic [23:0] own, input logic [23:0] other, input logic [7:0] own_wd,
                                      input logic [7:0] other_wd, input logic [7:0] gradient, input logic present,
                                      input logic [24:0] threshold, input logic [63:0] table_entries);
    longint du;
    longint dv;
    int index;
    int magnitude;
    if (!present)
      return 4'd0;
    du = component(other, 0) - component(own, 0);
    dv = component(other, 1) - component(own, 1);
    if (du * du + dv * dv > longint'(threshold) && own_wd != 0 && other_wd != 0)
      return 4'd0;
    magnitude = int'($signed(gradient));
    if (magnitude < 0)
      magnitude = -magnitude;
    if (magnitude > 127)
      magnitude = 127;
    index = magnitude >> 3;
    return table_entries[4*index +: 4];
  endfunction

  logic [23:0] sor_pipe [SOR_LATENCY];
  logic        sor_pipe_valid [SOR_LATENCY];
  logic [15:0] edge_pipe [EDGE_LATENCY];
  logic        edge_pipe_valid [EDGE_LATENCY];
  logic [15:0] edge_now;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      edge_now[8*j +: 4] = link(edge_f[24*j +: 24], edge_east[24*j +: 24], edge_wd[8*j +: 8],
                                edge_wd_east[8*j +: 8], edge_grad[16*j +: 8], edge_has_east[j],
                                cfg_edge_thr, cfg_grad_table);
      edge_now[8*j+4 +: 4] = link(edge_f[24*j +: 24], edge_south[24*j +: 24], edge_wd[8*j +: 8],
                                  edge_wd_south[8*j +: 8], edge_grad[16*j+8 +: 8], edge_has_south[j],
                                  cfg_edge_thr, cfg_grad_table);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int i = 0; i < SOR_LATENCY; i++)
        sor_pipe_valid[i] <= 1'b0;
      for (int i = 0; i < EDGE_LATENCY; i++)
        edge_pipe_valid[i] <= 1'b0;
    end else begin
      sor_pipe_valid[0] <= sor_valid;
      sor_pipe[0] <= sor_valid ? relax(sor_f, sor_anchor, sor_wd, sor_nbr, sor_w, cfg_k) : 24'd0;
      for (int i = 1; i < SOR_LATENCY; i++) begin
        sor_pipe_valid[i] <= sor_pipe_valid[i-1];
        sor_pipe[i] <= sor_pipe[i-1];
      end
      edge_pipe_valid[0] <= edge_valid;
      edge_pipe[0] <= edge_valid ? edge_now : 16'd0;
      for (int i = 1; i < EDGE_LATENCY; i++) begin
        edge_pipe_valid[i] <= edge_pipe_valid[i-1];
        edge_pipe[i] <= edge_pipe[i-1];
      end
    end
  end

  assign sor_out_valid = sor_pipe_valid[SOR_LATENCY-1];
  assign sor_out_f = sor_pipe[SOR_LATENCY-1];
  assign edge_out_valid = edge_pipe_valid[EDGE_LATENCY-1];
  assign edge_out_w = edge_pipe[EDGE_LATENCY-1];

endmodule
