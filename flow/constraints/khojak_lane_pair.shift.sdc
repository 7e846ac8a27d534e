# Two-lane partition, scan shift mode

# Select test_phase_clk at every clock mux
set_case_analysis 1 [get_ports test_mode]
# Shift the chains
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] khojak_lane_pair.sdc]
