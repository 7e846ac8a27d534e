include = "signoff/khojak_lane_pair.limits.toml"
design = "designs/khojak_lane_pair.json"

# Power workload, func by default; -D workload=shift -D power_mode=shift gives
# the shift workload's power and IR drop
[vars]
workload = "workload"
power_mode = "func"

[files]
synth = "build/khojak_lane_pair/1_synth.v"
odb = "build/khojak_lane_pair/6_final.odb"
gds = "build/khojak_lane_pair/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/khojak_lane_pair.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/khojak_lane_pair.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/khojak_lane_pair.capture.sdc"]

# Receive FIFO memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Port budgets, split from the top's in the specification
[[timing.port]]
name = "serdes_tx_*"
output_ns = [0.0, 3.2]

[[timing.port]]
name = "serdes_rx_*"
input_ns = [0.0, 2.85]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each lockup latch holds a chain step where the chain passes from one clock domain to the next"

# Workload for power and IR drop
[power]
workload = "test=$workload,seed=1"
mode = "$power_mode"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_decoder_0.word_valid_reg", "u_rx_decoder_1.word_valid_reg", "u_rx_fifo_0.overflow_toggle_q_reg", "u_rx_fifo_1.overflow_toggle_q_reg", "u_rx_fifo_0.read_gray_q[*]_reg", "u_rx_fifo_1.read_gray_q[*]_reg", "u_rx_fifo_0.u_write_pointer_synchronizer.data_in[*]_reg", "u_rx_fifo_1.u_write_pointer_synchronizer.data_in[*]_reg"]
reason = "Gray write and read pointers, the lock bit and the overflow toggle enter two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n_0", "rx_rst_n_1"]
modes = ["func"]
reason = "each reset is released through a reset synchronizer on every clock that it clears"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n_0", "rx_rst_n_1"]
modes = ["capture"]
reason = "test mode bypasses the reset synchronizers, and the tester holds the resets still while it pulses the phases"

[[crossing]]
scheme = "static"
from = ["ctl_lane_pair"]
reason = "the top ties each partition's number to a constant"
