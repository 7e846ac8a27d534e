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
  input  logic [55:0] send_select,
  input  logic [63:0] carry_select,
  input  logic [6:0]  row_start,
  input  logic [6:0]  row_shifted,
  input  logic [6:0]  row_unshifted,
  // Only lanes 0 and 1 frame the end rows, and only lane 0 the held row
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]  row_end_shifted,
  input  logic [6:0]  row_end_unshifted,
  input  logic [6:0]  row_held,
  input  logic [6:0]  last_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [55:0] lower_bytes,
  output logic [55:0] send_bytes,
  output logic [62:0] tx_data
);

  logic [6:0][7:0] word_bytes;
  logic [7:0][7:0] carry_bytes;
  logic [6:0][7:0] send_next;
  logic [7:0][7:0] carry_next;
  logic [6:0][7:0] send_row;
  logic [6:0][7:0] lower_row;
  logic [6:0][8:0] characters;

  assign lower_row = lower_bytes;

  // Register the link-layer bytes of this lane
  always_ff @(posedge input_clock) begin
    word_bytes <= ll_bytes;
  end

  // Select the rows to send and the rows to carry
  always_comb begin
    for (int slot = 0; slot < 7; slot++) begin
      send_next[slot] = {8{send_select[8*slot+7]}} & carry_bytes[slot];
      for (int row = 0; row < 7; row++) begin
        send_next[slot] |= {8{send_select[8*slot+row]}} & word_bytes[row];
      end
    end
    for (int slot = 0; slot < 8; slot++) begin
      carry_next[slot] = {8{carry_select[8*slot+7]}} & carry_bytes[7];
      for (int row = 0; row < 7; row++) begin
        carry_next[slot] |= {8{carry_select[8*slot+row]}} & word_bytes[row];
      end
    end
  end

  // Register the rows to send and to carry
  always_ff @(posedge clock) begin
    send_row <= send_next;
    carry_bytes <= carry_next;
  end

  assign send_bytes = send_row;

  // Frame lane 0 with SDP, EGP or byte 7 of the row before
  if (LANE == 0) begin : g_lane_zero
    logic [7:0]      previous_byte;
    logic [7:0]      last_byte;
    logic [6:0][7:0] prior_row;

    // Keep byte 7 of the last row sent for a shifted row in slot 0
    always_comb begin
      last_byte = '0;
      for (int slot = 0; slot < 7; slot++) begin
        last_byte |= {8{last_row[slot]}} & lower_row[slot];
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
        prior_row[slot] = lower_row[slot-1];
      end
    end

    // Choose the character by row kind
    always_comb begin
      for (int slot = 0; slot < 7; slot++) begin
        characters[slot] = CHAR_PAD;
        if (row_unshifted[slot]) begin
          characters[slot] = {1'b0, send_row[slot]};
        end
        if (row_start[slot]) begin
          characters[slot] = CHAR_SDP;
        end
        if (row_shifted[slot] || row_held[slot]) begin
          characters[slot] = {1'b0, prior_row[slot]};
        end
        if (row_end_shifted[slot]) begin
          characters[slot] = {1'b0, lower_row[slot]};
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
          characters[slot] = {1'b0, send_row[slot]};
        end
        if (row_start[slot] || row_shifted[slot]) begin
          characters[slot] = {1'b0, lower_row[slot]};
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
