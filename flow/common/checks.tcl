# Stage checks

proc fail {message} {
  puts "flow: ERROR $message"
  exit 1
}

# Fail on an unconstrained endpoint, an unclocked register, a loop or a lost generated clock
proc check_constraints {} {
  set file $::env(REPORTS_DIR)/check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $file
  set problems {}
  set endpoints {}
  foreach line [split [read_file $file] \n] {
    if {[string match Warning:* $line]} {
      set section [expr {[string match "*unconstrained endpoint*" $line] ? "endpoints" : "other"}]
      if {$section eq "other"} { lappend problems $line }
    } elseif {[string trim $line] ne "" && $section eq "endpoints"} {
      lappend endpoints [string trim $line]
    } elseif {[string trim $line] ne ""} {
      lappend problems $line
    }
  }

  # check_setup also lists endpoints that only a set_max_delay from an input bounds
  set loose {}
  foreach name $endpoints {
    set object [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
    set ends [find_timing_paths -to $object -path_delay max -unconstrained -endpoint_path_count 1]
    if {![llength $ends] || [[lindex $ends 0] is_unconstrained]} {
      lappend loose $name
    }
  }
  if {[llength $loose]} {
    lappend problems "[llength $loose] unconstrained endpoints:" {*}[lrange $loose 0 49]
  }
  if {[llength $problems]} {
    fail "timing is incompletely constrained ($file):\n[join $problems \n]"
  }
  puts "flow: every endpoint is constrained"
}

# Fail on a macro that lies outside the core, off the manufacturing grid or on another macro
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set errors {}
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend errors "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $corners x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    foreach value [concat $corners [$inst getOrigin]] {
      if {$value % $grid} {
        lappend errors "$name is off the manufacturing grid"
        break
      }
    }
    foreach {other box0 box1 box2 box3} $placed {
      if {$x0 < $box2 && $box0 < $x1 && $y0 < $box3 && $box1 < $y1} {
        lappend errors "$name overlaps $other"
      }
    }
    lappend placed $name {*}$corners
  }
  if {[llength $errors]} {
    fail "illegal macros:\n[join $errors \n]"
  }
  puts "flow: [expr {[llength $placed] / 5}] macros are legal"
}

# Fail on a supply pin that global_connect left without a net
proc check_supply_pins {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $missing]} {
    fail "[llength $missing] supply pins are unconnected:\n[join [lrange $missing 0 19] \n]"
  }
  puts "flow: every supply pin is connected"
}

# Fail on a net that has the name of a cell
# A parasitics file names a net's inner nodes NET:INDEX and a cell's pins
# CELL:PIN, so a reader that finds a cell of the net's name drops those nodes:
# T8's trunk buffers drove nets of their own names, and 379 nets were read
# with no or partial parasitics.
proc check_unique_names {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] 1
  }
  set shared {}
  foreach net [$block getNets] {
    if {[dict exists $cells [$net getName]]} { lappend shared [$net getName] }
  }
  if {[llength $shared]} {
    fail "[llength $shared] nets have the name of a cell, such as [lrange $shared 0 4]"
  }
}

# Fail on a supply net that does not reach every cell and macro
proc check_grid {} {
  foreach net {VDD VSS} {
    set file $::env(REPORTS_DIR)/grid_$net.rpt
    if {[catch {check_power_grid -net $net -error_file $file} result] || !$result} {
      fail "$net fails check_power_grid ($file): $result"
    }
  }
  puts "flow: VDD and VSS pass check_power_grid"
}
