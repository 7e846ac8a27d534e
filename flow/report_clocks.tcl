# Clock skew and insertion delay of a routed level

source [file join [file dirname [info script]] common flow.tcl]
source [file join [file dirname [info script]] common parasitics.tcl]

read_db $results/$::env(CLOCK_STAGE)
if {[info exists ::env(CLOCK_FAULT)] && $::env(CLOCK_FAULT) ne ""} {
  puts "clocks: applying $::env(CLOCK_FAULT)"
  source $::env(CLOCK_FAULT)
}

# Measure the mode's clocks at the register clock pins, memories and partitions left out
set mode $::env(CLOCK_MODE)
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(SDC_FILE)] $design.$mode.sdc]
set_routing_rc
read_routed_parasitics {}
set_propagated_clock [all_clocks]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]

set report [open $reports/clock_tree_$mode.txt w]
puts $report [format "%-8s %-16s %6s %10s %10s %10s %10s" mode clock sinks min_ns mean_ns max_ns skew_ns]
set missing 0
foreach clock $::env(CLOCK_NAMES) {
  if {![dict exists $latencies $clock]} {
    puts "clocks: MISS $clock reaches no register of $design in $mode mode"
    incr missing
    continue
  }
  set times {}
  dict for {pin corners} [dict get $latencies $clock] {
    dict for {corner time} $corners { lappend times $time }
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set line [format "%-8s %-16s %6d %10.3f %10.3f %10.3f %10.3f" $mode $clock [llength $times] \
    [expr {$low * 1e9}] [expr {$mean * 1e9}] [expr {$high * 1e9}] [expr {($high - $low) * 1e9}]]
  puts $report $line
  puts "clocks: $line"
}
close $report
if {$missing} {
  fail "$missing clocks could not be measured"
}
puts "clocks: wrote $reports/clock_tree_$mode.txt"
