// Scan shift testbench

`timescale 1ns/10ps

module khojak_scan_tb;

`ifdef KHOJAK_PHY
  localparam int GROUPS = 5;
`else
  localparam int GROUPS = 1;
`endif
  localparam int CHAINS = 8 * GROUPS;
  localparam int MAX_CYCLES = 1024;
  localparam int OVERLAP = 64;
  localparam int MARGIN = 32;

  // Test clock and phase timing
  localparam real TEST_PERIOD = 10.0;
  localparam real PHASE_PERIOD = 50.0;
  localparam int LEAD_CYCLES = 6;

  logic test_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [GROUPS-1:0][7:0] scan_in = '0;
  wire [GROUPS-1:0][7:0] scan_out;

  integer seed;
  integer state;
  integer cycles;
  integer expected [CHAINS];
  logic [MAX_CYCLES-1:0] sent [CHAINS];
  logic [MAX_CYCLES-1:0] seen [CHAINS];
  logic [GROUPS-1:0] done = '0;

  always #(TEST_PERIOD / 2) test_clk = ~test_clk;

`ifdef KHOJAK_PHY
  khojak_phy dut (
    .core_clk(1'b0),
    .core_rst_n(1'b1),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .ll_tx_data('0),
    .ll_tx_start('0),
    .ll_tx_end('0),
    .ll_tx_pad('0),
    .ll_tx_valid(1'b0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .serdes_rx_data_0('0),
    .serdes_rx_data_1('0),
    .serdes_rx_data_2('0),
    .serdes_rx_data_3('0),
    .serdes_rx_data_4('0),
    .serdes_rx_data_5('0),
    .serdes_rx_data_6('0),
    .serdes_rx_data_7('0),
    .rx_clk_0(1'b0),
    .rx_clk_1(1'b0),
    .rx_clk_2(1'b0),
    .rx_clk_3(1'b0),
    .rx_clk_4(1'b0),
    .rx_clk_5(1'b0),
    .rx_clk_6(1'b0),
    .rx_clk_7(1'b0),
    .rx_rst_n_0(1'b1),
    .rx_rst_n_1(1'b1),
    .rx_rst_n_2(1'b1),
    .rx_rst_n_3(1'b1),
    .rx_rst_n_4(1'b1),
    .rx_rst_n_5(1'b1),
    .rx_rst_n_6(1'b1),
    .rx_rst_n_7(1'b1),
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
`else
  // Divide test_clk as the top's ring does, so that the phase is 10 ns high in 50 ns
  logic [4:0] ring = 5'b10000;
  wire test_phase_clk = ring[0];
  always @(posedge test_clk or negedge test_mode) begin
    if (!test_mode) begin
      ring <= 5'b10000;
    end else begin
      ring <= {ring[3:0], ring[4]};
    end
  end

  khojak_lane_pair dut (
    .core_clk(1'b0),
    .core_rst_n(1'b1),
    .rx_clk_0(1'b0),
    .rx_clk_1(1'b0),
    .rx_rst_n_0(1'b1),
    .rx_rst_n_1(1'b1),
    .test_phase_clk(test_phase_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[0]),
    .scan_out(scan_out[0]),
    .serdes_rx_data_0('0),
    .serdes_rx_data_1('0),
    .tx_type('0),
    .tx_data_0('0),
    .tx_data_1('0),
    .ctl_lane_pair('0),
    .ctl_release(1'b0),
    .ctl_drop(1'b0),
    .ctl_restart(1'b0)
  );
`endif

  // Name a chain by its scan input port
  function automatic string chain_name(input integer chain);
`ifdef KHOJAK_PHY
    return $sformatf("scan_in_%0d[%0d]", chain / 8, chain % 8);
`else
    return $sformatf("scan_in[%0d]", chain % 8);
`endif
  endfunction

  // Read the expected lengths and draw the patterns
  initial begin
    string lengths_file;
    integer file;
    integer longest;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "scan shift: no +lengths=FILE given");
    end
    file = $fopen(lengths_file, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open %s", lengths_file);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d", expected[chain]) != 1) begin
        $fatal(1, "scan shift: %s holds fewer than %0d lengths", lengths_file, CHAINS);
      end
      if (expected[chain] > longest) longest = expected[chain];
    end
    $fclose(file);

    cycles = longest + MARGIN + OVERLAP;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift: %0d shift cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
    end
    $display("scan shift: seed %0d, %0d chains, %0d shift cycles", seed, CHAINS, cycles);

    state = seed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = 'x;
      seen[chain] = 'x;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        sent[chain][cycle] = $random(state);
      end
    end
  end

  // Enter shift mode after the lead-in cycles of test_clk
  initial begin
    repeat (LEAD_CYCLES) @(posedge test_clk);
    @(negedge test_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
  end

  // Shift each group midway between the rising edges of its phase. Phase K
  // rises at the first test_clk edge after test_mode plus 10K ns, and the
  // shift starts one phase period later.
  for (genvar group = 0; group < GROUPS; group++) begin : g_shift
    initial begin
      @(posedge test_mode);
      #(TEST_PERIOD / 2 + PHASE_PERIOD / 2 + group * TEST_PERIOD);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          seen[8 * group + bit_index][cycle] = scan_out[group][bit_index];
          scan_in[group][bit_index] = sent[8 * group + bit_index][cycle];
        end
        if (group == 0 && cycle % 100 == 0) begin
          $display("scan shift: cycle %0d of %0d", cycle, cycles);
        end
        #(PHASE_PERIOD);
      end
      done[group] = 1'b1;
    end
  end

  // Find each chain's length as the one delay at which its output repeats its input
  initial begin
    integer passed;
    integer failed;
    integer measured;
    integer hits;
    integer unknown;
    logic same;
    string result;
    string length;

    wait (&done);
    passed = 0;
    failed = 0;
    $display("scan shift: %-18s %8s %8s %7s  %s", "chain", "measured", "expected", "unknown", "result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = -1;
      hits = 0;
      for (int delay = 0; delay <= cycles - OVERLAP; delay++) begin
        same = 1'b1;
        for (int cycle = delay; cycle < cycles && same; cycle++) begin
          if (seen[chain][cycle] !== sent[chain][cycle - delay]) same = 1'b0;
        end
        if (same) begin
          hits++;
          if (measured < 0) measured = delay;
        end
      end

      // Count unknown output bits in the checked window
      unknown = 0;
      for (int cycle = expected[chain]; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== 1'b0 && seen[chain][cycle] !== 1'b1) unknown++;
      end

      if (hits == 1 && measured == expected[chain] && unknown == 0) begin
        passed++;
        result = "PASS";
      end else begin
        failed++;
        result = "FAIL";
      end
      if (hits == 0) begin
        length = "none";
      end else if (hits > 1) begin
        length = "many";
      end else begin
        length = $sformatf("%0d", measured);
      end
      $display("scan shift: %-18s %8s %8d %7d  %s", chain_name(chain), length, expected[chain],
               unknown, result);
    end

    $display("scan shift: %0d chains passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "scan shift: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
