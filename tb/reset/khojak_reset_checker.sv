// Reset output checker

module khojak_reset_checker #(
  parameter        NAMES = "",
  parameter int    OUTPUTS = 1,
  parameter int    CHECK_FROM = 4
) (
  input logic               clock,
  input logic               asserted,
  input logic               released,
  input logic [OUTPUTS-1:0] unknown
);

  // Cycle 1 is the first sampled edge after the reset pins rise, cycles 0 and below are in reset
  string names [OUTPUTS];
  int    edges = 0;
  int    release_edge = -1;
  int    last_unknown [OUTPUTS];

  // Split the name list
  initial begin
    string all;
    int    start;
    int    count;
    all = NAMES;
    start = 0;
    count = 0;
    for (int index = 0; index <= all.len(); index++) begin
      if (index == all.len() || all[index] == " ") begin
        if (index > start) begin
          if (count < OUTPUTS) begin
            names[count] = all.substr(start, index - 1);
          end
          count++;
        end
        start = index + 1;
      end
    end
    if (count != OUTPUTS) begin
      $fatal(1, "reset sim: %0d names for %0d outputs", count, OUTPUTS);
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      last_unknown[index] = 0;
    end
  end

  // Sample every edge from the reset assertion on
  always @(posedge clock) begin
    if (asserted) begin
      edges++;
      if (released && release_edge < 0) begin
        release_edge = edges - 1;
      end
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown[index]) begin
          last_unknown[index] = edges;
        end
      end
    end
  end

  // Print one line per output and the totals
  task automatic report(output int failures);
    int known_from;
    int passed;
    failures = 0;
    passed = 0;
    if (release_edge < 0) begin
      $fatal(1, "reset sim: the resets were never released");
    end
    $display("reset sim: cycles %0d to 0 sampled in reset, 1 to %0d after the release, checked from cycle %0d",
             1 - release_edge, edges - release_edge, CHECK_FROM);
    for (int index = 0; index < OUTPUTS; index++) begin
      known_from = last_unknown[index] - release_edge + 1;
      if (last_unknown[index] == 0) begin
        $display("  %-18s known from cycle %0d", names[index], 1 - release_edge);
        passed++;
      end else if (last_unknown[index] == edges) begin
        $display("  %-18s UNKNOWN at the last cycle %0d", names[index], edges - release_edge);
        failures++;
      end else if (known_from > CHECK_FROM) begin
        $display("  %-18s UNKNOWN until cycle %0d", names[index], known_from - 1);
        failures++;
      end else begin
        $display("  %-18s known from cycle %0d", names[index], known_from);
        passed++;
      end
    end
    $display("reset sim: %0d outputs known, %0d unknown", passed, failures);
  endtask

endmodule
