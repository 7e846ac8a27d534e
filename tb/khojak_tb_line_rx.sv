// Line receiver and transmit checker

module khojak_tb_line_rx
  import khojak_pkg::*;
  import khojak_bench_pkg::*;
(
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        link_up,
  input logic [69:0] serdes_data [LANES]
);

  typedef enum int {ROW_FILLER, ROW_SDP, ROW_FULL, ROW_HELD, ROW_SHIFTED_END, ROW_END, ROW_OTHER} row_kind_t;

  // Decoder state
  bit acquired;
  bit running_positive [LANES];
  logic [8:0] characters [LANES][CHARS];

  // Ordered sets
  logic [2:0] previous_kind;
  int skip_words;
  longint skip_start = -1;
  longint skip_sets;
  longint skip_gap = -1;
  bit skip_overdue;

  // Cycles of the TS2 sets and of the first word without COM, for the training checks
  longint ts2_cycles [$];
  longint plain_first = -1;
  longint marker_cycles [LANES][$];

  // Scrambler prediction
  logic [15:0] shadow [LANES];
  logic [15:0] shadow_ring [32][LANES];
  logic [15:0] predicted [LANES];
  bit predicted_valid;
  int shadow_wait;
  int scrambler_offset = -1;
  longint idle_words;

  // Destriper
  bit packet_open;
  bit packet_shifted;
  bit packet_checked;
  bit resync = 1'b1;
  logic [55:0] pending_bytes;
  longint pending_cycle;
  int packet_rows;
  longint packets_seen;
  longint packets_cut;
  longint rows_seen;
  longint link_down_cycle = -1000;
  int word_bytes;
  int word_rows;
  int packet_word_bytes [$];
  bit packet_word_flush [$];

  // Row held back until the next row shows whether it ends the packet
  bit deferred_valid;
  bit end_due;
  bit deferred_start;
  logic [63:0] deferred_data;
  longint deferred_low;
  longint deferred_high;

  bit skip_known;
  bit first_word;
  longint first_skip_due = -1;
  bit lost;
  bit skipping;
  int checked_packet = -1;

  // Ordered sets after a disable, up to the first IDLE word
  bit disable_watch;
  int disable_ts1_sets;
  int disable_ts1_late;
  longint disable_idle_cycle = -1;

  function automatic bit is_data(logic [8:0] character);
    return !character[8];
  endfunction

  function automatic row_kind_t row_kind(int slot);
    bit rest_pad = 1'b1;
    bit rest_data = 1'b1;
    bit tail_pad = 1'b1;
    for (int lane = 1; lane < LANES; lane++) begin
      rest_pad &= characters[lane][slot] == CHAR_PAD;
      rest_data &= is_data(characters[lane][slot]);
      if (lane > 1)
        tail_pad &= characters[lane][slot] == CHAR_PAD;
    end
    if (characters[0][slot] == CHAR_PAD && rest_pad)
      return ROW_FILLER;
    if (characters[0][slot] == CHAR_SDP && rest_data)
      return ROW_SDP;
    if (characters[0][slot] == CHAR_EGP && rest_pad)
      return ROW_END;
    if (is_data(characters[0][slot])) begin
      if (rest_data)
        return ROW_FULL;
      if (rest_pad)
        return ROW_HELD;
      if (characters[1][slot] == CHAR_EGP && tail_pad)
        return ROW_SHIFTED_END;
    end
    return ROW_OTHER;
  endfunction

  function automatic logic [2:0] lane_kind(int lane, output bit ordered, output bit bad);
    logic [8:0] fill = characters[lane][1];
    bit same = 1'b1;
    bad = 1'b0;
    ordered = characters[lane][0] == CHAR_COM;
    if (!ordered) begin
      same = 1'b0;
      for (int c = 0; c < CHARS; c++)
        if (!is_data(characters[lane][c])) begin
          same = 1'b1;
          if (characters[lane][c] != CHAR_SDP && characters[lane][c] != CHAR_EGP &&
              characters[lane][c] != CHAR_PAD)
            bad = 1'b1;
        end
      return same ? WORD_DATA : WORD_IDLE;
    end
    for (int c = 3; c < CHARS - 1; c++)
      same &= characters[lane][c] == fill;
    if (fill == CHAR_SKP && same && characters[lane][2] == CHAR_SKP) begin
      if (characters[lane][6] == CHAR_SKP)
        return WORD_SKIP;
      if (characters[lane][6] == CHAR_MRK)
        return WORD_MARKER;
    end
    if ((fill == CHAR_TS1 || fill == CHAR_TS2) && same && characters[lane][6] == fill) begin
      if (characters[lane][2] == 9'(lane))
        return fill == CHAR_TS1 ? WORD_TS1_0 : WORD_TS2_0;
      if (characters[lane][2] == fill)
        return fill == CHAR_TS1 ? WORD_TS1_1 : WORD_TS2_1;
    end
    bad = 1'b1;
    return WORD_SKIP;
  endfunction

  function automatic bit abort_allowed();
    return !link_up || core_cycle - link_down_cycle < 16;
  endfunction

  // Drop the accepted rows left of the packet that went wrong
  function automatic void skip_packet_rows();
    while (tx_expected.size() > 0 && tx_expected[0].packet == checked_packet)
      void'(tx_expected.pop_front());
  endfunction

  function automatic void lose_packet(string text);
    fail(text);
    skipping = packet_checked;
    packet_open = 1'b0;
    packet_checked = 1'b0;
    deferred_valid = 1'b0;
    end_due = 1'b0;
    lost = 1'b1;
  endfunction

  function automatic void abort_packet(string reason);
    if (packet_open && !abort_allowed())
      fail($sformatf("transmit: %s inside packet %0d while the link is up", reason, packets_seen));
    else if (packet_open) begin
      progress($sformatf("transmit: packet %0d cut by the link going down", packets_seen));
      packets_cut++;
    end
    packet_open = 1'b0;
    deferred_valid = 1'b0;
    end_due = 1'b0;
    resync = 1'b1;
  endfunction

  // Compare a finished row with the oldest accepted row
  function automatic void check_row(logic [63:0] data, bit start, bit finish, longint low_cycle,
                                    longint high_cycle);
    tx_row_t expected;
    int latency_low;
    int latency_high;
    rows_seen++;
    if (!packet_checked)
      return;
    if (tx_expected.size() == 0) begin
      fail($sformatf("transmit: row %016h sent but none was accepted", data));
      packet_checked = 1'b0;
      return;
    end
    expected = tx_expected.pop_front();
    latency_low = int'(low_cycle - longint'(line_delay) - expected.accept_cycle);
    latency_high = int'(high_cycle - longint'(line_delay) - expected.accept_cycle);
    if (expected.data != data || expected.start != start || expected.finish != finish) begin
      fail($sformatf("transmit: packet %0d row sent as %016h start %0b end %0b, expected %016h start %0b end %0b",
                     expected.packet, data, start, finish, expected.data, expected.start,
                     expected.finish));
      skipping = 1'b1;
      packet_checked = 1'b0;
      return;
    end
    // Keep every byte within 6 to 8 cycles. A row waits at most two cycles in the carry, also
    // with six rows carried into a word with two ends, eight rows carried into a flush, or a
    // 280-byte packet ending on row 0 with a SKIP set due.
    if (latency_low < 6 || latency_high > 8)
      fail($sformatf("transmit: packet %0d row %016h taken in cycle %0d left in cycles %0d and %0d, latency %0d to %0d outside 6 to 8",
                     expected.packet, data, expected.accept_cycle, low_cycle, high_cycle,
                     latency_low, latency_high));
    if (latency_high > tx_latency_worst)
      tx_latency_worst = latency_high;
  endfunction

  // Find the accepted packet that a start row belongs to after the link came back
  function automatic void find_packet(logic [55:0] bytes);
    int found = -1;
    for (int i = 0; i < tx_expected.size() && found < 0; i++)
      if (tx_expected[i].start && tx_expected[i].data[55:0] == bytes)
        found = i;
    packet_checked = found >= 0;
    if (found < 0)
      return;
    for (int i = 0; i < found; i++)
      if (tx_expected[i].epoch == tx_expected[found].epoch) begin
        fail($sformatf("transmit: packet %0d skipped, packet %0d sent instead",
                       tx_expected[i].packet, tx_expected[found].packet));
        break;
      end
    if (found > 0)
      progress($sformatf("transmit: %0d rows accepted before the link went down were not sent",
                         found));
    for (int i = 0; i < found; i++)
      void'(tx_expected.pop_front());
    resync = 1'b0;
  endfunction

  function automatic void release_deferred(bit finish);
    if (deferred_valid)
      check_row(deferred_data, deferred_start, finish, deferred_low, deferred_high);
    else if (finish)
      fail("transmit: end row with no row ahead of it");
    deferred_valid = 1'b0;
    end_due = 1'b0;
  endfunction

  function automatic void defer_row(logic [63:0] data, bit start, longint low_cycle,
                                    longint high_cycle);
    if (deferred_valid)
      release_deferred(1'b0);
    deferred_valid = 1'b1;
    end_due = packet_checked && tx_expected.size() > 0 && tx_expected[0].finish;
    deferred_data = data;
    deferred_start = start;
    deferred_low = low_cycle;
    deferred_high = high_cycle;
  endfunction

  // Leave the flush out of the throughput, that is the word before the set and up to two more
  // partial words ahead of it
  function automatic void mark_flush();
    for (int i = packet_word_bytes.size() - 1; i >= 0 && i >= packet_word_bytes.size() - 3; i--) begin
      if (i < packet_word_bytes.size() - 1 && packet_word_bytes[i] == 8 * CHARS)
        break;
      packet_word_flush[i] = 1'b1;
    end
  endfunction

  function automatic void finish_packet();
    int words = 0;
    int bytes = 0;
    packet_word_bytes.push_back(word_bytes);
    packet_word_flush.push_back(1'b0);
    word_bytes = 0;
    if (packet_rows == MAX_PACKET_ROWS) begin
      for (int i = 1; i < packet_word_bytes.size() - 1; i++)
        if (!packet_word_flush[i]) begin
          words++;
          bytes += packet_word_bytes[i];
        end
      tx_words += real'(words);
      tx_bytes += real'(bytes);
    end
    packet_word_bytes.delete();
    packet_word_flush.delete();
    packet_open = 1'b0;
    packets_seen++;
  endfunction

  // Destripe one lane row
  function automatic void take_row(int slot);
    row_kind_t kind = row_kind(slot);
    logic [63:0] data;
    if (kind != ROW_FILLER)
      word_rows++;
    for (int j = 0; j < LANES; j++)
      data[8*j +: 8] = characters[j][slot][7:0];

    // Send the held byte 7 in the very next lane row, also ahead of a gap or a SKIP set. A row
    // that cannot carry it ends the packet and is read again as a row between packets.
    if (packet_open && packet_shifted && kind != ROW_FULL && kind != ROW_HELD &&
        kind != ROW_SHIFTED_END)
      lose_packet($sformatf("transmit: row %0d after a shifted row does not carry its byte 7",
                            slot));
    if (packet_open && !packet_shifted && kind != ROW_FULL && kind != ROW_END &&
        kind != ROW_FILLER)
      lose_packet($sformatf("transmit: row %0d of an unshifted packet is not a row of data, end or filler",
                            slot));
    // Follow the last unshifted row with its end row at once, inside the far end's look-ahead
    if (packet_open && end_due && kind != ROW_END)
      lose_packet($sformatf("transmit: row %0d after the last row of an unshifted packet is not its end",
                            slot));

    if (!packet_open) begin
      if (kind == ROW_SDP) begin
        lost = 1'b0;
        if (skipping)
          skip_packet_rows();
        skipping = 1'b0;
        if (resync)
          find_packet(data[63:8]);
        else
          packet_checked = 1'b1;
        if (packet_checked && tx_expected.size() > 0 && !tx_expected[0].start) begin
          fail($sformatf("transmit: packet start sent but packet %0d row %016h is next",
                         tx_expected[0].packet, tx_expected[0].data));
          checked_packet = tx_expected[0].packet;
          skip_packet_rows();
        end
        if (packet_checked && tx_expected.size() > 0)
          checked_packet = tx_expected[0].packet;
        packet_open = 1'b1;
        packet_shifted = 1'b1;
        packet_rows = 0;
        pending_bytes = data[63:8];
        pending_cycle = core_cycle;
        word_bytes = 7;
      end else if (!lost && kind != ROW_FILLER)
        fail($sformatf("transmit: row %0d between packets is neither a start nor a filler row (%016h)",
                       slot, data));
      return;
    end

    if (packet_shifted) begin
      packet_rows++;
      word_bytes++;
      if (kind == ROW_FULL) begin
        check_row({data[7:0], pending_bytes}, packet_rows == 1, 1'b0, pending_cycle, core_cycle);
        pending_bytes = data[63:8];
        pending_cycle = core_cycle;
        word_bytes += 7;
      end else if (kind == ROW_HELD) begin
        defer_row({data[7:0], pending_bytes}, packet_rows == 1, pending_cycle, core_cycle);
        packet_shifted = 1'b0;
      end else begin
        check_row({data[7:0], pending_bytes}, packet_rows == 1, 1'b1, pending_cycle, core_cycle);
        finish_packet();
      end
      return;
    end

    case (kind)
      ROW_FULL: begin
        packet_rows++;
        word_bytes += 8;
        defer_row(data, 1'b0, core_cycle, core_cycle);
      end
      ROW_END: begin
        release_deferred(1'b1);
        finish_packet();
      end
      default: ;
    endcase
  endfunction

  // Check the ordered-set rules at a word boundary
  function automatic void take_ordered(logic [2:0] kind);
    int interval;

    if (kind != WORD_SKIP && kind != WORD_MARKER)
      lost = 1'b0;
    if (kind == WORD_SKIP || kind == WORD_MARKER) begin
      if (kind == WORD_SKIP && skip_words == 0) begin
        interval = effective_interval(dut_skip_interval);
        if (skip_start >= 0 && dut_skip_interval_changed < skip_start &&
            (core_cycle - skip_start < longint'(interval) ||
             core_cycle - skip_start > longint'(interval) + 2))
          fail($sformatf("transmit: SKIP sets %0d cycles apart, SKIP_INTERVAL is %0d",
                         core_cycle - skip_start, interval));
        skip_gap = skip_start >= 0 ? core_cycle - skip_start : -1;
        skip_start = core_cycle;
        skip_overdue = 1'b0;
        skip_sets++;
        first_skip_due = -1;

        if (packet_open)
          mark_flush();
      end
      if (skip_known && kind == WORD_MARKER && skip_words != 3)
        fail($sformatf("transmit: MARKER after %0d SKIP words", skip_words));
      if (skip_known && kind == WORD_SKIP && skip_words >= 3)
        fail("transmit: more than three SKIP words in a set");
      skip_words = kind == WORD_MARKER ? 0 : skip_words + 1;
      if (packet_open && packet_shifted)
        abort_packet("SKIP set with a held byte 7");
      if (packet_open && end_due)
        abort_packet("SKIP set between the last row and the end row");
    end else begin
      if (skip_known && skip_words != 0)
        fail($sformatf("transmit: SKIP set of %0d SKIP words has no MARKER", skip_words));
      skip_words = 0;
      skip_known = 1'b1;
      if (packet_open)
        abort_packet("training set");
    end

    // Pair the two words of a training set
    if (!first_word) begin
      if ((kind == WORD_TS1_1 && previous_kind != WORD_TS1_0) ||
          (kind == WORD_TS2_1 && previous_kind != WORD_TS2_0))
        fail($sformatf("transmit: %s without word 0", kind_name(kind)));
      if ((previous_kind == WORD_TS1_0 && kind != WORD_TS1_1) ||
          (previous_kind == WORD_TS2_0 && kind != WORD_TS2_1))
        fail($sformatf("transmit: %s followed by %s", kind_name(previous_kind), kind_name(kind)));
    end

    if (disable_watch && kind == WORD_TS1_1) begin
      if (disable_idle_cycle < 0)
        disable_ts1_sets++;
      else
        disable_ts1_late++;
    end
    if (kind == WORD_MARKER)
      line_markers++;
    if (kind == WORD_TS2_1)
      ts2_cycles.push_back(core_cycle - longint'(line_delay));

    // Keep the far end's view of training
    for (int lane = 0; lane < LANES; lane++) begin
      if (kind == WORD_TS1_1 || kind == WORD_TS2_1) begin
        line_ts_run[lane]++;
        if (kind == WORD_TS1_1) begin
          line_ts1_sets[lane]++;
          line_ts2_run[lane] = 0;
        end else begin
          line_ts2_sets[lane]++;
          line_ts2_run[lane]++;
        end
        if (line_ts_run[lane] > line_ts_peak[lane])
          line_ts_peak[lane] = line_ts_run[lane];
        if (line_ts2_run[lane] > line_ts2_peak[lane])
          line_ts2_peak[lane] = line_ts2_run[lane];
      end
      if (kind == WORD_MARKER)
        marker_cycles[lane].push_back(core_cycle);
    end
  endfunction

  function automatic bit matches_idle();
    logic [55:0] bits;
    logic [15:0] unused_state;
    if (!predicted_valid)
      return 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      unused_state = scramble(predicted[lane], bits);
      for (int c = 0; c < CHARS; c++)
        if (characters[lane][c] != {1'b0, bits[8*c +: 8]})
          return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void take_idle();
    logic [15:0] state;
    bit matched;
    idle_words++;
    lost = 1'b0;
    if (disable_watch && disable_idle_cycle < 0)
      disable_idle_cycle = core_cycle;
    if (packet_open)
      abort_packet("IDLE word");
    for (int lane = 0; lane < LANES; lane++) begin
      line_ts_run[lane] = 0;
      line_ts2_run[lane] = 0;
    end

    // Find the cycle offset of the scrambler once after each reset
    if (!predicted_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < 16; i++)
          state[15 - i] = characters[lane][i / 8][i % 8];
        predicted[lane] = state;
      end
      for (int offset = 0; offset < 32 && scrambler_offset < 0; offset++) begin
        matched = 1'b1;
        for (int lane = 0; lane < LANES; lane++)
          matched &= shadow_ring[offset][lane] == predicted[lane];
        if (matched)
          scrambler_offset = offset;
      end

      // The first IDLE word may also start from the seed itself
      matched = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        matched &= predicted[lane] == (16'hFFFF ^ 16'(lane));
      if (scrambler_offset < 0 && !matched)
        fail("transmit: the first IDLE word does not come from the scrambler seeds");
      else if (scrambler_offset < 0)
        progress("transmit: first IDLE word starts from the scrambler seeds");
      else
        progress($sformatf("transmit: scramblers run %0d cycles behind the core reset",
                           scrambler_offset));
      predicted_valid = 1'b1;
    end

    if (!matches_idle())
      fail("transmit: IDLE word is not the scrambler output of its cycle");
  endfunction

  function automatic void clear_state();
    acquired = 1'b0;
    packet_open = 1'b0;
    deferred_valid = 1'b0;
    end_due = 1'b0;
    resync = 1'b1;
    lost = 1'b0;
    skip_known = 1'b0;
    first_word = 1'b1;
    first_skip_due = -1;
    skip_words = 0;
    skip_start = -1;
    skip_overdue = 1'b0;
    line_markers = 0;
    previous_kind = WORD_IDLE;
    predicted_valid = 1'b0;
    scrambler_offset = -1;
    packet_word_bytes.delete();
    packet_word_flush.delete();
    shadow_wait = line_delay;
    for (int lane = 0; lane < LANES; lane++) begin
      line_locked[lane] = 1'b0;
      line_ts_run[lane] = 0;
      line_ts2_run[lane] = 0;
      marker_cycles[lane].delete();
      shadow[lane] = 16'hFFFF ^ 16'(lane);
      for (int i = 0; i < 32; i++)
        shadow_ring[i][lane] = 16'h0000;
    end
  endfunction

  function automatic void update_skew();
    longint low;
    longint high;
    for (int lane = 0; lane < LANES; lane++)
      if (marker_cycles[lane].size() == 0)
        return;
    low = marker_cycles[0][0];
    high = low;
    for (int lane = 0; lane < LANES; lane++) begin
      if (marker_cycles[lane][0] < low)
        low = marker_cycles[lane][0];
      if (marker_cycles[lane][0] > high)
        high = marker_cycles[lane][0];
      void'(marker_cycles[lane].pop_front());
    end
    if (int'(high - low) > tx_skew_worst)
      tx_skew_worst = int'(high - low);
  endfunction

  // Check that every accepted row left, apart from those cut by a link drop
  function automatic void drain_check();
    int stale = 0;
    if (skipping)
      skip_packet_rows();
    skipping = 1'b0;
    while (tx_expected.size() > 0) begin
      if (tx_expected[0].epoch == tx_epoch) begin
        fail($sformatf("transmit: %0d accepted rows never sent, first of packet %0d",
                       tx_expected.size(), tx_expected[0].packet));
        tx_expected.delete();
        break;
      end
      void'(tx_expected.pop_front());
      stale++;
    end
    if (stale > 0)
      progress($sformatf("transmit: %0d rows from before a link drop were dropped", stale));
  endfunction

  always @(posedge core_clk) begin
    logic [2:0] kind;
    logic [2:0] other;
    bit ordered;
    bit bad;
    bit any_ordered;
    bit code_error;
    bit disparity_error;
    bit idle;
    bit disparity_out;
    logic [9:0] group;
    logic [9:0] comma_negative;
    logic [9:0] comma_positive;
    logic [55:0] unused_bits;

    // Advance the reset-value scramblers, starting a line delay after the reset
    if (shadow_wait > 0)
      shadow_wait--;
    else
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 31; i > 0; i--)
          shadow_ring[i][lane] = shadow_ring[i - 1][lane];
        shadow_ring[0][lane] = shadow[lane];
        shadow[lane] = scramble(shadow[lane], unused_bits);
      end
    if (predicted_valid)
      for (int lane = 0; lane < LANES; lane++)
        predicted[lane] = scramble(predicted[lane], unused_bits);

    if (!link_up) begin
      link_down_cycle = core_cycle;
      resync = 1'b1;
    end

    if (!core_rst_n || !judging) begin
      clear_state();
    end else begin
      // Take the disparity from the first word with a comma in character 0
      if (!acquired) begin
        acquired = 1'b1;
        comma_negative = encode(CHAR_COM, 1'b0, disparity_out);
        comma_positive = encode(CHAR_COM, 1'b1, disparity_out);
        for (int lane = 0; lane < LANES; lane++) begin
          group = serdes_data[lane][9:0];
          if (group == comma_negative)
            running_positive[lane] = 1'b0;
          else if (group == comma_positive)
            running_positive[lane] = 1'b1;
          else
            acquired = 1'b0;
        end
        if (acquired) begin
          progress("transmit: ordered sets found on all lanes");
          first_skip_due = core_cycle + 8;
        end

      end

      // Send the first SKIP set at once after the core reset
      if (first_skip_due >= 0 && core_cycle > first_skip_due) begin
        fail("transmit: no SKIP set within 8 cycles of the first ordered set after the core reset");
        first_skip_due = -1;
      end

      // Fail as soon as a SKIP set is overdue
      if (acquired && skip_start >= 0 && !skip_overdue && dut_skip_interval_changed < skip_start &&
          core_cycle - skip_start > longint'(effective_interval(dut_skip_interval)) + 2) begin
        fail($sformatf("transmit: no SKIP set for %0d cycles, SKIP_INTERVAL is %0d",
                       core_cycle - skip_start, effective_interval(dut_skip_interval)));
        skip_overdue = 1'b1;
      end

      if (acquired) begin
        // Decode every lane
        for (int lane = 0; lane < LANES; lane++) begin
          for (int c = 0; c < CHARS; c++) begin
            characters[lane][c] = decode(serdes_data[lane][10*c +: 10], running_positive[lane],
                                         code_error, disparity_error, disparity_out);
            running_positive[lane] = disparity_out;
            if (code_error)
              fail($sformatf("transmit: lane %0d character %0d has a code error (%03h)", lane, c,
                             serdes_data[lane][10*c +: 10]));
            else if (disparity_error)
              fail($sformatf("transmit: lane %0d character %0d has a disparity error (%03h)", lane,
                             c, serdes_data[lane][10*c +: 10]));
          end
          line_locked[lane] = 1'b1;
        end

        // Classify the word, which must be of one type on every lane
        kind = lane_kind(0, ordered, bad);
        any_ordered = ordered;
        for (int lane = 0; lane < LANES; lane++) begin
          other = lane_kind(lane, ordered, bad);
          any_ordered |= ordered;
          if (bad)
            fail($sformatf("transmit: lane %0d word is not a valid %s word", lane,
                           choose(ordered, "ordered-set", "DATA")));
          if (ordered != (characters[0][0] == CHAR_COM) || (ordered && other != kind))
            fail($sformatf("transmit: lane %0d sends %s while lane 0 sends %s", lane,
                           kind_name(other), kind_name(kind)));
          if (other == WORD_DATA)
            kind = WORD_DATA;
        end

        if (!any_ordered) begin
          line_plain_words++;
          if (plain_first < 0)
            plain_first = core_cycle - longint'(line_delay);
        end
        if (any_ordered) begin
          if (characters[0][0] == CHAR_COM)
            take_ordered(kind);
          update_skew();
        end else begin
          if (skip_known && skip_words != 0)
            fail($sformatf("transmit: SKIP set of %0d SKIP words has no MARKER", skip_words));
          skip_words = 0;
          skip_known = 1'b1;
          if (!first_word && (previous_kind == WORD_TS1_0 || previous_kind == WORD_TS2_0))
            fail($sformatf("transmit: %s followed by a data word", kind_name(previous_kind)));

          // Inside a packet a word of data characters is payload, as the far end takes it, so
          // an IDLE word sent in a valid gap or after a disable fails as a wrong row
          idle = kind == WORD_IDLE && !packet_open && (!lost || matches_idle());
          if (idle)
            take_idle();
          else begin
            for (int lane = 0; lane < LANES; lane++) begin
              line_ts_run[lane] = 0;
              line_ts2_run[lane] = 0;
            end
            word_bytes = 0;
            word_rows = 0;
            for (int slot = 0; slot < CHARS; slot++)
              take_row(slot);
            if (packet_open) begin
              packet_word_bytes.push_back(word_bytes);
              packet_word_flush.push_back(1'b0);
            end
          end
        end
        previous_kind = kind;
        first_word = 1'b0;
      end
    end
  end

endmodule
