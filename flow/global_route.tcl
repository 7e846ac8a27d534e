# Global routing

source [file join [file dirname [info script]] common flow.tcl]

load_stage 5_1_clock_tree.odb 1
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# Reserve Metal2 and Metal3 capacity for pin access
# Crowding Metal2 slows detailed routing most, so the router keeps 65% of it
# and half of Metal3 free.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
source [file join [file dirname [info script]] common antennas.tcl]
place_block_antennas

global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $reports/5_2_congestion.rpt

# Repair slew and timing on the routed estimate
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage 5_2_route_before_repair
global_route -start_incremental
# Keep repair off the built trees, which setup repair otherwise rebuffers
protect_clock_nets 1
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 50
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
protect_clock_nets 0
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_2_congestion_repair.rpt

# Protect long nets from antenna charge
# A level with ANTENNA_ITERATIONS of 0 leaves the repair to the rounds after
# detailed routing, which reroute only the nets that get a diode.
set antenna_rounds [expr {[info exists ::env(ANTENNA_ITERATIONS)] ? $::env(ANTENNA_ITERATIONS) : 5}]
if {$antenna_rounds > 0} {
  repair_antennas $::env(ANTENNA_CELL) -iterations $antenna_rounds -ratio_margin 10
} else {
  puts "flow: antenna repair left to the rounds after detailed routing"
}
check_antennas -report_file $reports/5_2_antennas.txt
check_placement -verbose

# Fill the rows before detailed routing
# Decap cells are left out, because they break the first metal's spacing.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -global_routing
report_stage 5_2_route
write_guides $results/5_2_route.guide
save_stage 5_2_route.odb
