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

# Build the level's own trunks where it has a script for them, which then
# builds the leaves with the same options
set trunk_script [file join [file dirname [info script]] $design clock_trunk.tcl]
set own_trunk [file exists $trunk_script]
if {$own_trunk} {
  source $trunk_script
} else {
  clock_tree_synthesis {*}$tree_options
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
