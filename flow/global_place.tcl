# Global placement

source [file join [file dirname [info script]] common flow.tcl]
source [file join [file dirname [info script]] common pins.tcl]

load_stage 3_pdn.odb
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# Put the destriper's flag registers beside the partition that feeds them
# The flags cross the strip registered, so their registers and the compare
# logic in front of them stand at the partition's pins, and the long wire
# falls in the next cycle. Each register goes to the mean place of the
# partition pins in its input cone, together with the cone.
#
# The registers of one partition and their cones are then spread over a
# box west of that place, sized for FLAG_DENSITY, and the placer moves the
# other cells out of it. Put at one point each, T17's cones were spread by
# the legalization alone over 100 um or more among cells that already
# filled the strip to 65%, and after the first ECO pass the strip there
# was 85 to 105% full: the second pass's repair found no room near its
# cells, and T18's nand4_1 _22972_ drove 98 um of wire to a buffer that
# the legalization had put north of the cone (0.949 ns of slew).
proc flag_cone {flop} {
  set cone {}
  set pins {}
  set todo [list [[$flop findITerm D] getNet]]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isBlock]} {
        lappend pins $iterm
      } elseif {![$master isSequential]} {
        lappend cone $driver
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} { lappend todo [$input getNet] }
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    error "[$flop getName] has no partition pin in its input cone"
  }
  return [list $cone $pins]
}

