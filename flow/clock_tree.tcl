# Clock trees

source [file join [file dirname [info script]] common flow.tcl]

load_stage 4_3_detail.odb
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# Take the memories' clock pins off their nets for the build
# The builder puts the memories on a tree of their own and delays it to
# balance them, which clocked them 0.3 ns after the flops that take their
# read data. They join the nearest leaf of their clock's register tree after.
set memory_clocks {}
foreach memory [[ord::get_db_block] getInsts] {
  if {[[$memory getMaster] getName] ne $::env(SRAM)} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$memory findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend memory_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "flow: [llength $memory_clocks] memory clock pins held out of the tree build"

# Build every tree under the kit's fanout limit of 8
# Leaf clusters stay at 8 sinks, because a larger cluster breaks the limit at
# the leaf buffer, and the root steps every 100 um to keep its slew sharp.
# The trees get no non-default rule, because repair_timing stops on one
# (ODB-0445).
set tree_options [list -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -apply_ndr none -repair_clock_nets]
estimate_parasitics -placement

# Split each tree buffer's net that breaks the kit's fanout limit
# Where the branches are short, the builder leaves out the middle levels of
# its tree: on T8 the root buffer of each of seven top tap groups drove its
# 16 level-4 buffers on one net. Such a net gets one more level of buffers of
# the driver's own kind, each for a run of at most LIMIT loads in order along
# the longer side of their box, so that all its loads gain the same stage.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set count [llength $loads]
    if {$count <= $limit} continue
    set groups [expr {int(ceil(double($count) / $limit))}]
    if {$groups > $limit} {
      fail "[$inst getName] drives $count clock loads, more than one level of $limit can split"
    }
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered {}
    foreach iterm $loads x $xs y $ys {
      lappend ordered [list [expr {$axis == 0 ? $x : $y}] $x $y $iterm]
    }
    set ordered [lsort -real -index 0 $ordered]
    set per [expr {int(ceil(double($count) / $groups))}]
    set master [$inst getMaster]
    for {set group 0} {$group < $groups} {incr group} {
      set run [lrange $ordered [expr {$group * $per}] [expr {($group + 1) * $per - 1}]]
      if {![llength $run]} continue
      set sum_x 0
      set sum_y 0
      foreach entry $run {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
      }
      set buffer [odb::dbInst_create $block $master [$inst getName]_split_$group]
      set output [odb::dbNet_create $block [$net getName]_split_$group]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach entry $run {
        set iterm [lindex $entry 3]
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation [expr {round($sum_x / [llength $run]) - [$master getWidth] / 2}] \
        [expr {round($sum_y / [llength $run]) - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
    }
    puts "flow: split [$net getName], $count loads, into $groups nets"
    incr split
  }
  puts "flow: $split tree nets split under a fanout of $limit"
}

# Build the level's own trunks where it has a script for them, which then
# builds the leaves with the same options
set trunk_script [file join [file dirname [info script]] $design clock_trunk.tcl]
set own_trunk [file exists $trunk_script]
if {$own_trunk} {
  source $trunk_script
} else {
  clock_tree_synthesis {*}$tree_options
  split_clock_fanout $::env(CTS_CLUSTER_SIZE)
}
detailed_placement

# Hang each memory clock pin on the nearest leaf net of its own clock
# A leaf net drives register clock pins and is reached from the pin's old
# net through buffers only, so it runs ungated. Only a leaf with a sink to
# spare under the kit's fanout limit of 8 will do.
proc leaf_nets_below {root} {
  set leaves {}
  set todo [list $root]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$iterm getInst] findITerm X]
        if {[$output getNet] ne "NULL"} { lappend todo [$output getNet] }
      } elseif {[$iterm isClocked] && [$master isSequential]} {
        incr registers
      }
    }
    if {$registers > 0} { lappend leaves $net }
  }
  return $leaves
}
foreach entry $memory_clocks {
  lassign $entry iterm name
  set root [[ord::get_db_block] findNet $name]
  set pin [$iterm getBBox]
  set best ""
  set best_distance 0
  foreach net [leaf_nets_below $root] {
    set sinks 0
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} { incr sinks }
    }
    if {$sinks >= 8} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set box [[$driver getInst] getBBox]
      set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no leaf net of $name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts [format "flow: %s/%s on %s, %.0f um from its leaf buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Measure the port budgets from the built trees
read_constraints 1
estimate_parasitics -placement
report_clock_skew -digits 3 > $reports/5_1_clock_skew.txt
report_clock_latency -digits 3 > $reports/5_1_clock_latency.txt

# Repair setup, then hold at both corners, and legalize
# Own trunks are kept out of repair, because setup repair otherwise
# rebuffers and resizes inside the tree, which undid the top's balance.
if {$own_trunk} {
  protect_trunk 1
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 50
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
if {$own_trunk} {
  protect_trunk 0
}
check_placement -verbose

global_connect
check_supply_pins

estimate_parasitics -placement
report_stage 5_1_clock_tree
save_stage 5_1_clock_tree.odb
