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

# The partitions' own exceptions, under each instance
# The top's constraints see each partition as a block, so they hold none of
# the exceptions inside it. The functional mode adds those of the
# partition's constraints (its crossings and its scan lockup latches), with
# the partition's lanes 0 and 1 on the top's rx_clk_2K and rx_clk_2K+1. The
# test modes stop the functional clocks and the partition adds none there.
set core_period 7.0
set lane_period 6.999
proc require_pins {pattern} {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} { fail "no pin matches $pattern" }
  return $pins
}
if {$mode eq "func"} {
  set exceptions 0
  foreach instance $partitions {
    set index [string index $instance end]
    foreach lane {0 1} {
      set clock rx_clk_[expr {2 * $index + $lane}]
      set fifo $instance/u_rx_fifo_$lane
      set core_stages [concat \
        [require_pins $fifo.u_write_pointer_synchronizer.first_stage*/D] \
        [require_pins $fifo.u_lock_synchronizer.first_stage*/D] \
        [require_pins $fifo.u_overflow_synchronizer.first_stage*/D]]
      set lane_stages [require_pins $fifo.u_read_pointer_synchronizer.first_stage*/D]
      set_max_delay $core_period -ignore_clock_latency -from [get_clocks $clock] -to $core_stages
      set_false_path -hold -from [get_clocks $clock] -to $core_stages
      set_max_delay $lane_period -ignore_clock_latency -from [get_clocks core_clk] -to $lane_stages
      set_false_path -hold -from [get_clocks core_clk] -to $lane_stages
      incr exceptions 4
    }
    set lockup_outputs [require_pins $instance/scan_lockup_*/Q]
    set_max_delay $core_period -ignore_clock_latency -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
    incr exceptions 2
  }
  puts "flat_timing: $exceptions exceptions from the partitions' constraints"
}
if {[info exists ::env(FLAT_FAULT)] && $::env(FLAT_FAULT) ne ""} {
  puts "flat_timing: applying $::env(FLAT_FAULT)"
  source $::env(FLAT_FAULT)
}

# Fail on a driver that no parasitics reached
# A driver whose net reaches no other pin (an unused memory output, a
# dangling gate output, an unread input port) has no wire to annotate and is
# counted apart.
report_parasitic_annotation -report_unannotated > $work/${mode}_${corner}_annotation.txt
set channel [open $work/${mode}_${corner}_annotation.txt]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "the annotation report of $mode $corner has no count"
}
set names {}
set reading 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} { set reading 1; continue }
  if {[regexp {^Found} $line]} { set reading 0; continue }
  if {$reading && [string trim $line] ne ""} { lappend names [string trim $line] }
}
if {[llength $names] != $unannotated} {
  fail "the annotation report of $mode $corner lists [llength $names] of its $unannotated unannotated drivers"
}
set dangling 0
set missing {}
foreach name $names {
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  set others 0
  if {$net ne "" && $net ne "NULL"} {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_full_name $pin] ne $name} { incr others }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_full_name $port] ne $name} { incr others }
    }
  }
  if {$others > 0} { lappend missing $name } else { incr dangling }
}
puts "flat_timing: $dangling unannotated drivers reach no other pin"
if {[llength $missing] > 0} {
  fail "[llength $missing] drivers of $mode $corner have no parasitics, such as [lrange $missing 0 4]"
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

# Worst slack of every phase step across the partition edges
# In the test modes partition K runs on test_phase_K and the top on
# test_phase_4, so every path from one phase to another crosses a partition
# edge. On one phase K, only the paths from and to the top's ports of phase
# K cross it, through partition K's scan and SerDes pins.
# Read the worst path at once, because the next query frees it
proc worst_path {side arguments} {
  set paths [find_timing_paths {*}$arguments -path_delay $side]
  if {[llength $paths] == 0} { return {} }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
if {$mode ne "func"} {
  set channel [open $work/${mode}_${corner}_phase_steps.txt w]
  puts $channel "# launch capture check slack_ns startpoint endpoint"
  set steps 0
  foreach launch {0 1 2 3 4} {
    foreach capture {0 1 2 3 4} {
      set queries {}
      if {$launch != $capture} {
        lappend queries [list -from [get_clocks test_phase_$launch] -to [get_clocks test_phase_$capture]]
      } elseif {$launch < 4} {
        set lanes [list [expr {2 * $launch}] [expr {2 * $launch + 1}]]
        set inputs [get_ports [concat scan_in_$launch* [lmap lane $lanes { string cat serdes_rx_data_$lane* }]]]
        set outputs [get_ports [concat scan_out_$launch* [lmap lane $lanes { string cat serdes_tx_data_$lane* }]]]
        lappend queries [list -from $inputs -to [get_clocks test_phase_$capture]]
        lappend queries [list -from [get_clocks test_phase_$launch] -to $outputs]
      }
      foreach {side check} {max setup min hold} {
        set worst {}
        foreach query $queries {
          set path [worst_path $side $query]
          if {$path ne "" && ($worst eq "" || [lindex $path 0] < [lindex $worst 0])} {
            set worst $path
          }
        }
        if {$worst eq ""} continue
        puts $channel [format "test_phase_%d test_phase_%d %s %.3f %s %s" $launch $capture $check {*}$worst]
        incr steps
      }
    }
  }
  close $channel
  puts "flat_timing: $steps phase steps across the partition edges in $mode $corner"
}

# Settling time of scan_en
# The tester stops test_clk, changes scan_en and waits the settling time of
# the interface's integration notes before it starts test_clk again. In the
# shift mode, with its constant on scan_en lifted, the latest arrival from
# scan_en at any pin of either level is the time that it needs.
set settle_limit 50.0
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  report_checks -from [get_ports scan_en] -path_delay max -group_path_count 50 -endpoint_path_count 1 \
    -digits 3 > $work/${mode}_${corner}_scan_en.txt
  set channel [open $work/${mode}_${corner}_scan_en.txt]
  set settle -1.0
  foreach {line arrival} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+data arrival time} [read $channel]] {
    if {$arrival > $settle} { set settle $arrival }
  }
  close $channel
  if {$settle < 0} { fail "no path from scan_en in $mode $corner" }
  set channel [open $work/${mode}_${corner}.settle w]
  puts $channel [format "%.3f %.1f" $settle $settle_limit]
  close $channel
  puts [format "flat_timing: scan_en settles in %.3f ns at the %s corner, against %.1f ns" $settle $corner $settle_limit]
}
