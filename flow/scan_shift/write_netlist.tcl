# Netlist of a level for the scan shift test

source [file join [file dirname [info script]] .. common flow.tcl]

read_db $results/$::env(SCAN_NETLIST_STAGE)

# Apply a deliberate fault, when a test of the bench asks for one
if {[info exists ::env(SCAN_FAULT)] && $::env(SCAN_FAULT) ne ""} {
  puts "scan_shift: applying $::env(SCAN_FAULT)"
  source $::env(SCAN_FAULT)
}

write_verilog $::env(SCAN_NETLIST)
puts "scan_shift: wrote $::env(SCAN_NETLIST)"
