// Receive word decoder

module khojak_rx_decoder
  import khojak_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic [LINE_BITS-1:0] code_data,
  input  logic                 code_valid,
  output logic [WORD_BITS-1:0] word_data,
  output logic                 word_error,
  output logic                 word_valid
);

  logic [CHARS-1:0][8:0] characters;
  logic [CHARS-1:0]      valid_negative;
  logic [CHARS-1:0]      valid_positive;
  logic [CHARS-1:0]      disparity_set;
  logic [CHARS-1:0]      disparity_after;
  logic [CHARS-1:0][8:0] characters_q;
  logic [CHARS-1:0]      valid_negative_q;
  logic [CHARS-1:0]      valid_positive_q;
  logic [CHARS-1:0]      disparity_set_q;
  logic [CHARS-1:0]      disparity_after_q;
  logic                  valid_q;
  logic [CHARS:0]        disparity;
  logic [CHARS-1:0]      group_error;
  logic                  disparity_q;

  // Look up every code group
  for (genvar c = 0; c < CHARS; c++) begin : g_decoder
    khojak_decoder_8b10b u_decoder (
      .code(code_data[10*c +: 10]),
      .character(characters[c]),
      .valid_negative(valid_negative[c]),
      .valid_positive(valid_positive[c]),
      .disparity_set(disparity_set[c]),
      .disparity_after(disparity_after[c])
    );
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      characters_q <= '0;
      valid_negative_q <= '0;
      valid_positive_q <= '0;
      disparity_set_q <= '0;
      disparity_after_q <= '0;
      valid_q <= 1'b0;
    end else begin
      characters_q <= characters;
      valid_negative_q <= valid_negative;
      valid_positive_q <= valid_positive;
      disparity_set_q <= disparity_set;
      disparity_after_q <= disparity_after;
      valid_q <= code_valid;
    end
  end

  // Carry the running disparity across the groups and check each one
  assign disparity[0] = disparity_q;

  for (genvar c = 0; c < CHARS; c++) begin : g_disparity
    assign disparity[c+1] = disparity_set_q[c] ? disparity_after_q[c] : disparity[c];
    assign group_error[c] = disparity[c] ? !valid_positive_q[c] : !valid_negative_q[c];
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      disparity_q <= 1'b0;
      word_data <= '0;
      word_error <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      disparity_q <= disparity[CHARS];
      word_data <= characters_q;
      word_error <= |group_error;
      word_valid <= valid_q;
    end
  end

endmodule
