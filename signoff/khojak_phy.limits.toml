# Khojak-PHY top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.25

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "rx_clk_*"
modes = ["func"]
period_ns = 6.999
uncertainty_ns = [0.05, 0.21]

# Test clocks
[[timing.clock]]
name = "test_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "test_phase_*"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.21]

# Link layer
[[timing.port]]
name = "ll_*"
modes = ["func"]
input_ns = [0.0, 3.15]
output_ns = [0.0, 3.15]

# SerDes
[[timing.port]]
name = "serdes_tx_*"
modes = ["func"]
output_ns = [0.0, 2.8]

[[timing.port]]
name = "serdes_rx_*"
modes = ["func"]
input_ns = [0.0, 2.45]

# Register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Throughput and transmit latency from the workload run. The receive latency
# counts from a FIFO read inside the partitions, where the sign-off bench may
# not look, so the project's own receive latency measurement holds it.
[[goal]]
figure = "bench_tx_bytes_per_cycle"
min = 56

[[goal]]
figure = "bench_rx_bytes_per_cycle"
min = 56

[[goal]]
figure = "bench_tx_latency_cycles"
max = 8

[[goal]]
figure = "bench_tx_lane_skew_cycles"
max = 0

# Outline at RTL freeze: four partitions in one column, west strip
[[goal]]
figure = "die_area_um2"
max = 7330000
