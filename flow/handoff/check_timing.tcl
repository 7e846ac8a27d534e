# Hand-off views read back in sta

set design $::env(DESIGN)
set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set partition khojak_lane_pair

proc fail {message} {
  puts "check_timing: FAIL $message"
  exit 1
}

proc require {path} {
  if {![file exists $path] || [file size $path] == 0} { fail "$path is missing or empty" }
  return $path
}

# Parse the level's own model of every corner
foreach corner {slow typ fast} {
  set library [read_liberty [require $handoff/${design}_$corner.lib]]
  if {$library eq ""} { fail "$handoff/${design}_$corner.lib did not parse" }
}
puts "check_timing: the three models of $design parse"

# Time the hand-off netlist in this mode at the slow corner
read_liberty [require $::env(STDCELL_LIB_SLOW)]
read_liberty [require $::env(SRAM_LIB_SLOW)]
if {$design ne $partition} {
  read_liberty [require $::env(HANDOFF_ROOT)/$partition/${partition}_slow.lib]
}
read_verilog [require $handoff/$design.v]
link_design $design
read_spef [require $handoff/${design}_slow.spef]
read_sdc [require $handoff/$design.$mode.sdc]

report_parasitic_annotation > $handoff/check_${mode}_annotation.txt
report_checks -path_delay min_max -digits 3 > $handoff/check_${mode}_paths.txt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {abs($setup) > 1e6 || abs($hold) > 1e6} { fail "$mode has no timed path" }
puts [format "check_timing: %s %s read back, worst setup %.3f ns, hold %.3f ns at slow" $design $mode $setup $hold]
