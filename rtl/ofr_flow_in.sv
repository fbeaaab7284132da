module ofr_flow_in
  import ofr_pkg::*;
(
  input  logic                                clk,
  input  logic                                core_rst_n,
  input  logic                                test_en,

  input  logic [255:0]                        s_flow_tdata,
  input  logic                                s_flow_tvalid,
  input  logic                                s_flow_tlast,
  input  logic [8:0]                          s_flow_tuser,
  output logic                                s_flow_tready,

  input  logic                                seek,
  input  logic                                head_drop,
  input  logic                                load_go,
  input  logic                                abort,
  output logic                                head_valid,
  output logic [7:0]                          head_tile,
  output logic                                done,
  output logic                                frame_err,
  output logic                                wake,

  output logic [WORK_BANKS-1:0]               fin_work_ce,
  output logic [WORK_BANKS-1:0]               fin_work_we,
  output logic [WORK_BANKS*WORK_ADDR_BITS-1:0] fin_work_addr,
  output logic [WORK_BANKS*WORK_BITS-1:0]     fin_work_wd,
  output logic [ANCH_BANKS-1:0]               fin_anch_ce,
  output logic [ANCH_BANKS-1:0]               fin_anch_we,
  output logic [ANCH_BANKS*WIDE_ADDR_BITS-1:0] fin_anch_addr,
  output logic [ANCH_BANKS*WIDE_BITS-1:0]     fin_anch_wd,
  output logic [BACK_BANKS-1:0]               fin_back_ce,
  output logic [BACK_BANKS-1:0]               fin_back_we,
  output logic [BACK_BANKS*WIDE_ADDR_BITS-1:0] fin_back_addr,
  output logic [BACK_BANKS*WIDE_BITS-1:0]     fin_back_wd
);

  typedef enum logic [1:0] {
    SEEKING = 2'd0,
    HOLDING = 2'd1,
    LOADING = 2'd2
  } state_t;

  state_t       state;
  state_t       state_next;
  logic [10:0]  beat;
  logic [10:0]  beat_next;

  // pin and skid registers
  logic         ready_q;
  logic         pin_clk;
  logic         pin_valid;
  logic [255:0] pin_data;
  logic         pin_last;
  logic [8:0]   pin_user;
  logic         skid_valid;
  // a copy of skid_valid that drives only the wide data mux, to keep that load off the framing path
  logic         skid_select;
  logic [255:0] skid_data;
  logic         skid_last;
  logic [8:0]   skid_user;

  ofr_clock_gate u_pin_gate (
    .clk(clk),
    .en(ready_q),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(pin_clk)
  );

  // the skid stage shares the pin gate and copies the pin stage on each of its edges. ready_q is high only
  // while the skid stage is empty, so a beat left in the pin stage moves there instead of being overwritten
  always_ff @(posedge pin_clk) begin
    pin_data <= s_flow_tdata;
    pin_last <= s_flow_tlast;
    pin_user <= s_flow_tuser;
    skid_data <= pin_data;
    skid_last <= pin_last;
    skid_user <= pin_user;
  end

  assign s_flow_tready = ready_q & core_rst_n;

  // oldest beat held
  logic         front_valid;
  logic [255:0] front_data;
  logic         front_last;
  logic         front_sof;
  logic [7:0]   front_tile;
  logic         front_match;

  assign front_valid = skid_valid | pin_valid;
  assign front_data = skid_select ? skid_data : pin_data;
  assign front_last = skid_valid ? skid_last : pin_last;
  assign front_sof = skid_valid ? skid_user[0] : pin_user[0];
  assign front_tile = skid_valid ? skid_user[8:1] : pin_user[8:1];
  assign front_match = skid_valid ? skid_user[8:1] == head_tile : pin_user[8:1] == head_tile;

  // framing
  logic take;
  logic write;
  logic error;
  logic last_beat;
  logic second_last;

  assign second_last = beat == 11'(FLOW_BEATS - 2);

  always_comb begin
    state_next = state;
    take = 1'b0;
    write = 1'b0;
    error = 1'b0;

    case (state)
      SEEKING: begin
        if (seek && front_valid) begin
          if (front_sof)
            state_next = HOLDING;
          else
            take = 1'b1;
        end
      end

      // the held head stays through an abort, because it may be the beat that ended the previous tile early
      HOLDING: begin
        if (head_drop) begin
          take = 1'b1;
          state_next = SEEKING;
        end else if (load_go) begin
          take = 1'b1;
          if (front_last) begin
            error = 1'b1;
            state_next = SEEKING;
          end else begin
            write = 1'b1;
            state_next = LOADING;
          end
        end
      end

      LOADING: begin
        if (abort) begin
          state_next = SEEKING;
        end else if (front_valid) begin
          if (front_sof) begin
            error = 1'b1;
            state_next = HOLDING;
          end else begin
            take = 1'b1;
            if (!front_match || front_last != last_beat) begin
              error = 1'b1;
              state_next = SEEKING;
            end else begin
              write = 1'b1;
              if (last_beat)
                state_next = SEEKING;
            end
          end
        end
      end

      default: state_next = SEEKING;
    endcase
  end

  // the beat index restarts at every load
  always_comb begin
    if (state_next != LOADING)
      beat_next = '0;
    else
      beat_next = beat + 11'(write);
  end

  // queue valid flags and ready
  logic take_skid;
  logic take_pin;
  logic skid_valid_next;
  logic pin_valid_next;
  logic want_next;
  logic accept;
  logic head_queued;
  logic tile_taken;
  logic [10:0] counted;
  logic counted_pending;
  logic [10:0] received;
  logic received_full;
  logic received_last;

  assign take_skid = take & skid_valid;
  assign take_pin = take & ~skid_valid;

  always_comb begin
    if (ready_q) begin
      skid_valid_next = pin_valid & ~take_pin;
      pin_valid_next = s_flow_tvalid;
    end else begin
      skid_valid_next = skid_valid & ~take_skid;
      pin_valid_next = pin_valid & ~take_pin;
    end
  end

  assign want_next = (state_next == LOADING) || (state_next == SEEKING && seek);

  // Ready falls at the edge that takes a first beat or the last beat of the tile, judged at the pins, because
  // the registered ready would otherwise let one more beat in after a held head or a complete tile.
  assign accept = ready_q & s_flow_tvalid;

  always_comb begin
    head_queued = (accept & s_flow_tuser[0]) | (pin_valid & ~take_pin & pin_user[0])
                  | (skid_valid & ~take_skid & skid_user[0]);
    tile_taken = state_next == LOADING && (received_full || (accept && received_last));
  end

  // While seeking, ready waits for a valid beat, so an idle stream leaves its pin registers and its
  // coarse clock gate closed.
  logic ready_next;

  assign ready_next = want_next & ~skid_valid_next & ~head_queued & ~tile_taken
                      & (state_next == LOADING | s_flow_tvalid);

  // the unit needs the next edge while it holds or expects a beat, or has a write or an error to finish
  assign wake = state_next != SEEKING || ready_next || pin_valid_next || skid_valid_next || write || error;

  // Beats of the loading tile taken at the pins, the head included. The count adds each accept a cycle
  // late, and two flags say whether it has reached the last beat, so the valid port meets only those flags.
  assign received = counted + 11'(counted_pending);

  always_ff @(posedge clk) begin
    if (!core_rst_n || state_next != LOADING) begin
      counted <= 11'(1);
      counted_pending <= 1'b0;
      received_full <= 1'b0;
      received_last <= 1'b0;
    end else begin
      counted <= received;
      counted_pending <= accept;
      received_full <= accept ? received == 11'(FLOW_BEATS - 1) : received == 11'(FLOW_BEATS);
      received_last <= accept ? received == 11'(FLOW_BEATS - 2) : received == 11'(FLOW_BEATS - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= SEEKING;
      beat <= '0;
      ready_q <= 1'b0;
      pin_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_select <= 1'b0;
      last_beat <= 1'b0;
      head_valid <= 1'b0;
      done <= 1'b0;
      frame_err <= 1'b0;
    end else begin
      state <= state_next;
      beat <= beat_next;
      ready_q <= ready_next;
      pin_valid <= pin_valid_next;
      skid_valid <= skid_valid_next;
      skid_select <= skid_valid_next;
      last_beat <= state_next == LOADING && (write ? second_last : last_beat);
      head_valid <= state_next == HOLDING;
      done <= write & last_beat;
      frame_err <= error;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      head_tile <= '0;
    else if (state != HOLDING && state_next == HOLDING)
      head_tile <= front_tile;
  end

  // position of the next beat
  logic       forward_next;
  logic       backward_next;
  logic [5:0] row;
  logic [2:0] column;
  logic       row_odd;

  logic       forward_after;
  logic       even_after;

  // beat_next without its adder, so the enables do not wait for it
  assign forward_after = write ? beat < 11'(FORWARD_BEATS - 1) : beat < 11'(FORWARD_BEATS);
  assign even_after = write ? beat[0] : ~beat[0];
  assign forward_next = state_next == HOLDING || (state_next == LOADING && forward_after);
  assign backward_next = state_next == LOADING && !forward_after;
  assign row = beat[8:3];
  assign column = beat[2:0];
  assign row_odd = row[0];

  // word enables, one cycle ahead of the beat they capture
  logic low_en_q;
  logic high_en_q;
  logic anchor_en_q;
  logic back_en_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      low_en_q <= 1'b0;
      high_en_q <= 1'b0;
      anchor_en_q <= 1'b0;
      back_en_q <= 1'b0;
    end else begin
      low_en_q <= state_next == HOLDING || (state_next == LOADING && forward_after && even_after);
      high_en_q <= state_next == LOADING && forward_after && !even_after;
      anchor_en_q <= forward_next;
      back_en_q <= backward_next;
    end
  end

  logic low_clk;
  logic high_clk;
  logic anchor_clk;
  logic back_clk;

  ofr_clock_gate u_low_gate (
    .clk(clk),
    .en(low_en_q),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(low_clk)
  );

  ofr_clock_gate u_high_gate (
    .clk(clk),
    .en(high_en_q),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(high_clk)
  );

  ofr_clock_gate u_anchor_gate (
    .clk(clk),
    .en(anchor_en_q),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(anchor_clk)
  );

  ofr_clock_gate u_back_gate (
    .clk(clk),
    .en(back_en_q),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(back_clk)
  );

  // working words
  // each half loads on every edge while its beat is awaited, and holds from the edge that takes the beat
  // until the request has been sampled
  logic [95:0] red_half;
  logic [95:0] black_half;
  logic [95:0] red_low;
  logic [95:0] red_high;
  logic [95:0] black_low;
  logic [95:0] black_high;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      red_half[24*s +: 24] = front_data[32*(2*s + row_odd) +: 24];
      black_half[24*s +: 24] = front_data[32*(2*s + 1 - row_odd) +: 24];
    end
  end

  always_ff @(posedge low_clk) begin
    red_low <= red_half;
    black_low <= black_half;
  end

  always_ff @(posedge high_clk) begin
    red_high <= red_half;
    black_high <= black_half;
  end

  // anchor words: even pixels always land in an even bank, odd pixels in an odd one
  logic [127:0] anchor_even;
  logic [127:0] anchor_odd;

  always_ff @(posedge anchor_clk) begin
    for (int s = 0; s < 4; s++) begin
      anchor_even[32*s +: 32] <= front_data[64*s +: 32];
      anchor_odd[32*s +: 32] <= front_data[64*s + 32 +: 32];
    end
  end

  // backward gearbox
  logic [3:0]  window_column;
  logic [2:0]  window_row_mod;
  logic [3:0]  window_row_div;
  logic [95:0] residue;
  logic [95:0] residue_next;
  logic [119:0] back_first_next;
  logic [119:0] back_second_next;
  logic [119:0] back_first;
  logic [119:0] back_second;
  logic [191:0] pixels;
  logic        two_words;
  logic [3:0]  back_word;

  always_comb begin
    for (int i = 0; i < 8; i++)
      pixels[24*i +: 24] = front_data[32*i +: 24];
  end

  // residue length is 8*column mod 5, so it follows from the column alone
  always_comb begin
    residue_next = residue;
    back_first_next = '0;
    back_second_next = '0;
    two_words = 1'b0;
    back_word = '0;
    case (window_column)
      4'd0, 4'd5: begin
        back_first_next = pixels[119:0];
        residue_next = {24'b0, pixels[191:120]};
        back_word = window_column == 4'd0 ? 4'd0 : 4'd8;
      end
      4'd1, 4'd6: begin
        back_first_next = {pixels[47:0], residue[71:0]};
        back_second_next = pixels[167:48];
        residue_next = {72'b0, pixels[191:168]};
        two_words = 1'b1;
        back_word = window_column == 4'd1 ? 4'd1 : 4'd9;
      end
      4'd2, 4'd7: begin
        back_first_next = {pixels[95:0], residue[23:0]};
        residue_next = pixels[191:96];
        back_word = window_column == 4'd2 ? 4'd3 : 4'd11;
      end
      4'd3, 4'd8: begin
        back_first_next = {pixels[23:0], residue[95:0]};
        back_second_next = pixels[143:24];
        residue_next = {48'b0, pixels[191:144]};
        two_words = 1'b1;
        back_word = window_column == 4'd3 ? 4'd4 : 4'd12;
      end
      default: begin
        back_first_next = {pixels[71:0], residue[47:0]};
        back_second_next = pixels[191:72];
        residue_next = '0;
        two_words = 1'b1;
        back_word = window_column == 4'd4 ? 4'd6 : 4'd14;
      end
    endcase
  end

  always_ff @(posedge back_clk) begin
    back_first <= back_first_next;
    back_second <= back_second_next;
    if (write)
      residue <= residue_next;
  end

  logic backward_beat;

  assign backward_beat = beat >= 11'(FORWARD_BEATS);

  // the bank of the first word, (window row + 2*word) mod 5, is kept one-hot and stepped with the column, so
  // no modulo sits in the request path. The second word always lands two banks further on.
  logic [BACK_BANKS-1:0] first_bank;
  logic [BACK_BANKS-1:0] second_bank;

  function automatic logic [BACK_BANKS-1:0] rotate(input logic [BACK_BANKS-1:0] bank, input int step);
    for (int b = 0; b < BACK_BANKS; b++)
      rotate[(b + step) % BACK_BANKS] = bank[b];
  endfunction

  assign second_bank = rotate(first_bank, 2);

  always_ff @(posedge clk) begin
    if (!core_rst_n || state_next != LOADING) begin
      first_bank <= BACK_BANKS'(1);
    end else if (write && backward_beat) begin
      case (window_column)
        4'd9: first_bank <= rotate(first_bank, 3);
        4'd0, 4'd2, 4'd5, 4'd7: first_bank <= rotate(first_bank, 2);
        default: first_bank <= rotate(first_bank, 4);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || state_next != LOADING) begin
      window_column <= '0;
      window_row_mod <= '0;
      window_row_div <= '0;
    end else if (write && backward_beat) begin
      if (window_column == 4'd9) begin
        window_column <= '0;
        if (window_row_mod == 3'd4) begin
          window_row_mod <= '0;
          window_row_div <= window_row_div + 4'd1;
        end else begin
          window_row_mod <= window_row_mod + 3'd1;
        end
      end else begin
        window_column <= window_column + 4'd1;
      end
    end
  end

  // bank requests
  logic [WORK_BANKS-1:0]   work_ce_q;
  logic [5:0]              work_addr_q;
  logic [ANCH_BANKS-1:0]   anch_ce_q;
  logic [7:0]              anch_addr_even_q;
  logic [7:0]              anch_addr_odd_q;
  logic [BACK_BANKS-1:0]   back_ce_q;
  logic [BACK_BANKS-1:0]   back_second_q;
  logic [BACK_BANKS*8-1:0] back_addr_q;
  logic [1:0]              anchor_bank_even;
  logic [1:0]              anchor_bank_odd;

  assign anchor_bank_even = row[1:0] + {1'b0, row_odd};
  assign anchor_bank_odd = row[1:0] + {1'b0, ~row_odd};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      work_ce_q <= '0;
      anch_ce_q <= '0;
      back_ce_q <= '0;
    end else begin
      work_ce_q <= '0;
      anch_ce_q <= '0;
      back_ce_q <= '0;
      if (write && !backward_beat) begin
        anch_ce_q[anchor_bank_even] <= 1'b1;
        anch_ce_q[anchor_bank_odd] <= 1'b1;
        if (column[0]) begin
          work_ce_q[{1'b0, row[1:0]}] <= 1'b1;
          work_ce_q[{1'b1, row[1:0]}] <= 1'b1;
        end
      end
      if (write && backward_beat)
        back_ce_q <= first_bank | (two_words ? second_bank : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (write && !backward_beat) begin
      work_addr_q <= {row[5:2], column[2:1]};
      anch_addr_even_q <= {row[5:2], row_odd, column};
      anch_addr_odd_q <= {row[5:2], ~row_odd, column};
    end
    if (write && backward_beat) begin
      for (int b = 0; b < BACK_BANKS; b++) begin
        back_addr_q[8*b +: 8] <= {window_row_div, first_bank[b] ? back_word : back_word + 4'd1};
        back_second_q[b] <= !first_bank[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < WORK_BANKS; b++) begin
      fin_work_addr[WORK_ADDR_BITS*b +: WORK_ADDR_BITS] = work_addr_q;
      for (int s = 0; s < 8; s++) begin
        if (b < 4)
          fin_work_wd[WORK_BITS*b + 32*s +: 32] = {8'b0, s < 4 ? red_low[24*s +: 24] : red_high[24*(s-4) +: 24]};
        else
          fin_work_wd[WORK_BITS*b + 32*s +: 32] = {8'b0, s < 4 ? black_low[24*s +: 24] : black_high[24*(s-4) +: 24]};
      end
    end
    for (int b = 0; b < ANCH_BANKS; b++) begin
      fin_anch_addr[WIDE_ADDR_BITS*b +: WIDE_ADDR_BITS] = b % 2 == 0 ? anch_addr_even_q : anch_addr_odd_q;
      fin_anch_wd[WIDE_BITS*b +: WIDE_BITS] = b % 2 == 0 ? anchor_even : anchor_odd;
    end
    for (int b = 0; b < BACK_BANKS; b++) begin
      fin_back_addr[WIDE_ADDR_BITS*b +: WIDE_ADDR_BITS] = back_addr_q[8*b +: 8];
      fin_back_wd[WIDE_BITS*b +: WIDE_BITS] = {8'b0, back_second_q[b] ? back_second : back_first};
    end
  end

  assign fin_work_ce = work_ce_q;
  assign fin_work_we = work_ce_q;
  assign fin_anch_ce = anch_ce_q;
  assign fin_anch_we = anch_ce_q;
  assign fin_back_ce = back_ce_q;
  assign fin_back_we = back_ce_q;

endmodule
