# Detailed placement

source [file join [file dirname [info script]] common flow.tcl]

load_stage 4_2_scan.odb
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# Keep repair off the clock nets
# With ideal clocks, repair strung 35 buffers between the core clock mux and
# a clock gate, which cost 3.5 ns of insertion delay once the tree was built.
protect_clock_nets 1

# Repair setup, legalize, and repair once more without buffer removal
# The second round gained about 0.3 ns on the encoder and decoder paths.
# A level may repair to a margin of its own here (PLACE_SETUP_MARGIN, the top),
# and is otherwise repaired to SETUP_MARGIN. The partition's environment is
# left as it was: one more variable in it flipped the mirroring of one
# register in this stage and took its routed setup from +0.195 to -0.057 ns.
set place_setup_margin [expr {[info exists ::env(PLACE_SETUP_MARGIN)] ? \
  $::env(PLACE_SETUP_MARGIN) : $::env(SETUP_MARGIN)}]
set repair_options [list -setup -setup_margin $place_setup_margin -repair_tns 100 \
  -max_passes 50 -max_iterations 100]
estimate_parasitics -placement
repair_timing {*}$repair_options
detailed_placement
estimate_parasitics -placement
repair_timing {*}$repair_options -sequence "sizeup,swap,buffer,clone,split"
detailed_placement
optimize_mirroring
protect_clock_nets 0
check_placement -verbose
check_macros

global_connect
check_supply_pins
check_grid

estimate_parasitics -placement
report_stage 4_3_detail
save_stage 4_3_detail.odb
