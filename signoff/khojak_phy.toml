include = "signoff/khojak_phy.limits.toml"
design = "designs/khojak_phy.json"
patience = 3

# Power workload, func by default; -D workload=shift -D power_mode=shift gives
# the shift workload's power and IR drop
[vars]
workload = "workload"
power_mode = "func"

[files]
synth = "build/khojak_phy/1_synth.v"
odb = "build/khojak_phy/6_final.odb"
gds = "build/khojak_phy/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/khojak_phy.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/khojak_phy.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/khojak_phy.capture.sdc"]

# Hardened partition
[[macro]]
name = "khojak_lane_pair"
lef = "build/khojak_lane_pair/views/khojak_lane_pair.lef"
gds = "build/khojak_lane_pair/6_final.gds"
lib = { slow = "build/khojak_lane_pair/views/khojak_lane_pair_slow.lib", typical = "build/khojak_lane_pair/views/khojak_lane_pair_typ.lib", fast = "build/khojak_lane_pair/views/khojak_lane_pair_fast.lib" }

# Receive FIFO memories inside the partition
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Drivers and loads, and the port budgets of the test modes
[[timing.port]]
name = "serdes_*"
driver = "sg13g2_buf_4"
load_ff = 25

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Workload for power and IR drop
[power]
workload = "test=$workload,seed=1"
mode = "$power_mode"

# Register port bits that no register holds
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every register of the interface's register map holds at most bits 15 to 0, so writes ignore bits 31 to 16"

# Clock-domain crossings
# Each partition synchronizes its own resets and takes its chain inputs on
# its own phase; the partition's run checks those crossings inside it.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n_*"]
to = ["u_lane_pair_*.core_rst_n", "u_lane_pair_*.rx_rst_n_*"]
modes = ["func", "capture"]
reason = "raw resets into the partitions, which release them through their own reset synchronizers on core_clk and on each lane clock"

[[crossing]]
scheme = "other"
from = ["scan_in_*"]
to = ["u_lane_pair_*.scan_in"]
modes = ["func"]
reason = "chain inputs, which the functional mode never shifts: scan_en is held at 0 and the partitions' chains run on test_phase_clk alone"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset is released through a reset synchronizer on the top's clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["capture"]
reason = "test mode bypasses the reset synchronizer, and the tester holds the reset still while it pulses the phases"
