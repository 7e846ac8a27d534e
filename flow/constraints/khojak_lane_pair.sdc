# Two-lane partition constraints

source /opt/signoff/sdc.tcl

set core_period 7.0
set lane_period 6.999

# Clocks
# The tester stops core_clk and the lane clocks in the test modes, and the
# top holds its phase ring while test_mode is low, so each sign-off mode
# defines only the clocks that run in it. The flow's all-mode timing and the
# views for the top define them all.
set functional_clocks_run [expr {![info exists functional_clocks_stopped] || !$functional_clocks_stopped}]
set test_clock_runs [expr {![info exists test_clock_stopped] || !$test_clock_stopped}]
if {$functional_clocks_run} {
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  create_clock -name rx_clk_0 -period $lane_period [get_ports rx_clk_0]
  create_clock -name rx_clk_1 -period $lane_period [get_ports rx_clk_1]
}
if {$test_clock_runs} {
  create_clock -name test_phase_clk -period 50.0 -waveform {0.0 10.0} [get_ports test_phase_clk]
}

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# The timing model for the top is written without drivers, because
# write_timing_model would count the driver into every arc.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Functional ports, core_clk and rx_clk_N
if {$functional_clocks_run} {
  # West interface to the top, core_clk
  # Every signal leaves a register on one level and enters one on the other,
  # across up to 2 mm of the top's wiring. The partition keeps 3.0 ns of the
  # 7.0 ns cycle for its own side and leaves 4.0 ns to the top.
  set west_inputs [get_ports {tx_type* tx_data_* ctl_release ctl_drop ctl_restart}]
  set west_outputs [get_ports {rx_data_* rx_valid_* rx_error_* sts_*}]
  set core_side [at_mean_arrival core_clk]
  set_input_delay {*}$core_side -max 4.0 $west_inputs
  # Own the hold at the west inputs for data up to 0.1 ns ahead of the mean
  # clock arrival. Flat timing found the top's registers 42 ps short of the
  # partition's hold there, which neither level's own run sees.
  set_input_delay {*}$core_side -min -0.1 $west_inputs
  set_output_delay {*}$core_side -max 4.0 $west_outputs
  set_output_delay {*}$core_side -min 0.0 $west_outputs

  # East interface to the SerDes
  # These are the top's budgets (2.8 ns out, 2.45 ns in) plus 0.4 ns for the
  # top's port buffer and its wire to the partition edge.
  set_output_delay {*}$core_side -max 3.2 [get_ports serdes_tx_data_*]
  set_output_delay {*}$core_side -min 0.0 [get_ports serdes_tx_data_*]
  foreach lane {0 1} {
    set lane_side [at_mean_arrival rx_clk_$lane]
    set_input_delay {*}$lane_side -max 2.85 [get_ports serdes_rx_data_$lane*]
    set_input_delay {*}$lane_side -min 0.0 [get_ports serdes_rx_data_$lane*]
  }
}

# Test ports, test_phase_clk
# The top gives the tester 10 ns of the 50 ns phase at its pins and takes at
# most 10 ns more for its port buffers and wiring, so the partition sees 20 ns.
set scan_budget 20.0
if {$test_clock_runs} {
  set test_side [at_mean_arrival test_phase_clk]
  set_input_delay {*}$test_side -max $scan_budget [get_ports scan_in*]
  set_input_delay {*}$test_side -min 0.0 [get_ports scan_in*]
  set_output_delay {*}$test_side -max $scan_budget [get_ports scan_out*]
  set_output_delay {*}$test_side -min 0.0 [get_ports scan_out*]

  # Time every other port to test_phase_clk in the test modes, where it
  # clocks every register, with the scan ports' budget. The flow's all-mode
  # timing adds these budgets to the functional ones, so that it repairs
  # hold on these ports against test_phase_clk too.
  set merged [expr {[info exists ::flow_merged_modes] && $::flow_merged_modes}]
  if {!$functional_clocks_run || $merged} {
    set add [expr {$merged ? {-add_delay} : {}}]
    set test_inputs [get_ports {tx_type* tx_data_* ctl_release ctl_drop ctl_restart serdes_rx_data_*}]
    set test_outputs [get_ports {rx_data_* rx_valid_* rx_error_* sts_* serdes_tx_data_*}]
    set_input_delay {*}$test_side {*}$add -max $scan_budget $test_inputs
    set_input_delay {*}$test_side {*}$add -min 0.0 $test_inputs
    set_output_delay {*}$test_side {*}$add -max $scan_budget $test_outputs
    set_output_delay {*}$test_side {*}$add -min 0.0 $test_outputs
  }
} else {
  # No test clock runs in this mode, so the chain ends have no clock.
  # Bound the chain inputs to one core cycle like the resets
  set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
  # Bound the chain outputs to one core cycle like the resets
  set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]
}

