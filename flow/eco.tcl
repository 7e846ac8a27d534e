# Timing and electrical ECO on the routed database

source [file join [file dirname [info script]] common flow.tcl]

load_stage 5_3_detail_route.odb 1
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
set block [ord::get_db_block]

# Extract the routed wires
# Repair on global-route estimates left the long nets over the slew limit
# once extracted, so this round works from the extracted parasitics.
proc extract_routed {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco_extracted.spef
  write_spef $spef
  foreach corner $::flow_corners {
    read_spef -corner $corner $spef
  }
  file delete $spef
}
extract_routed
report_stage 5_4_eco_before

# Record every cell but the fill with its master and place, and every net
# with its pins and their places
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
# Reroute the nets at macro pins and ports as well
# Their routed wires reach the off-grid pins with diagonal jogs, which the
# router writes but can't read back (DRT-1010).
proc off_grid_pins {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set before {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# Repair slew, capacitance, setup and hold with the routed wires
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 50
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Legalize with only the new and resized cells free to move
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend fixed $inst
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# Unroute every net whose pins changed or moved
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]
      && ![off_grid_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "flow: [expr {[llength [$block getInsts]] - [dict size $before] + $removed}] cells added, $removed removed, $touched nets to reroute"
global_route -end_incremental -congestion_report_file $reports/5_4_congestion.rpt

# Route the changed nets and repair their antennas
set route_options [list -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_options -output_drc $reports/5_4_route_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $reports/5_4_antennas_$round.txt]} break
  puts "flow: antenna repair round $round"
  repair_antennas $::env(ANTENNA_CELL) -iterations 1
  detailed_placement
  detailed_route {*}$route_options -output_drc $reports/5_4_route_drc.rpt
}
check_antennas -report_file $reports/5_4_antennas.txt

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supply_pins

# Time the result on its own extracted wires
extract_routed
report_stage 5_4_eco
save_stage 5_4_eco.odb
