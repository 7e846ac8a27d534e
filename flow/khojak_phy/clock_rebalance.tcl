# Trunk balance on extracted wires

namespace eval rebalance {
  variable pads 0
}

# Place a pad buffer in front of an input pin, beside it, on a new net
proc rebalance::pad_input {iterm} {
  variable pads
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(CLOCK_PAD_BUFFER)]
  set name clock_eco_pad_[incr pads]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set inst [odb::dbInst_create $block $master $name]
  set padded [odb::dbNet_create $block ${name}_net]
  $padded setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $padded
  $iterm disconnect
  $iterm connect $padded
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Pad each sink of a group buffer beside the sink
# Pads at the group buffers crowded the trunk's column: T10's 284 pads there
# stretched the reroute to 2 h 02 min, whose last iterations each ran 5 to
# 12 minutes on one thread. The group buffer's sinks are the roots of its
# leaves, which stand among the group's registers.
proc rebalance::pad_sinks {group} {
  set sinks {}
  foreach iterm [[[$group findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} { lappend sinks $iterm }
  }
  if {![llength $sinks]} { fail "rebalance: group [$group getName] drives nothing" }
  foreach iterm $sinks {
    pad_input $iterm
  }
}

# The tap group of a register's clock pin: the first cell named like a group
# buffer of the tree stage (TRUNK_INDEX_core, _input or _output) on the way up
proc rebalance::group_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[regexp {^clock_(gated_)?trunk(_[0-9]+)?_[0-9]+_(core|input|output)$} [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Mean arrival at the slow corner, in ns, of each group, of all registers
# and of the partitions' clock pins of the trunk's clock
proc rebalance::measure {} {
  set clock $::env(CLOCK_TRUNK_CLOCK)
  set corner $::env(CLOCK_BALANCE_CORNER)
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set sums {}
  set all {}
  set ungrouped 0
  dict for {pin corners} $latencies {
    set time [dict get $corners $corner]
    lappend all $time
    set group [group_of [sta::sta_to_db_pin $pin]]
    if {$group eq ""} {
      incr ungrouped
    } else {
      dict lappend sums $group $time
    }
  }
  if {![dict size $sums]} {
    fail "rebalance: no register of $clock sits below a tap group of the tree stage"
  }
  set means {}
  dict for {group times} $sums {
    dict set means $group [expr {1e9 * [tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set sum 0.0
  set partition_pins [partition_pins]
  foreach iterm $partition_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set sum [expr {$sum + [dict get $arrival $clock $corner]}]
  }
  return [dict create groups $means ungrouped $ungrouped \
    registers [expr {1e9 * [tcl::mathop::+ {*}$all] / [llength $all]}] \
    partitions [expr {1e9 * $sum / [llength $partition_pins]}]]
}

# The partitions' clock pins on the trunk's clock
proc rebalance::partition_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set driver [driver_inst $net]
      if {$driver ne "NULL" && [regexp {^clock_partition_trunk} [$driver getName]]} {
        lappend pins $iterm
      }
    }
  }
  if {![llength $pins]} { fail "rebalance: no partition clock pin on the partitions' trunk" }
  return $pins
}

proc rebalance::driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# The insertion delay inside a macro's clock pin in its view, midway between
# min_clock_tree_path and max_clock_tree_path of the rising edge
proc rebalance::view_latency {iterm} {
  set cell [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  foreach lib $::env(MACRO_LIBS_[string toupper $::env(CLOCK_BALANCE_CORNER)]) {
    set text [read_file $lib]
    set start [string first "cell (\"$cell\")" $text]
    if {$start < 0} continue
    set start [string first "pin(\"$pin\")" $text $start]
    set body [string range $text $start [string first "pin(" $text [expr {$start + 1}]]]
    foreach side {min max} {
      set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $side]
      if {![regexp $pattern $body -> delay($side)]} {
        fail "rebalance: $lib has no ${side}_clock_tree_path on $cell/$pin"
      }
    }
    return [expr {($delay(min) + $delay(max)) / 2}]
  }
  fail "rebalance: no view of $cell at the $::env(CLOCK_BALANCE_CORNER) corner"
}

proc rebalance::report {label state} {
  set means [dict values [dict get $state groups]]
  set offsets {}
  dict for {group mean} [dict get $state groups] {
    if {[regexp {_(input|output)$} $group]} { lappend offsets [expr {$mean - [dict get $state registers]}] }
  }
  puts [format "rebalance: %s: %d groups at %.3f to %.3f ns, registers %.3f on average (%d outside a group),\
 port groups %+.3f to %+.3f from the mean, partition pins %.3f" $label [llength $means] \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [dict get $state registers] \
    [dict get $state ungrouped] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
    [dict get $state partitions]]
}

# Pad the early groups to the latest, the output groups to the offset after it
proc rebalance::groups {} {
  set block [ord::get_db_block]
  set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
  set state [measure]
  report "extracted" $state
  set target 0
  dict for {group mean} [dict get $state groups] {
    if {![string match *_output $group]} { set target [expr {max($target, $mean)}] }
  }
  for {set round 1} {1} {incr round} {
    set early {}
    dict for {group mean} [dict get $state groups] {
      set goal [expr {$target + ([string match *_output $group] ? $::env(CLOCK_OUTPUT_OFFSET) : 0)}]
      if {$goal - $mean > $tolerance} { lappend early $group }
    }
    if {![llength $early]} break
    if {$round > $::env(CLOCK_BALANCE_ROUNDS)} {
      fail "rebalance: [llength $early] tap groups are still early after $::env(CLOCK_BALANCE_ROUNDS) rounds: $early"
    }
    foreach group $early {
      pad_sinks [$block findInst $group]
    }
    set state [measure]
    report "round $round padded [llength $early] groups" $state
  }
  return $state
}

# Pad the partitions' trunk until its pins lead the registers by the view's
# insertion delay; when they are already late, the top's trunk can't be made
# earlier here, and the stage fails
proc rebalance::partitions {state} {
  set block [ord::get_db_block]
  set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
  set inside [view_latency [lindex [partition_pins] 0]]
  for {set round 1} {1} {incr round} {
    set needed [expr {[dict get $state registers] - $inside}]
    set late [expr {[dict get $state partitions] - $needed}]
    puts [format "rebalance: partition pins at %.3f ns, needed %.3f (registers %.3f, view %.3f)" \
      [dict get $state partitions] $needed [dict get $state registers] $inside]
    if {abs($late) <= $tolerance} break
    if {$late > 0} {
      fail [format "rebalance: the partitions' clock pins are %+.3f ns late, which padding can't mend" $late]
    }
    if {$round > $::env(CLOCK_BALANCE_ROUNDS)} {
      fail [format "rebalance: the partitions' clock pins are still %+.3f ns off after %d rounds" \
        $late $::env(CLOCK_BALANCE_ROUNDS)]
    }
    pad_input [[$block findInst clock_partition_trunk] findITerm A]
    set state [measure]
  }
  report "balanced with $rebalance::pads pad buffers" $state
}

# Balance the groups, then the partitions' pins (the first ECO pass)
# The tree stage balances on placement estimates. Once T9 was routed and
# extracted, its groups spread from 2.86 to 3.36 ns at slow, with the gated
# trunk's stages on 1.4 to 1.7 times the free trunk's wire and the northern
# groups 0.2 to 0.3 ns late, and the partitions' pins were 0.32 ns early.
proc rebalance::balance {} {
  partitions [groups]
}

# The single pad buffer in front of a tap group's buffer, or NULL
# A pad of the tree stage (clock_pad_N) or of this stage (clock_eco_pad_N)
# that drives the group buffer alone.
proc rebalance::group_pad {group} {
  set net [[$group findITerm A] getNet]
  if {$net eq "NULL"} { return NULL }
  set pad [driver_inst $net]
  if {$pad eq "NULL" || ![regexp {^clock_(eco_)?pad_[0-9]+$} [$pad getName]]} { return NULL }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr sinks }
  }
  return [expr {$sinks == 1 ? $pad : "NULL"}]
}

# The trunk's clock arrival at a pin at the balance corner, in ns
proc rebalance::arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {1e9 * [dict get $arrival $::env(CLOCK_TRUNK_CLOCK) $::env(CLOCK_BALANCE_CORNER)]}]
}

