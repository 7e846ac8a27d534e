# Khojak-PHY top level, functional mode

# Select the functional clocks at every clock mux
set_case_analysis 0 [get_ports test_mode]
# Hold the scan muxes on their functional inputs, so that no chain step joins two clocks
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] khojak_phy.sdc]

# Test phases
# The phase ring is held with test_mode low, phase 4 set and the others
# clear, so the partitions' test_phase_clk pins stand still in this mode.
foreach phase {0 1 2 3} {
  # Hold phase K low like the ring flop behind it
  set_case_analysis 0 [get_pins u_test_clocks.u_phase_buffer_$phase/X]
}
# Hold phase 4 high like the ring flop behind it
set_case_analysis 1 [get_pins u_test_clocks.u_phase_buffer_4/X]

# Port budgets
time_ports_in_functional_mode

# Scan ports
# No test phase exists in this mode, so the chain ends have no clock.
# Bound the chain inputs to one core cycle like the resets
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in_*]
# Bound the chain outputs to one core cycle like the resets
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out_*]
