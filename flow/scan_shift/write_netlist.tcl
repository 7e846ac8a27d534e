# Netlist of a level for the scan shift test

source [file join [file dirname [info script]] .. common flow.tcl]

read_db $results/$::env(SCAN_NETLIST_STAGE)

# Apply a deliberate fault, when a test of the bench asks for one
if {[info exists ::env(SCAN_FAULT)] && $::env(SCAN_FAULT) ne ""} {
  puts "scan_shift: applying $::env(SCAN_FAULT)"
  source $::env(SCAN_FAULT)
}

# Rename cells that share a name with a net, since Verilog keeps both in one
# name space. The scan stitch names its lockup tie cells after their nets.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
    incr renamed
  }
}
puts "scan_shift: renamed $renamed cells named like a net"

write_verilog $::env(SCAN_NETLIST)
puts "scan_shift: wrote $::env(SCAN_NETLIST)"
