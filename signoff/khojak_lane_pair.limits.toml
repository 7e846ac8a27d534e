# Khojak-PHY two-lane partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 0.35

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# Shift phase of this partition
[[timing.clock]]
name = "test_phase_clk"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.21]

# Outline at RTL freeze: 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1390000
