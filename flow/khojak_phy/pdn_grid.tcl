# Top power grid

# Top straps over the whole die, fed from the west edge
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) \
  -pitch $::env(PDN_TM1_PITCH) -offset $::env(PDN_TM1_OFFSET) -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(PDN_TM2_WIDTH) \
  -pitch $::env(PDN_TM2_PITCH) -offset $::env(PDN_TM2_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# TopMetal1 trunks from the west edge, which spread each tap's current over
# the TopMetal2 straps of its net. They are a grid of their own so that they
# get no via stacks down to the rails, whose tracks the west strip needs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_width $::env(PDN_TRUNK_WIDTH)
set trunk_spacing $::env(PDN_TRUNK_SPACING)
set trunk_offset [expr {double([[$block getDieArea] xMin] - [[$block getCoreArea] xMin]) / $dbu + $trunk_width / 2.0}]
define_pdn_grid -name trunks -voltage_domains Core
add_pdn_stripe -grid trunks -layer TopMetal1 -width $trunk_width -spacing $trunk_spacing \
  -pitch [expr {2 * ($trunk_width + $trunk_spacing)}] -offset $trunk_offset \
  -number_of_straps $::env(PDN_TRUNK_PAIRS) -extend_to_boundary
add_pdn_connect -grid trunks -layers {TopMetal1 TopMetal2}

# Join each partition's TopMetal1 pins from TopMetal2
define_pdn_grid -name partitions -macro -cells $::env(PARTITION_CELL) -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# The top's supply pins are only the west-edge taps below, so pdngen adds none
pdngen -dont_add_pins

# Count the trunks, which pdngen drops without an error when a strap of the
# core grid overlaps them
set layer [[ord::get_db_tech] findLayer TopMetal1]
set width [expr {round($trunk_width * $dbu)}]
foreach name {VDD VSS} {
  set trunks 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer && [$box getDX] == $width && [$box getDY] > $width} {
        incr trunks
      }
    }
  }
  if {$trunks != $::env(PDN_TRUNK_PAIRS)} {
    error "flow: $trunks TopMetal1 trunks for $name, expected $::env(PDN_TRUNK_PAIRS)"
  }
  puts "flow: $trunks TopMetal1 trunks for $name"
}

# Mark the west-edge supply taps on TopMetal2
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
