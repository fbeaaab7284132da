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

  // scan takes the reset straight from its port
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
