# Clock trunks of the top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_buffer [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set pad_buffer [[ord::get_db] findMaster $::env(CLOCK_PAD_BUFFER)]
set spacing $::env(CLOCK_TRUNK_SPACING)
set balance_corner $::env(CLOCK_BALANCE_CORNER)
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Place a buffer centred at (x, y) on a new clock net, NAME_net
# (a net of the cell's own name loses its inner nodes in a parasitics file)
proc place_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x * $::dbu) - [$master getWidth] / 2}] \
    [expr {round($y * $::dbu) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $net
}

# Move a cell's centre to (x, y)
proc move_cell {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $::dbu) - [$master getWidth] / 2}] \
    [expr {round($y * $::dbu) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc move_sink {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Put a pad buffer in front of an input pin, beside it
set pads 0
proc pad_input {iterm} {
  set net [$iterm getNet]
  lassign [location $iterm] x y
  set name clock_pad_[incr ::pads]
  move_sink $iterm [place_buffer $name $::pad_buffer $x $y $net]
}

# Build a binary branch down a column: a node at y drives two children at
# y -/+ half/2, each through repeaters at most $spacing apart, until level 0.
# Branches whose band holds no sink are left out. Returns {net y} of each tap.
proc build_branch {name input x y half level sink_ys} {
  set net [place_buffer $name $::trunk_buffer $x $y $input]
  if {$level == 0} {
    return [list [list $net $y]]
  }
  set taps {}
  foreach side {-1 1} suffix {s n} {
    set child [expr {$y + $side * $half / 2}]
    set used 0
    foreach sink_y $sink_ys {
      if {abs($sink_y - $child) <= $half / 2} { set used 1; break }
    }
    if {!$used} continue
    set steps [expr {int(ceil($half / 2 / $::spacing))}]
    set wire $net
    for {set step 1} {$step < $steps} {incr step} {
      set wire [place_buffer ${name}${suffix}_repeater_$step $::trunk_buffer $x \
        [expr {$y + $side * $step * $half / 2 / $steps}] $wire]
    }
    lappend taps {*}[build_branch $name$suffix $wire $x $child [expr {$half / 2}] \
      [expr {$level - 1}] $sink_ys]
  }
  return $taps
}

# Measure at the balance corner, in ns: the mean arrival of each group of
# sinks, of all registers and of the partitions' clock pins
proc measure_arrivals {} {
  estimate_parasitics -placement
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $::clock_name]
  set sums {}
  set all {}
  dict for {pin corners} $latencies {
    set time [dict get $corners $::balance_corner]
    lappend all $time
    set inst [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $::group_of $inst]} {
      dict lappend sums [dict get $::group_of $inst] $time
    }
  }
  set ::register_mean [expr {1e9 * [tcl::mathop::+ {*}$all] / [llength $all]}]
  set ::group_means {}
  dict for {group times} $sums {
    dict set ::group_means $group [expr {1e9 * [tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set sum 0.0
  foreach iterm $::partition_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set sum [expr {$sum + [dict get $arrival $::clock_name $::balance_corner]}]
  }
  set ::partition_mean [expr {1e9 * $sum / [llength $::partition_pins]}]
}

# Read the insertion delay inside a macro's clock pin from its view, midway
# between min_clock_tree_path and max_clock_tree_path of the rising edge
proc view_latency {lib cell pin} {
  set text [read_file $lib]
  set start [string first "cell (\"$cell\")" $text]
  set start [string first "pin(\"$pin\")" $text $start]
  set body [string range $text $start [string first "pin(" $text [expr {$start + 1}]]]
  foreach side {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $side]
    if {![regexp $pattern $body -> delay($side)]} {
      fail "$lib has no ${side}_clock_tree_path on $cell/$pin"
    }
  }
  return [expr {($delay(min) + $delay(max)) / 2}]
}

# Mark or clear the trunks, leaves and pads as untouchable, from the clock
# port through buffers, the mux and clock gates to the registers and the
# partitions. The stage's repair calls it around setup and hold repair.
proc protect_trunk {protect} {
  set todo [list $::port_net]
  set nets {}
  set cells 0
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] 1
    $net setDoNotTouch $protect
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv|mux2|slgcp)_} [[$inst getMaster] getName]]} continue
      $inst setDoNotTouch $protect
      incr cells
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend todo [$output getNet] }
      }
    }
  }
  puts "trunk: [expr {$protect ? "protected" : "released"}] [dict size $nets] nets and $cells cells"
}

