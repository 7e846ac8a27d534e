# Deliberate test fault for the ECO route check: route the whole block again
#
# Reads DIR/5_4_eco_routed.odb (RESULTS_DIR), takes up every signal wire,
# routes the block again as the ECO stage of 4286729 did, and writes
# $FAULT_ODB, which make eco-wires must fail.

read_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}
global_route
detailed_route -droute_end_iter 10
write_db $::env(FAULT_ODB)
