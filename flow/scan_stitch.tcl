# Scan stitching by location

source [file join [file dirname [info script]] common flow.tcl]

load_stage 4_1_global.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# Group the scan flops by their functional clock
set domains {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clocks {}
  foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
    set name [get_name $clock]
    set test 0
    foreach pattern $::env(TEST_CLOCKS) {
      if {[string match $pattern $name]} { set test 1 }
    }
    if {!$test} { lappend clocks $name }
  }
  if {[llength $clocks] != 1} {
    fail "[$inst getName] has functional clocks {$clocks}, so its scan domain is unclear"
  }
  dict lappend domains [lindex $clocks 0] $inst
}

# Order each domain in rows, west to east and back, and the domains from north to south
proc serpentine {insts bin} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $bin)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 -decreasing [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set bin [expr {round($::env(SCAN_ROW_BIN) * $dbu)}]
set ranked {}
dict for {domain insts} $domains {
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [lindex [$inst getLocation] 1]}]
  }
  lappend ranked [list [expr {$total / [llength $insts]}] $domain]
}
set order {}
foreach item [lsort -real -index 0 -decreasing $ranked] {
  set domain [lindex $item 1]
  foreach inst [serpentine [dict get $domains $domain] $bin] {
    lappend order [list $domain $inst]
  }
  puts "flow: domain $domain has [llength [dict get $domains $domain]] scan flops"
}

set count [llength $order]
set longest [expr {($count + $chains - 1) / $chains}]
if {$longest > $::env(SCAN_CHAIN_MAX)} {
  fail "$count scan flops need chains of $longest, more than $::env(SCAN_CHAIN_MAX)"
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc new_cell {master name location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  if {[set net [$iterm getNet]] eq "NULL"} {
    set net [new_net [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# Walk back from a scan output port to the tie cell that the RTL drives it with
proc remove_tie {bterm} {
  set net [$bterm getNet]
  set sink [list bterm $bterm]
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      fail "[$bterm getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tielo $master]} break
    if {![string match sg13g2_buf_* $master]} {
      fail "[$bterm getName] is driven by $master, not by a tie cell"
    }
    set sink [list iterm [$driver findITerm A]]
    set net [[$driver findITerm A] getNet]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
    fail "the tie cell of [$bterm getName] drives other loads"
  }
  odb::dbInst_destroy $driver
  lassign $sink kind term
  $term disconnect
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  return $sink
}

# Stitch each chain, with a lockup latch wherever the clock domain changes
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %6s %8s  %-40s %s" chain flops lockups first last]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set members [lrange $order $first $last]

  # Buffer the chain input at its port
  set scan_in [$block findBTerm "$::env(SCAN_IN_BUS)\[$chain\]"]
  set first_flop [lindex $members 0 1]
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
  set buffer [new_cell $::env(PORT_BUFFER_CELL) scan_in_buffer_$chain [list [$pin_box xMin] [$pin_box yMin]]]
  [$buffer findITerm A] connect [$scan_in getNet]
  set previous_net [new_net scan_in_buffered_$chain]
  [$buffer findITerm X] connect $previous_net
  set previous_domain ""
  set previous_flop ""
  set chain_lockups 0

  foreach member $members {
    lassign $member domain flop
    if {$previous_flop ne "" && $domain ne $previous_domain} {
      set name scan_lockup_${previous_domain}_to_${domain}_$lockups
      set latch [new_cell $::env(LOCKUP_CELL) $name [$previous_flop getLocation]]
      set tie [new_cell sg13g2_tiehi scan_tie_$lockups [$previous_flop getLocation]]
      set tie_net [new_net scan_tie_${lockups}_high]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      set previous_net [new_net ${name}_q]
      [$latch findITerm Q] connect $previous_net
      incr lockups
      incr chain_lockups
    }
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    set previous_net [output_net $flop]
    set previous_domain $domain
    set previous_flop $flop
  }

  # Replace the tie on the chain output by the last flop
  lassign [remove_tie [$block findBTerm "$::env(SCAN_OUT_BUS)\[$chain\]"]] kind term
  if {$kind eq "iterm"} {
    $term connect $previous_net
  } else {
    set buffer [new_cell $::env(PORT_BUFFER_CELL) scan_out_buffer_$chain [$previous_flop getLocation]]
    [$buffer findITerm A] connect $previous_net
    set port_net [new_net scan_out_buffered_$chain]
    [$buffer findITerm X] connect $port_net
    $term connect $port_net
  }
  puts $report [format "%-6d %6d %8d  %-40s %s" $chain [llength $members] $chain_lockups \
    [$first_flop getName] [$previous_flop getName]]
}
close $report
puts "flow: stitched $count scan flops into $chains chains with $lockups lockup latches"
puts [read_file $::env(REPORTS_DIR)/scan_chains.txt]

# Repair the new nets and check the result
global_connect
check_supply_pins
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
check_constraints

report_stage 4_2_scan
save_stage 4_2_scan.odb
