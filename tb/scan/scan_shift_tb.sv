`timescale 1ns / 1ps

module scan_shift_tb;

  // chain lengths, parities and the SRAM enables, traced from the netlist
  `include "scan_chains.svh"

  localparam int CHECKED_BITS = 720;

  logic        clock = 1'b0;
  logic [31:0] scan_in;
  wire  [31:0] scan_out;

  always #5 clock = ~clock;

  // Functional inputs are left unknown, so any path from them into a chain shows up as an
  // unknown at a scan output.
  merapi_ofr dut (
    .clk(clock),
    .rst_n(1'b1),
    .pclk(clock),
    .presetn(1'b1),
    .s_flow_tdata('x),
    .s_flow_tvalid(1'bx),
    .s_flow_tlast(1'bx),
    .s_flow_tuser('x),
    .s_flow_tready(),
    .s_grad_tdata('x),
    .s_grad_tvalid(1'bx),
    .s_grad_tlast(1'bx),
    .s_grad_tuser('x),
    .s_grad_tready(),
    .m_out_tdata(),
    .m_out_tvalid(),
    .m_out_tlast(),
    .m_out_tuser(),
    .m_out_tready(1'bx),
    .apb_paddr('x),
    .apb_psel(1'bx),
    .apb_penable(1'bx),
    .apb_pwrite(1'bx),
    .apb_pwdata('x),
    .apb_pstrb('x),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // one 32-bit LFSR per chain (x^32 + x^22 + x^2 + x + 1), seeded from the chain index
  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h80200003 : state >> 1;
  endfunction

  logic [31:0] lfsr [CHAINS];
  bit          sent [CHAINS][$];
  int          checked [CHAINS];
  int          mismatches [CHAINS];
  int          first_known [CHAINS];
  int          sram_cycles;
  int          longest;
  int          cycles;
  int          passed;
  int          failed;

  initial begin
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      lfsr[i] = 32'h1234_5678 ^ (32'h9e37_79b9 * (i + 1));
      first_known[i] = -1;
      if (CHAIN_LENGTH[i] > longest)
        longest = CHAIN_LENGTH[i];
    end
    cycles = longest + CHECKED_BITS;
    sram_cycles = 0;

    // shift
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = lfsr[i][0];
        sent[i].push_back(lfsr[i][0]);
        lfsr[i] = lfsr_step(lfsr[i]);
      end
      @(posedge clock);
      @(negedge clock);

      for (int i = 0; i < CHAINS; i++) begin
        if (first_known[i] < 0 && !$isunknown(scan_out[i]))
          first_known[i] = cycle;
        if (cycle >= CHAIN_LENGTH[i] - 1) begin
          checked[i]++;
          if (scan_out[i] !== (sent[i][cycle - CHAIN_LENGTH[i] + 1] ^ CHAIN_PARITY[i]))
            mismatches[i]++;
        end
      end
      if (sram_enable !== '0)
        sram_cycles++;
    end

    // A chain that starts unknown shows its first known bit after exactly its length. A start
    // state of zeros gives no such reading, and only the data is compared then.
    passed = 0;
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      string measured;
      bit ok;
      ok = mismatches[i] == 0 && checked[i] >= CHECKED_BITS;
      if (first_known[i] > 0) begin
        measured = $sformatf("%0d", first_known[i] + 1);
        ok &= first_known[i] + 1 == CHAIN_LENGTH[i];
      end else begin
        measured = "n/a";
      end
      $display("chain %2d  length %0d  measured %s  parity %s  checked %0d  mismatches %0d  %s",
               i, CHAIN_LENGTH[i], measured, CHAIN_PARITY[i] ? "odd" : "even", checked[i], mismatches[i],
               ok ? "pass" : "FAIL");
      if (ok)
        passed++;
      else
        failed++;
    end
    $display("scan shift: %0d cycles at 10 ns, SRAM enabled in %0d of them", cycles, sram_cycles);
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    if (failed > 0 || sram_cycles > 0)
      $error("scan shift failed");
    $finish;
  end

endmodule
