# Hand-off constraints of one mode

source [file join [file dirname [info script]] .. common flow.tcl]

set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
read_db $results/6_final.odb

# Measure the port budgets from the routed clock trees with their extracted wires
read_spef $handoff/${design}_slow.spef
set ::clock_tree_built 1
read_sdc flow/constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]

# Write the mode's constraints as one file, with the reference pins resolved
set sdc $handoff/$design.$mode.sdc
write_sdc -no_timestamp -digits 4 $sdc
if {![file exists $sdc] || [file size $sdc] == 0} {
  puts "handoff: FAIL $sdc was not written"
  exit 1
}
puts "handoff: wrote $sdc with [llength [all_clocks]] clocks"
