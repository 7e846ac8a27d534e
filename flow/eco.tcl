# Timing and electrical ECO on the routed database

source [file join [file dirname [info script]] common flow.tcl]
source [file join [file dirname [info script]] common antennas.tcl]
source [file join [file dirname [info script]] common parasitics.tcl]
source [file join [file dirname [info script]] common opens.tcl]

# The first pass starts from the detailed route, a second from the first's new route
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 1}]
if {$pass ni {1 2} || $passes ni {1 2} || $pass > $passes} { fail "ECO pass $pass of $passes" }
set ::eco_pass $pass
set step [expr {$pass == 1 ? "5_4_eco" : "5_4_eco2"}]
set input [expr {$pass == 1 ? "5_3_detail_route.odb" : "5_4_eco_routed.odb"}]
load_stage $input 1
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
set block [ord::get_db_block]

# The pins, cells and route guides of each routed signal net
# They are read before the stage's own global route writes new guides. A net
# whose pins, cells and places the stage leaves as they are keeps its wires
# and these guides; only the others are routed again (see below).
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] { lappend pins [list [$bterm getName]] }
  return [lsort $pins]
}

proc routed_net_state {block} {
  set state {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set state [$net getName] [list [net_pins $net] $guides]
  }
  return $state
}
set route_state [routed_net_state $block]
puts "flow: [dict size $route_state] routed signal nets recorded"

foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally before any repair
# A resized cell marks its nets for the global router, and without routes in
# the session that crashed repair_timing (GlobalRouter::addDirtyNet, P9).
global_route -congestion_iterations 100 -congestion_report_file $reports/${step}_congestion_before.rpt

# Extract the routed wires, in a session of their own (parasitics.tcl)
# Repair on global-route estimates left the long nets over the slew limit
# once extracted, so this round works from the extracted parasitics.
read_saved_parasitics $results/$input $::flow_corners
report_stage ${step}_before

# Record every cell but the fill with its master and place
set before {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew, capacitance, setup and hold with the routed wires
remove_fillers

# Estimate the nets that the repair changes from their placement
# With the extracted wires alone the repair has no estimate for a new or
# changed net (EST-0027): every rebuffering fails (RSZ-0075), and the nets
# that it does change are timed without wire. On T9 setup repair could then
# only resize and swap pins and ended at -0.611 ns; with placement estimates
# for the changed nets the same repair reached +0.101 ns. Nets left
# unchanged keep their extracted wires.
::est::set_parasitics_src placement

# Scale the estimates' wire capacitance by the level's ECO_WIRE_CAP_SCALE
# The factor is the one whose placement estimates come nearest the level's
# extracted wires (make rc-calibration on a routed database of the level).
proc scale_wire_capacitance {factor} {
  set channel [open $::env(RC_FILE)]
  set layers 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line \
      -> layer resistance capacitance]} {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
      incr layers
    } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line \
      -> kind resistance capacitance]} {
      set_wire_rc -$kind -resistance $resistance -capacitance [expr {$capacitance * $factor}]
      incr layers
    } elseif {[regexp {^\s*set_(layer|wire)_rc} $line] && ![regexp {\s-via\s} $line]} {
      fail "eco: unparsed line of $::env(RC_FILE): $line"
    }
  }
  close $channel
  if {$layers != 7} { fail "eco: $::env(RC_FILE) gave $layers layer and wire values, not 7" }
  puts "flow: wire capacitance of the estimates scaled by $factor"
}
scale_wire_capacitance $::env(ECO_WIRE_CAP_SCALE)

