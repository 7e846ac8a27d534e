# Partition views for the top

source [file join [file dirname [info script]] common flow.tcl]

read_db $results/4_3_detail.odb
set views $results/views
file mkdir $views

# Time the functional mode without port drivers, one corner a session
set ::timing_model_view 1
read_sdc [file join [file dirname $::env(SDC_FILE)] $design.func.sdc]
source $::env(RC_FILE)
estimate_parasitics -placement

set view_corner [string tolower $corner]
write_timing_model -library_name ${design}_$view_corner -cell_name $design $views/${design}_$view_corner.lib
puts "flow: wrote $views/${design}_$view_corner.lib"

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "flow: wrote $views/$design.lef"
}
