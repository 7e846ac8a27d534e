// Far-end transmitter

module khojak_tb_far_end
  import khojak_pkg::*;
  import khojak_bench_pkg::*;
(
  input  logic [LANES-1:0] rx_clk,
  output logic [69:0]      serdes_data [LANES]
);

  typedef enum logic [1:0] {DISABLED, POLLING, CONFIG, ACTIVE} state_t;

  localparam logic [8:0] FILLER_ROW [LANES] = '{default: CHAR_PAD};

  // Training rules
  localparam int RUN_SETS = 8;
  localparam int POLLING_SETS = 512;
  localparam int CONFIG_SETS = 16;
  localparam int CONFIG_LIMIT = 8192;
  localparam int DISABLE_SETS = 4;

  // Settings from the test
  bit enable = 1'b1;
  bit traffic;
  int skip_interval = 512;
  int length_min = 4;
  int length_max = MAX_PACKET_ROWS;
  int word_gap_percent;
  int row_gap_percent;
  int lead_percent;
  int idle_percent;
  int between_percent;
  int bad_percent;
  int skew [LANES];
  int rotation [LANES];
  bit hold_state;
  bit hold_polling;
  int polling_sets = POLLING_SETS;
  int sets_doubled;
  int markers_doubled;

  // Stream state
  Random random = new(64'd1);
  state_t state;
  longint generated;
  longint next_skip;
  int skip_position;
  bit ts_second;
  int ts1_sent;
  int ts2_sent;
  bit ts2_received;
  int disable_sets;
  longint plain_base;
  longint state_words;
  longint doubled_marker = -1;
  longint ts2_words [$];
  int ts1_base [LANES];
  int ts2_base [LANES];
  logic [15:0] scrambler [LANES];

  // Packet being striped
  bit packet_open;
  bit packet_shifted;
  bit packet_bad;
  int packet_rows;
  int row_index;
  logic [63:0] pending_row;
  longint pending_word;
  int pending_slot;
  bit gap_next;
  bit traffic_gate;
  int packets_started;
  int packets_sent;
  longint link_up_cycle = -1;

  // Words that open with filler rows ahead of the row that the word before looks into, by
  // that row's kind (0 byte 7 of a shifted row, 1 end after an unshifted row) and filler count
  int lead_words [2][CHARS];
  int lead_words_total [2];

  // Faults, taken by the lanes
  int fault_code [LANES];
  int fault_disparity [LANES];
  int fault_marker [LANES];
  int fault_ts [LANES];
  int fault_comma [LANES];
  int fault_skip_marker [LANES];
  bit fault_first_skip [LANES];
  int first_skip_damaged [LANES];
  int fault_skip_error [LANES];
  int fault_skip_character [LANES];
  int fault_skip_slip [LANES];
  int injected [LANES];
  int markers_sent [LANES];

  // Decoder sweep, one error group per IDLE word
  bit sweeping [LANES];
  int sweep_next [LANES][CHARS][2][2][2];
  int sweep_left [LANES];
  int sweep_placed [LANES];
  int sweep_skipped [LANES];

  // Lane positions in the stream
  longint lane_index [LANES];
  int lane_wait [LANES];

  function automatic string state_name(state_t value);
    case (value)
      DISABLED: return "DISABLED";
      POLLING: return "POLLING";
      CONFIG: return "CONFIG";
      default: return "ACTIVE";
    endcase
  endfunction

  // Enter a state, counting only the sets received from now on. A TS2 set that arrives as
  // CONFIG starts counts as received in the visit.
  function automatic void enter(state_t next);
    bit ts2_arriving = 1'b0;

    // A cut shifted packet ends with the row whose byte 7 was never sent
    if (packet_open && next != ACTIVE) begin
      if (packet_shifted) begin
        push_row(pending_row, row_index == 1, 1'b0, 1'b1, pending_word, pending_slot, -1, -1);
        rx_expected[$].partial = 1'b1;
      end
      packet_open = 1'b0;
      progress($sformatf("far end: packet %0d aborted", packets_started));
    end
    if (next != state)
      progress($sformatf("far end: %s", state_name(next)));
    for (int n = 0; n < LANES; n++)
      ts2_arriving |= line_ts2_run[n] > 0;
    ts2_received = next == CONFIG && ts2_arriving;
    if (next != DISABLED)
      disable_sets = 0;
    state = next;
    state_words = 0;
    ts1_sent = 0;
    ts2_sent = 0;
    plain_base = line_plain_words;
    for (int n = 0; n < LANES; n++) begin
      ts1_base[n] = line_ts1_sets[n];
      ts2_base[n] = line_ts2_sets[n];
      line_ts_run[n] = 0;
      line_ts2_run[n] = 0;
      line_ts_peak[n] = 0;
      line_ts2_peak[n] = 0;
    end
  endfunction

  // Own link-up, from a word without COM on every lane received in this visit of ACTIVE
  function automatic bit link_up();
    return state == ACTIVE && line_plain_words != plain_base;
  endfunction

  // Restart the stream on every lane, as after a far-end power-up
  function automatic void restart(logic [63:0] seed);
    random = new(seed);
    generated = 0;
    next_skip = 0;
    skip_position = 0;
    ts_second = 1'b0;
    packet_open = 1'b0;
    gap_next = 1'b0;
    traffic_gate = 1'b0;
    state = DISABLED;
    enter(enable ? POLLING : DISABLED);
    for (int n = 0; n < LANES; n++) begin
      scrambler[n] = 16'hFFFF ^ 16'(n);
      lane_index[n] = 0;
      lane_wait[n] = skew[n];
    end
  endfunction

  // Send every group of the sweep tables in every character of every lane
  function automatic void start_sweep();
    if (sweep_total == 0)
      build_sweep_tables();
    for (int n = 0; n < LANES; n++) begin
      for (int c = 0; c < CHARS; c++)
        for (int kind = 0; kind < 2; kind++)
          for (int ahead = 0; ahead < 2; ahead++)
            for (int after = 0; after < 2; after++)
              sweep_next[n][c][kind][ahead][after] = 0;
      sweep_left[n] = CHARS * sweep_total;
      sweep_placed[n] = 0;
      sweep_skipped[n] = 0;
      sweeping[n] = 1'b1;
    end
    progress($sformatf("far end: decoder sweep of %0d error groups in each of %0d characters",
                       sweep_total, CHARS));
  endfunction

  function automatic bit sweep_busy();
    bit busy = 1'b0;
    for (int n = 0; n < LANES; n++)
      busy |= sweeping[n];
    return busy;
  endfunction

  // Choose the training state at a set boundary
  function automatic void update_state();
    bit all_locked = 1'b1;
    bit all_ts = 1'b1;
    bit all_ts2 = 1'b1;
    bit ts1_seen = 1'b0;
    bit ts2_seen = 1'b0;
    for (int n = 0; n < LANES; n++) begin
      all_locked &= line_locked[n];
      all_ts &= line_ts_peak[n] >= RUN_SETS;
      all_ts2 &= line_ts2_peak[n] >= RUN_SETS;
      ts1_seen |= line_ts1_sets[n] != ts1_base[n];
      ts2_seen |= line_ts2_sets[n] != ts2_base[n];
    end
    if (ts2_seen && state == CONFIG)
      ts2_received = 1'b1;
    if (hold_state)
      return;

    // Send four TS1 sets before the IDLE words of a disable, so that an ACTIVE partner falls
    // back before it could take them as payload
    if (!enable) begin
      if (state != DISABLED) begin
        enter(DISABLED);
        disable_sets = DISABLE_SETS;
      end
      return;
    end
    case (state)
      DISABLED:
        enter(POLLING);
      POLLING:
        if (all_locked && all_ts && ts1_sent >= polling_sets && !hold_polling)
          enter(CONFIG);
      CONFIG:
        if (!all_locked || state_words >= CONFIG_LIMIT)
          enter(POLLING);
        else if (all_ts2 && ts2_sent >= CONFIG_SETS && line_markers > 0)
          enter(ACTIVE);
      default:
        if (!all_locked || ts1_seen)
          enter(POLLING);
    endcase
  endfunction

  function automatic logic [62:0] row_word(logic [8:0] rows [7][LANES], int lane);
    logic [62:0] word;
    for (int slot = 0; slot < CHARS; slot++)
      word[9*slot +: 9] = rows[slot][lane];
    return word;
  endfunction

  function automatic void push_row(logic [63:0] data, bit start, bit finish, bit shifted,
                                   longint word, int slot, longint last_word, int last_slot);
    rx_row_t row;
    row.data = data;
    row.start = start;
    row.finish = finish;
    row.bad = finish && packet_bad;
    row.shifted = shifted;
    row.flush = 1'b0;
    row.partial = 1'b0;
    row.epoch = far_epoch;
    row.packet = packets_started;
    row.packet_rows = packet_rows;
    row.slot = slot;
    row.last_slot = last_slot;
    row.word = word;
    row.last_word = last_word;
    rx_expected.push_back(row);
  endfunction

  // Stripe packet rows into the seven lane rows of one DATA word
  function automatic bit data_word(longint k);
    logic [8:0] rows [7][LANES];
    bit gate;
    bit skip_next;
    bit gap_candidate;
    bit continues;
    bit held;
    int lead;
    int lead_kind;
    logic [63:0] data;
    int h = history_index(k);

    gate = traffic && link_up();
    if (gate && !traffic_gate) begin
      far_epoch++;
      link_up_cycle = core_cycle;
    end
    traffic_gate = gate;

    // A packet must not leave a held byte ahead of a SKIP set or a filler word
    skip_next = k + 1 >= next_skip;
    gap_candidate = random.chance(word_gap_percent);
    continues = !skip_next && !gap_candidate;

    if (gap_next) begin
      gap_next = gap_candidate && packet_open;
      for (int lane = 0; lane < LANES; lane++)
        stream_word[h][lane] = {CHARS{CHAR_PAD}};
      return 1'b1;
    end
    if (!packet_open && (!gate || random.chance(idle_percent)))
      return 1'b0;

    // Put 1 to 6 filler rows, in turn, ahead of the row that completes row 6 of the word before
    lead = 0;
    if (lead_percent > 0 && packet_open && (packet_shifted || row_index >= packet_rows) &&
        random.chance(lead_percent)) begin
      lead_kind = packet_shifted ? 0 : 1;
      lead = lead_words_total[lead_kind] % (CHARS - 1) + 1;
      lead_words[lead_kind][lead]++;
      lead_words_total[lead_kind]++;
    end

    held = 1'b0;
    for (int slot = 0; slot < CHARS; slot++) begin
      bit last = slot == CHARS - 1;
      rows[slot] = FILLER_ROW;
      if (slot < lead)
        continue;
      if (!packet_open) begin
        if (gate && !(last && !continues) && !random.chance(between_percent)) begin
          packets_started++;
          packet_open = 1'b1;
          packet_shifted = 1'b1;
          packet_bad = random.chance(bad_percent);
          packet_rows = random.range(length_min, length_max);
          pending_row = random.next64();
          pending_word = k;
          pending_slot = slot;
          row_index = 1;
          rows[slot][0] = CHAR_SDP;
          for (int j = 0; j < 7; j++)
            rows[slot][j + 1] = {1'b0, pending_row[8*j +: 8]};
        end
      end else if (packet_shifted) begin
        rows[slot][0] = {1'b0, pending_row[63:56]};
        if (row_index >= packet_rows) begin
          push_row(pending_row, row_index == 1, 1'b1, 1'b1, pending_word, pending_slot, k, slot);
          rows[slot][1] = packet_bad ? CHAR_EBP : CHAR_EGP;
          packet_open = 1'b0;
          packets_sent++;
        end else if ((last && !continues) || random.chance(row_gap_percent)) begin
          push_row(pending_row, row_index == 1, 1'b0, 1'b1, pending_word, pending_slot, k, slot);
          packet_shifted = 1'b0;
          held = 1'b1;
        end else begin
          push_row(pending_row, row_index == 1, 1'b0, 1'b1, pending_word, pending_slot, k, slot);
          pending_row = random.next64();
          pending_word = k;
          pending_slot = slot;
          row_index++;
          for (int j = 0; j < 7; j++)
            rows[slot][j + 1] = {1'b0, pending_row[8*j +: 8]};
        end
      end else if (row_index >= packet_rows) begin
        rows[slot][0] = packet_bad ? CHAR_EBP : CHAR_EGP;
        packet_open = 1'b0;
        packets_sent++;
      end else if (!random.chance(row_gap_percent) &&
                   !(last && !continues && row_index == packet_rows - 1)) begin
        // The EGP row must follow the last row at once, inside the receiver's look-ahead
        data = random.next64();
        push_row(data, 1'b0, row_index == packet_rows - 1, 1'b0, k, slot, k, slot);
        row_index++;
        for (int j = 0; j < LANES; j++)
          rows[slot][j] = {1'b0, data[8*j +: 8]};
      end
    end

    // Mark the rows of a flush word for the throughput figure
    if (held && skip_next)
      for (int i = rx_expected.size() - 1; i >= 0 && rx_expected[i].word == k; i--)
        rx_expected[i].flush = 1'b1;

    gap_next = gap_candidate && packet_open;
    for (int lane = 0; lane < LANES; lane++)
      stream_word[h][lane] = row_word(rows, lane);
    return 1'b1;
  endfunction

  // Generate the next word of the stream for all lanes
  function automatic void generate_word();
    longint k = generated;
    int h = history_index(k);
    logic [2:0] kind;
    logic [55:0] bits [LANES];

    for (int n = 0; n < LANES; n++)
      scrambler[n] = scramble(scrambler[n], bits[n]);

    if (skip_position != 0) begin
      kind = skip_position == 3 ? WORD_MARKER : WORD_SKIP;
      skip_position = skip_position == 3 ? 0 : skip_position + 1;

      // Follow the MARKER at once by a whole set or by a second MARKER, on every lane
      if (kind == WORD_MARKER && sets_doubled > 0) begin
        sets_doubled--;
        next_skip = k + 1;
        doubled_marker = k + 4;
        progress($sformatf("far end: second SKIP set right after the MARKER in word %0d", k));
      end else if (kind == WORD_MARKER && markers_doubled > 0) begin
        markers_doubled--;
        skip_position = 3;
        doubled_marker = k + 1;
        progress($sformatf("far end: MARKER in word %0d sent twice on every lane", k));
      end
    end else if (k >= next_skip && !ts_second) begin
      kind = WORD_SKIP;
      skip_position = 1;
      // Take intervals above 4,096 as 4,096, as the design does. Shorter intervals than 256
      // stay as they are, because some runs send SKIP sets closer together than the design.
      next_skip = k + longint'(skip_interval > 4096 ? 4096 : skip_interval);
    end else begin
      if (!ts_second)
        update_state();
      case (state)
        DISABLED:
          if (disable_sets > 0) begin
            kind = ts_second ? WORD_TS1_1 : WORD_TS1_0;
            if (ts_second)
              disable_sets--;
            ts_second = !ts_second;
          end else
            kind = WORD_IDLE;
        POLLING: begin
          kind = ts_second ? WORD_TS1_1 : WORD_TS1_0;
          if (ts_second)
            ts1_sent++;
          ts_second = !ts_second;
        end
        CONFIG: begin
          kind = ts_second ? WORD_TS2_1 : WORD_TS2_0;
          if (!ts_second)
            ts2_words.push_back(k);
          if (ts_second && ts2_received)
            ts2_sent++;
          ts_second = !ts_second;
        end
        default:
          kind = data_word(k) ? WORD_DATA : WORD_IDLE;
      endcase
    end

    if (kind != WORD_DATA)
      for (int n = 0; n < LANES; n++)
        stream_word[h][n] = kind == WORD_IDLE ? idle_word(bits[n]) : ordered_word(kind, n);
    far_kind[h] = kind;
    generated++;
    state_words++;
  endfunction

  function automatic logic [2:0] kind_of(longint k);
    return far_kind[history_index(k)];
  endfunction

  initial begin
    for (int n = 0; n < LANES; n++)
      serdes_data[n] = '0;
  end

  // Lane transmitters
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic [139:0] line_bits;
    int line_fill;
    bit running_positive;
    logic [2:0] previous_kind = WORD_IDLE;
    int skip_index = -1;
    int skip_sets;
    int damaged_char;
    logic [8:0] last_character = CHAR_SKP;
    int ts_words;
    logic [5:0] line_tail;
    int sweep_turn;
    Random lane_random = new(64'(n + 100));

    always @(posedge rx_clk[n]) begin
      longint k;
      logic [62:0] word;
      logic [2:0] kind;
      logic [69:0] groups;
      logic [69:0] line_word;
      logic [9:0] group;
      bit disparity_in;
      bit disparity_out;
      bit faulted;
      logic [63:0] filler;
      bit char_positive [CHARS + 1];
      int sweep_slot;
      int sweep_kind;
      int ahead;
      int after;
      int index;
      logic [9:0] candidate;
      logic [75:0] trial;
      bit clean;

      // Fetch the next word of this lane
      if (lane_wait[n] > 0) begin
        lane_wait[n]--;
        k = -1;
        kind = WORD_IDLE;
        filler = lane_random.next64();
        word = idle_word(filler[55:0]);
      end else begin
        // Decide each word a line delay ahead of sending it
        k = lane_index[n];
        while (generated <= k + longint'(line_delay))
          generate_word();
        lane_index[n]++;
        kind = kind_of(k);
        word = stream_word[history_index(k)][n];
        if (far_sent_word[history_index(k)] != k || far_sent_cycle[history_index(k)] < core_cycle) begin
          far_sent_word[history_index(k)] = k;
          far_sent_cycle[history_index(k)] = core_cycle;
        end
      end

      // Replace the MRK character for a missing MARKER
      if (kind == WORD_MARKER && fault_marker[n] == 1) begin
        word[62:54] = CHAR_SKP;
        fault_marker[n] = 0;
        injected[n]++;
      end

      // Send a second MARKER right after the MARKER of a set
      if (k >= 0 && previous_kind == WORD_MARKER && fault_marker[n] == 3) begin
        kind = WORD_MARKER;
        word = ordered_word(WORD_MARKER, n);
        fault_marker[n] = 0;
        progress($sformatf("far end: MARKER repeated in word %0d on lane %0d", k, n));
      end
      // Put MRK into character 6 of one SKIP word of a set
      if (k >= 0)
        skip_index = kind != WORD_SKIP ? -1 : previous_kind == WORD_SKIP ? skip_index + 1 : 0;
      if (kind == WORD_SKIP && fault_skip_marker[n] == skip_index + 1) begin
        word[62:54] = CHAR_MRK;
        fault_skip_marker[n] = 0;
        progress($sformatf("far end: MRK in SKIP word %0d of word %0d on lane %0d", skip_index, k, n));
      end

      // Damage SKIP word 0 of every second set in one of characters 1 to 5
      damaged_char = -1;
      if (kind == WORD_SKIP && skip_index == 0) begin
        skip_sets++;
        if (fault_first_skip[n] && skip_sets % 2 == 0) begin
          damaged_char = 1 + first_skip_damaged[n] % 5;
          first_skip_damaged[n]++;
          watch_words.push_back(k);
        end
      end

      // Put a code error into one character of one SKIP word of a set
      if (kind == WORD_SKIP && fault_skip_error[n] == skip_index + 1) begin
        damaged_char = fault_skip_character[n];
        fault_skip_error[n] = 0;
        injected[n]++;
        watch_words.push_back(k);
        progress($sformatf("far end: code error in character %0d of SKIP word %0d in word %0d on lane %0d",
                           damaged_char, skip_index, k, n));
      end

      // Send one SKIP word a character late. The character ahead of its COM repeats the last
      // one sent, as a 10-bit slip of the line would, and its last SKP is lost.
      if (kind == WORD_SKIP && fault_skip_slip[n] == skip_index + 1) begin
        word = {word[53:0], last_character};
        fault_skip_slip[n] = 0;
        watch_words.push_back(k);
        progress($sformatf("far end: SKIP word %0d of word %0d on lane %0d one character late",
                           skip_index, k, n));
      end

      if (k >= 0)
        previous_kind = kind;
      if (k >= 0 && kind == WORD_MARKER)
        markers_sent[n]++;

      // Drop COM from every few TS word 1, which breaks the run of sets on this lane
      if (k >= 0 && (kind == WORD_TS1_1 || kind == WORD_TS2_1) && fault_ts[n] > 0) begin
        ts_words++;
        if (ts_words % fault_ts[n] == 0)
          word[8:0] = word[17:9];
      end

      // Put COM into another character of an IDLE word, a single comma at another position
      if (kind == WORD_IDLE && k >= 0 && fault_comma[n] > 0) begin
        word[9*fault_comma[n] +: 9] = CHAR_COM;
        progress($sformatf("far end: COM in character %0d of word %0d on lane %0d", fault_comma[n],
                           k, n));
        fault_comma[n] = 0;
      end

      // Encode, putting at most one fault on a neutral character of an IDLE word
      faulted = 1'b0;
      for (int c = 0; c < CHARS; c++) begin
        disparity_in = running_positive;
        char_positive[c] = disparity_in;
        group = encode(word[9*c +: 9], disparity_in, disparity_out);
        if (kind == WORD_IDLE && k >= 0 && disparity_out == disparity_in && !faulted) begin
          if (fault_code[n] > 0) begin
            group = code_error_group(disparity_out);
            fault_code[n]--;
            injected[n]++;
            faulted = 1'b1;
            progress($sformatf("far end: code error in character %0d of word %0d on lane %0d", c, k, n));
          end else if (fault_disparity[n] > 0) begin
            group = disparity_error_group(disparity_out);
            fault_disparity[n]--;
            injected[n]++;
            faulted = 1'b1;
            progress($sformatf("far end: disparity error in character %0d of word %0d on lane %0d", c,
                               k, n));
          end
        end
        if (c == damaged_char)
          group = code_error_group(disparity_out);
        if (kind == WORD_MARKER && c == CHARS - 1 && fault_marker[n] == 2) begin
          group = code_error_group(disparity_out);
          fault_marker[n] = 0;
          injected[n]++;
        end
        groups[10*c +: 10] = group;
        running_positive = disparity_out;
        char_positive[c + 1] = disparity_out;
      end

      // Replace one character of an IDLE word by the next sweep group that leaves the running
      // disparity where the character left it and makes no comma with its neighbours
      if (kind == WORD_IDLE && k >= 0 && !faulted && sweeping[n]) begin
        for (int option = 0; option < 2 * CHARS && !faulted; option++) begin
          sweep_slot = (sweep_turn + option) % CHARS;
          sweep_kind = (sweep_turn / CHARS + option / CHARS) % 2;
          ahead = int'(char_positive[sweep_slot]);
          after = int'(char_positive[sweep_slot + 1]);
          index = sweep_next[n][sweep_slot][sweep_kind][ahead][after];
          if (index >= sweep_count[sweep_kind][ahead][after])
            continue;
          candidate = sweep_group[sweep_kind][ahead][after][index];
          if (sweep_slot == CHARS - 1 && !sweep_head_clean[candidate]) begin
            sweep_next[n][sweep_slot][sweep_kind][ahead][after]++;
            sweep_skipped[n]++;
            sweep_left[n]--;
            continue;
          end
          trial = {groups, line_tail};
          trial[6 + 10*sweep_slot +: 10] = candidate;
          clean = 1'b1;
          for (int p = 0; p < LINE_BITS; p++)
            clean &= !is_comma(trial[p +: 7]);
          if (!clean)
            continue;
          groups[10*sweep_slot +: 10] = candidate;
          sweep_next[n][sweep_slot][sweep_kind][ahead][after]++;
          sweep_placed[n]++;
          sweep_left[n]--;
          injected[n]++;
          faulted = 1'b1;
        end
        sweep_turn++;
        if (sweep_left[n] == 0) begin
          sweeping[n] = 1'b0;
          progress($sformatf("far end: decoder sweep done on lane %0d, %0d groups sent, %0d kept out of character 6",
                             n, sweep_placed[n], sweep_skipped[n]));
        end
      end
      line_tail = groups[69:64];
      last_character = word[62:54];

      // Move the word into the bit stream at the lane's bit offset
      if (rotation[n] > line_fill)
        line_bits[line_fill +: 70] = {35{2'b01}};
      line_fill = rotation[n];
      line_bits[line_fill +: 70] = groups;
      line_word = line_bits[69:0];
      line_bits = line_bits >> 70;

      // Drive after the edge, inside the input budget
      #1ns;
      serdes_data[n] = line_word;
    end
  end

endmodule
