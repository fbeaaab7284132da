module ofr_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wd,
  output logic [127:0] rd
);

  // macro held idle during scan shift
  logic macro_ce;

  assign macro_ce = ce & ~scan_en;

  fakeram_256x128 u_macro (
    .rd_out(rd),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wd),
    .clk(clk),
    .ce_in(macro_ce)
  );

endmodule
