module ofr_out
  import ofr_pkg::*;
#(
  parameter int BUFFER_BEATS = 4
) (
  input  logic                                 clk,
  input  logic                                 core_rst_n,
  input  logic                                 test_en,

  input  logic                                 drain_start,
  input  logic [7:0]                           drain_tile,
  output logic                                 drain_done,

  output logic [WORK_BANKS-1:0]                drn_work_ce,
  output logic [WORK_BANKS-1:0]                drn_work_we,
  output logic [WORK_BANKS*WORK_ADDR_BITS-1:0] drn_work_addr,
  output logic [WORK_BANKS*WORK_BITS-1:0]      drn_work_wd,
  output logic [ANCH_BANKS-1:0]                drn_anch_ce,
  output logic [ANCH_BANKS-1:0]                drn_anch_we,
  output logic [ANCH_BANKS*WIDE_ADDR_BITS-1:0] drn_anch_addr,
  output logic [ANCH_BANKS*WIDE_BITS-1:0]      drn_anch_wd,
  input  logic [WORK_BANKS*WORK_BITS-1:0]      work_rd,
  input  logic [ANCH_BANKS*WIDE_BITS-1:0]      anch_rd,

  output logic [255:0]                         m_out_tdata,
  output logic                                 m_out_tvalid,
  output logic                                 m_out_tlast,
  output logic [8:0]                           m_out_tuser,
  input  logic                                 m_out_tready
);

  localparam int POINTER_BITS = BUFFER_BEATS > 1 ? $clog2(BUFFER_BEATS) : 1;
  localparam int COUNT_BITS = $clog2(BUFFER_BEATS + 1) + 1;
  localparam logic [5:0] FIRST_ROW = 6'd4;
  localparam logic [5:0] LAST_ROW = 6'd59;

  typedef struct packed {
    logic       valid;
    logic [2:0] slot;
    logic [1:0] row;
    logic       first;
    logic       last;
  } tag_t;

  typedef struct packed {
    logic valid;
    logic beat;
    logic first;
    logic last;
  } arrival_t;

  logic       active_q;
  logic       reading_q;
  logic [7:0] tile_q;
  logic [5:0] row_q;
  logic [2:0] slot_q;
  tag_t       stage1;
  tag_t       stage2;
  arrival_t   stage3;
  logic       issue;
  logic       issue_beat;

  // buffer bookkeeping
  // the pin stage takes a beat only into an empty slot, and the buffer learns of it a cycle later from
  // take_q, so the count and read pointer are corrected by the pending pop
  logic                    ready_q;
  logic                    take_q;
  logic                    pop_pending;
  logic [COUNT_BITS-1:0]   count_q;
  logic [COUNT_BITS-1:0]   count;
  logic                    buffered;
  logic [COUNT_BITS-1:0]   reserved_q;
  logic                    room;
  logic [POINTER_BITS-1:0] read_q;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_q;
  logic [POINTER_BITS-1:0] write_next;
  logic                    push;
  logic                    available;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer, input logic step);
    if (!step)
      return pointer;
    if (int'(pointer) == BUFFER_BEATS - 1)
      return '0;
    return pointer + 1'b1;
  endfunction

  assign pop_pending = take_q;
  assign count = count_q - COUNT_BITS'(pop_pending);
  assign buffered = count_q > COUNT_BITS'(1) || (count_q == COUNT_BITS'(1) && !pop_pending);
  assign read_pointer = advance(read_q, pop_pending);
  assign write_next = advance(write_q, push);
  assign push = stage3.beat;
  assign available = buffered || push;

  // every beat read and not yet popped holds a place, in case tready stays low from now on
  logic                    below_q;
  logic                    full_q;
  logic [COUNT_BITS-1:0]   reserved_next;

  assign reserved_next = reserved_q - COUNT_BITS'(pop_pending) + COUNT_BITS'(issue_beat);
  assign room = below_q || (full_q && pop_pending);
  assign issue = reading_q && (slot_q == 3'd0 || room);
  assign issue_beat = issue && slot_q != 3'd0;

  // row walk, eight read slots a row
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      active_q <= 1'b0;
      reading_q <= 1'b0;
      row_q <= FIRST_ROW;
      slot_q <= '0;
    end else begin
      if (drain_start && !active_q) begin
        active_q <= 1'b1;
        reading_q <= 1'b1;
        row_q <= FIRST_ROW;
        slot_q <= '0;
      end else if (issue) begin
        slot_q <= slot_q + 3'd1;
        if (slot_q == 3'd7) begin
          row_q <= row_q + 6'd1;
          if (row_q == LAST_ROW)
            reading_q <= 1'b0;
        end
      end
      if (drain_done)
        active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      tile_q <= '0;
    else if (drain_start && !active_q)
      tile_q <= drain_tile;
  end

  // read requests
  always_comb begin
    drn_work_ce = '0;
    drn_anch_ce = '0;
    if (issue) begin
      drn_anch_ce[row_q[1:0]] = 1'b1;
      drn_anch_ce[2'(row_q[1:0] + 2'd1)] = 1'b1;
      if (!slot_q[0]) begin
        drn_work_ce[{1'b0, row_q[1:0]}] = 1'b1;
        drn_work_ce[{1'b1, row_q[1:0]}] = 1'b1;
      end
    end
    for (int b = 0; b < WORK_BANKS; b++)
      drn_work_addr[WORK_ADDR_BITS*b +: WORK_ADDR_BITS] = {row_q[5:2], slot_q[2:1]};
    for (int b = 0; b < ANCH_BANKS; b++)
      drn_anch_addr[WIDE_ADDR_BITS*b +: WIDE_ADDR_BITS] = {row_q[5:2], 2'(b) != row_q[1:0], slot_q};
  end

  assign drn_work_we = '0;
  assign drn_work_wd = '0;
  assign drn_anch_we = '0;
  assign drn_anch_wd = '0;

  // read latency
  tag_t issued;

  always_comb begin
    issued.valid = issue;
    issued.slot = slot_q;
    issued.row = row_q[1:0];
    issued.first = row_q == FIRST_ROW && slot_q == 3'd1;
    issued.last = row_q == LAST_ROW && slot_q == 3'd7;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
    end else begin
      stage1 <= issued;
      stage2 <= stage1;
      stage3.valid <= stage2.valid;
      stage3.beat <= stage2.valid && stage2.slot != 3'd0;
      stage3.first <= stage2.first;
      stage3.last <= stage2.last;
    end
  end

  // bank selects for the returning slot, decoded a cycle ahead
  // even output pixels have the colour row mod 2, whose anchor words always sit in an even bank
  logic                  stage2_odd;
  logic [WORK_BANKS-1:0] even_middle_q;
  logic [WORK_BANKS-1:0] odd_middle_q;
  logic [WORK_BANKS-1:0] even_edge_q;
  logic [WORK_BANKS-1:0] odd_edge_q;
  logic [ANCH_BANKS-1:0] even_anchor_q;
  logic [ANCH_BANKS-1:0] odd_anchor_q;
  logic                  hold_select_q;

  assign stage2_odd = stage2.row[0];

  always_ff @(posedge clk) begin
    for (int k = 0; k < WORK_BANKS; k++) begin
      even_middle_q[k] <= k == int'({stage2_odd, stage2.row}) && stage2.slot[0];
      odd_middle_q[k] <= k == int'({~stage2_odd, stage2.row}) && stage2.slot[0];
      even_edge_q[k] <= k == int'({stage2_odd, stage2.row}) && !stage2.slot[0];
      odd_edge_q[k] <= k == int'({~stage2_odd, stage2.row}) && !stage2.slot[0];
    end
    for (int k = 0; k < ANCH_BANKS; k++) begin
      even_anchor_q[k] <= k == int'(2'(stage2.row + {1'b0, stage2_odd}));
      odd_anchor_q[k] <= k == int'(2'(stage2.row + {1'b0, ~stage2_odd}));
    end
    hold_select_q <= !stage2.slot[0];
  end

  // selected slots of the returned words
  function automatic logic [23:0] work_slot(input logic [WORK_BANKS-1:0] select, input int slot);
    logic [23:0] flow;
    flow = '0;
    for (int k = 0; k < WORK_BANKS; k++)
      flow = flow | ({24{select[k]}} & work_rd[WORK_BITS*k + 32*slot +: 24]);
    return flow;
  endfunction

  function automatic logic [7:0] anchor_weight(input logic [ANCH_BANKS-1:0] select, input int slot);
    logic [7:0] weight;
    weight = '0;
    for (int k = 0; k < ANCH_BANKS; k++)
      weight = weight | ({8{select[k]}} & anch_rd[WIDE_BITS*k + 32*slot + 24 +: 8]);
    return weight;
  endfunction

  // tails kept for the next beat
  logic        work_hold_en_q;
  logic        anchor_hold_clk;
  logic        work_hold_clk;
  logic [31:0] anchor_hold;
  logic [95:0] work_hold;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      work_hold_en_q <= 1'b0;
    else
      work_hold_en_q <= stage2.valid && !stage2.slot[0];
  end

  ofr_clock_gate u_anchor_hold_gate (
    .clk(clk),
    .en(stage3.valid),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(anchor_hold_clk)
  );

  ofr_clock_gate u_work_hold_gate (
    .clk(clk),
    .en(work_hold_en_q),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(work_hold_clk)
  );

  always_ff @(posedge anchor_hold_clk) begin
    anchor_hold[7:0] <= anchor_weight(even_anchor_q, 2);
    anchor_hold[15:8] <= anchor_weight(even_anchor_q, 3);
    anchor_hold[23:16] <= anchor_weight(odd_anchor_q, 2);
    anchor_hold[31:24] <= anchor_weight(odd_anchor_q, 3);
  end

  always_ff @(posedge work_hold_clk) begin
    work_hold[23:0] <= work_slot(even_edge_q, 6);
    work_hold[47:24] <= work_slot(even_edge_q, 7);
    work_hold[71:48] <= work_slot(odd_edge_q, 6);
    work_hold[95:72] <= work_slot(odd_edge_q, 7);
  end

  // beat assembly, beat = slot - 1
  logic [255:0] formed;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (j % 2 == 0) begin
        formed[32*j +: 24] = work_slot(even_middle_q, 2 + j/2);
        if (j < 4)
          formed[32*j +: 24] = formed[32*j +: 24] | ({24{hold_select_q}} & work_hold[24*(j/2) +: 24]);
        else
          formed[32*j +: 24] = formed[32*j +: 24] | work_slot(even_edge_q, (j-4)/2);
        formed[32*j + 24 +: 8] = j < 4 ? anchor_hold[8*(j/2) +: 8] : anchor_weight(even_anchor_q, (j-4)/2);
      end else begin
        formed[32*j +: 24] = work_slot(odd_middle_q, 2 + j/2);
        if (j < 4)
          formed[32*j +: 24] = formed[32*j +: 24] | ({24{hold_select_q}} & work_hold[48 + 24*(j/2) +: 24]);
        else
          formed[32*j +: 24] = formed[32*j +: 24] | work_slot(odd_edge_q, (j-4)/2);
        formed[32*j + 24 +: 8] = j < 4 ? anchor_hold[16 + 8*(j/2) +: 8] : anchor_weight(odd_anchor_q, (j-4)/2);
      end
    end
  end

  // beat buffer
  logic [BUFFER_BEATS-1:0] entry_en_q;
  logic [BUFFER_BEATS-1:0] entry_clk;
  logic [257:0]            entry [BUFFER_BEATS];
  logic [BUFFER_BEATS-1:0] head_q;
  logic [BUFFER_BEATS-1:0] after_head_q;
  logic [BUFFER_BEATS-1:0] entry_select;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      entry_en_q <= '0;
    end else begin
      for (int k = 0; k < BUFFER_BEATS; k++)
        entry_en_q[k] <= stage2.valid && stage2.slot != 3'd0 && int'(write_next) == k;
    end
  end

  for (genvar k = 0; k < BUFFER_BEATS; k++) begin : g_entry
    logic [257:0] data;

    ofr_clock_gate u_entry_gate (
      .clk(clk),
      .en(entry_en_q[k]),
      .rst_n(core_rst_n),
      .test_en(test_en),
      .gclk(entry_clk[k])
    );

    always_ff @(posedge entry_clk[k])
      data <= {stage3.last, stage3.first, formed};

    assign entry[k] = data;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      count_q <= '0;
      reserved_q <= '0;
      below_q <= 1'b1;
      full_q <= 1'b0;
      read_q <= '0;
      write_q <= '0;
    end else begin
      count_q <= count + COUNT_BITS'(push);
      reserved_q <= reserved_next;
      below_q <= reserved_next < COUNT_BITS'(BUFFER_BEATS);
      full_q <= reserved_next == COUNT_BITS'(BUFFER_BEATS);
      read_q <= read_pointer;
      write_q <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < BUFFER_BEATS; k++) begin
      head_q[k] <= int'(read_pointer) == k;
      after_head_q[k] <= int'(advance(read_pointer, 1'b1)) == k;
    end
  end

  assign entry_select = pop_pending ? after_head_q : head_q;

  // pin stage
  // Two slots take turns at the pins. m_out_tready only moves the slot pointer and clears the slot just
  // sent, and a slot is filled only while it is empty, so the port meets three flops and no gate enable.
  logic [257:0] buffer_head;
  logic [265:0] source;
  logic [1:0]   slot_valid_q;
  logic         front_q;
  logic [1:0]   fill;
  logic         sent;
  logic [1:0]   slot_clk;
  logic [265:0] slot0_data_q;
  logic [265:0] slot1_data_q;
  logic [265:0] presented;

  always_comb begin
    buffer_head = '0;
    for (int k = 0; k < BUFFER_BEATS; k++)
      buffer_head = buffer_head | ({258{entry_select[k]}} & entry[k]);
  end

  assign source = {tile_q, buffered ? buffer_head : {stage3.last, stage3.first, formed}};

  // the slot at the pins first, the other one behind it
  always_comb begin
    fill = '0;
    if (active_q && available) begin
      if (!slot_valid_q[front_q])
        fill[front_q] = 1'b1;
      else if (!slot_valid_q[!front_q])
        fill[!front_q] = 1'b1;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_slot
    ofr_clock_gate u_slot_gate (
      .clk(clk),
      .en(fill[k]),
      .rst_n(core_rst_n),
      .test_en(test_en),
      .gclk(slot_clk[k])
    );
  end

  always_ff @(posedge slot_clk[0])
    slot0_data_q <= source;

  always_ff @(posedge slot_clk[1])
    slot1_data_q <= source;

  // The slot select is kept in copies that each drive 30 bits, so the path from it to the pins needs
  // no buffer tree. Every copy follows front_q.
  localparam int SELECT_WIDTH = 30;
  localparam int SELECT_COPIES = (266 + SELECT_WIDTH - 1) / SELECT_WIDTH;

  logic [SELECT_COPIES-1:0] select_q;

  always_comb begin
    for (int i = 0; i < 266; i++)
      presented[i] = select_q[i / SELECT_WIDTH] ? slot1_data_q[i] : slot0_data_q[i];
  end

  assign m_out_tvalid = slot_valid_q[front_q] & core_rst_n;
  assign m_out_tdata = presented[255:0];
  assign m_out_tlast = presented[257];
  assign m_out_tuser = {presented[265:258], presented[256]};
  assign sent = m_out_tvalid & m_out_tready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_valid_q <= '0;
      front_q <= 1'b0;
      select_q <= '0;
      take_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++)
        slot_valid_q[k] <= fill[k] | (slot_valid_q[k] & !(sent && int'(front_q) == k));
      front_q <= front_q ^ sent;
      select_q <= select_q ^ {SELECT_COPIES{sent}};
      take_q <= |fill;
      ready_q <= m_out_tready;
    end
  end

  // done once the last beat has left the pin
  logic last_offered_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      last_offered_q <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      last_offered_q <= active_q & m_out_tvalid & m_out_tlast;
      drain_done <= last_offered_q & ready_q;
    end
  end

endmodule
