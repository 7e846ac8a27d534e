# Wires that the ECO stage keeps
#
# make eco-wires LEVEL=... [ECO_WIRES_BEFORE=odb ECO_WIRES_AFTER=odb]
#
# Compares each signal net's wire in the database that an ECO pass starts
# from with the one that it writes. A net whose pins, cells and places are
# the same in both keeps its wire, the same segments and vias on the same
# layers, unless the router's search and repair took it up beside a changed
# net: at most ECO_WIRES_MAX_PERCENT of them (1%) may be routed anew. On
# P20's first pass, the stage that routed the whole level again routed
# 15,504 of 22,958 such nets anew, and the stage that routes only the
# changed nets 25 of 23,013. Prints PASS with the counts, or FAIL with the
# first nets routed anew, and fails when it compares no net.

proc fail_check {message} {
  puts "eco_wires: FAIL, $message"
  exit 1
}

# Pins of a net: cell, pin, master, place and orientation, or port
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] { lappend pins [list [$bterm getName]] }
  return [lsort $pins]
}

# Segments and vias of a wire, in no particular order
proc wire_shapes {wire} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || \
        $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] && $point ne $last} {
        lappend shapes [list $layer {*}[lsort [list $last $point]]]
      }
      set last $point
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      lappend shapes [list via [[$decoder getTechVia] getName] $last]
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      lappend shapes [list via [[$decoder getVia] getName] $last]
      set layer [[$decoder getLayer] getName]
    }
  }
  return [lsort -unique $shapes]
}

# Each routed signal net's pins and wire, read in a database of its own
proc routed_nets {odb} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $odb} message]} { fail_check "$odb could not be read: $message" }
  set nets {}
  foreach net [[[$db getChip] getBlock] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set nets [$net getName] [list [net_pins $net] [wire_shapes [$net getWire]]]
  }
  odb::dbDatabase_destroy $db
  return $nets
}

foreach name {ECO_WIRES_BEFORE ECO_WIRES_AFTER} {
  if {![file exists $::env($name)]} { fail_check "no database $::env($name)" }
}
set before [routed_nets $::env(ECO_WIRES_BEFORE)]
set after [routed_nets $::env(ECO_WIRES_AFTER)]

set unchanged 0
set changed 0
set anew {}
dict for {name entry} $before {
  lassign $entry pins shapes
  if {![dict exists $after $name] || [lindex [dict get $after $name] 0] ne $pins} {
    incr changed
    continue
  }
  incr unchanged
  if {[lindex [dict get $after $name] 1] ne $shapes} { lappend anew $name }
}
if {$unchanged == 0} { fail_check "no net with the same pins in both databases" }
set limit [expr {[info exists ::env(ECO_WIRES_MAX_PERCENT)] ? $::env(ECO_WIRES_MAX_PERCENT) : 1.0}]
set share [expr {100.0 * [llength $anew] / $unchanged}]
set counts [format "%d of %d nets with unchanged pins routed anew (%.2f%%, at most %s%%)" \
  [llength $anew] $unchanged $share $limit]
if {$share > $limit} { fail_check "$counts: [lrange $anew 0 9]" }
puts "eco_wires: PASS, $counts; $changed nets changed"