# The worst slack of the paths into or out of a group's registers, leaving
# out the paths that start and end in the group, which a change of the
# group's arrival doesn't move
proc rebalance::worst_slack {side registers delay} {
  set inside {}
  foreach inst $registers { dict set inside [get_full_name $inst] 1 }
  set worst 1e9
  foreach end [find_timing_paths $side $registers -path_delay $delay -group_path_count 1000 \
    -endpoint_path_count 20 -unique_paths_to_endpoint] {
    set from [[get_property $end startpoint] instance]
    set to [[get_property $end endpoint] instance]
    if {$from ne "NULL" && $to ne "NULL" && [dict exists $inside [get_full_name $from]]
        && [dict exists $inside [get_full_name $to]]} continue
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

# Take the pad out of the tap group that launches a path still missing setup
# (the second ECO pass, before its repair)
# The balancing only adds pads, so a group that the route made late keeps
# the pads of its early days. On T17's first route the gated trunk's group
# 17_input arrived at 3.22 ns against 3.08 ns at the group that captures
# send_kind[16], and with the clock derating the path from word_pad[1] lost
# 0.45 ns to skew; it missed setup by 0.026 ns before the second pass and
# 0.038 ns after it, whose repair gains went with the cells that the
# legalization moved out of the full strip. The tree stage's pad in front
# of that group delays it by about 0.1 ns. A group's pad goes when every
# path into its registers keeps the setup margin without the pad's delay
# and every path out of them keeps the hold margin; the hold and setup
# repair that follow then work with the new arrival.
proc rebalance::trim_launch {setup_margin hold_margin} {
  set block [ord::get_db_block]
  set clock $::env(CLOCK_TRUNK_CLOCK)
  set groups {}
  foreach end [find_timing_paths -path_delay max -from [get_clocks $clock] -to [get_clocks $clock] \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set start [sta::sta_to_db_pin [get_property $end startpoint]]
    if {$start eq "NULL"} continue
    set clk [[$start getInst] findITerm CLK]
    if {$clk eq "NULL"} continue
    set group [group_of $clk]
    if {$group ne ""} { dict set groups $group 1 }
  }
  if {![dict size $groups]} {
    puts "rebalance: no path of $clock misses setup, no pad taken out"
    return 0
  }
  # The registers of each launching group
  set members {}
  foreach inst [$block getInsts] {
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || ![[$inst getMaster] isSequential]} continue
    set group [group_of $clk]
    if {[dict exists $groups $group]} { dict lappend members $group [get_cells [$inst getName]] }
  }
  set trimmed 0
  foreach group [dict keys $groups] {
    set buffer [$block findInst $group]
    set pad [group_pad $buffer]
    if {$pad eq "NULL"} {
      puts "rebalance: $group launches a setup miss but has no pad in front"
      continue
    }
    set gain [expr {[arrival [$buffer findITerm A]] - [arrival [$pad findITerm A]]}]
    set registers [dict get $members $group]
    set setup [worst_slack -to $registers max]
    set hold [worst_slack -from $registers min]
    puts [format "rebalance: %s, %d registers: pad %s %.3f ns, setup into them %.3f ns, hold out of them %.3f ns" \
      $group [llength $registers] [$pad getName] $gain $setup $hold]
    if {$setup - $gain < $setup_margin || $hold - $gain < $hold_margin} continue
    set input [[$pad findITerm A] getNet]
    set padded [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $input
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $padded
    incr trimmed
  }
  puts "rebalance: took $trimmed pads out of [dict size $groups] launching groups"
  return $trimmed
}
