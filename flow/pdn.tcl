# Power grid

source [file join [file dirname [info script]] common flow.tcl]

read_db $results/2_floorplan.odb
global_connect

set_voltage_domain -name Core -power VDD -ground VSS
set rail_width $::env(PDN_RAIL_WIDTH)

if {$design eq "khojak_phy"} {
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
} else {
  # Rails, Metal5 straps and the TopMetal1 straps that are the partition's supply pins
  define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
  add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer Metal5 -width $::env(PDN_M5_WIDTH) \
    -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
  add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) \
    -pitch $::env(PDN_TM1_PITCH) -offset $::env(PDN_TM1_OFFSET)
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
  add_pdn_connect -grid core -layers {Metal5 TopMetal1}

  # Cross each memory's Metal4 supply pins with Metal5
  define_pdn_grid -name memories -macro -cells $::env(SRAM) -halo $::env(MACRO_HALO) -grid_over_boundary
  add_pdn_stripe -grid memories -layer Metal5 -width $::env(PDN_SRAM_M5_WIDTH) \
    -pitch $::env(PDN_SRAM_M5_PITCH) -offset $::env(PDN_SRAM_M5_OFFSET)
  add_pdn_connect -grid memories -layers {Metal4 Metal5}
  add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
}

# The top's supply pins are only the west-edge taps below, so pdngen adds none
if {$design eq "khojak_phy"} {
  pdngen -dont_add_pins
} else {
  pdngen
}

# Mark the west-edge supply taps on TopMetal2
if {$design eq "khojak_phy"} {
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
}

global_connect
check_supply_pins
check_grid
check_macros

save_stage 3_pdn.odb
