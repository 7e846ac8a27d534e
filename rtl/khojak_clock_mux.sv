// Clock mux

module khojak_clock_mux (
  input  logic clock_0,
  input  logic clock_1,
  input  logic select,
  output logic clock
);

  // Keep a kit cell at the root so that the tree starts at a known pin
  sg13g2_mux2_2 u_mux (
    .A0(clock_0),
    .A1(clock_1),
    .S(select),
    .X(clock)
  );

endmodule
