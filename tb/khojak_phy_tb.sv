// Khojak-PHY top-level testbench

module khojak_phy_tb;

  import khojak_pkg::*;
  import khojak_bench_pkg::*;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h001;
  localparam logic [11:0] ADDRESS_SKIP_INTERVAL = 12'h002;
  localparam logic [11:0] ADDRESS_STATUS = 12'h003;
  localparam logic [11:0] ADDRESS_FILL_0 = 12'h004;
  localparam logic [11:0] ADDRESS_FILL_1 = 12'h005;
  localparam logic [11:0] ADDRESS_ERRORS_0 = 12'h010;
  localparam logic [11:0] ADDRESS_DESKEW_ERRORS = 12'h018;
  localparam logic [11:0] ADDRESS_OVERFLOWS = 12'h019;
  localparam logic [11:0] ADDRESS_RETRAINS = 12'h01A;
  localparam logic [11:0] ADDRESS_BAD_PACKETS = 12'h01B;
  localparam logic [31:0] DESIGN_ID = 32'h4B4A_5001;

  localparam logic [1:0] STATE_DISABLED = 2'd0;
  localparam logic [1:0] STATE_POLLING = 2'd1;
  localparam logic [1:0] STATE_ACTIVE = 2'd3;

  // Run settings
  string test = "workload";
  int seed = 1;
  real period = 7.0;
  longint watchdog_cycles = 40000;
  Random random;

  // Clocks, resets and test pins
  logic core_clk = 1'b0;
  logic test_clk = 1'b0;
  logic [LANES-1:0] rx_clk = '0;
  logic core_rst_n = 1'b0;
  logic [LANES-1:0] rx_rst_n = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in [5];
  logic [7:0] scan_out [5];
  real rx_ppm [LANES];
  real rx_phase [LANES];
  bit rx_clock_hold [LANES];
  bit core_clock_hold;
  bit clocks_running;
  bit test_clock_running;
  longint test_clock_edges;

  // Link layer and SerDes
  logic [447:0] ll_tx_data;
  logic [6:0] ll_tx_start;
  logic [6:0] ll_tx_end;
  logic [6:0] ll_tx_pad;
  logic ll_tx_valid;
  logic ll_tx_ready;
  logic [447:0] ll_rx_data;
  logic [6:0] ll_rx_start;
  logic [6:0] ll_rx_end;
  logic [6:0] ll_rx_pad;
  logic ll_rx_valid;
  logic ll_link_up;
  logic [69:0] serdes_tx [LANES];
  logic [69:0] serdes_rx [LANES];

  // Register port
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  khojak_phy dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_clk_0         (rx_clk[0]),
    .rx_clk_1         (rx_clk[1]),
    .rx_clk_2         (rx_clk[2]),
    .rx_clk_3         (rx_clk[3]),
    .rx_clk_4         (rx_clk[4]),
    .rx_clk_5         (rx_clk[5]),
    .rx_clk_6         (rx_clk[6]),
    .rx_clk_7         (rx_clk[7]),
    .rx_rst_n_0       (rx_rst_n[0]),
    .rx_rst_n_1       (rx_rst_n[1]),
    .rx_rst_n_2       (rx_rst_n[2]),
    .rx_rst_n_3       (rx_rst_n[3]),
    .rx_rst_n_4       (rx_rst_n[4]),
    .rx_rst_n_5       (rx_rst_n[5]),
    .rx_rst_n_6       (rx_rst_n[6]),
    .rx_rst_n_7       (rx_rst_n[7]),
    .test_clk         (test_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in_0        (scan_in[0]),
    .scan_in_1        (scan_in[1]),
    .scan_in_2        (scan_in[2]),
    .scan_in_3        (scan_in[3]),
    .scan_in_4        (scan_in[4]),
    .scan_out_0       (scan_out[0]),
    .scan_out_1       (scan_out[1]),
    .scan_out_2       (scan_out[2]),
    .scan_out_3       (scan_out[3]),
    .scan_out_4       (scan_out[4]),
    .ll_tx_data       (ll_tx_data),
    .ll_tx_start      (ll_tx_start),
    .ll_tx_end        (ll_tx_end),
    .ll_tx_pad        (ll_tx_pad),
    .ll_tx_valid      (ll_tx_valid),
    .ll_tx_ready      (ll_tx_ready),
    .ll_rx_data       (ll_rx_data),
    .ll_rx_start      (ll_rx_start),
    .ll_rx_end        (ll_rx_end),
    .ll_rx_pad        (ll_rx_pad),
    .ll_rx_valid      (ll_rx_valid),
    .ll_link_up       (ll_link_up),
    .serdes_tx_data_0 (serdes_tx[0]),
    .serdes_tx_data_1 (serdes_tx[1]),
    .serdes_tx_data_2 (serdes_tx[2]),
    .serdes_tx_data_3 (serdes_tx[3]),
    .serdes_tx_data_4 (serdes_tx[4]),
    .serdes_tx_data_5 (serdes_tx[5]),
    .serdes_tx_data_6 (serdes_tx[6]),
    .serdes_tx_data_7 (serdes_tx[7]),
    .serdes_rx_data_0 (serdes_rx[0]),
    .serdes_rx_data_1 (serdes_rx[1]),
    .serdes_rx_data_2 (serdes_rx[2]),
    .serdes_rx_data_3 (serdes_rx[3]),
    .serdes_rx_data_4 (serdes_rx[4]),
    .serdes_rx_data_5 (serdes_rx[5]),
    .serdes_rx_data_6 (serdes_rx[6]),
    .serdes_rx_data_7 (serdes_rx[7]),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata)
  );

  khojak_tb_far_end u_far_end (
    .rx_clk      (rx_clk),
    .serdes_data (serdes_rx)
  );

  // Delay the design's lane words on their way to the far end
  logic [69:0] serdes_line [LANES];
  logic [69:0] serdes_delayed [LANES];
  logic [69:0] line_queue [LANES][$];

  for (genvar n = 0; n < LANES; n++) begin : g_line
    initial serdes_delayed[n] = '0;

    // Empty the line on a core reset, so that no word from before it arrives after it
    always @(posedge core_clk) begin
      if (!core_rst_n) begin
        line_queue[n].delete();
        serdes_delayed[n] <= '0;
      end
      line_queue[n].push_back(serdes_tx[n]);
      while (line_queue[n].size() > line_delay)
        void'(line_queue[n].pop_front());
      if (line_delay > 0 && line_queue[n].size() == line_delay)
        serdes_delayed[n] <= line_queue[n][0];
    end
    assign serdes_line[n] = line_delay > 0 ? serdes_delayed[n] : serdes_tx[n];
  end

  khojak_tb_line_rx u_line_rx (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .link_up     (ll_link_up),
    .serdes_data (serdes_line)
  );

  khojak_tb_ll_tx u_ll_tx (
    .core_clk    (core_clk),
    .link_up     (ll_link_up),
    .ll_tx_ready (ll_tx_ready),
    .ll_tx_data  (ll_tx_data),
    .ll_tx_start (ll_tx_start),
    .ll_tx_end   (ll_tx_end),
    .ll_tx_pad   (ll_tx_pad),
    .ll_tx_valid (ll_tx_valid)
  );

  khojak_tb_ll_rx u_ll_rx (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .link_up     (ll_link_up),
    .ll_rx_data  (ll_rx_data),
    .ll_rx_start (ll_rx_start),
    .ll_rx_end   (ll_rx_end),
    .ll_rx_pad   (ll_rx_pad),
    .ll_rx_valid (ll_rx_valid)
  );

  khojak_tb_registers u_registers (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // Core clock
  initial begin
    wait (clocks_running);
    forever begin
      /* verilator lint_off ZERODLY */
      #(period / 2.0 * 1ns);
      /* verilator lint_on ZERODLY */
      if (!core_clock_hold || core_clk)
        core_clk = ~core_clk;
    end
  end

  // Lane clocks, each with its own frequency offset and phase
  for (genvar n = 0; n < LANES; n++) begin : g_rx_clock
    initial begin
      real next_edge;
      wait (clocks_running);
      next_edge = $realtime + rx_phase[n];
      forever begin
        /* verilator lint_off ZERODLY */
        #((next_edge - $realtime) * 1ns);
        /* verilator lint_on ZERODLY */
        if (!rx_clock_hold[n] || rx_clk[n])
          rx_clk[n] = ~rx_clk[n];
        next_edge += period / (2.0 * (1.0 + rx_ppm[n] * 1.0e-6));
      end
    end
  end

  // Test clock, 100 MHz while the shift run needs it
  always begin
    wait (test_clock_running);
    #5ns test_clk = 1'b1;
    test_clock_edges++;
    #5ns test_clk = 1'b0;
  end

  // Check that each partition's SerDes words move only on its own test phase
  longint phase_zero_edge = -1;
  int phase_changes [4];

  for (genvar n = 0; n < LANES; n++) begin : g_phase_check
    always @(serdes_tx[n]) begin
      longint phase;
      if (test_mode && phase_zero_edge >= 0 && test_clock_edges >= phase_zero_edge + 10) begin
        phase = (test_clock_edges - phase_zero_edge) % 5;
        if (!test_clk || phase != longint'(n / 2))
          fail($sformatf("shift: serdes_tx_data_%0d changed %0.1f ns after phase 0, not on test_phase_%0d",
                         n, real'(phase) * 10.0, n / 2));
        else
          phase_changes[n / 2]++;
      end
    end
  end

  // Count cycles and stop runaway runs
  always @(negedge core_clk) begin
    core_cycle++;
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test, watchdog_cycles));
      finish_run();
    end
    if (error_count >= error_limit)
      finish_run();
  end

  // Check that no port takes a transfer while the core reset acts
  int reset_low_edges;
  int reset_high_edges;
  bit link_was_up;
  bit ready_was_high;
  bit ready_run_checked;
  bit end_row0_taken;
  bit end_row0_before_drop;
  int end_row0_skips;
  int ready_low_run;
  int ready_runs [16];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
    end else
      reset_high_edges++;
    if (judging && !test_mode && reset_low_edges >= 2 && (!core_rst_n || reset_high_edges <= 3) &&
        (ll_tx_ready || ll_rx_valid || ll_link_up || reg_ack))
      fail($sformatf("reset: ll_tx_ready %0b ll_rx_valid %0b ll_link_up %0b reg_ack %0b during the core reset",
                     ll_tx_ready, ll_rx_valid, ll_link_up, reg_ack));
    if (core_rst_n && reset_high_edges > 3)
      reset_low_edges = 0;

    // Take and give rows only while the link is up
    if (judging && core_rst_n && !test_mode && !ll_link_up && (ll_tx_ready || ll_rx_valid))
      fail($sformatf("link layer: ll_tx_ready %0b ll_rx_valid %0b while ll_link_up is low",
                     ll_tx_ready, ll_rx_valid));

    // Drop ll_tx_ready for one stall cycle, or for five to seven around a SKIP set
    if (judging && ll_link_up && !ll_tx_ready) begin
      if (ready_low_run == 0) begin
        ready_run_checked = link_was_up && ready_was_high;
        end_row0_before_drop = end_row0_taken;
      end
      ready_low_run++;
    end else begin
      if (ready_low_run >= 5 && end_row0_before_drop)
        end_row0_skips++;
      if (ready_low_run > 0 && ready_run_checked && ll_link_up && ready_low_run != 1 &&
          (ready_low_run < 5 || ready_low_run > 7))
        fail($sformatf("link layer: ll_tx_ready low for %0d cycles with the link up",
                       ready_low_run));
      if (ready_low_run > 0 && ready_run_checked)
        ready_runs[ready_low_run > 15 ? 15 : ready_low_run]++;
      ready_low_run = 0;
    end
    link_was_up = ll_link_up;
    ready_was_high = ll_tx_ready;
    end_row0_taken = ll_tx_valid && ll_tx_ready && ll_tx_end[0] && !ll_tx_pad[0];
  end

  // Register access helpers
  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    u_registers.read(address, value);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    u_registers.write(address, value);
    if (address == ADDRESS_SKIP_INTERVAL) begin
      dut_skip_interval = int'(value[15:0]);
      dut_skip_interval_changed = core_cycle + 10;
    end
  endtask

  task automatic expect_register(input string name, input logic [11:0] address,
                                 input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("registers: %s reads %08h, expected %08h (mask %08h)", name, value, expected,
                     mask));
  endtask

  task automatic read_counter(input logic [11:0] address, output int value);
    logic [31:0] data;
    read_register(address, data);
    if (data[31:16] != 16'h0)
      fail($sformatf("registers: counter %03h has upper bits set (%08h)", address, data));
    value = int'(data[15:0]);
  endtask

  // Read every counter, clearing it, and compare with what the run caused
  task automatic check_counters(input string when, input int errors [LANES], input int deskew,
                                input int retrains_low, input int retrains_high, input int bad);
    int value;
    for (int lane = 0; lane < LANES; lane++) begin
      read_counter(ADDRESS_ERRORS_0 + 12'(lane), value);
      if (errors[lane] >= 0 && value != errors[lane])
        fail($sformatf("%s: ERRORS_%0d is %0d, expected %0d", when, lane, value, errors[lane]));
      write_register(ADDRESS_ERRORS_0 + 12'(lane), 32'h0);
    end
    read_counter(ADDRESS_DESKEW_ERRORS, value);
    if (deskew >= 0 && value != deskew)
      fail($sformatf("%s: DESKEW_ERRORS is %0d, expected %0d", when, value, deskew));
    write_register(ADDRESS_DESKEW_ERRORS, 32'h0);
    read_counter(ADDRESS_OVERFLOWS, value);
    if (value != 0)
      fail($sformatf("%s: OVERFLOWS is %0d", when, value));
    write_register(ADDRESS_OVERFLOWS, 32'h0);
    read_counter(ADDRESS_RETRAINS, value);
    if (value < retrains_low || value > retrains_high)
      fail($sformatf("%s: RETRAINS is %0d, expected %0d to %0d", when, value, retrains_low,
                     retrains_high));
    write_register(ADDRESS_RETRAINS, 32'h0);
    read_counter(ADDRESS_BAD_PACKETS, value);
    if (bad >= 0 && value != bad)
      fail($sformatf("%s: BAD_PACKETS is %0d, expected %0d", when, value, bad));
    write_register(ADDRESS_BAD_PACKETS, 32'h0);
    progress($sformatf("%s: counters checked", when));
  endtask

  // Clear the counters once the link is first up. A lane that locks late in bring-up may time
  // out one deskew round, which the specification allows.
  task automatic settle_counters(input string when);
    int values [12];
    for (int i = 0; i < 12; i++) begin
      read_counter(ADDRESS_ERRORS_0 + 12'(i), values[i]);
      write_register(ADDRESS_ERRORS_0 + 12'(i), 32'h0);
    end
    progress($sformatf("%s: counters at bring-up: ERRORS %0d %0d %0d %0d %0d %0d %0d %0d, DESKEW_ERRORS %0d, OVERFLOWS %0d, RETRAINS %0d, BAD_PACKETS %0d",
                       when, values[0], values[1], values[2], values[3], values[4], values[5],
                       values[6], values[7], values[8], values[9], values[10], values[11]));
    if (values[9] != 0)
      fail($sformatf("%s: OVERFLOWS %0d during bring-up", when, values[9]));
  endtask

  function automatic void no_errors(output int errors [LANES]);
    for (int lane = 0; lane < LANES; lane++)
      errors[lane] = 0;
  endfunction

  function automatic void any_errors(output int errors [LANES]);
    for (int lane = 0; lane < LANES; lane++)
      errors[lane] = -1;
  endfunction

  // Sample the fills over the register port
  bit fill_sampling;
  int fill_period = 32;
  int fill_low [LANES];
  int fill_high [LANES];
  int fill_floor = 0;
  int fill_ceiling = 255;
  longint fill_samples;

  function automatic void clear_fills();
    for (int lane = 0; lane < LANES; lane++) begin
      fill_low[lane] = 1000;
      fill_high[lane] = -1;
    end
    fill_samples = 0;
  endfunction

  initial begin
    logic [31:0] fill_0;
    logic [31:0] fill_1;
    logic [63:0] fills;
    int fill;
    forever begin
      while (!fill_sampling)
        @(posedge core_clk);
      read_register(ADDRESS_FILL_0, fill_0);
      read_register(ADDRESS_FILL_1, fill_1);
      fills = {fill_1, fill_0};
      if (fill_sampling && ll_link_up) begin
        fill_samples++;
        for (int lane = 0; lane < LANES; lane++) begin
          fill = int'(fills[8*lane +: 8]);
          if (fill < fill_low[lane])
            fill_low[lane] = fill;
          if (fill > fill_high[lane])
            fill_high[lane] = fill;
          if (fill < fill_floor || fill > fill_ceiling)
            fail($sformatf("receive: lane %0d fill %0d outside %0d to %0d", lane, fill, fill_floor,
                           fill_ceiling));
        end
      end
      repeat (fill_period) @(posedge core_clk);
    end
  end

  function automatic string fill_summary();
    string text = "";
    for (int lane = 0; lane < LANES; lane++)
      text = {text, $sformatf(" %0d-%0d", fill_low[lane], fill_high[lane])};
    return text;
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_link(input bit level, input int timeout, input string when);
    int waited = 0;
    while (ll_link_up !== level && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (ll_link_up !== level)
      fail($sformatf("%s: ll_link_up not %0b after %0d cycles", when, level, timeout));
    else
      progress($sformatf("%s: ll_link_up %0b after %0d cycles", when, level, waited));
  endtask

  task automatic expect_status(input string when, input logic [1:0] state, input bit link);
    logic [31:0] status;
    read_register(ADDRESS_STATUS, status);
    if (status[1:0] != state || status[4] != link)
      fail($sformatf("%s: STATUS %08h, expected state %0d LINK_UP %0b", when, status, state, link));
    if (link && status[15:8] != 8'hFF)
      fail($sformatf("%s: STATUS LOCKED %02h with the link up", when, status[15:8]));
    if ((status & 32'hFFFF_00EC) != 32'h0)
      fail($sformatf("%s: STATUS unused bits set (%08h)", when, status));
  endtask

  // Stop new packets both ways and wait until every row has come out
  task automatic drain(input string when);
    int waited = 0;
    u_ll_tx.enable = 1'b0;
    u_far_end.traffic = 1'b0;
    while ((!u_ll_tx.idle() || u_far_end.packet_open) && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    cycles(700);
    u_line_rx.drain_check();
    u_ll_rx.drain_check();
    progress($sformatf("%s: %0d of %0d accepted rows sent, %0d SKIP sets and %0d IDLE words checked",
                       when, u_line_rx.rows_seen, u_ll_tx.accepted_rows, u_line_rx.skip_sets,
                       u_line_rx.idle_words));
    progress($sformatf("%s: %0d rows of %0d far-end packets received", when, u_ll_rx.rows_seen,
                       u_far_end.packets_sent));
  endtask

  task automatic traffic(input bit on);
    u_ll_tx.enable = on;
    u_far_end.traffic = on;
  endtask

  // Release the resets at scattered phases of the lane clocks
  task automatic power_up();
    core_rst_n = 1'b0;
    rx_rst_n = '0;
    dut_skip_interval = 1024;
    dut_skip_interval_changed = core_cycle + 10;
    u_far_end.restart(64'(seed) * 64'd7919 + 64'd3);
    clocks_running = 1'b1;
    cycles(2);
    judging = 1'b1;

    // Hold a read over the reset, to be served once the reset ends
    fork
      begin
        logic [31:0] value;
        read_register(ADDRESS_ID, value);
        if (value != DESIGN_ID)
          fail($sformatf("power-up: ID read over the reset gave %08h", value));
      end
    join_none
    cycles(8);
    #(1ns);
    for (int lane = 0; lane < LANES; lane++) begin
      /* verilator lint_off ZERODLY */
      #(real'(random.range(0, 900)) / 1000.0 * 1ns);
      /* verilator lint_on ZERODLY */
      rx_rst_n[lane] = 1'b1;
    end
    core_rst_n = 1'b1;
    progress($sformatf("power-up: resets released, test %s, seed %0d, period %0.3f ns", test, seed,
                       period));
  endtask

  // Pulse one or more resets for exactly eight core cycles at a random phase
  task automatic pulse_reset(input bit core, input logic [LANES-1:0] lanes, input string when);
    logic [31:0] value;
    real offset = real'(random.range(500, 6500)) / 1000.0 * period / 7.0;
    @(posedge core_clk);
    /* verilator lint_off ZERODLY */
    #(offset * 1ns);
    /* verilator lint_on ZERODLY */
    if (core)
      core_rst_n = 1'b0;
    rx_rst_n = rx_rst_n & ~lanes;
    u_ll_rx.disturb_until_down();
    progress($sformatf("%s: reset asserted %0.3f ns after the edge", when, offset));

    // Read during the reset, which a core reset holds until it ends
    fork
      begin
        read_register(ADDRESS_ID, value);
        if (value != DESIGN_ID)
          fail($sformatf("%s: ID read over the reset gave %08h", when, value));
      end
    join_none
    /* verilator lint_off ZERODLY */
    #(period * 8.0 * 1ns);
    /* verilator lint_on ZERODLY */
    if (core)
      core_rst_n = 1'b1;
    rx_rst_n = rx_rst_n | lanes;
    if (core) begin
      dut_skip_interval = 1024;
      dut_skip_interval_changed = core_cycle + 10;
    end

    // Access the registers in the first cycle after the reset ends
    read_register(ADDRESS_CONTROL, value);
    if (value != 32'h1)
      fail($sformatf("%s: CONTROL read after the reset gave %08h", when, value));
  endtask

  // Settings shared by the runs
  task automatic configure_lanes(input int ppm_center, input int ppm_spread, input int skew_max);
    for (int lane = 0; lane < LANES; lane++) begin
      rx_ppm[lane] = real'(ppm_center + random.range(-ppm_spread, ppm_spread));
      rx_phase[lane] = real'(random.range(0, 6999)) / 1000.0;
      u_far_end.skew[lane] = random.range(0, skew_max);
      u_far_end.rotation[lane] = random.range(0, 69);
    end
  endtask

  task automatic lane_summary();
    string text = "";
    for (int lane = 0; lane < LANES; lane++)
      text = {text, $sformatf(" %0d:%0.0fppm/%0dw/%0db", lane, rx_ppm[lane], u_far_end.skew[lane],
                              u_far_end.rotation[lane])};
    progress({"lanes", text});
  endtask

  task automatic ready_summary();
    progress($sformatf("coverage: ll_tx_ready low for 1 cycle %0d times, for 5, 6 and 7 cycles %0d, %0d and %0d times",
                       ready_runs[1], ready_runs[5], ready_runs[6], ready_runs[7]));
    progress($sformatf("coverage: %0d SKIP sets right after a word whose packet ended on row 0",
                       end_row0_skips));
  endtask

  // Start a phase from the settings and random streams that a run of its own begins with. The
  // watchdog allows the phase its own budget from here on.
  task automatic begin_phase(input string name, input int budget);
    progress($sformatf("phase %s", name));
    watchdog_cycles = core_cycle + longint'(budget);
    random = new(64'(seed));
    u_ll_tx.random = new(64'(seed) + 64'd29);
    line_delay = 0;

    // Forget the rows still expected from the last phase, which the power-up drops
    rx_expected.delete();
    tx_expected.delete();

    // Restore the far end
    u_far_end.enable = 1'b1;
    u_far_end.traffic = 1'b0;
    u_far_end.skip_interval = 512;
    u_far_end.length_min = 4;
    u_far_end.length_max = MAX_PACKET_ROWS;
    u_far_end.word_gap_percent = 0;
    u_far_end.row_gap_percent = 0;
    u_far_end.lead_percent = 0;
    u_far_end.idle_percent = 0;
    u_far_end.between_percent = 0;
    u_far_end.bad_percent = 0;
    u_far_end.hold_state = 1'b0;
    u_far_end.hold_polling = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      u_far_end.fault_ts[lane] = 0;
      u_far_end.fault_first_skip[lane] = 1'b0;
      u_far_end.fault_skip_error[lane] = 0;
      u_far_end.fault_skip_slip[lane] = 0;
      rx_clock_hold[lane] = 1'b0;
    end

    // Restore the link-layer driver and the checks
    u_ll_tx.enable = 1'b0;
    u_ll_tx.length_min = 4;
    u_ll_tx.length_max = MAX_PACKET_ROWS;
    u_ll_tx.gap_percent = 0;
    u_ll_tx.pad_percent = 0;
    u_ll_tx.align_row = -1;
    u_ll_rx.keep_droppable = 1'b0;
    fill_sampling = 1'b0;
    fill_period = 32;
    fill_floor = 0;
    fill_ceiling = 255;
  endtask

  // Runs
  task automatic run_workload();
    int errors [LANES];
    int worst = -1;

    configure_lanes(0, 100, 8);
    u_far_end.skip_interval = 1000;
    u_far_end.length_min = MAX_PACKET_ROWS;
    u_far_end.length_max = MAX_PACKET_ROWS;
    u_ll_tx.length_min = MAX_PACKET_ROWS;
    u_ll_tx.length_max = MAX_PACKET_ROWS;
    lane_summary();
    power_up();
    wait_link(1'b1, 4000, "workload");
    settle_counters("workload");

    // Bound the fills near the start mark, which a hold of every lane at every MARKER would pass
    clear_fills();
    fill_period = 16;
    fill_ceiling = FIFO_START_MARK + 8 + 16;
    fill_sampling = 1'b1;
    traffic(1'b1);
    clear_pop_latency();
    u_ll_rx.measuring = 1'b1;
    cycles(12000);
    u_ll_rx.measuring = 1'b0;
    fill_sampling = 1'b0;
    drain("workload");
    no_errors(errors);
    check_counters("workload", errors, 0, 0, 0, 0);
    ready_summary();

    progress($sformatf("workload: %0d FILL samples, lowest to highest per lane%s", fill_samples,
                       fill_summary()));

    // Report the pop-to-output latency where this build sees the pops
    if (rx_pop_count == 0)
      progress("rx latency: not measured, because no receive FIFO pop is visible in this build (the pops are inside the partitions), so no rx_latency_cycles figure is printed");
    else
      for (int lane = 0; lane < LANES; lane++) begin
        progress($sformatf("rx latency lane %0d: worst %0d cycles from pop to ll_rx_data over %0d words",
                           lane, rx_pop_worst[lane], rx_pop_pairs[lane]));
        if (rx_pop_pairs[lane] == 0)
          fail($sformatf("rx latency: no popped word of lane %0d was paired with an output row", lane));
        if (rx_pop_worst[lane] > worst)
          worst = rx_pop_worst[lane];
      end
    if (tx_words == 0.0 || rx_words == 0.0)
      fail("workload: no maximum-length packet was measured");
    $display("FIGURE tx_bytes_per_cycle %0.2f", tx_words > 0.0 ? tx_bytes / tx_words : 0.0);
    $display("FIGURE rx_bytes_per_cycle %0.2f", rx_words > 0.0 ? rx_bytes / rx_words : 0.0);
    $display("FIGURE tx_latency_cycles %0d", tx_latency_worst);
    $display("FIGURE tx_lane_skew_cycles %0d", tx_skew_worst);
    if (rx_pop_count > 0)
      $display("FIGURE rx_latency_cycles %0d", worst);
  endtask

  task automatic run_short();
    int errors [LANES];
    configure_lanes(0, 100, 20);
    u_far_end.skip_interval = 190;
    lane_summary();
    power_up();
    write_register(ADDRESS_SKIP_INTERVAL, 32'd256);
    wait_link(1'b1, 3000, "short");
    settle_counters("short");
    traffic(1'b1);

    // Send back-to-back 32-byte packets both ways. Six rows carried into a word with two packet
    // ends give the longest wait in the carry.
    u_ll_tx.length_min = 4;
    u_ll_tx.length_max = 4;
    u_far_end.length_min = 4;
    u_far_end.length_max = 4;
    progress("short: back-to-back 32-byte packets");
    cycles(2500);

    // Mix packets of 32 to 80 bytes
    u_ll_tx.length_max = 10;
    u_far_end.length_max = 10;
    progress("short: packets of 32 to 80 bytes");
    cycles(2500);

    // Send 280-byte packets that end on row 0 of a word, some of them with a SKIP set due, and
    // carry eight rows into the flush
    u_ll_tx.length_min = 35;
    u_ll_tx.length_max = 35;
    u_ll_tx.align_row = 1;
    u_far_end.length_min = 35;
    u_far_end.length_max = 35;
    progress("short: back-to-back 280-byte packets ending on row 0");
    cycles(3000);
    drain("short");
    no_errors(errors);
    check_counters("short", errors, 0, 0, 0, 0);
    ready_summary();
  endtask

  task automatic run_gaps();
    int errors [LANES];
    configure_lanes(0, 100, 30);
    u_far_end.skip_interval = 97;
    u_far_end.length_max = 160;
    u_far_end.word_gap_percent = 8;
    u_far_end.row_gap_percent = 5;
    u_far_end.lead_percent = 30;
    u_far_end.idle_percent = 20;
    u_far_end.between_percent = 10;
    u_ll_tx.length_max = 300;
    u_ll_tx.gap_percent = 20;
    u_ll_tx.pad_percent = 10;
    lane_summary();
    power_up();

    // Valid gaps and SKIP sets inside packets force the held byte out, and a gap must not turn
    // into IDLE words. Filler rows at the start of a word move the row that completes row 6 of
    // the word before to rows 1 to 6.
    write_register(ADDRESS_SKIP_INTERVAL, 32'd300);
    wait_link(1'b1, 3000, "gaps");
    settle_counters("gaps");
    traffic(1'b1);
    cycles(9000);
    drain("gaps");
    no_errors(errors);
    check_counters("gaps", errors, 0, 0, 0, 0);
    ready_summary();
    lead_summary();
  endtask

  // Report the words that opened with filler rows ahead of the row that completes the word
  // before. Fail where a count was never sent, because the receiver must find that row after
  // any number of filler rows.
  function automatic void lead_summary();
    string names [2] = '{"byte 7 of a shifted row 6", "end after an unshifted row 6"};
    string text;
    for (int kind = 0; kind < 2; kind++) begin
      text = "";
      for (int lead = 1; lead < CHARS; lead++) begin
        text = {text, $sformatf(" %0d", u_far_end.lead_words[kind][lead])};
        if (u_far_end.lead_words[kind][lead] == 0)
          fail($sformatf("gaps: no word carried the %s in row %0d behind filler rows", names[kind],
                         lead));
      end
      progress($sformatf("coverage: words carrying the %s in rows 1 to 6 behind filler rows:%s",
                         names[kind], text));
    end
  endfunction

  // Far end fast or slow by a compressed offset, with large lane skew
  task automatic run_compensation(input bit fast);
    int errors [LANES];
    string name = fast ? "compensation fast" : "compensation slow";
    configure_lanes(fast ? 3000 : -3000, 100, 60);

    // Put lane 0 early and lane 7 late, so that lane 0 holds longest at every MARKER
    u_far_end.skew[0] = 0;
    u_far_end.skew[7] = 90;

    // Keep the SKIP sets more than twice the largest skew apart so that MARKERs pair up
    u_far_end.skip_interval = 256;
    u_far_end.length_max = 200;
    u_far_end.idle_percent = 5;
    u_ll_tx.length_max = 200;
    lane_summary();
    power_up();
    write_register(ADDRESS_SKIP_INTERVAL, 32'd256);
    wait_link(1'b1, 4000, name);
    settle_counters(name);
    clear_fills();
    fill_period = 24;
    fill_sampling = 1'b1;

    // Let the idle link settle on its compensation
    cycles(3000);
    progress($sformatf("%s: idle link fills%s", name, fill_summary()));
    // Bound the fills by the marks. A drop that still spends a read slot, or that sheds nothing
    // on the early lane, lets the fill of a fast far end climb past the high mark to overflow.
    if (fast)
      fill_ceiling = FIFO_HIGH_MARK + 10;
    else
      fill_floor = FIFO_LOW_MARK - 8;
    clear_fills();
    traffic(1'b1);
    cycles(10000);
    fill_sampling = 1'b0;
    progress($sformatf("%s: fills with traffic%s", name, fill_summary()));
    drain(name);
    no_errors(errors);
    check_counters(name, errors, 0, 0, 0, 0);
  endtask

  task automatic run_training();
    int errors [LANES];
    int retrains;
    int offsets [3][LANES] = '{'{0, 69, 35, 10, 59, 1, 44, 23},
                               '{68, 2, 17, 50, 9, 64, 31, 40},
                               '{5, 61, 27, 66, 14, 38, 53, 0}};
    configure_lanes(0, 100, 12);
    for (int lane = 0; lane < LANES; lane++)
      u_far_end.rotation[lane] = offsets[0][lane];
    u_far_end.skip_interval = 160;
    u_far_end.length_max = 60;
    u_ll_tx.length_max = 60;
    lane_summary();
    power_up();
    write_register(ADDRESS_SKIP_INTERVAL, 32'd150);

    // Hold the link in DISABLED
    write_register(ADDRESS_CONTROL, 32'h0);
    cycles(600);
    expect_status("disabled", STATE_DISABLED, 1'b0);
    if (ll_link_up)
      fail("disabled: ll_link_up high");
    write_register(ADDRESS_CONTROL, 32'h1);
    wait_link(1'b1, 3000, "enabled");
    settle_counters("enabled");
    expect_status("enabled", STATE_ACTIVE, 1'b1);
    traffic(1'b1);
    cycles(800);

    // Retrain from the register
    write_register(ADDRESS_CONTROL, 32'h3);
    wait_link(1'b0, 20, "retrain written");
    expect_register("CONTROL after RETRAIN", ADDRESS_CONTROL, 32'h1);
    wait_link(1'b1, 3000, "retrain written");
    read_counter(ADDRESS_RETRAINS, retrains);
    if (retrains != 1)
      fail($sformatf("retrain written: RETRAINS is %0d, expected 1", retrains));
    write_register(ADDRESS_RETRAINS, 32'h0);
    cycles(800);

    // Retrain from the far end
    u_far_end.enter(u_far_end.POLLING);
    u_ll_rx.disturb_until_down();
    wait_link(1'b0, 200, "far end retrains");
    wait_link(1'b1, 3000, "far end retrains");
    read_counter(ADDRESS_RETRAINS, retrains);
    if (retrains != 1)
      fail($sformatf("far end retrains: RETRAINS is %0d, expected 1", retrains));
    write_register(ADDRESS_RETRAINS, 32'h0);
    cycles(800);

    // New bit offsets on every lane
    for (int round = 1; round < 3; round++) begin
      for (int lane = 0; lane < LANES; lane++)
        u_far_end.rotation[lane] = offsets[round][lane];
      u_ll_rx.disturb_until_down();
      lane_summary();
      wait_link(1'b0, 1000, "new bit offsets");
      wait_link(1'b1, 4000, "new bit offsets");
      expect_status("new bit offsets", STATE_ACTIVE, 1'b1);
      cycles(800);
    end
    drain("training");

    // RETRAIN while POLLING has no effect
    write_register(ADDRESS_RETRAINS, 32'h0);
    u_far_end.enable = 1'b0;
    cycles(300);
    write_register(ADDRESS_CONTROL, 32'h3);
    cycles(100);
    expect_status("retrain in POLLING", STATE_POLLING, 1'b0);
    write_register(ADDRESS_CONTROL, 32'h3);
    cycles(100);
    expect_status("retrain in POLLING", STATE_POLLING, 1'b0);
    read_counter(ADDRESS_RETRAINS, retrains);
    if (retrains != 1)
      fail($sformatf("retrain in POLLING: RETRAINS is %0d, expected 1", retrains));
    write_register(ADDRESS_RETRAINS, 32'h0);

    // Break the run of TS sets on one lane at a time, which must keep the link in POLLING. A
    // run once complete stays complete for the visit, so each lane gets a visit of its own. The
    // visit begins with a disable once the broken sets have passed the receive FIFOs, and lasts
    // long enough for the 512 TS1 sets.
    u_far_end.enable = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      u_far_end.fault_ts[lane] = 3;
      cycles(200);
      write_register(ADDRESS_CONTROL, 32'h0);
      cycles(20);
      write_register(ADDRESS_CONTROL, 32'h1);
      cycles(1200);
      expect_status($sformatf("TS sets broken on lane %0d", lane), STATE_POLLING, 1'b0);
      u_far_end.fault_ts[lane] = 0;
    end
    progress("training: a broken run of TS sets on any one lane kept the link in POLLING");
    wait_link(1'b1, 3000, "far end enabled");
    traffic(1'b1);
    cycles(600);
    drain("training");
    any_errors(errors);
    check_counters("training", errors, -1, 0, 0, 0);
  endtask

  task automatic run_errors();
    int errors [LANES];
    int injected;
    int value;
    configure_lanes(0, 100, 16);
    u_far_end.skip_interval = 200;
    u_far_end.length_max = 40;
    u_far_end.idle_percent = 40;
    u_far_end.between_percent = 40;
    u_far_end.bad_percent = 10;
    u_ll_tx.length_max = 40;
    lane_summary();
    power_up();
    write_register(ADDRESS_SKIP_INTERVAL, 32'd256);
    wait_link(1'b1, 3000, "errors");
    settle_counters("errors");
    traffic(1'b1);
    cycles(300);
    any_errors(errors);
    check_counters("errors start", errors, 0, 0, 0, -1);

    // Code and disparity errors in IDLE words, counted per lane
    for (int lane = 0; lane < LANES; lane++) begin
      injected = u_far_end.injected[lane];
      u_far_end.fault_code[lane] = 1 + lane % 3;
      u_far_end.fault_disparity[lane] = 1 + lane % 2;
      while (u_far_end.fault_code[lane] + u_far_end.fault_disparity[lane] > 0)
        cycles(1);
      errors[lane] = u_far_end.injected[lane] - injected;
    end
    cycles(600);
    progress("errors: code and disparity errors sent on every lane");
    check_counters("code errors", errors, 0, 0, 0, -1);

    // Reset every lane while its FIFO holds words with code errors. A lane reset discards the
    // stored words, so none of them may count in ERRORS once the lanes run again.
    u_far_end.traffic = 1'b0;
    while (u_far_end.packet_open)
      cycles(1);
    for (int lane = 0; lane < LANES; lane++)
      u_far_end.fault_code[lane] = 1000;
    cycles(200);
    for (int lane = 0; lane < LANES; lane++)
      u_far_end.fault_code[lane] = 0;
    pulse_reset(1'b0, '1, "lane reset over code errors");
    cycles(4);
    for (int lane = 0; lane < LANES; lane++)
      write_register(ADDRESS_ERRORS_0 + 12'(lane), 32'h0);
    wait_link(1'b1, 4000, "lane reset over code errors");
    cycles(300);
    no_errors(errors);
    check_counters("lane reset over code errors", errors, -1, 1, 3, -1);
    u_far_end.traffic = 1'b1;

    // Damage the MARKER of each lane in turn. A bit error in one lane's MARKER must time out the
    // round rather than stall the other lanes.
    for (int lane = 0; lane < LANES; lane++) begin
      u_far_end.fault_marker[lane] = lane % 2 == 0 ? 1 : 2;
      while (u_far_end.fault_marker[lane] != 0)
        cycles(1);
      u_ll_rx.disturb_until_down();
      progress($sformatf("errors: MARKER of lane %0d %s", lane,
                         choose(lane % 2 == 0, "replaced by a SKIP word", "sent with a code error")));
      wait_link(1'b0, 300, "damaged MARKER");
      wait_link(1'b1, 3000, "damaged MARKER");
      read_counter(ADDRESS_DESKEW_ERRORS, value);
      if (value != 1)
        fail($sformatf("damaged MARKER on lane %0d: DESKEW_ERRORS is %0d, expected 1", lane, value));
      write_register(ADDRESS_DESKEW_ERRORS, 32'h0);
      read_counter(ADDRESS_RETRAINS, value);
      if (value < 1)
        fail($sformatf("damaged MARKER on lane %0d: no retrain counted", lane));
      write_register(ADDRESS_RETRAINS, 32'h0);
      cycles(300);
    end

    // A lane slips one bit in mid-traffic and loses lock
    u_far_end.rotation[3] = u_far_end.rotation[3] == 69 ? 68 : u_far_end.rotation[3] + 1;
    u_ll_rx.disturb_until_down();
    progress("errors: lane 3 slips one bit");
    wait_link(1'b0, 1000, "bit slip");
    wait_link(1'b1, 4000, "bit slip");
    cycles(600);
    drain("errors");

    // Leave DESKEW_ERRORS open here, because the slipped lane may lock again just after a round
    // began, which the deskew answers with a timeout and a restart
    any_errors(errors);
    check_counters("errors", errors, -1, 1, 3, -1);
    if (u_ll_rx.bad_seen == 0)
      fail("errors: no packet ended by EBP was received");
    progress($sformatf("errors: %0d packets ended by EBP came out", u_ll_rx.bad_seen));
  endtask

  task automatic run_resets();
    int errors [LANES];
    int value;
    configure_lanes(0, 100, 30);
    u_far_end.skip_interval = 256;
    u_far_end.length_max = 120;
    u_far_end.idle_percent = 10;
    u_ll_tx.length_max = 120;
    u_ll_tx.gap_percent = 5;
    lane_summary();
    power_up();
    wait_link(1'b1, 3000, "resets");
    settle_counters("resets");
    traffic(1'b1);
    cycles(500);

    // Reset the core alone. A write pointer left running against the cleared read pointer would
    // show in the fill bound and the data checks.
    pulse_reset(1'b1, '0, "core reset");
    expect_register("RETRAINS after the core reset", ADDRESS_RETRAINS, 32'h0);
    expect_register("SKIP_INTERVAL after the core reset", ADDRESS_SKIP_INTERVAL, 32'h400);
    wait_link(1'b1, 4000, "core reset");
    traffic(1'b1);
    cycles(600);
    clear_fills();
    fill_sampling = 1'b1;
    fill_ceiling = FIFO_START_MARK + 30 + 16;
    cycles(300);
    fill_sampling = 1'b0;

    // Reset each lane alone at a random phase. A lane reset that clears the Gray write pointer
    // while the core side samples it would show as a bad fill or an overflow.
    for (int lane = 0; lane < LANES; lane++) begin
      pulse_reset(1'b0, LANES'(1) << lane, $sformatf("lane %0d reset", lane));
      if (ll_link_up)
        fail($sformatf("lane %0d reset: ll_link_up still high after the reset", lane));
      wait_link(1'b1, 4000, $sformatf("lane %0d reset", lane));
      cycles(500);
      read_counter(ADDRESS_RETRAINS, value);
      if (value < 1)
        fail($sformatf("lane %0d reset: no retrain counted", lane));
      write_register(ADDRESS_RETRAINS, 32'h0);
      read_counter(ADDRESS_OVERFLOWS, value);
      if (value != 0)
        fail($sformatf("lane %0d reset: OVERFLOWS is %0d", lane, value));
      clear_fills();
      fill_sampling = 1'b1;
      cycles(200);
      fill_sampling = 1'b0;
    end

    // Reset everything together
    pulse_reset(1'b1, '1, "all resets");
    wait_link(1'b1, 4000, "all resets");
    traffic(1'b1);
    cycles(800);
    drain("resets");
    any_errors(errors);
    check_counters("resets", errors, -1, 0, 2, 0);
  endtask

  task automatic run_shift();
    int errors [LANES];
    configure_lanes(0, 100, 8);
    u_far_end.skip_interval = 300;
    lane_summary();

    // Shift random data through every chain, resets released
    core_rst_n = 1'b1;
    rx_rst_n = '1;
    u_far_end.restart(64'(seed) + 64'd11);
    clocks_running = 1'b1;

    // Run test_clk for five cycles before test_mode rises, so that the phase
    // ring starts from its held state
    test_clock_running = 1'b1;
    while (test_clock_edges < 5)
      @(negedge test_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    phase_zero_edge = test_clock_edges + 1;
    progress("shift: test_mode and scan_en high, test_clk running");
    while (test_clock_edges < 3000) begin
      @(negedge test_clk);
      for (int k = 0; k < 5; k++)
        scan_in[k] = 8'(random.next());
    end

    // Stop after a rising edge of phase 4, then leave test mode
    while (test_clock_edges % 5 != 0)
      @(negedge test_clk);
    test_clock_running = 1'b0;
    phase_zero_edge = -1;
    for (int k = 0; k < 4; k++)
      if (phase_changes[k] < 100)
        fail($sformatf("shift: SerDes words of u_lane_pair_%0d changed only %0d times", k,
                       phase_changes[k]));
    progress($sformatf("shift: SerDes words changed %0d, %0d, %0d and %0d times, each on its own phase",
                       phase_changes[0], phase_changes[1], phase_changes[2], phase_changes[3]));
    #(50ns);
    scan_en = 1'b0;
    #(200ns);
    test_mode = 1'b0;
    progress($sformatf("shift: %0d test_clk cycles, back to functional mode", test_clock_edges));
    #(100ns);
    core_rst_n = 1'b0;
    cycles(2);
    judging = 1'b1;
    cycles(8);
    #(2.3ns);
    core_rst_n = 1'b1;
    wait_link(1'b1, 5000, "after shift");
    traffic(1'b1);
    cycles(2000);
    drain("shift");
    any_errors(errors);
    check_counters("shift", errors, -1, 0, 3, 0);
  endtask

  task automatic run_registers();
    int errors [LANES];
    logic [31:0] value;
    int count;
    logic [11:0] unmapped [12] = '{12'h006, 12'h007, 12'h00F, 12'h01C, 12'h01F, 12'h020, 12'h081,
                                   12'h101, 12'h401, 12'h402, 12'h800, 12'hFFF};
    logic [31:0] intervals [6] = '{32'h0000_1234, 32'h0000_FFFF, 32'h0000_0020, 32'h0000_001F,
                                   32'h0000_0000, 32'hFFFF_0100};
    configure_lanes(0, 100, 10);
    u_far_end.skip_interval = 300;
    u_far_end.length_max = 30;
    u_far_end.idle_percent = 50;
    u_far_end.bad_percent = 20;
    lane_summary();
    power_up();

    // Reset values
    expect_register("ID", ADDRESS_ID, DESIGN_ID);
    expect_register("CONTROL", ADDRESS_CONTROL, 32'h1);
    expect_register("SKIP_INTERVAL", ADDRESS_SKIP_INTERVAL, 32'h400);
    for (logic [11:0] address = ADDRESS_ERRORS_0; address <= ADDRESS_BAD_PACKETS; address++)
      expect_register($sformatf("counter %03h", address), address, 32'h0);
    read_register(ADDRESS_STATUS, value);
    if ((value & 32'hFFFF_00EC) != 32'h0)
      fail($sformatf("registers: STATUS unused bits set (%08h)", value));

    // Unmapped addresses read zero and writes to them change nothing
    foreach (unmapped[i]) begin
      expect_register($sformatf("unmapped %03h", unmapped[i]), unmapped[i], 32'h0);
      write_register(unmapped[i], i % 2 == 0 ? 32'h0000_0000 : 32'hFFFF_FFFF);
      expect_register($sformatf("unmapped %03h after a write", unmapped[i]), unmapped[i], 32'h0);
    end
    expect_register("CONTROL after unmapped writes", ADDRESS_CONTROL, 32'h1);
    expect_register("SKIP_INTERVAL after unmapped writes", ADDRESS_SKIP_INTERVAL, 32'h400);
    write_register(ADDRESS_ID, 32'h0);
    expect_register("ID after a write", ADDRESS_ID, DESIGN_ID);

    // Read and write
    foreach (intervals[i]) begin
      write_register(ADDRESS_SKIP_INTERVAL, intervals[i]);
      expect_register("SKIP_INTERVAL", ADDRESS_SKIP_INTERVAL, {16'h0, intervals[i][15:0]});
    end
    cycles(300);
    write_register(ADDRESS_SKIP_INTERVAL, 32'd120);
    write_register(ADDRESS_CONTROL, 32'hFFFF_FFFC);
    expect_register("CONTROL", ADDRESS_CONTROL, 32'h0);
    write_register(ADDRESS_CONTROL, 32'hFFFF_FFFF);
    expect_register("CONTROL", ADDRESS_CONTROL, 32'h1);

    // Present each access in the cycle after the previous acknowledge
    begin
      int tickets [6];
      logic [31:0] expected [6] = '{32'h0, 32'd140, DESIGN_ID, 32'h0, 32'h1, 32'h0};
      tickets[0] = u_registers.post(1'b1, ADDRESS_SKIP_INTERVAL, 32'd140);
      tickets[1] = u_registers.post(1'b0, ADDRESS_SKIP_INTERVAL, 32'h0);
      tickets[2] = u_registers.post(1'b0, ADDRESS_ID, 32'h0);
      tickets[3] = u_registers.post(1'b1, 12'h030, 32'hFFFF_FFFF);
      tickets[4] = u_registers.post(1'b0, ADDRESS_CONTROL, 32'h0);
      tickets[5] = u_registers.post(1'b0, 12'h030, 32'h0);
      for (int i = 0; i < 6; i++) begin
        u_registers.collect(tickets[i], value);
        if (value != expected[i])
          fail($sformatf("registers: back-to-back access %0d gave %08h, expected %08h", i, value,
                         expected[i]));
      end
      dut_skip_interval = 140;
      dut_skip_interval_changed = core_cycle + 10;
    end

    // Count errors with the link up
    wait_link(1'b1, 4000, "registers");
    settle_counters("registers");
    traffic(1'b1);
    cycles(400);
    for (int lane = 0; lane < LANES; lane++)
      u_far_end.fault_code[lane] = lane + 1;
    cycles(800);
    for (int lane = 0; lane < LANES; lane++) begin
      read_counter(ADDRESS_ERRORS_0 + 12'(lane), count);
      if (count != lane + 1)
        fail($sformatf("registers: ERRORS_%0d is %0d, expected %0d", lane, count, lane + 1));
      read_counter(ADDRESS_ERRORS_0 + 12'(lane), count);
      if (count != lane + 1)
        fail($sformatf("registers: ERRORS_%0d changed on a read (%0d)", lane, count));
      write_register(ADDRESS_ERRORS_0 + 12'(lane), 32'h1234);
      expect_register("cleared counter", ADDRESS_ERRORS_0 + 12'(lane), 32'h0);
    end

    // Sweep a clear across one error event, so that the count goes from 1 to 0 once
    begin
      int previous = 1;
      int changes = 0;
      for (int offset = 0; offset < 16; offset++) begin
        write_register(ADDRESS_ERRORS_0 + 12'd2, 32'h0);
        u_far_end.fault_code[2] = 1;
        cycles(offset);
        write_register(ADDRESS_ERRORS_0 + 12'd2, 32'h0);
        cycles(400);
        read_counter(ADDRESS_ERRORS_0 + 12'd2, count);
        if (count > 1)
          fail($sformatf("registers: one error counted %0d times", count));
        if (count != previous)
          changes++;
        previous = count;
      end
      if (changes > 1)
        fail("registers: clearing across an error event does not give 1 then 0");
      progress($sformatf("registers: clear swept across an error event, %0d change", changes));
    end

    // Packets ended by EBP, then RETRAIN from ACTIVE
    drain("registers");
    expect_register("BAD_PACKETS", ADDRESS_BAD_PACKETS, 32'(u_ll_rx.bad_seen));
    write_register(ADDRESS_BAD_PACKETS, 32'h0);
    if (u_ll_rx.bad_seen == 0)
      fail("registers: no packet ended by EBP came out");
    write_register(ADDRESS_RETRAINS, 32'h0);
    write_register(ADDRESS_CONTROL, 32'h3);
    expect_register("RETRAINS after RETRAIN", ADDRESS_RETRAINS, 32'h1);
    wait_link(1'b1, 3000, "registers retrain");
    cycles(400);
    any_errors(errors);
    check_counters("registers", errors, 0, 1, 1, 0);
  endtask

  // Lock, bit offsets, dry FIFOs and MARKER holds, lane by lane
  task automatic wait_markers(input string when);
    int seen [LANES];
    int waited = 0;
    bit all_sent = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      seen[lane] = u_far_end.markers_sent[lane];
    while (!all_sent && waited < 2000) begin
      @(posedge core_clk);
      waited++;
      all_sent = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        all_sent &= u_far_end.markers_sent[lane] != seen[lane];
    end
    if (!all_sent)
      fail($sformatf("%s: far end sent no MARKER on some lane in %0d cycles", when, waited));
  endtask

  task automatic expect_locked(input string when, input logic [7:0] expected);
    logic [31:0] status;
    read_register(ADDRESS_STATUS, status);
    if (status[15:8] != expected)
      fail($sformatf("%s: STATUS LOCKED %02h, expected %02h", when, status[15:8], expected));
  endtask

  // Poll one FILL register while the lanes are reset and unlocked. No word is written before
  // the lock, so every fill must read zero.
  task automatic expect_fills_empty(input string when, input logic [11:0] address, input int count);
    logic [31:0] value;
    longint start = core_cycle;
    int reads = 0;
    bit seen = 1'b0;
    while (core_cycle - start < longint'(count)) begin
      read_register(address, value);
      reads++;
      if (value != 32'h0 && !seen) begin
        fail($sformatf("%s: FILL register %03h reads %08h with every lane unlocked", when, address,
                       value));
        seen = 1'b1;
      end
    end
    progress($sformatf("%s: FILL register %03h read %0d times while unlocked", when, address, reads));
  endtask

  // Step every lane clock by one edge at a time while the read sides fill up after the lock.
  // Each word written must add exactly one to the lane's fill until the word that reaches the
  // start mark, after which the lane reads.
  task automatic step_to_start_mark(input string when);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] fills;
    int fill [LANES];
    int previous [LANES];
    bit started [LANES];
    int steps = 0;
    bit all_started = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      rx_clock_hold[lane] = 1'b1;
      previous[lane] = -1;
    end
    cycles(10);
    while (!all_started && steps < 60) begin
      read_register(ADDRESS_FILL_0, low);
      read_register(ADDRESS_FILL_1, high);
      fills = {high, low};
      all_started = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        fill[lane] = int'(fills[8*lane +: 8]);
        if (previous[lane] == FIFO_START_MARK - 1 && fill[lane] != previous[lane])
          started[lane] = 1'b1;
        else if (!started[lane] && previous[lane] >= 0 &&
                 (fill[lane] < previous[lane] || fill[lane] > previous[lane] + 1))
          fail($sformatf("%s: lane %0d fill went from %0d to %0d on one written word", when, lane,
                         previous[lane], fill[lane]));
        previous[lane] = fill[lane];
        all_started &= started[lane];
      end

      // Let each lane clock rise once
      for (int lane = 0; lane < LANES; lane++) begin
        rx_clock_hold[lane] = 1'b0;
        @(posedge rx_clk[lane]);
        rx_clock_hold[lane] = 1'b1;
      end
      steps++;
      cycles(8);
    end
    for (int lane = 0; lane < LANES; lane++)
      rx_clock_hold[lane] = 1'b0;
    if (!all_started)
      fail($sformatf("%s: some lane fill short of the start mark after %0d single words", when, steps));
    progress($sformatf("%s: every fill counted single words up to the start mark in %0d steps", when,
                       steps));
  endtask

  // Send a second MARKER on every lane while the first one's release is pending, as a SKIP set
  // right after the set or as the set's MARKER sent twice. The second set's report is ignored,
  // so the first MARKER passes in its slot and every lane holds at the second for the whole
  // hold limit. A MARKER sent twice does not follow three SKIP words and counts as a SKIP word,
  // so no lane holds.
  task automatic expect_doubled_marker_hold(input bit whole_set, input int hold, input string when);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] fills;
    int fill;
    int waited = 0;

    // Start between the marks, so that neither an insert nor a drop moves the release
    read_register(ADDRESS_FILL_0, low);
    read_register(ADDRESS_FILL_1, high);
    fills = {high, low};
    for (int lane = 0; lane < LANES; lane++) begin
      fill = int'(fills[8*lane +: 8]);
      if (fill < FIFO_LOW_MARK || fill > FIFO_HIGH_MARK)
        fail($sformatf("%s: lane %0d fill %0d outside the marks before the sets", when, lane, fill));
    end

    // Double the next set's MARKER and watch the output across it
    u_far_end.doubled_marker = -1;
    u_ll_rx.span_delay = -1;
    if (whole_set)
      u_far_end.sets_doubled = 1;
    else
      u_far_end.markers_doubled = 1;
    while (u_far_end.doubled_marker < 0 && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    u_ll_rx.span_word = u_far_end.doubled_marker;
    while (u_ll_rx.span_delay < 0 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end

    if (u_far_end.doubled_marker < 0 || u_ll_rx.span_delay < 0)
      fail($sformatf("%s: no output words on both sides of the second MARKER after %0d cycles", when,
                     waited));
    else if (u_ll_rx.span_delay != hold)
      fail($sformatf("%s: output %0d cycles late across far-end word %0d, expected a hold of %0d",
                     when, u_ll_rx.span_delay, u_far_end.doubled_marker, hold));
    else
      progress($sformatf("%s: every lane held %0d cycles at the second MARKER, word %0d", when,
                         u_ll_rx.span_delay, u_far_end.doubled_marker));
    if (!ll_link_up)
      fail($sformatf("%s: ll_link_up fell", when));
    u_ll_rx.span_word = -1;
  endtask

  task automatic run_lanes();
    int errors [LANES];
    int value;
    int hold_lanes [2] = '{7, 2};
    configure_lanes(0, 100, 10);
    u_far_end.skip_interval = 300;
    lane_summary();
    power_up();
    wait_link(1'b1, 3000, "lanes");
    settle_counters("lanes");
    traffic(1'b1);
    cycles(600);
    expect_doubled_marker_hold(1'b1, MARKER_HOLD_LIMIT, "back-to-back SKIP sets");
    drain("lanes");

    // Reset every lane just after a SKIP set, with the far end held in ACTIVE so that the next
    // set brings the only commas. Ten rounds give every lane each of the ten bit offsets.
    u_far_end.hold_state = 1'b1;
    for (int round = 0; round < 10; round++) begin
      wait_markers("lock");
      for (int lane = 0; lane < LANES; lane++)
        u_far_end.rotation[lane] = 10 * ((lane + 3 * round) % 7) + (lane + round) % 10;
      pulse_reset(1'b0, '1, $sformatf("lock round %0d", round));
      expect_fills_empty($sformatf("lock round %0d", round), round % 2 == 0 ? ADDRESS_FILL_0 : ADDRESS_FILL_1,
                         150);
      expect_locked("no comma since the lane reset", 8'h00);
      for (int lane = 0; lane < LANES; lane++)
        write_register(ADDRESS_ERRORS_0 + 12'(lane), 32'h0);
      wait_markers("lock");
      if (round < 2)
        step_to_start_mark($sformatf("lock round %0d", round));
      cycles(60);
      expect_locked("three ordered sets after the lane reset", 8'hFF);
      cycles(100);
      for (int lane = 0; lane < LANES; lane++) begin
        read_counter(ADDRESS_ERRORS_0 + 12'(lane), value);
        if (value != 0)
          fail($sformatf("lock round %0d: ERRORS_%0d is %0d at bit offset %0d", round, lane, value,
                         u_far_end.rotation[lane] % 10));
      end
    end
    progress("lanes: every lane locked on the third ordered set at all ten bit offsets");
    u_far_end.hold_state = 1'b0;
    wait_link(1'b1, 4000, "lanes");
    write_register(ADDRESS_RETRAINS, 32'h0);
    cycles(600);

    // Repeat the MARKER on one lane in place of the word after it. The repeat does not follow
    // three SKIP words, so it counts as a SKIP word, and the lane must neither hold at it nor
    // time out the round. The word it replaced is lost, and with it the rows of that word.
    fill_period = 8;
    traffic(1'b1);
    foreach (hold_lanes[i]) begin
      int lane = hold_lanes[i];
      write_register(ADDRESS_DESKEW_ERRORS, 32'h0);
      clear_fills();
      fill_ceiling = FIFO_START_MARK + 10 + 16;
      fill_sampling = 1'b1;
      u_far_end.fault_marker[lane] = 3;
      while (u_far_end.fault_marker[lane] != 0 && ll_link_up)
        @(posedge core_clk);
      u_ll_rx.quiet_until = core_cycle + 200;
      wait_sets_linked(3, "repeated MARKER");
      fill_sampling = 1'b0;
      progress($sformatf("lanes: fills with a repeated MARKER on lane %0d%s", lane, fill_summary()));
      if (u_far_end.fault_marker[lane] != 0)
        fail($sformatf("repeated MARKER: far end sent none on lane %0d", lane));
      expect_register("OVERFLOWS after a repeated MARKER", ADDRESS_OVERFLOWS, 32'h0);
      expect_register("DESKEW_ERRORS after a repeated MARKER", ADDRESS_DESKEW_ERRORS, 32'h0);
      expect_retrains($sformatf("repeated MARKER on lane %0d", lane), 0);
    end
    drain("lanes");

    // Stop every lane clock until the FIFOs run dry. An empty FIFO is no overflow and no
    // reason to fall back, so the link must stay up. A read side that reads past the write
    // pointer shows as a fill that wraps.
    clear_fills();
    fill_ceiling = FIFO_START_MARK + 10 + 16;
    fill_sampling = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      rx_clock_hold[lane] = 1'b1;
    cycles(80);
    for (int lane = 0; lane < LANES; lane++)
      rx_clock_hold[lane] = 1'b0;
    progress("lanes: lane clocks stopped for 80 cycles");
    cycles(700);
    fill_sampling = 1'b0;
    progress($sformatf("lanes: fills around the dry FIFOs%s", fill_summary()));
    if (!ll_link_up)
      fail("dry FIFOs: ll_link_up low after the lane clocks stopped");
    expect_register("OVERFLOWS after the dry FIFOs", ADDRESS_OVERFLOWS, 32'h0);
    expect_retrains("dry FIFOs", 0);
    fill_ceiling = 255;

    // Stop the core clock until every FIFO overflows, then reset to empty them
    u_ll_rx.disturb_until_down();
    core_clock_hold = 1'b1;
    /* verilator lint_off ZERODLY */
    #(period * 300.0 * 1ns);
    /* verilator lint_on ZERODLY */
    core_clock_hold = 1'b0;
    progress("lanes: core clock stopped for 300 cycles");
    wait_link(1'b0, 100, "overflow");
    cycles(20);
    read_counter(ADDRESS_OVERFLOWS, value);
    if (value < 1)
      fail("overflow: OVERFLOWS is 0 after every FIFO overflowed");
    progress($sformatf("lanes: OVERFLOWS %0d after the core clock stop", value));
    pulse_reset(1'b1, '1, "reset after the overflow");
    wait_link(1'b1, 4000, "reset after the overflow");
    write_register(ADDRESS_RETRAINS, 32'h0);

    traffic(1'b1);
    cycles(300);
    expect_doubled_marker_hold(1'b0, 0, "MARKER sent twice");
    cycles(1000);
    drain("lanes");
    any_errors(errors);
    check_counters("lanes", errors, 0, 0, 0, 0);
  endtask

  // Wait for the given number of SKIP sets on every lane, failing if the link drops
  task automatic wait_sets_linked(input int sets, input string when);
    int seen [LANES];
    int waited = 0;
    bit all_sent = 1'b0;
    bit dropped = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      seen[lane] = u_far_end.markers_sent[lane];
    while (!all_sent && waited < 600 * sets) begin
      @(posedge core_clk);
      waited++;
      if (!ll_link_up && !dropped) begin
        fail($sformatf("%s: ll_link_up fell", when));
        dropped = 1'b1;
      end
      all_sent = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        all_sent &= u_far_end.markers_sent[lane] - seen[lane] >= sets;
    end
    if (!all_sent)
      fail($sformatf("%s: far end sent fewer than %0d MARKERs in %0d cycles", when, sets, waited));
  endtask

  // Poll STATUS until the lane's LOCKED bit clears
  task automatic wait_unlocked(input int lane, input int timeout, input string when);
    logic [31:0] status;
    longint start = core_cycle;
    do
      read_register(ADDRESS_STATUS, status);
    while (status[8 + lane] && core_cycle - start < longint'(timeout));
    if (status[8 + lane])
      fail($sformatf("%s: STATUS LOCKED bit %0d still set %0d cycles later", when, lane, timeout));
    else
      progress($sformatf("%s: STATUS LOCKED bit %0d clear after %0d cycles", when, lane,
                         core_cycle - start));
  endtask

  // Slip one lane by a bit just after its MARKER. The next SKIP set, SKIP_INTERVAL words
  // later, shows two ordered sets at the new position, so the LOCKED bit must clear within that
  // interval and the few cycles that the lock, the status and the register read take.
  task automatic slip_lane(input int lane);
    int value;
    int markers = u_far_end.markers_sent[lane];
    int waited = 0;
    string when = $sformatf("bit slip on lane %0d", lane);
    write_register(ADDRESS_RETRAINS, 32'h0);
    while (u_far_end.markers_sent[lane] == markers && waited < 600) begin
      @(posedge core_clk);
      waited++;
    end
    u_ll_rx.disturb_until_down();
    u_far_end.rotation[lane] = u_far_end.rotation[lane] == 69 ? 68 : u_far_end.rotation[lane] + 1;
    progress($sformatf("%s, now %0d bits", when, u_far_end.rotation[lane]));
    wait_unlocked(lane, effective_interval(u_far_end.skip_interval) + 44, when);
    wait_link(1'b0, 1000, when);
    wait_link(1'b1, 4000, when);
    read_counter(ADDRESS_RETRAINS, value);
    if (value < 1)
      fail($sformatf("%s: no retrain counted", when));
    write_register(ADDRESS_RETRAINS, 32'h0);
    cycles(300);
  endtask

  // Stop the core clock and every other lane clock until one lane's FIFO overflows. The far end
  // then holds that lane back by the words it sent meanwhile, which restores the lane skew, and
  // the lane is reset before its FIFO, still full, can overflow a second time.
  task automatic overflow_lane(input int lane);
    int value;
    int other = lane == 0 ? 1 : 0;
    longint lane_before;
    longint other_before;
    int lead;
    longint start;
    string when = $sformatf("overflow on lane %0d", lane);
    write_register(ADDRESS_OVERFLOWS, 32'h0);
    write_register(ADDRESS_RETRAINS, 32'h0);
    u_ll_rx.disturb_until_down();
    @(posedge core_clk);
    lane_before = u_far_end.lane_index[lane];
    other_before = u_far_end.lane_index[other];
    core_clock_hold = 1'b1;
    for (int n = 0; n < LANES; n++)
      rx_clock_hold[n] = n != lane;
    /* verilator lint_off ZERODLY */
    #(period * 300.0 * 1ns);
    /* verilator lint_on ZERODLY */
    lead = int'((u_far_end.lane_index[lane] - lane_before) -
                (u_far_end.lane_index[other] - other_before));
    u_far_end.lane_wait[lane] += lead;
    for (int n = 0; n < LANES; n++)
      rx_clock_hold[n] = 1'b0;
    core_clock_hold = 1'b0;
    progress($sformatf("%s: lane %0d sent %0d words while the core clock and the other lanes stopped",
                       when, lane, lead));

    // Count exactly one overflow for the one run of dropped words
    start = core_cycle;
    do
      read_counter(ADDRESS_OVERFLOWS, value);
    while (value == 0 && core_cycle - start < 60);
    if (value == 0)
      fail($sformatf("%s: OVERFLOWS still 0 %0d cycles after the clocks ran again", when,
                     core_cycle - start));
    pulse_reset(1'b0, LANES'(1) << lane, when);
    wait_link(1'b1, 4000, when);
    read_counter(ADDRESS_OVERFLOWS, value);
    if (value != 1)
      fail($sformatf("%s: OVERFLOWS is %0d, expected 1", when, value));
    else
      progress($sformatf("%s: OVERFLOWS 1", when));
    write_register(ADDRESS_OVERFLOWS, 32'h0);
    write_register(ADDRESS_RETRAINS, 32'h0);
    cycles(300);
  endtask

  task automatic run_receive();
    int errors [LANES];
    int value;
    longint start;
    configure_lanes(3000, 100, 0);

    // Lead lane 1 by 70 to 90 words, so that with a fast far end its fill alone passes the
    // high mark and only its own fill-high flag can ask for the drops
    for (int lane = 0; lane < LANES; lane++)
      u_far_end.skew[lane] = lane == 1 ? 0 : random.range(70, 90);
    u_far_end.skip_interval = 256;
    lane_summary();
    power_up();
    write_register(ADDRESS_SKIP_INTERVAL, 32'd256);
    wait_link(1'b1, 4000, "receive");
    settle_counters("receive");
    clear_fills();
    fill_period = 16;
    fill_ceiling = FIFO_HIGH_MARK + 10;
    fill_sampling = 1'b1;

    // Send every error group in every character of every lane and count the words
    u_far_end.start_sweep();
    start = core_cycle;
    while (u_far_end.sweep_busy() && core_cycle - start < 30000) begin
      cycles(2000);
      progress($sformatf("decoder sweep: %0d, %0d, %0d, %0d, %0d, %0d, %0d and %0d groups left",
                         u_far_end.sweep_left[0], u_far_end.sweep_left[1], u_far_end.sweep_left[2],
                         u_far_end.sweep_left[3], u_far_end.sweep_left[4], u_far_end.sweep_left[5],
                         u_far_end.sweep_left[6], u_far_end.sweep_left[7]));
    end
    if (u_far_end.sweep_busy())
      fail($sformatf("decoder sweep: not done after %0d cycles", core_cycle - start));
    cycles(100);
    for (int lane = 0; lane < LANES; lane++) begin
      read_counter(ADDRESS_ERRORS_0 + 12'(lane), value);
      if (value != u_far_end.sweep_placed[lane])
        fail($sformatf("decoder sweep: ERRORS_%0d is %0d, expected %0d", lane, value,
                       u_far_end.sweep_placed[lane]));
      write_register(ADDRESS_ERRORS_0 + 12'(lane), 32'h0);
    end
    progress("decoder sweep: every error group counted once on every lane");
    if (!ll_link_up)
      fail("decoder sweep: link down");

    // One comma at another character slot on every lane keeps the lock
    for (int slot = 1; slot < CHARS; slot++) begin
      wait_sets_linked(1, "misplaced comma");
      for (int lane = 0; lane < LANES; lane++)
        u_far_end.fault_comma[lane] = slot;
      wait_sets_linked(2, $sformatf("COM in character %0d", slot));
      expect_locked($sformatf("COM in character %0d", slot), 8'hFF);
    end
    progress("receive: one comma at another position kept every lane locked");
    no_errors(errors);
    check_counters("misplaced comma", errors, 0, 0, 0, 0);

    // Only lane 1 passes the high mark, so only its flag keeps the fills bounded
    fill_sampling = 1'b0;
    progress($sformatf("receive: fills with a fast far end%s", fill_summary()));
    if (fill_high[1] < FIFO_HIGH_MARK - 4)
      fail($sformatf("receive: lane 1 fill reached only %0d, short of the high mark", fill_high[1]));
    fill_ceiling = 255;

    // Lock loss and overflow on each lane of the first partition
    for (int lane = 0; lane < 2; lane++)
      slip_lane(lane);
    for (int lane = 0; lane < 2; lane++)
      overflow_lane(lane);

    traffic(1'b1);
    cycles(1000);
    drain("receive");
    any_errors(errors);
    check_counters("receive", errors, -1, 0, 0, 0);
  endtask

  // Packet ends on ll_rx and falls of ll_link_up
  longint rx_ends;
  int last_cycle_ends [CHARS];
  int link_falls;
  logic [6:0] previous_ends;
  bit previous_up;

  always @(posedge core_clk) begin
    if (previous_up && !ll_link_up) begin
      link_falls++;
      for (int r = 0; r < CHARS; r++)
        if (previous_ends[r])
          last_cycle_ends[r]++;
    end
    previous_ends = ll_rx_valid ? ll_rx_end & ~ll_rx_pad : 7'h0;
    if (ll_rx_valid)
      rx_ends += $countones(ll_rx_end & ~ll_rx_pad);
    previous_up = ll_link_up;
  end

  task automatic wait_state(input logic [1:0] state, input int timeout, input string when);
    logic [31:0] status;
    longint start = core_cycle;
    do
      read_register(ADDRESS_STATUS, status);
    while (status[1:0] != state && core_cycle - start < longint'(timeout));
    if (status[1:0] != state)
      fail($sformatf("%s: STATUS state %0d, not %0d after %0d cycles", when, status[1:0], state,
                     timeout));
  endtask

  task automatic expect_retrains(input string when, input int expected);
    int value;
    read_counter(ADDRESS_RETRAINS, value);
    if (value != expected)
      fail($sformatf("%s: RETRAINS is %0d, expected %0d", when, value, expected));
    write_register(ADDRESS_RETRAINS, 32'h0);
  endtask

  // Train with a far end that leaves POLLING a given number of cycles after the design entered
  // CONFIG. The design must enter ACTIVE shortly after it has sent 16 TS2 sets since the far
  // end's first one came in and has received eight in a row on every lane. The far end's words
  // reach the training the receive latency after they leave it, which is taken from the first
  // rows on ll_rx less the two destriper stages behind the training's input. The transmit
  // pipeline is taken as zero, which the allowance of 16 cycles covers.
  task automatic train_late_partner(input int hold, input bit from_reset, input string when);
    int base = line_ts2_sets[0];
    int waited = 0;
    int sets_after = 0;
    longint latency;
    longint first_arrival;
    longint run_arrival;
    longint sent_due = -1;
    longint condition;
    longint delay;

    u_far_end.hold_polling = 1'b1;
    if (from_reset)
      power_up();
    else begin
      u_ll_rx.disturb_until_down();
      write_register(ADDRESS_CONTROL, 32'h3);
    end
    while (line_ts2_sets[0] == base && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (line_ts2_sets[0] == base) begin
      fail($sformatf("%s: no TS2 set from the design %0d cycles after the start", when, waited));
      u_far_end.hold_polling = 1'b0;
      return;
    end
    progress($sformatf("%s: design in CONFIG, far end held in POLLING for %0d cycles more", when,
                       hold));
    cycles(hold);

    // Release the far end and wait for the design's first word without COM
    u_far_end.ts2_words.delete();
    u_line_rx.ts2_cycles.delete();
    u_line_rx.plain_first = -1;
    u_far_end.hold_polling = 1'b0;
    waited = 0;
    while (u_line_rx.plain_first < 0 && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    if (u_line_rx.plain_first < 0) begin
      fail($sformatf("%s: design still in CONFIG %0d cycles after the far end left POLLING, which sent %0d TS2 sets",
                     when, waited, u_far_end.ts2_words.size()));
      return;
    end
    wait_link(1'b1, 2000, when);

    // Take the receive latency from the first far-end row on ll_rx
    u_ll_rx.arrival_latency = -1;
    waited = 0;
    while (u_ll_rx.arrival_latency < 0 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (u_ll_rx.arrival_latency < 0 || u_far_end.ts2_words.size() < 8) begin
      fail($sformatf("%s: no far-end row on ll_rx, or fewer than 8 TS2 sets (%0d) sent", when,
                     u_far_end.ts2_words.size()));
      return;
    end
    latency = u_ll_rx.arrival_latency - 2;
    first_arrival = far_arrival(u_far_end.ts2_words[0]);
    run_arrival = far_arrival(u_far_end.ts2_words[7] + 1);
    foreach (u_line_rx.ts2_cycles[i])
      if (u_line_rx.ts2_cycles[i] > first_arrival + latency) begin
        sets_after++;
        if (sets_after == 16)
          sent_due = u_line_rx.ts2_cycles[i];
      end
    if (sent_due < 0) begin
      fail($sformatf("%s: design entered ACTIVE after only %0d TS2 sets since the far end's first",
                     when, sets_after));
      return;
    end
    condition = run_arrival + latency > sent_due ? run_arrival + latency : sent_due;
    delay = u_line_rx.plain_first - condition;
    progress($sformatf("%s: far end sent %0d TS2 sets, receive latency %0d cycles, run complete in cycle %0d, 16th TS2 set sent in cycle %0d, ACTIVE in cycle %0d, %0d cycles after both",
                       when, u_far_end.ts2_words.size(), latency, run_arrival + latency, sent_due,
                       u_line_rx.plain_first, delay));
    if (u_line_rx.plain_first < run_arrival)
      fail($sformatf("%s: design entered ACTIVE in cycle %0d, before the far end's eighth TS2 set reached it in cycle %0d",
                     when, u_line_rx.plain_first, run_arrival));
    else if (delay > 16)
      fail($sformatf("%s: design entered ACTIVE %0d cycles after both conditions held, more than 16",
                     when, delay));
  endtask

  // Write RETRAIN a round trip apart, and check that both ends settle in ACTIVE and stay there
  task automatic retrain_storm(input int delay, input int burst);
    int round_trip = 2 * delay + 60;
    int waited = 0;
    string when = $sformatf("retrain storm %0d at %0d cycles", burst, delay);

    // Start the burst just after the link-up or in CONFIG
    if (burst == 0)
      cycles(random.range(0, round_trip));
    else begin
      write_register(ADDRESS_CONTROL, 32'h3);
      wait_state(2'd2, 3000, when);
    end
    progress($sformatf("%s: four RETRAIN writes %0d cycles apart", when, round_trip));
    for (int i = 0; i < 4; i++) begin
      write_register(ADDRESS_CONTROL, 32'h3);
      cycles(round_trip);
    end

    // Both ends reach ACTIVE with their link up, then stay
    while (!(ll_link_up && u_far_end.link_up()) && waited < 3000 + 8 * delay) begin
      @(posedge core_clk);
      waited++;
    end
    if (!(ll_link_up && u_far_end.link_up())) begin
      fail($sformatf("%s: ll_link_up %0b, far end %s after %0d cycles", when, ll_link_up,
                     u_far_end.state_name(u_far_end.state), waited));
      return;
    end
    progress($sformatf("%s: both ends up %0d cycles after the last write", when, waited));
    write_register(ADDRESS_RETRAINS, 32'h0);
    waited = 0;
    while (waited < 2000 && ll_link_up && u_far_end.link_up()) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited < 2000)
      fail($sformatf("%s: ll_link_up %0b, far end %s %0d cycles after both ends were up", when,
                     ll_link_up, u_far_end.state_name(u_far_end.state), waited));
    expect_retrains(when, 0);
  endtask

  task automatic run_late_partner();
    int errors [LANES];
    int holds [3];
    int delays [3] = '{30, 140, 250};
    int bursts [3][2] = '{'{0, -1}, '{1, -1}, '{0, 1}};
    configure_lanes(0, 100, 8);
    u_far_end.skip_interval = 512;
    u_far_end.length_max = 40;
    lane_summary();
    u_far_end.traffic = 1'b1;
    holds[0] = 20;
    holds[1] = 300;
    holds[2] = random.range(21, 299);

    // Hold the far end in POLLING after the design entered CONFIG
    foreach (holds[i]) begin
      train_late_partner(holds[i], i == 0, $sformatf("late CONFIG %0d", i));
      cycles(200);
      if (i == 0)
        settle_counters("late CONFIG 0");
      else
        expect_retrains($sformatf("late CONFIG %0d", i), 1);
    end

    // Storms of RETRAIN writes at line delays of 30 to 250 cycles
    u_far_end.traffic = 1'b0;
    foreach (delays[i]) begin
      line_delay = delays[i];
      power_up();
      wait_link(1'b1, 3000 + 8 * line_delay, $sformatf("line delay %0d", line_delay));
      settle_counters($sformatf("line delay %0d", line_delay));
      expect_retrains($sformatf("line delay %0d", line_delay), 0);
      foreach (bursts[i][j])
        if (bursts[i][j] >= 0)
          retrain_storm(line_delay, bursts[i][j]);
    end
    no_errors(errors);
    check_counters("late partner", errors, 0, 0, 0, 0);
  endtask

  // Write ENABLE low inside a long packet each way
  task automatic run_disable_packet();
    int errors [LANES];
    int cut;
    int waited;
    configure_lanes(0, 100, 8);
    u_far_end.skip_interval = 512;
    u_far_end.length_min = 200;
    u_far_end.length_max = 400;
    u_ll_tx.length_min = 200;
    u_ll_tx.length_max = 400;
    lane_summary();
    power_up();
    wait_link(1'b1, 4000, "disable");
    settle_counters("disable");

    // The design cuts its packet with four TS1 sets, which the line receiver takes as the end of
    // the packet, and only then sends IDLE words
    for (int round = 0; round < 3; round++) begin
      string when = $sformatf("disable %0d", round);
      u_ll_tx.enable = 1'b1;
      waited = 0;
      while (!(u_line_rx.packet_open && u_line_rx.packet_rows >= 20 + 40 * round) && waited < 4000) begin
        @(posedge core_clk);
        waited++;
      end
      cut = u_line_rx.packets_cut;
      u_line_rx.disable_ts1_sets = 0;
      u_line_rx.disable_ts1_late = 0;
      u_line_rx.disable_idle_cycle = -1;
      u_line_rx.disable_watch = 1'b1;
      progress($sformatf("%s: CONTROL written with 0 in row %0d of a packet", when,
                         u_line_rx.packet_rows));
      write_register(ADDRESS_CONTROL, 32'h0);
      u_ll_tx.enable = 1'b0;
      cycles(300);
      u_line_rx.disable_watch = 1'b0;
      if (u_line_rx.disable_idle_cycle < 0)
        fail($sformatf("%s: no IDLE word 300 cycles after the disable", when));
      else if (u_line_rx.disable_ts1_sets != 4 || u_line_rx.disable_ts1_late != 0)
        fail($sformatf("%s: %0d TS1 sets before the first IDLE word and %0d after it, expected 4 and 0",
                       when, u_line_rx.disable_ts1_sets, u_line_rx.disable_ts1_late));
      else
        progress($sformatf("%s: four TS1 sets, then IDLE words", when));
      if (u_line_rx.packets_cut != cut + 1)
        fail($sformatf("%s: %0d packets cut, expected 1", when, u_line_rx.packets_cut - cut));
      expect_status(when, STATE_DISABLED, 1'b0);
      write_register(ADDRESS_CONTROL, 32'h1);
      wait_link(1'b1, 4000, when);
      expect_retrains(when, 0);
    end
    u_ll_tx.enable = 1'b1;
    cycles(600);
    drain("disable");

    // The far end does the same inside its own packet, so the design falls back
    for (int round = 0; round < 2; round++) begin
      string when = $sformatf("far-end disable %0d", round);
      u_far_end.traffic = 1'b1;
      waited = 0;
      while (!(u_far_end.packet_open && u_far_end.row_index >= 20 + 60 * round) && waited < 4000) begin
        @(posedge core_clk);
        waited++;
      end
      progress($sformatf("%s: far end disabled in row %0d of packet %0d", when,
                         u_far_end.row_index, u_far_end.packets_started));
      u_far_end.enable = 1'b0;
      u_far_end.traffic = 1'b0;
      wait_link(1'b0, 300, when);
      cycles(300);
      expect_status(when, STATE_POLLING, 1'b0);
      expect_retrains(when, 1);
      u_far_end.enable = 1'b1;
      wait_link(1'b1, 4000, when);
      expect_retrains(when, 0);
    end
    traffic(1'b1);
    cycles(600);
    drain("disable");
    any_errors(errors);
    check_counters("disable", errors, 0, 0, 0, 0);
  endtask

  // Train six times with far-end packets sent back to back from the far end's link-up
  task automatic run_bring_up();
    int errors [LANES];
    longint rows;
    configure_lanes(0, 100, 16);
    u_far_end.skip_interval = random.range(600, 1024);
    u_far_end.length_min = 4;
    u_far_end.length_max = 20;
    lane_summary();
    progress($sformatf("bring-up: far-end SKIP interval %0d", u_far_end.skip_interval));
    u_ll_rx.keep_droppable = 1'b1;
    u_far_end.traffic = 1'b1;
    power_up();
    for (int round = 0; round <= 6; round++) begin
      string when = $sformatf("bring-up %0d", round);
      longint design_up;
      if (round > 0) begin
        u_ll_rx.disturb_until_down();
        write_register(ADDRESS_CONTROL, 32'h3);
        wait_link(1'b0, 20, when);
      end
      rows = u_ll_rx.rows_seen;
      wait_link(1'b1, 4000, when);
      design_up = core_cycle;
      cycles(400);
      progress($sformatf("%s: far end up in cycle %0d, design in cycle %0d, %0d far-end rows checked on ll_rx",
                         when, u_far_end.link_up_cycle, design_up, u_ll_rx.rows_seen - rows));
      if (u_ll_rx.rows_seen == rows)
        fail($sformatf("%s: no far-end row came out", when));
      expect_retrains(when, round > 0 ? 1 : 0);
    end
    drain("bring-up");
    u_ll_rx.keep_droppable = 1'b0;
    any_errors(errors);
    check_counters("bring-up", errors, 0, 0, 0, 0);
  endtask

  // SKIP_INTERVAL above the bound, and the compensation at the longest interval
  task automatic run_skip_bound();
    int errors [LANES];
    longint start;
    longint sets;
    longint rows;
    int early;
    int falls;
    int far_sets = 4;
    int marker_base;
    int markers;
    int highest = -1;
    configure_lanes(0, 100, 8);
    u_far_end.skip_interval = 1024;
    u_far_end.length_max = 100;
    lane_summary();
    power_up();
    wait_link(1'b1, 4000, "skip bound");
    settle_counters("skip bound");
    traffic(1'b1);

    // The design's SKIP sets must stay within 4,096 + 2 cycles of each other
    write_register(ADDRESS_SKIP_INTERVAL, 32'hFFFF);
    // The first set after the write keeps the old distance
    start = core_cycle;
    sets = u_line_rx.skip_sets;
    while (u_line_rx.skip_sets < sets + 3 && core_cycle - start < 2 * 4098 + 1100) begin
      longint seen = u_line_rx.skip_sets;
      @(posedge core_clk);
      if (u_line_rx.skip_sets != seen && u_line_rx.skip_sets > sets + 1)
        progress($sformatf("skip bound: SKIP sets %0d cycles apart with SKIP_INTERVAL 0xFFFF",
                           u_line_rx.skip_gap));
    end
    if (u_line_rx.skip_sets < sets + 3)
      fail($sformatf("skip bound: %0d SKIP sets in the %0d cycles after SKIP_INTERVAL was written with 0xFFFF",
                     u_line_rx.skip_sets - sets, core_cycle - start));
    write_register(ADDRESS_SKIP_INTERVAL, 32'd1024);
    cycles(1100);
    drain("skip bound");
    no_errors(errors);
    check_counters("skip bound", errors, 0, 0, 0, 0);

    // Train again with one lane 96 words ahead and every lane clock 200 ppm fast
    early = random.range(0, LANES - 1);
    for (int lane = 0; lane < LANES; lane++) begin
      rx_ppm[lane] = 200.0;
      u_far_end.skew[lane] = LARGEST_SKEW - random.range(0, 8);
    end
    u_far_end.skew[early] = 0;
    u_far_end.skew[(early + 1 + random.range(0, LANES - 2)) % LANES] = LARGEST_SKEW;
    lane_summary();
    power_up();
    wait_link(1'b1, 4000, "fast at the bound");
    settle_counters("fast at the bound");

    // The far end takes 0xFFFF as 4,096 too, which leaves 0.82 words a set for the drop. No
    // fill may pass the high mark by more than a word and the largest skew, or fall more than a
    // word below the low mark.
    u_far_end.skip_interval = 32'hFFFF;
    traffic(1'b1);
    clear_fills();
    fill_period = 8;
    fill_floor = FIFO_LOW_MARK - 1;
    fill_ceiling = FIFO_HIGH_MARK + 1 + LARGEST_SKEW;
    fill_sampling = 1'b1;
    falls = link_falls;
    rows = u_ll_rx.rows_seen;
    marker_base = u_far_end.markers_sent[early];
    markers = marker_base;
    start = core_cycle;
    while (markers - marker_base < far_sets &&
           core_cycle - start < longint'(far_sets + 1) * 4200) begin
      @(posedge core_clk);
      if (u_far_end.markers_sent[early] != markers) begin
        markers = u_far_end.markers_sent[early];
        progress($sformatf("fast at the bound: %0d sets in %0d cycles, %0d far-end rows checked on ll_rx, fills%s",
                           markers - marker_base, core_cycle - start, u_ll_rx.rows_seen - rows,
                           fill_summary()));
      end
    end
    fill_sampling = 1'b0;
    fill_floor = 0;
    fill_ceiling = 255;
    if (markers - marker_base < far_sets)
      fail($sformatf("fast at the bound: far end sent %0d sets in %0d cycles",
                     markers - marker_base, core_cycle - start));
    if (link_falls != falls || !ll_link_up)
      fail($sformatf("fast at the bound: ll_link_up fell %0d times", link_falls - falls));
    if (u_ll_rx.rows_seen == rows)
      fail("fast at the bound: no far-end row came out on ll_rx");

    // Check that the drop had work to do
    for (int lane = 0; lane < LANES; lane++)
      highest = fill_high[lane] > highest ? fill_high[lane] : highest;
    if (highest <= FIFO_HIGH_MARK)
      fail($sformatf("fast at the bound: highest fill %0d, so no drop was needed", highest));
    drain("fast at the bound");
    check_counters("fast at the bound", errors, 0, 0, 0, 0);
  endtask

  // Turn one SKIP word of a set into a MARKER on one lane, nine times
  task automatic run_marker_skip();
    int errors [LANES];
    int lane;
    int position;
    int waited;
    configure_lanes(0, 100, 20);
    u_far_end.skip_interval = random.range(256, 1024);
    u_far_end.length_max = 100;
    u_ll_tx.length_max = 100;
    lane_summary();
    progress($sformatf("marker skip: far-end SKIP interval %0d", u_far_end.skip_interval));
    power_up();
    wait_link(1'b1, 4000, "marker skip");
    settle_counters("marker skip");
    traffic(1'b1);
    cycles(300);

    // Start each fault just after a set on every lane, where the last round's watch ended
    wait_sets_linked(1, "marker skip");
    for (int i = 0; i < 9; i++) begin
      lane = random.range(0, LANES - 1);
      position = i % 3;
      u_far_end.fault_skip_marker[lane] = position + 1;
      waited = 0;
      while (u_far_end.fault_skip_marker[lane] != 0 && waited < 2 * u_far_end.skip_interval + 200) begin
        @(posedge core_clk);
        waited++;
      end
      wait_sets_linked(2, $sformatf("MRK in SKIP word %0d on lane %0d", position, lane));
    end
    drain("marker skip");
    no_errors(errors);
    check_counters("marker skip", errors, 0, 0, 0, 0);
  endtask

  // Damage SKIP word 0 of every second set on one lane, with the far end fast and one lane early
  task automatic run_damaged_skip();
    int errors [LANES];
    int early = random.range(0, LANES - 1);
    int damaged = random.range(0, LANES - 1);
    int drops;
    int delays [5];
    int falls;
    configure_lanes(1000, 0, 0);
    for (int lane = 0; lane < LANES; lane++)
      u_far_end.skew[lane] = lane == early ? 0 : random.range(85, 95);
    u_far_end.skip_interval = 256;
    u_far_end.length_max = 200;
    u_ll_tx.length_max = 200;
    lane_summary();
    power_up();
    write_register(ADDRESS_SKIP_INTERVAL, 32'd256);
    wait_link(1'b1, 4000, "damaged SKIP");
    settle_counters("damaged SKIP");
    traffic(1'b1);
    cycles(500);
    write_register(ADDRESS_RETRAINS, 32'h0);
    write_register(ADDRESS_DESKEW_ERRORS, 32'h0);
    for (int i = 0; i < LANES; i++)
      write_register(ADDRESS_ERRORS_0 + 12'(i), 32'h0);
    falls = link_falls;
    watch_words.delete();
    watch_delays.delete();
    u_far_end.fault_first_skip[damaged] = 1'b1;
    progress($sformatf("damaged SKIP: code errors in SKIP word 0 of every second set on lane %0d",
                       damaged));
    for (int i = 0; i < 3; i++) begin
      cycles(5000);
      progress($sformatf("damaged SKIP: %0d sets damaged", u_far_end.first_skip_damaged[damaged]));
    end
    u_far_end.fault_first_skip[damaged] = 1'b0;
    cycles(600);
    if (link_falls != falls || !ll_link_up)
      fail($sformatf("damaged SKIP: ll_link_up fell %0d times", link_falls - falls));

    // Each damaged word pops with its error flag, because a drop skips the third SKIP word
    no_errors(errors);
    errors[damaged] = u_far_end.first_skip_damaged[damaged];
    drain("damaged SKIP");
    check_counters("damaged SKIP", errors, 0, 0, 0, 0);

    // Report the output delay across the damaged sets, -1 for a drop
    foreach (watch_delays[i])
      if (watch_delays[i] >= -2 && watch_delays[i] <= 2)
        delays[watch_delays[i] + 2]++;
    progress($sformatf("coverage: output delay across %0d damaged sets: -2: %0d, -1: %0d, 0: %0d, 1: %0d, 2: %0d",
                       watch_delays.size(), delays[0], delays[1], delays[2], delays[3], delays[4]));
    if (delays[1] == 0)
      fail("damaged SKIP: no drop took place at a damaged set");
  endtask

  // Damage one SKIP word of one lane's set at a time, by a code error in one character or by
  // sending it a character late. With drops, one lane leads by 85 to 95 words and the far end
  // is fast by a compressed offset, so that a drop is due at most sets.
  task automatic run_skip_errors(input bit drops);
    string name = drops ? "SKIP errors with drops" : "SKIP errors";
    int errors [LANES];
    int early = random.range(0, LANES - 1);
    int lane;
    int position;
    int character;
    int waited;
    int fill;
    logic [31:0] value;
    int delays [5];
    longint start;
    string when;

    // Character hit by the code error in each round, -1 for a slip. With drops, the third SKIP
    // word is only slipped, because a dropped word never pops and so counts no error.
    int plan [2][9] = '{'{0, 1, 0, 2, 3, 4, 5, 6, -1}, '{0, 0, -1, -1, -1, -1, 6, 3, -1}};

    if (drops) begin
      configure_lanes(3000, 0, 0);
      for (int n = 0; n < LANES; n++)
        u_far_end.skew[n] = n == early ? 0 : random.range(85, 95);
      u_far_end.skip_interval = 256;
    end else begin
      configure_lanes(0, 100, 20);
      u_far_end.skip_interval = random.range(256, 512);
    end
    u_far_end.length_max = 100;
    u_ll_tx.length_max = 100;
    lane_summary();
    progress($sformatf("%s: far-end SKIP interval %0d", name, u_far_end.skip_interval));
    power_up();
    write_register(ADDRESS_SKIP_INTERVAL, 32'd256);
    wait_link(1'b1, 4000, name);
    settle_counters(name);
    traffic(1'b1);
    cycles(300);

    // Let the early lane's fill climb to the high mark
    if (drops) begin
      start = core_cycle;
      do begin
        read_register(early < 4 ? ADDRESS_FILL_0 : ADDRESS_FILL_1, value);
        fill = int'(value[8 * (early % 4) +: 8]);
        cycles(32);
      end while (fill < FIFO_HIGH_MARK - 4 && core_cycle - start < 6000);
      progress($sformatf("%s: lane %0d leads, fill %0d after %0d cycles", name, early, fill,
                         core_cycle - start));
    end
    write_register(ADDRESS_RETRAINS, 32'h0);
    write_register(ADDRESS_DESKEW_ERRORS, 32'h0);
    for (int n = 0; n < LANES; n++)
      write_register(ADDRESS_ERRORS_0 + 12'(n), 32'h0);
    watch_words.delete();
    watch_delays.delete();

    // Start each fault just after a set on every lane
    wait_sets_linked(1, name);
    for (int round = 0; round < 9; round++) begin
      lane = random.range(0, LANES - 1);
      position = round % 3;
      character = plan[drops][round];
      if (character < 0) begin
        u_far_end.fault_skip_slip[lane] = position + 1;
        when = $sformatf("%s: SKIP word %0d on lane %0d a character late", name, position, lane);
      end else begin
        u_far_end.fault_skip_character[lane] = character;
        u_far_end.fault_skip_error[lane] = position + 1;
        when = $sformatf("%s: code error in character %0d of SKIP word %0d on lane %0d", name,
                         character, position, lane);
      end
      waited = 0;
      while (u_far_end.fault_skip_error[lane] + u_far_end.fault_skip_slip[lane] != 0 &&
             waited < 2 * u_far_end.skip_interval + 200) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 2 * u_far_end.skip_interval + 200)
        fail($sformatf("%s: the far end sent no SKIP set", when));
      wait_sets_linked(2, when);

      // Count the code error on its own lane and nothing else
      no_errors(errors);
      errors[lane] = character < 0 ? 0 : 1;
      check_counters(when, errors, 0, 0, 0, 0);
      if (!ll_link_up)
        wait_link(1'b1, 4000, when);
    end
    drain(name);
    no_errors(errors);
    check_counters(name, errors, 0, 0, 0, 0);

    // Report the output delay across the damaged sets, -1 for a drop
    foreach (watch_delays[i])
      if (watch_delays[i] >= -2 && watch_delays[i] <= 2)
        delays[watch_delays[i] + 2]++;
    progress($sformatf("coverage: %s, output delay across %0d damaged sets: -2: %0d, -1: %0d, 0: %0d, 1: %0d, 2: %0d",
                       name, watch_delays.size(), delays[0], delays[1], delays[2], delays[3],
                       delays[4]));
    if (drops && delays[1] == 0)
      fail($sformatf("%s: no drop took place at a damaged set", name));
  endtask

  // Retrain at a different moment each round while bad packets of two and three rows come in
  // back to back, and compare BAD_PACKETS with the bad packet ends on ll_rx
  task automatic run_bad_packets();
    int value;
    longint ends;
    int row_six;
    configure_lanes(0, 100, 12);
    u_far_end.skip_interval = 300;
    u_far_end.length_min = 2;
    u_far_end.length_max = 3;
    u_far_end.bad_percent = 100;
    for (int row = 0; row < CHARS; row++)
      last_cycle_ends[row] = 0;
    lane_summary();
    u_far_end.traffic = 1'b1;
    power_up();
    for (int round = 0; round < 10; round++) begin
      string when = $sformatf("bad packets %0d", round);
      write_register(ADDRESS_BAD_PACKETS, 32'h0);
      ends = rx_ends;
      row_six = last_cycle_ends[CHARS - 1];
      wait_link(1'b1, 4000, when);
      cycles(random.range(50, 400));
      u_ll_rx.disturb_until_down();
      write_register(ADDRESS_CONTROL, 32'h3);
      wait_link(1'b0, 20, when);
      cycles(20);
      read_counter(ADDRESS_BAD_PACKETS, value);
      if (value != int'(rx_ends - ends))
        fail($sformatf("%s: BAD_PACKETS is %0d, %0d bad packets ended on ll_rx%s", when, value,
                       rx_ends - ends,
                       choose(last_cycle_ends[CHARS - 1] != row_six,
                              ", one in row 6 in the last cycle of ll_link_up", "")));
      else
        progress($sformatf("%s: BAD_PACKETS %0d%s", when, value,
                           choose(last_cycle_ends[CHARS - 1] != row_six,
                                  ", one ended in row 6 in the last cycle of ll_link_up", "")));
    end
    progress($sformatf("coverage: packet ends in the last cycle of ll_link_up by row: %0d %0d %0d %0d %0d %0d %0d",
                       last_cycle_ends[0], last_cycle_ends[1], last_cycle_ends[2],
                       last_cycle_ends[3], last_cycle_ends[4], last_cycle_ends[5],
                       last_cycle_ends[6]));
    if (last_cycle_ends[CHARS - 1] == 0)
      fail("bad packets: no packet ended in row 6 in the last cycle of ll_link_up");
    wait_link(1'b1, 4000, "bad packets");
    write_register(ADDRESS_RETRAINS, 32'h0);
    drain("bad packets");
  endtask

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("error_limit=%d", error_limit));

    // A lower POLLING minimum lets the far end train with a design from before the 512-set rule
    if ($value$plusargs("far_polling_sets=%d", u_far_end.polling_sets))
      progress($sformatf("far end: POLLING minimum of %0d TS1 sets", u_far_end.polling_sets));
    random = new(64'(seed));
    u_far_end.random = new(64'(seed) + 64'd17);
    u_ll_tx.random = new(64'(seed) + 64'd29);
    build_code_tables();
    for (int k = 0; k < 5; k++)
      scan_in[k] = 8'h00;

    case (test)
      "workload": begin
        watchdog_cycles = 20000;
        run_workload();
      end
      "short": run_short();
      "gaps": run_gaps();
      "compensation_fast": begin
        run_compensation(1'b1);
        begin_phase("skip bound", 60000);
        run_skip_bound();
      end
      "compensation_slow": run_compensation(1'b0);
      "training": begin
        run_training();
        begin_phase("late partner", 60000);
        run_late_partner();
        begin_phase("disable in a packet", 60000);
        run_disable_packet();
        begin_phase("bring-up", 60000);
        run_bring_up();
      end
      "errors": begin
        run_errors();
        begin_phase("damaged SKIP", 60000);
        run_damaged_skip();
        begin_phase("marker skip", 60000);
        run_marker_skip();
        begin_phase("SKIP errors", 60000);
        run_skip_errors(1'b0);
        begin_phase("SKIP errors with drops", 60000);
        run_skip_errors(1'b1);
      end
      "resets": run_resets();
      "shift": run_shift();
      "registers": run_registers();
      "lanes": run_lanes();
      "receive": begin
        run_receive();
        begin_phase("bad packets", 40000);
        run_bad_packets();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
