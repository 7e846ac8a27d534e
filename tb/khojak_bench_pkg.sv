// Bench package

package khojak_bench_pkg;

  import khojak_pkg::*;

  localparam int HISTORY = 2048;
  localparam int MAX_PACKET_ROWS = 528;
  localparam int MARKER_HOLD_LIMIT = 128;

  // Run state
  longint core_cycle;
  int error_count;
  int error_limit = 25;
  bit judging;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= error_limit)
      $display("BENCH FAIL cycle %0d: %s", core_cycle, text);
  endfunction

  function automatic string choose(bit condition, string chosen, string other);
    return condition ? chosen : other;
  endfunction

  function automatic void progress(string text);
    $display("cycle %0d: %s", core_cycle, text);
  endfunction

  // Random numbers
  class Random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'h0)
        state = 64'h1;
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function logic [63:0] next64();
      logic [31:0] high;
      high = next();
      return {high, next()};
    endfunction

    function int range(int low, int high);
      logic [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Five-bit to six-bit codes for negative running disparity, bit 5 is a
  function automatic logic [5:0] code_6b(logic [4:0] value);
    case (value)
      5'd0: return 6'b100111;
      5'd1: return 6'b011101;
      5'd2: return 6'b101101;
      5'd3: return 6'b110001;
      5'd4: return 6'b110101;
      5'd5: return 6'b101001;
      5'd6: return 6'b011001;
      5'd7: return 6'b111000;
      5'd8: return 6'b111001;
      5'd9: return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  // Three-bit to four-bit codes for negative running disparity, bit 3 is f
  function automatic logic [3:0] code_4b(logic [2:0] value, bit control);
    case (value)
      3'd0: return 4'b1011;
      3'd1: return control ? 4'b0110 : 4'b1001;
      3'd2: return control ? 4'b1010 : 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return control ? 4'b0101 : 4'b1010;
      3'd6: return control ? 4'b1001 : 4'b0110;
      default: return control ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  function automatic bit disparity_after_6b(logic [5:0] code, bit positive);
    int ones = $countones(code);
    if (ones > 3 || code == 6'b000111)
      return 1'b1;
    if (ones < 3 || code == 6'b111000)
      return 1'b0;
    return positive;
  endfunction

  function automatic bit disparity_after_4b(logic [3:0] code, bit positive);
    int ones = $countones(code);
    if (ones > 2 || code == 4'b0011)
      return 1'b1;
    if (ones < 2 || code == 4'b1100)
      return 1'b0;
    return positive;
  endfunction

  // Turn a code group written abcdeifghj into the line order, bit a lowest
  function automatic logic [9:0] line_order(logic [9:0] written);
    logic [9:0] group;
    for (int i = 0; i < 10; i++)
      group[i] = written[9 - i];
    return group;
  endfunction

  // Encode one character, disparity 1 is positive
  function automatic logic [9:0] encode(input logic [8:0] character, input bit positive,
                                        output bit positive_out);
    logic [4:0] low = character[4:0];
    logic [2:0] high = character[7:5];
    bit control = character[8];
    bit running = positive;
    logic [5:0] six;
    logic [3:0] four;

    six = (control && low == 5'd28) ? 6'b001111 : code_6b(low);
    if (running && ($countones(six) != 3 || six == 6'b111000))
      six = ~six;
    running = disparity_after_6b(six, running);

    // Use the alternate D.x.7 where the primary one would make a run of five
    if (!control && high == 3'd7 &&
        ((!running && (low == 5'd17 || low == 5'd18 || low == 5'd20)) ||
         (running && (low == 5'd11 || low == 5'd13 || low == 5'd14))))
      four = 4'b0111;
    else
      four = code_4b(high, control);
    if (running && ($countones(four) != 2 || four == 4'b1100 || control))
      four = ~four;
    running = disparity_after_4b(four, running);

    positive_out = running;
    return line_order({six, four});
  endfunction

  // Decode tables
  bit code_valid [2][1024];
  logic [8:0] code_value [1024];
  bit code_tables_ready;

  function automatic bit known_character(logic [8:0] character);
    if (!character[8])
      return 1'b1;
    if (character[4:0] == 5'd28)
      return 1'b1;
    return character[7:5] == 3'd7 &&
           (character[4:0] == 5'd23 || character[4:0] == 5'd27 ||
            character[4:0] == 5'd29 || character[4:0] == 5'd30);
  endfunction

  function automatic void build_code_tables();
    logic [9:0] group;
    bit unused_disparity;
    for (int value = 0; value < 512; value++) begin
      if (!known_character(9'(value)))
        continue;
      for (int positive = 0; positive < 2; positive++) begin
        group = encode(9'(value), positive[0], unused_disparity);
        if ((code_valid[0][group] || code_valid[1][group]) && code_value[group] != 9'(value))
          fail($sformatf("code group %03h has two characters", group));
        code_valid[positive][group] = 1'b1;
        code_value[group] = 9'(value);
      end
    end
    code_tables_ready = 1'b1;
  endfunction

  // Decode one code group, the running disparity following the group itself
  function automatic logic [8:0] decode(input logic [9:0] group, input bit positive,
                                        output bit code_error, output bit disparity_error,
                                        output bit positive_out);
    bit running;
    if (!code_tables_ready)
      build_code_tables();
    code_error = !code_valid[0][group] && !code_valid[1][group];
    disparity_error = !code_error && !code_valid[positive][group];
    running = disparity_after_6b({group[0], group[1], group[2], group[3], group[4], group[5]},
                                 positive);
    positive_out = disparity_after_4b({group[6], group[7], group[8], group[9]}, running);
    return code_error ? 9'h000 : code_value[group];
  endfunction

  // Code groups that the far end puts in place of a neutral character. Each is invalid (or of
  // the wrong disparity) and leaves the running disparity where the character would have, so
  // that exactly one word of the lane is in error.
  function automatic logic [9:0] code_error_group(bit positive);
    return positive ? line_order(10'b1001111011) : line_order(10'b0110000100);
  endfunction

  function automatic logic [9:0] disparity_error_group(bit positive);
    return positive ? line_order(10'b1100011011) : line_order(10'b1100010100);
  endfunction

  // Comma sequence in seven line bits, bit 0 first
  function automatic bit is_comma(logic [6:0] bits);
    return bits == 7'b1111100 || bits == 7'b0000011;
  endfunction

  // Error groups of the decoder sweep, by kind, running disparity ahead and after
  localparam int SWEEP_CODE = 0;
  localparam int SWEEP_DISPARITY = 1;
  localparam int SWEEP_GROUPS = 1024;

  logic [9:0] sweep_group [2][2][2][SWEEP_GROUPS];
  int sweep_count [2][2][2];
  bit sweep_head_clean [SWEEP_GROUPS];
  int sweep_total;

  // Take every group that is a code error, or a disparity error for one running disparity,
  // and holds no comma. A group that could form a comma with the first bits of a valid group
  // is marked, because the sweep puts it in character 6 only when no valid group can follow
  // it that way.
  function automatic void build_sweep_tables();
    bit head_seen [64];
    bit code_error;
    bit disparity_error;
    bit positive_out;
    bit comma_inside;
    logic [9:0] group;
    logic [15:0] joined;
    logic [8:0] unused_value;
    if (!code_tables_ready)
      build_code_tables();
    for (int value = 0; value < SWEEP_GROUPS; value++)
      if (code_valid[0][value] || code_valid[1][value])
        head_seen[value % 64] = 1'b1;
    sweep_total = 0;
    for (int value = 0; value < SWEEP_GROUPS; value++) begin
      group = 10'(value);
      comma_inside = 1'b0;
      for (int p = 0; p <= 3; p++)
        comma_inside |= is_comma(group[p +: 7]);
      if (comma_inside)
        continue;
      sweep_head_clean[value] = 1'b1;
      for (int head = 0; head < 64; head++) begin
        if (!head_seen[head])
          continue;
        joined = {6'(head), group};
        for (int p = 4; p <= 9; p++)
          if (is_comma(joined[p +: 7]))
            sweep_head_clean[value] = 1'b0;
      end
      for (int positive = 0; positive < 2; positive++) begin
        int kind;
        unused_value = decode(group, positive[0], code_error, disparity_error, positive_out);
        if (!code_error && !disparity_error)
          continue;
        kind = code_error ? SWEEP_CODE : SWEEP_DISPARITY;
        sweep_group[kind][positive][positive_out][sweep_count[kind][positive][positive_out]] = group;
        sweep_count[kind][positive][positive_out]++;
        sweep_total++;
      end
    end
  endfunction

  // Scrambler, 56 steps
  function automatic logic [15:0] scramble(input logic [15:0] state, output logic [55:0] bits);
    for (int i = 0; i < 56; i++) begin
      bits[i] = state[15];
      state = {state[14:0], state[15] ^ state[4] ^ state[3] ^ state[2]};
    end
    return state;
  endfunction

  function automatic logic [62:0] idle_word(logic [55:0] bits);
    logic [62:0] word;
    for (int c = 0; c < CHARS; c++)
      word[9*c +: 9] = {1'b0, bits[8*c +: 8]};
    return word;
  endfunction

  function automatic logic [62:0] ordered_word(logic [2:0] kind, int lane);
    logic [8:0] fill;
    logic [62:0] word;
    case (kind)
      WORD_TS1_0, WORD_TS1_1: fill = CHAR_TS1;
      WORD_TS2_0, WORD_TS2_1: fill = CHAR_TS2;
      default: fill = CHAR_SKP;
    endcase
    for (int c = 1; c < CHARS; c++)
      word[9*c +: 9] = fill;
    word[8:0] = CHAR_COM;
    if (kind == WORD_MARKER)
      word[62:54] = CHAR_MRK;
    if (kind == WORD_TS1_0 || kind == WORD_TS2_0)
      word[26:18] = 9'(lane);
    return word;
  endfunction

  function automatic string kind_name(logic [2:0] kind);
    case (kind)
      WORD_DATA: return "DATA";
      WORD_IDLE: return "IDLE";
      WORD_SKIP: return "SKIP";
      WORD_MARKER: return "MARKER";
      WORD_TS1_0: return "TS1 word 0";
      WORD_TS1_1: return "TS1 word 1";
      WORD_TS2_0: return "TS2 word 0";
      default: return "TS2 word 1";
    endcase
  endfunction

  // Link-layer rows taken by the transmit path
  typedef struct packed {
    logic [63:0] data;
    logic start;
    logic finish;
    int epoch;
    int packet;
    longint accept_cycle;
  } tx_row_t;

  tx_row_t tx_expected [$];
  int tx_epoch;

  // Rows sent by the far end
  typedef struct packed {
    logic [63:0] data;
    logic start;
    logic finish;
    logic bad;
    logic shifted;
    logic flush;
    logic partial;
    int epoch;
    int packet;
    int packet_rows;
    int slot;
    int last_slot;
    longint word;
    longint last_word;
  } rx_row_t;

  rx_row_t rx_expected [$];
  int far_epoch;

  function automatic int history_index(longint word);
    return int'(word % longint'(HISTORY));
  endfunction

  // Far-end stream history, read by the receive checker
  logic [2:0] far_kind [HISTORY];
  logic [62:0] stream_word [HISTORY][LANES];

  // Cycle in which the latest lane sent each far-end word
  longint far_sent_word [HISTORY];
  longint far_sent_cycle [HISTORY];

  function automatic longint far_arrival(longint word);
    int h = history_index(word);
    return far_sent_word[h] == word ? far_sent_cycle[h] : -1;
  endfunction

  // Far-end words whose SKIP set the receive checker measures, and the output delay across each
  longint watch_words [$];
  int watch_delays [$];

  // Far-end receiver status, kept by the line receiver
  bit line_locked [LANES];
  int line_ts1_sets [LANES];
  int line_ts2_sets [LANES];
  int line_ts_run [LANES];
  int line_ts2_run [LANES];
  int line_ts_peak [LANES];
  int line_ts2_peak [LANES];
  longint line_plain_words;
  longint line_markers;

  // Line delay in cycles, each way
  int line_delay;

  // Register values that the checkers depend on
  int dut_skip_interval = 1024;
  longint dut_skip_interval_changed;

  function automatic int effective_interval(int value);
    if (value < 256)
      return 256;
    return value > 4096 ? 4096 : value;
  endfunction

  // Figures
  real tx_bytes;
  real tx_words;
  real rx_bytes;
  real rx_words;
  int tx_latency_worst;
  int tx_skew_worst;

  // Receive FIFO pops, recorded only by a build that can see them inside the partitions
  typedef struct packed {
    logic [62:0] data;
    longint cycle;
  } pop_t;

  localparam int POP_QUEUE = 256;

  pop_t rx_pops [LANES][$];
  longint rx_pop_count;
  int rx_pop_worst [LANES];
  longint rx_pop_pairs [LANES];

  function automatic void record_pop(int lane, logic [62:0] data);
    if (rx_pops[lane].size() >= POP_QUEUE)
      void'(rx_pops[lane].pop_front());
    rx_pops[lane].push_back('{data: data, cycle: core_cycle});
    rx_pop_count++;
  endfunction

  function automatic void clear_pop_latency();
    for (int lane = 0; lane < LANES; lane++) begin
      rx_pop_worst[lane] = -1;
      rx_pop_pairs[lane] = 0;
    end
  endfunction

endpackage
