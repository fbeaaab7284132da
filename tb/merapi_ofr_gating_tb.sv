`timescale 1ns/1ps

module merapi_ofr_gating_tb;

  import ofr_pkg::LANES;

  localparam int PIXELS = 64 * 64;
  localparam int OUTER = 3;
  localparam int INNER = 5;
  localparam int EDGE_PIXELS = 2;
  localparam int SOR_SLOTS = OUTER * INNER * PIXELS / LANES;
  localparam int EDGE_SLOTS = OUTER * PIXELS / (EDGE_PIXELS * LANES);

  // the check reads one pixel a cycle, so no sweep can start sooner after the load
  localparam int CHECK_CYCLES = PIXELS;

  // two synchroniser edges, one register, and one cycle for the enable
  localparam int RESET_SETTLE = 4;

  merapi_ofr_tb bench ();

  // lane slots, counted by the probes on the lane input gates
  longint sor_slots [LANES] = '{default: 0};
  longint edge_slots [LANES] = '{default: 0};
  longint sor_from [LANES] = '{default: 0};
  longint edge_from [LANES] = '{default: 0};
  int probes_found = 0;

  // tile state from the ports
  longint cycle = 0;
  int settle = RESET_SETTLE;
  bit flow_complete = 1'b0;
  bit grad_complete = 1'b0;
  longint load_end = 0;
  bit drain_seen = 1'b0;
  bit sweep_allowed = 1'b0;
  bit reset_seen = 1'b0;
  bit armed = 1'b0;
  int tiles_checked = 0;

  function automatic void fail(string message);
    $error("gating cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
  endfunction

  always @(posedge bench.clk) begin
    bit flow_fire;
    bit grad_fire;
    bit was_loaded;
    bit loaded;

    cycle++;
    flow_fire = bench.s_flow_tvalid && bench.s_flow_tready;
    grad_fire = bench.s_grad_tvalid && bench.s_grad_tready;

    // core reset, and the cycles until its synchronised release reaches the gates
    if (!bench.rst_n) begin
      reset_seen = 1'b1;
      settle = RESET_SETTLE;
      flow_complete = 1'b0;
      grad_complete = 1'b0;
    end else if (settle > 0) begin
      settle--;
    end

    // a stream is complete from its last beat to the next first beat, discarded beats included
    was_loaded = flow_complete && grad_complete;
    if (flow_fire && bench.s_flow_tuser[0])
      flow_complete = 1'b0;
    if (flow_fire && bench.s_flow_tlast)
      flow_complete = 1'b1;
    if (grad_fire && bench.s_grad_tuser[0])
      grad_complete = 1'b0;
    if (grad_fire && bench.s_grad_tlast)
      grad_complete = 1'b1;
    loaded = flow_complete && grad_complete;
    if (loaded && !was_loaded) begin
      load_end = cycle;
      drain_seen = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        sor_from[lane] = sor_slots[lane];
        edge_from[lane] = edge_slots[lane];
      end
    end

    // slot count of the tile at its first output beat, which follows the last pass
    if (loaded && !drain_seen && bench.m_out_tvalid && bench.m_out_tuser[0]) begin
      drain_seen = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (sor_slots[lane] - sor_from[lane] != SOR_SLOTS)
          fail($sformatf("lane %0d took %0d relaxation slots for tile %0d, the schedule has %0d", lane,
                         sor_slots[lane] - sor_from[lane], bench.m_out_tuser[8:1], SOR_SLOTS));
        if (edge_slots[lane] - edge_from[lane] != EDGE_SLOTS)
          fail($sformatf("lane %0d took %0d edge slots for tile %0d, the schedule has %0d", lane,
                         edge_slots[lane] - edge_from[lane], bench.m_out_tuser[8:1], EDGE_SLOTS));
      end
      tiles_checked++;
    end

    sweep_allowed <= settle > 0 || (loaded && !drain_seen && cycle - load_end >= CHECK_CYCLES);
    armed <= reset_seen && settle == 0;
  end

  // every gate is open in test mode, and before the first reset its state is unknown
  function automatic bit gate_may_open();
    return !armed || sweep_allowed || bench.test_mode || bench.scan_en;
  endfunction

  initial begin
    #1;
    if (probes_found != 2 * LANES + 1)
      fail($sformatf("%0d gate probes found, expected %0d", probes_found, 2 * LANES + 1));
  end

  final
    $display("gating: %0d tiles with their lane slots checked, %0d gate probes", tiles_checked, probes_found);

endmodule

// The probe is bound to the kit's clock gate, because only kit cells and macros keep their module
// through the flattening that the mutant runs apply. It finds its place from the instance name.
module ofr_gate_probe (
  input wire CLK,
  input wire ENA,
  input wire SE,
  input wire GCLK
);

  localparam int OTHER = 0;
  localparam int ENGINE = 1;
  localparam int LANE_SOR = 2;
  localparam int LANE_EDGE = 3;

  int role = OTHER;
  int lane = 0;
  string name;

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  initial begin
    int at;
    name = $sformatf("%m");
    if (find(name, "u_gather.u_engine_gate.") >= 0) begin
      role = ENGINE;
    end else if (find(name, "u_lane.u_edge.u_in_gate.") >= 0) begin
      role = LANE_EDGE;
    end else if (find(name, "u_lane.u_in_gate.") >= 0) begin
      role = LANE_SOR;
    end
    if (role == LANE_SOR || role == LANE_EDGE) begin
      at = find(name, "g_lane[");
      lane = name.substr(at + 7, at + 7).atoi();
    end
    if (role != OTHER)
      merapi_ofr_gating_tb.probes_found++;
  end

  always @(posedge GCLK) begin
    case (role)
      ENGINE:
        if (!merapi_ofr_gating_tb.gate_may_open())
          merapi_ofr_gating_tb.fail($sformatf("engine clock gate open outside the edge and relaxation passes (%s)", name));
      LANE_SOR: begin
        merapi_ofr_gating_tb.sor_slots[lane]++;
        if (!merapi_ofr_gating_tb.gate_may_open())
          merapi_ofr_gating_tb.fail($sformatf("lane %0d relaxation gate open outside the passes", lane));
      end
      LANE_EDGE: begin
        merapi_ofr_gating_tb.edge_slots[lane]++;
        if (!merapi_ofr_gating_tb.gate_may_open())
          merapi_ofr_gating_tb.fail($sformatf("lane %0d edge gate open outside the passes", lane));
      end
      default: ;
    endcase
  end

endmodule

bind ICGx1_ASAP7_75t_R ofr_gate_probe gate_probe (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