# A level's own preparation on the extracted wires comes first
set prepare [file join [file dirname [info script]] $design eco_prepare.tcl]
if {[file exists $prepare]} {
  source $prepare
}
protect_clock_nets 1
# Repair slew to half the limit, because repair_timing rebuffers only nets
# with more than one load: on P9 a nand4_1 (the kit's only size) of the SKIP
# compare drove 78 fF of wire to one buffer at 1.45 ns, 1.48 ns of the path.
repair_design -slew_margin 50 -cap_margin $::env(CAP_MARGIN)
# Repair setup with a margin of 0.1 ns, because the changed nets are routed after it
# A level's preparation may ask for more (::eco_setup_margin).
set setup_margin [expr {[info exists ::eco_setup_margin] ? $::eco_setup_margin : 0.1}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 50

# Take out the buffer chains that the setup repair strings on side branches
# T29's second pass put 14 buf_2 in series between _14792_ and _14797_, 6 um
# apart, on the side branch to carry_kind[9]: each move isolated the critical
# load from a branch that a buffer already isolated. Legalized into the full
# strip they took 1.9 ns, and the path routed at -1.056 ns. A new buffer that
# is the only sink of a net driven by a buffer at least its size adds only
# delay, so it is removed and the buffer ahead drives its loads. Only the
# setup repair's own buffers (rebuffer*) are taken, since the slew repair's
# repeaters on a long wire stand in series by design.
proc buffer_chain_links {block before} {
  set links {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[dict exists $before $name] || ![string match rebuffer* $name]} continue
    if {![string match sg13g2_buf_* [$master getName]]} continue
    set input {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    if {$input eq "" || [set net [$input getNet]] eq "NULL" || [llength [$net getBTerms]]} continue
    set drivers {}
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } elseif {[$iterm isInputSignal]} { incr sinks }
    }
    if {$sinks != 1 || [llength $drivers] != 1} continue
    set driver [[lindex $drivers 0] getMaster]
    if {![string match sg13g2_buf_* [$driver getName]]} continue
    if {[$master getWidth] > [$driver getWidth]} continue
    lappend links $name
  }
  return $links
}
set links [buffer_chain_links $block $before]
puts "flow: [llength $links] new buffers in series behind a buffer"
if {[llength $links]} {
  remove_buffers {*}$links
  report_worst_slack -max -digits 3
  # Recover what the chains gave the critical paths by sizing and pin swaps alone
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 50 -skip_buffering
  set links [buffer_chain_links $block $before]
  puts "flow: [llength $links] new buffers in series behind a buffer after the sizing"

}
# A level's preparation may ask for more hold margin, since the changed nets are routed after it
set hold_margin [expr {[info exists ::eco_hold_margin] ? $::eco_hold_margin : $::env(HOLD_MARGIN)}]
# A level's preparation may give the hold repair alone further setup budgets
# (::eco_hold_guard, a command called with 1 before the repair and 0 after)
if {[info exists ::eco_hold_guard]} { $::eco_hold_guard 1 }
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
if {[info exists ::eco_hold_guard]} { $::eco_hold_guard 0 }
protect_clock_nets 0
puts [format "flow: worst setup slack after repair, estimated: %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]

# Legalize with only the new and resized cells free to move
# A level's preparation may free the unchanged cells within a window of the
# new and resized ones too (::eco_legalize_window, um), so that the
# legalizer makes room by shifting neighbours rather than moving a cell far.
# Returns the free cells that the legalization moved further than 10 um.
proc legalize_changed {block masters window} {
  set free {}
  set unchanged {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      lappend unchanged $inst
    } else {
      lappend free $inst
    }
  }
  set near {}
  set size [expr {max(1, int($window * [$block getDefUnits]))}]
  if {$window > 0} {
    foreach inst $free {
      set box [$inst getBBox]
      for {set i [expr {[$box xMin] / $size - 1}]} {$i <= [$box xMax] / $size + 1} {incr i} {
        for {set j [expr {[$box yMin] / $size - 1}]} {$j <= [$box yMax] / $size + 1} {incr j} {
          dict set near $i,$j 1
        }
      }
    }
  }
  set fixed {}
  foreach inst $unchanged {
    lassign [$inst getLocation] x y
    if {[dict exists $near [expr {$x / $size}],[expr {$y / $size}]]} {
      lappend free $inst
    } else {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  set places {}
  foreach inst $free {
    dict set places [$inst getName] [$inst getLocation]
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  set moved {}
  set far [expr {10 * [$block getDefUnits]}]
  set distances {}
  dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $place x y
    lassign [$inst getLocation] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance > $far} {
      lappend moved $inst
      lappend distances [list $distance $name $x $y $nx $ny]
    }
  }
  puts "flow: legalized [llength $free] cells, [llength $moved] moved over 10 um"
  # The farthest moves, in um
  set units [$block getDefUnits]
  foreach entry [lrange [lsort -integer -decreasing -index 0 $distances] 0 9] {
    lassign $entry distance name x y nx ny
    puts [format "flow:   %s moved %.1f um, from (%.1f, %.1f) to (%.1f, %.1f)" $name [expr {double($distance) / $units}] \
      [expr {double($x) / $units}] [expr {double($y) / $units}] [expr {double($nx) / $units}] [expr {double($ny) / $units}]]
  }
  return $moved
}

# Repair the nets of cells that the legalization moved far, in the last pass
# With the other cells locked, a resized cell that no longer fits goes to
# the nearest free space: T15's second pass upsized the nor4 _22974_, its
# legalization moved it 113 um, and the nand4_1 before it drove 130 um of
# wire at 1.017 ns against 0.8 ns at sign-off. A move leaves the net's
# extracted or estimated wire in the timer, so the moved cells' nets are
# estimated again from their new places, slew is repaired once more, and
# the new cells legalized. One round only: in T16a every further round
# found the same 25 nets, since the legalization moved their new buffers
# far again, and the buffers that three rounds added left the second
# pass's global route congested (GRT-0116). A first pass of two leaves this
# to the second, which repairs on the first's extracted route.
set window [expr {$pass == $passes && [info exists ::eco_legalize_window] ? $::eco_legalize_window : 0}]
set masters [dict create]
dict for {name entry} $before { dict set masters $name [lindex $entry 0] }
set moved [legalize_changed $block $masters $window]
if {$pass == $passes && [llength $moved]} {
  # The clock nets keep their extracted wires
  protect_clock_nets 1
  set nets {}
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} continue
      dict set nets [$net getName] 1
    }
  }
  puts "flow: [llength $moved] cells moved over 10 um, [dict size $nets] nets estimated again"
  foreach name [dict keys $nets] {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} { fail "eco: the timer has no net $name of a moved cell" }
    est::estimate_parasitic_net $net
  }
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_design -slew_margin 50 -cap_margin $::env(CAP_MARGIN)
  protect_clock_nets 0
  set moved [legalize_changed $block $masters $window]
  if {[llength $moved]} {
    puts "flow: warning: [llength $moved] cells moved over 10 um by the second legalization, nets not repaired"
  }
}

