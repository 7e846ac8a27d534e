# SerDes view read back in sta

set work [file dirname $::env(SERDES_VERILOG)]

proc fail {message} {
  puts "check_serdes: FAIL $message"
  exit 1
}

# Parse both views and count the pins of the cell
foreach corner {max min} {
  set path $work/khojak_serdes_$corner.lib
  if {![file exists $path]} { fail "$path is missing" }
  if {[catch {read_liberty -$corner $path} library] || $library eq ""} { fail "$path did not parse: $library" }
  set inputs [llength [get_lib_pins -quiet khojak_serdes_$corner/khojak_serdes/* -filter "direction == input"]]
  set outputs [llength [get_lib_pins -quiet khojak_serdes_$corner/khojak_serdes/* -filter "direction == output"]]
  set clocks [llength [get_lib_pins -quiet khojak_serdes_$corner/khojak_serdes/rx_clk_* -filter "is_clock"]]
  # Count every bit and every bus, as get_lib_pins returns both
  if {$inputs != 569 || $outputs != 576 || $clocks != 8} {
    fail "$path has $inputs inputs, $outputs outputs and $clocks lane clocks, expected 569, 576 and 8"
  }
  puts "check_serdes: $path parses with $inputs inputs and $outputs outputs"
}

# Time one flop on each side of lane 0 against the SerDes
read_liberty $::env(STDCELL_LIB_SLOW)
set netlist $work/check_serdes.v
set channel [open $netlist w]
puts $channel "module check_serdes (input core_clk, output q);
  wire \[69:0\] rx_data;
  wire \[69:0\] tx_data;
  wire rx_clk;
  wire rx_rst_n;
  khojak_serdes u_serdes (.core_clk(core_clk), .serdes_tx_data_0(tx_data), .serdes_rx_data_0(rx_data),
    .rx_clk_0(rx_clk), .rx_rst_n_0(rx_rst_n));
  sg13g2_dfrbpq_1 u_launch (.CLK(core_clk), .D(q), .RESET_B(1'b1), .Q(tx_data\[0\]));
  sg13g2_dfrbpq_1 u_capture (.CLK(rx_clk), .D(rx_data\[0\]), .RESET_B(1'b1), .Q(q));
endmodule"
close $channel
read_verilog $netlist
read_verilog $::env(SERDES_VERILOG)
link_design check_serdes
create_clock -name core_clk -period 7.0 [get_ports core_clk]
create_clock -name rx_clk_0 -period 6.999 [get_pins u_serdes/rx_clk_0]

proc slack {from to side} {
  set paths [find_timing_paths -from $from -to $to -path_delay $side]
  if {[llength $paths] == 0} { fail "no $side path from $from to $to" }
  return [get_property [lindex $paths 0] slack]
}
set launch [get_pins u_launch/CLK]
set capture [get_pins u_capture/D]
set tx_setup [slack $launch [get_pins u_serdes/serdes_tx_data_0[0]] max]
set tx_hold [slack $launch [get_pins u_serdes/serdes_tx_data_0[0]] min]
set rx_setup [slack [get_pins u_serdes/rx_clk_0] $capture max]
set rx_hold [slack [get_pins u_serdes/rx_clk_0] $capture min]
puts [format "check_serdes: serdes_tx_data_0 setup slack %.3f ns, hold %.3f ns" $tx_setup $tx_hold]
puts [format "check_serdes: serdes_rx_data_0 setup slack %.3f ns, hold %.3f ns" $rx_setup $rx_hold]

# Expect the budgets in the slack: 7.0 - 2.8 less a flop's clock to output, and 6.999 - 2.45 less a setup time
if {$tx_setup > 4.2 || $tx_setup < 3.0} { fail "the transmit setup slack does not hold the 2.8 ns budget" }
if {$rx_setup > 4.549 || $rx_setup < 3.5} { fail "the receive setup slack does not hold the 2.45 ns budget" }
# Expect the hold side at 0 ns, which only the min view gives
if {$rx_hold > 1.0} { fail "the receive hold slack does not come from the min view" }
puts "check_serdes: PASS"
