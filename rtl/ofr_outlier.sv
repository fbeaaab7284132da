module ofr_outlier
  import ofr_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    core_rst_n,
  input  logic                                    test_en,

  output logic [ANCH_BANKS-1:0]                   chk_anch_ce,
  output logic [ANCH_BANKS-1:0]                   chk_anch_we,
  output logic [ANCH_BANKS*WIDE_ADDR_BITS-1:0]    chk_anch_addr,
  output logic [ANCH_BANKS*WIDE_BITS-1:0]         chk_anch_wd,
  output logic [BACK_BANKS-1:0]                   chk_back_ce,
  output logic [BACK_BANKS-1:0]                   chk_back_we,
  output logic [BACK_BANKS*WIDE_ADDR_BITS-1:0]    chk_back_addr,
  output logic [BACK_BANKS*WIDE_BITS-1:0]         chk_back_wd,
  input  logic [ANCH_BANKS*WIDE_BITS-1:0]         anch_rd,
  input  logic [BACK_BANKS*WIDE_BITS-1:0]         back_rd,

  input  logic                                    check_start,
  output logic                                    check_done,

  input  logic [7:0]                              cfg_alpha,
  input  logic [23:0]                             cfg_beta,
  input  logic [127:0]                            cfg_cost_table
);

  localparam int PIXELS = TILE * TILE;
  localparam int WORDS = PIXELS / 4;
  localparam int BACK_PIXEL_BITS = 24;
  localparam logic [11:0] WINDOW_LIMIT = 12'(8 * (WINDOW - 1));

  // The pixel pipeline has fifteen stages. Stage 3 issues the backward reads and stage 7
  // takes their data, READ_LATENCY + 1 stages later.
  localparam int LAST_STAGE = 15;

  // anchor word n = 16 y + 8 c + b
  function automatic logic [1:0] anchor_bank(input logic [9:0] word);
    return word[5:4] + {1'b0, word[3]};
  endfunction

  function automatic logic [7:0] anchor_address(input logic [9:0] word);
    return {word[9:6], word[3:0]};
  endfunction

  function automatic logic [2:0] modulo_five(input logic [5:0] value);
    return 3'(value % 6'd5);
  endfunction

  // split square: x = 64 h + l, x^2 = {h^2, l^2} + 128 h l
  function automatic logic [24:0] square_outer(input logic signed [12:0] value);
    logic signed [6:0]  high;
    logic        [5:0]  low;
    logic signed [13:0] high_square;
    high = value[12:6];
    low = value[5:0];
    high_square = high * high;
    return {high_square[12:0], 12'(low * low)};
  endfunction

  function automatic logic signed [12:0] square_cross(input logic signed [12:0] value);
    logic signed [6:0] high;
    logic signed [6:0] low;
    high = value[12:6];
    low = {1'b0, value[5:0]};
    return high * low;
  endfunction

  // The weights pass through a signed local because Verilator dropped the zero extension of
  // $signed({1'b0, fraction}) in these functions and read a fraction of 4 to 7 as negative.
  function automatic logic signed [15:0] blend(
    input logic        [2:0]  fraction,
    input logic signed [11:0] near,
    input logic signed [12:0] step
  );
    logic signed [3:0] weight;
    weight = {1'b0, fraction};
    return 16'(near) * 16'sd8 + weight * step;
  endfunction

  function automatic logic signed [17:0] blend_rows(
    input logic        [2:0]  fraction,
    input logic signed [15:0] near,
    input logic signed [16:0] step
  );
    logic signed [3:0] weight;
    weight = {1'b0, fraction};
    return 18'(near) * 18'sd8 + weight * step;
  endfunction

  // local reset
  // The core reset is registered once here before it fans out, because it arrives late on a
  // wide tree. Control state and gates therefore see a reset one cycle after the port does.
  logic local_rst_n;

  always_ff @(posedge clk)
    local_rst_n <= core_rst_n;

  // schedule
  logic        active;
  logic        config_load;
  logic        reading;
  logic [1:0]  read_phase;
  logic [9:0]  read_word;
  logic        read_issue;
  logic [1:0]  write_slot;
  logic [9:0]  write_word;
  logic        write_issue;
  logic        last_write;
  logic [LAST_STAGE:1] stage_valid;

  assign read_issue = reading && read_phase == 2'd0;
  assign write_issue = stage_valid[LAST_STAGE] && write_slot == 2'd3;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      active <= 1'b0;
      config_load <= 1'b0;
      reading <= 1'b0;
      read_phase <= '0;
      read_word <= '0;
      write_slot <= '0;
      write_word <= '0;
      last_write <= 1'b0;
      check_done <= 1'b0;
    end else begin
      config_load <= check_start;
      check_done <= last_write;
      last_write <= 1'b0;

      if (check_start) begin
        active <= 1'b1;
        reading <= 1'b1;
        read_phase <= '0;
        read_word <= '0;
        write_slot <= '0;
        write_word <= '0;
      end else begin
        if (check_done)
          active <= 1'b0;

        if (reading)
          read_phase <= read_phase + 2'd1;

        if (read_issue) begin
          read_word <= read_word + 10'd1;
          if (read_word == 10'(WORDS - 1))
            reading <= 1'b0;
        end

        if (stage_valid[LAST_STAGE])
          write_slot <= write_slot + 2'd1;

        if (write_issue) begin
          write_word <= write_word + 10'd1;
          last_write <= write_word == 10'(WORDS - 1);
        end
      end
    end
  end

  // anchor requests
  // A word is read in the first cycle of its four-cycle period and written back 23 cycles
  // later, in the last cycle of a period, so reads and write-backs never share a cycle.
  logic                       request_clock;
  logic [WIDE_ADDR_BITS-1:0]  anchor_request_address;
  logic [WIDE_BITS-1:0]       collector;

  ofr_clock_gate u_request_gate (
    .clk     (clk),
    .en      (active),
    .rst_n   (local_rst_n),
    .test_en (test_en),
    .gclk    (request_clock)
  );

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      chk_anch_ce <= '0;
      chk_anch_we <= '0;
    end else begin
      chk_anch_ce <= '0;
      chk_anch_we <= '0;
      if (read_issue)
        chk_anch_ce[anchor_bank(read_word)] <= 1'b1;
      if (write_issue) begin
        chk_anch_ce[anchor_bank(write_word)] <= 1'b1;
        chk_anch_we[anchor_bank(write_word)] <= 1'b1;
      end
    end
  end

  always_ff @(posedge request_clock) begin
    if (read_issue)
      anchor_request_address <= anchor_address(read_word);
    else if (write_issue)
      anchor_request_address <= anchor_address(write_word);
  end

  assign chk_anch_addr = {ANCH_BANKS{anchor_request_address}};
  assign chk_anch_wd = {ANCH_BANKS{collector}};

  // anchor read return
  logic [READ_LATENCY:0]      anchor_pending;
  logic [1:0]                 anchor_pending_bank [READ_LATENCY+1];
  logic                       anchor_capture;
  logic [1:0]                 anchor_capture_bank;
  logic                       anchor_clock;
  logic [WIDE_BITS-1:0]       anchor_word;

  assign anchor_capture = anchor_pending[READ_LATENCY];
  assign anchor_capture_bank = anchor_pending_bank[READ_LATENCY];

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      anchor_pending <= '0;
    else
      anchor_pending <= {anchor_pending[READ_LATENCY-1:0], read_issue};
  end

  always_ff @(posedge request_clock) begin
    anchor_pending_bank[0] <= anchor_bank(read_word);
    for (int stage = 1; stage <= READ_LATENCY; stage++)
      anchor_pending_bank[stage] <= anchor_pending_bank[stage-1];
  end

  ofr_clock_gate u_anchor_gate (
    .clk     (clk),
    .en      (anchor_capture),
    .rst_n   (local_rst_n),
    .test_en (test_en),
    .gclk    (anchor_clock)
  );

  always_ff @(posedge anchor_clock)
    anchor_word <= anch_rd[anchor_capture_bank*WIDE_BITS +: WIDE_BITS];

  // configuration copy
  // alpha and beta are held locally so that the threshold stages start from short wires
  logic        config_clock;
  logic [7:0]  alpha;
  logic [23:0] beta;

  ofr_clock_gate u_config_gate (
    .clk     (clk),
    .en      (config_load),
    .rst_n   (local_rst_n),
    .test_en (test_en),
    .gclk    (config_clock)
  );

  always_ff @(posedge config_clock) begin
    alpha <= cfg_alpha;
    beta <= cfg_beta;
  end

  // pixel walk
  logic        pixel_active;
  logic [11:0] pixel;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      pixel_active <= 1'b0;
      pixel <= '0;
    end else if (check_start) begin
      pixel_active <= 1'b0;
      pixel <= '0;
    end else begin
      if (anchor_capture)
        pixel_active <= 1'b1;
      else if (pixel[1:0] == 2'd3)
        pixel_active <= 1'b0;
      if (pixel_active)
        pixel <= pixel + 12'd1;
    end
  end

  // stage valids and clock gates
  logic [LAST_STAGE:1] stage_enable;
  logic [LAST_STAGE:1] stage_clock;

  assign stage_enable = {stage_valid[LAST_STAGE-1:1], pixel_active};

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[LAST_STAGE-1:1], pixel_active};
  end

  for (genvar stage = 1; stage <= LAST_STAGE; stage++) begin : gen_stage_gate
    ofr_clock_gate u_gate (
      .clk     (clk),
      .en      (stage_enable[stage]),
      .rst_n   (local_rst_n),
      .test_en (test_en),
      .gclk    (stage_clock[stage])
    );
  end

  // stage 1: target in window coordinates
  logic [1:0]         slot;
  logic [9:0]         word;
  logic [31:0]        entry;
  logic [12:0]        target_x;
  logic [12:0]        target_y;
  logic [23:0]        flow_1;
  logic [3:0]         cost_index_1;

  assign slot = pixel[1:0];
  assign word = pixel[11:2];
  assign entry = anchor_word[32*slot +: 32];

  // 8 (x + 8) and 8 (y + 8), with x = 8 b + 2 slot + (y + c) mod 2
  always_ff @(posedge stage_clock[1]) begin
    target_x <= {{1{entry[11]}}, entry[11:0]} + {3'b000, word[2:0] + 4'd1, slot, word[4] ^ word[3], 3'b000};
    target_y <= {{1{entry[23]}}, entry[23:12]} + {3'b000, word[9:7] + 4'd1, word[6:4], 3'b000};
    flow_1 <= entry[23:0];
    cost_index_1 <= entry[31:28];
  end

  // stage 2: window test, word and pixel of the left column and top row
  logic               outside_2;
  logic [2:0]         fraction_x_2;
  logic [2:0]         fraction_y_2;
  logic [3:0]         column_word;
  logic [2:0]         column_index_2;
  logic [3:0]         row_block;
  logic [2:0]         row_index;
  logic [23:0]        flow_2;
  logic [3:0]         cost_index_2;

  always_ff @(posedge stage_clock[2]) begin
    outside_2 <= target_x[12] || target_x[11:0] > WINDOW_LIMIT || target_y[12] || target_y[11:0] > WINDOW_LIMIT;
    fraction_x_2 <= target_x[2:0];
    fraction_y_2 <= target_y[2:0];
    column_word <= 4'(target_x[9:3] / 7'd5);
    column_index_2 <= 3'(target_x[9:3] % 7'd5);
    row_block <= 4'(target_y[9:3] / 7'd5);
    row_index <= 3'(target_y[9:3] % 7'd5);
    flow_2 <= flow_1;
    cost_index_2 <= cost_index_1;
  end

  // stage 3: backward requests
  // The words are read at bank offsets 0 (top left), 1 (bottom left), 2 (top right) and
  // 3 (bottom right) from the bank of the top left word, so the four never share a bank.
  logic [2:0]                     base_bank;
  logic                           straddle;
  logic [3:0]                     row_block_below;
  logic [3:0]                     word_read;
  logic [WIDE_ADDR_BITS-1:0]      word_address [4];
  logic [WIDE_ADDR_BITS-1:0]      back_request_address [BACK_BANKS];
  logic [BACK_BANKS-1:0]          back_request;

  assign base_bank = modulo_five({2'b00, row_index} + {1'b0, column_word, 1'b0});
  assign straddle = column_index_2 == 3'd4;
  assign row_block_below = row_index == 3'd4 ? row_block + 4'd1 : row_block;

  assign word_read[0] = !outside_2;
  assign word_read[1] = !outside_2 && fraction_y_2 != 3'd0;
  assign word_read[2] = !outside_2 && fraction_x_2 != 3'd0 && straddle;
  assign word_read[3] = word_read[1] && word_read[2];

  assign word_address[0] = {row_block, column_word};
  assign word_address[1] = {row_block_below, column_word};
  assign word_address[2] = {row_block, column_word + 4'd1};
  assign word_address[3] = {row_block_below, column_word + 4'd1};

  always_comb begin
    for (int bank = 0; bank < BACK_BANKS; bank++) begin
      logic [2:0] offset;
      offset = modulo_five(6'(bank) + 6'd5 - {3'b000, base_bank});
      back_request[bank] = offset != 3'd4 && word_read[offset[1:0]];
      back_request_address[bank] = word_address[offset[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      chk_back_ce <= '0;
    else
      chk_back_ce <= stage_valid[2] ? back_request : '0;
  end

  always_ff @(posedge stage_clock[3]) begin
    for (int bank = 0; bank < BACK_BANKS; bank++)
      chk_back_addr[bank*WIDE_ADDR_BITS +: WIDE_ADDR_BITS] <= back_request_address[bank];
  end

  assign chk_back_we = '0;
  assign chk_back_wd = '0;

  // stages 3 to 5: what the tap selection needs, carried over the read
  typedef struct packed {
    logic        outside;
    logic [2:0]  fraction_x;
    logic [2:0]  fraction_y;
    logic [2:0]  base_bank;
    logic [2:0]  column_index;
    logic [23:0] flow;
    logic [3:0]  cost_index;
  } sample_t;

  sample_t sample [3:5];

  for (genvar stage = 3; stage <= 5; stage++) begin : gen_carry
    sample_t held;

    if (stage == 3) begin : gen_first
      always_ff @(posedge stage_clock[stage])
        held <= '{
          outside:      outside_2,
          fraction_x:   fraction_x_2,
          fraction_y:   fraction_y_2,
          base_bank:    base_bank,
          column_index: column_index_2,
          flow:         flow_2,
          cost_index:   cost_index_2
        };
    end else begin : gen_next
      always_ff @(posedge stage_clock[stage])
        held <= sample[stage-1];
    end

    assign sample[stage] = held;
  end

  // stage 6: tap selects, one-hot over banks and over pixels of a word
  // Taps are 0 top left, 1 top right, 2 bottom left, 3 bottom right. A tap with zero weight
  // was not read, so its bank select stays empty and the tap reads as zero.
  sample_t               select_sample;
  logic                  select_straddle;
  logic [3:0]            select_used;
  logic [BACK_BANKS-1:0] bank_select [4];
  logic [4:0]            pixel_select [2];
  logic [2:0]            fraction_x_6;
  logic [2:0]            fraction_y_6;
  logic                  outside_6;
  logic [23:0]           flow_6;
  logic [3:0]            cost_index_6;

  assign select_sample = sample[5];
  assign select_straddle = select_sample.column_index == 3'd4;
  assign select_used[0] = !select_sample.outside;
  assign select_used[1] = select_used[0] && select_sample.fraction_x != 3'd0;
  assign select_used[2] = select_used[0] && select_sample.fraction_y != 3'd0;
  assign select_used[3] = select_used[1] && select_used[2];

  always_ff @(posedge stage_clock[6]) begin
    for (int index = 0; index < 4; index++) begin
      logic [2:0] offset;
      offset = index[1] ? 3'd1 : 3'd0;
      if (index[0] && select_straddle)
        offset = offset + 3'd2;
      bank_select[index] <= select_used[index] ? 5'(1 << modulo_five({3'b000, select_sample.base_bank} + 6'(offset))) : '0;
    end
    pixel_select[0] <= 5'(1 << select_sample.column_index);
    pixel_select[1] <= select_straddle ? 5'd1 : 5'(2 << select_sample.column_index);
    fraction_x_6 <= select_sample.fraction_x;
    fraction_y_6 <= select_sample.fraction_y;
    outside_6 <= select_sample.outside;
    flow_6 <= select_sample.flow;
    cost_index_6 <= select_sample.cost_index;
  end

  // stage 7: taps straight from the backward read data, a pixel from every bank, then a bank
  logic [23:0] column_pixel [2][BACK_BANKS];
  logic [23:0] tap [4];
  logic [23:0] tap_7 [4];
  logic [2:0]  fraction_x_7;
  logic [2:0]  fraction_y_7;
  logic        outside_7;
  logic [23:0] flow_7;
  logic [3:0]  cost_index_7;

  always_comb begin
    for (int side = 0; side < 2; side++)
      for (int bank = 0; bank < BACK_BANKS; bank++) begin
        column_pixel[side][bank] = '0;
        for (int column = 0; column < 5; column++)
          column_pixel[side][bank] = column_pixel[side][bank]
            | ({24{pixel_select[side][column]}} & back_rd[bank*WIDE_BITS + column*BACK_PIXEL_BITS +: BACK_PIXEL_BITS]);
      end

    for (int index = 0; index < 4; index++) begin
      tap[index] = '0;
      for (int bank = 0; bank < BACK_BANKS; bank++)
        tap[index] = tap[index] | ({24{bank_select[index][bank]}} & column_pixel[index % 2][bank]);
    end
  end

  always_ff @(posedge stage_clock[7]) begin
    tap_7 <= tap;
    fraction_x_7 <= fraction_x_6;
    fraction_y_7 <= fraction_y_6;
    outside_7 <= outside_6;
    flow_7 <= flow_6;
    cost_index_7 <= cost_index_6;
  end

  // stage 8: differences along x
  logic signed [12:0] step_top_u;
  logic signed [12:0] step_top_v;
  logic signed [12:0] step_bottom_u;
  logic signed [12:0] step_bottom_v;
  logic [23:0]        left_top;
  logic [23:0]        left_bottom;
  logic [2:0]         fraction_x_8;
  logic [2:0]         fraction_y_8;
  logic               outside_8;
  logic [23:0]        flow_8;
  logic [3:0]         cost_index_8;

  always_ff @(posedge stage_clock[8]) begin
    step_top_u <= 13'(signed'(tap_7[1][11:0])) - 13'(signed'(tap_7[0][11:0]));
    step_top_v <= 13'(signed'(tap_7[1][23:12])) - 13'(signed'(tap_7[0][23:12]));
    step_bottom_u <= 13'(signed'(tap_7[3][11:0])) - 13'(signed'(tap_7[2][11:0]));
    step_bottom_v <= 13'(signed'(tap_7[3][23:12])) - 13'(signed'(tap_7[2][23:12]));
    left_top <= tap_7[0];
    left_bottom <= tap_7[2];
    fraction_x_8 <= fraction_x_7;
    fraction_y_8 <= fraction_y_7;
    outside_8 <= outside_7;
    flow_8 <= flow_7;
    cost_index_8 <= cost_index_7;
  end

  // stage 9: blend along x, 8 left + fraction (right - left)
  logic signed [15:0] top_u;
  logic signed [15:0] top_v;
  logic signed [15:0] bottom_u;
  logic signed [15:0] bottom_v;
  logic [2:0]         fraction_y_9;
  logic               outside_9;
  logic [23:0]        flow_9;
  logic [3:0]         cost_index_9;

  always_ff @(posedge stage_clock[9]) begin
    top_u <= blend(fraction_x_8, left_top[11:0], step_top_u);
    top_v <= blend(fraction_x_8, left_top[23:12], step_top_v);
    bottom_u <= blend(fraction_x_8, left_bottom[11:0], step_bottom_u);
    bottom_v <= blend(fraction_x_8, left_bottom[23:12], step_bottom_v);
    fraction_y_9 <= fraction_y_8;
    outside_9 <= outside_8;
    flow_9 <= flow_8;
    cost_index_9 <= cost_index_8;
  end

  // stage 10: differences along y
  logic signed [16:0] step_u;
  logic signed [16:0] step_v;
  logic signed [15:0] top_u_10;
  logic signed [15:0] top_v_10;
  logic [2:0]         fraction_y_10;
  logic               outside_10;
  logic [23:0]        flow_10;
  logic [3:0]         cost_index_10;

  always_ff @(posedge stage_clock[10]) begin
    step_u <= 17'(bottom_u) - 17'(top_u);
    step_v <= 17'(bottom_v) - 17'(top_v);
    top_u_10 <= top_u;
    top_v_10 <= top_v;
    fraction_y_10 <= fraction_y_9;
    outside_10 <= outside_9;
    flow_10 <= flow_9;
    cost_index_10 <= cost_index_9;
  end

  // stage 11: blend along y, forward squares begin
  logic signed [17:0] sum_u;
  logic signed [17:0] sum_v;
  logic signed [11:0] back_u;
  logic signed [11:0] back_v;
  logic [24:0]        forward_outer [2];
  logic signed [12:0] forward_cross [2];
  logic               outside_11;
  logic [23:0]        flow_11;
  logic [3:0]         cost_index_11;

  assign sum_u = blend_rows(fraction_y_10, top_u_10, step_u);
  assign sum_v = blend_rows(fraction_y_10, top_v_10, step_v);

  always_ff @(posedge stage_clock[11]) begin
    back_u <= sum_u[17:6];
    back_v <= sum_v[17:6];
    forward_outer[0] <= square_outer(13'(signed'(flow_10[11:0])));
    forward_outer[1] <= square_outer(13'(signed'(flow_10[23:12])));
    forward_cross[0] <= square_cross(13'(signed'(flow_10[11:0])));
    forward_cross[1] <= square_cross(13'(signed'(flow_10[23:12])));
    outside_11 <= outside_10;
    flow_11 <= flow_10;
    cost_index_11 <= cost_index_10;
  end

  // stage 12: round-trip error, backward squares begin
  logic signed [12:0] error_u;
  logic signed [12:0] error_v;
  logic [24:0]        back_outer [2];
  logic signed [12:0] back_cross [2];
  logic [23:0]        forward_energy;
  logic               outside_12;
  logic [23:0]        flow_12;
  logic [3:0]         cost_index_12;

  always_ff @(posedge stage_clock[12]) begin
    error_u <= 13'(signed'(flow_11[11:0])) + 13'(back_u);
    error_v <= 13'(signed'(flow_11[23:12])) + 13'(back_v);
    back_outer[0] <= square_outer(13'(back_u));
    back_outer[1] <= square_outer(13'(back_v));
    back_cross[0] <= square_cross(13'(back_u));
    back_cross[1] <= square_cross(13'(back_v));
    forward_energy <= 24'(26'(forward_outer[0]) + 26'(forward_outer[1])
                          + (26'(forward_cross[0]) << 7) + (26'(forward_cross[1]) << 7));
    outside_12 <= outside_11;
    flow_12 <= flow_11;
    cost_index_12 <= cost_index_11;
  end

  // stage 13: error squares begin, forward plus backward energy
  logic [24:0]        error_outer [2];
  logic signed [12:0] error_cross [2];
  logic [24:0]        flow_energy;
  logic               outside_13;
  logic [23:0]        flow_13;
  logic [3:0]         cost_index_13;

  always_ff @(posedge stage_clock[13]) begin
    error_outer[0] <= square_outer(error_u);
    error_outer[1] <= square_outer(error_v);
    error_cross[0] <= square_cross(error_u);
    error_cross[1] <= square_cross(error_v);
    flow_energy <= 25'(26'(forward_energy) + 26'(back_outer[0]) + 26'(back_outer[1])
                       + (26'(back_cross[0]) << 7) + (26'(back_cross[1]) << 7));
    outside_13 <= outside_12;
    flow_13 <= flow_12;
    cost_index_13 <= cost_index_12;
  end

  // stage 14: error energy less beta, alpha product in 2-bit slices
  logic signed [26:0] excess_14;
  logic [26:0]        alpha_slice [4];
  logic               outside_14;
  logic [23:0]        flow_14;
  logic [3:0]         cost_index_14;

  always_ff @(posedge stage_clock[14]) begin
    excess_14 <= 27'(error_outer[0]) + 27'(error_outer[1])
                 + (27'(error_cross[0]) << 7) + (27'(error_cross[1]) << 7) - 27'(beta);
    for (int slice = 0; slice < 4; slice++)
      alpha_slice[slice] <= 27'(alpha[2*slice +: 2]) * 27'(flow_energy);
    outside_14 <= outside_13;
    flow_14 <= flow_13;
    cost_index_14 <= cost_index_13;
  end

  // stage 15: alpha product, cost weight
  logic signed [26:0] excess_15;
  logic [32:0]        bound;
  logic [7:0]         cost_weight;
  logic               outside_15;
  logic [23:0]        flow_15;

  always_ff @(posedge stage_clock[15]) begin
    excess_15 <= excess_14;
    bound <= 33'(alpha_slice[0]) + (33'(alpha_slice[1]) << 2)
             + (33'(alpha_slice[2]) << 4) + (33'(alpha_slice[3]) << 6);
    cost_weight <= cfg_cost_table[8*cost_index_14 +: 8];
    outside_15 <= outside_14;
    flow_15 <= flow_14;
  end

  // rejection test and write-back word
  // 256 e2 > alpha (f2 + b2) + 256 beta is tested as 256 (e2 - beta) > alpha (f2 + b2).
  logic signed [35:0] slack;
  logic               rejected;
  logic [7:0]         data_weight;
  logic               collector_clock;

  assign slack = 36'(bound) - (36'(excess_15) <<< 8);
  assign rejected = slack[35];
  assign data_weight = outside_15 || rejected ? 8'd0 : cost_weight;

  ofr_clock_gate u_collector_gate (
    .clk     (clk),
    .en      (stage_valid[LAST_STAGE]),
    .rst_n   (local_rst_n),
    .test_en (test_en),
    .gclk    (collector_clock)
  );

  always_ff @(posedge collector_clock)
    collector <= {data_weight, flow_15, collector[WIDE_BITS-1:32]};

endmodule
