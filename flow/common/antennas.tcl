# Antenna diodes at the hardened blocks' edges

# Put a diode beside every input of a hardened block (the partition's
# memories, the top's partitions) and beside every gate that such a block
# drives. check_antennas sees neither the gates and drivers behind a
# block's pins nor the metal inside it: the top's abstract of a partition
# has no antenna values, and the memory's LEF gives its inputs' own wire as
# ANTENNAMAXAREACAR 82.4 on Metal2, 41% of the kit's limit of 200, which
# the router's check does not add. The strict antenna check
# (flow/strict_antennas) measures these nets on the GDS.
#
# A net that had a diode before the call gets none, and within one call a
# pin gets none where a diode of the call stands within reach of it on the
# same net; so the ECO stage calls this again after its repair for the nets
# that the repair made. (The diodes legalized at global route lie up to
# 160 um from their pins, so distance alone can't tell an old net from a
# new one.) The nets with a tie cell as their driver get their diodes last, so
# that the diodes of the other nets take the free sites nearest their pins:
# beside the partition's memories the rows outside the halo are full. With
# lock set, every other placed cell stays where it is while the new diodes
# are legalized.
proc place_block_antennas {{lock 0}} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
  set ties [list [lindex $::env(TIEHI_CELL_PORT) 0] [lindex $::env(TIELO_CELL_PORT) 0]]
  set units [$block getDefUnits]
  set reach [expr {round(($::env(MACRO_HALO) + 20) * $units)}]
  set inputs 0
  set gates 0
  # Each wanted diode: its net, its place and whether a tie cell drives the net
  set wanted {{} {}}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[$iterm isInputSignal]} {
        incr inputs
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          set box [$iterm getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set tied 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in $ties} { set tied 1 }
        }
        lset wanted $tied [concat [lindex $wanted $tied] [list [list $net $x $y]]]
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          if {[$sink getInst] eq $inst || ![$sink isInputSignal]} continue
          if {[[$sink getInst] getMaster] eq $diode} continue
          incr gates
          lassign [[$sink getInst] getLocation] x y
          lset wanted 0 [concat [lindex $wanted 0] [list [list $net $x $y]]]
        }
      }
    }
  }
  # The nets that have a diode already
  set protected {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $diode} continue
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL"} { dict set protected [$net getName] 1 }
  }
  set placed {}
  foreach group $wanted {
    set new {}
    foreach entry $group {
      lassign $entry net x y
      if {[dict exists $protected [$net getName]]} continue
      if {[diode_within $net $x $y $reach $diode]} continue
      lappend new [add_diode $diode $net $x $y]
    }
    if {![llength $new]} continue
    # Legalize the new diodes with the earlier ones, and with lock every
    # other cell, in place
    set names {}
    foreach inst $new { dict set names [$inst getName] 1 }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $names [$inst getName]]} continue
      if {!$lock && ![dict exists $placed [$inst getName]]} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach inst $new { dict set placed [$inst getName] 1 }
  }
  puts "flow: [dict size $placed] antenna diodes placed at the hardened blocks, for $inputs block inputs and $gates gates that blocks drive"
  if {[dict size $placed]} { global_connect }
}

# Whether a diode on the net stands within reach of a point
proc diode_within {net x y reach diode} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getMaster] ne $diode} continue
    lassign [$inst getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $reach} { return 1 }
  }
  return 0
}

proc add_diode {master net x y} {
  set block [ord::get_db_block]
  set index [incr ::block_antennas]
  while {[$block findInst block_antenna_$index] ne "NULL"} { set index [incr ::block_antennas] }
  set inst [odb::dbInst_create $block $master block_antenna_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return $inst
}
set ::block_antennas 0

# The violating pins of each net in a check_antennas report
proc antenna_pins {report} {
  set pins {}
  set net ""
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst pin]} {
      if {$net eq ""} { fail "$report names pin $inst/$pin before any net" }
      dict lappend pins $net [list $inst $pin]
    }
  }
  close $channel
  return $pins
}

# Drive each named gate pin from a buffer of its own beside it
# A diode beside the gate does not help where the router joins it to the net
# above the long wire: P8 kept net4544 (one wire4544 buffer to two restart
# registers 340 um apart, ratio 297 on Metal2 against 200) through three
# rounds, one diode each. The buffer leaves the gate only the short wire
# from its own output. Each changed net is unrouted for the rounds' router.
proc buffer_antenna_pins {pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ANTENNA_BUFFER)]
  global_route -start_incremental
  set count 0
  dict for {name entries} $pins {
    set net [$block findNet $name]
    if {$net eq "NULL"} { fail "antenna net $name is not in the design" }
    foreach entry $entries {
      lassign $entry inst_name pin
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { fail "antenna pin $inst_name/$pin is not in the design" }
      set iterm [$inst findITerm $pin]
      lassign [$iterm getAvgXY] found x y
      incr ::antenna_buffers
      set buffer [odb::dbInst_create $block $master antenna_buffer_$::antenna_buffers]
      set output [odb::dbNet_create $block antenna_net_$::antenna_buffers]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $iterm disconnect
      $iterm connect $output
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      incr count
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  detailed_placement
  global_connect
  global_route -end_incremental
  puts "flow: drove $count antenna pins from buffers of their own"
}
set ::antenna_buffers 0
