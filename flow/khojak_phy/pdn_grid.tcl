# Top power grid

# Top straps over the whole die, fed from the west edge
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) \
  -pitch $::env(PDN_TM1_PITCH) -offset $::env(PDN_TM1_OFFSET)
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(PDN_TM2_WIDTH) \
  -pitch $::env(PDN_TM2_PITCH) -offset $::env(PDN_TM2_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join each partition's TopMetal1 pins from TopMetal2
define_pdn_grid -name partitions -macro -cells $::env(PARTITION_CELL) -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# The top's supply pins are only the west-edge taps below, so pdngen adds none
pdngen -dont_add_pins

# Mark the west-edge supply taps on TopMetal2
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set die [$block getDieArea]
set length [expr {round($::env(PDN_TAP_LENGTH) * [$block getDbUnitsPerMicron])}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer && [$box xMin] == [$die xMin]} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  set count [llength $straps]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set taps $::env(PDN_TAPS)
  for {set tap 0} {$tap < $taps} {incr tap} {
    lassign [lindex $straps [expr {int(($tap + 0.5) * $count / $taps)}]] y0 y1
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [$die xMin] $y0 [expr {[$die xMin] + $length}] $y1
    $bpin setPlacementStatus FIRM
  }
  puts "flow: $taps taps for $name on TopMetal2 over $count straps"
}
