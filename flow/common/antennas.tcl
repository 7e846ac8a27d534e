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
