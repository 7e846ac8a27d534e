# Flat timing case: scan_en driven 45 ns late, so that it settles after the
# 50 ns of the integration notes

set_input_delay 45.0 -clock test_clk [get_ports scan_en]
puts "flat_timing: scan_en arrives 45 ns after test_clk"
