// Receive FIFO pop probe

module khojak_tb_pop_probe
  import khojak_bench_pkg::*;
(
  input logic        clock,
  input logic        pop,
  input logic [63:0] head,
  input logic        skip,
  input logic        marker
);

  int lane = -1;

  // Take the lane from the instance path, u_lane_pair_K.u_rx_fifo_N
  initial begin
    string path = $sformatf("%m");
    int pair = -1;
    for (int i = 0; i + 12 < path.len(); i++)
      if (path.substr(i, i + 11) == "u_lane_pair_")
        pair = path.getc(i + 12) - "0";
    for (int i = 0; i + 10 < path.len(); i++)
      if (path.substr(i, i + 9) == "u_rx_fifo_" && pair >= 0)
        lane = 2 * pair + (path.getc(i + 10) - "0");
    if (lane < 0 || lane >= 8)
      fail($sformatf("pop probe: no lane in the instance path %s", path));
  end

  // Record the words that go on to the destriper
  always @(posedge clock)
    if (pop && !skip && !marker && lane >= 0)
      record_pop(lane, head[62:0]);

endmodule

bind khojak_rx_fifo khojak_tb_pop_probe u_pop_probe (
  .clock  (read_clock),
  .pop    (pop),
  .head   (queue_data_q[QUEUE_STAGES-1]),
  .skip   (queue_skip_q[QUEUE_STAGES-1]),
  .marker (queue_marker_q[QUEUE_STAGES-1])
);
