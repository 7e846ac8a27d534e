// Link training

module khojak_link_training
  import khojak_pkg::*;
(
  input  logic         clock,
  input  logic         reset_n,
  input  logic         enable,
  input  logic         retrain,
  input  logic [15:0]  skip_interval,
  input  logic [503:0] lane_data,
  input  logic [7:0]   lane_valid,
  input  logic [7:0]   locked,
  input  logic [7:0]   overflow,
  input  logic         released,
  input  logic         timed_out,
  output logic         skip_request,
  input  logic         flush_done,
  output logic         order_valid,
  output logic [2:0]   order_type,
  output logic [1:0]   state,
  output logic         link_up,
  output logic         link_up_next,
  output logic         fall_back
);

  localparam logic [1:0] STATE_DISABLED = 2'd0;
  localparam logic [1:0] STATE_POLLING = 2'd1;
  localparam logic [1:0] STATE_CONFIG = 2'd2;
  localparam logic [1:0] STATE_ACTIVE = 2'd3;

  localparam logic [15:0] SHORTEST_INTERVAL = 16'd256;
  localparam logic [15:0] LONGEST_INTERVAL = 16'd4096;

  // Detect TS word 0 on every lane
  logic [7:0] ts1_seen;
  logic [7:0] ts2_seen;
  logic [7:0] own_lane;
  logic [7:0] run_broken;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [8:0] first;
      logic [8:0] second;
      logic [8:0] third;
      logic       word_zero;
      first = lane_data[63*lane +: 9];
      second = lane_data[63*lane + 9 +: 9];
      third = lane_data[63*lane + 18 +: 9];
      word_zero = lane_valid[lane] && first == CHAR_COM && third[8:3] == 6'd0;
      ts1_seen[lane] = word_zero && second == CHAR_TS1;
      ts2_seen[lane] = word_zero && second == CHAR_TS2;
      own_lane[lane] = third[2:0] == 3'(lane);
      run_broken[lane] = lane_valid[lane] && first != CHAR_COM;
    end
  end

  // Count the TS sets received in a row on every lane
  logic [7:0][3:0] run_count;
  logic [7:0]      run_done;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      run_done[lane] = run_count[lane] == 4'd8;
    end
  end

  // Choose the next state
  logic [1:0]  state_next;
  logic [9:0]  sets_sent;
  logic        polling_sent;
  logic        config_sent;
  logic        ts2_received;
  logic [12:0] config_cycles;
  logic        ts1_in_active;
  logic        partner_active;
  logic        aligned;
  logic        lost;

  assign polling_sent = sets_sent[9];
  assign config_sent = sets_sent[4];

  // Take a TS1 set in ACTIVE through a register, so that the detectors of all
  // eight lanes never meet the state logic in one cycle. The fall-back comes
  // one cycle after the TS1 word 0 reaches the input register.
  assign lost = !(&locked) || timed_out || |overflow || retrain
             || (state == STATE_ACTIVE && ts1_in_active)
             || (state == STATE_CONFIG && &config_cycles);

  always_comb begin
    state_next = state;
    fall_back = 1'b0;
    if (!enable) begin
      state_next = STATE_DISABLED;
    end else begin
      case (state)
        STATE_DISABLED: state_next = STATE_POLLING;
        STATE_POLLING: begin
          if (&locked && &run_done && polling_sent) begin
            state_next = STATE_CONFIG;
          end
        end
        default: begin
          if (lost) begin
            state_next = STATE_POLLING;
            fall_back = 1'b1;
          end else if (state == STATE_CONFIG && &run_done && ts2_received
                       && config_sent && aligned) begin
            state_next = STATE_ACTIVE;
          end
        end
      endcase
    end
  end

  // Decide link_up_next from the state and the fall-back causes directly,
  // rather than through state_next, because the destriper gates its output
  // registers with it across the strip. link_up is only ever high in ACTIVE,
  // so a move from CONFIG to ACTIVE never raises it.
  assign link_up_next = enable && state == STATE_ACTIVE && !lost && (link_up || partner_active);

  // Sequence the ordered sets of the next cycle
  logic [15:0] skip_timer;
  logic        skip_pending;
  logic        skip_waiting;
  logic [1:0]  skip_words;
  logic        second_word;
  logic [2:0]  second_type;
  logic [2:0]  farewell_sets;
  logic        farewell_start;
  logic [2:0]  farewell_left;

  logic start_skip;
  logic request_next;
  logic [15:0] interval;

  logic set_sent;

  assign start_skip = (flush_done || skip_waiting) && !second_word;
  assign set_sent = skip_words == 2'd0 && second_word
                 && ((state == STATE_POLLING && second_type == WORD_TS1_1)
                     || (state == STATE_CONFIG && second_type == WORD_TS2_1 && ts2_received));
  assign request_next = skip_timer == 16'd0 && !skip_pending;

  // Send four TS1 sets when ENABLE falls, so that a partner in ACTIVE falls
  // back before the IDLE words of DISABLED, which it would take as data
  assign farewell_start = state != STATE_DISABLED && state_next == STATE_DISABLED;
  assign farewell_left = farewell_start ? 3'd4 : farewell_sets;
  assign interval = skip_interval < SHORTEST_INTERVAL ? SHORTEST_INTERVAL
                  : skip_interval > LONGEST_INTERVAL ? LONGEST_INTERVAL : skip_interval;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_DISABLED;
      link_up <= 1'b0;
      run_count <= '0;
      sets_sent <= '0;
      ts2_received <= 1'b0;
      config_cycles <= '0;
      ts1_in_active <= 1'b0;
      partner_active <= 1'b0;
      aligned <= 1'b0;
      skip_timer <= '0;
      skip_pending <= 1'b0;
      skip_waiting <= 1'b0;
      skip_request <= 1'b0;
      skip_words <= '0;
      second_word <= 1'b0;
      second_type <= '0;
      farewell_sets <= '0;
      order_valid <= 1'b0;
      order_type <= WORD_IDLE;
    end else begin
      state <= state_next;
      link_up <= link_up_next;
      ts1_in_active <= state == STATE_ACTIVE && |ts1_seen;

      // Take the partner as ACTIVE once all lanes bring a word without COM
      partner_active <= state == STATE_ACTIVE && state_next == STATE_ACTIVE
                     && (partner_active || &run_broken);

      // Hold that the lanes are aligned from a release until they may part
      if (timed_out || !(&locked) || |overflow) begin
        aligned <= 1'b0;
      end else if (released) begin
        aligned <= 1'b1;
      end

      // Count the received runs, starting again in every state
      // A complete run stays complete for the rest of the visit.
      for (int lane = 0; lane < 8; lane++) begin
        if (state_next != state) begin
          run_count[lane] <= '0;
        end else if (run_done[lane]) begin
          run_count[lane] <= 4'd8;
        end else if (state == STATE_POLLING) begin
          if ((ts1_seen[lane] || ts2_seen[lane]) && own_lane[lane]) begin
            run_count[lane] <= run_count[lane] + 4'd1;
          end else if (ts1_seen[lane] || ts2_seen[lane] || run_broken[lane]) begin
            run_count[lane] <= '0;
          end
        end else if (state == STATE_CONFIG) begin
          if (ts2_seen[lane]) begin
            run_count[lane] <= run_count[lane] + 4'd1;
          end else if (ts1_seen[lane] || run_broken[lane]) begin
            run_count[lane] <= '0;
          end
        end
      end

      // Count the TS sets sent, in CONFIG only after the first TS2 set came in
      if (state_next != state) begin
        sets_sent <= '0;
        ts2_received <= 1'b0;
        config_cycles <= '0;
      end else begin
        if (state == STATE_CONFIG && |ts2_seen) begin
          ts2_received <= 1'b1;
        end
        if (state == STATE_CONFIG) begin
          config_cycles <= config_cycles + 13'd1;
        end
        if (set_sent && !polling_sent && !(state == STATE_CONFIG && config_sent)) begin
          sets_sent <= sets_sent + 10'd1;
        end
      end

      // Request a flush when the interval has run out
      skip_request <= request_next;
      skip_pending <= request_next || (skip_pending && !start_skip);
      skip_waiting <= (flush_done || skip_waiting) && second_word;
      // Reload the timer with the first SKIP word. The next request then comes
      // four cycles before the next set is due, the time of the shortest flush.
      if (start_skip) begin
        skip_timer <= interval - 16'd5;
      end else if (skip_timer != 16'd0) begin
        skip_timer <= skip_timer - 16'd1;
      end

      // Send the SKIP set, then complete or start a TS set
      farewell_sets <= farewell_left;
      if (skip_words != 2'd0) begin
        order_valid <= 1'b1;
        order_type <= skip_words == 2'd1 ? WORD_MARKER : WORD_SKIP;
        skip_words <= skip_words - 2'd1;
      end else if (start_skip) begin
        order_valid <= 1'b1;
        order_type <= WORD_SKIP;
        skip_words <= 2'd3;
      end else if (second_word) begin
        order_valid <= 1'b1;
        order_type <= second_type;
        second_word <= 1'b0;
      end else if (state_next == STATE_POLLING || farewell_left != 3'd0) begin
        order_valid <= 1'b1;
        order_type <= WORD_TS1_0;
        second_word <= 1'b1;
        second_type <= WORD_TS1_1;
        if (farewell_left != 3'd0) begin
          farewell_sets <= farewell_left - 3'd1;
        end
      end else if (state_next == STATE_CONFIG) begin
        order_valid <= 1'b1;
        order_type <= WORD_TS2_0;
        second_word <= 1'b1;
        second_type <= WORD_TS2_1;
      end else begin
        order_valid <= 1'b0;
        order_type <= WORD_IDLE;
      end
    end
  end

endmodule
