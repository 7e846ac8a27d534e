// Reset synchronizer

module khojak_reset_synchronizer (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Bypass in test mode so that the reset pin controls the flops directly
  assign reset_n_out = test_mode ? reset_n : second_stage;

endmodule
