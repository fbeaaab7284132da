module ofr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // both edges pass through two plain flops, so every register sees a timed reset
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // Scan takes the reset straight from its port. The selection is built from kit cells and kept through
  // synthesis and layout, so that case analysis on test_mode cuts the port off in functional mode;
  // merged into the logic behind it, the port would reach every register.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_invert (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_in_n),
    .B1(test_mode_n),
    .B2(stage2),
    .Y(rst_out_n)
  );

endmodule
