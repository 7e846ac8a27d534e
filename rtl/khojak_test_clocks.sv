// Test clock generator

module khojak_test_clocks (
  input  logic core_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic test_phase_0,
  output logic test_phase_1,
  output logic test_phase_2,
  output logic test_phase_3,
  output logic test_phase_4,
  output logic top_clock
);

  logic ring_0;
  logic ring_1;
  logic ring_2;
  logic ring_3;
  logic ring_4;

  // Hold the ring with flop 4 set until test mode starts
  always_ff @(posedge test_clk or negedge test_mode) begin
    if (!test_mode) begin
      ring_0 <= 1'b0;
      ring_1 <= 1'b0;
      ring_2 <= 1'b0;
      ring_3 <= 1'b0;
      ring_4 <= 1'b1;
    end else begin
      ring_0 <= ring_4;
      ring_1 <= ring_0;
      ring_2 <= ring_1;
      ring_3 <= ring_2;
      ring_4 <= ring_3;
    end
  end

  // Buffer each phase, because the flow defines the phase clocks on these
  // outputs and never on the ring flops
  sg13g2_buf_8 u_phase_buffer_0 (.A(ring_0), .X(test_phase_0));
  sg13g2_buf_8 u_phase_buffer_1 (.A(ring_1), .X(test_phase_1));
  sg13g2_buf_8 u_phase_buffer_2 (.A(ring_2), .X(test_phase_2));
  sg13g2_buf_8 u_phase_buffer_3 (.A(ring_3), .X(test_phase_3));
  sg13g2_buf_8 u_phase_buffer_4 (.A(ring_4), .X(test_phase_4));

  // Select the clock of the top's own flops
  khojak_clock_mux u_clock_mux (
    .clock_0(core_clk),
    .clock_1(test_phase_4),
    .select(test_mode),
    .clock(top_clock)
  );

endmodule
