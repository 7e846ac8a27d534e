# Hand-off timing model and parasitics of one corner

source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] .. common parasitics.tcl]

set handoff $::env(HANDOFF_DIR)
set view_corner [string tolower $corner]
read_db $results/6_final.odb

# Fail on a file that a command did not write, because write_spef only logs it
proc written {path} {
  if {![file exists $path] || [file size $path] == 0} {
    puts "handoff: FAIL $path was not written"
    exit 1
  }
  puts "handoff: wrote $path"
}

# Time all modes at once without port drivers, as the partition's views for the top do
# The top's constraints set a driving cell on every input unconditionally,
# and write_timing_model would count that driver into every input arc, so
# the command is turned into a no-op while they are read.
set ::timing_model_view 1
set ::clock_tree_built 1
set ::flow_merged_modes 1
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_routing_rc

# Extract the routed wires by the kit's rules, scaled for the corner
read_routed_parasitics {} $results/handoff_$view_corner.spef

# Write the model first, because the stamp takes the date of the model and
# the parasitics must not be older than the stamp
write_timing_model -library_name ${design}_$view_corner -cell_name $design $handoff/${design}_$view_corner.lib
written $handoff/${design}_$view_corner.lib
file rename -force $results/handoff_$view_corner.spef $handoff/${design}_$view_corner.spef
written $handoff/${design}_$view_corner.spef
