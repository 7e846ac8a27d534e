# The top's preparation for the ECO stage's repair, on the extracted wires

# Estimate the nets that the repair changes from their placement
# With the extracted wires alone the repair has no estimate for a new or
# changed net (EST-0027): on T9 every rebuffering failed (RSZ-0075), setup
# repair could only resize and swap pins, and it ended at -0.611 ns. With
# placement estimates for the changed nets, the same repair on T9's routed
# database reached +0.101 ns (in a session of its own, before rerouting).
# Nets left unchanged keep their extracted wires.
::est::set_parasitics_src placement

# Balance the clock trunks on the extracted wires
source [file join [file dirname [info script]] clock_rebalance.tcl]
