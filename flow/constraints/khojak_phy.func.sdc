# Khojak-PHY top level, functional mode

# Select the functional clocks at every clock mux
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] khojak_phy.sdc]
