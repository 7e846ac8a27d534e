// Top-level reset bench

`timescale 1ns / 1ps

module khojak_phy_reset_tb;

  localparam real CORE_PERIOD = 7.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  RUN_CYCLES = 40;
  localparam int  SYNCHRONIZER_EDGES = 2;

  // Check from cycle 4, because the synchronizers release at edge 2 after the pins rise, the
  // first register loads out of reset at edge 3 and its value is sampled at edge 4
  localparam int  CHECK_FROM = SYNCHRONIZER_EDGES + 2;

  logic         core_clk = 1'b0;
  logic         test_clk = 1'b0;
  logic [7:0]   rx_clk = '0;
  logic         core_rst_n;
  logic [7:0]   rx_rst_n;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;

  logic [447:0] ll_tx_data;
  logic [6:0]   ll_tx_start = '0;
  logic [6:0]   ll_tx_end = '0;
  logic [6:0]   ll_tx_pad = '1;
  logic         ll_tx_valid = 1'b1;
  logic         ll_tx_ready;
  logic [447:0] ll_rx_data;
  logic [6:0]   ll_rx_start;
  logic [6:0]   ll_rx_end;
  logic [6:0]   ll_rx_pad;
  logic         ll_rx_valid;
  logic         ll_link_up;

  logic         reg_req = 1'b1;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = 12'h000;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic [7:0][69:0] serdes_tx_data;
  logic [7:0][69:0] serdes_rx_data;
  logic [4:0][7:0]  scan_in;
  logic [4:0][7:0]  scan_out;

  logic asserted = 1'b0;
  logic released = 1'b0;

  khojak_phy dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .ll_tx_data(ll_tx_data),
    .ll_tx_start(ll_tx_start),
    .ll_tx_end(ll_tx_end),
    .ll_tx_pad(ll_tx_pad),
    .ll_tx_valid(ll_tx_valid),
    .ll_tx_ready(ll_tx_ready),
    .ll_rx_data(ll_rx_data),
    .ll_rx_start(ll_rx_start),
    .ll_rx_end(ll_rx_end),
    .ll_rx_pad(ll_rx_pad),
    .ll_rx_valid(ll_rx_valid),
    .ll_link_up(ll_link_up),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .serdes_tx_data_0(serdes_tx_data[0]),
    .serdes_tx_data_1(serdes_tx_data[1]),
    .serdes_tx_data_2(serdes_tx_data[2]),
    .serdes_tx_data_3(serdes_tx_data[3]),
    .serdes_tx_data_4(serdes_tx_data[4]),
    .serdes_tx_data_5(serdes_tx_data[5]),
    .serdes_tx_data_6(serdes_tx_data[6]),
    .serdes_tx_data_7(serdes_tx_data[7]),
    .serdes_rx_data_0(serdes_rx_data[0]),
    .serdes_rx_data_1(serdes_rx_data[1]),
    .serdes_rx_data_2(serdes_rx_data[2]),
    .serdes_rx_data_3(serdes_rx_data[3]),
    .serdes_rx_data_4(serdes_rx_data[4]),
    .serdes_rx_data_5(serdes_rx_data[5]),
    .serdes_rx_data_6(serdes_rx_data[6]),
    .serdes_rx_data_7(serdes_rx_data[7]),
    .rx_clk_0(rx_clk[0]),
    .rx_clk_1(rx_clk[1]),
    .rx_clk_2(rx_clk[2]),
    .rx_clk_3(rx_clk[3]),
    .rx_clk_4(rx_clk[4]),
    .rx_clk_5(rx_clk[5]),
    .rx_clk_6(rx_clk[6]),
    .rx_clk_7(rx_clk[7]),
    .rx_rst_n_0(rx_rst_n[0]),
    .rx_rst_n_1(rx_rst_n[1]),
    .rx_rst_n_2(rx_rst_n[2]),
    .rx_rst_n_3(rx_rst_n[3]),
    .rx_rst_n_4(rx_rst_n[4]),
    .rx_rst_n_5(rx_rst_n[5]),
    .rx_rst_n_6(rx_rst_n[6]),
    .rx_rst_n_7(rx_rst_n[7]),
    .scan_in_0(scan_in[0]),
    .scan_in_1(scan_in[1]),
    .scan_in_2(scan_in[2]),
    .scan_in_3(scan_in[3]),
    .scan_in_4(scan_in[4]),
    .scan_out_0(scan_out[0]),
    .scan_out_1(scan_out[1]),
    .scan_out_2(scan_out[2]),
    .scan_out_3(scan_out[3]),
    .scan_out_4(scan_out[4])
  );

  // Run the clocks, the lane clocks 1 ps short of the core clock at spread phases
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #5 test_clk = ~test_clk;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    initial begin
      #(0.4 + 0.8 * lane);
      forever begin
        rx_clk[lane] = 1'b1;
        #3.5;
        rx_clk[lane] = 1'b0;
        #3.499;
      end
    end
  end

  // Leave every data input unknown
  assign serdes_rx_data = 'x;
  assign ll_tx_data = 'x;
  assign reg_wdata = 'x;
  assign scan_in = 'x;

  // Hold a read of ID through the reset, and drop it in the cycle after the ack
  int acks = 0;

  always @(posedge core_clk) begin
    if (reg_ack === 1'b1) begin
      acks++;
      reg_req <= 1'b0;
      reg_write <= 1'bx;
      reg_addr <= 'x;
    end
  end

  // Check that no port takes a transfer until the synchronizer releases
  localparam int HELD_PORTS = 4;
  localparam HELD_NAMES = "ll_tx_ready ll_rx_valid ll_link_up reg_ack";

  logic [HELD_PORTS-1:0] held;
  int                    release_edges = 0;
  int                    held_failures = 0;

  assign held = {ll_tx_ready, ll_rx_valid, ll_link_up, reg_ack};

  always @(posedge core_clk) begin
    if (asserted && release_edges < SYNCHRONIZER_EDGES) begin
      if (held !== '0) begin
        $display("reset sim: FAILED {%0s} = %b at %0.1f ns, before the synchronizer released",
                 HELD_NAMES, held, $realtime);
        held_failures++;
      end
      if (released) begin
        release_edges++;
      end
    end
  end

  // Check the control outputs and the transmit words, but not ll_rx_data
  localparam NAMES = {"ll_tx_ready ll_rx_valid ll_rx_start ll_rx_end ll_rx_pad ll_link_up ",
                      "reg_ack reg_rdata ",
                      "serdes_tx_data_0 serdes_tx_data_1 serdes_tx_data_2 serdes_tx_data_3 ",
                      "serdes_tx_data_4 serdes_tx_data_5 serdes_tx_data_6 serdes_tx_data_7 ",
                      "scan_out_0 scan_out_1 scan_out_2 scan_out_3 scan_out_4"};
  localparam int OUTPUTS = 21;

  logic [OUTPUTS-1:0] unknown;

  assign unknown[0] = (^ll_tx_ready) === 1'bx;
  assign unknown[1] = (^ll_rx_valid) === 1'bx;
  assign unknown[2] = (^ll_rx_start) === 1'bx;
  assign unknown[3] = (^ll_rx_end) === 1'bx;
  assign unknown[4] = (^ll_rx_pad) === 1'bx;
  assign unknown[5] = (^ll_link_up) === 1'bx;
  assign unknown[6] = (^reg_ack) === 1'bx;
  assign unknown[7] = (^reg_rdata) === 1'bx;

  for (genvar lane = 0; lane < 8; lane++) begin : g_line
    assign unknown[8+lane] = (^serdes_tx_data[lane]) === 1'bx;
  end

  for (genvar chain = 0; chain < 5; chain++) begin : g_scan
    assign unknown[16+chain] = (^scan_out[chain]) === 1'bx;
  end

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
    rx_rst_n = '0;
    asserted = 1'b1;
    $display("reset sim: khojak_phy resets asserted at %0.3f ns", $realtime);
    #(RESET_CYCLES * CORE_PERIOD);
    core_rst_n = 1'b1;
    rx_rst_n = '1;
    released = 1'b1;
    $display("reset sim: resets released at %0.3f ns after %0d cycles", $realtime, RESET_CYCLES);
    repeat (RUN_CYCLES) @(posedge core_clk);
    #1;
    $display("reset sim: ran %0d cycles after the release, %0d register acks", RUN_CYCLES, acks);
    if (held_failures == 0) begin
      $display("reset sim: %0s held low in reset", HELD_NAMES);
    end
    u_checker.report(failures);
    if (failures != 0 || held_failures != 0) begin
      $fatal(1, "reset sim: khojak_phy failed");
    end
    $finish;
  end

endmodule
