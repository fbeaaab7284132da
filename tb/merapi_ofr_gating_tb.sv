`timescale 1ns/1ps

package ofr_gating_tb_pkg;

  localparam int OTHER = 0;
  localparam int ENGINE = 1;
  localparam int LANE_SOR = 2;
  localparam int LANE_EDGE = 3;
  localparam int FLOW_IN = 4;
  localparam int GRAD_IN = 5;
  localparam int OUTLIER = 6;
  localparam int GATHER = 7;
  localparam int LANES_ALL = 8;
  localparam int OUT = 9;
  localparam int ROLES = 10;

  localparam string GATE_NAMES [ROLES] = '{"", "u_gather.u_engine_gate", "u_lane.u_in_gate", "u_lane.u_edge.u_in_gate",
                                            "u_gate_flow_in", "u_gate_grad_in", "u_gate_outlier", "u_gate_gather",
                                            "u_gate_lanes", "u_gate_out"};

endpackage

module merapi_ofr_gating_tb;

  import ofr_pkg::LANES;
  import ofr_gating_tb_pkg::*;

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

  // the drain ends in the cycle after its last beat has left the pins
  localparam int DRAIN_SETTLE = 2;

  // the gather stays open through the first four cycles of a seek
  localparam int GATHER_HOLD = 5;

  // an idle ingress closes after four cycles without tvalid
  localparam int VALID_QUIET = 3;

  // The pins take the last beat of a load, the ingress writes it at the next edge, and the check begins
  // at the edge after that.
  localparam int LOAD_SETTLE = 2;

  // The seek phase begins three edges after the pins take the beat in error: the ingress flags the error,
  // the sequencer raises abort, and the load phase ends with the abort cycle.
  localparam int ABORT_SETTLE = 3;

  // every gate below the core reset is open from the fourth edge at which rst_n is low
  localparam int RESET_OPEN = 4;

  // the bridge's field gate is closed from the third pclk edge at which presetn is low
  localparam int PRESET_CLOSED = 3;

  // stream states of the top bench's framing model
  localparam int MODEL_HEAD = 1;

  merapi_ofr_tb bench ();

  // lane slots, counted by the probes on the lane input gates
  longint sor_slots [LANES] = '{default: 0};
  longint edge_slots [LANES] = '{default: 0};
  longint sor_from [LANES] = '{default: 0};
  longint edge_from [LANES] = '{default: 0};
  int probes_found [ROLES] = '{default: 0};
  realtime pulse_time [ROLES] = '{default: -1.0};
  realtime clk_rise = 0.0;
  bit flow_ready = 1'b0;
  bit grad_ready = 1'b0;

  // tile state from the ports
  longint cycle = 0;
  int settle = RESET_SETTLE;
  bit reset_seen = 1'b0;
  bit tile_open = 1'b0;
  bit drain_seen = 1'b0;
  bit out_active = 1'b0;
  longint load_end = 0;
  longint drain_end = -1000;
  bit seeking = 1'b0;
  longint seek_from = 0;
  bit flow_head = 1'b0;
  bit grad_head = 1'b0;
  int flow_quiet = 0;
  int grad_quiet = 0;
  int tiles_checked = 0;
  int reset_low = 0;
  int reset_edges_checked = 0;
  int preset_low = 0;
  int preset_edges_checked = 0;
  bit preset_window = 1'b0;
  realtime pclk_rise = 0.0;

  // the top bench's framing model between edges: loads it completed, framing errors, and held heads
  int model_loads = 0;
  int model_errors = 0;
  bit model_flow_head = 1'b0;
  bit model_grad_head = 1'b0;
  int loads_seen = 0;
  int errors_seen = 0;
  int aborts_checked = 0;

  // gate windows, set at each edge for the next
  bit armed = 1'b0;
  bit reset_window = 1'b0;
  bit sweep_window = 1'b0;
  bit check_window = 1'b0;
  bit drain_window = 1'b0;
  bit busy_window = 1'b0;
  bit gather_idle = 1'b0;
  bit flow_idle = 1'b0;
  bit grad_idle = 1'b0;

  function automatic void fail(string message);
    $error("gating cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
  endfunction

  always @(posedge bench.pclk) begin
    pclk_rise = $realtime;
    preset_low = bench.presetn ? 0 : preset_low + 1;
    preset_window = preset_low >= PRESET_CLOSED && !bench.test_mode && !bench.scan_en;
    if (preset_window)
      preset_edges_checked++;
  end

  always @(negedge bench.clk) begin
    model_loads = bench.loads_completed;
    model_errors = bench.framing_errors;
    model_flow_head = bench.stream_state[0] == MODEL_HEAD;
    model_grad_head = bench.stream_state[1] == MODEL_HEAD;
  end

  always @(posedge bench.clk) begin
    bit flow_fire;
    bit grad_fire;

    cycle++;
    clk_rise = $realtime;
    flow_ready = bench.s_flow_tready;
    grad_ready = bench.s_grad_tready;
    flow_fire = bench.s_flow_tvalid && bench.s_flow_tready;
    grad_fire = bench.s_grad_tvalid && bench.s_grad_tready;

    // every gate of the core gives an edge in each cycle of a reset from its fourth edge on
    reset_low = bench.rst_n ? 0 : reset_low + 1;
    reset_window = reset_low >= RESET_OPEN && !bench.test_mode && !bench.scan_en;
    if (reset_window)
      reset_edges_checked++;

    // core reset, and the cycles until its synchronised release reaches the gates
    if (!bench.rst_n) begin
      reset_seen = 1'b1;
      settle = RESET_SETTLE;
      tile_open = 1'b0;
      out_active = 1'b0;
      seeking = 1'b0;
      loads_seen = model_loads;
      errors_seen = model_errors;
    end else if (settle > 0) begin
      settle--;
      if (settle == 0) begin
        seeking = 1'b1;
        seek_from = cycle;
        flow_head = 1'b0;
        grad_head = 1'b0;
      end
    end

    // A stream holds a head from the edge that takes it until the load begins or the head is dropped,
    // as the framing model had it after the edge before, and from a head taken at this edge.
    flow_head = model_flow_head || (flow_fire && bench.s_flow_tuser[0]);
    grad_head = model_grad_head || (grad_fire && bench.s_grad_tuser[0]);

    // a load that the model completed at the edge before, with its last beat taken there
    if (bench.rst_n && model_loads != loads_seen) begin
      loads_seen = model_loads;
      tile_open = 1'b1;
      load_end = cycle - 1;
      drain_seen = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        sor_from[lane] = sor_slots[lane];
        edge_from[lane] = edge_slots[lane];
      end
    end

    // a framing error at the edge before ends the load, and the core seeks
    if (bench.rst_n && model_errors != errors_seen) begin
      errors_seen = model_errors;
      aborts_checked++;
      seeking = 1'b1;
      seek_from = cycle - 1 + ABORT_SETTLE;
    end

    // a load can begin only once both streams hold a first beat
    if (flow_head && grad_head)
      seeking = 1'b0;

    // slot count of the tile at its first output beat, which follows the last pass
    if (tile_open && !drain_seen && bench.m_out_tvalid && bench.m_out_tuser[0]) begin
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

    // the output tile ends when its last beat leaves, and the core then seeks
    if (bench.m_out_tvalid && bench.m_out_tuser[0])
      out_active = 1'b1;
    if (bench.m_out_tvalid && bench.m_out_tready && bench.m_out_tlast) begin
      out_active = 1'b0;
      tile_open = 1'b0;
      drain_end = cycle;
      seeking = !(flow_head && grad_head);
      seek_from = cycle + DRAIN_SETTLE;
    end

    flow_quiet = bench.s_flow_tvalid ? 0 : flow_quiet + 1;
    grad_quiet = bench.s_grad_tvalid ? 0 : grad_quiet + 1;

    armed <= reset_seen && settle == 0;
    sweep_window <= tile_open && !drain_seen && cycle - load_end >= CHECK_CYCLES;
    check_window <= tile_open && !drain_seen;
    drain_window <= out_active || (tile_open && cycle - load_end >= CHECK_CYCLES) || cycle - drain_end < DRAIN_SETTLE;
    busy_window <= tile_open && cycle - load_end >= LOAD_SETTLE;
    gather_idle <= seeking && cycle + 1 >= seek_from + GATHER_HOLD;
    flow_idle <= seeking && cycle >= seek_from && !flow_head && flow_quiet >= VALID_QUIET;
    grad_idle <= seeking && cycle >= seek_from && !grad_head && grad_quiet >= VALID_QUIET;
  end

  // Each gate must be closed where its unit is idle. The windows come from the ports alone, so a
  // gate is held closed only in cycles where the phase is certain.
  function automatic string closed_unit(int role);
    if (!armed || bench.test_mode || bench.scan_en)
      return "";
    case (role)
      ENGINE, LANE_SOR, LANE_EDGE, LANES_ALL:
        if (!sweep_window)
          return "outside the edge and relaxation passes";
      OUTLIER:
        if (!check_window)
          return "outside the check";
      OUT:
        if (!drain_window)
          return "outside the drain";
      GATHER:
        if (gather_idle)
          return "in the seek phase";
      FLOW_IN:
        if (busy_window)
          return "while the tile is computed or drained";
        else if (flow_idle && !bench.s_flow_tvalid)
          return "while seeking without tvalid";
      GRAD_IN:
        if (busy_window)
          return "while the tile is computed or drained";
        else if (grad_idle && !bench.s_grad_tvalid)
          return "while seeking without tvalid";
      default: ;
    endcase
    return "";
  endfunction

  // The coarse gates of the check, the passes and the drain each follow one phase, the lane gate
  // follows the same phases as the engine gate, and an ingress gate is open while its tready is high.
  // The rising edges are compared half a cycle later, when every probe of the edge has run.
  always @(negedge bench.clk) begin
    bit pulsed [ROLES];
    int phased;
    for (int role = 0; role < ROLES; role++)
      pulsed[role] = pulse_time[role] == clk_rise;
    phased = int'(pulsed[OUTLIER]) + int'(pulsed[ENGINE]) + int'(pulsed[OUT]);
    if (armed && !bench.test_mode && !bench.scan_en) begin
      if (pulsed[LANES_ALL] != pulsed[ENGINE])
        fail($sformatf("lane coarse gate and engine gate differ: lane gate %b, engine gate %b", pulsed[LANES_ALL],
                       pulsed[ENGINE]));
      if (phased > 1)
        fail($sformatf("gates of two phases open together: check %b, passes %b, drain %b", pulsed[OUTLIER],
                       pulsed[ENGINE], pulsed[OUT]));
      if (phased > 0 && (pulsed[FLOW_IN] || pulsed[GRAD_IN]))
        fail($sformatf("ingress gate open in the check, a pass or the drain: flow %b, gradient %b", pulsed[FLOW_IN],
                       pulsed[GRAD_IN]));
      if (phased > 0 && !pulsed[GATHER])
        fail("gather gate closed in the check, a pass or the drain");
      if (flow_ready && !pulsed[FLOW_IN])
        fail("flow ingress gate closed while s_flow_tready is high");
      if (grad_ready && !pulsed[GRAD_IN])
        fail("gradient ingress gate closed while s_grad_tready is high");
    end
  end

  initial begin
    #1;
    for (int role = ENGINE; role < ROLES; role++) begin
      int expected;
      expected = (role == LANE_SOR || role == LANE_EDGE) ? LANES : 1;
      if (probes_found[role] != expected)
        fail($sformatf("%0d clock gates %s found, expected %0d", probes_found[role], GATE_NAMES[role], expected));
    end
  end

  final
    $display("gating: %0d tiles with their lane slots checked, %0d aborts, %0d reset edges with every core gate open, %0d APB reset edges with the field gate closed",
             tiles_checked, aborts_checked, reset_edges_checked, preset_edges_checked);

endmodule

// The probe is bound to the kit's clock gate, because only kit cells and macros keep their module
// through the flattening that the mutant runs apply. It finds its place from the instance name.
module ofr_gate_probe (
  input wire CLK,
  input wire ENA,
  input wire SE,
  input wire GCLK
);

  import ofr_gating_tb_pkg::*;

  int role = OTHER;
  int lane = 0;
  string name;
  bit core_domain = 1'b0;
  bit field_gate = 1'b0;
  realtime last_edge = -1.0;

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  initial begin
    int at;
    name = $sformatf("%m");
    for (int candidate = ENGINE; candidate < ROLES; candidate++)
      if (find(name, {GATE_NAMES[candidate], "."}) >= 0)
        role = candidate;
    if (role == LANE_SOR || role == LANE_EDGE) begin
      at = find(name, "g_lane[");
      lane = name.substr(at + 7, at + 7).atoi();
    end
    merapi_ofr_gating_tb.probes_found[role]++;

    // The bridge runs on pclk, and the response gate of the register set stays closed in reset so that
    // read data the bridge may be sampling holds still; neither register behind it has a reset.
    core_domain = find(name, "u_apb.") < 0 && find(name, "u_response_gate.") < 0;
    field_gate = find(name, "u_apb.u_field_gate.") >= 0;
  end

  always @(posedge GCLK)
    last_edge = $realtime;

  always @(negedge merapi_ofr_gating_tb.bench.clk)
    if (core_domain && merapi_ofr_gating_tb.reset_window && last_edge != merapi_ofr_gating_tb.clk_rise)
      merapi_ofr_gating_tb.fail($sformatf("clock gate %s gave no edge at cycle %0d of a core reset", name,
                                          merapi_ofr_gating_tb.reset_low));

  // a request in flight to the core keeps its fields through an APB reset
  always @(negedge merapi_ofr_gating_tb.bench.pclk)
    if (field_gate && merapi_ofr_gating_tb.preset_window && last_edge == merapi_ofr_gating_tb.pclk_rise)
      merapi_ofr_gating_tb.fail($sformatf("clock gate %s gave an edge at pclk cycle %0d of an APB reset", name,
                                          merapi_ofr_gating_tb.preset_low));

  always @(posedge GCLK) begin
    string unit;
    if (role == LANE_SOR)
      merapi_ofr_gating_tb.sor_slots[lane]++;
    if (role == LANE_EDGE)
      merapi_ofr_gating_tb.edge_slots[lane]++;
    if (role != OTHER) begin
      merapi_ofr_gating_tb.pulse_time[role] = $realtime;
      unit = merapi_ofr_gating_tb.closed_unit(role);
      if (unit != "")
        merapi_ofr_gating_tb.fail($sformatf("clock gate %s open %s", name, unit));
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R ofr_gate_probe gate_probe (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
