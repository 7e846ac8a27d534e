# Detailed routing

source [file join [file dirname [info script]] common flow.tcl]

load_stage 5_2_route.odb 1
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
set route_options [list -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]

detailed_route {*}$route_options -output_drc $reports/5_3_route_drc.rpt

# Repair what antenna violations the routed wires still have
# The fill cells leave no room for diodes, so they come out for each round.
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $reports/5_3_antennas_$round.txt]} break
  puts "flow: antenna repair round $round"
  remove_fillers
  # One iteration a round, as the repair asks on routed wires (GRT-0121).
  # Five took over 30 minutes a round at the top.
  repair_antennas $::env(ANTENNA_CELL) -iterations 1
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route {*}$route_options -output_drc $reports/5_3_route_drc.rpt
}
check_antennas -report_file $reports/5_3_antennas.txt
check_placement -verbose

# Time the routed wires without the extracted ones
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage 5_3_detail_route
save_stage 5_3_detail_route.odb
