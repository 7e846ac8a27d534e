# Floorplan and scan targets

source flow/common/flow.tcl

set block_errors {}
proc miss {message} {
  lappend ::block_errors $message
  puts "targets: MISS $message"
}
proc pass {message} {
  puts "targets: ok   $message"
}

# Read the stitched database, and the floorplan for its starting utilization
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set start_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set start_area [expr {$start_area + $area}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
# Measure the top's west strip, which the floorplan sizes for its logic
set strip_edge [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_edge [expr {min($strip_edge, [[$inst getBBox] xMin])}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $strip_edge} {
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
}

# Count the partition's memories in its utilization, and at the top only the
# cells against the west strip, since the partitions fill the rest of the core
if {$::env(DESIGN) eq "khojak_lane_pair"} {
  set start_utilization [expr {100.0 * $start_area / $core_area}]
} else {
  set start_utilization [expr {100.0 * $cell_area / $row_area}]
}

read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Apply a deliberate fault, when a test of this check asks for one
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
  puts "targets: applying $::env(CHECK_FAULT)"
  source $::env(CHECK_FAULT)
}

# Check the starting utilization against the floorplan target
set target $::env(CORE_UTILIZATION)
if {abs($start_utilization - $target) <= 1.5} {
  pass [format "starting utilization %.1f%% (target %s%%)" $start_utilization $target]
} else {
  miss [format "starting utilization %.1f%%, target %s%% within 1.5 points" $start_utilization $target]
}

# Check the partition's outline ratio
if {$::env(DESIGN) eq "khojak_lane_pair"} {
  set ratio [expr {double([$core dx]) / [$core dy]}]
  if {abs($ratio - $::env(CORE_ASPECT)) <= 0.1} {
    pass [format "core width to height %.2f (target %s)" $ratio $::env(CORE_ASPECT)]
  } else {
    miss [format "core width to height %.2f, target %s within 0.1" $ratio $::env(CORE_ASPECT)]
  }
}

# Collect the macros and the standard cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
    lappend cells $inst
  }
}

# Check macro orientation and side: north memories R0 in the north half, south ones MX
if {$::env(DESIGN) eq "khojak_lane_pair"} {
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach {pattern orient side} [list $::env(MACRO_NORTH_PATTERN) R0 north $::env(MACRO_SOUTH_PATTERN) MX south] {
    set count 0
    foreach inst $macros {
      if {![string match $pattern [$inst getName]]} continue
      incr count
      set box [$inst getBBox]
      set in_north [expr {[$box yMin] >= $middle}]
      if {[$inst getOrient] ne $orient} {
        miss "[$inst getName] is [$inst getOrient], expected $orient"
      } elseif {($side eq "north") != $in_north} {
        miss "[$inst getName] lies outside the $side half"
      } else {
        pass "[$inst getName] $orient in the $side half"
      }
    }
    if {$count != 2} {
      miss "$count memories match $pattern, expected 2"
    }
  }
} else {
  set previous ""
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set box [$inst getBBox]
    if {$previous ne "" && [$box yMax] >= [$previous yMin]} {
      miss "[$inst getName] does not stand south of the partition before it"
    }
    if {$previous ne ""} {
      set channel [expr {double([$previous yMin] - [$box yMax]) / $dbu}]
      if {$channel > $::env(PARTITION_CHANNEL) + 0.5} {
        miss [format "channel above %s is %.1f um, at most %s" [$inst getName] $channel $::env(PARTITION_CHANNEL)]
      }
    }
    set previous $box
  }
  pass "[llength $macros] partitions in one column, north to south"
}

# Check keep-outs: no standard cell within the halo of a macro
set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
set intruders 0
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        miss "[$inst getName] at ([expr {[$box xMin] / $dbu}], [expr {[$box yMin] / $dbu}]) lies within the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell within $::env(MACRO_HALO) um of a macro"
} else {
  miss "$intruders cells within the keep-outs"
}

# Check pin sides: SerDes and lane clock pins east, the rest west
set east_patterns {serdes_* rx_clk_* rx_rst_n_*}
set wrong 0
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pins
  set name [$bterm getName]
  set east 0
  foreach pattern $east_patterns {
    if {[string match $pattern $name]} { set east 1 }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set on_east [expr {[$box xMax] >= [$die xMax]}]
      set on_west [expr {[$box xMin] <= [$die xMin]}]
      if {($east && !$on_east) || (!$east && !$on_west)} {
        incr wrong
        if {$wrong <= 5} {
          miss "pin $name is not on the [expr {$east ? "east" : "west"}] edge"
        }
      }
      if {[[$box getTechLayer] getRoutingLevel] > 5} {
        incr wrong
        miss "pin $name lies above Metal5"
      }
    }
  }
}
if {$wrong == 0} {
  pass "$pins pins on their edges, on Metal5 or below"
}

# Check the routing layers of the flow
set top_layer [lindex [split $::env(ROUTING_LAYERS) -] end]
if {$top_layer eq "Metal5"} {
  pass "signal routing ends at Metal5"
} else {
  miss "signal routing ends at $top_layer, expected Metal5"
}

# Find what a scan net feeds, through buffers: scan flops by SCD, lockups by D, or the output port
proc scan_targets {net out_name} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_name} { lappend found PORT }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [$master getName] eq $::env(LOCKUP_CELL))} {
        lappend found $inst
      } elseif {$pin eq "A" && [string match sg13g2_buf_* [$master getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# Check the chains: walk each from its scan input to its scan output
set chain_count 0
set chained {}
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
  set in_name "$::env(SCAN_IN_BUS)\[$k\]"
  set out_name "$::env(SCAN_OUT_BUS)\[$k\]"
  set net [[$block findBTerm $in_name] getNet]
  set length 0
  set reached 0
  set broken ""
  for {set step 0} {$step < 2000} {incr step} {
    set targets [scan_targets $net $out_name]
    if {$targets eq "PORT"} {
      set reached 1
      break
    }
    if {[llength $targets] != 1} {
      set broken "[llength $targets] scan targets after $length flops"
      break
    }
    set next [lindex $targets 0]
    if {[[$next getMaster] getName] ne $::env(LOCKUP_CELL)} {
      incr length
      dict set chained [$next getName] $k
    }
    set net [[$next findITerm Q] getNet]
  }
  if {!$reached} {
    miss "chain $k does not reach $out_name ($broken)"
  } elseif {$length > $::env(SCAN_CHAIN_MAX)} {
    miss "chain $k holds $length flops, at most $::env(SCAN_CHAIN_MAX)"
  } else {
    incr chain_count
    pass "chain $k holds $length flops"
  }
}

# Check that every scan flop is on a chain
set scan_flops 0
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
if {$scan_flops == [dict size $chained]} {
  pass "all $scan_flops scan flops are on the chains"
} else {
  miss "[expr {$scan_flops - [dict size $chained]}] of $scan_flops scan flops are on no chain"
}

if {[llength $block_errors]} {
  puts "targets: [llength $block_errors] targets missed"
  exit 1
}
puts "targets: every floorplan and scan target is met"