# Find the clock network
set clock_name $::env(CLOCK_TRUNK_CLOCK)
set port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock_name] sources] 0]]]
set port_net [$port getNet]
set partition_pins {}
set mux {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lappend mux [$iterm getInst]
  }
}
if {[llength $mux] != 1} {
  fail "$clock_name should reach exactly one clock mux, not [llength $mux] cells"
}
set mux_output {}
foreach iterm [$mux getITerms] {
  if {[$iterm isOutputSignal]} { set mux_output [$iterm getNet] }
}
puts "trunk: $clock_name enters at [$port getName], [llength $partition_pins] partition pins, mux [$mux getName]"

# Sort the mux's sinks into registers and clock gates
set registers {}
foreach inst [all_registers -edge_triggered] {
  dict set registers [[sta::sta_to_db_inst $inst] getName] 1
}
set register_pins {}
set gates {}
foreach iterm [$mux_output getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[dict exists $registers [[$iterm getInst] getName]]} {
    lappend register_pins $iterm
  } else {
    lappend gates $iterm
  }
}

# Find the port registers
# A register is a port register when a timed path joins it to a port of the
# pattern: an output register when it drives an output, else an input one.
set port_registers {}
set link_inputs [get_ports $::env(CLOCK_PORT_PATTERN) -filter "direction == input"]
set link_outputs [get_ports $::env(CLOCK_PORT_PATTERN) -filter "direction == output"]
foreach path [find_timing_paths -from $link_inputs -group_path_count 100000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint] {
  set inst [sta::sta_to_db_inst [[$path pin] instance]]
  if {$inst ne "NULL" && [dict exists $registers [$inst getName]]} {
    dict set port_registers [$inst getName] input
  }
}
foreach path [find_timing_paths -to $link_outputs -group_path_count 100000 -endpoint_path_count 100 \
  -unique_paths_to_endpoint] {
  foreach pin [[$path path] pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && [dict exists $registers [$inst getName]]} {
      dict set port_registers [$inst getName] output
    }
  }
}
puts "trunk: [llength $register_pins] registers and [llength $gates] clock gates on [$mux_output getName],\
 [dict size $port_registers] port registers on $::env(CLOCK_PORT_PATTERN)"

# Collect each trunk's sinks: the free registers, then those behind each gate
set trunks [list [list clock_trunk $register_pins $mux_output]]
foreach gate $gates {
  set gated_net {}
  foreach iterm [[$gate getInst] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set gated_net [$iterm getNet] }
  }
  set gated {}
  foreach sink [$gated_net getITerms] {
    if {![$sink isOutputSignal]} { lappend gated $sink }
  }
  lappend trunks [list clock_gated_trunk_[llength $trunks] $gated $gated_net]
}

