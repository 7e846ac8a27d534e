// 8b/10b code group decoder

module khojak_decoder_8b10b (
  input  logic [9:0] code,
  output logic [8:0] character,
  output logic       valid_negative,
  output logic       valid_positive,
  output logic       disparity_set,
  output logic       disparity_after
);

  logic [5:0] six;
  logic [3:0] four;
  logic [6:0] six_entry;
  logic       six_in_negative;
  logic       six_in_positive;
  logic [4:0] low_bits;
  logic [2:0] six_ones;
  logic [2:0] four_ones;
  logic       six_unbalanced;
  logic       control_negative;
  logic       control_six;
  logic [4:0] data_entry;
  logic       data_negative;
  logic       data_positive;
  logic [2:0] data_value;
  logic       primary_negative;
  logic       primary_positive;
  logic       alternate_negative;
  logic       alternate_positive;
  logic       alternate_value_negative;
  logic       alternate_value_positive;
  logic       control_value_seven;
  logic [3:0] control_four;
  logic [3:0] control_entry;
  logic       control_valid;
  logic [2:0] control_value;
  logic [1:0] data_column_valid;
  logic       column_after_negative;
  logic       column_after_positive;
  logic       six_set;
  logic       six_value;
  logic       four_set;
  logic       four_value;

  function automatic logic [2:0] count_ones(input logic [5:0] bits);
    count_ones = 3'd0;
    for (int i = 0; i < 6; i++) begin
      count_ones = count_ones + {2'b00, bits[i]};
    end
  endfunction

  // Unpack with a in bit 5 of the 6b block and f in bit 3 of the 4b block
  assign six = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign four = {code[6], code[7], code[8], code[9]};

  // Look up the 5b/6b block, bit 6 set in the negative column and bit 5 in the positive one.
  // The tables are conditional chains, not case statements, so that synthesis does not turn
  // them into ROMs and pull the aligner's output register into them.
  assign six_entry = (six == 6'b000101) ? 7'b01_10111
                   : (six == 6'b000110) ? 7'b01_01000
                   : (six == 6'b000111) ? 7'b01_00111
                   : (six == 6'b001001) ? 7'b01_11011
                   : (six == 6'b001010) ? 7'b01_00100
                   : (six == 6'b001011) ? 7'b11_10100
                   : (six == 6'b001100) ? 7'b01_11000
                   : (six == 6'b001101) ? 7'b11_01100
                   : (six == 6'b001110) ? 7'b11_11100
                   : (six == 6'b001111) ? 7'b10_11100
                   : (six == 6'b010001) ? 7'b01_11101
                   : (six == 6'b010010) ? 7'b01_00010
                   : (six == 6'b010011) ? 7'b11_10010
                   : (six == 6'b010100) ? 7'b01_11111
                   : (six == 6'b010101) ? 7'b11_01010
                   : (six == 6'b010110) ? 7'b11_11010
                   : (six == 6'b010111) ? 7'b10_01111
                   : (six == 6'b011000) ? 7'b01_00000
                   : (six == 6'b011001) ? 7'b11_00110
                   : (six == 6'b011010) ? 7'b11_10110
                   : (six == 6'b011011) ? 7'b10_10000
                   : (six == 6'b011100) ? 7'b11_01110
                   : (six == 6'b011101) ? 7'b10_00001
                   : (six == 6'b011110) ? 7'b10_11110
                   : (six == 6'b100001) ? 7'b01_11110
                   : (six == 6'b100010) ? 7'b01_00001
                   : (six == 6'b100011) ? 7'b11_10001
                   : (six == 6'b100100) ? 7'b01_10000
                   : (six == 6'b100101) ? 7'b11_01001
                   : (six == 6'b100110) ? 7'b11_11001
                   : (six == 6'b100111) ? 7'b10_00000
                   : (six == 6'b101000) ? 7'b01_01111
                   : (six == 6'b101001) ? 7'b11_00101
                   : (six == 6'b101010) ? 7'b11_10101
                   : (six == 6'b101011) ? 7'b10_11111
                   : (six == 6'b101100) ? 7'b11_01101
                   : (six == 6'b101101) ? 7'b10_00010
                   : (six == 6'b101110) ? 7'b10_11101
                   : (six == 6'b110000) ? 7'b01_11100
                   : (six == 6'b110001) ? 7'b11_00011
                   : (six == 6'b110010) ? 7'b11_10011
                   : (six == 6'b110011) ? 7'b10_11000
                   : (six == 6'b110100) ? 7'b11_01011
                   : (six == 6'b110101) ? 7'b10_00100
                   : (six == 6'b110110) ? 7'b10_11011
                   : (six == 6'b111000) ? 7'b10_00111
                   : (six == 6'b111001) ? 7'b10_01000
                   : (six == 6'b111010) ? 7'b10_10111
                   : 7'b00_00000;

  assign {six_in_negative, six_in_positive, low_bits} = six_entry;
  assign control_negative = (six == 6'b001111);
  assign control_six = control_negative || (six == 6'b110000);
  assign six_ones = count_ones(six);
  assign four_ones = count_ones({2'b00, four});
  assign six_unbalanced = (six_ones != 3'd3);

  // Look up the 3b/4b data codes, bit 4 set in the negative column and bit 3 in the positive one
  assign data_entry = (four == 4'b1011) ? 5'b10_000
                    : (four == 4'b0100) ? 5'b01_000
                    : (four == 4'b1001) ? 5'b11_001
                    : (four == 4'b0101) ? 5'b11_010
                    : (four == 4'b1100) ? 5'b10_011
                    : (four == 4'b0011) ? 5'b01_011
                    : (four == 4'b1101) ? 5'b10_100
                    : (four == 4'b0010) ? 5'b01_100
                    : (four == 4'b1010) ? 5'b11_101
                    : (four == 4'b0110) ? 5'b11_110
                    : (four == 4'b1110) ? 5'b10_111
                    : (four == 4'b0001) ? 5'b01_111
                    : 5'b00_111;

  assign {data_negative, data_positive, data_value} = data_entry;
  assign primary_negative = (four == 4'b1110);
  assign primary_positive = (four == 4'b0001);
  assign alternate_negative = (four == 4'b0111);
  assign alternate_positive = (four == 4'b1000);

  // Mark the values that take D.x.A7 in each column, and those of K.x.7
  assign alternate_value_negative = (low_bits == 5'd17) || (low_bits == 5'd18) || (low_bits == 5'd20);
  assign alternate_value_positive = (low_bits == 5'd11) || (low_bits == 5'd13) || (low_bits == 5'd14);
  assign control_value_seven = (low_bits == 5'd23) || (low_bits == 5'd27) || (low_bits == 5'd29) || (low_bits == 5'd30);

  // Accept a data 4b code per column, with A7 only where it replaces P7 or ends K.x.7
  assign data_column_valid[0] = (data_negative && !(primary_negative && alternate_value_negative))
                             || (alternate_negative && (alternate_value_negative || control_value_seven));
  assign data_column_valid[1] = (data_positive && !(primary_positive && alternate_value_positive))
                             || (alternate_positive && (alternate_value_positive || control_value_seven));

  // Look up the K28 4b codes in the negative column, undoing the complement after 001111
  assign control_four = control_negative ? ~four : four;

  assign control_entry = (control_four == 4'b1011) ? 4'b1_000
                       : (control_four == 4'b0110) ? 4'b1_001
                       : (control_four == 4'b1010) ? 4'b1_010
                       : (control_four == 4'b1100) ? 4'b1_011
                       : (control_four == 4'b1101) ? 4'b1_100
                       : (control_four == 4'b0101) ? 4'b1_101
                       : (control_four == 4'b1001) ? 4'b1_110
                       : (control_four == 4'b0111) ? 4'b1_111
                       : 4'b0_000;

  assign {control_valid, control_value} = control_entry;

  // Check the group for each running disparity ahead of it
  assign column_after_negative = six_unbalanced;
  assign column_after_positive = !six_unbalanced;
  assign valid_negative = six_in_negative && (control_six ? control_valid : data_column_valid[column_after_negative]);
  assign valid_positive = six_in_positive && (control_six ? control_valid : data_column_valid[column_after_positive]);

  // Decode the character, zero for a code error
  always_comb begin
    if (!valid_negative && !valid_positive) begin
      character = 9'h000;
    end else if (control_six) begin
      character = {1'b1, control_value, 5'd28};
    end else if ((alternate_negative || alternate_positive) && control_value_seven) begin
      character = {1'b1, 3'd7, low_bits};
    end else begin
      character = {1'b0, data_value, low_bits};
    end
  end

  // Take the running disparity after the group from the group alone
  assign six_set = six_unbalanced || (six == 6'b000111) || (six == 6'b111000);
  assign six_value = (six_ones > 3'd3) || (six == 6'b000111);
  assign four_set = (four_ones != 3'd2) || (four == 4'b0011) || (four == 4'b1100);
  assign four_value = (four_ones > 3'd2) || (four == 4'b0011);
  assign disparity_set = six_set || four_set;
  assign disparity_after = four_set ? four_value : six_value;

endmodule
