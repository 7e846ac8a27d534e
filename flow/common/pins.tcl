# Pin regions

proc bterm_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc pin_region {edge y0 y1 names} {
  if {![llength $names]} return
  set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge [microns $y0] [microns $y1]]
  puts "flow: [llength $names] pins on the $edge edge from [microns $y0] to [microns $y1] um"
}

proc sorted_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Partition: SerDes side east, split by lane, and the top side west, both along the band
proc partition_pin_regions {} {
  set halo [expr {round($::env(MACRO_HALO) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set y0 [[[lindex [sorted_macros $::env(MACRO_SOUTH_PATTERN)] 0] getBBox] yMax]
  set y1 [[[lindex [sorted_macros $::env(MACRO_NORTH_PATTERN)] 0] getBBox] yMin]
  set y0 [expr {$y0 + $halo}]
  set y1 [expr {$y1 - $halo}]
  set middle [expr {($y0 + $y1) / 2}]
  set north [bterm_names $::env(PINS_EAST_NORTH)]
  set south [bterm_names $::env(PINS_EAST_SOUTH)]
  set west {}
  foreach name [bterm_names *] {
    if {$name ni $north && $name ni $south} { lappend west $name }
  }
  pin_region right $middle $y1 $north
  pin_region right $y0 $middle $south
  pin_region left $y0 $y1 $west
}

# Top: each partition's link-layer bytes and scan ports west of it, its SerDes lanes east of it
# Lane n carries link-layer byte n - 1 in the shifted alignment and byte n in
# the unshifted one, so byte n - 1 faces lane n (byte 7 faces lane 0) and
# every byte moves at most to the neighbouring lane. Only byte 7 of an
# unshifted row crosses the die, to lane 7.
proc top_pin_regions {} {
  set taken {}
  set partition 0
  foreach inst [sorted_macros $::env(PARTITION_PATTERN)] {
    set box [$inst getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set middle [expr {($y0 + $y1) / 2}]
    set west [bterm_names [list scan_in_$partition* scan_out_$partition*]]
    foreach lane [list [expr {2 * $partition}] [expr {2 * $partition + 1}]] {
      set byte [expr {($lane + 7) % 8}]
      for {set row 0} {$row < 7} {incr row} {
        for {set bit 0} {$bit < 8} {incr bit} {
          set index [expr {64 * $row + 8 * $byte + $bit}]
          lappend west "ll_tx_data\[$index\]" "ll_rx_data\[$index\]"
        }
      }
    }
    set lane [expr {2 * $partition}]
    set north [bterm_names [list serdes_tx_data_$lane* serdes_rx_data_$lane* rx_clk_$lane rx_rst_n_$lane]]
    incr lane
    set south [bterm_names [list serdes_tx_data_$lane* serdes_rx_data_$lane* rx_clk_$lane rx_rst_n_$lane]]
    pin_region left $y0 $y1 $west
    pin_region right $middle $y1 $north
    pin_region right $y0 $middle $south
    lappend taken {*}$west {*}$north {*}$south
    incr partition
  }
  set core [[ord::get_db_block] getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set span [expr {round($::env(PIN_MIDDLE_SPAN) * [[ord::get_db_block] getDbUnitsPerMicron] / 2)}]
  set rest {}
  foreach name [bterm_names *] {
    if {$name ni $taken} { lappend rest $name }
  }
  pin_region left [expr {$middle - $span}] [expr {$middle + $span}] $rest
}

proc constrain_pins {} {
  if {$::env(DESIGN) eq "khojak_phy"} {
    top_pin_regions
  } else {
    partition_pin_regions
  }
}
