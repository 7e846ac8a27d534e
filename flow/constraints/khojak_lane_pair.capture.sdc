# Two-lane partition, scan capture mode

# Select test_phase_clk at every clock mux
set_case_analysis 1 [get_ports test_mode]
# Capture through the functional logic
set_case_analysis 0 [get_ports scan_en]

# Leave core_clk and the lane clocks undefined, because the tester stops them
set functional_clocks_stopped 1
source [file join [file dirname [info script]] khojak_lane_pair.sdc]