proc place_flag_registers {patterns density} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set offset [expr {10 * $dbu}]
  set flops {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend flops $inst
        break
      }
    }
  }
  # Each partition's registers and cones, and the mean place of their pins
  set clusters {}
  foreach flop $flops {
    lassign [flag_cone $flop] cone pins
    set x 0
    set y 0
    foreach pin $pins {
      set box [$pin getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set partition [[lindex $pins 0] getInst]
    set edge [$partition getBBox]
    set x [expr {min($x / [llength $pins], [$edge xMin]) - $offset}]
    set y [expr {$y / [llength $pins]}]
    set name [$partition getName]
    dict lappend clusters $name [list $flop $cone $x $y]
  }
  set moved 0
  set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set fixed {}
  dict for {name entries} $clusters {
    # The cluster's cells, each once, and their area
    set cells {}
    set area 0.0
    set xs {}
    set ys {}
    foreach entry $entries {
      lassign $entry flop cone x y
      lappend xs $x
      lappend ys $y
      foreach cell [concat [list $flop] $cone] {
        if {[dict exists $cells [$cell getName]]} continue
        dict set cells [$cell getName] $cell
        set master [$cell getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    # A square box of the cells' area at the density, its east side at the
    # pins' place and its middle at their mean height, filled row by row
    set east [tcl::mathfunc::max {*}$xs]
    set middle [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set side [expr {sqrt($area / $density)}]
    set rows [expr {max(1, int(ceil($side / $site_height)))}]
    set west [expr {int($east - $side)}]
    set bottom [expr {int($middle - $rows * $site_height / 2)}]
    set row_area [expr {$area / $rows}]
    set x $west
    set row 0
    set used 0.0
    foreach cell [dict values $cells] {
      set master [$cell getMaster]
      set width [$master getWidth]
      if {$used > 0 && $used + double($width) * [$master getHeight] > $row_area * 1.0001 && $row < $rows - 1} {
        incr row
        set x $west
        set used 0.0
      }
      $cell setLocation $x [expr {$bottom + $row * $site_height}]
      $cell setPlacementStatus FIRM
      lappend fixed $cell
      set x [expr {$x + int($width / $density)}]
      set used [expr {$used + double($width) * [$master getHeight]}]
      incr moved
    }
    puts [format "flow: %s: %d flag registers and %d cells, %.0f um2, in %.1f x %.1f um west of x %.1f around y %.1f" \
      $name [llength $entries] [dict size $cells] [expr {$area / $dbu / $dbu}] [expr {$side / $dbu}] \
      [expr {$rows * $site_height / double($dbu)}] [expr {$east / double($dbu)}] [expr {$middle / double($dbu)}]]
  }
  puts "flow: moved $moved flag registers and cone cells beside their partitions"
  return $fixed
}

# Place the cells, then the pins by the cells, then the cells again
# Timing-driven mode stays off: at the top it stopped on an assertion in the
# timer (sta::RequiredCmp), as the kit notes warn. At the top the flag
# registers' boxes (above) are fixed for the second placement, which places
# the other cells around them, and then freed.
global_placement -skip_io -density $::env(PLACE_DENSITY)
constrain_pins
place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL)
set flag_cells {}
if {$design eq "khojak_phy"} {
  set flag_cells [place_flag_registers $::env(FLAG_REGISTERS) $::env(FLAG_DENSITY)]
  if {![llength $flag_cells]} { error "no flag register matches $::env(FLAG_REGISTERS)" }
}
global_placement -density $::env(PLACE_DENSITY)
foreach cell $flag_cells {
  $cell setPlacementStatus PLACED
}

# Put the memories' read-data flops at their pins
# The read access takes 5.6 ns of the 7 ns cycle at the slow corner, so the
# flop that takes B_DOUT must stand at the pin. The placer pulls it west
# toward its loads, up to 1.3 mm away.
proc place_memory_capture_flops {} {
  set block [ord::get_db_block]
  set offset [expr {15 * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach memory [$block getInsts] {
    if {[[$memory getMaster] getName] ne $::env(SRAM)} continue
    set outline [$memory getBBox]
    foreach iterm [$memory getITerms] {
      if {![string match {B_DOUT*} [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax]} {
        set y [expr {[$outline yMin] - $offset}]
      } else {
        set y [expr {[$outline yMax] + $offset}]
      }
      foreach sink [$net getITerms] {
        set flop [$sink getInst]
        if {$flop eq $memory || [[$sink getMTerm] getName] ne "D"} continue
        $flop setLocation $x $y
        incr moved
      }
    }
  }
  puts "flow: moved $moved read-data flops to their memory pins"
  return $moved
}
if {$design eq "khojak_lane_pair" && [place_memory_capture_flops] == 0} {
  error "no flop takes a memory's read data at its D pin"
}

# Put each generated clock's source cell at the clock pins that it drives
# An input budget against such a clock counts its source latency, and its
# network latency only through a register of this level, which a clock
# that reaches only partitions lacks. A long wire after the source cell
# then has to be matched by hold delay on every input of its partition.
# Ahead of the cell, the wire counts into the source latency and is a data
# net that repair_design buffers.
proc place_generated_clock_sources {} {
  set block [ord::get_db_block]
  set moved 0
  foreach clock [all_clocks] {
    if {![$clock is_generated]} continue
    foreach source [get_property $clock sources] {
      if {[$source is_top_level_port]} continue
      set iterm [sta::sta_to_db_pin $source]
      set net [$iterm getNet]
      if {$net eq "NULL"} { fail "[get_full_name $source], the source of [get_name $clock], drives no net" }
      set xs {}
      set ys {}
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        lassign [$sink getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      if {![llength $xs]} { fail "[get_full_name $source], the source of [get_name $clock], drives no pin" }
      set x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
      set y [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
      # A pin on a macro's edge puts the cell just outside that edge
      foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
          [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
        set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
        set offset [expr {10 * [$block getDbUnitsPerMicron]}]
        switch $side {
          0 { set x [expr {[$box xMin] - $offset}] }
          1 { set x [expr {[$box xMax] + $offset}] }
          2 { set y [expr {[$box yMin] - $offset}] }
          3 { set y [expr {[$box yMax] + $offset}] }
        }
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      lassign [$inst getLocation] old_x old_y
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      set dbu [$block getDbUnitsPerMicron]
      puts [format "flow: %s, source of %s, moved %.0f um to (%.1f, %.1f) beside its %d clock pins" \
        [$inst getName] [get_name $clock] \
        [expr {(abs($x - [$master getWidth] / 2 - $old_x) + abs($y - [$master getHeight] / 2 - $old_y)) / double($dbu)}] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $xs]]
      incr moved
    }
  }
  puts "flow: moved $moved generated clock sources to their clock pins"
}
place_generated_clock_sources

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)
estimate_parasitics -placement
# The top takes its slew margin only at global routing: taken here as well,
# it strung repeaters along the strip that cost 0.7 ns.
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(PLACE_SLEW_MARGIN) \
  -cap_margin $::env(PLACE_SLEW_MARGIN)
estimate_parasitics -placement
global_connect
check_supply_pins

report_stage 4_1_global
save_stage 4_1_global.odb
