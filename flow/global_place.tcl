# Global placement

source [file join [file dirname [info script]] common flow.tcl]
source [file join [file dirname [info script]] common pins.tcl]

load_stage 3_pdn.odb
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# Place the cells, then the pins by the cells, then the cells again
# Timing-driven mode stays off: at the top it stopped on an assertion in the
# timer (sta::RequiredCmp), as the kit notes warn.
global_placement -skip_io -density $::env(PLACE_DENSITY)
constrain_pins
place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL)
global_placement -density $::env(PLACE_DENSITY)

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
global_connect
check_supply_pins

report_stage 4_1_global
save_stage 4_1_global.odb
