// A small routed block for the ECO stage's route check (flow/ci.sh)
// A long gate chain between two flops that the ECO stage must repair, and a
// short path beside it that it leaves alone.
module eco_route_block (
  input  wire clk,
  input  wire rst_n,
  input  wire a,
  input  wire b,
  output wire y,
  output wire z
);
  wire q0, q1, q2, n1, n2, n3, n4, n5, n6, n7, m1;
  sg13g2_dfrbpq_1 u_launch (.CLK(clk), .RESET_B(rst_n), .D(a), .Q(q0));
  sg13g2_nand2_1 u_g1 (.A(q0), .B(b), .Y(n1));
  sg13g2_inv_1 u_g2 (.A(n1), .Y(n2));
  sg13g2_nor2_1 u_g3 (.A(n2), .B(q2), .Y(n3));
  sg13g2_inv_1 u_g4 (.A(n3), .Y(n4));
  sg13g2_nand2_1 u_g5 (.A(n4), .B(q0), .Y(n5));
  sg13g2_inv_1 u_g6 (.A(n5), .Y(n6));
  sg13g2_xor2_1 u_g7 (.A(n6), .B(n1), .X(n7));
  sg13g2_dfrbpq_1 u_capture (.CLK(clk), .RESET_B(rst_n), .D(n7), .Q(q1));
  sg13g2_buf_2 u_out (.A(q1), .X(y));
  sg13g2_dfrbpq_1 u_side (.CLK(clk), .RESET_B(rst_n), .D(b), .Q(q2));
  sg13g2_inv_1 u_m1 (.A(q2), .Y(m1));
  sg13g2_buf_2 u_side_out (.A(m1), .X(z));
endmodule
