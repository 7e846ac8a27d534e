# Clock trees

source [file join [file dirname [info script]] common flow.tcl]

load_stage 4_3_detail.odb
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# Build every tree under the kit's fanout limit of 8
# Leaf clusters stay at 8 sinks, because a larger cluster breaks the limit at
# the leaf buffer, and the root steps every 100 um to keep its slew sharp.
# The trees get no non-default rule, because repair_timing stops on one
# (ODB-0445).
set tree_options [list -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -apply_ndr none -repair_clock_nets]
estimate_parasitics -placement

# Build the level's own trunks where it has a script for them, which then
# builds the leaves with the same options
set trunk_script [file join [file dirname [info script]] $design clock_trunk.tcl]
set own_trunk [file exists $trunk_script]
if {$own_trunk} {
  source $trunk_script
} else {
  clock_tree_synthesis {*}$tree_options
}
detailed_placement

# Measure the port budgets from the built trees
read_constraints 1
estimate_parasitics -placement
report_clock_skew -digits 3 > $reports/5_1_clock_skew.txt
report_clock_latency -digits 3 > $reports/5_1_clock_latency.txt

# Repair setup, then hold at both corners, and legalize
# Own trunks are kept out of repair, because setup repair otherwise
# rebuffers and resizes inside the tree, which undid the top's balance.
if {$own_trunk} {
  protect_trunk 1
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 50
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
if {$own_trunk} {
  protect_trunk 0
}
check_placement -verbose

global_connect
check_supply_pins

estimate_parasitics -placement
report_stage 5_1_clock_tree
save_stage 5_1_clock_tree.odb