# Time the repair on its legalized places
# Every net of a new, resized or moved cell is estimated again from the
# cells' places, the clock nets left on their extracted wires.
proc estimate_changed_nets {block before} {
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    if {[dict exists $before $name] && [dict get $before $name] eq \
      [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      dict set nets [$net getName] 1
    }
  }
  foreach name [dict keys $nets] {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} { fail "eco: the timer has no net $name of a changed cell" }
    est::estimate_parasitic_net $net
  }
  return [dict size $nets]
}
set count [estimate_changed_nets $block $before]
puts "flow: $count nets of changed cells estimated on their legalized places"
set legalized [expr {[sta::worst_slack_cmd max] * 1e9}]
puts [format "flow: worst setup slack after legalization, estimated: %.3f ns" $legalized]

# Repair setup once more on the legalized places where they lost the margin
# With the unchanged cells locked, a new cell goes to the nearest free sites,
# which in a full region lie far from the cells that it joins (T32's first
# pass: 1,336 of 2,144 cells moved over 10 um, up to 198.5 um; T34's first
# pass: setup +0.093 ns estimated after the repair, -0.258 ns on the
# legalized places). This repair sees the wires that the moves made and
# sizes, swaps pins and takes buffers out, without new buffers: with
# buffering it strung 13 buf_2 in series at one place in T34's first pass,
# which the legalization spread over 64 um and which routed at -0.645 ns.
if {$legalized < $setup_margin} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  protect_clock_nets 1
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 50 -skip_buffering
  protect_clock_nets 0
  legalize_changed $block $masters 0
  set count [estimate_changed_nets $block $before]
  puts [format "flow: worst setup slack after the repair on the legalized places, estimated: %.3f ns" \
    [expr {[sta::worst_slack_cmd max] * 1e9}]]
}

set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "flow: [expr {[llength [$block getInsts]] - [dict size $before] + $removed}] cells added, $removed removed"

# Diodes beside the hardened blocks' pins on the nets that the repair made
# (see antennas.tcl), legalized with every other cell in place
place_block_antennas 1

# The nets whose pins, cells and places are as routed, with their guides
proc unchanged_nets {block state} {
  set keep {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $state $name]} continue
    lassign [dict get $state $name] pins guides
    if {[net_pins $net] eq $pins} { dict set keep $name $guides }
  }
  return $keep
}

