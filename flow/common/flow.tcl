# Stage set-up

set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)

# Read the kit and macro views, at the slow corner unless a stage asks for another
set corner [string toupper [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]]
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Read both timing corners for the stages from the clock tree on
set ::flow_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : ""}]
if {[llength $::flow_corners] > 1} {
  define_corners {*}$::flow_corners
  foreach name $::flow_corners {
    set upper [string toupper $name]
    read_liberty -corner $name $::env(STDCELL_LIB_$upper)
    foreach lib $::env(MACRO_LIBS_$upper) {
      read_liberty -corner $name $lib
    }
  }
} else {
  read_liberty $::env(STDCELL_LIB_$corner)
  foreach lib $::env(MACRO_LIBS_$corner) {
    read_liberty $lib
  }
}

source [file join [file dirname [info script]] checks.tcl]

# Wire and via resistance for estimates and extraction
# The platform's RC script gives every cut a tenth of the resistance that the
# technology LEF gives it (Via1 2 ohm against 20), which the read path of P8
# showed: the flow's own extraction passed it, sign-off read -0.047 ns. Each
# cut layer takes the LEF's value here, in kilo-ohm.
proc set_routing_rc {} {
  source $::env(RC_FILE)
  set cuts 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set ohms [lef_cut_resistance [$layer getName]]
    set_layer_rc -via [$layer getName] -resistance [expr {$ohms / 1000.0}]
    incr cuts
  }
  if {$cuts == 0} { fail "the technology has no cut layers" }
}

# One cut layer's RESISTANCE statement in the technology LEF, in ohm
proc lef_cut_resistance {name} {
  if {![info exists ::lef_cut_resistances]} {
    set ::lef_cut_resistances {}
    set channel [open $::env(TECH_LEF)]
    set layer ""
    set type ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^LAYER\s+(\S+)} $line -> layer]} { set type ""; continue }
      if {[regexp {^\s+TYPE\s+(\S+)\s*;} $line -> type]} continue
      if {$type eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        dict set ::lef_cut_resistances $layer $ohms
      }
      if {[regexp {^END\s+(\S+)} $line -> ended] && $ended eq $layer} { set layer ""; set type "" }
    }
    close $channel
  }
  if {![dict exists $::lef_cut_resistances $name]} {
    fail "$::env(TECH_LEF) gives cut layer $name no RESISTANCE"
  }
  return [dict get $::lef_cut_resistances $name]
}

# The flow times all modes at once, with test_mode and scan_en left free
# After the clock tree, the SDC measures the port budgets from the tree's mean arrival
proc read_constraints {{tree 0}} {
  set ::flow_merged_modes 1
  set ::clock_tree_built $tree
  read_sdc $::env(SDC_FILE)
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
  set_routing_rc
  set_dont_use $::env(REPAIR_DONT_USE)
  check_constraints
}

proc load_stage {odb {tree 0}} {
  read_db $::env(RESULTS_DIR)/$odb
  read_constraints $tree
}

proc save_stage {odb} {
  write_db $::env(RESULTS_DIR)/$odb
  puts "flow: wrote $::env(RESULTS_DIR)/$odb"
}

proc report_stage {stage} {
  set summary $::env(REPORTS_DIR)/$stage.txt
  check_unique_names
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/${stage}_paths.txt
  report_wns -digits 3 > $summary
  report_tns -digits 3 >> $summary
  if {$::clock_tree_built} {
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
      -digits 3 > $::env(REPORTS_DIR)/${stage}_hold_paths.txt
    report_worst_slack -min -digits 3 >> $summary
    report_tns -min -digits 3 >> $summary
  }
  set channel [open $summary a]
  puts $channel [cell_counts]
  puts $channel [utilization]
  close $channel
  puts "flow: $stage summary"
  puts [read_file $summary]
}

proc read_file {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

# Report cell and macro area against the core
proc utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [format "cell_area %.0f um2 macro_area %.0f um2 core_area %.0f um2 utilization %.1f %%" \
    $cells $macros $core_area [expr {100.0 * ($cells + $macros) / $core_area}]]
}

# Count logic cells apart from buffers and flops
proc cell_counts {} {
  set cells 0
  set buffers 0
  set flops 0
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    set name [$master getName]
    if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} continue
    incr cells
    if {[string match sg13g2_buf_* $name]} { incr buffers }
    if {[regexp {^sg13g2_s?df} $name]} { incr flops }
  }
  return "cells $cells buffers $buffers flops $flops macros $macros"
}

# Mark or clear the nets of the clock network as untouchable, from the
# register clock pins back to the ports through buffers, clock muxes and
# clock gates
proc protect_clock_nets {protect} {
  set block [ord::get_db_block]
  set through {sg13g2_buf_* A sg13g2_inv_* A sg13g2_mux2_* {A0 A1} sg13g2_slgcp_* CLK}
  set todo {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend todo [[$iterm getNet] getName]
    }
  }
  set found {}
  while {[llength $todo]} {
    set todo [lassign $todo name]
    if {[dict exists $found $name]} continue
    dict set found $name 1
    set net [$block findNet $name]
    $net setDoNotTouch $protect
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      foreach {pattern inputs} $through {
        if {![string match $pattern [[$inst getMaster] getName]]} continue
        foreach input $inputs {
          set source [[$inst findITerm $input] getNet]
          if {$source ne "NULL"} { lappend todo [$source getName] }
        }
      }
    }
  }
  puts "flow: [expr {$protect ? "protected" : "released"}] [dict size $found] clock nets"
}

