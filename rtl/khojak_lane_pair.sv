// Two-lane partition

module khojak_lane_pair
  import khojak_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 rx_clk_0,
  input  logic                 rx_clk_1,
  input  logic                 rx_rst_n_0,
  input  logic                 rx_rst_n_1,
  input  logic                 test_phase_clk,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out,
  output logic [LINE_BITS-1:0] serdes_tx_data_0,
  output logic [LINE_BITS-1:0] serdes_tx_data_1,
  input  logic [LINE_BITS-1:0] serdes_rx_data_0,
  input  logic [LINE_BITS-1:0] serdes_rx_data_1,
  input  logic [2:0]           tx_type,
  input  logic [WORD_BITS-1:0] tx_data_0,
  input  logic [WORD_BITS-1:0] tx_data_1,
  input  logic [1:0]           ctl_lane_pair,
  input  logic                 ctl_release,
  input  logic                 ctl_drop,
  input  logic                 ctl_restart,
  output logic [WORD_BITS-1:0] rx_data_0,
  output logic [WORD_BITS-1:0] rx_data_1,
  output logic                 rx_valid_0,
  output logic                 rx_valid_1,
  output logic                 rx_error_0,
  output logic                 rx_error_1,
  output logic                 sts_marker_0,
  output logic                 sts_marker_1,
  output logic                 sts_locked_0,
  output logic                 sts_locked_1,
  output logic                 sts_fill_low_0,
  output logic                 sts_fill_low_1,
  output logic                 sts_fill_high_0,
  output logic                 sts_fill_high_1,
  output logic                 sts_overflow_0,
  output logic                 sts_overflow_1,
  output logic [7:0]           sts_fill_0,
  output logic [7:0]           sts_fill_1
);

  logic       core_clock;
  logic       core_reset_n;
  logic       rx_clock_0;
  logic       rx_clock_1;
  logic       lane_reset_n_0;
  logic       lane_reset_n_1;
  logic       rx_reset_n_0;
  logic       rx_reset_n_1;
  logic       read_reset_n_0;
  logic       read_reset_n_1;
  logic [1:0] lane_pair_q;
  logic [7:0] unused_scan_in;

  logic [LINE_BITS-1:0] aligned_data_0;
  logic [LINE_BITS-1:0] aligned_data_1;
  logic                 aligned_valid_0;
  logic                 aligned_valid_1;
  logic [WORD_BITS-1:0] word_data_0;
  logic [WORD_BITS-1:0] word_data_1;
  logic                 word_error_0;
  logic                 word_error_1;
  logic                 word_valid_0;
  logic                 word_valid_1;

  // Leave the scan ports to the flow, which stitches the chains
  assign scan_out = 8'h00;
  assign unused_scan_in = scan_in;

  // Mux the test phase in at every clock root
  khojak_clock_mux u_core_clock_mux (
    .clock_0(core_clk),
    .clock_1(test_phase_clk),
    .select(test_mode),
    .clock(core_clock)
  );

  khojak_clock_mux u_rx_clock_mux_0 (
    .clock_0(rx_clk_0),
    .clock_1(test_phase_clk),
    .select(test_mode),
    .clock(rx_clock_0)
  );

  khojak_clock_mux u_rx_clock_mux_1 (
    .clock_0(rx_clk_1),
    .clock_1(test_phase_clk),
    .select(test_mode),
    .clock(rx_clock_1)
  );

  // Synchronize the resets, the transmit lanes on the core reset alone and each receive
  // lane on either reset
  assign lane_reset_n_0 = core_rst_n && rx_rst_n_0;
  assign lane_reset_n_1 = core_rst_n && rx_rst_n_1;

  khojak_reset_synchronizer u_core_reset_synchronizer (
    .clock(core_clock),
    .reset_n(core_rst_n),
    .test_mode(test_mode),
    .reset_n_out(core_reset_n)
  );

  khojak_reset_synchronizer u_rx_reset_synchronizer_0 (
    .clock(rx_clock_0),
    .reset_n(lane_reset_n_0),
    .test_mode(test_mode),
    .reset_n_out(rx_reset_n_0)
  );

  khojak_reset_synchronizer u_rx_reset_synchronizer_1 (
    .clock(rx_clock_1),
    .reset_n(lane_reset_n_1),
    .test_mode(test_mode),
    .reset_n_out(rx_reset_n_1)
  );

  khojak_reset_synchronizer u_read_reset_synchronizer_0 (
    .clock(core_clock),
    .reset_n(lane_reset_n_0),
    .test_mode(test_mode),
    .reset_n_out(read_reset_n_0)
  );

  khojak_reset_synchronizer u_read_reset_synchronizer_1 (
    .clock(core_clock),
    .reset_n(lane_reset_n_1),
    .test_mode(test_mode),
    .reset_n_out(read_reset_n_1)
  );

  // Load the static lane pair number on every edge, also in reset, so that the scrambler
  // seed and the TS lane number are right in the first cycle after reset
  always_ff @(posedge core_clock) begin
    lane_pair_q <= ctl_lane_pair;
  end

  // Transmit on both lanes
  khojak_tx_lane u_tx_lane_0 (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .lane({lane_pair_q, 1'b0}),
    .tx_type(tx_type),
    .tx_data(tx_data_0),
    .serdes_tx_data(serdes_tx_data_0)
  );

  khojak_tx_lane u_tx_lane_1 (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .lane({lane_pair_q, 1'b1}),
    .tx_type(tx_type),
    .tx_data(tx_data_1),
    .serdes_tx_data(serdes_tx_data_1)
  );

  // Receive on lane 0
  khojak_rx_aligner u_rx_aligner_0 (
    .clock(rx_clock_0),
    .reset_n(rx_reset_n_0),
    .serdes_rx_data(serdes_rx_data_0),
    .aligned_data(aligned_data_0),
    .aligned_valid(aligned_valid_0)
  );

  khojak_rx_decoder u_rx_decoder_0 (
    .clock(rx_clock_0),
    .reset_n(rx_reset_n_0),
    .code_data(aligned_data_0),
    .code_valid(aligned_valid_0),
    .word_data(word_data_0),
    .word_error(word_error_0),
    .word_valid(word_valid_0)
  );

  khojak_rx_fifo u_rx_fifo_0 (
    .write_clock(rx_clock_0),
    .write_reset_n(rx_reset_n_0),
    .write_data(word_data_0),
    .write_error(word_error_0),
    .write_valid(word_valid_0),
    .read_clock(core_clock),
    .read_reset_n(read_reset_n_0),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .ctl_release(ctl_release),
    .ctl_drop(ctl_drop),
    .ctl_restart(ctl_restart),
    .rx_data(rx_data_0),
    .rx_valid(rx_valid_0),
    .rx_error(rx_error_0),
    .sts_marker(sts_marker_0),
    .sts_locked(sts_locked_0),
    .sts_fill_low(sts_fill_low_0),
    .sts_fill_high(sts_fill_high_0),
    .sts_overflow(sts_overflow_0),
    .sts_fill(sts_fill_0)
  );

  // Receive on lane 1
  khojak_rx_aligner u_rx_aligner_1 (
    .clock(rx_clock_1),
    .reset_n(rx_reset_n_1),
    .serdes_rx_data(serdes_rx_data_1),
    .aligned_data(aligned_data_1),
    .aligned_valid(aligned_valid_1)
  );

  khojak_rx_decoder u_rx_decoder_1 (
    .clock(rx_clock_1),
    .reset_n(rx_reset_n_1),
    .code_data(aligned_data_1),
    .code_valid(aligned_valid_1),
    .word_data(word_data_1),
    .word_error(word_error_1),
    .word_valid(word_valid_1)
  );

  khojak_rx_fifo u_rx_fifo_1 (
    .write_clock(rx_clock_1),
    .write_reset_n(rx_reset_n_1),
    .write_data(word_data_1),
    .write_error(word_error_1),
    .write_valid(word_valid_1),
    .read_clock(core_clock),
    .read_reset_n(read_reset_n_1),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .ctl_release(ctl_release),
    .ctl_drop(ctl_drop),
    .ctl_restart(ctl_restart),
    .rx_data(rx_data_1),
    .rx_valid(rx_valid_1),
    .rx_error(rx_error_1),
    .sts_marker(sts_marker_1),
    .sts_locked(sts_locked_1),
    .sts_fill_low(sts_fill_low_1),
    .sts_fill_high(sts_fill_high_1),
    .sts_overflow(sts_overflow_1),
    .sts_fill(sts_fill_1)
  );

endmodule
