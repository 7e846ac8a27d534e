# Two-lane partition, functional mode

# Select the functional clocks at every clock mux
set_case_analysis 0 [get_ports test_mode]
# Hold the scan muxes on their functional inputs, so that no chain step joins two clocks
set_case_analysis 0 [get_ports scan_en]

# Leave test_phase_clk undefined, because the top holds its phase ring while test_mode is low
set test_clock_stopped 1
source [file join [file dirname [info script]] khojak_lane_pair.sdc]

# Scan lockup latches
# Each lockup latch passes the last flop of one clock domain to the scan
# input of the next, which scan_en never selects in this mode.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
  # Bound the chain steps from one functional domain to the next like a crossing
  set_max_delay $core_period -ignore_clock_latency -through $lockup_outputs
  # Drop their hold check, because the chains never shift in this mode
  set_false_path -hold -through $lockup_outputs
}
