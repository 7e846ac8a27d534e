// Khojak-PHY constants

package khojak_pkg;

  // Characters, bit 8 set for control
  localparam logic [8:0] CHAR_COM = 9'h1BC;
  localparam logic [8:0] CHAR_SKP = 9'h11C;
  localparam logic [8:0] CHAR_MRK = 9'h15C;
  localparam logic [8:0] CHAR_SDP = 9'h1FB;
  localparam logic [8:0] CHAR_EGP = 9'h1FD;
  localparam logic [8:0] CHAR_EBP = 9'h1FE;
  localparam logic [8:0] CHAR_PAD = 9'h1F7;
  localparam logic [8:0] CHAR_TS1 = 9'h04A;
  localparam logic [8:0] CHAR_TS2 = 9'h045;

  // Word types on tx_type
  localparam logic [2:0] WORD_DATA = 3'd0;
  localparam logic [2:0] WORD_IDLE = 3'd1;
  localparam logic [2:0] WORD_SKIP = 3'd2;
  localparam logic [2:0] WORD_MARKER = 3'd3;
  localparam logic [2:0] WORD_TS1_0 = 3'd4;
  localparam logic [2:0] WORD_TS1_1 = 3'd5;
  localparam logic [2:0] WORD_TS2_0 = 3'd6;
  localparam logic [2:0] WORD_TS2_1 = 3'd7;

  // Sizes
  localparam int LANES = 8;
  localparam int CHARS = 7;
  localparam int WORD_BITS = 63;
  localparam int LINE_BITS = 70;
  localparam int ROW_BITS = 64;

  // Receive FIFO marks in words
  localparam int FIFO_START_MARK = 24;
  localparam int FIFO_LOW_MARK = 16;
  localparam int FIFO_HIGH_MARK = 120;
  localparam int LARGEST_SKEW = 96;

endpackage
