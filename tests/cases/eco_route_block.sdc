# Constraints of the ECO route check's small block: a period that the long
# chain misses once its cells stand far apart
create_clock -name clk -period 1.2 [get_ports clk]
set_input_delay 0.1 -clock clk [get_ports {rst_n a b}]
set_output_delay 0.1 -clock clk [get_ports {y z}]
set_load 0.005 [get_ports {y z}]
