package ofr_pkg;

  // sizing
  localparam int LANES = 4;
  localparam int LANE_STAGES = 9;
  localparam int EDGE_STAGES = 3;
  localparam int EDGE_PIXELS = 2;
  localparam int SOR_LATENCY = 1 + LANE_STAGES;
  localparam int EDGE_LATENCY = 1 + EDGE_STAGES;
  localparam int SLOTS_PER_LANE = 8 / LANES;

  // tile
  localparam int TILE = 64;
  localparam int WINDOW = 80;
  localparam int FLOW_BEATS = 1312;
  localparam int FORWARD_BEATS = 512;
  localparam int GRAD_BEATS = 512;
  localparam int OUT_BEATS = 392;
  localparam int OUTER_ITERATIONS = 3;
  localparam int INNER_ITERATIONS = 5;

  // memories
  localparam int WORK_BANKS = 8;
  localparam int ANCH_BANKS = 4;
  localparam int GRAD_BANKS = 2;
  localparam int BACK_BANKS = 5;
  localparam int WORK_BITS = 256;
  localparam int WORK_ADDR_BITS = 6;
  localparam int WIDE_BITS = 128;
  localparam int WIDE_ADDR_BITS = 8;
  localparam int READ_LATENCY = 3;
  localparam int MAX_LANE_LATENCY = 16;

  // phases
  localparam logic [2:0] PHASE_SEEK = 3'd0;
  localparam logic [2:0] PHASE_LOAD = 3'd1;
  localparam logic [2:0] PHASE_CHECK = 3'd2;
  localparam logic [2:0] PHASE_EDGE = 3'd3;
  localparam logic [2:0] PHASE_SOR = 3'd4;
  localparam logic [2:0] PHASE_DRAIN = 3'd5;

endpackage
