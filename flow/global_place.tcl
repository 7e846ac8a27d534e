# Global placement

source [file join [file dirname [info script]] common flow.tcl]
source [file join [file dirname [info script]] common pins.tcl]

load_stage 3_pdn.odb
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# Place the cells, then the pins by the cells, then the cells again
# Timing-driven mode stays off: at the top it stopped on an assertion in the
# timer (sta::RequiredCmp), as the kit notes warn.
global_placement -skip_io -density $::env(PLACE_DENSITY)
constrain_pins
place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL)
global_placement -density $::env(PLACE_DENSITY)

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

# Put the destriper's flag registers beside the partition that feeds them
# The flags cross the strip registered, so their registers and the compare
# logic in front of them stand at the partition's pins, and the long wire
# falls in the next cycle. Each register goes to the mean place of the
# partition pins in its input cone, together with the cone.
proc place_flag_registers {patterns} {
  set block [ord::get_db_block]
  set offset [expr {10 * [$block getDbUnitsPerMicron]}]
  set moved 0
  set flops {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend flops $inst
        break
      }
    }
  }
  foreach flop $flops {
    # Walk the input cone back to the partition pins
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

    # Place it west of the partition edge, level with the pins' mean
    set x 0
    set y 0
    foreach pin $pins {
      set box [$pin getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set edge [[[lindex $pins 0] getInst] getBBox]
    set x [expr {min($x / [llength $pins], [$edge xMin]) - $offset}]
    set y [expr {$y / [llength $pins]}]
    foreach cell [concat [list $flop] $cone] {
      $cell setLocation $x $y
      incr moved
    }
  }
  puts "flow: moved $moved flag registers and cone cells beside their partitions"
  return $moved
}
if {$design eq "khojak_phy" && [place_flag_registers $::env(FLAG_REGISTERS)] == 0} {
  error "no flag register matches $::env(FLAG_REGISTERS)"
}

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
