// Transmit lane

module khojak_tx_lane
  import khojak_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic [2:0]           lane,
  input  logic [2:0]           tx_type,
  input  logic [WORD_BITS-1:0] tx_data,
  output logic [LINE_BITS-1:0] serdes_tx_data
);

  localparam int IDLE_BITS = 8 * CHARS;

  // Scrambler taps of 56 steps: entries 0 to 55 select the state bits of each output bit,
  // entries 56 to 71 those of each bit of the next state
  function automatic logic [(IDLE_BITS+16)*16-1:0] scrambler_taps();
    logic [255:0] state;
    logic [15:0] feedback;
    scrambler_taps = '0;
    for (int i = 0; i < 16; i++) begin
      state[16*i +: 16] = 16'd1 << i;
    end
    for (int step = 0; step < IDLE_BITS; step++) begin
      scrambler_taps[16*step +: 16] = state[16*15 +: 16];
      feedback = state[16*15 +: 16] ^ state[16*4 +: 16] ^ state[16*3 +: 16] ^ state[16*2 +: 16];
      state = {state[16*15-1:0], feedback};
    end
    for (int i = 0; i < 16; i++) begin
      scrambler_taps[16*(IDLE_BITS+i) +: 16] = state[16*i +: 16];
    end
  endfunction

  localparam logic [(IDLE_BITS+16)*16-1:0] SCRAMBLER_TAPS = scrambler_taps();

  // Flip of one character: set when its code group is not neutral, which is when exactly
  // one of its 6b and 4b blocks is unbalanced
  function automatic logic character_flip(input logic [8:0] character);
    logic six_unbalanced;
    logic four_unbalanced;
    case (character[4:0])
      5'd3, 5'd5, 5'd6, 5'd7, 5'd9, 5'd10, 5'd11, 5'd12, 5'd13, 5'd14,
      5'd17, 5'd18, 5'd19, 5'd20, 5'd21, 5'd22, 5'd25, 5'd26: six_unbalanced = 1'b0;
      5'd28: six_unbalanced = character[8];
      default: six_unbalanced = 1'b1;
    endcase
    four_unbalanced = (character[7:5] == 3'd0) || (character[7:5] == 3'd4) || (character[7:5] == 3'd7);
    character_flip = six_unbalanced ^ four_unbalanced;
  endfunction

  logic [2:0]            type_q;
  logic [WORD_BITS-1:0]  data_q;
  logic                  seed_pending_q;
  logic [15:0]           scrambler_q;
  logic [15:0]           scrambler_state;
  logic [IDLE_BITS-1:0]  idle_bits;
  logic [15:0]           scrambler_next;
  logic [IDLE_BITS-1:0]  idle_q;
  logic [CHARS-1:0][8:0] data_characters;
  logic [CHARS-1:0][8:0] idle_characters;
  logic [CHARS-1:0][8:0] ordered_characters;
  logic                  merge_data;
  logic                  merge_idle;
  logic [CHARS-1:0][8:0] characters;
  logic [CHARS-1:0][9:0] code_negative;
  logic [CHARS-1:0][9:0] code_positive;
  logic [CHARS-1:0]      flip;
  logic [CHARS-1:0][9:0] code_negative_q;
  logic [CHARS-1:0][9:0] code_positive_q;
  logic [CHARS-1:0]      flip_prefix;
  logic [CHARS-1:0]      flip_prefix_q;
  logic [CHARS-1:0]      disparity_before;
  logic                  disparity_q;
  logic [LINE_BITS-1:0]  line;

  // Register the word type and characters
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      type_q <= WORD_IDLE;
      data_q <= '0;
    end else begin
      type_q <= tx_type;
      data_q <= tx_data;
    end
  end

  // Run the scrambler one cycle ahead so that its XOR trees end in idle_q
  assign scrambler_state = seed_pending_q ? (16'hFFFF ^ {13'd0, lane}) : scrambler_q;

  always_comb begin
    for (int bit_index = 0; bit_index < IDLE_BITS; bit_index++) begin
      idle_bits[bit_index] = ^(scrambler_state & SCRAMBLER_TAPS[16*bit_index +: 16]);
    end
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      scrambler_next[bit_index] = ^(scrambler_state & SCRAMBLER_TAPS[16*(IDLE_BITS+bit_index) +: 16]);
    end
  end

  // Select the seed in the first cycle after reset, so that the second merged word takes
  // the seed's bits and every later one 56 more
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      seed_pending_q <= 1'b1;
      scrambler_q <= 16'hFFFF;
      idle_q <= '0;
    end else begin
      seed_pending_q <= 1'b0;
      scrambler_q <= scrambler_next;
      idle_q <= idle_bits;
    end
  end

  // Merge the word by type
  always_comb begin
    for (int c = 0; c < CHARS; c++) begin
      case (type_q)
        WORD_SKIP: ordered_characters[c] = (c == 0) ? CHAR_COM : CHAR_SKP;
        WORD_MARKER: ordered_characters[c] = (c == 0) ? CHAR_COM : (c == CHARS - 1) ? CHAR_MRK : CHAR_SKP;
        WORD_TS1_0: ordered_characters[c] = (c == 0) ? CHAR_COM : (c == 2) ? {6'd0, lane} : CHAR_TS1;
        WORD_TS1_1: ordered_characters[c] = (c == 0) ? CHAR_COM : CHAR_TS1;
        WORD_TS2_0: ordered_characters[c] = (c == 0) ? CHAR_COM : (c == 2) ? {6'd0, lane} : CHAR_TS2;
        default: ordered_characters[c] = (c == 0) ? CHAR_COM : CHAR_TS2;
      endcase
      data_characters[c] = data_q[9*c +: 9];
      idle_characters[c] = {1'b0, idle_q[8*c +: 8]};
    end
  end

  assign merge_data = (type_q == WORD_DATA);
  assign merge_idle = (type_q == WORD_IDLE);

  for (genvar c = 0; c < CHARS; c++) begin : g_merge
    assign characters[c] = merge_data ? data_characters[c] : merge_idle ? idle_characters[c] : ordered_characters[c];
  end

  // Look up both code groups
  for (genvar c = 0; c < CHARS; c++) begin : g_encoder
    khojak_encoder_8b10b u_encoder (
      .character(characters[c]),
      .code_negative(code_negative[c]),
      .code_positive(code_positive[c])
    );
  end

  // Find the flip of every source character before the merge, so that the prefix below
  // does not wait for the merge
  for (genvar c = 0; c < CHARS; c++) begin : g_flip
    assign flip[c] = merge_data ? character_flip(data_characters[c])
                   : merge_idle ? character_flip(idle_characters[c])
                   : character_flip(ordered_characters[c]);
  end

  // Form the prefix XOR of the flips
  for (genvar c = 0; c < CHARS; c++) begin : g_prefix
    assign flip_prefix[c] = ^flip[c:0];
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      code_negative_q <= '0;
      code_positive_q <= '0;
      flip_prefix_q <= '0;
    end else begin
      code_negative_q <= code_negative;
      code_positive_q <= code_positive;
      flip_prefix_q <= flip_prefix;
    end
  end

  // Take the disparity ahead of each character from the running disparity and the prefix
  assign disparity_before[0] = disparity_q;

  for (genvar c = 1; c < CHARS; c++) begin : g_disparity
    assign disparity_before[c] = disparity_q ^ flip_prefix_q[c-1];
  end

  // Select the code groups into the output register
  always_comb begin
    for (int c = 0; c < CHARS; c++) begin
      line[10*c +: 10] = disparity_before[c] ? code_positive_q[c] : code_negative_q[c];
    end
  end

  // Carry the running disparity after character 6 into the next word
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      disparity_q <= 1'b0;
      serdes_tx_data <= '0;
    end else begin
      disparity_q <= disparity_q ^ flip_prefix_q[CHARS-1];
      serdes_tx_data <= line;
    end
  end

endmodule
