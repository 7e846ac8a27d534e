# Hand-off abstract and netlists

source [file join [file dirname [info script]] .. common flow.tcl]

set handoff $::env(HANDOFF_DIR)
read_db $results/6_final.odb

proc written {path} {
  if {![file exists $path] || [file size $path] == 0} {
    puts "handoff: FAIL $path was not written"
    exit 1
  }
  puts "handoff: wrote $path"
}

# Write the abstract with every occupied layer blocked outside the pins
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
written $handoff/$design.lef

# Write the netlist without and with the supply connections
write_verilog $handoff/$design.v
written $handoff/$design.v
write_verilog -include_pwr_gnd $handoff/${design}_power.v
written $handoff/${design}_power.v
