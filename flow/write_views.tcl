# Partition views for the top

source [file join [file dirname [info script]] common flow.tcl]
source [file join [file dirname [info script]] common parasitics.tcl]

read_db $results/$::env(VIEW_STAGE)
set views $results/views
file mkdir $views

# Time all modes at once without port drivers, one corner a session
# The views then time every west and east pin against test_phase_clk as
# well as against core_clk and the lane clocks, and the top picks the
# clocks of each mode.
set ::timing_model_view 1
set ::clock_tree_built 1
set ::flow_merged_modes 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_rc

# Extract the routed wires by the kit's rules
read_routed_parasitics {}

set view_corner [string tolower $corner]
write_timing_model -library_name ${design}_$view_corner -cell_name $design $views/${design}_$view_corner.lib
puts "flow: wrote $views/${design}_$view_corner.lib"

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "flow: wrote $views/$design.lef"
}
