module outlier_bank_model #(
  parameter int BANKS = 4,
  parameter int DEPTH = 256,
  parameter int ADDR_BITS = 8,
  parameter int WIDTH = 128
) (
  input  logic                       clk,
  input  logic [BANKS-1:0]           ce,
  input  logic [BANKS-1:0]           we,
  input  logic [BANKS*ADDR_BITS-1:0] addr,
  input  logic [BANKS*WIDTH-1:0]     wd,
  output logic [BANKS*WIDTH-1:0]     rd
);

  logic [WIDTH-1:0]     memory [BANKS*DEPTH];

  logic [BANKS-1:0]     request_ce;
  logic [BANKS-1:0]     request_we;
  logic [ADDR_BITS-1:0] request_addr [BANKS];
  logic [WIDTH-1:0]     request_wd [BANKS];
  logic [BANKS-1:0]     read_done;
  logic [WIDTH-1:0]     sram_out [BANKS];

  int reads;
  int writes;

  // gather input registers, then the macro, then the gather output registers, as in the
  // gather: a read requested in cycle t is on rd from t+3 until the next read of that bank
  always @(posedge clk) begin
    request_ce <= ce;
    request_we <= we & ce;
    for (int bank = 0; bank < BANKS; bank++) begin
      request_addr[bank] <= addr[bank*ADDR_BITS +: ADDR_BITS];
      request_wd[bank] <= wd[bank*WIDTH +: WIDTH];
    end
  end

  always @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_done[bank] <= request_ce[bank] && !request_we[bank];
      if (request_ce[bank]) begin
        if (request_we[bank]) begin
          memory[bank*DEPTH + int'(request_addr[bank])] <= request_wd[bank];
        end else begin
          sram_out[bank] <= memory[bank*DEPTH + int'(request_addr[bank])];
        end
      end
      if (read_done[bank])
        rd[bank*WIDTH +: WIDTH] <= sram_out[bank];
    end
    reads <= reads + $countones(request_ce & ~request_we);
    writes <= writes + $countones(request_ce & request_we);
  end

endmodule
