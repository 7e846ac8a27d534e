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
read_liberty $::env(STDCELL_LIB_$corner)
foreach lib $::env(MACRO_LIBS_$corner) {
  read_liberty $lib
}

source [file join [file dirname [info script]] checks.tcl]

# The flow times all modes at once, with test_mode and scan_en left free
proc read_constraints {} {
  set ::flow_merged_modes 1
  read_sdc $::env(SDC_FILE)
  source $::env(RC_FILE)
  set_dont_use $::env(REPAIR_DONT_USE)
  check_constraints
}

proc load_stage {odb} {
  read_db $::env(RESULTS_DIR)/$odb
  read_constraints
}

proc save_stage {odb} {
  write_db $::env(RESULTS_DIR)/$odb
  puts "flow: wrote $::env(RESULTS_DIR)/$odb"
}

proc report_stage {stage} {
  set summary $::env(REPORTS_DIR)/$stage.txt
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/${stage}_paths.txt
  report_wns -digits 3 > $summary
  report_tns -digits 3 >> $summary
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
