// Transmit lane slice

module khojak_tx_lane_slice
  import khojak_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        input_clock,
  input  logic [55:0] ll_bytes,
  input  logic [20:0] send_source,
  input  logic [23:0] carry_source,
  input  logic [6:0]  row_start,
  input  logic [6:0]  row_shifted,
  input  logic [6:0]  row_unshifted,
  // Only lanes 0 and 1 frame the end rows, and only lane 0 the held row
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]  row_end_shifted,
  input  logic [6:0]  row_end_unshifted,
  input  logic [6:0]  row_held,
  input  logic [6:0]  last_row,
  input  logic [6:0]  last_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [55:0] unshifted_bytes,
  output logic [55:0] send_bytes,
  output logic [62:0] tx_data
);

  logic [6:0][7:0] word_bytes;
  logic [6:0][7:0] packer_bytes;
  logic [7:0][7:0] carry_bytes;
  logic [6:0][2:0] send_row_source;
  logic [7:0][2:0] carry_row_source;
  logic [6:0][7:0] send_row;
  logic [7:0][7:0] carry_next;
  logic [6:0][7:0] unshifted_row;
  logic [6:0][8:0] characters;

  assign send_row_source = send_source;
  assign carry_row_source = carry_source;
  assign unshifted_row = unshifted_bytes;

  // Register the link-layer bytes of this slice
  always_ff @(posedge input_clock) begin
    word_bytes <= ll_bytes;
  end

  // Keep the word for the row select while the packer control works on it
  always_ff @(posedge clock) begin
    packer_bytes <= word_bytes;
  end

  // Select the rows to send and the rows to carry
  always_comb begin
    for (int slot = 0; slot < 7; slot++) begin
      logic [7:0][7:0] choices;
      choices = {carry_bytes[slot], packer_bytes};
      send_row[slot] = choices[send_row_source[slot]];
    end
    for (int slot = 0; slot < 8; slot++) begin
      logic [7:0][7:0] choices;
      choices = {carry_bytes[7], packer_bytes};
      carry_next[slot] = choices[carry_row_source[slot]];
    end
  end

  // Register the rows to carry
  always_ff @(posedge clock) begin
    carry_bytes <= carry_next;
  end

  assign send_bytes = send_row;

  // Frame lane 0 with SDP, EGP or byte 7 of the row before
  if (LANE == 0) begin : g_lane_zero
    logic [7:0]      previous_byte;
    logic [7:0]      last_byte;
    logic [6:0][7:0] prior_row;

    // Keep byte 7 of the last row sent for a shifted row in slot 0
    // A held-byte row has no source row and leaves zero.
    always_comb begin
      last_byte = '0;
      for (int slot = 0; slot < 7; slot++) begin
        last_byte |= {8{last_data[slot]}} & send_row[slot];
      end
    end

    always_ff @(posedge clock) begin
      if (|last_row) begin
        previous_byte <= last_byte;
      end
    end

    // Pick byte 7 of the row before each slot
    always_comb begin
      prior_row[0] = previous_byte;
      for (int slot = 1; slot < 7; slot++) begin
        prior_row[slot] = send_row[slot-1];
      end
    end

    // Choose the character by row kind
    always_comb begin
      for (int slot = 0; slot < 7; slot++) begin
        characters[slot] = CHAR_PAD;
        if (row_unshifted[slot]) begin
          characters[slot] = {1'b0, unshifted_row[slot]};
        end
        if (row_start[slot]) begin
          characters[slot] = CHAR_SDP;
        end
        if (row_shifted[slot] || row_held[slot]) begin
          characters[slot] = {1'b0, prior_row[slot]};
        end
        if (row_end_shifted[slot]) begin
          characters[slot] = {1'b0, send_row[slot]};
        end
        if (row_end_unshifted[slot]) begin
          characters[slot] = CHAR_EGP;
        end
      end
    end
  end else begin : g_lane_other
    // Frame lanes 1 to 7 with the bytes of the row
    always_comb begin
      for (int slot = 0; slot < 7; slot++) begin
        characters[slot] = CHAR_PAD;
        if (row_unshifted[slot]) begin
          characters[slot] = {1'b0, unshifted_row[slot]};
        end
        if (row_start[slot] || row_shifted[slot]) begin
          characters[slot] = {1'b0, send_row[slot]};
        end
        if (LANE == 1 && row_end_shifted[slot]) begin
          characters[slot] = CHAR_EGP;
        end
      end
    end
  end

  // Register the lane word for the partition
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tx_data <= '0;
    end else begin
      tx_data <= characters;
    end
  end

endmodule
