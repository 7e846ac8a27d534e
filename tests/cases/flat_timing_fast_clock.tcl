# Flat timing case: core_clk at 2 ns, which no path of the design meets

create_clock -name core_clk -period 2.0 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
puts "flat_timing: core_clk set to 2.0 ns"
