# The top's preparation for the ECO stage's repair, on the extracted wires

# Balance the clock trunks on the extracted wires in the first pass
# The second pass repairs the first's new route and leaves its trunks, but
# for the pad in front of a group that launches a setup miss.
source [file join [file dirname [info script]] clock_rebalance.tcl]
if {$::eco_pass == 1} {
  rebalance::balance
} else {
  rebalance::trim_launch 0.2 0.1
}

# Repair hold to 0.1 ns, because the changed nets are routed after the repair
# T13's repair reached +0.051 ns of hold with the common margin of 0.05 ns,
# and the new route took it to -0.014 ns at the fast corner (a flop-to-flop
# path in the striper's lane 5 slice, launched from the gated trunk).
set ::eco_hold_margin 0.1

# Repair setup to 0.2 ns in the second pass, the one whose route is signed off
# The new route takes about 0.1 ns from the same path: T15's second pass
# and T16b's, each repaired to 0.1 ns, read +0.042 ns and -0.019 ns on
# word_pad[1] to send_kind[16] in the striper, launched through the gated
# trunk 0.46 ns after the capture clock.
if {$::eco_pass == 2} {
  set ::eco_setup_margin 0.2
}

# Count the SerDes inputs' setup budgets from the aligner registers too, in the hold repair
# The lane clocks reach no register of the top, so these constraints, like the
# sign-off's, count the SerDes inputs' 2.45 ns budgets from the clock port,
# while the partitions' aligner registers take their clock 1.299 ns later at
# slow in T21's flat timing (0.034 ns in the top, 1.265 ns in the partition
# for rx_clk_1; 1.251 ns for rx_clk_0, P13's make report-clocks). The top's
# view thus gave serdes_rx_data_1[23] 1.42 ns of setup in T21's second pass,
# whose hold repair added a fourth delay cell on it at +0.092 ns of hold
# (under its 0.1 ns margin), and make flat-timing read -0.029 ns on it. For
# the hold repair alone each input's setup budget grows by that arrival, by
# 0.4 ns more, and by a margin of 0.1 ns for the new route: in a copy of that
# pass with the arrival alone the partition's model read the path at
# +0.371 ns after the new cell, where the flat timing gave -0.029 ns. The
# hold repair then leaves a cell out where it would take the flat setup below
# the margin; it keeps a cell whose setup stays at zero or more in its view.
# The setup repair does not see it: in a copy of the pass that did, it
# removed 33 buffers on partition 0's SerDes inputs. After the hold repair the
# budget is the SDC's again. The budget has no reference pin, as in the SDC,
# so the hold budgets stay as they are; the sign-off modes never read this.
proc guard_serdes_setup {on} {
  set budget 2.45
  set arrival {0 1.285 1 1.299}
  set model_offset 0.4
  set margin 0.1
  foreach lane {0 1 2 3 4 5 6 7} {
    set inputs [get_ports serdes_rx_data_${lane}*]
    if {![llength $inputs]} { fail "eco_prepare: no ports serdes_rx_data_$lane" }
    set delay [expr {$on ? $budget + [dict get $arrival [expr {$lane % 2}]] + $model_offset + $margin : $budget}]
    # A merged max keeps the larger value, so the budget is unset before it shrinks
    unset_input_delay -clock rx_clk_$lane -max $inputs
    set_input_delay -clock rx_clk_$lane -add_delay -max $delay $inputs
  }
  puts "eco_prepare: SerDes inputs' setup budgets [expr {$on ? "counted from the aligner registers" : "as in the SDC"}]"
}
set ::eco_hold_guard guard_serdes_setup

# Route the changed nets globally without the layer adjustments
# The global router takes the kept nets' wires as blockages, and with the
# adjustments on top its capacity in the strip's channels fell to nothing:
# T34's first pass ended congested (GRT-0116, 812 gcells, most at capacity 0
# in the channel between the strip and the partitions).
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer 0
}
