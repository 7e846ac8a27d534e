# Routed parasitics

# Extract the routed wires and annotate them for each corner
# extract_parasitics alone leaves the timer without the wires, so they are
# written and read back. Sign-off scales the extracted capacitance by 1.12 at
# the slow corner and 0.88 at the fast one (the C_UNIT of its parasitics
# files), and so does the flow. With no corners named, the session's own
# corner is read, and KEEP names where its parasitics file is kept.
proc read_routed_parasitics {corners {keep ""}} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/extracted_[pid].spef
  write_spef $spef
  read_scaled_spef $spef $corners $keep
  file delete $spef
}

# Extract a saved database in a session of its own and annotate its wires
# extract_parasitics rewrites the session's wires: it drops the router's
# patches, and the router reads the rest back with diagonal jogs at off-grid
# pins (DRT-1010). On P20's detailed route read from disk, a detailed route
# found 0 violations; after an extraction in the same session it stopped on
# DRT-1010. A stage that routes after timing extracts in another session.
set ::parasitics_extract_script [file join [file dirname [info script]] extract.tcl]
proc read_saved_parasitics {odb corners} {
  set spef $::env(RESULTS_DIR)/extracted_[pid].spef
  exec env -u FLOW_CORNERS EXTRACT_ODB=$odb EXTRACT_SPEF=$spef \
    openroad -no_init -exit -threads $::env(THREADS) $::parasitics_extract_script >@ stdout 2>@ stderr
  if {![file exists $spef]} { fail "the extraction of $odb wrote no $spef" }
  read_scaled_spef $spef $corners ""
  file delete $spef
}

# Read a SPEF file for each corner with its capacitance scaled
proc read_scaled_spef {spef corners keep} {
  set scales {slow 1.12 typ 1.0 fast 0.88}
  if {[catch {exec grep -c {^\*C_UNIT 1 PF$} $spef} count] || $count != 1} {
    fail "$spef has no *C_UNIT 1 PF line to scale"
  }
  set session [expr {[llength $corners] == 0}]
  if {$session} { set corners [list [string tolower $::corner]] }
  foreach name $corners {
    set scaled $::env(RESULTS_DIR)/extracted_[pid]_$name.spef
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT [dict get $scales $name] PF/" $spef > $scaled
    if {$session} {
      read_spef $scaled
    } else {
      read_spef -corner $name $scaled
    }
    if {$session && $keep ne ""} {
      file rename -force $scaled $keep
    } else {
      file delete $scaled
    }
  }
}
