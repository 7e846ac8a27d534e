// 8b/10b character encoder

module khojak_encoder_8b10b (
  input  logic [8:0] character,
  output logic [9:0] code_negative,
  output logic [9:0] code_positive
);

  logic       control;
  logic [4:0] low_bits;
  logic [2:0] high_bits;
  logic [6:0] six_entry;
  logic [5:0] six_negative;
  logic [5:0] six_positive;
  logic       six_complement;
  logic       six_unbalanced;
  logic       alternate_negative;
  logic       alternate_positive;
  logic [3:0] four_pattern_negative;
  logic [3:0] four_pattern_positive;
  logic       four_complement_negative;
  logic       four_complement_positive;
  logic [3:0] four_negative;
  logic [3:0] four_positive;

  assign control = character[8];
  assign high_bits = character[7:5];
  assign low_bits = character[4:0];

  // Look up the 3b/4b code of the negative column, f in bit 3 and the complement flag in bit 4
  function automatic logic [4:0] four_table(input logic [2:0] value, input logic is_control, input logic alternate);
    if (is_control) begin
      case (value)
        3'd0: four_table = 5'b1_1011;
        3'd1: four_table = 5'b1_0110;
        3'd2: four_table = 5'b1_1010;
        3'd3: four_table = 5'b1_1100;
        3'd4: four_table = 5'b1_1101;
        3'd5: four_table = 5'b1_0101;
        3'd6: four_table = 5'b1_1001;
        default: four_table = 5'b1_0111;
      endcase
    end else begin
      case (value)
        3'd0: four_table = 5'b1_1011;
        3'd1: four_table = 5'b0_1001;
        3'd2: four_table = 5'b0_0101;
        3'd3: four_table = 5'b1_1100;
        3'd4: four_table = 5'b1_1101;
        3'd5: four_table = 5'b0_1010;
        3'd6: four_table = 5'b0_0110;
        default: four_table = alternate ? 5'b1_0111 : 5'b1_1110;
      endcase
    end
  endfunction

  // Look up the 5b/6b code of the negative column, a in bit 5 and the complement flag in bit 6
  always_comb begin
    case (low_bits)
      5'd0: six_entry = 7'b1_100111;
      5'd1: six_entry = 7'b1_011101;
      5'd2: six_entry = 7'b1_101101;
      5'd3: six_entry = 7'b0_110001;
      5'd4: six_entry = 7'b1_110101;
      5'd5: six_entry = 7'b0_101001;
      5'd6: six_entry = 7'b0_011001;
      5'd7: six_entry = 7'b1_111000;
      5'd8: six_entry = 7'b1_111001;
      5'd9: six_entry = 7'b0_100101;
      5'd10: six_entry = 7'b0_010101;
      5'd11: six_entry = 7'b0_110100;
      5'd12: six_entry = 7'b0_001101;
      5'd13: six_entry = 7'b0_101100;
      5'd14: six_entry = 7'b0_011100;
      5'd15: six_entry = 7'b1_010111;
      5'd16: six_entry = 7'b1_011011;
      5'd17: six_entry = 7'b0_100011;
      5'd18: six_entry = 7'b0_010011;
      5'd19: six_entry = 7'b0_110010;
      5'd20: six_entry = 7'b0_001011;
      5'd21: six_entry = 7'b0_101010;
      5'd22: six_entry = 7'b0_011010;
      5'd23: six_entry = 7'b1_111010;
      5'd24: six_entry = 7'b1_110011;
      5'd25: six_entry = 7'b0_100110;
      5'd26: six_entry = 7'b0_010110;
      5'd27: six_entry = 7'b1_110110;
      5'd28: six_entry = control ? 7'b1_001111 : 7'b0_001110;
      5'd29: six_entry = 7'b1_101110;
      5'd30: six_entry = 7'b1_011110;
      default: six_entry = 7'b1_101011;
    endcase
  end

  assign {six_complement, six_negative} = six_entry;

  // Treat D.7 as balanced, although it has two forms
  assign six_unbalanced = six_complement && !(low_bits == 5'd7 && !control);
  assign six_positive = six_complement ? ~six_negative : six_negative;

  // Use D.x.A7 where D.x.P7 would give a run of five equal bits
  assign alternate_negative = !control && (low_bits == 5'd17 || low_bits == 5'd18 || low_bits == 5'd20);
  assign alternate_positive = !control && (low_bits == 5'd11 || low_bits == 5'd13 || low_bits == 5'd14);

  assign {four_complement_negative, four_pattern_negative} = four_table(high_bits, control, alternate_negative);
  assign {four_complement_positive, four_pattern_positive} = four_table(high_bits, control, alternate_positive);

  // Pick the 4b column from the disparity after the 6b block
  assign four_negative = (six_unbalanced && four_complement_negative) ? ~four_pattern_negative : four_pattern_negative;
  assign four_positive = (!six_unbalanced && four_complement_positive) ? ~four_pattern_positive : four_pattern_positive;

  // Pack with bit a in bit 0
  assign code_negative = {four_negative[0], four_negative[1], four_negative[2], four_negative[3],
                          six_negative[0], six_negative[1], six_negative[2], six_negative[3], six_negative[4], six_negative[5]};
  assign code_positive = {four_positive[0], four_positive[1], four_positive[2], four_positive[3],
                          six_positive[0], six_positive[1], six_positive[2], six_positive[3], six_positive[4], six_positive[5]};

endmodule
