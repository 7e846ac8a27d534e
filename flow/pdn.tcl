# Power grid

source [file join [file dirname [info script]] common flow.tcl]

read_db $results/2_floorplan.odb
global_connect

set_voltage_domain -name Core -power VDD -ground VSS
set rail_width $::env(PDN_RAIL_WIDTH)

# Build the level's own grid
source [file join [file dirname [info script]] $design pdn_grid.tcl]

global_connect
check_supply_pins
check_grid
check_macros

save_stage 3_pdn.odb
