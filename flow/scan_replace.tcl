# Scan flop replacement

set scan_masters {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Find the flops to replace, leaving out the synchronizers' first stages and the ring flops
set replaced {}
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_masters $master]} continue
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
      break
    }
  }
  if {$excluded} {
    incr kept
  } else {
    lappend replaced $inst
  }
}

# Swap each flop for its scan twin under the same name and nets
foreach inst $replaced {
  set name [$inst getName]
  set master [[ord::get_db] findMaster [dict get $scan_masters [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable

  # Loop the flop onto itself until the chains are stitched, so that no input floats
  set output [$scan_flop findITerm Q]
  if {[$output getNet] eq "NULL"} {
    set output [$scan_flop findITerm Q_N]
  }
  [$scan_flop findITerm SCD] connect [$output getNet]
}

set channel [open $::env(REPORTS_DIR)/scan_replace.txt w]
puts $channel "replaced [llength $replaced]"
puts $channel "kept     $kept"
close $channel
puts "flow: replaced [llength $replaced] flops by scan flops, kept $kept"
