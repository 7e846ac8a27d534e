# Two-lane partition settings

LEVEL_VIEWS =

# Synthesis
export RTL_FILES = rtl/khojak_pkg.sv rtl/khojak_clock_mux.sv rtl/khojak_clock_gate.sv \
  rtl/khojak_synchronizer.sv rtl/khojak_reset_synchronizer.sv rtl/khojak_sram_2p_256x32.sv \
  rtl/khojak_encoder_8b10b.sv rtl/khojak_tx_lane.sv rtl/khojak_decoder_8b10b.sv \
  rtl/khojak_rx_aligner.sv rtl/khojak_rx_decoder.sv rtl/khojak_rx_fifo.sv rtl/khojak_lane_pair.sv
export SYNTH_BLACKBOXES =
export SYNTH_MACRO_LIBS = $(SRAM_LIB_SLOW)
export SYNTH_CLOCK_PS = 7000
# The speed script met the logic paths 0.26 ns better than the area script, with 4% fewer cells.
export SYNTH_ABC_SCRIPT = $(ABC_SPEED_SCRIPT)

# Macro views
export MACRO_LEFS = $(SRAM_LEF)
export MACRO_LIBS_SLOW = $(SRAM_LIB_SLOW)
export MACRO_LIBS_TYP = $(SRAM_LIB_TYP)
export MACRO_LIBS_FAST = $(SRAM_LIB_FAST)

# Floorplan
# The core is the one of RTL freeze, sized then at 53% and 1.6 to 1; the
# utilization is the target of the floorplan check.
export CORE_UTILIZATION = 53
export CORE_ASPECT = 1.6
export CORE_SIZE = 1478.4 926.1
export CORE_MARGIN = 2.0
export MACRO_HALO = 20
export MACRO_NORTH_PATTERN = u_rx_fifo_0.*
export MACRO_SOUTH_PATTERN = u_rx_fifo_1.*
export ROW_MIN_WIDTH = 75.6
export PINS_EAST_NORTH = serdes_tx_data_0* serdes_rx_data_0* rx_clk_0 rx_rst_n_0
export PINS_EAST_SOUTH = serdes_tx_data_1* serdes_rx_data_1* rx_clk_1 rx_rst_n_1
export PIN_LAYERS_HORIZONTAL = Metal3 Metal5
export PIN_LAYERS_VERTICAL = Metal2 Metal4

# Power grid
# TopMetal1 straps of each net every 75.6 um feed the cells' rails, so no
# Metal1 run is longer than 38 um. The Metal5 straps tie them together
# across the band. They lie in the middle of a row (offset 5.5 rows less
# half a width) and are only 0.8 um wide, because a strap closer to a rail
# blocks the via stacks from that rail to TopMetal1 (PDN-0179). Over the
# memories, Metal5 straps every 20 um cross the VDD! and the VDDARRAY! pins
# at least twice each.
export PDN_RAIL_WIDTH = 0.44
export PDN_M5_WIDTH = 0.8
export PDN_M5_PITCH = 75.6
export PDN_M5_OFFSET = 20.39
export PDN_TM1_WIDTH = 2.2
export PDN_TM1_PITCH = 75.6
export PDN_TM1_OFFSET = 13.6
export PDN_SRAM_M5_WIDTH = 2.0
export PDN_SRAM_M5_PITCH = 20.0
export PDN_SRAM_M5_OFFSET = 5.0

# Placement
export PLACE_DENSITY = 0.65

# Scan
export SCAN_EXCLUDE = *first_stage*
export SCAN_IN_BUS = scan_in
export SCAN_OUT_BUS = scan_out
export TEST_CLOCKS = test_phase_clk
export SCAN_ROW_BIN = 30

# GDS
LEVEL_GDS =
export GDS_FILES = $(SRAM_GDS) $(STDCELL_GDS)

# Views for the top, from the routed partition
VIEW_STAGE = 6_final.odb

# Clocks measured by make report-clocks, by mode
REPORT_CLOCKS = func:core_clk,rx_clk_0,rx_clk_1 shift:test_phase_clk

# Placement repair
# The partition repairs slew at placement with a 20% margin and a 500 um wire
# bound. Without them (P6) the SKIP compare behind the read-data flops drove
# a millimetre on a nand4_1 and came out 0.53 ns short once extracted; with
# them (P6a) it met timing.
export PLACE_SLEW_MARGIN = 20
export MAX_WIRE_LENGTH = 500

# Antennas
# Set here as well as by default, so that the top's setting never reaches
# the partition when the top's make builds its views.
export ANTENNA_ITERATIONS = 5

# ECO stage
# Wire capacitance factor of the placement estimates of the nets that the
# ECO stage's repair changes: make rc-calibration on P20's 5_4_eco.odb gave
# +0.166 ns on its extracted wires and +0.152 ns on estimates at 1.12
# (+0.438 ns at 1.0, -0.271 ns at 1.3).
export ECO_WIRE_CAP_SCALE = 1.12
