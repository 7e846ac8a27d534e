// Partition reset bench

`timescale 1ns / 1ps

module khojak_lane_pair_reset_tb;

  import khojak_pkg::*;

  localparam real CORE_PERIOD = 7.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  RUN_CYCLES = 40;
  localparam int  SYNCHRONIZER_EDGES = 2;

  // Check from cycle 4, because the synchronizers release at edge 2 after the pins rise, the
  // first register loads out of reset at edge 3 and its value is sampled at edge 4
  localparam int  CHECK_FROM = SYNCHRONIZER_EDGES + 2;

  logic                 core_clk = 1'b0;
  logic                 rx_clk_0 = 1'b0;
  logic                 rx_clk_1 = 1'b0;
  logic                 test_phase_clk = 1'b0;
  logic                 core_rst_n;
  logic                 rx_rst_n_0;
  logic                 rx_rst_n_1;
  logic                 test_mode = 1'b0;
  logic                 scan_en = 1'b0;
  logic [7:0]           scan_in;
  logic [7:0]           scan_out;
  logic [LINE_BITS-1:0] serdes_tx_data_0;
  logic [LINE_BITS-1:0] serdes_tx_data_1;
  logic [LINE_BITS-1:0] serdes_rx_data_0;
  logic [LINE_BITS-1:0] serdes_rx_data_1;
  logic [2:0]           tx_type;
  logic [WORD_BITS-1:0] tx_data_0;
  logic [WORD_BITS-1:0] tx_data_1;
  logic [1:0]           ctl_lane_pair = 2'd1;
  logic                 ctl_release = 1'b0;
  logic                 ctl_drop = 1'b0;
  logic                 ctl_restart = 1'b0;
  logic [WORD_BITS-1:0] rx_data_0;
  logic [WORD_BITS-1:0] rx_data_1;
  logic                 rx_valid_0;
  logic                 rx_valid_1;
  logic                 rx_error_0;
  logic                 rx_error_1;
  logic                 sts_marker_0;
  logic                 sts_marker_1;
  logic                 sts_locked_0;
  logic                 sts_locked_1;
  logic                 sts_fill_low_0;
  logic                 sts_fill_low_1;
  logic                 sts_fill_high_0;
  logic                 sts_fill_high_1;
  logic                 sts_overflow_0;
  logic                 sts_overflow_1;
  logic [7:0]           sts_fill_0;
  logic [7:0]           sts_fill_1;

  logic asserted = 1'b0;
  logic released = 1'b0;

  khojak_lane_pair dut (.*);

  // Run the clocks, the lane clocks 1 ps short of the core clock
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #0.9;
    forever begin
      rx_clk_0 = 1'b1;
      #3.5;
      rx_clk_0 = 1'b0;
      #3.499;
    end
  end

  initial begin
    #2.3;
    forever begin
      rx_clk_1 = 1'b1;
      #3.5;
      rx_clk_1 = 1'b0;
      #3.499;
    end
  end

  // The top holds its phase low outside test mode. Run it anyway, because the mux must block it.
  initial begin
    #1.7;
    forever begin
      test_phase_clk = 1'b1;
      #10;
      test_phase_clk = 1'b0;
      #40;
    end
  end

  // Drive the word types that the top sends after a reset, never DATA, because DATA
  // characters are left unknown here and would make the line unknown by design
  logic [2:0] word_types [10] = '{WORD_SKIP, WORD_SKIP, WORD_SKIP, WORD_MARKER, WORD_TS1_0,
                                  WORD_TS1_1, WORD_TS2_0, WORD_TS2_1, WORD_IDLE, WORD_IDLE};
  int         word_index = 0;

  initial tx_type = WORD_SKIP;

  always @(posedge core_clk) begin
    word_index <= (word_index + 1) % 10;
    tx_type <= word_types[word_index];
  end

  // Leave every data input unknown
  assign serdes_rx_data_0 = 'x;
  assign serdes_rx_data_1 = 'x;
  assign tx_data_0 = 'x;
  assign tx_data_1 = 'x;
  assign scan_in = 'x;

  // Check every output but rx_data_0 and rx_data_1
  localparam NAMES = {"serdes_tx_data_0 serdes_tx_data_1 rx_valid_0 rx_valid_1 ",
                      "rx_error_0 rx_error_1 sts_marker_0 sts_marker_1 ",
                      "sts_locked_0 sts_locked_1 sts_fill_low_0 sts_fill_low_1 ",
                      "sts_fill_high_0 sts_fill_high_1 sts_overflow_0 sts_overflow_1 ",
                      "sts_fill_0 sts_fill_1 scan_out"};
  localparam int OUTPUTS = 19;

  logic [OUTPUTS-1:0] unknown;

  assign unknown[0] = (^serdes_tx_data_0) === 1'bx;
  assign unknown[1] = (^serdes_tx_data_1) === 1'bx;
  assign unknown[2] = (^rx_valid_0) === 1'bx;
  assign unknown[3] = (^rx_valid_1) === 1'bx;
  assign unknown[4] = (^rx_error_0) === 1'bx;
  assign unknown[5] = (^rx_error_1) === 1'bx;
  assign unknown[6] = (^sts_marker_0) === 1'bx;
  assign unknown[7] = (^sts_marker_1) === 1'bx;
  assign unknown[8] = (^sts_locked_0) === 1'bx;
  assign unknown[9] = (^sts_locked_1) === 1'bx;
  assign unknown[10] = (^sts_fill_low_0) === 1'bx;
  assign unknown[11] = (^sts_fill_low_1) === 1'bx;
  assign unknown[12] = (^sts_fill_high_0) === 1'bx;
  assign unknown[13] = (^sts_fill_high_1) === 1'bx;
  assign unknown[14] = (^sts_overflow_0) === 1'bx;
  assign unknown[15] = (^sts_overflow_1) === 1'bx;
  assign unknown[16] = (^sts_fill_0) === 1'bx;
  assign unknown[17] = (^sts_fill_1) === 1'bx;
  assign unknown[18] = (^scan_out) === 1'bx;

  khojak_reset_checker #(
    .NAMES(NAMES),
    .OUTPUTS(OUTPUTS),
    .CHECK_FROM(CHECK_FROM)
  ) u_checker (
    .clock(core_clk),
    .asserted(asserted),
    .released(released),
    .unknown(unknown)
  );

  // Assert all resets together for the minimum length, then run on
  initial begin
    int failures;
    #2;
    core_rst_n = 1'b0;
    rx_rst_n_0 = 1'b0;
    rx_rst_n_1 = 1'b0;
    asserted = 1'b1;
    $display("reset sim: khojak_lane_pair resets asserted at %0.3f ns", $realtime);
    #(RESET_CYCLES * CORE_PERIOD);
    core_rst_n = 1'b1;
    rx_rst_n_0 = 1'b1;
    rx_rst_n_1 = 1'b1;
    released = 1'b1;
    $display("reset sim: resets released at %0.3f ns after %0d cycles", $realtime, RESET_CYCLES);
    repeat (RUN_CYCLES) @(posedge core_clk);
    #1;
    $display("reset sim: ran %0d cycles after the release", RUN_CYCLES);
    u_checker.report(failures);
    if (failures != 0) begin
      $fatal(1, "reset sim: khojak_lane_pair failed");
    end
    $finish;
  end

endmodule
