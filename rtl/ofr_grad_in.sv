module ofr_grad_in
  import ofr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 core_rst_n,
  input  logic                                 test_en,

  input  logic [127:0]                         s_grad_tdata,
  input  logic                                 s_grad_tvalid,
  input  logic                                 s_grad_tlast,
  input  logic [8:0]                           s_grad_tuser,
  output logic                                 s_grad_tready,

  input  logic                                 seek,
  input  logic                                 head_drop,
  input  logic                                 load_go,
  input  logic                                 abort,
  output logic                                 head_valid,
  output logic [7:0]                           head_tile,
  output logic                                 done,
  output logic                                 frame_err,
  output logic                                 wake,

  output logic [GRAD_BANKS-1:0]                gin_grad_ce,
  output logic [GRAD_BANKS-1:0]                gin_grad_we,
  output logic [GRAD_BANKS*WIDE_ADDR_BITS-1:0] gin_grad_addr,
  output logic [GRAD_BANKS*WIDE_BITS-1:0]      gin_grad_wd
);

  typedef enum logic [1:0] {
    SEEKING = 2'd0,
    HOLDING = 2'd1,
    LOADING = 2'd2
  } state_t;

  state_t       state;
  state_t       state_next;
  logic [8:0]   beat;
  logic [8:0]   beat_next;

  // pin and skid registers
  logic         ready_q;
  logic         pin_clk;
  logic         pin_valid;
  logic [127:0] pin_data;
  logic         pin_last;
  logic [8:0]   pin_user;
  logic         skid_valid;
  // a copy of skid_valid that drives only the wide data mux, to keep that load off the framing path
  logic         skid_select;
  logic [127:0] skid_data;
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
    pin_data <= s_grad_tdata;
    pin_last <= s_grad_tlast;
    pin_user <= s_grad_tuser;
    skid_data <= pin_data;
    skid_last <= pin_last;
    skid_user <= pin_user;
  end

  assign s_grad_tready = ready_q & core_rst_n;

  // oldest beat held
  logic         front_valid;
  logic [127:0] front_data;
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

  assign second_last = beat == 9'(GRAD_BEATS - 2);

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

  always_comb begin
    if (state_next != LOADING)
      beat_next = '0;
    else
      beat_next = beat + 9'(write);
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
  logic [9:0] counted;
  logic counted_pending;
  logic [9:0] received;
  logic received_full;
  logic received_last;

  assign take_skid = take & skid_valid;
  assign take_pin = take & ~skid_valid;

  always_comb begin
    if (ready_q) begin
      skid_valid_next = pin_valid & ~take_pin;
      pin_valid_next = s_grad_tvalid;
    end else begin
      skid_valid_next = skid_valid & ~take_skid;
      pin_valid_next = pin_valid & ~take_pin;
    end
  end

  assign want_next = (state_next == LOADING) || (state_next == SEEKING && seek);

  // Ready falls at the edge that takes a first beat or the last beat of the tile, judged at the pins, because
  // the registered ready would otherwise let one more beat in after a held head or a complete tile.
  assign accept = ready_q & s_grad_tvalid;

  always_comb begin
    head_queued = (accept & s_grad_tuser[0]) | (pin_valid & ~take_pin & pin_user[0])
                  | (skid_valid & ~take_skid & skid_user[0]);
    tile_taken = state_next == LOADING && (received_full || (accept && received_last));
  end

  // While seeking, ready waits for a valid beat, so an idle stream leaves its pin registers and its
  // coarse clock gate closed.
  logic ready_next;

  assign ready_next = want_next & ~skid_valid_next & ~head_queued & ~tile_taken
                      & (state_next == LOADING | s_grad_tvalid);

  // the unit needs the next edge while it holds or expects a beat, or has a write or an error to finish
  assign wake = state_next != SEEKING || ready_next || pin_valid_next || skid_valid_next || write || error;

  // Beats of the loading tile taken at the pins, the head included. The count adds each accept a cycle
  // late, and two flags say whether it has reached the last beat, so the valid port meets only those flags.
  assign received = counted + 10'(counted_pending);

  always_ff @(posedge clk) begin
    if (!core_rst_n || state_next != LOADING) begin
      counted <= 10'(1);
      counted_pending <= 1'b0;
      received_full <= 1'b0;
      received_last <= 1'b0;
    end else begin
      counted <= received;
      counted_pending <= accept;
      received_full <= accept ? received == 10'(GRAD_BEATS - 1) : received == 10'(GRAD_BEATS);
      received_last <= accept ? received == 10'(GRAD_BEATS - 2) : received == 10'(GRAD_BEATS - 1);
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

  // word register, enabled one cycle ahead of the beat it captures
  logic         word_en_q;
  logic         word_clk;
  logic [127:0] word;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      word_en_q <= 1'b0;
    else
      word_en_q <= state_next != SEEKING;
  end

  ofr_clock_gate u_word_gate (
    .clk(clk),
    .en(word_en_q),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .gclk(word_clk)
  );

  always_ff @(posedge word_clk)
    word <= front_data;

  // bank requests
  logic [GRAD_BANKS-1:0] grad_ce_q;
  logic [7:0]            grad_addr_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      grad_ce_q <= '0;
    end else begin
      grad_ce_q <= '0;
      if (write)
        grad_ce_q[beat[3]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write)
      grad_addr_q <= {beat[8:4], beat[2:0]};
  end

  always_comb begin
    for (int b = 0; b < GRAD_BANKS; b++) begin
      gin_grad_addr[WIDE_ADDR_BITS*b +: WIDE_ADDR_BITS] = grad_addr_q;
      gin_grad_wd[WIDE_BITS*b +: WIDE_BITS] = word;
    end
  end

  assign gin_grad_ce = grad_ce_q;
  assign gin_grad_we = grad_ce_q;

endmodule