# Size the column from every sink of the mux
set xs {}
set ys {}
foreach trunk $trunks {
  foreach iterm [lindex $trunk 1] {
    lassign [location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
}
set column [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set bottom [tcl::mathfunc::min {*}$ys]
set top [tcl::mathfunc::max {*}$ys]
set middle [expr {($bottom + $top) / 2}]
set levels $::env(CLOCK_TRUNK_LEVELS)
set band [expr {($top - $bottom) / (1 << $levels)}]
puts [format "trunk: column at x %.1f, y %.1f to %.1f, %d levels, taps every %.1f um" \
  $column $bottom $top $levels $band]

# Buffer the clock port and move the mux and gates to the middle of the column
set box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {double([$box xMax]) / $dbu}]
set port_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
set core [$block getCoreArea]
set entry_x [expr {min(max($port_x, [$core xMin] / $dbu + 10), [$core xMax] / $dbu - 10)}]
set entry_y [expr {min(max($port_y, [$core yMin] / $dbu + 10), [$core yMax] / $dbu - 10)}]
set port_iterms [$port_net getITerms]
set entry_net [place_buffer clock_entry $trunk_buffer $entry_x $entry_y $port_net]
foreach iterm $port_iterms {
  if {[$iterm getInst] eq $mux} { set mux_input $iterm }
  move_sink $iterm $entry_net
}
move_cell $mux $column $middle
foreach gate $gates {
  move_cell [$gate getInst] [expr {$column + $::env(CLOCK_TRUNK_GAP)}] $middle
}

# Build the trunks, with tap groups for the input and the output port
# registers and one for the rest in each band, so that the port registers
# are balanced on their own
set group_of {}
set group_nets {}
set x $column
foreach trunk $trunks {
  lassign $trunk name sinks input
  set sink_ys {}
  foreach iterm $sinks {
    lappend sink_ys [lindex [location $iterm] 1]
  }
  set taps [build_branch $name $input $x $middle [expr {($top - $bottom) / 2}] $levels $sink_ys]
  set tap_nets {}
  foreach tap $taps {
    lassign $tap net tap_y
    dict set tap_nets [expr {int(floor(($tap_y - $bottom) / $band))}] [list $net $tap_y]
  }
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set y [lindex [location $iterm] 1]
    set index [expr {min((1 << $levels) - 1, int(floor(($y - $bottom) / $band)))}]
    set kind core
    if {[dict exists $port_registers [$inst getName]]} {
      set kind [dict get $port_registers [$inst getName]]
    }
    set group ${name}_${index}_$kind
    if {![dict exists $group_nets $group]} {
      lassign [dict get $tap_nets $index] tap_net tap_y
      dict set group_nets $group [place_buffer $group $trunk_buffer $x $tap_y $tap_net]
    }
    move_sink $iterm [dict get $group_nets $group]
    dict set group_of [$inst getName] $group
  }
  puts "trunk: $name has [llength $taps] taps for [llength $sinks] sinks"
  set x [expr {$x + $::env(CLOCK_TRUNK_GAP)}]
}

# Build the partitions' trunk beside their clock pins
# It starts ahead of the mux, because the partitions' core clock pins must
# stand still in the test modes. It is built before the leaves, so that the
# tree builder's repair finds no long wire from the entry buffer.
set partition_xs {}
set partition_ys {}
foreach iterm $partition_pins {
  lassign [location $iterm] x y
  lappend partition_xs $x
  lappend partition_ys $y
}
set count [llength $partition_pins]
set partition_levels [expr {int(ceil(log($count) / log(2)))}]
set low [tcl::mathfunc::min {*}$partition_ys]
set high [tcl::mathfunc::max {*}$partition_ys]
set half [expr {($high - $low) / 2 * $count / ($count - 1)}]
set partition_x [expr {[tcl::mathfunc::min {*}$partition_xs] - $::env(CLOCK_PARTITION_SETBACK)}]
set taps [build_branch clock_partition_trunk $entry_net $partition_x [expr {($low + $high) / 2}] $half \
  $partition_levels $partition_ys]
foreach iterm $partition_pins y $partition_ys {
  foreach tap $taps {
    lassign $tap net tap_y
    if {abs($tap_y - $y) <= $half / (1 << $partition_levels)} {
      move_sink $iterm $net
    }
  }
}

# Build the leaves below each group, and the trees of the other clocks
set leaf_nets {}
dict for {group net} $group_nets {
  lappend leaf_nets [$net getName]
}
foreach clock [all_clocks] {
  if {[get_name $clock] eq $clock_name} continue
  foreach source [get_property $clock sources] {
    set term [$block findBTerm [get_full_name $source]]
    if {$term eq "NULL"} { set term [sta::sta_to_db_pin $source] }
    if {[$term getNet] ne "NULL"} { lappend leaf_nets [[$term getNet] getName] }
  }
}
# Leave out the builder's dummy loads, because the pads below balance the
# groups: on this strip they added 328 inverters and changed the spread by 1 ps.
clock_tree_synthesis {*}$tree_options -dont_use_dummy_load -clk_nets [lsort -unique $leaf_nets]
split_clock_fanout $::env(CTS_CLUSTER_SIZE)
detailed_placement

# Delay the early groups to the latest one
# The leaves of a sparse group are shallower than those of a dense one, so
# each group that arrives early gets pad buffers in front of its tap until
# it is within the tolerance. The output registers' groups aim at the
# offset after the rest, which must stay within the port-skew limit.
set_propagated_clock [all_clocks]
measure_arrivals
set target [tcl::mathfunc::max {*}[dict values $group_means]]
puts [format "trunk: groups arrive at %.3f to %.3f ns at the %s corner" \
  [tcl::mathfunc::min {*}[dict values $group_means]] $target $balance_corner]
for {set round 1} {1} {incr round} {
  set early {}
  dict for {group mean} $group_means {
    set goal [expr {$target + ([string match *_output $group] ? $::env(CLOCK_OUTPUT_OFFSET) : 0)}]
    if {$goal - $mean > $tolerance} { lappend early $group }
  }
  if {![llength $early]} break
  if {$round > $::env(CLOCK_BALANCE_ROUNDS)} {
    fail "[llength $early] tap groups are still early after $::env(CLOCK_BALANCE_ROUNDS) rounds: $early"
  }
  foreach group $early {
    pad_input [[$block findInst $group] findITerm A]
  }
  measure_arrivals
  puts [format "trunk: round %d padded %d groups, now %.3f to %.3f ns" $round [llength $early] \
    [tcl::mathfunc::min {*}[dict values $group_means]] [tcl::mathfunc::max {*}[dict values $group_means]]]
}

# Clock the partitions' pins ahead of the top's registers by the insertion
# delay in their views
set partition_master [[[lindex $partition_pins 0] getInst] getMaster]
set partition_pin [[[lindex $partition_pins 0] getMTerm] getName]
foreach lib $::env(MACRO_LIBS_[string toupper $balance_corner]) {
  if {[string first "cell (\"[$partition_master getName]\")" [read_file $lib]] >= 0} {
    set inside [view_latency $lib [$partition_master getName] $partition_pin]
  }
}
# When the partitions' trunk alone is later than that, the top's trunk is
# delayed instead, ahead of the mux.
for {set round 1} {1} {incr round} {
  measure_arrivals
  set needed [expr {$register_mean - $inside}]
  set late [expr {$partition_mean - $needed}]
  puts [format "trunk: partition pins at %.3f ns, needed %.3f (registers %.3f, view %.3f)" \
    $partition_mean $needed $register_mean $inside]
  if {abs($late) <= $tolerance} break
  if {$round > $::env(CLOCK_BALANCE_ROUNDS)} {
    fail "the partitions' clock pins are still [format %+.3f $late] ns off after $::env(CLOCK_BALANCE_ROUNDS) rounds"
  }
  if {$late < 0} {
    pad_input [[$block findInst clock_partition_trunk] findITerm A]
  } else {
    pad_input $mux_input
  }
}

# Report the balance
set offsets {}
dict for {group mean} $group_means {
  if {[regexp {_(input|output)$} $group]} { lappend offsets [expr {$mean - $register_mean}] }
}
puts [format "trunk: registers %.3f ns on average, groups %.3f to %.3f, port groups %+.3f to %+.3f from the mean" \
  $register_mean [tcl::mathfunc::min {*}[dict values $group_means]] \
  [tcl::mathfunc::max {*}[dict values $group_means]] \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
puts [format "trunk: partition pins %.3f ns, %+.3f from their target, %d pad buffers in all" \
  $partition_mean $late $pads]