# Asynchronous and static inputs
set quiet_inputs [get_ports {core_rst_n rx_rst_n_* scan_en ctl_lane_pair*}]
# Bound the resets, the scan enable and the tied partition number to one core cycle
set_max_delay $core_period -ignore_clock_latency -from $quiet_inputs
# Drop their hold check, because each is synchronized or settles with the clocks stopped
set_false_path -hold -from $quiet_inputs

# Clock domain crossings
# Gray pointers and status bits cross between the lane and core clocks into
# two-flop synchronizers.
if {$functional_clocks_run} {
  foreach lane {0 1} {
    set fifo u_rx_fifo_$lane
    set core_stages [get_pins [list $fifo.u_write_pointer_synchronizer.first_stage*/D \
      $fifo.u_lock_synchronizer.first_stage*/D $fifo.u_overflow_synchronizer.first_stage*/D]]
    set lane_stages [get_pins $fifo.u_read_pointer_synchronizer.first_stage*/D]
    # Bound the write pointer and the lock and overflow bits to one core cycle
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk_$lane] -to $core_stages
    # Drop their hold check at the asynchronous first stage
    set_false_path -hold -from [get_clocks rx_clk_$lane] -to $core_stages
    # Bound the read pointer to one lane clock cycle
    set_max_delay $lane_period -ignore_clock_latency -from [get_clocks core_clk] -to $lane_stages
    # Drop its hold check at the asynchronous first stage
    set_false_path -hold -from [get_clocks core_clk] -to $lane_stages
  }
}

# Flow only: all modes at once
# The flow leaves test_mode and scan_en free so that shift paths get hold
# repair. Both kinds of clock then reach every flop through the clock muxes,
# which they never do in one mode, the chains join the functional clocks,
# which the functional mode's case analysis on scan_en prevents, and the
# memory bypass joins the lane registers to the core registers. The sign-off
# modes never read this part.
if {[info exists ::flow_merged_modes] && $::flow_merged_modes} {
  set functional_clocks [get_clocks {core_clk rx_clk_*}]
  set chain_end_bound [expr {$core_period + $scan_budget}]
  # Bound the chain inputs into functional registers like a crossing
  set_max_delay $chain_end_bound -ignore_clock_latency -from [get_ports scan_in*] -to $functional_clocks
  # Drop their hold check, because the chains shift only on test_phase_clk
  set_false_path -hold -from [get_ports scan_in*] -to $functional_clocks
  foreach latch [get_cells -quiet scan_lockup_*] {
    regexp {^scan_lockup_(.+)_to_(.+)_[0-9]+$} [get_full_name $latch] -> source target
    set through [get_pins [get_full_name $latch]/Q]
    # Bound the chain step from one functional domain to the next like a crossing
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $source] -through $through -to [get_clocks $target]
    # Drop its hold check, because the chains shift only on test_phase_clk
    set_false_path -hold -from [get_clocks $source] -through $through -to [get_clocks $target]
  }
  # Keep the functional clocks apart from test_phase_clk, which they share no mode with
  set_clock_groups -logically_exclusive -group [get_clocks {core_clk rx_clk_*}] -group [get_clocks test_phase_clk]
  # Bound test_mode, which every sign-off mode holds by case analysis
  set_max_delay $core_period -ignore_clock_latency -from [get_ports test_mode]
  # Drop its hold check, because it is static in each mode
  set_false_path -hold -from [get_ports test_mode]
  foreach lane {0 1} {
    # Bound the memory bypass and the other test paths from lane to core registers
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk_$lane] -to [get_clocks core_clk]
    # Drop their hold check, because no mode times them on these two clocks
    set_false_path -hold -from [get_clocks rx_clk_$lane] -to [get_clocks core_clk]
    # Bound the test paths from core to lane registers
    set_max_delay $lane_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk_$lane]
    # Drop their hold check, because no mode times them on these two clocks
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk_$lane]
  }
}
