module ofr_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic rst_n,
  input  logic test_en,
  output logic gclk
);

  // held open during reset so that gated registers see their synchronous reset
  logic enable;

  assign enable = en | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_en),
    .GCLK(gclk)
  );

endmodule
