# Khojak-PHY top-level constraints

source /opt/signoff/sdc.tcl

set core_period 7.0
set lane_period 6.999
set lanes {0 1 2 3 4 5 6 7}
set phases {0 1 2 3 4}

# Clocks
# The tester stops core_clk and the lane clocks in the test modes, so those
# modes define test_clk and its phases alone. The partition views then time
# each partition on its test_phase_clk pin only.
if {![info exists functional_clocks_stopped] || !$functional_clocks_stopped} {
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  foreach lane $lanes {
    create_clock -name rx_clk_$lane -period $lane_period [get_ports rx_clk_$lane]
  }
}
create_clock -name test_clk -period 10.0 [get_ports test_clk]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# The SerDes sits against the east edge, so each of its pins sees at most
# 100 um of wire (17 fF at 0.173 fF/um) and one input of about 5 fF. 25 fF
# covers both. The core-side ports see 10 fF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.025 [get_ports serdes_tx_data_*]

# Slews
# Limit every slew to 0.8 ns, far below the kit's 2.5 ns, so that the repair
# buffers the long nets of the west strip instead of leaving a millimetre of
# wire on a small gate.
set_max_transition 0.8 [current_design]

# Port groups
set link_inputs [get_ports {ll_tx_data* ll_tx_start* ll_tx_end* ll_tx_pad* ll_tx_valid}]
set link_outputs [get_ports {ll_tx_ready ll_rx_data* ll_rx_start* ll_rx_end* ll_rx_pad* ll_rx_valid ll_link_up}]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]

# Asynchronous inputs
set quiet_inputs [get_ports {core_rst_n rx_rst_n_* scan_en}]
# Bound the resets and the scan enable to one core cycle
set_max_delay $core_period -ignore_clock_latency -from $quiet_inputs
# Drop their hold check, because each is synchronized or settles with the clocks stopped
set_false_path -hold -from $quiet_inputs

# Functional port budgets, core_clk and rx_clk_N
proc time_ports_in_functional_mode {} {
  global lanes link_inputs link_outputs register_inputs register_outputs
  set core_side [at_mean_arrival core_clk]

  # Link layer
  set_input_delay {*}$core_side -max 3.15 $link_inputs
  set_input_delay {*}$core_side -min 0.0 $link_inputs
  set_output_delay {*}$core_side -max 3.15 $link_outputs
  set_output_delay {*}$core_side -min 0.0 $link_outputs

  # Register port
  set_input_delay {*}$core_side -max 3.5 $register_inputs
  set_input_delay {*}$core_side -min 0.0 $register_inputs
  set_output_delay {*}$core_side -max 3.5 $register_outputs
  set_output_delay {*}$core_side -min 0.0 $register_outputs

  # SerDes, core_clk out and rx_clk_N in
  set_output_delay {*}$core_side -max 2.8 [get_ports serdes_tx_data_*]
  set_output_delay {*}$core_side -min 0.0 [get_ports serdes_tx_data_*]
  foreach lane $lanes {
    set lane_side [at_mean_arrival rx_clk_$lane]
    set_input_delay {*}$lane_side -max 2.45 [get_ports serdes_rx_data_$lane*]
    set_input_delay {*}$lane_side -min 0.0 [get_ports serdes_rx_data_$lane*]
  }
}

# Test phases
proc create_test_phases {} {
  global phases
  foreach phase $phases {
    # Define phase K on the buffer after ring flop K, never on the flop. It rises
    # at test_clk edge 2K+1 (10K ns), falls at edge 2K+3 and rises again 50 ns later.
    create_generated_clock -name test_phase_$phase -source [get_ports test_clk] \
      -edges [list [expr {2 * $phase + 1}] [expr {2 * $phase + 3}] [expr {2 * $phase + 11}]] \
      [get_pins u_test_clocks.u_phase_buffer_$phase/X]
  }
  set_clock_uncertainty -setup 0.21 [get_clocks test_phase_*]
  set_clock_uncertainty -hold 0.05 [get_clocks test_phase_*]
}

# The tester takes 10 ns of each 50 ns phase at the pins.
set test_budget 10.0

# Scan ports, test_phase_K
proc time_scan_ports {} {
  global phases test_budget
  foreach phase $phases {
    set test_side [at_mean_arrival test_phase_$phase]
    set_input_delay {*}$test_side -max $test_budget [get_ports scan_in_$phase*]
    set_input_delay {*}$test_side -min 0.0 [get_ports scan_in_$phase*]
    set_output_delay {*}$test_side -max $test_budget [get_ports scan_out_$phase*]
    set_output_delay {*}$test_side -min 0.0 [get_ports scan_out_$phase*]
  }
}

# Functional ports in the test modes, test_phase_K
# Every port is timed to the phase of the registers behind it, with the
# tester's 10 ns like the scan ports.
proc time_ports_in_test_modes {{add {}}} {
  global lanes link_inputs link_outputs register_inputs register_outputs test_budget

  # Link layer and register port, test_phase_4
  set test_side [at_mean_arrival test_phase_4]
  set top_inputs [concat $link_inputs $register_inputs]
  set top_outputs [concat $link_outputs $register_outputs]
  set_input_delay {*}$test_side {*}$add -max $test_budget $top_inputs
  set_input_delay {*}$test_side {*}$add -min 0.0 $top_inputs
  set_output_delay {*}$test_side {*}$add -max $test_budget $top_outputs
  set_output_delay {*}$test_side {*}$add -min 0.0 $top_outputs

  # SerDes lanes 2K and 2K+1, test_phase_K
  foreach lane $lanes {
    set test_side [at_mean_arrival test_phase_[expr {$lane / 2}]]
    set_output_delay {*}$test_side {*}$add -max $test_budget [get_ports serdes_tx_data_$lane*]
    set_output_delay {*}$test_side {*}$add -min 0.0 [get_ports serdes_tx_data_$lane*]
    set_input_delay {*}$test_side {*}$add -max $test_budget [get_ports serdes_rx_data_$lane*]
    set_input_delay {*}$test_side {*}$add -min 0.0 [get_ports serdes_rx_data_$lane*]
  }
}

# Flow only: all modes at once
# The flow leaves test_mode and scan_en free so that shift paths get hold
# repair. It takes the functional port budgets and the test phases with the
# scan ports. core_clk and test_phase_4 then both reach the top's flops
# through the clock mux, which they never do in one mode. The sign-off modes
# never read this part.
if {[info exists ::flow_merged_modes] && $::flow_merged_modes} {
  time_ports_in_functional_mode
  create_test_phases
  time_scan_ports
  # Add the test modes' port budgets to the functional ones, so that hold
  # repair covers the ports against the test phases too
  time_ports_in_test_modes -add_delay
  # Keep the functional clocks apart from the test clocks, which they share no mode with
  set_clock_groups -logically_exclusive -group [get_clocks {core_clk rx_clk_*}] \
    -group [get_clocks {test_clk test_phase_*}]
  # Bound test_mode, which every sign-off mode holds by case analysis
  set_max_delay $core_period -ignore_clock_latency -from [get_ports test_mode]
  # Drop its hold check, because it is static in each mode
  set_false_path -hold -from [get_ports test_mode]
}
