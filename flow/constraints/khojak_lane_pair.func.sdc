# Two-lane partition, functional mode

# Select the functional clocks at every clock mux
set_case_analysis 0 [get_ports test_mode]
# Hold the scan muxes on their functional inputs, so that no chain step joins two clocks
set_case_analysis 0 [get_ports scan_en]

# Leave test_phase_clk undefined, because the top holds its phase ring while test_mode is low
set test_clock_stopped 1
source [file join [file dirname [info script]] khojak_lane_pair.sdc]
