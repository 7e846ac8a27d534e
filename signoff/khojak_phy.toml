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

# Clock-domain crossings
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
