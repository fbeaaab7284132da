module ofr_seq
  import ofr_pkg::*;
(
  input  logic       clk,
  input  logic       core_rst_n,

  // stream pairing and load
  output logic       seek,
  output logic       load_go,
  output logic       abort,
  output logic       flow_head_drop,
  output logic       grad_head_drop,
  input  logic       flow_head_valid,
  input  logic [7:0] flow_head_tile,
  input  logic       flow_done,
  input  logic       flow_frame_err,
  input  logic       grad_head_valid,
  input  logic [7:0] grad_head_tile,
  input  logic       grad_done,
  input  logic       grad_frame_err,

  // check and drain
  output logic       check_start,
  input  logic       check_done,
  output logic       drain_start,
  output logic [7:0] drain_tile,
  input  logic       drain_done,

  // registers
  output logic       commit_apply,
  output logic       frame_err,
  output logic       tile_out,
  output logic       busy,

  // gather schedule
  output logic [2:0] phase,
  output logic       engine_enable,
  output logic       outlier_enable,
  output logic       gather_enable,
  output logic       lane_enable,
  output logic       out_enable,
  output logic       sched_start,
  output logic       sched_edge,
  output logic       sched_run,
  output logic       sched_active,
  output logic       sched_next_active,
  output logic       sched_color,
  output logic [6:0] sched_row,
  output logic [1:0] sched_third,
  output logic [2:0] sched_word
);

  // cycles per working word in a half-sweep and in an edge pass
  localparam int PERIOD = SLOTS_PER_LANE;
  localparam int STEP = SLOTS_PER_LANE / EDGE_PIXELS;

  // one wavefront of five inner iterations, and an edge pass with two lead-in rows
  localparam int SOR_SLOTS = 2 * TILE * INNER_ITERATIONS + 4;
  localparam int SOR_LAST_RED = 2 * TILE * INNER_ITERATIONS;
  localparam int EDGE_SLOTS = TILE + 2;

  // the gather issues its last write-back 16 + PERIOD cycles after the schedule entry
  localparam int ENGINE_DEPTH = 17 + PERIOD;
  localparam int SOR_TAIL = (ENGINE_DEPTH + PERIOD - 1) / PERIOD;
  localparam int EDGE_TAIL = (ENGINE_DEPTH + STEP - 1) / STEP;

  localparam int SLOT_BITS = 10;

  // state
  logic [2:0]           phase_q;
  logic [2:0]           phase_d;
  logic [7:0]           tile_q;
  logic [7:0]           tile_d;
  logic [1:0]           hold_q;
  logic [1:0]           hold_d;
  logic                 flow_loaded_q;
  logic                 flow_loaded_d;
  logic                 grad_loaded_q;
  logic                 grad_loaded_d;
  logic                 busy_q;
  logic                 busy_d;
  logic [1:0]           outer_q;
  logic [1:0]           outer_d;
  logic [1:0]           count_q;
  logic [1:0]           count_d;
  logic [2:0]           word_q;
  logic [2:0]           word_d;
  logic [SLOT_BITS-1:0] slot_q;
  logic [SLOT_BITS-1:0] slot_d;
  logic [1:0]           third_q;
  logic [1:0]           third_d;
  logic                 tail_q;
  logic                 tail_d;

  // pulses
  logic load_go_d;
  logic abort_d;
  logic flow_head_drop_d;
  logic grad_head_drop_d;
  logic check_start_d;
  logic drain_start_d;
  logic frame_err_d;
  logic tile_out_d;

  // schedule
  logic                 engine_d;
  logic                 sched_start_d;
  logic                 sched_edge_d;
  logic                 sched_run_d;
  logic                 sched_active_d;
  logic                 sched_next_active_d;
  logic                 sched_color_d;
  logic [6:0]           sched_row_d;
  logic [1:0]           sched_third_d;
  logic [2:0]           sched_word_d;

  // the flow head is older when its number trails by 128 or more, modulo 256
  logic [7:0] tile_gap;

  assign tile_gap = flow_head_tile - grad_head_tile;

  // slot n of the wavefront: red row n / 2 when n is even, black row n / 2 - 2 when odd
  function automatic logic sor_slot_active(input logic [SLOT_BITS-1:0] slot);
    if (slot >= SLOT_BITS'(SOR_SLOTS))
      sor_slot_active = 1'b0;
    else if (slot[0])
      sor_slot_active = slot >= SLOT_BITS'(5);
    else
      sor_slot_active = slot < SLOT_BITS'(SOR_LAST_RED);
  endfunction

  function automatic logic [5:0] sor_slot_row(input logic [SLOT_BITS-1:0] slot);
    if (slot[0])
      sor_slot_row = slot[6:1] - 6'd2;
    else
      sor_slot_row = slot[6:1];
  endfunction

  // phase and handshakes
  always_comb begin
    phase_d = phase_q;
    tile_d = tile_q;
    hold_d = (hold_q != 2'd0) ? hold_q - 2'd1 : 2'd0;
    flow_loaded_d = flow_loaded_q;
    grad_loaded_d = grad_loaded_q;
    busy_d = busy_q;
    outer_d = outer_q;
    count_d = count_q;
    word_d = word_q;
    slot_d = slot_q;
    third_d = third_q;
    tail_d = tail_q;
    load_go_d = 1'b0;
    abort_d = 1'b0;
    flow_head_drop_d = 1'b0;
    grad_head_drop_d = 1'b0;
    check_start_d = 1'b0;
    drain_start_d = 1'b0;
    frame_err_d = 1'b0;
    tile_out_d = 1'b0;

    case (phase_q)
      PHASE_SEEK: begin
        if (flow_frame_err || grad_frame_err) begin
          abort_d = 1'b1;
          frame_err_d = 1'b1;
          hold_d = 2'd2;
        end else if (hold_q == 2'd0 && flow_head_valid && grad_head_valid) begin
          if (flow_head_tile == grad_head_tile) begin
            load_go_d = 1'b1;
            tile_d = flow_head_tile;
            busy_d = 1'b1;
            flow_loaded_d = 1'b0;
            grad_loaded_d = 1'b0;
            phase_d = PHASE_LOAD;
          end else if (tile_gap[7]) begin
            flow_head_drop_d = 1'b1;
            hold_d = 2'd2;
          end else begin
            grad_head_drop_d = 1'b1;
            hold_d = 2'd2;
          end
        end
      end

      // The load phase lasts through the abort cycle, because an ingress unit still issues the bank write
      // of a beat it took in the cycle before. A second framing error of the dropped tile is not counted.
      PHASE_LOAD: begin
        if (abort) begin
          phase_d = PHASE_SEEK;
        end else if (flow_frame_err || grad_frame_err) begin
          abort_d = 1'b1;
          frame_err_d = 1'b1;
          busy_d = 1'b0;
          hold_d = 2'd2;
        end else begin
          flow_loaded_d = flow_loaded_q || flow_done;
          grad_loaded_d = grad_loaded_q || grad_done;
          if (flow_loaded_d && grad_loaded_d) begin
            check_start_d = 1'b1;
            phase_d = PHASE_CHECK;
          end
        end
      end

      PHASE_CHECK: begin
        if (check_done) begin
          outer_d = 2'd0;
          count_d = 2'd0;
          word_d = 3'd0;
          slot_d = '0;
          third_d = 2'd0;
          tail_d = 1'b0;
          phase_d = PHASE_EDGE;
        end
      end

      PHASE_EDGE, PHASE_SOR: begin
        if (count_q == 2'((phase_q == PHASE_EDGE) ? STEP - 1 : PERIOD - 1)) begin
          count_d = 2'd0;
          if (!tail_q) begin
            if (word_q == ((phase_q == PHASE_EDGE) ? 3'd7 : 3'd3)) begin
              word_d = 3'd0;
              if (slot_q == SLOT_BITS'((phase_q == PHASE_EDGE) ? EDGE_SLOTS - 1 : SOR_SLOTS)) begin
                slot_d = '0;
                third_d = 2'd0;
                tail_d = 1'b1;
              end else begin
                slot_d = slot_q + 1'b1;
                third_d = (third_q == 2'd2) ? 2'd0 : third_q + 2'd1;
              end
            end else begin
              word_d = word_q + 1'b1;
            end
          end else if (slot_q == SLOT_BITS'((phase_q == PHASE_EDGE) ? EDGE_TAIL - 1 : SOR_TAIL - 1)) begin
            slot_d = '0;
            third_d = 2'd0;
            tail_d = 1'b0;
            if (phase_q == PHASE_EDGE) begin
              word_d = 3'd3;
              phase_d = PHASE_SOR;
            end else if (outer_q == 2'(OUTER_ITERATIONS - 1)) begin
              drain_start_d = 1'b1;
              phase_d = PHASE_DRAIN;
            end else begin
              outer_d = outer_q + 1'b1;
              phase_d = PHASE_EDGE;
            end
          end else begin
            slot_d = slot_q + 1'b1;
          end
        end else begin
          count_d = count_q + 1'b1;
        end
      end

      PHASE_DRAIN: begin
        if (drain_done) begin
          tile_out_d = 1'b1;
          busy_d = 1'b0;
          phase_d = PHASE_SEEK;
        end
      end

      default: begin
        phase_d = PHASE_SEEK;
      end
    endcase
  end

  // schedule entry for the next cycle
  // An edge pass row comes with its value modulo 3, which picks the flag rows of the gather. The
  // relaxation starts with one lead-in period that reads the same-row word 0 of its first half-row.
  logic [SLOT_BITS-1:0] sweep_slot;

  assign sweep_slot = slot_d - 1'b1;

  always_comb begin
    engine_d = (phase_d == PHASE_EDGE) || (phase_d == PHASE_SOR);
    sched_start_d = engine_d && (count_d == 2'd0);
    sched_edge_d = (phase_d == PHASE_EDGE);
    sched_run_d = engine_d && !tail_d;
    sched_word_d = word_d;
    if (phase_d == PHASE_SOR) begin
      sched_color_d = sweep_slot[0];
      sched_row_d = {1'b0, sor_slot_row(sweep_slot)};
      sched_third_d = 2'd0;
      sched_active_d = sched_run_d && sor_slot_active(sweep_slot);
      sched_next_active_d = sched_run_d && sor_slot_active(slot_d);
    end else begin
      sched_color_d = 1'b0;
      sched_row_d = slot_d[6:0] - 7'd2;
      sched_third_d = (third_d == 2'd2) ? 2'd0 : third_d + 2'd1;
      sched_active_d = sched_run_d && (slot_d >= SLOT_BITS'(2));
      sched_next_active_d = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase_q <= PHASE_SEEK;
      tile_q <= 8'd0;
      hold_q <= 2'd0;
      flow_loaded_q <= 1'b0;
      grad_loaded_q <= 1'b0;
      busy_q <= 1'b0;
      outer_q <= 2'd0;
      count_q <= 2'd0;
      word_q <= 3'd0;
      slot_q <= '0;
      third_q <= 2'd0;
      tail_q <= 1'b0;
      seek <= 1'b1;
      load_go <= 1'b0;
      abort <= 1'b0;
      flow_head_drop <= 1'b0;
      grad_head_drop <= 1'b0;
      check_start <= 1'b0;
      drain_start <= 1'b0;
      commit_apply <= 1'b0;
      frame_err <= 1'b0;
      tile_out <= 1'b0;
      engine_enable <= 1'b0;
      sched_start <= 1'b0;
      sched_edge <= 1'b0;
      sched_run <= 1'b0;
      sched_active <= 1'b0;
      sched_next_active <= 1'b0;
      sched_color <= 1'b0;
      sched_row <= 7'd0;
      sched_third <= 2'd0;
      sched_word <= 3'd0;
    end else begin
      phase_q <= phase_d;
      tile_q <= tile_d;
      hold_q <= hold_d;
      flow_loaded_q <= flow_loaded_d;
      grad_loaded_q <= grad_loaded_d;
      busy_q <= busy_d;
      outer_q <= outer_d;
      count_q <= count_d;
      word_q <= word_d;
      slot_q <= slot_d;
      third_q <= third_d;
      tail_q <= tail_d;
      seek <= (phase_d == PHASE_SEEK);
      load_go <= load_go_d;
      abort <= abort_d;
      flow_head_drop <= flow_head_drop_d;
      grad_head_drop <= grad_head_drop_d;
      check_start <= check_start_d;
      drain_start <= drain_start_d;
      commit_apply <= load_go_d;
      frame_err <= frame_err_d;
      tile_out <= tile_out_d;
      engine_enable <= engine_d;
      sched_start <= sched_start_d;
      sched_edge <= sched_edge_d;
      sched_run <= sched_run_d;
      sched_active <= sched_active_d;
      sched_next_active <= sched_next_active_d;
      sched_color <= sched_color_d;
      sched_row <= sched_row_d;
      sched_third <= sched_third_d;
      sched_word <= sched_word_d;
    end
  end

  // Coarse clock gates, set a cycle ahead from the next phase. Each opens in reset and in the first cycle
  // after it, which the outlier check needs for its own registered reset. The gather stays open for four
  // cycles of the seek phase, so that a write issued in the abort cycle reaches its bank.
  logic [2:0] memory_recent_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      outlier_enable <= 1'b1;
      gather_enable <= 1'b1;
      lane_enable <= 1'b1;
      out_enable <= 1'b1;
      memory_recent_q <= '0;
    end else begin
      outlier_enable <= phase_d == PHASE_CHECK;
      gather_enable <= phase_d != PHASE_SEEK || phase_q != PHASE_SEEK || memory_recent_q != '0;
      lane_enable <= engine_d;
      out_enable <= phase_d == PHASE_DRAIN;
      memory_recent_q <= {memory_recent_q[1:0], phase_q != PHASE_SEEK};
    end
  end

  assign phase = phase_q;
  assign busy = busy_q;
  assign drain_tile = tile_q;

endmodule
