// Receive FIFO

module khojak_rx_fifo
  import khojak_pkg::*;
(
  input  logic                 write_clock,
  input  logic                 write_reset_n,
  input  logic [WORD_BITS-1:0] write_data,
  input  logic                 write_error,
  input  logic                 write_valid,
  input  logic                 read_clock,
  input  logic                 read_reset_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic                 ctl_release,
  input  logic                 ctl_drop,
  input  logic                 ctl_restart,
  output logic [WORD_BITS-1:0] rx_data,
  output logic                 rx_valid,
  output logic                 rx_error,
  output logic                 sts_marker,
  output logic                 sts_locked,
  output logic                 sts_fill_low,
  output logic                 sts_fill_high,
  output logic                 sts_overflow,
  output logic [7:0]           sts_fill
);

  // Read-side timing in core clock cycles, m being the cycle in which sts_marker is high:
  //   m-4  the MARKER's address is on the SRAM read port with read_enable high
  //   m-3  the macro drives the MARKER on its read data
  //   m-2  the MARKER is in capture_q and is recognized there
  //   m-1  the MARKER is in data_q
  //   m    sts_marker is high and the MARKER is in queue stage 0
  //   m+7  the MARKER is in queue stage 7, the head
  // A release in the release slot m+6 is in release_q in m+7, so the MARKER pops in m+7
  // and nothing stops. A release first high at the port in cycle r > m+6 pops it in r+1,
  // after r-(m+6) cycles in which the queue, the SRAM reads and rx_valid stop. A word popped
  // in cycle p shows on rx_data, rx_valid and rx_error in p+1.
  //
  // The first SKIP word of a set is in capture_q in the cycle in which the third one would be
  // read, so a drop reads the next address instead. drop_q then holds the ctl_drop of the
  // cycle in which the first SKIP word left the SRAM. A MARKER counts only after three SKIP
  // words, so that a line error that turns a SKIP word into a MARKER cannot pair a lane early.

  localparam int QUEUE_STAGES = 8;
  localparam int HOLD_LIMIT = 128;
  localparam int POINTER_BITS = 9;
  localparam logic [WORD_BITS-1:0] MARKER_WORD = {CHAR_MRK, {(CHARS - 2){CHAR_SKP}}, CHAR_COM};

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_FILLING,
    READ_RUNNING
  } read_state_t;

  function automatic logic [POINTER_BITS-1:0] binary_to_gray(input logic [POINTER_BITS-1:0] value);
    binary_to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] value);
    gray_to_binary[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      gray_to_binary[i] = gray_to_binary[i+1] ^ value[i];
    end
  endfunction

  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] write_gray_q;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] read_gray_write_side;
  logic                    full;
  logic                    write_enable;
  logic                    dropping;
  logic                    overflow_active_q;
  logic                    overflow_toggle_q;
  logic [63:0]             sram_write_data;
  logic [63:0]             sram_read_data;

  logic                    release_q;
  logic                    drop_q;
  logic                    restart_q;
  logic                    discard;
  logic [POINTER_BITS-1:0] write_gray_read_side;
  logic [POINTER_BITS-1:0] write_pointer_read_q;
  logic                    locked_sync;
  logic                    overflow_toggle_sync;
  logic                    overflow_seen_q;
  read_state_t             state_q;
  logic                    running;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_plus_q;
  logic [POINTER_BITS-1:0] read_gray_q;
  logic [7:0]              read_address;
  logic [POINTER_BITS-1:0] pointer_plus_two;
  logic [POINTER_BITS-1:0] pointer_plus_three;
  logic [POINTER_BITS-1:0] read_next;
  logic [POINTER_BITS-1:0] read_next_plus;
  logic [POINTER_BITS-1:0] read_next_gray;
  logic [POINTER_BITS-1:0] fill;
  logic                    available;
  logic                    available_two;
  logic                    read_enable;
  logic                    drop_now;
  logic                    head_marker;
  logic                    hold_expired;
  logic [7:0]              hold_count_q;
  logic                    stall;
  logic                    advance;
  logic                    queue_clock;
  logic                    macro_valid_q;
  logic [63:0]             capture_q;
  logic                    capture_valid_q;
  logic [63:0]             read_word;
  logic                    capture_skip;
  logic                    capture_marker;
  logic                    capture_exact_marker;
  logic [2:0]              capture_skp_count;
  logic [1:0]              skip_run_q;
  logic [63:0]             data_q;
  logic                    data_valid_q;
  logic                    data_skip_q;
  logic                    data_marker_q;
  logic                    first_skip;
  logic [QUEUE_STAGES-1:0][63:0] queue_data_q;
  logic [QUEUE_STAGES-1:0] queue_valid_q;
  logic [QUEUE_STAGES-1:0] queue_skip_q;
  logic [QUEUE_STAGES-1:0] queue_marker_q;
  logic                    pop;

  // Check for a full FIFO against the synchronized read pointer
  khojak_synchronizer #(
    .WIDTH(POINTER_BITS)
  ) u_read_pointer_synchronizer (
    .clock(write_clock),
    .reset_n(write_reset_n),
    .data_in(read_gray_q),
    .data_out(read_gray_write_side)
  );

  assign full = (write_gray_q == {~read_gray_write_side[POINTER_BITS-1:POINTER_BITS-2], read_gray_write_side[POINTER_BITS-3:0]});
  assign write_enable = write_valid && !full;
  assign dropping = write_valid && full;
  assign write_next = write_pointer_q + 1'b1;

  // Write each word, and count a run of dropped words as one overflow toggle
  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
      overflow_active_q <= 1'b0;
      overflow_toggle_q <= 1'b0;
    end else begin
      if (write_enable) begin
        write_pointer_q <= write_next;
        write_gray_q <= binary_to_gray(write_next);
      end
      if (dropping && !overflow_active_q) begin
        overflow_toggle_q <= !overflow_toggle_q;
      end
      if (dropping) begin
        overflow_active_q <= 1'b1;
      end else if (write_enable) begin
        overflow_active_q <= 1'b0;
      end
    end
  end

  // Store the word with its error flag in bit 63
  assign sram_write_data = {write_error, write_data};

  khojak_sram_2p_256x32 u_sram_low (
    .write_clock(write_clock),
    .write_enable(write_enable),
    .write_address(write_pointer_q[7:0]),
    .write_data(sram_write_data[31:0]),
    .read_clock(read_clock),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(sram_read_data[31:0])
  );

  khojak_sram_2p_256x32 u_sram_high (
    .write_clock(write_clock),
    .write_enable(write_enable),
    .write_address(write_pointer_q[7:0]),
    .write_data(sram_write_data[63:32]),
    .read_clock(read_clock),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(sram_read_data[63:32])
  );

  // Register the control inputs
  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      release_q <= 1'b0;
      drop_q <= 1'b0;
      restart_q <= 1'b0;
    end else begin
      release_q <= ctl_release;
      drop_q <= ctl_drop;
      restart_q <= ctl_restart;
    end
  end

  // Bring the write pointer, lock and overflow across
  khojak_synchronizer #(
    .WIDTH(POINTER_BITS)
  ) u_write_pointer_synchronizer (
    .clock(read_clock),
    .reset_n(read_reset_n),
    .data_in(write_gray_q),
    .data_out(write_gray_read_side)
  );

  khojak_synchronizer #(
    .WIDTH(1)
  ) u_lock_synchronizer (
    .clock(read_clock),
    .reset_n(read_reset_n),
    .data_in(write_valid),
    .data_out(locked_sync)
  );

  khojak_synchronizer #(
    .WIDTH(1)
  ) u_overflow_synchronizer (
    .clock(read_clock),
    .reset_n(read_reset_n),
    .data_in(overflow_toggle_q),
    .data_out(overflow_toggle_sync)
  );

  // Convert the write pointer a cycle ahead of its use
  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      write_pointer_read_q <= '0;
    end else begin
      write_pointer_read_q <= gray_to_binary(write_gray_read_side);
    end
  end

  assign fill = write_pointer_read_q - read_pointer_q;
  assign available = (write_pointer_read_q != read_pointer_q);
  assign available_two = available && (write_pointer_read_q != read_pointer_plus_q);
  // Stop at once on a restart, which empties the queue and waits for the start mark again
  assign running = (state_q == READ_RUNNING) && !restart_q;
  assign discard = (state_q == READ_IDLE) || restart_q;

  // Hold with a MARKER at the head until the release or the hold limit
  assign head_marker = queue_valid_q[QUEUE_STAGES-1] && queue_marker_q[QUEUE_STAGES-1];
  assign hold_expired = (hold_count_q == 8'(HOLD_LIMIT));
  assign stall = running && head_marker && !release_q && !hold_expired;
  assign advance = !stall;

  // Bypass the memory in test mode, so that scan capture sees the write data
  assign read_word = test_mode ? sram_write_data : capture_q;

  // Read one word per cycle, and skip the third SKIP word of a set on a drop
  // The words are recognized ahead of the test-mode bypass, which would
  // otherwise lie on the drop decision's path into the read address.
  // A word with SKP in at least five of its seven characters is a SKIP word, damaged or
  // not: one line error, in any character, or a SKIP word received one character out of
  // place leaves five or six SKP characters, and no other word holds SKP at all.
  always_comb begin
    capture_skp_count = 3'd0;
    for (int character = 0; character < CHARS; character++) begin
      capture_skp_count += 3'(capture_q[9*character +: 9] == CHAR_SKP);
    end
  end

  assign capture_exact_marker = (capture_q[WORD_BITS-1:0] == MARKER_WORD);
  assign capture_marker = capture_exact_marker && &skip_run_q;
  assign capture_skip = (capture_skp_count >= 3'd5) && !capture_marker;
  assign first_skip = capture_valid_q && capture_skip && data_valid_q && !data_skip_q;
  assign read_enable = running && advance && available;
  assign drop_now = read_enable && first_skip && macro_valid_q && drop_q && available_two;
  assign read_address = drop_now ? read_pointer_plus_q[7:0] : read_pointer_q[7:0];

  // Add to the pointer ahead of the drop decision, which then only selects
  assign pointer_plus_two = read_pointer_q + 9'd2;
  assign pointer_plus_three = read_pointer_q + 9'd3;
  assign read_next = drop_now ? pointer_plus_two : read_pointer_plus_q;
  assign read_next_plus = drop_now ? pointer_plus_three : pointer_plus_two;
  assign read_next_gray = drop_now ? binary_to_gray(pointer_plus_two) : binary_to_gray(read_pointer_plus_q);

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      state_q <= READ_IDLE;
      read_pointer_q <= '0;
      read_pointer_plus_q <= 9'd1;
      read_gray_q <= '0;
      hold_count_q <= 8'd0;
    end else begin
      case (state_q)
        READ_IDLE: begin
          if (locked_sync) begin
            state_q <= READ_FILLING;
          end
        end
        READ_FILLING: begin
          if (!locked_sync) begin
            state_q <= READ_IDLE;
          end else if (!restart_q && fill >= 9'(FIFO_START_MARK)) begin
            state_q <= READ_RUNNING;
          end
        end
        default: begin
          if (!locked_sync) begin
            state_q <= READ_IDLE;
          end else if (restart_q) begin
            state_q <= READ_FILLING;
          end
        end
      endcase

      // Discard the stored words while the lane is not locked, and on a restart
      if (discard) begin
        read_pointer_q <= write_pointer_read_q;
        read_pointer_plus_q <= write_pointer_read_q + 1'b1;
        read_gray_q <= binary_to_gray(write_pointer_read_q);
      end else if (read_enable) begin
        read_pointer_q <= read_next;
        read_pointer_plus_q <= read_next_plus;
        read_gray_q <= read_next_gray;
      end

      hold_count_q <= stall ? hold_count_q + 1'b1 : 8'd0;
    end
  end

  // Clock the queue only when it moves
  khojak_clock_gate u_queue_clock_gate (
    .clock(read_clock),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clock(queue_clock)
  );

  // Take the SRAM read data into capture_q with no logic in front, because the read access
  // leaves no time for any. The macro keeps its read data while no read is issued, so
  // capture_q can wait through a hold.
  always_ff @(posedge queue_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      capture_q <= '0;
      data_q <= '0;
      queue_data_q <= '0;
    end else begin
      capture_q <= sram_read_data;
      data_q <= read_word;
      queue_data_q <= {queue_data_q[QUEUE_STAGES-2:0], data_q};
    end
  end

  always_ff @(posedge queue_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      macro_valid_q <= 1'b0;
      capture_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
      data_skip_q <= 1'b0;
      data_marker_q <= 1'b0;
      queue_valid_q <= '0;
      queue_skip_q <= '0;
      queue_marker_q <= '0;
      skip_run_q <= 2'd3;
    end else if (!running) begin
      macro_valid_q <= 1'b0;
      capture_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
      data_skip_q <= 1'b0;
      data_marker_q <= 1'b0;
      queue_valid_q <= '0;
      queue_skip_q <= '0;
      queue_marker_q <= '0;
      skip_run_q <= 2'd3;
    end else begin
      // Count the SKIP words in a row, a dropped one included
      if (capture_valid_q) begin
        if (!capture_skip) begin
          skip_run_q <= 2'd0;
        end else if (skip_run_q == 2'd3 || (skip_run_q == 2'd2 && drop_now)) begin
          skip_run_q <= 2'd3;
        end else begin
          skip_run_q <= skip_run_q + 2'd1 + 2'(drop_now);
        end
      end

      macro_valid_q <= read_enable;
      capture_valid_q <= macro_valid_q;
      data_valid_q <= capture_valid_q;
      data_skip_q <= capture_skip;
      data_marker_q <= capture_marker;
      queue_valid_q <= {queue_valid_q[QUEUE_STAGES-2:0], data_valid_q};
      queue_skip_q <= {queue_skip_q[QUEUE_STAGES-2:0], data_skip_q};
      queue_marker_q <= {queue_marker_q[QUEUE_STAGES-2:0], data_marker_q};
    end
  end

  // Pop from the head, and pass on every word but SKIP and MARKER
  assign pop = running && advance && queue_valid_q[QUEUE_STAGES-1];

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      rx_data <= '0;
      rx_valid <= 1'b0;
      rx_error <= 1'b0;
    end else begin
      rx_data <= queue_data_q[QUEUE_STAGES-1][WORD_BITS-1:0];
      rx_valid <= pop && !queue_skip_q[QUEUE_STAGES-1] && !queue_marker_q[QUEUE_STAGES-1];
      rx_error <= pop && queue_data_q[QUEUE_STAGES-1][63];
    end
  end

  // Report the status
  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      sts_marker <= 1'b0;
      sts_locked <= 1'b0;
      sts_fill <= 8'd0;
      sts_fill_low <= 1'b0;
      sts_fill_high <= 1'b0;
      overflow_seen_q <= 1'b0;
      sts_overflow <= 1'b0;
    end else begin
      sts_marker <= running && advance && data_valid_q && data_marker_q;
      sts_locked <= running;
      sts_fill <= fill[8] ? 8'hFF : fill[7:0];
      sts_fill_low <= (fill < 9'(FIFO_LOW_MARK));
      sts_fill_high <= (fill > 9'(FIFO_HIGH_MARK));
      overflow_seen_q <= overflow_toggle_sync;
      sts_overflow <= overflow_toggle_sync ^ overflow_seen_q;
    end
  end

endmodule
