# Flat timing across the levels

# Every mode at the slow and the fast corner, in sta, with each level's
# signed-off netlist and extracted parasitics. The top's slack from the
# sign-off command leaves out the paths inside the partitions and reads
# their timing models, so this run is the one that joins both levels.

set signoff_dir $::env(FLAT_SIGNOFF_DIR)
set top khojak_phy
set partition khojak_lane_pair
set partitions {u_lane_pair_0 u_lane_pair_1 u_lane_pair_2 u_lane_pair_3}
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

proc require {path} {
  if {![file exists $path]} { fail "$path is missing" }
  return $path
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set spef_corner [dict get $corners $corner]
set upper [string toupper $corner]
set work $::env(FLAT_WORK)
puts "flat_timing: $mode at the $corner corner"
set ::clock_tree_built 1
read_liberty [require $::env(STDCELL_LIB_$upper)]
read_liberty [require $::env(SRAM_LIB_$upper)]
read_verilog [require $signoff_dir/$partition/layout/final.v]
read_verilog [require $signoff_dir/$top/layout/final.v]
link_design $top

# Read the top's wires, then each partition's under its instance
read_spef [require $signoff_dir/$top/parasitics/$spef_corner.spef]
foreach instance $partitions {
  read_spef -path $instance [require $signoff_dir/$partition/parasitics/$spef_corner.spef]
}

read_sdc [require flow/constraints/$top.$mode.sdc]
set_propagated_clock [all_clocks]
if {[info exists ::env(FLAT_FAULT)] && $::env(FLAT_FAULT) ne ""} {
  puts "flat_timing: applying $::env(FLAT_FAULT)"
  source $::env(FLAT_FAULT)
}

# Fail on a driver that no parasitics reached
report_parasitic_annotation > $work/${mode}_${corner}_annotation.txt
set channel [open $work/${mode}_${corner}_annotation.txt]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "the annotation report of $mode $corner has no count"
}
if {$unannotated > 0} {
  fail "$unannotated drivers of $mode $corner have no parasitics"
}

# Report the worst paths and the worst slack of each side
report_checks -path_delay max -group_path_count 5 -digits 3 > $work/${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $work/${mode}_${corner}_hold.txt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set channel [open $work/${mode}_${corner}.slack w]
puts $channel [format "%-8s %-5s %10.3f %10.3f" $mode $corner $setup $hold]
close $channel
puts [format "flat_timing: %-8s %-5s setup %8.3f ns  hold %8.3f ns" $mode $corner $setup $hold]
