# Signal nets that the router left open

# T13's second antenna round drove the gates of net5554 and net5659 from
# buffers of their own and gave each net a diode in the same round. The
# route then joined each driver to its diode alone and reported no
# violation, and sign-off found both nets in 5 pieces. A net with a driver
# and a load but no wire is open, and so is one whose extracted wires miss a
# load: the timer lists those drivers as partially unannotated. The
# extraction drops the router's patches from the session, so a stage runs
# the check only once its database is written.

# The number of pins and ports on a net
proc net_terminals {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# The net of a pin or port named by the timer
proc pin_net {name} {
  set block [ord::get_db_block]
  set name [string map {\\ ""} $name]
  if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { fail "open-net check: no instance $inst_name for $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "open-net check: no pin $name" }
    return [$iterm getNet]
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { fail "open-net check: no port $name" }
  return [$bterm getNet]
}

# Open signal and clock nets as a dict of name and reason
# Nets with two pins or more and no wire come first; once there are none,
# the routed wires are extracted into the session and the timer's list of
# drivers that reach only some of their loads is read.
proc open_nets {} {
  set block [ord::get_db_block]
  set open {}
  set checked 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[net_terminals $net] < 2} continue
    incr checked
    if {[$net getWire] eq "NULL"} { dict set open [$net getName] "no wire" }
  }
  if {$checked == 0} { fail "open-net check: the design has no signal net with two pins" }
  # The extraction waits until every such net has a wire
  if {[dict size $open]} {
    puts "flow: open-net check of $checked nets: [dict size $open] without a wire"
    return $open
  }

  read_routed_parasitics {}
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]

  # Count the drivers of each section and check every count against its list
  set section ""
  set counts {}
  set listed {unannotated 0 partial 0}
  set driver ""
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set counts unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set counts partial $count
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
      if {$section eq ""} { fail "open-net check: driver $driver before any count" }
      dict incr listed $section
      set net [pin_net $driver]
      if {$net eq "NULL"} continue
      if {$section eq "partial"} {
        dict set open [$net getName] "partly extracted from $driver"
      } elseif {[net_terminals $net] >= 2 && ![dict exists $open [$net getName]]} {
        dict set open [$net getName] "not extracted from $driver"
      }
    } elseif {[regexp {^  (\S+)$} $line]} {
      if {$section ne "partial"} { fail "open-net check: unreached pin outside the partial list: $line" }
    } elseif {[string trim $line] ne ""} {
      fail "open-net check: unparsed line of report_parasitic_annotation: $line"
    }
  }
  foreach section {unannotated partial} {
    if {![dict exists $counts $section]} {
      fail "open-net check: report_parasitic_annotation gave no count of $section drivers"
    }
    if {[dict get $counts $section] != [dict get $listed $section]} {
      fail "open-net check: [dict get $counts $section] $section drivers counted, [dict get $listed $section] listed"
    }
  }
  puts "flow: open-net check of $checked nets: [dict size $open] open"
  dict for {name reason} $open { puts "flow:   open net $name, $reason" }
  return $open
}

# Stop unless every signal net is whole
proc require_whole_nets {} {
  set open [open_nets]
  if {[dict size $open]} {
    fail "[dict size $open] signal nets are open: [lrange [dict keys $open] 0 19]"
  }
}
