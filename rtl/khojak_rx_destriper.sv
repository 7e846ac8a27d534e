// Receive destriper

module khojak_rx_destriper
  import khojak_pkg::*;
(
  input  logic         clock,
  input  logic         reset_n,
  input  logic         link_up_next,
  input  logic [503:0] rx_data,
  input  logic [7:0]   rx_valid,
  output logic [503:0] lane_data,
  output logic [7:0]   lane_valid,
  output logic [447:0] ll_rx_data,
  output logic [6:0]   ll_rx_start,
  output logic [6:0]   ll_rx_end,
  output logic [6:0]   ll_rx_pad,
  output logic         ll_rx_valid,
  output logic [1:0]   bad_packets
);

  localparam logic [2:0] ROW_DATA = 3'd0;
  localparam logic [2:0] ROW_FILLER = 3'd1;
  localparam logic [2:0] ROW_START = 3'd2;
  localparam logic [2:0] ROW_HELD = 3'd3;
  localparam logic [2:0] ROW_END = 3'd4;
  localparam logic [2:0] ROW_END_BAD = 3'd5;

  localparam logic [1:0] PACKET_CLOSED = 2'd0;
  localparam logic [1:0] PACKET_SHIFTED = 2'd1;
  localparam logic [1:0] PACKET_UNSHIFTED = 2'd2;

  // Stage 2: input register

  always_ff @(posedge clock) begin
    lane_data <= rx_data;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= rx_valid;
    end
  end

  // Register the pad and delimiter flags of each partition's word
  // The flags are taken from the partition's output register and registered
  // beside it, in step with lane_data, so that they cross the strip
  // registered. Pairs 1 to 3 give one PAD flag a row. Pair 0 gives the first
  // row that is not PAD in both lanes (7 for none) and whether that row ends
  // a packet.
  logic [3:1][6:0] pair_pad;
  logic [2:0]      head_row;
  logic            head_end;
  logic [3:1][6:0] pair_pad_q;
  logic [2:0]      head_row_q;
  logic            head_end_q;
  logic            all_valid_q;

  always_comb begin
    for (int pair = 1; pair < 4; pair++) begin
      for (int row = 0; row < 7; row++) begin
        pair_pad[pair][row] = rx_data[126*pair + 9*row +: 9] == CHAR_PAD
                           && rx_data[126*pair + 63 + 9*row +: 9] == CHAR_PAD;
      end
    end
    head_row = 3'd7;
    head_end = 1'b0;
    for (int row = 6; row >= 0; row--) begin
      logic [1:0][8:0] characters;
      characters[0] = rx_data[9*row +: 9];
      characters[1] = rx_data[63 + 9*row +: 9];
      if (!(characters[0] == CHAR_PAD && characters[1] == CHAR_PAD)) begin
        head_row = 3'(row);
        head_end = (!characters[0][8] && (characters[1] == CHAR_EGP || characters[1] == CHAR_EBP))
                || ((characters[0] == CHAR_EGP || characters[0] == CHAR_EBP) && characters[1] == CHAR_PAD);
      end
    end
  end

  always_ff @(posedge clock) begin
    pair_pad_q <= pair_pad;
    head_row_q <= head_row;
    head_end_q <= head_end;
  end

  // Register that every lane popped a word, for the same reason
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      all_valid_q <= 1'b0;
    end else begin
      all_valid_q <= &rx_valid;
    end
  end

  // Classify the lane rows of the newest word
  // Lanes 0 and 1 are decoded in full. Each pair of lanes 2 to 7 gives its
  // registered PAD flags and their running AND over the rows, which is kept
  // through synthesis, so that each pair is reduced beside its partition.
  logic [6:0][2:0]      next_kind;
  logic [6:0][7:0][7:0] next_bytes;
  (* keep *)
  logic [3:1][6:0]      pair_prefix;
  logic [6:0]           tail_prefix;
  logic [6:0]           next_open;
  logic                 next_valid;

  always_comb begin
    for (int pair = 1; pair < 4; pair++) begin
      logic all_pad;
      all_pad = 1'b1;
      for (int row = 0; row < 7; row++) begin
        all_pad = all_pad && pair_pad_q[pair][row];
        pair_prefix[pair][row] = all_pad;
      end
    end
    for (int row = 0; row < 7; row++) begin
      tail_prefix[row] = &{pair_prefix[3][row], pair_prefix[2][row], pair_prefix[1][row]};
    end
  end

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      logic [1:0][8:0] characters;
      logic            tail_pad;
      logic            first_pad;
      logic            second_pad;
      logic            first_data;
      logic            first_end;
      logic            first_end_bad;
      logic            second_end;
      logic            second_end_bad;
      for (int lane = 0; lane < 8; lane++) begin
        next_bytes[row][lane] = lane_data[63*lane + 9*row +: 8];
      end
      characters[0] = lane_data[9*row +: 9];
      characters[1] = lane_data[63 + 9*row +: 9];
      tail_pad = &{pair_pad_q[3][row], pair_pad_q[2][row], pair_pad_q[1][row]};
      first_pad = characters[0] == CHAR_PAD;
      second_pad = characters[1] == CHAR_PAD;
      first_data = !characters[0][8];
      first_end = characters[0] == CHAR_EGP;
      first_end_bad = characters[0] == CHAR_EBP;
      second_end = characters[1] == CHAR_EGP;
      second_end_bad = characters[1] == CHAR_EBP;
      next_open[row] = !(first_pad && second_pad);
      if (!next_open[row] && tail_pad) begin
        next_kind[row] = ROW_FILLER;
      end else if (characters[0] == CHAR_SDP) begin
        next_kind[row] = ROW_START;
      end else if (first_data && second_pad && tail_pad) begin
        next_kind[row] = ROW_HELD;
      end else if (first_data && second_end && tail_pad) begin
        next_kind[row] = ROW_END;
      end else if (first_data && second_end_bad && tail_pad) begin
        next_kind[row] = ROW_END_BAD;
      end else if (first_end && second_pad && tail_pad) begin
        next_kind[row] = ROW_END;
      end else if (first_end_bad && second_pad && tail_pad) begin
        next_kind[row] = ROW_END_BAD;
      end else begin
        next_kind[row] = ROW_DATA;
      end
    end
    // Take a word only when every lane popped one
    next_valid = all_valid_q;
  end

  // Stage 3: look-ahead register

  logic                 ahead_valid;
  logic [6:0][2:0]      ahead_kind;
  logic [6:0][7:0][7:0] ahead_bytes;

  always_ff @(posedge clock) begin
    ahead_bytes <= next_bytes;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ahead_valid <= 1'b0;
      ahead_kind <= '0;
    end else begin
      ahead_valid <= next_valid;
      ahead_kind <= next_kind;
    end
  end

  // Stage 4: destripe into the output register

  // Find the first row of the newest word that is not a filler
  // Its kind and lane 0 byte serve the last rows of the word ahead. This is the
  // only logic of the stage that does not start at the look-ahead register, so
  // it starts at the registered flags alone, apart from lane 0's bytes. The
  // first row with a character other than PAD in lane 0 or 1 is found from
  // these two lanes alone. A row before it that is not a filler has PAD in
  // lane 0 and cannot be an end.
  logic [6:0] first_open;
  (* keep *)
  logic       next_first_end;
  (* keep *)
  logic [7:0] next_first_byte;

  always_comb begin
    logic       open_is_first;
    logic [7:0] open_byte;
    for (int row = 0; row < 7; row++) begin
      first_open[row] = head_row_q == 3'(row);
    end
    next_first_end = 1'b0;
    open_is_first = first_open[0];
    open_byte = '0;
    for (int row = 0; row < 7; row++) begin
      next_first_end |= next_valid && first_open[row] && head_end_q && tail_prefix[row];
      if (row > 0) begin
        open_is_first |= first_open[row] && tail_prefix[row-1];
      end
      open_byte |= {8{first_open[row]}} & next_bytes[row][0];
    end
    if (!next_valid) begin
      next_first_byte = next_bytes[6][0];
    end else if (open_is_first) begin
      next_first_byte = open_byte;
    end else begin
      next_first_byte = CHAR_PAD[7:0];
    end
  end

  // Find the first row after each row that is not a filler, within the word
  // ahead or else in the newest word
  logic [6:0]      ahead_found;
  logic [6:0]      ahead_follow_end;
  logic [6:0][7:0] ahead_follow_byte;
  logic [6:0]      follow_end;
  logic [6:0][7:0] follow_byte;

  always_comb begin
    logic       found;
    logic       kind_end;
    logic [7:0] first_byte;
    found = 1'b0;
    kind_end = 1'b0;
    first_byte = '0;
    for (int row = 6; row >= 0; row--) begin
      ahead_found[row] = found;
      ahead_follow_end[row] = kind_end;
      ahead_follow_byte[row] = first_byte;
      if (ahead_kind[row] != ROW_FILLER) begin
        found = 1'b1;
        kind_end = ahead_kind[row] == ROW_END || ahead_kind[row] == ROW_END_BAD;
        first_byte = ahead_bytes[row][0];
      end
    end
    for (int row = 0; row < 7; row++) begin
      follow_end[row] = ahead_found[row] ? ahead_follow_end[row] : next_first_end;
      follow_byte[row] = ahead_found[row] ? ahead_follow_byte[row] : next_first_byte;
    end
  end

  // Follow the packet through the rows of the word
  logic [1:0]      packet_state;
  logic [1:0]      state_next;
  logic [6:0]      row_data;
  logic [6:0]      row_shifted;
  logic [6:0]      row_start;
  logic [6:0]      row_last;
  logic [1:0]      bad_count;
  logic [6:0][63:0] row_bytes;

  always_comb begin
    logic [1:0] state;
    state = packet_state;
    bad_count = '0;
    for (int row = 0; row < 7; row++) begin
      row_data[row] = 1'b0;
      row_shifted[row] = 1'b0;
      row_start[row] = 1'b0;
      if (ahead_valid) begin
        case (ahead_kind[row])
          ROW_START: begin
            row_data[row] = 1'b1;
            row_shifted[row] = 1'b1;
            row_start[row] = 1'b1;
            state = PACKET_SHIFTED;
          end
          ROW_DATA: begin
            row_data[row] = state != PACKET_CLOSED;
            row_shifted[row] = state == PACKET_SHIFTED;
          end
          ROW_HELD: begin
            if (state == PACKET_SHIFTED) begin
              state = PACKET_UNSHIFTED;
            end
          end
          ROW_END, ROW_END_BAD: begin
            if (state != PACKET_CLOSED && ahead_kind[row] == ROW_END_BAD) begin
              bad_count = bad_count == 2'd3 ? 2'd3 : bad_count + 2'd1;
            end
            state = PACKET_CLOSED;
          end
          default: ;
        endcase
      end
      row_last[row] = row_data[row] && follow_end[row];
      if (row_shifted[row]) begin
        row_bytes[row] = {follow_byte[row], ahead_bytes[row][7:1]};
      end else begin
        row_bytes[row] = ahead_bytes[row];
      end
    end
    state_next = link_up_next ? state : PACKET_CLOSED;
  end

  always_ff @(posedge clock) begin
    ll_rx_data <= row_bytes;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      packet_state <= PACKET_CLOSED;
      ll_rx_valid <= 1'b0;
      ll_rx_start <= '0;
      ll_rx_end <= '0;
      ll_rx_pad <= '0;
      bad_packets <= '0;
    end else begin
      packet_state <= state_next;
      ll_rx_valid <= link_up_next && |row_data;
      ll_rx_start <= row_start;
      ll_rx_end <= row_last;
      ll_rx_pad <= ~row_data;
      bad_packets <= link_up_next ? bad_count : 2'd0;
    end
  end

endmodule
