# Kit and shared settings

# Kit views
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist

export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export STDCELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export STDCELL_LIB_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export STDCELL_LIB_TYP = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export STDCELL_LIB_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_LEF = $(SRAM_DIR)/lef/$(SRAM).lef
export SRAM_LIB_SLOW = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export SRAM_LIB_TYP = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export SRAM_LIB_FAST = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Synthesis
export NEVER_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 \
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8 \
  sg13g2_antennanp
# The flow swaps in the scan flops itself, and synthesis leaves the delay cells for hold repair
export DONT_USE_CELLS = $(NEVER_USE_CELLS) \
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 \
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export TIEHI_CELL_PORT = sg13g2_tiehi L_HI
export TIELO_CELL_PORT = sg13g2_tielo L_LO
export MIN_BUFFER_PORTS = sg13g2_buf_1 A X
export ABC_DRIVER_CELL = sg13g2_buf_4
export ABC_LOAD_FF = 6.0
export ABC_AREA_SCRIPT = $(FLOW_HOME)/scripts/abc_area.script
export ABC_SPEED_SCRIPT = $(FLOW_HOME)/scripts/abc_speed.script

# Floorplan
export SITE = CoreSite
export TRACK_PITCH_X = 0.48
export TRACK_PITCH_Y = 0.42

# Placement
export RC_FILE = $(PLATFORM_DIR)/setRC.tcl
export ROUTING_LAYERS = Metal2-Metal5
export PORT_BUFFER_CELL = sg13g2_buf_4
export SETUP_MARGIN = 0.2
# Under the kit's fanout limit of 8, repair_design builds its fanout trees of
# sg13g2_buf_1, which cost 0.5 ns on the aligner's select nets.
export REPAIR_DONT_USE = $(NEVER_USE_CELLS) sg13g2_buf_1
# Repair slew and capacitance with room for the extracted wire, which came
# out up to twice the placement estimate on long nets, and buffer any wire
# longer than the bound. The resizer puts the kit's best repeater spacing at
# 1,435 um (RSZ-0065), and a bound of 400 um strung a repeater every 100 um
# along the strip's buses, which cost 2.8 ns on one of them.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export MAX_WIRE_LENGTH = 1400
export PLACE_SLEW_MARGIN = 0

# Scan
export SCAN_CHAINS = 8
export SCAN_CHAIN_MAX = 500
export LOCKUP_CELL = sg13g2_dllrq_1

# Clock tree
# Every buffer in the kit has a fanout limit of 8, so leaf clusters hold 8 sinks.
export CTS_BUFFERS = sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUFFER = sg13g2_buf_16
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUFFER_DISTANCE = 100
export HOLD_MARGIN = 0.05
export HOLD_BUFFER_PERCENT = 30

# Routing
export ROUTE_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ROUTE_END_ITERATION = 64
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_BUFFER = sg13g2_buf_2
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# GDS
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/sg13g2.lyt
export STDCELL_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export SRAM_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
