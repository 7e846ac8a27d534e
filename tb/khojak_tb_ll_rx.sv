// Link-layer receive checker

module khojak_tb_ll_rx
  import khojak_pkg::*;
  import khojak_bench_pkg::*;
(
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         link_up,
  input logic [447:0] ll_rx_data,
  input logic [6:0]   ll_rx_start,
  input logic [6:0]   ll_rx_end,
  input logic [6:0]   ll_rx_pad,
  input logic         ll_rx_valid
);

  bit resync = 1'b1;
  int droppable_epoch = -1;
  bit keep_droppable;
  bit disturbed;
  longint quiet_until = -1;
  bit measuring;
  longint last_word = -1;
  longint last_cycle = -1;
  longint word_paired = -1;
  longint rows_seen;
  longint packets_seen;
  longint bad_seen;
  longint arrival_latency = -1;

  // Output cycles lost across one far-end word, set by the words on either side of it
  longint span_word = -1;
  longint span_delay = -1;

  // Output cycles of the maximum-length packet in progress
  longint figure_cycles [$];
  longint figure_words [$];
  int figure_bytes [$];
  bit figure_flush [$];
  bit figure_open;

  function automatic int ordered_between(longint first, longint last);
    int count = 0;
    for (longint k = first + 1; k < last; k++) begin
      logic [2:0] kind = far_kind[history_index(k)];
      if (kind != WORD_DATA && kind != WORD_IDLE)
        count++;
    end
    return count;
  endfunction

  // Find each lane's pop of a far-end word by its characters, in pop order. Words that
  // leave no row, IDLE and TS words among them, are passed over.
  function automatic void pair_pops(longint word);
    logic [62:0] characters;
    int latency;
    bit found;
    for (int lane = 0; lane < LANES; lane++) begin
      characters = stream_word[history_index(word)][lane];
      found = 1'b0;
      while (rx_pops[lane].size() > 0 && !found) begin
        found = rx_pops[lane][0].data == characters;
        if (found) begin
          latency = int'(core_cycle - rx_pops[lane][0].cycle);
          rx_pop_pairs[lane]++;
          if (latency > rx_pop_worst[lane])
            rx_pop_worst[lane] = latency;
        end
        void'(rx_pops[lane].pop_front());
      end
      if (!found)
        fail($sformatf("rx latency: far-end word %0d came out with no pop of its characters on lane %0d",
                       word, lane));
    end
  endfunction

  // Throughput over one maximum-length packet, without its first and last words
  function automatic void close_figure();
    int words = 0;
    int bytes = 0;
    int last = figure_cycles.size() - 1;
    for (int i = 0; i < last; i++) begin
      if (i > 0 && !figure_flush[i]) begin
        words++;
        bytes += figure_bytes[i];
      end
      if (ordered_between(figure_words[i], figure_words[i + 1]) == 0)
        words += int'(figure_cycles[i + 1] - figure_cycles[i]) - 1;
    end
    rx_words += real'(words);
    rx_bytes += real'(bytes);
    figure_cycles.delete();
    figure_words.delete();
    figure_bytes.delete();
    figure_flush.delete();
    figure_open = 1'b0;
  endfunction

  // Find the first packet sent after the link came back
  function automatic bit find_packet(logic [63:0] data);
    int found = -1;
    for (int i = 0; i < rx_expected.size() && found < 0; i++)
      if (rx_expected[i].start && rx_expected[i].data == data)
        found = i;
    if (found < 0)
      return 1'b0;
    for (int i = 0; i < found; i++)
      if (rx_expected[i].epoch > droppable_epoch) begin
        fail($sformatf("receive: far-end packet %0d lost, packet %0d came out instead",
                       rx_expected[i].packet, rx_expected[found].packet));
        break;
      end
    if (found > 0)
      progress($sformatf("receive: %0d rows sent before the link went down were lost", found));
    for (int i = 0; i < found; i++)
      void'(rx_expected.pop_front());
    resync = 1'b0;
    last_word = -1;
    return 1'b1;
  endfunction

  // Let packets in flight be lost after the test disturbs the link, and ignore the output
  // until the link has gone down
  function automatic void disturb();
    resync = 1'b1;
    droppable_epoch = far_epoch;
  endfunction

  function automatic void disturb_until_down();
    disturb();
    disturbed = 1'b1;
  endfunction

  function automatic void drain_check();
    int stale = 0;
    while (rx_expected.size() > 0) begin
      if (rx_expected[0].epoch == far_epoch && link_up) begin
        fail($sformatf("receive: %0d far-end rows never came out, first of packet %0d",
                       rx_expected.size(), rx_expected[0].packet));
        rx_expected.delete();
        break;
      end
      void'(rx_expected.pop_front());
      stale++;
    end
    if (stale > 0)
      progress($sformatf("receive: %0d rows from before a link drop were dropped", stale));
  endfunction

  always @(posedge core_clk) begin
    rx_row_t expected;
    logic [63:0] data;
    longint word;
    int bytes;
    bit any_data;
    bit flush;
    int gap;
    int last;

    word = -1;
    bytes = 0;
    any_data = 1'b0;
    flush = 1'b0;

    if (!link_up)
      disturbed = 1'b0;
    // Resynchronize while the link is down. With keep_droppable set, only the packets that the
    // test let go may be lost.
    if (!core_rst_n || !judging || !link_up || disturbed || core_cycle < quiet_until) begin
      resync = 1'b1;
      if (!keep_droppable)
        droppable_epoch = far_epoch;
      figure_open = 1'b0;
      figure_cycles.delete();
      figure_words.delete();
      figure_bytes.delete();
      figure_flush.delete();
    end else if (ll_rx_valid) begin
      for (int r = 0; r < CHARS; r++) begin
        data = ll_rx_data[64*r +: 64];
        if (ll_rx_pad[r]) begin
          if (ll_rx_start[r] || ll_rx_end[r])
            fail($sformatf("receive: pad row %0d has start %0b end %0b", r, ll_rx_start[r],
                           ll_rx_end[r]));
          continue;
        end
        any_data = 1'b1;
        if (resync && !(ll_rx_start[r] && find_packet(data)))
          continue;
        if (rx_expected.size() == 0) begin
          fail($sformatf("receive: row %0d (%016h) came out but the far end sent nothing", r,
                         data));
          disturb();
          continue;
        end

        // Compare with the next row that the far end sent
        expected = rx_expected.pop_front();
        rows_seen++;
        // Leave out byte 7 of the last row of a cut packet, which was never sent
        if (expected.partial)
          data[63:56] = expected.data[63:56];
        if (expected.data != data || expected.start != ll_rx_start[r] ||
            expected.finish != ll_rx_end[r] || expected.slot != r) begin
          fail($sformatf("receive: row %0d came out as %016h start %0b end %0b, expected packet %0d row %016h start %0b end %0b in row %0d",
                         r, data, ll_rx_start[r], ll_rx_end[r], expected.packet, expected.data,
                         expected.start, expected.finish, expected.slot));
          disturb();
          continue;
        end
        if (word >= 0 && expected.word != word)
          fail($sformatf("receive: rows of far-end words %0d and %0d came out in one cycle", word,
                         expected.word));
        word = expected.word;
        if (far_arrival(word) >= 0)
          arrival_latency = core_cycle - far_arrival(word);
        bytes += 8;
        flush |= expected.flush;
        if (measuring && rx_pop_count > 0 && expected.word != word_paired) begin
          pair_pops(expected.word);
          word_paired = expected.word;
        end
        if (expected.finish) begin
          packets_seen++;
          if (expected.bad)
            bad_seen++;
        end

        // Keep the cycles of a maximum-length packet for the throughput figure
        if (expected.start && expected.packet_rows == MAX_PACKET_ROWS)
          figure_open = 1'b1;
        if (figure_open && measuring) begin
          if (figure_cycles.size() == 0 || figure_cycles[$] != core_cycle) begin
            figure_cycles.push_back(core_cycle);
            figure_words.push_back(expected.word);
            figure_bytes.push_back(0);
            figure_flush.push_back(expected.flush);
          end
          last = figure_bytes.size() - 1;
          figure_bytes[last] += 8;
          if (expected.finish)
            close_figure();
        end else if (expected.finish)
          figure_open = 1'b0;
      end

      if (!any_data)
        fail("receive: ll_rx_valid high with every row padded");

      // Every row of a far-end word comes out in the same cycle, words one cycle apart
      if (word >= 0 && !resync) begin
        if (rx_expected.size() > 0 && rx_expected[0].word == word)
          fail($sformatf("receive: far-end word %0d row %0d did not come out with the rest of its word",
                         word, rx_expected[0].slot));
        if (last_word >= 0 && word - last_word < longint'(HISTORY) / 2) begin
          gap = ordered_between(last_word, word);
          if (gap == 0 && core_cycle - last_cycle != word - last_word)
            fail($sformatf("receive: far-end words %0d and %0d came out %0d cycles apart",
                           last_word, word, core_cycle - last_cycle));
          if (gap > 0 && core_cycle - last_cycle < word - last_word - (longint'(gap) + 3) / 4)
            fail($sformatf("receive: far-end words %0d and %0d came out only %0d cycles apart",
                           last_word, word, core_cycle - last_cycle));
        end
        while (watch_words.size() > 0 && watch_words[0] < word) begin
          if (last_word >= 0 && watch_words[0] > last_word)
            watch_delays.push_back(int'((core_cycle - last_cycle) - (word - last_word)));
          void'(watch_words.pop_front());
        end
        if (span_word >= 0 && last_word >= 0 && last_word < span_word && word > span_word) begin
          span_delay = (core_cycle - last_cycle) - (word - last_word);
          span_word = -1;
        end
        last_word = word;
        last_cycle = core_cycle;
      end
    end
  end

endmodule