# Give each such net the guides of the route that it came from
proc restore_guides {block keep} {
  set tech [[ord::get_db] getTech]
  dict for {name guides} $keep {
    set net [$block findNet $name]
    $net clearGuides
    foreach entry $guides {
      lassign $entry layer via x0 y0 x1 y1 congested jumper term
      set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
        [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
  }
}

# Route again only the nets whose pins, cells or places changed
# Each other net keeps its wires and guides, so that the extracted wires that
# the repair worked on are the ones routed. Routing the whole level again
# gave every net a new route: on P20's first pass 1,401 unchanged nets' wire
# capacitance moved by over 5 fF, _11163_ of the o21ai_1 _18568_ from 71 to
# 109 fF, and the pass that its repair left at +0.081 ns routed at -0.271 ns
# on that net's path.
set keep [unchanged_nets $block $route_state]
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $keep [$net getName]]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr changed }
}
puts "flow: [dict size $keep] nets keep their wires, $changed nets routed again"
global_route -congestion_iterations 100 -congestion_report_file $reports/${step}_congestion.rpt
restore_guides $block $keep

# Unroute every net on a cell that a legalization moved
# Legalizing a round's new buffers moved their neighbours and left those
# nets' wires on the old pins, and the router then stopped on them (T10:
# checkConnectivity break, net _04688_ of a nor4 beside a buffered gate,
# then a crash). Nets on cells that moved within a global-route window keep
# routes of their new places for the router.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    dict set places [$inst getName] [list [$box xMin] [$box yMin]]
  }
  return $places
}

proc unroute_moved {places} {
  set nets {}
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![dict exists $places $name]} continue
    if {[dict get $places $name] eq [list [$box xMin] [$box yMin]]} continue
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "flow: legalization moved $moved cells, [dict size $nets] nets unrouted"
}

# Lock every placed cell, so that a round's legalization moves only its new cells
# The unrouting above kept the wires off the old pins, but the guides of
# those nets stayed where the cells had been, and the router stopped on a
# mux4 beside a buffered gate (T11: _01863_ 1 pin not visited, then
# checkConnectivity break, DRT-0206). repair_antennas also legalizes its
# diodes before the round can record the places.
proc lock_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Route and repair the antennas
set route_options [list -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_options -output_drc $reports/${step}_route_drc.rpt
save_stage ${step}_routed.odb
# A first pass of two ends here, timed on its new route
# The extraction drops the router's patches, which the second pass's new
# route makes again.
if {$pass < $passes} {
  read_routed_parasitics $::flow_corners
  report_stage ${step}_routed
  if {[namespace exists rebalance]} {
    rebalance::report "rerouted" [rebalance::measure]
  }
  exit
}
# A net that a round's diodes left violating gets buffers at its gates instead
# A round gives either buffers or diodes, never both: T13's second round did
# both, and the route then left the buffered nets open (see opens.tcl). The
# nets that a buffer round leaves violating get diodes in the next round.
set diode_nets {}
for {set round 1} {$round <= 6} {incr round} {
  if {![check_antennas -report_file $reports/5_4_antennas_$round.txt]} break
  set current [antenna_pins $reports/5_4_antennas_$round.txt]
  set stubborn {}
  dict for {net pins} $current {
    if {[dict exists $diode_nets $net]} { dict set stubborn $net $pins }
  }
  set places [cell_places]
  set locked [lock_cells]
  if {[dict size $stubborn]} {
    puts "flow: antenna repair round $round, buffers for [dict keys $stubborn]"
    buffer_antenna_pins $stubborn
    set diode_nets {}
  } else {
    puts "flow: antenna repair round $round, diodes for [dict size $current] nets"
    repair_antennas $::env(ANTENNA_CELL) -iterations 1
    detailed_placement
    set diode_nets $current
  }
  unlock_cells $locked
  unroute_moved $places
  detailed_route {*}$route_options -output_drc $reports/5_4_route_drc.rpt
}
check_antennas -report_file $reports/5_4_antennas.txt

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supply_pins

# Save before timing the result on its own extracted wires, because the
# extraction drops the router's patches (signoff found 9,762 minimum-area
# misses when the database was written after it)
save_stage 5_4_eco.odb
# Every signal net must be whole (opens.tcl), checked on the saved database's
# extraction for the same reason
require_whole_nets
read_routed_parasitics $::flow_corners
report_stage 5_4_eco
if {[namespace exists rebalance]} {
  rebalance::report "rerouted" [rebalance::measure]
}
