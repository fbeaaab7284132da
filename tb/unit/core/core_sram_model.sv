module core_sram_model #(
  parameter int WORDS = 64,
  parameter int BITS = 256
) (
  input  logic                     clk,
  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0]          wd,
  output logic [BITS-1:0]          rd
);

  logic [BITS-1:0] memory [WORDS];

  // read data is unknown after a write, so that a stale capture shows up in a four-state run
  always_ff @(posedge clk) begin
    if (ce) begin
      if (we) begin
        memory[addr] <= wd;
        rd <= 'x;
      end else begin
        rd <= memory[addr];
      end
    end
  end

endmodule
