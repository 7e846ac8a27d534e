// Two-port SRAM, 256 words of 32 bits

module khojak_sram_2p_256x32 (
  input  logic        write_clock,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_clock,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] unused_data;

  // Port A writes, port B reads; the delay inputs are tied to 1 as the datasheet requires
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(write_clock),
    .A_MEN(write_enable),
    .A_WEN(write_enable),
    .A_REN(1'b0),
    .A_ADDR(write_address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(unused_data),
    .A_BM(32'hFFFF_FFFF),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'h00),
    .A_BIST_DIN(32'h0000_0000),
    .A_BIST_BM(32'h0000_0000),
    .B_CLK(read_clock),
    .B_MEN(read_enable),
    .B_WEN(1'b0),
    .B_REN(read_enable),
    .B_ADDR(read_address),
    .B_DIN(32'h0000_0000),
    .B_DLY(1'b1),
    .B_DOUT(read_data),
    .B_BM(32'h0000_0000),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'h00),
    .B_BIST_DIN(32'h0000_0000),
    .B_BIST_BM(32'h0000_0000)
  );

endmodule
