// Khojak-PHY top level

module khojak_phy (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic [447:0] ll_tx_data,
  input  logic [6:0]   ll_tx_start,
  input  logic [6:0]   ll_tx_end,
  input  logic [6:0]   ll_tx_pad,
  input  logic         ll_tx_valid,
  output logic         ll_tx_ready,
  output logic [447:0] ll_rx_data,
  output logic [6:0]   ll_rx_start,
  output logic [6:0]   ll_rx_end,
  output logic [6:0]   ll_rx_pad,
  output logic         ll_rx_valid,
  output logic         ll_link_up,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic [69:0]  serdes_tx_data_0,
  output logic [69:0]  serdes_tx_data_1,
  output logic [69:0]  serdes_tx_data_2,
  output logic [69:0]  serdes_tx_data_3,
  output logic [69:0]  serdes_tx_data_4,
  output logic [69:0]  serdes_tx_data_5,
  output logic [69:0]  serdes_tx_data_6,
  output logic [69:0]  serdes_tx_data_7,
  input  logic [69:0]  serdes_rx_data_0,
  input  logic [69:0]  serdes_rx_data_1,
  input  logic [69:0]  serdes_rx_data_2,
  input  logic [69:0]  serdes_rx_data_3,
  input  logic [69:0]  serdes_rx_data_4,
  input  logic [69:0]  serdes_rx_data_5,
  input  logic [69:0]  serdes_rx_data_6,
  input  logic [69:0]  serdes_rx_data_7,
  input  logic         rx_clk_0,
  input  logic         rx_clk_1,
  input  logic         rx_clk_2,
  input  logic         rx_clk_3,
  input  logic         rx_clk_4,
  input  logic         rx_clk_5,
  input  logic         rx_clk_6,
  input  logic         rx_clk_7,
  input  logic         rx_rst_n_0,
  input  logic         rx_rst_n_1,
  input  logic         rx_rst_n_2,
  input  logic         rx_rst_n_3,
  input  logic         rx_rst_n_4,
  input  logic         rx_rst_n_5,
  input  logic         rx_rst_n_6,
  input  logic         rx_rst_n_7,

  input  logic [7:0]   scan_in_0,
  input  logic [7:0]   scan_in_1,
  input  logic [7:0]   scan_in_2,
  input  logic [7:0]   scan_in_3,
  // The top chain ends are connected when the flow inserts scan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in_4,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out_0,
  output logic [7:0]   scan_out_1,
  output logic [7:0]   scan_out_2,
  output logic [7:0]   scan_out_3,
  output logic [7:0]   scan_out_4
);

  logic top_clock;
  logic core_reset_n;
  logic test_phase_0;
  logic test_phase_1;
  logic test_phase_2;
  logic test_phase_3;

  logic [2:0]   tx_type;
  logic [503:0] tx_data;
  logic         ctl_release;
  logic         ctl_drop;
  logic         ctl_restart;
  logic [503:0] rx_data;
  logic [7:0]   rx_valid;
  logic [7:0]   rx_error;
  logic [7:0]   sts_marker;
  logic [7:0]   sts_locked;
  logic [7:0]   sts_fill_low;
  logic [7:0]   sts_fill_high;
  logic [7:0]   sts_overflow;
  logic [63:0]  sts_fill;

  assign scan_out_4 = 8'd0;

  // Clocks and reset
  khojak_test_clocks u_test_clocks (
    .core_clk(core_clk),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .test_phase_0(test_phase_0),
    .test_phase_1(test_phase_1),
    .test_phase_2(test_phase_2),
    .test_phase_3(test_phase_3),
    // Phase 4 reaches the top's flops through the clock mux inside
    /* verilator lint_off PINCONNECTEMPTY */
    .test_phase_4(),
    /* verilator lint_on PINCONNECTEMPTY */
    .top_clock(top_clock)
  );

  khojak_reset_synchronizer u_core_reset_synchronizer (
    .clock(top_clock),
    .reset_n(core_rst_n),
    .test_mode(test_mode),
    .reset_n_out(core_reset_n)
  );

  // Partitions
  khojak_lane_pair u_lane_pair_0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk_0(rx_clk_0),
    .rx_clk_1(rx_clk_1),
    .rx_rst_n_0(rx_rst_n_0),
    .rx_rst_n_1(rx_rst_n_1),
    .test_phase_clk(test_phase_0),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in_0),
    .scan_out(scan_out_0),
    .serdes_tx_data_0(serdes_tx_data_0),
    .serdes_tx_data_1(serdes_tx_data_1),
    .serdes_rx_data_0(serdes_rx_data_0),
    .serdes_rx_data_1(serdes_rx_data_1),
    .tx_type(tx_type),
    .tx_data_0(tx_data[0 +: 63]),
    .tx_data_1(tx_data[63 +: 63]),
    .ctl_lane_pair(2'd0),
    .ctl_release(ctl_release),
    .ctl_drop(ctl_drop),
    .ctl_restart(ctl_restart),
    .rx_data_0(rx_data[0 +: 63]),
    .rx_data_1(rx_data[63 +: 63]),
    .rx_valid_0(rx_valid[0]),
    .rx_valid_1(rx_valid[1]),
    .rx_error_0(rx_error[0]),
    .rx_error_1(rx_error[1]),
    .sts_marker_0(sts_marker[0]),
    .sts_marker_1(sts_marker[1]),
    .sts_locked_0(sts_locked[0]),
    .sts_locked_1(sts_locked[1]),
    .sts_fill_low_0(sts_fill_low[0]),
    .sts_fill_low_1(sts_fill_low[1]),
    .sts_fill_high_0(sts_fill_high[0]),
    .sts_fill_high_1(sts_fill_high[1]),
    .sts_overflow_0(sts_overflow[0]),
    .sts_overflow_1(sts_overflow[1]),
    .sts_fill_0(sts_fill[0 +: 8]),
    .sts_fill_1(sts_fill[8 +: 8])
  );

  khojak_lane_pair u_lane_pair_1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk_0(rx_clk_2),
    .rx_clk_1(rx_clk_3),
    .rx_rst_n_0(rx_rst_n_2),
    .rx_rst_n_1(rx_rst_n_3),
    .test_phase_clk(test_phase_1),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in_1),
    .scan_out(scan_out_1),
    .serdes_tx_data_0(serdes_tx_data_2),
    .serdes_tx_data_1(serdes_tx_data_3),
    .serdes_rx_data_0(serdes_rx_data_2),
    .serdes_rx_data_1(serdes_rx_data_3),
    .tx_type(tx_type),
    .tx_data_0(tx_data[126 +: 63]),
    .tx_data_1(tx_data[189 +: 63]),
    .ctl_lane_pair(2'd1),
    .ctl_release(ctl_release),
    .ctl_drop(ctl_drop),
    .ctl_restart(ctl_restart),
    .rx_data_0(rx_data[126 +: 63]),
    .rx_data_1(rx_data[189 +: 63]),
    .rx_valid_0(rx_valid[2]),
    .rx_valid_1(rx_valid[3]),
    .rx_error_0(rx_error[2]),
    .rx_error_1(rx_error[3]),
    .sts_marker_0(sts_marker[2]),
    .sts_marker_1(sts_marker[3]),
    .sts_locked_0(sts_locked[2]),
    .sts_locked_1(sts_locked[3]),
    .sts_fill_low_0(sts_fill_low[2]),
    .sts_fill_low_1(sts_fill_low[3]),
    .sts_fill_high_0(sts_fill_high[2]),
    .sts_fill_high_1(sts_fill_high[3]),
    .sts_overflow_0(sts_overflow[2]),
    .sts_overflow_1(sts_overflow[3]),
    .sts_fill_0(sts_fill[16 +: 8]),
    .sts_fill_1(sts_fill[24 +: 8])
  );

  khojak_lane_pair u_lane_pair_2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk_0(rx_clk_4),
    .rx_clk_1(rx_clk_5),
    .rx_rst_n_0(rx_rst_n_4),
    .rx_rst_n_1(rx_rst_n_5),
    .test_phase_clk(test_phase_2),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in_2),
    .scan_out(scan_out_2),
    .serdes_tx_data_0(serdes_tx_data_4),
    .serdes_tx_data_1(serdes_tx_data_5),
    .serdes_rx_data_0(serdes_rx_data_4),
    .serdes_rx_data_1(serdes_rx_data_5),
    .tx_type(tx_type),
    .tx_data_0(tx_data[252 +: 63]),
    .tx_data_1(tx_data[315 +: 63]),
    .ctl_lane_pair(2'd2),
    .ctl_release(ctl_release),
    .ctl_drop(ctl_drop),
    .ctl_restart(ctl_restart),
    .rx_data_0(rx_data[252 +: 63]),
    .rx_data_1(rx_data[315 +: 63]),
    .rx_valid_0(rx_valid[4]),
    .rx_valid_1(rx_valid[5]),
    .rx_error_0(rx_error[4]),
    .rx_error_1(rx_error[5]),
    .sts_marker_0(sts_marker[4]),
    .sts_marker_1(sts_marker[5]),
    .sts_locked_0(sts_locked[4]),
    .sts_locked_1(sts_locked[5]),
    .sts_fill_low_0(sts_fill_low[4]),
    .sts_fill_low_1(sts_fill_low[5]),
    .sts_fill_high_0(sts_fill_high[4]),
    .sts_fill_high_1(sts_fill_high[5]),
    .sts_overflow_0(sts_overflow[4]),
    .sts_overflow_1(sts_overflow[5]),
    .sts_fill_0(sts_fill[32 +: 8]),
    .sts_fill_1(sts_fill[40 +: 8])
  );

  khojak_lane_pair u_lane_pair_3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk_0(rx_clk_6),
    .rx_clk_1(rx_clk_7),
    .rx_rst_n_0(rx_rst_n_6),
    .rx_rst_n_1(rx_rst_n_7),
    .test_phase_clk(test_phase_3),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in_3),
    .scan_out(scan_out_3),
    .serdes_tx_data_0(serdes_tx_data_6),
    .serdes_tx_data_1(serdes_tx_data_7),
    .serdes_rx_data_0(serdes_rx_data_6),
    .serdes_rx_data_1(serdes_rx_data_7),
    .tx_type(tx_type),
    .tx_data_0(tx_data[378 +: 63]),
    .tx_data_1(tx_data[441 +: 63]),
    .ctl_lane_pair(2'd3),
    .ctl_release(ctl_release),
    .ctl_drop(ctl_drop),
    .ctl_restart(ctl_restart),
    .rx_data_0(rx_data[378 +: 63]),
    .rx_data_1(rx_data[441 +: 63]),
    .rx_valid_0(rx_valid[6]),
    .rx_valid_1(rx_valid[7]),
    .rx_error_0(rx_error[6]),
    .rx_error_1(rx_error[7]),
    .sts_marker_0(sts_marker[6]),
    .sts_marker_1(sts_marker[7]),
    .sts_locked_0(sts_locked[6]),
    .sts_locked_1(sts_locked[7]),
    .sts_fill_low_0(sts_fill_low[6]),
    .sts_fill_low_1(sts_fill_low[7]),
    .sts_fill_high_0(sts_fill_high[6]),
    .sts_fill_high_1(sts_fill_high[7]),
    .sts_overflow_0(sts_overflow[6]),
    .sts_overflow_1(sts_overflow[7]),
    .sts_fill_0(sts_fill[48 +: 8]),
    .sts_fill_1(sts_fill[56 +: 8])
  );

  // Transmit
  logic        link_up;
  logic        link_up_next;
  logic        skip_request;
  logic        flush_done;
  logic        order_valid;
  logic [2:0]  order_type;

  khojak_tx_striper u_tx_striper (
    .clock(top_clock),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .ll_tx_data(ll_tx_data),
    .ll_tx_start(ll_tx_start),
    .ll_tx_end(ll_tx_end),
    .ll_tx_pad(ll_tx_pad),
    .ll_tx_valid(ll_tx_valid),
    .ll_tx_ready(ll_tx_ready),
    .link_up(link_up),
    .link_up_next(link_up_next),
    .skip_request(skip_request),
    .flush_done(flush_done),
    .order_valid(order_valid),
    .order_type(order_type),
    .tx_type(tx_type),
    .tx_data(tx_data)
  );

  // Receive
  logic [503:0] lane_data;
  logic [7:0]   lane_valid;
  logic [1:0]   bad_packets;

  khojak_rx_destriper u_rx_destriper (
    .clock(top_clock),
    .reset_n(core_reset_n),
    .link_up(link_up),
    .link_up_next(link_up_next),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .lane_data(lane_data),
    .lane_valid(lane_valid),
    .ll_rx_data(ll_rx_data),
    .ll_rx_start(ll_rx_start),
    .ll_rx_end(ll_rx_end),
    .ll_rx_pad(ll_rx_pad),
    .ll_rx_valid(ll_rx_valid),
    .bad_packets(bad_packets)
  );

  logic [7:0] locked;
  logic       released;
  logic       timed_out;
  logic       deskew_error;

  khojak_deskew_control u_deskew_control (
    .clock(top_clock),
    .reset_n(core_reset_n),
    .sts_marker(sts_marker),
    .sts_locked(sts_locked),
    .sts_fill_low(sts_fill_low),
    .sts_fill_high(sts_fill_high),
    .ctl_release(ctl_release),
    .ctl_drop(ctl_drop),
    .ctl_restart(ctl_restart),
    .locked(locked),
    .released(released),
    .timed_out(timed_out),
    .deskew_error(deskew_error)
  );

  // Link training
  logic        enable;
  logic        retrain;
  logic [15:0] skip_interval;
  logic [7:0]  overflow;
  logic [1:0]  state;
  logic        fall_back;

  khojak_link_training u_link_training (
    .clock(top_clock),
    .reset_n(core_reset_n),
    .enable(enable),
    .retrain(retrain),
    .skip_interval(skip_interval),
    .lane_data(lane_data),
    .lane_valid(lane_valid),
    .locked(locked),
    .overflow(overflow),
    .released(released),
    .timed_out(timed_out),
    .skip_request(skip_request),
    .flush_done(flush_done),
    .order_valid(order_valid),
    .order_type(order_type),
    .state(state),
    .link_up(link_up),
    .link_up_next(link_up_next),
    .fall_back(fall_back)
  );

  assign ll_link_up = link_up;

  // Registers
  khojak_registers u_registers (
    .clock(top_clock),
    .reset_n(core_reset_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .rx_error(rx_error),
    .sts_overflow(sts_overflow),
    .sts_fill(sts_fill),
    .state(state),
    .link_up(link_up),
    .locked(locked),
    .deskew_error(deskew_error),
    .fall_back(fall_back),
    .bad_packets(bad_packets),
    .enable(enable),
    .retrain(retrain),
    .skip_interval(skip_interval),
    .overflow(overflow)
  );

endmodule
