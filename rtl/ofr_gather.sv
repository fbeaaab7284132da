module ofr_gather
  import ofr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  core_rst_n,
  // raw reset port, read only by the checks
  input  logic                                  reset_port_n,
  input  logic                                  test_en,

  // schedule from the sequencer
  input  logic [2:0]                            phase,
  input  logic                                  engine_enable,
  input  logic                                  sched_start,
  input  logic                                  sched_edge,
  input  logic                                  sched_run,
  input  logic                                  sched_active,
  input  logic                                  sched_next_active,
  input  logic                                  sched_color,
  input  logic [6:0]                            sched_row,
  input  logic [1:0]                            sched_third,
  input  logic [2:0]                            sched_word,

  // flow ingress
  input  logic [WORK_BANKS-1:0]                 fin_work_ce,
  input  logic [WORK_BANKS-1:0]                 fin_work_we,
  input  logic [WORK_BANKS*WORK_ADDR_BITS-1:0]  fin_work_addr,
  input  logic [WORK_BANKS*WORK_BITS-1:0]       fin_work_wd,
  input  logic [ANCH_BANKS-1:0]                 fin_anch_ce,
  input  logic [ANCH_BANKS-1:0]                 fin_anch_we,
  input  logic [ANCH_BANKS*WIDE_ADDR_BITS-1:0]  fin_anch_addr,
  input  logic [ANCH_BANKS*WIDE_BITS-1:0]       fin_anch_wd,
  input  logic [BACK_BANKS-1:0]                 fin_back_ce,
  input  logic [BACK_BANKS-1:0]                 fin_back_we,
  input  logic [BACK_BANKS*WIDE_ADDR_BITS-1:0]  fin_back_addr,
  input  logic [BACK_BANKS*WIDE_BITS-1:0]       fin_back_wd,

  // gradient ingress
  input  logic [GRAD_BANKS-1:0]                 gin_grad_ce,
  input  logic [GRAD_BANKS-1:0]                 gin_grad_we,
  input  logic [GRAD_BANKS*WIDE_ADDR_BITS-1:0]  gin_grad_addr,
  input  logic [GRAD_BANKS*WIDE_BITS-1:0]       gin_grad_wd,

  // outlier check
  input  logic [ANCH_BANKS-1:0]                 chk_anch_ce,
  input  logic [ANCH_BANKS-1:0]                 chk_anch_we,
  input  logic [ANCH_BANKS*WIDE_ADDR_BITS-1:0]  chk_anch_addr,
  input  logic [ANCH_BANKS*WIDE_BITS-1:0]       chk_anch_wd,
  input  logic [BACK_BANKS-1:0]                 chk_back_ce,
  input  logic [BACK_BANKS-1:0]                 chk_back_we,
  input  logic [BACK_BANKS*WIDE_ADDR_BITS-1:0]  chk_back_addr,
  input  logic [BACK_BANKS*WIDE_BITS-1:0]       chk_back_wd,

  // drain
  input  logic [WORK_BANKS-1:0]                 drn_work_ce,
  input  logic [WORK_BANKS-1:0]                 drn_work_we,
  input  logic [WORK_BANKS*WORK_ADDR_BITS-1:0]  drn_work_addr,
  input  logic [WORK_BANKS*WORK_BITS-1:0]       drn_work_wd,
  input  logic [ANCH_BANKS-1:0]                 drn_anch_ce,
  input  logic [ANCH_BANKS-1:0]                 drn_anch_we,
  input  logic [ANCH_BANKS*WIDE_ADDR_BITS-1:0]  drn_anch_addr,
  input  logic [ANCH_BANKS*WIDE_BITS-1:0]       drn_anch_wd,

  // read data to the clients
  output logic [WORK_BANKS*WORK_BITS-1:0]       work_rd,
  output logic [ANCH_BANKS*WIDE_BITS-1:0]       anch_rd,
  output logic [GRAD_BANKS*WIDE_BITS-1:0]       grad_rd,
  output logic [BACK_BANKS*WIDE_BITS-1:0]       back_rd,

  // memories
  output logic [WORK_BANKS-1:0]                 work_ce,
  output logic [WORK_BANKS-1:0]                 work_we,
  output logic [WORK_BANKS*WORK_ADDR_BITS-1:0]  work_addr,
  output logic [WORK_BANKS*WORK_BITS-1:0]       work_wd,
  input  logic [WORK_BANKS*WORK_BITS-1:0]       work_rdata,
  output logic [ANCH_BANKS-1:0]                 anch_ce,
  output logic [ANCH_BANKS-1:0]                 anch_we,
  output logic [ANCH_BANKS*WIDE_ADDR_BITS-1:0]  anch_addr,
  output logic [ANCH_BANKS*WIDE_BITS-1:0]       anch_wd,
  input  logic [ANCH_BANKS*WIDE_BITS-1:0]       anch_rdata,
  output logic [GRAD_BANKS-1:0]                 grad_ce,
  output logic [GRAD_BANKS-1:0]                 grad_we,
  output logic [GRAD_BANKS*WIDE_ADDR_BITS-1:0]  grad_addr,
  output logic [GRAD_BANKS*WIDE_BITS-1:0]       grad_wd,
  input  logic [GRAD_BANKS*WIDE_BITS-1:0]       grad_rdata,
  output logic [BACK_BANKS-1:0]                 back_ce,
  output logic [BACK_BANKS-1:0]                 back_we,
  output logic [BACK_BANKS*WIDE_ADDR_BITS-1:0]  back_addr,
  output logic [BACK_BANKS*WIDE_BITS-1:0]       back_wd,
  input  logic [BACK_BANKS*WIDE_BITS-1:0]       back_rdata,

  // relaxation slots, lane l in bits l*W+W-1:l*W
  output logic [LANES-1:0]                      sor_valid,
  output logic [LANES*24-1:0]                   sor_f,
  output logic [LANES*24-1:0]                   sor_anchor,
  output logic [LANES*8-1:0]                    sor_wd,
  output logic [LANES*96-1:0]                   sor_nbr,
  output logic [LANES*16-1:0]                   sor_w,
  input  logic [LANES-1:0]                      sor_out_valid,
  input  logic [LANES*24-1:0]                   sor_out_f,

  // edge-weight slots
  output logic [LANES-1:0]                      edge_valid,
  output logic [LANES*48-1:0]                   edge_f,
  output logic [LANES*48-1:0]                   edge_east,
  output logic [LANES*48-1:0]                   edge_south,
  output logic [LANES*16-1:0]                   edge_wd,
  output logic [LANES*16-1:0]                   edge_wd_east,
  output logic [LANES*16-1:0]                   edge_wd_south,
  output logic [LANES*32-1:0]                   edge_grad,
  output logic [LANES*2-1:0]                    edge_has_east,
  output logic [LANES*2-1:0]                    edge_has_south,
  input  logic [LANES-1:0]                      edge_out_valid,
  input  logic [LANES*16-1:0]                   edge_out_w
);

  localparam int WA = WORK_ADDR_BITS;
  localparam int WB = WORK_BITS;
  localparam int NA = WIDE_ADDR_BITS;
  localparam int NB = WIDE_BITS;

  // cycles per working word in a half-sweep and in an edge pass
  localparam int PERIOD = SLOTS_PER_LANE;
  localparam int STEP = SLOTS_PER_LANE / EDGE_PIXELS;
  localparam int HALF = PERIOD / 2;

  // taps in cycles after the schedule entry
  // A request decoded at a tap passes a source register and a bank request register before it
  // reaches the owner mux.
  localparam int DECODE = 1;
  localparam int ISSUE = 2;
  localparam int SOR_NEIGHBOUR = DECODE;
  localparam int SOR_OWN = DECODE + 1;
  localparam int SOR_SECOND = DECODE + HALF;
  localparam int SOR_LOAD = SOR_OWN + ISSUE + 1;
  localparam int SOR_PRESENT = SOR_LOAD + 1;
  localparam int SOR_OUTPUT = SOR_PRESENT + SOR_LATENCY;
  localparam int SOR_WRITE = SOR_OUTPUT + PERIOD - ISSUE;
  localparam int EDGE_OWN = DECODE;
  localparam int EDGE_SOUTH = DECODE + STEP - 1;
  localparam int EDGE_OWN_LOAD = EDGE_OWN + ISSUE + 1;
  localparam int EDGE_ALIGN = EDGE_SOUTH + ISSUE + 2;
  localparam int EDGE_PRESENT = EDGE_ALIGN + 1;
  localparam int EDGE_OUTPUT = EDGE_PRESENT + EDGE_LATENCY;
  localparam int EDGE_WRITE = EDGE_OUTPUT + STEP - ISSUE;

  // a read's data is in its bank register this many cycles after the read's source register
  localparam int BANK_DATA = ISSUE + 2;

  // bank read of the own word to the bank write of the result
  localparam int SOR_WRITE_LATENCY = SOR_WRITE - SOR_OWN;
  localparam int EDGE_WRITE_LATENCY = EDGE_WRITE - EDGE_OWN;

  // history entry that holds a word while its results return
  localparam int SOR_PACK = (SOR_OUTPUT - SOR_LOAD - 1) / PERIOD;
  localparam int EDGE_PACK = (EDGE_OUTPUT - EDGE_OWN_LOAD - 1) / STEP;
  localparam int HISTORY = ((SOR_PACK > EDGE_PACK) ? SOR_PACK : EDGE_PACK) + 1;

  localparam int FRONT = SOR_PRESENT + PERIOD;
  localparam int DEPTH = SOR_OUTPUT + PERIOD + 1;
  localparam int GROUPS = PERIOD;
  localparam int SOR_SELECT_BITS = (PERIOD > 2) ? $clog2(PERIOD) : 1;
  localparam int EDGE_SELECT_BITS = (STEP > 2) ? $clog2(STEP) : 1;

  // engine request sources
  localparam int NORTH = 0;
  localparam int SOUTH = 1;
  localparam int AHEAD = 2;
  localparam int SOR_SELF = 3;
  localparam int EDGE_SELF = 4;
  localparam int EDGE_BELOW = 5;
  localparam int WRITE = 6;
  localparam int WORK_SOURCES = 7;
  localparam int ANCH_SOURCES = 4;

  typedef struct packed {
    logic       start;
    logic       edge_pass;
    logic       run;
    logic       active;
    logic       next_active;
    logic       color;
    logic [6:0] row;
    logic [1:0] third;
    logic       below;
    logic       beyond;
    logic [2:0] word;
  } entry_t;

  typedef struct packed {
    logic          valid;
    logic          edge_pass;
    logic [2:0]    bank;
    logic [WA-1:0] addr;
  } target_t;

  function automatic logic [WORK_BANKS-1:0] work_select(input logic enable, input logic [2:0] bank);
    work_select = enable ? (WORK_BANKS'(1) << bank) : '0;
  endfunction

  function automatic logic [ANCH_BANKS-1:0] anch_select(input logic enable, input logic [1:0] bank);
    anch_select = enable ? (ANCH_BANKS'(1) << bank) : '0;
  endfunction

  function automatic logic [WB-1:0] pick_work(input logic [WORK_BANKS-1:0] select,
                                              input logic [WORK_BANKS*WB-1:0] words);
    pick_work = '0;
    for (int b = 0; b < WORK_BANKS; b++) begin
      if (select[b])
        pick_work = pick_work | words[b*WB +: WB];
    end
  endfunction

  function automatic logic [NB-1:0] pick_anch(input logic [ANCH_BANKS-1:0] select,
                                              input logic [ANCH_BANKS*NB-1:0] words);
    pick_anch = '0;
    for (int b = 0; b < ANCH_BANKS; b++) begin
      if (select[b])
        pick_anch = pick_anch | words[b*NB +: NB];
    end
  endfunction

  function automatic logic [1:0] next_third(input logic [1:0] third);
    next_third = (third == 2'd2) ? 2'd0 : third + 2'd1;
  endfunction

  function automatic logic [3:0] nonzero_weights(input logic [NB-1:0] word);
    for (int t = 0; t < 4; t++)
      nonzero_weights[t] = |word[32*t+24 +: 8];
  endfunction

  // phase decode
  logic load_phase;
  logic check_phase;
  logic drain_phase;
  logic edge_phase;
  logic sor_phase;
  logic engine_phase;

  assign load_phase = (phase == PHASE_LOAD);
  assign check_phase = (phase == PHASE_CHECK);
  assign drain_phase = (phase == PHASE_DRAIN);
  assign edge_phase = (phase == PHASE_EDGE);
  assign sor_phase = (phase == PHASE_SOR);
  assign engine_phase = edge_phase || sor_phase;

  // schedule pipeline
  // Only the start and valid bits are reset. An edge pass entry also notes whether the rows one and
  // two below it lie in the tile.
  logic             engine_clk;
  entry_t           entry_now;
  target_t          target_now;
  entry_t           front [FRONT];
  entry_t           front_q [1:FRONT-1];
  logic [FRONT-1:1] front_start_q;
  target_t          target [DEPTH];
  target_t          target_q [1:DEPTH-1];
  logic [DEPTH-1:1] target_valid_q;

  ofr_clock_gate u_engine_gate (
    .clk(clk),
    .en(engine_enable),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(engine_clk)
  );

  assign entry_now = '{
    start: sched_start,
    edge_pass: sched_edge,
    run: sched_run,
    active: sched_active,
    next_active: sched_next_active,
    color: sched_color,
    row: sched_row,
    third: sched_third,
    below: ($signed(sched_row) >= -7'sd1) && ($signed(sched_row) <= 7'sd62),
    beyond: $signed(sched_row) <= 7'sd61,
    word: sched_word
  };

  // own word of the entry
  // An edge pass alternates the two colours of a row word by word, starting with the colour at even x.
  always_comb begin
    target_now.valid = sched_start && sched_active;
    target_now.edge_pass = sched_edge;
    if (sched_edge) begin
      target_now.bank = {sched_row[0] ^ sched_word[0], sched_row[1:0]};
      target_now.addr = {sched_row[5:2], sched_word[2:1]};
    end else begin
      target_now.bank = {sched_color, sched_row[1:0]};
      target_now.addr = {sched_row[5:2], sched_word[1:0]};
    end
  end

  always_comb begin
    front[0] = entry_now;
    for (int d = 1; d < FRONT; d++) begin
      front[d] = front_q[d];
      front[d].start = front_start_q[d];
    end
    target[0] = target_now;
    for (int d = 1; d < DEPTH; d++) begin
      target[d] = target_q[d];
      target[d].valid = target_valid_q[d];
    end
  end

  always_ff @(posedge engine_clk) begin
    if (!core_rst_n) begin
      front_start_q <= '0;
      target_valid_q <= '0;
    end else begin
      front_start_q <= {front_start_q[FRONT-2:1], sched_start};
      target_valid_q <= {target_valid_q[DEPTH-2:1], target_now.valid};
    end
  end

  always_ff @(posedge engine_clk) begin
    front_q[1] <= entry_now;
    for (int d = 2; d < FRONT; d++)
      front_q[d] <= front_q[d-1];
    target_q[1] <= target_now;
    for (int d = 2; d < DEPTH; d++)
      target_q[d] <= target_q[d-1];
  end

  // half-sweep reads: neighbours and the first anchor word, the own word one cycle later
  entry_t     neighbour_entry;
  entry_t     second_entry;
  logic [5:0] sweep_row;
  logic [1:0] sweep_word;
  logic       sweep_color;
  logic       sweep_valid;
  logic [5:0] north_row;
  logic [5:0] south_row;
  logic [5:0] ahead_row;
  logic [1:0] ahead_word;
  logic       ahead_valid;
  logic [5:0] second_row;

  assign neighbour_entry = front[SOR_NEIGHBOUR];
  assign second_entry = front[SOR_SECOND];
  assign sweep_row = neighbour_entry.row[5:0];
  assign sweep_word = neighbour_entry.word[1:0];
  assign sweep_color = neighbour_entry.color;
  assign sweep_valid = neighbour_entry.start && !neighbour_entry.edge_pass && neighbour_entry.active;
  assign north_row = sweep_row - 6'd1;
  assign south_row = sweep_row + 6'd1;
  assign second_row = second_entry.row[5:0];

  // same-row words are read one word ahead, and word 0 of the next half-row in the last period
  always_comb begin
    if (sweep_word == 2'd3) begin
      ahead_row = sweep_color ? sweep_row + 6'd3 : sweep_row - 6'd2;
      ahead_word = 2'd0;
      ahead_valid = neighbour_entry.start && !neighbour_entry.edge_pass && neighbour_entry.next_active;
    end else begin
      ahead_row = sweep_row;
      ahead_word = sweep_word + 2'd1;
      ahead_valid = sweep_valid;
    end
  end

  // edge pass reads: own word and anchors two rows down, south word and gradients later
  entry_t     own_entry;
  entry_t     below_entry;
  logic [5:0] anchor_row;
  logic       anchor_valid;
  logic [5:0] below_row;
  logic       below_color;
  logic       below_valid;
  logic [5:0] grad_row;
  logic [2:0] grad_word;
  logic       grad_valid;

  assign own_entry = front[EDGE_OWN];
  assign anchor_row = own_entry.row[5:0] + 6'd2;
  assign anchor_valid = own_entry.start && own_entry.edge_pass && own_entry.run && own_entry.beyond;
  assign below_entry = front[EDGE_SOUTH];
  assign below_row = below_entry.row[5:0] + 6'd1;
  assign below_color = ~(below_entry.row[0] ^ below_entry.word[0]);
  assign below_valid = below_entry.start && below_entry.edge_pass && below_entry.active
                       && (below_entry.row[5:0] != 6'd63);

  always_comb begin
    if (below_entry.word == 3'd7) begin
      grad_row = below_entry.row[5:0] + 6'd1;
      grad_word = 3'd0;
      grad_valid = below_entry.start && below_entry.edge_pass && below_entry.run && below_entry.below;
    end else begin
      grad_row = below_entry.row[5:0];
      grad_word = below_entry.word + 3'd1;
      grad_valid = below_entry.start && below_entry.edge_pass && below_entry.active;
    end
  end

  // engine requests by source, each bank as a one-hot select
  logic [WORK_BANKS-1:0]   work_source_hit [WORK_SOURCES];
  logic [WA-1:0]           work_source_addr [WORK_SOURCES];
  logic [ANCH_BANKS-1:0]   anch_source_hit [ANCH_SOURCES];
  logic [NA-1:0]           anch_source_addr [ANCH_SOURCES];
  logic [GRAD_BANKS-1:0]   grad_source_hit;
  logic [NA-1:0]           grad_source_addr;
  logic [1:0]              flag_source_row;
  logic                    sor_write;
  logic                    edge_write;
  target_t                 write_target;

  assign sor_write = target[SOR_WRITE].valid && !target[SOR_WRITE].edge_pass;
  assign edge_write = target[EDGE_WRITE].valid && target[EDGE_WRITE].edge_pass;
  assign write_target = edge_write ? target[EDGE_WRITE] : target[SOR_WRITE];

  always_comb begin
    work_source_hit[NORTH] = work_select(sweep_valid && (sweep_row != 6'd0), {~sweep_color, north_row[1:0]});
    work_source_addr[NORTH] = {north_row[5:2], sweep_word};
    work_source_hit[SOUTH] = work_select(sweep_valid && (sweep_row != 6'd63), {~sweep_color, south_row[1:0]});
    work_source_addr[SOUTH] = {south_row[5:2], sweep_word};
    work_source_hit[AHEAD] = work_select(ahead_valid, {sweep_color ^ (sweep_word != 2'd3), ahead_row[1:0]});
    work_source_addr[AHEAD] = {ahead_row[5:2], ahead_word};
    work_source_hit[SOR_SELF] = work_select(target[SOR_OWN].valid && !target[SOR_OWN].edge_pass,
                                            target[SOR_OWN].bank);
    work_source_addr[SOR_SELF] = target[SOR_OWN].addr;
    work_source_hit[EDGE_SELF] = work_select(target[EDGE_OWN].valid && target[EDGE_OWN].edge_pass,
                                             target[EDGE_OWN].bank);
    work_source_addr[EDGE_SELF] = target[EDGE_OWN].addr;
    work_source_hit[EDGE_BELOW] = work_select(below_valid, {below_color, below_row[1:0]});
    work_source_addr[EDGE_BELOW] = {below_row[5:2], below_entry.word[2:1]};
    work_source_hit[WRITE] = work_select(sor_write || edge_write, write_target.bank);
    work_source_addr[WRITE] = write_target.addr;

    anch_source_hit[0] = anch_select(sweep_valid, sweep_row[1:0] + {1'b0, sweep_color});
    anch_source_addr[0] = {sweep_row[5:2], sweep_color, sweep_word, 1'b0};
    anch_source_hit[1] = anch_select(second_entry.start && !second_entry.edge_pass && second_entry.active,
                                     second_row[1:0] + {1'b0, second_entry.color});
    anch_source_addr[1] = {second_row[5:2], second_entry.color, second_entry.word[1:0], 1'b1};
    anch_source_hit[2] = anch_select(anchor_valid, anchor_row[1:0]);
    anch_source_addr[2] = {anchor_row[5:2], 1'b0, own_entry.word};
    anch_source_hit[3] = anch_select(anchor_valid, anchor_row[1:0] + 2'd1);
    anch_source_addr[3] = {anchor_row[5:2], 1'b1, own_entry.word};

    grad_source_hit = {grad_valid && grad_row[0], grad_valid && !grad_row[0]};
    grad_source_addr = {grad_row[5:1], grad_word};
    flag_source_row = next_third(next_third(own_entry.third));
  end

  // source registers, then the merge by bank, then the owner mux
  logic [WORK_BANKS-1:0] work_source_hit_q [WORK_SOURCES];
  logic [WA-1:0]         work_source_addr_q [WORK_SOURCES];
  logic [ANCH_BANKS-1:0] anch_source_hit_q [ANCH_SOURCES];
  logic [NA-1:0]         anch_source_addr_q [ANCH_SOURCES];
  logic [GRAD_BANKS-1:0] grad_source_hit_q;
  logic [NA-1:0]         grad_source_addr_q;
  logic [1:0]            flag_source_row_q;
  logic [2:0]            flag_source_word_q;

  always_ff @(posedge engine_clk) begin
    if (!core_rst_n) begin
      for (int source = 0; source < WORK_SOURCES; source++)
        work_source_hit_q[source] <= '0;
      for (int source = 0; source < ANCH_SOURCES; source++)
        anch_source_hit_q[source] <= '0;
      grad_source_hit_q <= '0;
    end else begin
      work_source_hit_q <= work_source_hit;
      anch_source_hit_q <= anch_source_hit;
      grad_source_hit_q <= grad_source_hit;
    end
  end

  always_ff @(posedge engine_clk) begin
    work_source_addr_q <= work_source_addr;
    anch_source_addr_q <= anch_source_addr;
    grad_source_addr_q <= grad_source_addr;
    flag_source_row_q <= flag_source_row;
    flag_source_word_q <= own_entry.word;
  end

  logic [WORK_BANKS-1:0] engine_work_ce;
  logic [WORK_BANKS-1:0] engine_work_own;
  logic [WA-1:0]         engine_work_addr [WORK_BANKS];
  logic [ANCH_BANKS-1:0] engine_anch_ce;
  logic [NA-1:0]         engine_anch_addr [ANCH_BANKS];
  logic [WORK_BANKS-1:0] engine_work_ce_q;
  logic [WORK_BANKS-1:0] engine_work_we_q;
  logic [WORK_BANKS-1:0] engine_work_own_q;
  logic [WA-1:0]         engine_work_addr_q [WORK_BANKS];
  logic [ANCH_BANKS-1:0] engine_anch_ce_q;
  logic [NA-1:0]         engine_anch_addr_q [ANCH_BANKS];
  logic [GRAD_BANKS-1:0] engine_grad_ce_q;
  logic [NA-1:0]         engine_grad_addr_q;

  always_comb begin
    for (int b = 0; b < WORK_BANKS; b++) begin
      engine_work_ce[b] = 1'b0;
      engine_work_addr[b] = '0;
      for (int source = 0; source < WORK_SOURCES; source++) begin
        engine_work_ce[b] = engine_work_ce[b] | work_source_hit_q[source][b];
        engine_work_addr[b] = engine_work_addr[b] | (work_source_hit_q[source][b] ? work_source_addr_q[source] : '0);
      end
      engine_work_own[b] = work_source_hit_q[SOR_SELF][b] | work_source_hit_q[EDGE_SELF][b];
    end
    for (int b = 0; b < ANCH_BANKS; b++) begin
      engine_anch_ce[b] = 1'b0;
      engine_anch_addr[b] = '0;
      for (int source = 0; source < ANCH_SOURCES; source++) begin
        engine_anch_ce[b] = engine_anch_ce[b] | anch_source_hit_q[source][b];
        engine_anch_addr[b] = engine_anch_addr[b] | (anch_source_hit_q[source][b] ? anch_source_addr_q[source] : '0);
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (!core_rst_n) begin
      engine_work_ce_q <= '0;
      engine_work_we_q <= '0;
      engine_work_own_q <= '0;
      engine_anch_ce_q <= '0;
      engine_grad_ce_q <= '0;
    end else begin
      engine_work_ce_q <= engine_work_ce;
      engine_work_we_q <= work_source_hit_q[WRITE];
      engine_work_own_q <= engine_work_own;
      engine_anch_ce_q <= engine_anch_ce;
      engine_grad_ce_q <= grad_source_hit_q;
    end
  end

  always_ff @(posedge engine_clk) begin
    engine_work_addr_q <= engine_work_addr;
    engine_anch_addr_q <= engine_anch_addr;
    engine_grad_addr_q <= grad_source_addr_q;
  end

  // banks of each role, carried from the source register to the cycle the read data is in the bank
  // registers, where they select the alignment inputs
  logic [WORK_BANKS-1:0] north_role_q [1:BANK_DATA];
  logic [WORK_BANKS-1:0] south_role_q [1:BANK_DATA];
  logic [WORK_BANKS-1:0] ahead_role_q [1:BANK_DATA];
  logic [ANCH_BANKS-1:0] anchor_role_q [1:BANK_DATA];
  logic [ANCH_BANKS-1:0] flag_red_role_q [1:BANK_DATA];
  logic [ANCH_BANKS-1:0] flag_black_role_q [1:BANK_DATA];
  logic                  grad_role_q [1:BANK_DATA];
  logic [1:0]            flag_row_role_q [1:BANK_DATA];
  logic [2:0]            flag_word_role_q [1:BANK_DATA];
  logic [BANK_DATA:1]    flag_valid_q;

  always_ff @(posedge engine_clk) begin
    north_role_q[1] <= work_source_hit_q[NORTH];
    south_role_q[1] <= work_source_hit_q[SOUTH] | work_source_hit_q[EDGE_BELOW];
    ahead_role_q[1] <= work_source_hit_q[AHEAD];
    anchor_role_q[1] <= anch_source_hit_q[0] | anch_source_hit_q[1];
    flag_red_role_q[1] <= anch_source_hit_q[2];
    flag_black_role_q[1] <= anch_source_hit_q[3];
    grad_role_q[1] <= grad_source_hit_q[1];
    flag_row_role_q[1] <= flag_source_row_q;
    flag_word_role_q[1] <= flag_source_word_q;
    for (int k = 2; k <= BANK_DATA; k++) begin
      north_role_q[k] <= north_role_q[k-1];
      south_role_q[k] <= south_role_q[k-1];
      ahead_role_q[k] <= ahead_role_q[k-1];
      anchor_role_q[k] <= anchor_role_q[k-1];
      flag_red_role_q[k] <= flag_red_role_q[k-1];
      flag_black_role_q[k] <= flag_black_role_q[k-1];
      grad_role_q[k] <= grad_role_q[k-1];
      flag_row_role_q[k] <= flag_row_role_q[k-1];
      flag_word_role_q[k] <= flag_word_role_q[k-1];
    end
  end

  always_ff @(posedge engine_clk) begin
    if (!core_rst_n)
      flag_valid_q <= '0;
    else
      flag_valid_q <= {flag_valid_q[BANK_DATA-1:1], |anch_source_hit_q[2]};
  end

  // The engine datapath selects follow the phase one cycle late, in copies. The engine writes no word
  // in its first cycles and the ingress none before the load, so the lag is safe.
  logic [7:0] sweep_mode_q;

  always_ff @(posedge clk) begin
    sweep_mode_q <= {8{sor_phase}};
  end

  // working banks
  // Only the owner of the phase may request, which the checks below hold, so the requests are merged
  // without the phase. This keeps the phase register off the request paths.
  logic [WORK_BANKS-1:0] work_ce_q;
  logic [WORK_BANKS-1:0] work_we_q;
  logic [WORK_BANKS-1:0] work_own_q;
  logic [WORK_BANKS-1:0] work_read_q;
  logic                  sor_access_q;
  logic                  edge_access_q;
  logic [WORK_BANKS-1:0] work_request_ce;
  logic [WORK_BANKS-1:0] work_request_we;
  logic [WA-1:0]         work_request_addr [WORK_BANKS];
  logic [WORK_BANKS-1:0] work_load_write;
  logic [WB-1:0]         engine_wd;
  logic [WB-1:0]         history [HISTORY];

  logic [WORK_BANKS-1:0][GROUPS-1:0] pack_flow_q;
  logic [WORK_BANKS-1:0][GROUPS-1:0] pack_weight_q;

  always_comb begin
    for (int b = 0; b < WORK_BANKS; b++) begin
      work_request_ce[b] = fin_work_ce[b] || drn_work_ce[b] || engine_work_ce_q[b];
      work_request_we[b] = (fin_work_ce[b] && fin_work_we[b]) || (drn_work_ce[b] && drn_work_we[b])
                           || engine_work_we_q[b];
      work_request_addr[b] = (fin_work_ce[b] ? fin_work_addr[b*WA +: WA] : '0)
                             | (drn_work_ce[b] ? drn_work_addr[b*WA +: WA] : '0)
                             | (engine_work_ce_q[b] ? engine_work_addr_q[b] : '0);
      work_load_write[b] = fin_work_ce[b] && fin_work_we[b];
    end
  end

  // write-back word: lane results packed with the unchanged fields of the own word
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (sweep_mode_q[s]) begin
        engine_wd[32*s +: 24] = sor_out_f[24*(s % LANES) +: 24];
        engine_wd[32*s+24 +: 8] = history[SOR_PACK][32*s+24 +: 8];
      end else begin
        engine_wd[32*s +: 24] = history[EDGE_PACK][32*s +: 24];
        engine_wd[32*s+24 +: 8] = edge_out_w[16*(s % LANES) + 8*((s / LANES) % 2) +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      work_ce_q <= '0;
      work_we_q <= '0;
      work_own_q <= '0;
      work_read_q <= '0;
      sor_access_q <= 1'b0;
      edge_access_q <= 1'b0;
    end else begin
      work_ce_q <= work_request_ce;
      work_we_q <= work_request_we;
      work_own_q <= engine_work_own_q;
      work_read_q <= work_ce_q & ~work_we_q;
      sor_access_q <= sor_phase;
      edge_access_q <= edge_phase;
    end
  end

  for (genvar b = 0; b < WORK_BANKS; b++) begin : work_bank
    logic          addr_clk;
    logic          read_clk;
    logic [WA-1:0] addr_q;
    logic [WB-1:0] read_q;

    ofr_clock_gate u_addr_gate (
      .clk(clk),
      .en(work_request_ce[b]),
      .rst_n(core_rst_n),
      .test_en(test_en),
      .gclk(addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr_q <= work_request_addr[b];
    end

    // one group of slots per lane cycle, flow and weights apart
    for (genvar g = 0; g < GROUPS; g++) begin : group
      logic                flow_clk;
      logic                weight_clk;
      logic [LANES*24-1:0] flow_q;
      logic [LANES*8-1:0]  weight_q;
      logic                flow_engine_q;
      logic                weight_engine_q;

      always_ff @(posedge clk) begin
        flow_engine_q <= engine_phase;
        weight_engine_q <= engine_phase;
      end

      ofr_clock_gate u_flow_gate (
        .clk(clk),
        .en(work_load_write[b] || pack_flow_q[b][g]),
        .rst_n(core_rst_n),
        .test_en(test_en),
        .gclk(flow_clk)
      );

      ofr_clock_gate u_weight_gate (
        .clk(clk),
        .en(work_load_write[b] || pack_weight_q[b][g]),
        .rst_n(core_rst_n),
        .test_en(test_en),
        .gclk(weight_clk)
      );

      always_ff @(posedge flow_clk) begin
        for (int i = 0; i < LANES; i++) begin
          if (flow_engine_q)
            flow_q[24*i +: 24] <= engine_wd[32*(g*LANES+i) +: 24];
          else
            flow_q[24*i +: 24] <= fin_work_wd[b*WB + 32*(g*LANES+i) +: 24];
        end
      end

      always_ff @(posedge weight_clk) begin
        for (int i = 0; i < LANES; i++) begin
          if (weight_engine_q)
            weight_q[8*i +: 8] <= engine_wd[32*(g*LANES+i) + 24 +: 8];
          else
            weight_q[8*i +: 8] <= fin_work_wd[b*WB + 32*(g*LANES+i) + 24 +: 8];
        end
      end

      for (genvar i = 0; i < LANES; i++) begin : slot
        assign work_wd[b*WB + 32*(g*LANES+i) +: 24] = flow_q[24*i +: 24];
        assign work_wd[b*WB + 32*(g*LANES+i) + 24 +: 8] = weight_q[8*i +: 8];
      end
    end

    ofr_clock_gate u_read_gate (
      .clk(clk),
      .en(work_read_q[b]),
      .rst_n(core_rst_n),
      .test_en(test_en),
      .gclk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_q <= work_rdata[b*WB +: WB];
    end

    assign work_addr[b*WA +: WA] = addr_q;
    assign work_rd[b*WB +: WB] = read_q;
  end

  assign work_ce = work_ce_q;
  assign work_we = work_we_q;

  // anchor banks
  logic [ANCH_BANKS-1:0] anch_ce_q;
  logic [ANCH_BANKS-1:0] anch_we_q;
  logic [ANCH_BANKS-1:0] anch_read_q;
  logic [ANCH_BANKS-1:0] anch_request_ce;
  logic [ANCH_BANKS-1:0] anch_request_we;
  logic [NA-1:0]         anch_request_addr [ANCH_BANKS];
  logic [NB-1:0]         anch_request_wd [ANCH_BANKS];

  always_comb begin
    for (int b = 0; b < ANCH_BANKS; b++) begin
      anch_request_ce[b] = fin_anch_ce[b] || chk_anch_ce[b] || drn_anch_ce[b] || engine_anch_ce_q[b];
      anch_request_we[b] = (fin_anch_ce[b] && fin_anch_we[b]) || (chk_anch_ce[b] && chk_anch_we[b])
                           || (drn_anch_ce[b] && drn_anch_we[b]);
      anch_request_addr[b] = (fin_anch_ce[b] ? fin_anch_addr[b*NA +: NA] : '0)
                             | (chk_anch_ce[b] ? chk_anch_addr[b*NA +: NA] : '0)
                             | (drn_anch_ce[b] ? drn_anch_addr[b*NA +: NA] : '0)
                             | (engine_anch_ce_q[b] ? engine_anch_addr_q[b] : '0);
      anch_request_wd[b] = (fin_anch_ce[b] ? fin_anch_wd[b*NB +: NB] : '0)
                           | (chk_anch_ce[b] ? chk_anch_wd[b*NB +: NB] : '0)
                           | (drn_anch_ce[b] ? drn_anch_wd[b*NB +: NB] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      anch_ce_q <= '0;
      anch_we_q <= '0;
      anch_read_q <= '0;
    end else begin
      anch_ce_q <= anch_request_ce;
      anch_we_q <= anch_request_we;
      anch_read_q <= anch_ce_q & ~anch_we_q;
    end
  end

  for (genvar b = 0; b < ANCH_BANKS; b++) begin : anch_bank
    logic          addr_clk;
    logic          data_clk;
    logic          read_clk;
    logic [NA-1:0] addr_q;
    logic [NB-1:0] data_q;
    logic [NB-1:0] read_q;

    ofr_clock_gate u_addr_gate (
      .clk(clk),
      .en(anch_request_ce[b]),
      .rst_n(core_rst_n),
      .test_en(test_en),
      .gclk(addr_clk)
    );

    ofr_clock_gate u_data_gate (
      .clk(clk),
      .en(anch_request_ce[b] && anch_request_we[b]),
      .rst_n(core_rst_n),
      .test_en(test_en),
      .gclk(data_clk)
    );

    ofr_clock_gate u_read_gate (
      .clk(clk),
      .en(anch_read_q[b]),
      .rst_n(core_rst_n),
      .test_en(test_en),
      .gclk(read_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr_q <= anch_request_addr[b];
    end

    always_ff @(posedge data_clk) begin
      data_q <= anch_request_wd[b];
    end

    always_ff @(posedge read_clk) begin
      read_q <= anch_rdata[b*NB +: NB];
    end

    assign anch_addr[b*NA +: NA] = addr_q;
    assign anch_wd[b*NB +: NB] = data_q;
    assign anch_rd[b*NB +: NB] = read_q;
  end

  assign anch_ce = anch_ce_q;
  assign anch_we = anch_we_q;

  // gradient banks
  logic [GRAD_BANKS-1:0] grad_ce_q;
  logic [GRAD_BANKS-1:0] grad_we_q;
  logic [GRAD_BANKS-1:0] grad_read_q;
  logic [GRAD_BANKS-1:0] grad_request_ce;
  logic [GRAD_BANKS-1:0] grad_request_we;
  logic [NA-1:0]         grad_request_addr [GRAD_BANKS];

  always_comb begin
    for (int b = 0; b < GRAD_BANKS; b++) begin
      grad_request_ce[b] = gin_grad_ce[b] || engine_grad_ce_q[b];
      grad_request_we[b] = gin_grad_ce[b] && gin_grad_we[b];
      grad_request_addr[b] = (gin_grad_ce[b] ? gin_grad_addr[b*NA +: NA] : '0)
                             | (engine_grad_ce_q[b] ? engine_grad_addr_q : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      grad_ce_q <= '0;
      grad_we_q <= '0;
      grad_read_q <= '0;
    end else begin
      grad_ce_q <= grad_request_ce;
      grad_we_q <= grad_request_we;
      grad_read_q <= grad_ce_q & ~grad_we_q;
    end
  end

  for (genvar b = 0; b < GRAD_BANKS; b++) begin : grad_bank
    logic          addr_clk;
    logic          data_clk;
    logic          read_clk;
    logic [NA-1:0] addr_q;
    logic [NB-1:0] data_q;
    logic [NB-1:0] read_q;

    ofr_clock_gate u_addr_gate (
      .clk(clk),
      .en(grad_request_ce[b]),
      .rst_n(core_rst_n),
      .test_en(test_en),
      .gclk(addr_clk)
    );

    ofr_clock_gate u_data_gate (
      .clk(clk),
      .en(grad_request_ce[b] && grad_request_we[b]),
      .rst_n(core_rst_n),
      .test_en(test_en),
      .gclk(data_clk)
    );

    ofr_clock_gate u_read_gate (
      .clk(clk),
      .en(grad_read_q[b]),
      .rst_n(core_rst_n),
      .test_en(test_en),
      .gclk(read_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr_q <= grad_request_addr[b];
    end

    always_ff @(posedge data_clk) begin
      data_q <= gin_grad_wd[b*NB +: NB];
    end

    always_ff @(posedge read_clk) begin
      read_q <= grad_rdata[b*NB +: NB];
    end

    assign grad_addr[b*NA +: NA] = addr_q;
    assign grad_wd[b*NB +: NB] = data_q;
    assign grad_rd[b*NB +: NB] = read_q;
  end

  assign grad_ce = grad_ce_q;
  assign grad_we = grad_we_q;

  // backward banks
  logic [BACK_BANKS-1:0] back_ce_q;
  logic [BACK_BANKS-1:0] back_we_q;
  logic [BACK_BANKS-1:0] back_read_q;
  logic [BACK_BANKS-1:0] back_request_ce;
  logic [BACK_BANKS-1:0] back_request_we;
  logic [NA-1:0]         back_request_addr [BACK_BANKS];
  logic [NB-1:0]         back_request_wd [BACK_BANKS];

  always_comb begin
    for (int b = 0; b < BACK_BANKS; b++) begin
      back_request_ce[b] = fin_back_ce[b] || chk_back_ce[b];
      back_request_we[b] = (fin_back_ce[b] && fin_back_we[b]) || (chk_back_ce[b] && chk_back_we[b]);
      back_request_addr[b] = (fin_back_ce[b] ? fin_back_addr[b*NA +: NA] : '0)
                             | (chk_back_ce[b] ? chk_back_addr[b*NA +: NA] : '0);
      back_request_wd[b] = (fin_back_ce[b] ? fin_back_wd[b*NB +: NB] : '0)
                           | (chk_back_ce[b] ? chk_back_wd[b*NB +: NB] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      back_ce_q <= '0;
      back_we_q <= '0;
      back_read_q <= '0;
    end else begin
      back_ce_q <= back_request_ce;
      back_we_q <= back_request_we;
      back_read_q <= back_ce_q & ~back_we_q;
    end
  end

  for (genvar b = 0; b < BACK_BANKS; b++) begin : back_bank
    logic          addr_clk;
    logic          data_clk;
    logic          read_clk;
    logic [NA-1:0] addr_q;
    logic [NB-1:0] data_q;
    logic [NB-1:0] read_q;

    ofr_clock_gate u_addr_gate (
      .clk(clk),
      .en(back_request_ce[b]),
      .rst_n(core_rst_n),
      .test_en(test_en),
      .gclk(addr_clk)
    );

    ofr_clock_gate u_data_gate (
      .clk(clk),
      .en(back_request_ce[b] && back_request_we[b]),
      .rst_n(core_rst_n),
      .test_en(test_en),
      .gclk(data_clk)
    );

    ofr_clock_gate u_read_gate (
      .clk(clk),
      .en(back_read_q[b]),
      .rst_n(core_rst_n),
      .test_en(test_en),
      .gclk(read_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr_q <= back_request_addr[b];
    end

    always_ff @(posedge data_clk) begin
      data_q <= back_request_wd[b];
    end

    always_ff @(posedge read_clk) begin
      read_q <= back_rdata[b*NB +: NB];
    end

    assign back_addr[b*NA +: NA] = addr_q;
    assign back_wd[b*NB +: NB] = data_q;
    assign back_rd[b*NB +: NB] = read_q;
  end

  assign back_ce = back_ce_q;
  assign back_we = back_we_q;

  // load enables, each set one cycle ahead of the edge it opens
  entry_t     sweep_entry;
  entry_t     align_entry;
  target_t    sweep_target;
  target_t    edge_target;
  logic       sweep_load;
  logic       edge_load;
  logic       align_color;

  assign sweep_entry = front[SOR_LOAD];
  assign align_entry = front[EDGE_ALIGN];
  assign sweep_target = target[SOR_LOAD];
  assign edge_target = target[EDGE_OWN_LOAD];
  assign sweep_load = sweep_entry.start && !sweep_entry.edge_pass;
  assign edge_load = align_entry.start && align_entry.edge_pass;
  assign align_color = align_entry.row[0] ^ align_entry.word[0];

  logic       own_load_q;
  logic       shift_flow_q;
  logic       shift_weight_q;
  logic       sweep_load_q;
  logic       south_load_q;
  logic       anchor_load_q;
  logic       edge_load_q;
  logic       pair_load_q;
  logic [2:0] flag_write_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      own_load_q <= 1'b0;
      shift_flow_q <= 1'b0;
      shift_weight_q <= 1'b0;
      sweep_load_q <= 1'b0;
      south_load_q <= 1'b0;
      anchor_load_q <= 1'b0;
      edge_load_q <= 1'b0;
      pair_load_q <= 1'b0;
      flag_write_q <= '0;
    end else begin
      own_load_q <= (sweep_target.valid && !sweep_target.edge_pass) || (edge_target.valid && edge_target.edge_pass);
      shift_flow_q <= front[EDGE_OWN_LOAD].start && front[EDGE_OWN_LOAD].edge_pass;
      shift_weight_q <= sweep_load;
      sweep_load_q <= sweep_load;
      south_load_q <= sweep_load || edge_load;
      anchor_load_q <= sweep_load || (front[SOR_LOAD+HALF].start && !front[SOR_LOAD+HALF].edge_pass);
      edge_load_q <= edge_load;
      pair_load_q <= edge_load && !align_entry.word[0];
      for (int r = 0; r < 3; r++)
        flag_write_q[r] <= flag_valid_q[BANK_DATA] && (flag_row_role_q[BANK_DATA] == 2'(r));
    end
  end

  // selects of the loads above, without reset because every use waits for its enable
  logic [WORK_BANKS-1:0] own_select_q;
  logic                  side_odd_q;
  logic                  side_first_q;
  logic                  side_last_q;
  logic [31:0]           own_flag_row_q;
  logic [31:0]           east_flag_row_q;
  logic [31:0]           south_flag_row_q;
  logic [1:0]            flag_index_q;
  logic [7:0]            flag_word_q;
  logic [31:0]           flag_rows [4][2];

  always_ff @(posedge clk) begin
    // own word straight from the memory output, one cycle behind its bank request
    own_select_q <= work_own_q;

    // side window of the half-row
    side_odd_q <= sweep_entry.row[0] ^ sweep_entry.color;
    side_first_q <= sweep_entry.word[1:0] == 2'd0;
    side_last_q <= sweep_entry.word[1:0] == 2'd3;

    // flag rows of the word presented next
    own_flag_row_q <= flag_rows[align_entry.third][align_color];
    east_flag_row_q <= 32'({1'b0, flag_rows[align_entry.third][~align_color]} >> align_entry.word[0]);
    south_flag_row_q <= flag_rows[next_third(align_entry.third)][~align_color];
    flag_index_q <= align_entry.word[2:1];

    // word of the captured flags
    flag_word_q <= 8'(1) << flag_word_role_q[BANK_DATA];
  end

  // history of own words, entry 0 from the memory output
  logic [WB-1:0] own_word;

  assign own_word = pick_work(own_select_q, work_rdata);

  for (genvar i = 0; i < HISTORY; i++) begin : history_entry
    logic            flow_clk;
    logic            weight_clk;
    logic [8*24-1:0] flow_q;
    logic [8*8-1:0]  weight_q;
    logic [WB-1:0]   source;

    if (i == 0) begin : from_memory
      assign source = own_word;
    end else begin : from_previous
      assign source = history[i-1];
    end

    ofr_clock_gate u_flow_gate (
      .clk(clk),
      .en((i == 0) ? own_load_q : shift_flow_q),
      .rst_n(core_rst_n),
      .test_en(test_en),
      .gclk(flow_clk)
    );

    ofr_clock_gate u_weight_gate (
      .clk(clk),
      .en((i == 0) ? own_load_q : shift_weight_q),
      .rst_n(core_rst_n),
      .test_en(test_en),
      .gclk(weight_clk)
    );

    always_ff @(posedge flow_clk) begin
      for (int s = 0; s < 8; s++)
        flow_q[24*s +: 24] <= source[32*s +: 24];
    end

    always_ff @(posedge weight_clk) begin
      for (int s = 0; s < 8; s++)
        weight_q[8*s +: 8] <= source[32*s+24 +: 8];
    end

    for (genvar s = 0; s < 8; s++) begin : slot
      assign history[i][32*s +: 24] = flow_q[24*s +: 24];
      assign history[i][32*s+24 +: 8] = weight_q[8*s +: 8];
    end
  end

  // neighbour alignment
  logic            sweep_clk;
  logic            south_clk;
  logic            anchor_clk;
  logic            edge_clk;
  logic            pair_clk;
  logic [WB-1:0]   north_word;
  logic [WB-1:0]   south_word;
  logic [WB-1:0]   ahead_word_in;
  logic [8*28-1:0] north_q;
  logic [8*24-1:0] south_q;
  logic [8*28-1:0] ahead_q;
  logic [9*28-1:0] side_q;
  logic [NB-1:0]   anchor_q;
  logic [NB-1:0]   grad_word_in;
  logic [NB-1:0]   grad_q;
  logic [2*NB-1:0] pair_q;
  logic [7:0]      own_flags_q;
  logic [7:0]      east_flags_q;
  logic [7:0]      south_flags_q;

  assign north_word = pick_work(north_role_q[BANK_DATA], work_rd);
  assign south_word = pick_work(south_role_q[BANK_DATA], work_rd);
  assign ahead_word_in = pick_work(ahead_role_q[BANK_DATA], work_rd);
  assign grad_word_in = grad_role_q[BANK_DATA] ? grad_rd[NB +: NB] : grad_rd[0 +: NB];

  ofr_clock_gate u_sweep_gate (
    .clk(clk),
    .en(sweep_load_q),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(sweep_clk)
  );

  ofr_clock_gate u_south_gate (
    .clk(clk),
    .en(south_load_q),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(south_clk)
  );

  ofr_clock_gate u_anchor_gate (
    .clk(clk),
    .en(anchor_load_q),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(anchor_clk)
  );

  ofr_clock_gate u_edge_gate (
    .clk(clk),
    .en(edge_load_q),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(edge_clk)
  );

  ofr_clock_gate u_pair_gate (
    .clk(clk),
    .en(pair_load_q),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(pair_clk)
  );

  // the side window holds the west neighbour of slot s at s and the east one at s + 1
  always_ff @(posedge sweep_clk) begin
    for (int s = 0; s < 8; s++) begin
      north_q[28*s +: 28] <= {north_word[32*s+28 +: 4], north_word[32*s +: 24]};
      ahead_q[28*s +: 28] <= {ahead_word_in[32*s+24 +: 4], ahead_word_in[32*s +: 24]};
    end
    if (side_odd_q) begin
      side_q[0 +: 8*28] <= ahead_q;
      side_q[8*28 +: 28] <= side_last_q ? 28'd0 : {ahead_word_in[24 +: 4], ahead_word_in[0 +: 24]};
    end else begin
      side_q[0 +: 28] <= side_first_q ? 28'd0 : side_q[8*28 +: 28];
      side_q[28 +: 8*28] <= ahead_q;
    end
  end

  always_ff @(posedge south_clk) begin
    for (int s = 0; s < 8; s++)
      south_q[24*s +: 24] <= south_word[32*s +: 24];
  end

  always_ff @(posedge anchor_clk) begin
    anchor_q <= pick_anch(anchor_role_q[BANK_DATA], anch_rd);
  end

  // edge pass flags of the word about to be presented
  logic [7:0] flag_capture;
  logic [7:0] flag_capture_data_q;

  assign flag_capture = {nonzero_weights(pick_anch(flag_black_role_q[BANK_DATA], anch_rd)),
                         nonzero_weights(pick_anch(flag_red_role_q[BANK_DATA], anch_rd))};

  always_ff @(posedge edge_clk) begin
    grad_q <= grad_word_in;
    own_flags_q <= own_flag_row_q[8*flag_index_q +: 8];
    east_flags_q <= east_flag_row_q[8*flag_index_q +: 8];
    south_flags_q <= south_flag_row_q[8*flag_index_q +: 8];
  end

  always_ff @(posedge pair_clk) begin
    pair_q <= {grad_word_in, grad_q};
  end

  // data-weight flags of the row two below, captured from the anchor banks and then stored
  logic capture_clk;

  ofr_clock_gate u_capture_gate (
    .clk(clk),
    .en(flag_valid_q[BANK_DATA]),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    flag_capture_data_q <= flag_capture;
  end

  for (genvar r = 0; r < 3; r++) begin : flag_store
    logic        store_clk;
    logic [31:0] red_q;
    logic [31:0] black_q;

    ofr_clock_gate u_store_gate (
      .clk(clk),
      .en(flag_write_q[r]),
      .rst_n(core_rst_n),
      .test_en(test_en),
      .gclk(store_clk)
    );

    always_ff @(posedge store_clk) begin
      for (int j = 0; j < 8; j++) begin
        if (flag_word_q[j]) begin
          red_q[4*j +: 4] <= flag_capture_data_q[3:0];
          black_q[4*j +: 4] <= flag_capture_data_q[7:4];
        end
      end
    end

    assign flag_rows[r][0] = red_q;
    assign flag_rows[r][1] = black_q;
  end

  // The row index is two bits wide but stops at 2. A fourth row of zeros keeps every read in range.
  assign flag_rows[3][0] = '0;
  assign flag_rows[3][1] = '0;

  // slot controls, copied in each lane for its groups of inputs
  // An entry of the other kind, left in the pipeline by a phase change, is passed over.
  logic [LANES-1:0]            sor_valid_q;
  logic [SOR_SELECT_BITS-1:0]  sor_cycle_q [LANES][4];
  logic [LANES-1:0]            edge_valid_q;
  logic [EDGE_SELECT_BITS-1:0] edge_cycle_q [LANES][3];
  logic [1:0]                  edge_odd_q [LANES];
  logic [LANES-1:0]            edge_last_q;
  logic [LANES-1:0]            edge_below_q;
  logic                        sor_valid_d;
  logic [SOR_SELECT_BITS-1:0]  sor_cycle_d;
  logic                        edge_valid_d;
  logic [EDGE_SELECT_BITS-1:0] edge_cycle_d;
  logic                        edge_odd_d;
  logic                        edge_last_d;
  logic                        edge_below_d;

  always_comb begin
    sor_valid_d = 1'b0;
    sor_cycle_d = '0;
    for (int m = 0; m < PERIOD; m++) begin
      if (front[SOR_PRESENT+m].start && !front[SOR_PRESENT+m].edge_pass) begin
        sor_valid_d = front[SOR_PRESENT+m].active;
        sor_cycle_d = SOR_SELECT_BITS'(m);
      end
    end
    edge_valid_d = 1'b0;
    edge_cycle_d = '0;
    edge_odd_d = 1'b0;
    edge_last_d = 1'b0;
    edge_below_d = 1'b0;
    for (int m = 0; m < STEP; m++) begin
      if (front[EDGE_PRESENT+m].start && front[EDGE_PRESENT+m].edge_pass) begin
        edge_valid_d = front[EDGE_PRESENT+m].active;
        edge_cycle_d = EDGE_SELECT_BITS'(m);
        edge_odd_d = front[EDGE_PRESENT+m].word[0];
        edge_last_d = front[EDGE_PRESENT+m].word[2:1] == 2'd3;
        edge_below_d = front[EDGE_PRESENT+m].row[5:0] != 6'd63;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sor_valid_q <= '0;
      edge_valid_q <= '0;
    end else begin
      sor_valid_q <= {LANES{sor_valid_d}};
      edge_valid_q <= {LANES{edge_valid_d}};
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int copy = 0; copy < 4; copy++)
        sor_cycle_q[l][copy] <= sor_cycle_d;
      for (int copy = 0; copy < 3; copy++)
        edge_cycle_q[l][copy] <= edge_cycle_d;
      edge_odd_q[l] <= {2{edge_odd_d}};
      edge_last_q[l] <= edge_last_d;
      edge_below_q[l] <= edge_below_d;
    end
  end

  assign sor_valid = sor_valid_q;
  assign edge_valid = edge_valid_q;

  // lane inputs: slot l + LANES * n of the word
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      sor_f[24*l +: 24] = '0;
      sor_anchor[24*l +: 24] = '0;
      sor_wd[8*l +: 8] = '0;
      sor_nbr[96*l +: 96] = '0;
      sor_w[16*l +: 16] = '0;
      for (int m = 0; m < PERIOD; m++) begin
        if (sor_cycle_q[l][0] == SOR_SELECT_BITS'(m)) begin
          sor_f[24*l +: 24] = history[0][32*(l+LANES*m) +: 24];
          sor_w[16*l+4 +: 4] = history[0][32*(l+LANES*m) + 28 +: 4];
          sor_w[16*l+12 +: 4] = history[0][32*(l+LANES*m) + 24 +: 4];
        end
        if (sor_cycle_q[l][1] == SOR_SELECT_BITS'(m)) begin
          sor_anchor[24*l +: 24] = anchor_q[32*((l+LANES*m) % 4) +: 24];
          sor_wd[8*l +: 8] = anchor_q[32*((l+LANES*m) % 4) + 24 +: 8];
        end
        if (sor_cycle_q[l][2] == SOR_SELECT_BITS'(m)) begin
          sor_nbr[96*l +: 24] = north_q[28*(l+LANES*m) +: 24];
          sor_nbr[96*l+24 +: 24] = south_q[24*(l+LANES*m) +: 24];
          sor_w[16*l +: 4] = north_q[28*(l+LANES*m) + 24 +: 4];
        end
        if (sor_cycle_q[l][3] == SOR_SELECT_BITS'(m)) begin
          sor_nbr[96*l+48 +: 24] = side_q[28*(l+LANES*m) +: 24];
          sor_nbr[96*l+72 +: 24] = side_q[28*(l+LANES*m+1) +: 24];
          sor_w[16*l+8 +: 4] = side_q[28*(l+LANES*m) + 24 +: 4];
        end
      end
    end
  end

  // The edge pass word is history entry 1, the next word entry 0 and the one before entry 2. Only the
  // zero test of a data weight matters here, so the flags reach the lanes as weights of 0 and 1.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      edge_f[48*l +: 48] = '0;
      edge_east[48*l +: 48] = '0;
      edge_south[48*l +: 48] = '0;
      edge_wd[16*l +: 16] = '0;
      edge_wd_east[16*l +: 16] = '0;
      edge_wd_south[16*l +: 16] = '0;
      edge_grad[32*l +: 32] = '0;
      edge_has_east[2*l +: 2] = '0;
      edge_has_south[2*l +: 2] = '0;
      for (int m = 0; m < STEP; m++) begin
        for (int j = 0; j < EDGE_PIXELS; j++) begin
          if (edge_cycle_q[l][0] == EDGE_SELECT_BITS'(m)) begin
            edge_f[48*l+24*j +: 24] = history[1][32*(l+LANES*(2*m+j)) +: 24];
            if (!edge_odd_q[l][0])
              edge_east[48*l+24*j +: 24] = history[0][32*(l+LANES*(2*m+j)) +: 24];
            else if (l + LANES*(2*m+j) == 7)
              edge_east[48*l+24*j +: 24] = history[0][0 +: 24];
            else
              edge_east[48*l+24*j +: 24] = history[2][32*((l+LANES*(2*m+j)+1) % 8) +: 24];
          end
          if (edge_cycle_q[l][1] == EDGE_SELECT_BITS'(m)) begin
            edge_south[48*l+24*j +: 24] = south_q[24*(l+LANES*(2*m+j)) +: 24];
            edge_wd[16*l+8*j +: 8] = {7'd0, own_flags_q[l+LANES*(2*m+j)]};
            edge_wd_east[16*l+8*j +: 8] = {7'd0, east_flags_q[l+LANES*(2*m+j)]};
            edge_wd_south[16*l+8*j +: 8] = {7'd0, south_flags_q[l+LANES*(2*m+j)]};
          end
          if (edge_cycle_q[l][2] == EDGE_SELECT_BITS'(m)) begin
            if (edge_odd_q[l][1])
              edge_grad[32*l+16*j +: 16] = pair_q[NB*((l+LANES*(2*m+j)) / 4) + 16*((2*(l+LANES*(2*m+j))+1) % 8) +: 16];
            else
              edge_grad[32*l+16*j +: 16] = pair_q[NB*((l+LANES*(2*m+j)) / 4) + 16*((2*(l+LANES*(2*m+j))) % 8) +: 16];
            edge_has_east[2*l+j] = !(edge_odd_q[l][1] && edge_last_q[l] && (l + LANES*(2*m+j) == 7));
            edge_has_south[2*l+j] = edge_below_q[l];
          end
        end
      end
    end
  end

  // write-back enables, one cycle ahead of the lane results
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pack_flow_q <= '0;
      pack_weight_q <= '0;
    end else begin
      for (int b = 0; b < WORK_BANKS; b++) begin
        for (int g = 0; g < GROUPS; g++) begin
          pack_flow_q[b][g] <= (target[SOR_OUTPUT+g].valid && !target[SOR_OUTPUT+g].edge_pass
                                && target[SOR_OUTPUT+g].bank == 3'(b))
                               || (target[EDGE_OUTPUT].valid && target[EDGE_OUTPUT].edge_pass
                                   && target[EDGE_OUTPUT].bank == 3'(b));
          pack_weight_q[b][g] <= (target[SOR_OUTPUT].valid && !target[SOR_OUTPUT].edge_pass
                                  && target[SOR_OUTPUT].bank == 3'(b))
                                 || (target[EDGE_OUTPUT+g/2].valid && target[EDGE_OUTPUT+g/2].edge_pass
                                     && target[EDGE_OUTPUT+g/2].bank == 3'(b));
        end
      end
    end
  end

  // checks
  // The taps assume the client read latency.
  initial begin
    assert (SOR_WRITE_LATENCY <= MAX_LANE_LATENCY && EDGE_WRITE_LATENCY <= MAX_LANE_LATENCY)
      else $error("lane latency %0d/%0d over %0d", SOR_WRITE_LATENCY, EDGE_WRITE_LATENCY, MAX_LANE_LATENCY);
    assert (READ_LATENCY == 3)
      else $error("read latency %0d, the schedule is built for 3", READ_LATENCY);
  end

  logic [WORK_SOURCES-1:0] work_requests [WORK_BANKS];
  logic [ANCH_SOURCES-1:0] anch_requests [ANCH_BANKS];
  logic [2:0]              work_issued [WORK_BANKS];
  logic [3:0]              anch_issued [ANCH_BANKS];
  logic [1:0]              grad_issued [GRAD_BANKS];
  logic [1:0]              back_issued [BACK_BANKS];
  logic                    sor_expected;
  logic                    edge_expected;

  always_comb begin
    for (int b = 0; b < WORK_BANKS; b++) begin
      for (int source = 0; source < WORK_SOURCES; source++)
        work_requests[b][source] = work_source_hit_q[source][b];
      work_issued[b] = {engine_work_ce_q[b], fin_work_ce[b], drn_work_ce[b]};
    end
    for (int b = 0; b < ANCH_BANKS; b++) begin
      for (int source = 0; source < ANCH_SOURCES; source++)
        anch_requests[b][source] = anch_source_hit_q[source][b];
      anch_issued[b] = {engine_anch_ce_q[b], fin_anch_ce[b], chk_anch_ce[b], drn_anch_ce[b]};
    end
    for (int b = 0; b < GRAD_BANKS; b++)
      grad_issued[b] = {engine_grad_ce_q[b], gin_grad_ce[b]};
    for (int b = 0; b < BACK_BANKS; b++)
      back_issued[b] = {fin_back_ce[b], chk_back_ce[b]};
    sor_expected = 1'b0;
    for (int m = 0; m < PERIOD; m++)
      sor_expected = sor_expected || (target[SOR_OUTPUT+1+m].valid && !target[SOR_OUTPUT+1+m].edge_pass);
    edge_expected = 1'b0;
    for (int m = 0; m < STEP; m++)
      edge_expected = edge_expected || (target[EDGE_OUTPUT+1+m].valid && target[EDGE_OUTPUT+1+m].edge_pass);
  end

  // The checks stay off until the reset port has been low at a clock edge, because the start state is
  // undefined and the synchronised reset is itself random before then. The flag has an initial value, which
  // only the checks see.
  logic reset_seen;
  logic check_enable;

  initial reset_seen = 1'b0;

  always @(posedge clk)
    if (!reset_port_n)
      reset_seen <= 1'b1;

  assign check_enable = reset_seen && reset_port_n && core_rst_n;

  // one access per bank and cycle, for the engine sources and for all requests at the owner mux
  always_ff @(posedge clk) begin
    if (check_enable) begin
      for (int b = 0; b < WORK_BANKS; b++) begin
        assert ($countones(work_requests[b]) <= 1)
          else $error("work bank %0d: %b requests in one cycle", b, work_requests[b]);
        assert ($countones(work_issued[b]) <= 1)
          else $error("work bank %0d: %b requests in one cycle", b, work_issued[b]);
        assert (!(fin_work_ce[b] && !load_phase) && !(drn_work_ce[b] && !drain_phase))
          else $error("work bank %0d: request outside the owner's phase %0d", b, phase);
        assert (!(drn_work_ce[b] && drn_work_we[b]))
          else $error("work bank %0d: the drain writes, which the gather does not carry", b);
      end
      for (int b = 0; b < ANCH_BANKS; b++) begin
        assert ($countones(anch_requests[b]) <= 1)
          else $error("anchor bank %0d: %b requests in one cycle", b, anch_requests[b]);
        assert ($countones(anch_issued[b]) <= 1)
          else $error("anchor bank %0d: %b requests in one cycle", b, anch_issued[b]);
        assert (!(fin_anch_ce[b] && !load_phase) && !(chk_anch_ce[b] && !check_phase)
                && !(drn_anch_ce[b] && !drain_phase))
          else $error("anchor bank %0d: request outside the owner's phase %0d", b, phase);
      end
      for (int b = 0; b < GRAD_BANKS; b++) begin
        assert ($countones(grad_issued[b]) <= 1)
          else $error("gradient bank %0d: %b requests in one cycle", b, grad_issued[b]);
        assert (!(gin_grad_ce[b] && !load_phase))
          else $error("gradient bank %0d: request outside the owner's phase %0d", b, phase);
      end
      for (int b = 0; b < BACK_BANKS; b++) begin
        assert ($countones(back_issued[b]) <= 1)
          else $error("backward bank %0d: %b requests in one cycle", b, back_issued[b]);
        assert (!(fin_back_ce[b] && !load_phase) && !(chk_back_ce[b] && !check_phase))
          else $error("backward bank %0d: request outside the owner's phase %0d", b, phase);
      end
      assert (sor_out_valid == {LANES{sor_expected}} && edge_out_valid == {LANES{edge_expected}})
        else $error("lane results out of step with the schedule");
    end
  end

  // Every engine write is sampled exactly the designed latency after the same word's read. $past is
  // nested so that no single delay is long.
  for (genvar b = 0; b < WORK_BANKS; b++) begin : latency_check
    assert property (@(posedge clk) disable iff (!check_enable)
      (work_ce_q[b] && work_we_q[b] && sor_access_q)
      |-> ($past($past(work_own_q[b], SOR_WRITE_LATENCY / 2), SOR_WRITE_LATENCY - SOR_WRITE_LATENCY / 2)
           && $past($past(work_addr[b*WA +: WA], SOR_WRITE_LATENCY / 2), SOR_WRITE_LATENCY - SOR_WRITE_LATENCY / 2)
              == work_addr[b*WA +: WA]))
      else $error("work bank %0d: half-sweep write not %0d cycles after its read", b, SOR_WRITE_LATENCY);

    assert property (@(posedge clk) disable iff (!check_enable)
      (work_ce_q[b] && work_we_q[b] && edge_access_q)
      |-> ($past($past(work_own_q[b], EDGE_WRITE_LATENCY / 2), EDGE_WRITE_LATENCY - EDGE_WRITE_LATENCY / 2)
           && $past($past(work_addr[b*WA +: WA], EDGE_WRITE_LATENCY / 2), EDGE_WRITE_LATENCY - EDGE_WRITE_LATENCY / 2)
              == work_addr[b*WA +: WA]))
      else $error("work bank %0d: edge pass write not %0d cycles after its read", b, EDGE_WRITE_LATENCY);
  end

endmodule
