// Receive word aligner

module khojak_rx_aligner
  import khojak_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic [LINE_BITS-1:0] serdes_rx_data,
  output logic [LINE_BITS-1:0] aligned_data,
  output logic                 aligned_valid
);

  localparam int SHIFTED_BITS = LINE_BITS + 10 * (CHARS - 1);

  logic [LINE_BITS-1:0]    input_q;
  logic [LINE_BITS-1:0]    previous_q;
  logic [2*LINE_BITS-1:0]  window;
  logic [LINE_BITS-1:0]    comma_match;
  logic                    comma_found;
  logic [3:0]              comma_offset;
  logic [2:0]              comma_slot;
  logic                    comma_found_q;
  logic [3:0]              comma_offset_q;
  logic [2:0]              comma_slot_q;
  logic                    same_position;
  logic                    locked_q;
  logic [1:0]              agree_count_q;
  logic                    miss_q;
  logic [3:0]              offset_q;
  logic [2:0]              slot_q;
  logic [2:0]              shifted_slot_q;
  logic [SHIFTED_BITS-1:0] shifted;
  logic [SHIFTED_BITS-1:0] shifted_q;
  logic [LINE_BITS-1:0]    rotated;
  logic                    shifted_valid_q;

  // Register the input word and keep the one before
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      input_q <= '0;
      previous_q <= '0;
    end else begin
      input_q <= serdes_rx_data;
      previous_q <= input_q;
    end
  end

  assign window = {input_q, previous_q};

  // Search every start position in the older word for a comma
  always_comb begin
    for (int position = 0; position < LINE_BITS; position++) begin
      comma_match[position] = (window[position +: 7] == 7'b1111100) || (window[position +: 7] == 7'b0000011);
    end
  end

  // Split the position into bit offset and character slot
  always_comb begin
    comma_offset = 4'd0;
    comma_slot = 3'd0;
    for (int position = 0; position < LINE_BITS; position++) begin
      if (comma_match[position]) begin
        comma_offset = comma_offset | 4'(position % 10);
        comma_slot = comma_slot | 3'(position / 10);
      end
    end
  end

  assign comma_found = |comma_match;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      comma_found_q <= 1'b0;
      comma_offset_q <= 4'd0;
      comma_slot_q <= 3'd0;
    end else begin
      comma_found_q <= comma_found;
      comma_offset_q <= comma_offset;
      comma_slot_q <= comma_slot;
    end
  end

  // Lock on three ordered sets in a row at one position, lose it on two at another
  assign same_position = (comma_offset_q == offset_q) && (comma_slot_q == slot_q);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      locked_q <= 1'b0;
      agree_count_q <= 2'd0;
      miss_q <= 1'b0;
      offset_q <= 4'd0;
      slot_q <= 3'd0;
    end else if (comma_found_q) begin
      if (!locked_q) begin
        if (!same_position) begin
          offset_q <= comma_offset_q;
          slot_q <= comma_slot_q;
          agree_count_q <= 2'd1;
        end else if (agree_count_q == 2'd2) begin
          locked_q <= 1'b1;
          miss_q <= 1'b0;
        end else begin
          agree_count_q <= agree_count_q + 2'd1;
        end
      end else if (same_position) begin
        miss_q <= 1'b0;
      end else if (miss_q) begin
        locked_q <= 1'b0;
        offset_q <= comma_offset_q;
        slot_q <= comma_slot_q;
        agree_count_q <= 2'd1;
      end else begin
        miss_q <= 1'b1;
      end
    end
  end

  // Select the bit offset, ten ways
  assign shifted = ({SHIFTED_BITS{offset_q == 4'd0}} & window[0 +: SHIFTED_BITS])
                 | ({SHIFTED_BITS{offset_q == 4'd1}} & window[1 +: SHIFTED_BITS])
                 | ({SHIFTED_BITS{offset_q == 4'd2}} & window[2 +: SHIFTED_BITS])
                 | ({SHIFTED_BITS{offset_q == 4'd3}} & window[3 +: SHIFTED_BITS])
                 | ({SHIFTED_BITS{offset_q == 4'd4}} & window[4 +: SHIFTED_BITS])
                 | ({SHIFTED_BITS{offset_q == 4'd5}} & window[5 +: SHIFTED_BITS])
                 | ({SHIFTED_BITS{offset_q == 4'd6}} & window[6 +: SHIFTED_BITS])
                 | ({SHIFTED_BITS{offset_q == 4'd7}} & window[7 +: SHIFTED_BITS])
                 | ({SHIFTED_BITS{offset_q == 4'd8}} & window[8 +: SHIFTED_BITS])
                 | ({SHIFTED_BITS{offset_q == 4'd9}} & window[9 +: SHIFTED_BITS]);

  // Keep the slot that goes with the shifted word
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      shifted_q <= '0;
      shifted_valid_q <= 1'b0;
      shifted_slot_q <= 3'd0;
    end else begin
      shifted_q <= shifted;
      shifted_valid_q <= locked_q;
      shifted_slot_q <= slot_q;
    end
  end

  // Rotate by the character slot, seven ways
  assign rotated = ({LINE_BITS{shifted_slot_q == 3'd0}} & shifted_q[0 +: LINE_BITS])
                 | ({LINE_BITS{shifted_slot_q == 3'd1}} & shifted_q[10 +: LINE_BITS])
                 | ({LINE_BITS{shifted_slot_q == 3'd2}} & shifted_q[20 +: LINE_BITS])
                 | ({LINE_BITS{shifted_slot_q == 3'd3}} & shifted_q[30 +: LINE_BITS])
                 | ({LINE_BITS{shifted_slot_q == 3'd4}} & shifted_q[40 +: LINE_BITS])
                 | ({LINE_BITS{shifted_slot_q == 3'd5}} & shifted_q[50 +: LINE_BITS])
                 | ({LINE_BITS{shifted_slot_q == 3'd6}} & shifted_q[60 +: LINE_BITS]);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      aligned_data <= '0;
      aligned_valid <= 1'b0;
    end else begin
      aligned_data <= rotated;
      aligned_valid <= shifted_valid_q;
    end
  end

endmodule
