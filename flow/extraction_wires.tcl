# Wires of a session across the ECO stage's extraction
#
# make extraction-wires LEVEL=... [EXTRACTION_ODB=odb] [EXTRACTION_FAULT=1]
#
# Reads a routed database, extracts it as the ECO stage does before its
# repair (read_saved_parasitics, in a session of its own), and checks that
# the session's wires are as read, op by op, and that the timer has the
# extracted wires. EXTRACTION_FAULT=1 extracts in the session itself
# (read_routed_parasitics), which rewrites the wires and must fail.

source [file join [file dirname [info script]] common flow.tcl]
source [file join [file dirname [info script]] common parasitics.tcl]

proc fail_check {message} {
  puts "extraction_wires: FAIL, $message"
  exit 1
}

# Every routed signal net's wire, op by op
proc wire_ops {block} {
  set wires {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set ops {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        lappend ops $op [$decoder getPoint]
      } else {
        lappend ops $op
      }
    }
    dict set wires [$net getName] $ops
  }
  return $wires
}

set odb $::env(EXTRACTION_ODB)
if {![file exists $odb]} { fail_check "no database $odb" }
read_db $odb
read_constraints 1
set block [ord::get_db_block]
set before [wire_ops $block]
if {[dict size $before] == 0} { fail_check "$odb has no routed signal net" }
if {[info exists ::env(EXTRACTION_FAULT)] && $::env(EXTRACTION_FAULT) eq "1"} {
  read_routed_parasitics {}
} else {
  read_saved_parasitics $odb {}
}
set after [wire_ops $block]
set changed {}
dict for {name ops} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $ops} { lappend changed $name }
}
if {[llength $changed]} {
  fail_check "[llength $changed] of [dict size $before] wires changed by the extraction: [lrange $changed 0 9]"
}
# The timer must have the extracted wires: a routed net with wire capacitance
set net [lindex [dict keys $before] 0]
set capacitance [[get_nets $net] wire_capacitance [sta::cmd_scene] max]
if {$capacitance <= 0} { fail_check "net $net has no extracted wire capacitance" }
puts "extraction_wires: PASS, [dict size $before] wires as read after the extraction"
