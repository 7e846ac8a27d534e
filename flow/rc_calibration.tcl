# Placement estimates against the extracted wires of a routed stage
#
# make rc-calibration LEVEL=khojak_phy RC_STAGE=6_final.odb RC_FACTORS="1.0 1.12 1.3 1.5"
#
# Times the stage on its extracted wires (capacitance scaled as sign-off
# scales it at the session's corner), then on placement estimates with the
# kit's wire capacitance of every layer scaled by each factor, and prints
# the worst and total setup slack of each. The factor whose estimates come
# nearest the extraction is the one for the ECO stage's estimates.

source [file join [file dirname [info script]] common flow.tcl]
source [file join [file dirname [info script]] common parasitics.tcl]

read_db $results/$::env(RC_STAGE)
read_constraints 1

proc calibration_line {label} {
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  puts [format "rc_calibration: %-24s worst %+.3f ns, total %.3f ns" $label \
    [expr {$wns * 1e9}] [expr {$tns * 1e9}]]
}

read_routed_parasitics {}
calibration_line "extracted"

# The kit's layer and wire values, each line parsed or the run fails
set values {}
set channel [open $::env(RC_FILE)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line \
    -> layer resistance capacitance]} {
    lappend values [list -layer $layer $resistance $capacitance]
  } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line \
    -> kind resistance capacitance]} {
    lappend values [list -$kind "" $resistance $capacitance]
  } elseif {[regexp {^\s*set_(layer|wire)_rc} $line] && ![regexp {\s-via\s} $line]} {
    fail "rc_calibration: unparsed line of $::env(RC_FILE): $line"
  }
}
close $channel
if {[llength $values] != 7} { fail "rc_calibration: $::env(RC_FILE) gave [llength $values] layer and wire values, not 7" }

foreach factor $::env(RC_FACTORS) {
  foreach entry $values {
    lassign $entry kind layer resistance capacitance
    if {$kind eq "-layer"} {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    } else {
      set_wire_rc $kind -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    }
  }
  estimate_parasitics -placement
  calibration_line "placement x $factor"
}
