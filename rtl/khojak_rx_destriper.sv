// Receive destriper

module khojak_rx_destriper
  import khojak_pkg::*;
(
  input  logic         clock,
  input  logic         reset_n,
  input  logic         link_up,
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
  logic            head_bad;
  logic [3:1][6:0] pair_pad_q;
  logic [2:0]      head_row_q;
  logic            head_end_q;
  logic            head_bad_q;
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
    head_bad = 1'b0;
    for (int row = 6; row >= 0; row--) begin
      logic [1:0][8:0] characters;
      characters[0] = rx_data[9*row +: 9];
      characters[1] = rx_data[63 + 9*row +: 9];
      if (!(characters[0] == CHAR_PAD && characters[1] == CHAR_PAD)) begin
        head_row = 3'(row);
        head_end = (!characters[0][8] && (characters[1] == CHAR_EGP || characters[1] == CHAR_EBP))
                || ((characters[0] == CHAR_EGP || characters[0] == CHAR_EBP) && characters[1] == CHAR_PAD);
        head_bad = (!characters[0][8] && characters[1] == CHAR_EBP)
                || (characters[0] == CHAR_EBP && characters[1] == CHAR_PAD);
      end
    end
  end

  always_ff @(posedge clock) begin
    pair_pad_q <= pair_pad;
    head_row_q <= head_row;
    head_end_q <= head_end;
    head_bad_q <= head_bad;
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
  logic       next_first_bad;
  logic       ahead_first_bad;
  (* keep *)
  logic [7:0] next_first_byte;

  always_comb begin
    logic       open_is_first;
    logic [7:0] open_byte;
    for (int row = 0; row < 7; row++) begin
      first_open[row] = head_row_q == 3'(row);
    end
    next_first_end = 1'b0;
    next_first_bad = 1'b0;
    open_is_first = first_open[0];
    open_byte = '0;
    for (int row = 0; row < 7; row++) begin
      next_first_end |= next_valid && first_open[row] && head_end_q && tail_prefix[row];
      next_first_bad |= next_valid && first_open[row] && head_bad_q && tail_prefix[row];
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

  // Keep whether the newest word's first row that is not a filler ends a packet
  // by EBP, for the cycle in which it is the word ahead
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ahead_first_bad <= 1'b0;
    end else begin
      ahead_first_bad <= next_first_bad;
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
    for (int row = 0; row < 7; row++) begin
      ahead_found[row] = 1'b0;
      ahead_follow_end[row] = 1'b0;
      ahead_follow_byte[row] = '0;
      for (int later = row + 1; later < 7; later++) begin
        logic first;
        first = ahead_kind[later] != ROW_FILLER;
        for (int middle = row + 1; middle < later; middle++) begin
          first &= ahead_kind[middle] == ROW_FILLER;
        end
        ahead_found[row] |= first;
        ahead_follow_end[row] |= first && (ahead_kind[later] == ROW_END || ahead_kind[later] == ROW_END_BAD);
        ahead_follow_byte[row] |= {8{first}} & ahead_bytes[later][0];
      end
    end
    for (int row = 0; row < 7; row++) begin
      follow_end[row] = ahead_found[row] ? ahead_follow_end[row] : next_first_end;
      follow_byte[row] = ahead_found[row] ? ahead_follow_byte[row] : next_first_byte;
    end
  end

  // Follow the packet through the rows of the word
  // The state ahead of a row is set by the last START, HELD or END row before
  // it, or else by packet_state, so all rows are found at once and ahead_valid
  // only gates the results. This keeps row_shifted, which selects 64 output
  // bits a row, a few gates from the look-ahead register. bad_count is kept,
  // so that link_up_next, which comes late from the link training, only
  // selects between two sums beside bad_packets. An EBP row that only filler
  // rows precede in its word ends a packet whose last row came out a cycle
  // earlier, so it counts under that cycle's link state, which is link_up.
  logic [1:0]      packet_state;
  logic [1:0]      state_next;
  logic [6:0]      row_data;
  logic [6:0]      row_shifted;
  logic [6:0]      row_start;
  logic [6:0]      row_last;
  (* keep *)
  logic [1:0]      bad_count;
  logic            bad_carried;
  (* keep *)
  logic [1:0]      bad_up;
  (* keep *)
  logic [1:0]      bad_down;
  logic [6:0][63:0] row_bytes;

  logic [6:0] kind_start;
  logic [6:0] kind_data;
  logic [6:0] kind_held;
  logic [6:0] kind_end;
  logic [6:0] kind_end_bad;
  logic [7:0] open_set;
  logic [7:0] open_kept;
  logic [7:0] shifted_set;
  logic [7:0] shifted_kept;
  logic [7:0] open_before;
  logic [7:0] shifted_before;

  // Decode the rows of the word ahead
  always_comb begin
    for (int row = 0; row < 7; row++) begin
      kind_start[row] = ahead_kind[row] == ROW_START;
      kind_data[row] = ahead_kind[row] == ROW_DATA;
      kind_held[row] = ahead_kind[row] == ROW_HELD;
      kind_end_bad[row] = ahead_kind[row] == ROW_END_BAD;
      kind_end[row] = ahead_kind[row] == ROW_END || kind_end_bad[row];
    end
  end

  // Join two runs of rows, each as whether its last setting row is a START and
  // whether it has a setting row at all
  function automatic logic [1:0] join_rows(logic [1:0] earlier, logic [1:0] later);
    join_rows = {later[1] || (!later[0] && earlier[1]), earlier[0] || later[0]};
  endfunction

  // Join the rows before each row in a tree, and before row 7 for the whole word
  function automatic logic [7:0][1:0] rows_before(logic [6:0][1:0] rows);
    logic [1:0] first_pair;
    logic [1:0] second_pair;
    logic [1:0] first_four;
    first_pair = join_rows(rows[0], rows[1]);
    second_pair = join_rows(rows[2], rows[3]);
    first_four = join_rows(first_pair, second_pair);
    rows_before[0] = 2'b00;
    rows_before[1] = rows[0];
    rows_before[2] = first_pair;
    rows_before[3] = join_rows(first_pair, rows[2]);
    rows_before[4] = first_four;
    rows_before[5] = join_rows(first_four, rows[4]);
    rows_before[6] = join_rows(first_four, join_rows(rows[4], rows[5]));
    rows_before[7] = join_rows(first_four, join_rows(join_rows(rows[4], rows[5]), rows[6]));
  endfunction

  // Find the state ahead of each row, and after the last row as row 7
  always_comb begin
    logic [6:0][1:0] open_rows;
    logic [6:0][1:0] shifted_rows;
    logic [7:0][1:0] open_runs;
    logic [7:0][1:0] shifted_runs;
    for (int row = 0; row < 7; row++) begin
      open_rows[row] = {kind_start[row], kind_start[row] || kind_end[row]};
      shifted_rows[row] = {kind_start[row], kind_start[row] || kind_end[row] || kind_held[row]};
    end
    open_runs = rows_before(open_rows);
    shifted_runs = rows_before(shifted_rows);
    for (int row = 0; row < 8; row++) begin
      open_set[row] = open_runs[row][1];
      open_kept[row] = !open_runs[row][0];
      shifted_set[row] = shifted_runs[row][1];
      shifted_kept[row] = !shifted_runs[row][0];
      open_before[row] = open_set[row] || open_kept[row] && packet_state != PACKET_CLOSED;
      shifted_before[row] = shifted_set[row] || shifted_kept[row] && packet_state == PACKET_SHIFTED;
    end
  end

  // Frame the rows and count the bad packets that end in this word
  always_comb begin
    logic [1:0] state;
    bad_count = '0;
    for (int row = 0; row < 7; row++) begin
      row_start[row] = ahead_valid && kind_start[row];
      row_data[row] = ahead_valid && (kind_start[row] || kind_data[row] && open_before[row]);
      row_shifted[row] = ahead_valid && (kind_start[row] || kind_data[row] && shifted_before[row]);
      if (ahead_valid && kind_end_bad[row] && open_before[row]) begin
        bad_count = bad_count == 2'd3 ? 2'd3 : bad_count + 2'd1;
      end
      row_last[row] = row_data[row] && follow_end[row];
      if (row_shifted[row]) begin
        row_bytes[row] = {follow_byte[row], ahead_bytes[row][7:1]};
      end else begin
        row_bytes[row] = ahead_bytes[row];
      end
    end

    // Keep packet_state when no row starts or ends a packet, apart from a
    // HELD row, which ends the shift
    if (!ahead_valid) begin
      state = packet_state;
    end else if (!open_kept[7]) begin
      state = shifted_set[7] ? PACKET_SHIFTED : open_set[7] ? PACKET_UNSHIFTED : PACKET_CLOSED;
    end else if (packet_state == PACKET_SHIFTED && !shifted_kept[7]) begin
      state = PACKET_UNSHIFTED;
    end else begin
      state = packet_state;
    end
    state_next = link_up_next ? state : PACKET_CLOSED;
  end

  // Sum the bad ends for either link state of this cycle
  assign bad_carried = ahead_valid && ahead_first_bad && packet_state != PACKET_CLOSED;
  assign bad_up = bad_carried && !link_up ? bad_count - 2'd1 : bad_count;
  assign bad_down = {1'b0, bad_carried && link_up};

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
      bad_packets <= link_up_next ? bad_up : bad_down;
    end
  end

endmodule
