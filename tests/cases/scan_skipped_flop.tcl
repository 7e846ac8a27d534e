# Feed the second flop of chain 5 from the chain input, as a stitch that skipped the first flop would
set block [ord::get_db_block]
set input_net [$block findNet scan_in_buffered_5]

# Find the scan flop that a net feeds, through buffers
proc scan_sink {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $inst
    }
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [scan_sink [[$inst findITerm X] getNet]]
    }
  }
  error "no scan flop on [$net getName]"
}

set first [scan_sink $input_net]
set second [scan_sink [[$first findITerm Q] getNet]]
puts "scan fault: [$second getName] now follows the chain input instead of [$first getName]"
set scan_data [$second findITerm SCD]
$scan_data disconnect
$scan_data connect $input_net
