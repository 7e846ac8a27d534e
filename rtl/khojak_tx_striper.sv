// Transmit striper

module khojak_tx_striper
  import khojak_pkg::*;
#(
  parameter int BOUNDARIES_PER_CYCLE = 2
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [447:0] ll_tx_data,
  input  logic [6:0]   ll_tx_start,
  input  logic [6:0]   ll_tx_end,
  input  logic [6:0]   ll_tx_pad,
  input  logic         ll_tx_valid,
  output logic         ll_tx_ready,
  input  logic         link_up,
  input  logic         link_up_next,
  input  logic         skip_request,
  output logic         flush_done,
  input  logic         order_valid,
  input  logic [2:0]   order_type,
  output logic [2:0]   tx_type,
  output logic [503:0] tx_data
);

  // Stop elaboration for a packer that would need a second pass
  if (BOUNDARIES_PER_CYCLE != 2) begin : g_unsupported
    khojak_tx_striper_supports_two_boundaries_per_cycle_only u_unsupported ();
  end

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_START = 3'd1;
  localparam logic [2:0] KIND_SHIFTED = 3'd2;
  localparam logic [2:0] KIND_UNSHIFTED = 3'd3;
  localparam logic [2:0] KIND_END_SHIFTED = 3'd4;
  localparam logic [2:0] KIND_END_UNSHIFTED = 3'd5;
  localparam logic [2:0] KIND_HELD = 3'd6;

  localparam logic [1:0] FLUSH_IDLE = 2'd0;
  localparam logic [1:0] FLUSH_FIRST = 2'd1;
  localparam logic [1:0] FLUSH_DRAIN = 2'd2;

  // Stage 1: input register

  logic       input_clock;
  logic       word_valid;
  logic [6:0] word_start;
  logic [6:0] word_end;
  logic [6:0] word_pad;

  // Gate the input register with ll_tx_ready. A stalled word is held by the
  // stopped clock, so the link-layer inputs reach the flops without a hold mux.
  khojak_clock_gate u_input_gate (
    .clock(clock),
    .enable(ll_tx_ready),
    .test_enable(scan_en),
    .gated_clock(input_clock)
  );

  always_ff @(posedge input_clock or negedge reset_n) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      word_start <= '0;
      word_end <= '0;
      word_pad <= '0;
    end else begin
      word_valid <= ll_tx_valid;
      word_start <= ll_tx_start;
      word_end <= ll_tx_end;
      word_pad <= ll_tx_pad;
    end
  end

  // Stage 2: packer control

  logic            word_taken;
  logic [3:0]      carry_count;
  logic [7:0][2:0] carry_kind;
  logic            packet_open;
  logic            packet_unshifted;
  logic [6:0][2:0] send_kind;
  logic [6:0][2:0] send_source;
  logic [7:0][2:0] carry_source;
  logic            send_data;
  logic [1:0]      flush_state;
  logic [1:0]      hold_count;

  logic word_pending;
  logic stall;
  logic consume;

  assign word_pending = word_valid && !word_taken;
  assign stall = carry_count >= 4'd7;
  assign consume = link_up && word_pending && !stall;

  // Count the lane rows that each link-layer row makes
  logic [6:0]      row_used;
  logic [6:0]      row_closed;
  logic [3:0]      word_entries;
  logic [6:0]      row_aligned_shifted;
  logic [6:0][2:0] data_kind;
  logic [6:0][2:0] end_kind;
  logic            word_has_start;

  always_comb begin
    logic started;
    row_used = ~word_pad;
    row_closed = ~word_pad & word_end;
    started = 1'b0;
    for (int row = 0; row < 7; row++) begin
      started = started || (row_used[row] && word_start[row]);
      row_aligned_shifted[row] = started || !packet_unshifted;
      if (word_start[row]) begin
        data_kind[row] = KIND_START;
      end else if (row_aligned_shifted[row]) begin
        data_kind[row] = KIND_SHIFTED;
      end else begin
        data_kind[row] = KIND_UNSHIFTED;
      end
      end_kind[row] = row_aligned_shifted[row] ? KIND_END_SHIFTED : KIND_END_UNSHIFTED;
    end
    word_has_start = started;
  end

  // Place the carried rows and the new rows in one stream, oldest first
  // Each new entry goes to carry_count plus its rank, the count of the new
  // entries before it: one for every used row and one more after a closed
  // row. The ranks are one-hot and summed in a tree over the rows, and
  // carry_count shifts the ranked entries only at the end, so that no row
  // waits for every row before it and no adder lies in the row selects.
  logic [14:0]      word_rank;
  logic [14:0][6:0] rank_select;
  logic [14:0][2:0] rank_kind;
  logic [6:0]       carry_at;
  logic [6:0]       stream_end;
  logic [14:0][7:0] stream_select;
  logic [14:0][2:0] stream_kind;

  // Add two one-hot counts, dropping counts past the stream
  function automatic logic [14:0] add_counts(logic [14:0] first, logic [14:0] second);
    add_counts = '0;
    for (int first_count = 0; first_count < 15; first_count++) begin
      for (int second_count = 0; first_count + second_count < 15; second_count++) begin
        add_counts[first_count + second_count] |= first[first_count] && second[second_count];
      end
    end
  endfunction

  always_comb begin
    logic [6:0][14:0] step;
    logic [14:0]      first_pair;
    logic [14:0]      second_pair;
    logic [14:0]      third_pair;
    logic [14:0]      first_four;
    logic [6:0][14:0] rank;
    logic [6:0][14:0] end_rank;

    // Rank the rows
    for (int row = 0; row < 7; row++) begin
      step[row] = {12'd0, row_closed[row], row_used[row] && !row_closed[row], !row_used[row]};
    end
    first_pair = add_counts(step[0], step[1]);
    second_pair = add_counts(step[2], step[3]);
    third_pair = add_counts(step[4], step[5]);
    first_four = add_counts(first_pair, second_pair);
    rank[0] = 15'd1;
    rank[1] = step[0];
    rank[2] = first_pair;
    rank[3] = add_counts(first_pair, step[2]);
    rank[4] = first_four;
    rank[5] = add_counts(first_four, step[4]);
    rank[6] = add_counts(first_four, third_pair);
    word_rank = add_counts(first_four, add_counts(third_pair, step[6]));
    for (int row = 0; row < 7; row++) begin
      end_rank[row] = rank[row] << 1;
    end

    // Gather the entry of each rank
    for (int count = 0; count < 15; count++) begin
      rank_select[count] = '0;
      rank_kind[count] = KIND_NONE;
      for (int row = 0; row < 7; row++) begin
        if (row_used[row] && rank[row][count]) begin
          rank_select[count][row] = 1'b1;
          rank_kind[count] |= data_kind[row];
        end
        if (row_closed[row] && end_rank[row][count]) begin
          rank_select[count][row] = 1'b1;
          rank_kind[count] |= end_kind[row];
        end
      end
    end

    // Shift the ranked entries past the carried rows
    for (int count = 0; count < 7; count++) begin
      carry_at[count] = carry_count == 4'(count);
    end
    for (int position = 0; position < 15; position++) begin
      stream_select[position] = '0;
      stream_kind[position] = KIND_NONE;
      if (position < 8 && 4'(position) < carry_count) begin
        stream_select[position][7] = 1'b1;
        stream_kind[position] = carry_kind[position%8];
      end
      for (int count = 0; count < 7 && count <= position; count++) begin
        if (consume && carry_at[count]) begin
          stream_select[position][6:0] |= rank_select[position-count];
          stream_kind[position] |= rank_kind[position-count];
        end
      end
    end
    for (int slot = 0; slot < 7; slot++) begin
      logic ends_here;
      ends_here = 1'b0;
      for (int count = 0; count <= slot; count++) begin
        ends_here |= carry_at[count] && word_rank[slot-count];
      end
      stream_end[slot] = consume ? ends_here : carry_at[slot];
    end
  end

  logic [4:0] stream_count;
  logic [3:0] carry_count_next;

  assign word_entries = 4'($countones(row_used)) + 4'($countones(row_closed));

  assign stream_count = {1'b0, carry_count} + (consume ? {1'b0, word_entries} : 5'd0);
  assign carry_count_next = !link_up ? 4'd0
                          : stream_count > 5'd7 ? 4'(stream_count - 5'd7) : 4'd0;

  // Track the packet at the end of the stream
  logic word_open;
  logic word_shifted;
  logic open_next;
  logic shifted_next;
  logic held_row;
  logic unshifted_next;

  always_comb begin
    logic last_closed;
    last_closed = 1'b0;
    for (int row = 0; row < 7; row++) begin
      logic later_used;
      later_used = 1'b0;
      for (int later = row + 1; later < 7; later++) begin
        later_used |= row_used[later];
      end
      last_closed |= row_closed[row] && !later_used;
    end
    word_open = |row_used ? !last_closed : packet_open;
    word_shifted = !packet_unshifted || word_has_start;
    open_next = consume ? word_open : packet_open;
    shifted_next = consume ? word_shifted : !packet_unshifted;
  end

  // Send the held byte in the slot after the last row whenever the stream ends
  // inside this word, in slot 0 when the word before was full. Waiting for the
  // next cycle could leave filler rows, an IDLE word or a SKIP set between the
  // shifted row and its byte 7. The packet goes on unshifted.
  assign held_row = link_up && open_next && shifted_next && |stream_end;
  assign unshifted_next = (link_up && !shifted_next) || held_row;

  // Mark the held-byte row among the seven rows to send
  logic [6:0][2:0] send_kind_next;

  // The held-byte slot never holds a row, so its kind is merged by an OR. The
  // rank of the held byte is found from the word alone, and carry_count shifts
  // it with the rows.
  logic [14:0] rank_held;
  logic [6:0]  held_at;

  always_comb begin
    for (int count = 0; count < 15; count++) begin
      rank_held[count] = word_open && word_shifted && word_rank[count];
    end
    for (int slot = 0; slot < 7; slot++) begin
      held_at[slot] = !consume && carry_at[slot] && packet_open && !packet_unshifted;
      for (int count = 0; count <= slot; count++) begin
        held_at[slot] |= consume && carry_at[count] && rank_held[slot-count];
      end
      send_kind_next[slot] = stream_kind[slot] | (held_at[slot] ? KIND_HELD : KIND_NONE);
      if (!link_up) begin
        send_kind_next[slot] = KIND_NONE;
      end
    end
  end

  // Encode the source of every row to send and to carry
  // Sources 0 to 6 are the rows of the word and 7 is a carried row. A slot
  // without a row may select any source, because its bytes are never framed.
  logic [6:0][2:0] send_source_next;
  logic [7:0][2:0] carry_source_next;

  always_comb begin
    for (int position = 0; position < 15; position++) begin
      logic [2:0] source;
      source = '0;
      for (int row = 0; row < 8; row++) begin
        if (stream_select[position][row]) begin
          source |= 3'(row);
        end
      end
      if (position < 7) begin
        send_source_next[position] = source;
      end else begin
        carry_source_next[position-7] = source;
      end
    end
  end

  // Flush the carry and the held byte ahead of a SKIP set
  logic       drained;
  logic [1:0] flush_state_next;
  logic [1:0] hold_next;

  assign drained = flush_state == FLUSH_DRAIN && !word_pending && carry_count == 4'd0;

  always_comb begin
    flush_state_next = flush_state;
    case (flush_state)
      FLUSH_IDLE:  if (skip_request) flush_state_next = FLUSH_FIRST;
      FLUSH_FIRST: flush_state_next = FLUSH_DRAIN;
      default:     if (drained) flush_state_next = FLUSH_IDLE;
    endcase
  end

  // Keep ready low until the SKIP set has left the output register
  assign hold_next = drained ? 2'd3 : hold_count != 2'd0 ? hold_count - 2'd1 : 2'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ll_tx_ready <= 1'b0;
      word_taken <= 1'b1;
      carry_count <= '0;
      carry_kind <= '0;
      packet_open <= 1'b0;
      packet_unshifted <= 1'b0;
      send_kind <= '0;
      send_source <= '0;
      carry_source <= '0;
      send_data <= 1'b0;
      flush_state <= FLUSH_IDLE;
      hold_count <= '0;
      flush_done <= 1'b0;
    end else begin
      ll_tx_ready <= link_up_next && carry_count_next < 4'd7
                  && flush_state_next == FLUSH_IDLE && hold_next == 2'd0;
      word_taken <= ll_tx_ready ? 1'b0 : word_taken || consume || !link_up;
      carry_count <= carry_count_next;
      for (int slot = 0; slot < 8; slot++) begin
        carry_kind[slot] <= stream_kind[slot+7];
      end
      packet_open <= link_up && open_next;
      packet_unshifted <= unshifted_next;
      send_kind <= send_kind_next;
      send_source <= send_source_next;
      carry_source <= carry_source_next;
      send_data <= link_up && (stream_count != 5'd0 || open_next);
      flush_state <= flush_state_next;
      hold_count <= hold_next;
      flush_done <= drained;
    end
  end

  // Stage 3: row select and framing

  logic [6:0] row_start;
  logic [6:0] row_shifted;
  logic [6:0] row_unshifted;
  logic [6:0] row_end_shifted;
  logic [6:0] row_end_unshifted;
  logic [6:0] row_held;
  logic [6:0] last_row;
  logic [6:0] last_data;

  always_comb begin
    for (int slot = 0; slot < 7; slot++) begin
      row_start[slot] = send_kind[slot] == KIND_START;
      row_shifted[slot] = send_kind[slot] == KIND_SHIFTED;
      row_unshifted[slot] = send_kind[slot] == KIND_UNSHIFTED;
      row_end_shifted[slot] = send_kind[slot] == KIND_END_SHIFTED;
      row_end_unshifted[slot] = send_kind[slot] == KIND_END_UNSHIFTED;
      row_held[slot] = send_kind[slot] == KIND_HELD;
      last_row[slot] = send_kind[slot] != KIND_NONE
                    && (slot == 6 || send_kind[(slot+1)%7] == KIND_NONE);
      last_data[slot] = last_row[slot] && send_kind[slot] != KIND_HELD;
    end
  end

  // Choose the word type. The output register resets to DATA, all zero,
  // because a reset value of one would leave an inverter behind the flop. A
  // receiver ignores a DATA word of zero bytes between packets.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tx_type <= WORD_DATA;
    end else if (order_valid) begin
      tx_type <= order_type;
    end else begin
      tx_type <= link_up && send_data ? WORD_DATA : WORD_IDLE;
    end
  end

  // Lane slices
  // Slice n holds byte n - 1 of every row, the byte that lane n carries in the
  // shifted alignment, and takes byte n from slice n + 1 for unshifted rows.
  logic [7:0][55:0] send_bytes;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [55:0] ll_bytes;

    for (genvar row = 0; row < 7; row++) begin : g_row
      assign ll_bytes[8*row +: 8] = ll_tx_data[64*row + 8*((lane+7)%8) +: 8];
    end

    khojak_tx_lane_slice #(
      .LANE(lane)
    ) u_slice (
      .clock(clock),
      .reset_n(reset_n),
      .input_clock(input_clock),
      .ll_bytes(ll_bytes),
      .send_source(send_source),
      .carry_source(carry_source),
      .row_start(row_start),
      .row_shifted(row_shifted),
      .row_unshifted(row_unshifted),
      .row_end_shifted(row_end_shifted),
      .row_end_unshifted(row_end_unshifted),
      .row_held(row_held),
      .last_row(last_row),
      .last_data(last_data),
      .unshifted_bytes(send_bytes[(lane+1)%8]),
      .send_bytes(send_bytes[lane]),
      .tx_data(tx_data[63*lane +: 63])
    );
  end

endmodule
