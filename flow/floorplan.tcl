# Floorplan

source [file join [file dirname [info script]] common flow.tcl]
source [file join [file dirname [info script]] common pins.tcl]

read_verilog $results/1_synth.v
link_design $design
read_constraints

# Strip the buffers that synthesis added, keeping those that the RTL instantiates
# by name. An empty list would make remove_buffers strip every buffer.
set synthesis_buffers {}
foreach inst [get_cells -quiet _*_] {
  if {[string match sg13g2_buf_* [get_property $inst ref_name]]} {
    lappend synthesis_buffers [get_full_name $inst]
  }
}
if {[llength $synthesis_buffers]} {
  remove_buffers {*}$synthesis_buffers
}

source [file join [file dirname [info script]] scan_replace.tcl]

# Size the core from the cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_master $master
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(SITE)]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
puts [format "flow: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set halo $::env(MACRO_HALO)
if {$design eq "khojak_phy"} {
  # Size the west strip for the top's logic beside the column of partitions
  # The strip keeps its width at RTL freeze, where it was sized at the
  # utilization from the cell area then.
  set channel $::env(PARTITION_CHANNEL)
  set core_height [expr {4 * $macro_height + 3 * $channel}]
  set west_width $::env(WEST_STRIP_WIDTH)
  set core_width [expr {$west_width + $halo + $macro_width + $halo + $::env(EAST_STRIP_WIDTH)}]
  puts [format "flow: west strip %.2f um, %.1f%% of it for the cells" $west_width \
    [expr {100.0 * $cell_area / ($west_width * $core_height)}]]
} else {
  # Keep the core of RTL freeze, where two memories fitted side by side along
  # each long edge at the planned utilization
  lassign $::env(CORE_SIZE) core_width core_height
  puts [format "flow: %.1f%% of the core for cells and memories" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}
# Round up to whole sites and rows, with room for the quotient's rounding
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
puts [format "flow: core %.2f x %.2f um" $core_width $core_height]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place a macro by its lower-left corner, snapped to the manufacturing grid
proc place_macro_at {inst x y orient} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {round($x * $dbu / $grid) * $grid}]
  set y [expr {round($y * $dbu / $grid) * $grid}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "flow: [$inst getName] at [microns $x] [microns $y] $orient"
}

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

if {$design eq "khojak_phy"} {
  # Place the partitions from the north, with a hard blockage in each channel
  set x [expr {$core_x1 - $::env(EAST_STRIP_WIDTH) - $halo - $macro_width}]
  set y [expr {$core_y1 - $macro_height}]
  foreach inst [sorted_macros $::env(PARTITION_PATTERN)] {
    place_macro_at $inst $x $y R0
    if {$y > $core_y0 + 1.0} {
      set blockage_y0 [expr {round(($y - $channel) * $dbu)}]
      odb::dbBlockage_create $block [expr {round(($x - $halo) * $dbu)}] $blockage_y0 \
        [expr {round(($x + $macro_width + $halo) * $dbu)}] [expr {round($y * $dbu)}]
    }
    set y [expr {$y - $channel - $macro_height}]
  }
} else {
  # Place lane 0's memories on the north edge facing south, lane 1's on the south edge facing north
  foreach pattern [list $::env(MACRO_NORTH_PATTERN) $::env(MACRO_SOUTH_PATTERN)] \
    y [list [expr {$core_y1 - $macro_height}] $core_y0] orient {R0 MX} {
    lassign [sorted_macros $pattern] west east
    place_macro_at $west $core_x0 $y $orient
    place_macro_at $east [expr {$core_x1 - $macro_width}] $y $orient
  }
}
check_macros

# Cut rows under the macros and their halos
# Row pieces narrower than the supply strap pitch can miss the straps of a
# net, so they are dropped.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(ROW_MIN_WIDTH)

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_supply_pins

# Place the pins
constrain_pins
place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL)

report_stage 2_floorplan
save_stage 2_floorplan.odb
