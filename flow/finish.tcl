# Final database and netlist

source [file join [file dirname [info script]] common flow.tcl]

read_db $results/5_4_eco.odb
global_connect
check_supply_pins
check_grid

# Write the database, the DEF that the GDS is streamed from, and the netlists
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_verilog -include_pwr_gnd $results/6_final_power.v
puts "flow: wrote $results/6_final.odb"
