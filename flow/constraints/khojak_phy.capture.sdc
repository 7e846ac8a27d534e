# Khojak-PHY top level, scan capture mode

# Select the test phases at every clock mux
set_case_analysis 1 [get_ports test_mode]
# Capture through the functional logic
set_case_analysis 0 [get_ports scan_en]

# Leave core_clk and the lane clocks undefined, because the tester stops them
set functional_clocks_stopped 1
source [file join [file dirname [info script]] khojak_phy.sdc]

# Functional clock ports
# Hold core_clk and the lane clocks low, as the tester does in this mode
set_case_analysis 0 [get_ports {core_clk rx_clk_*}]

# Test phases and port budgets
create_test_phases
time_scan_ports
time_ports_in_test_modes
