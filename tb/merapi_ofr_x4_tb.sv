`timescale 1ns/1ps

module merapi_ofr_x4_tb;

  import ofr_pkg::LANES;

  localparam int WORK_BANKS = 8;
  localparam int WRITE_GATES = 2 * WORK_BANKS * (8 / LANES);

  // the check reads one pixel a cycle, so no pass can start sooner after the load
  localparam int CHECK_CYCLES = 64 * 64;

  // The load's last working-bank write and the first request of a pass fall near the ends of the check,
  // whose bounds the ports give only to a few cycles, so these cycles at each end are left out.
  localparam int MARGIN = 8;

  merapi_ofr_tb bench ();

  longint cycle = 0;
  int model_loads = 0;
  int loads_seen = 0;
  bit tile_open = 1'b0;
  longint load_end = 0;
  bit check_window = 1'b0;
  int tiles_checked = 0;
  longint window_cycles = 0;
  int engine_gates = 0;
  int history_gates = 0;
  int write_gates = 0;

  function automatic void fail(string message);
    $error("x4 cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
  endfunction

  // loads that the top bench's framing model completed, so an aborted tile never counts
  always @(negedge bench.clk)
    model_loads = bench.loads_completed;

  // check window of each loaded tile, set at each edge for the next
  always @(posedge bench.clk) begin
    cycle++;
    if (!bench.rst_n) begin
      tile_open = 1'b0;
      loads_seen = model_loads;
    end else if (model_loads != loads_seen) begin
      loads_seen = model_loads;
      tile_open = 1'b1;
      load_end = cycle - 1;
    end

    if (tile_open && cycle - load_end == CHECK_CYCLES - MARGIN) begin
      tile_open = 1'b0;
      tiles_checked++;
    end

    check_window <= tile_open && cycle - load_end >= MARGIN && !bench.test_mode && !bench.scan_en;
    if (check_window)
      window_cycles++;
  end

  initial begin
    #1;
    if (write_gates != WRITE_GATES)
      fail($sformatf("%0d working-bank write data gates found, expected %0d", write_gates, WRITE_GATES));
    if (history_gates == 0)
      fail("no history gate of the gather found");
  end

  final
    $display("x4: %0d tiles with %0d gather gates held closed in %0d cycles of the check (%0d history, %0d write data)",
             tiles_checked, engine_gates, window_cycles, history_gates, write_gates);

endmodule

// The working-bank, gradient-bank, history, alignment and flag registers of the gather serve the load
// and the passes alone, so their gates stay closed through the check. The anchor and backward banks
// and the anchor register serve the check. The probe is bound to the kit's clock gate, which keeps its
// module through the flattening of the mutant runs, and finds its place from the instance name.
module ofr_x4_gate_probe (
  input wire CLK,
  input wire ENA,
  input wire SE,
  input wire GCLK
);

  string name;
  bit engine_side = 1'b0;

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  initial begin
    name = $sformatf("%m");
    engine_side = find(name, "u_gather.") >= 0 && find(name, "anch_bank[") < 0 && find(name, "back_bank[") < 0
                  && find(name, "u_anchor_gate.") < 0;
    if (engine_side)
      merapi_ofr_x4_tb.engine_gates++;
    if (engine_side && find(name, "history_entry[") >= 0)
      merapi_ofr_x4_tb.history_gates++;
    if (engine_side && find(name, "work_bank[") >= 0 && find(name, "group[") >= 0)
      merapi_ofr_x4_tb.write_gates++;
  end

  // A core reset opens every gate at the next edge, so an edge with rst_n low is not judged.
  always @(posedge GCLK)
    if (engine_side && merapi_ofr_x4_tb.check_window && merapi_ofr_x4_tb.bench.rst_n)
      merapi_ofr_x4_tb.fail($sformatf("clock gate %s open in the check", name));

endmodule

bind ICGx1_ASAP7_75t_R ofr_x4_gate_probe x4_probe (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
