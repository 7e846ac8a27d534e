# Antenna diodes at the partitions' edges

# Put a diode beside every partition input and beside every gate that a
# partition drives. The partition's abstract has no antenna values, so the
# router's check can't see the gates and drivers behind its pins.
proc place_partition_antennas {} {
  if {![info exists ::env(PARTITION_CELL)]} return
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION_CELL)} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        add_diode $diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [incr count]
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          if {[$sink getInst] eq $inst || ![$sink isInputSignal]} continue
          lassign [[$sink getInst] getLocation] x y
          add_diode $diode $net $x $y [incr count]
        }
      }
    }
  }
  puts "flow: placed $count antenna diodes at the partitions"
  detailed_placement
  global_connect
}

proc add_diode {master net x y index} {
  set inst [odb::dbInst_create [ord::get_db_block] $master partition_antenna_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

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
