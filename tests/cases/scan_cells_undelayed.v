// Scan flop model without the kit's layout of its output buffer
`timescale 1ns/10ps
`celldefine
module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
	output Q;
	input CLK, D, RESET_B, SCD, SCE;
	reg notifier;
	wire int_fwire_d, int_fwire_IQ, int_fwire_r, xcr_0;

	ihp_mux2 (int_fwire_d, D, SCD, SCE);
	not (int_fwire_r, RESET_B);
	buf (xcr_0, 0);
	ihp_dff_r (int_fwire_IQ, notifier, CLK, int_fwire_d, int_fwire_r, xcr_0);
	buf(Q, int_fwire_IQ);
endmodule
`endcelldefine
