# Top-level settings

PARTITION_VIEWS = build/khojak_lane_pair/views
LEVEL_VIEWS = $(PARTITION_VIEWS)/khojak_lane_pair.lef $(PARTITION_VIEWS)/khojak_lane_pair_slow.lib \
  $(PARTITION_VIEWS)/khojak_lane_pair_typ.lib $(PARTITION_VIEWS)/khojak_lane_pair_fast.lib

# Synthesis
# The partition is hardened, so synthesis sees it as a black box.
export RTL_FILES = rtl/khojak_pkg.sv $(filter-out rtl/khojak_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SYNTH_BLACKBOXES = khojak_lane_pair
export SYNTH_MACRO_LIBS = $(SRAM_LIB_SLOW)
export SYNTH_CLOCK_PS = 7000
export SYNTH_ABC_SCRIPT = $(ABC_SPEED_SCRIPT)
export MACRO_LEFS = $(PARTITION_VIEWS)/khojak_lane_pair.lef
export MACRO_LIBS_SLOW = $(PARTITION_VIEWS)/khojak_lane_pair_slow.lib
export MACRO_LIBS_TYP = $(PARTITION_VIEWS)/khojak_lane_pair_typ.lib
export MACRO_LIBS_FAST = $(PARTITION_VIEWS)/khojak_lane_pair_fast.lib

# Floorplan
# The partitions stand in one column near the east edge, 40 um apart, with
# a strip for the SerDes port buffers east of them and the top's logic in a
# west strip sized from its own area.
# The strip is sized at 36% rather than 53%, because at 53% (205 um) its
# vertical buses overflowed Metal2 and Metal4 at global route by 2,439 gcells
# and spilled over the partitions.
export CORE_UTILIZATION = 36
export WEST_STRIP_WIDTH = 302.40
export CORE_MARGIN = 20.0
export MACRO_HALO = 10
export PARTITION_CELL = khojak_lane_pair
export PARTITION_PATTERN = u_lane_pair_*
export PARTITION_CHANNEL = 40.0
export EAST_STRIP_WIDTH = 30.0
export PIN_MIDDLE_SPAN = 300.0
export ROW_MIN_WIDTH = 20.0
export PIN_LAYERS_HORIZONTAL = Metal3 Metal5
export PIN_LAYERS_VERTICAL = Metal2 Metal4

# Power grid
# TopMetal2 straps of 16 um every 50 um per net carry the supply east over the
# whole die. 16 um leaves 9 um between the nets, above the 5 um that wide
# TopMetal2 needs, and covers 64% of the die, below the kit's 70%.
# TopMetal1 straps every 25.2 um per net fall at least once in every strip of
# rows, the 30 um east strip too. Over the west strip they start east of the
# trunks, with VDD at 61.9 um.
# Two pairs of 13 um TopMetal1 trunks from the west edge join every TopMetal2
# strap to the taps. They end at 58 um, 3.9 um short of the first strap, and
# stay below the 35 um above which TopMetal1 needs slits. They have no via
# stacks, so the rails below them reach a strap within 42 um.
export PDN_RAIL_WIDTH = 0.44
export PDN_TM1_WIDTH = 2.2
export PDN_TM1_PITCH = 25.2
export PDN_TM1_OFFSET = 42.8
export PDN_TM2_WIDTH = 16.0
export PDN_TM2_PITCH = 50.0
export PDN_TM2_OFFSET = 10.0
export PDN_TRUNK_WIDTH = 13.0
export PDN_TRUNK_SPACING = 2.0
export PDN_TRUNK_PAIRS = 2
export PDN_TAPS = 5
export PDN_TAP_LENGTH = 10.0

# Placement
export PLACE_DENSITY = 0.65
# The destriper's flag registers stand beside the partitions that feed them
export FLAG_REGISTERS = *pair_pad_q* *head_row_q* *head_end_q* *head_bad_q*
# and are spread with their cones over a box at this density, which the
# placer keeps free of other cells (global_place.tcl)
export FLAG_DENSITY = 0.5
# The top places with 0.35 ns of setup (5% of the period) before its tree
# and route. Repair in detailed placement stops at its margin, and the
# legalization after it took 0.10 ns from the worst path (T24: the striper's
# word_pad[1] to send_kind[16], +0.301 ns repaired, +0.203 ns legalized,
# +0.231 ns placed, with the margin of 0.2 ns), so the repair there works to
# the bar and that loss.
export PLACE_SETUP_MARGIN = 0.45
# The strip's buses run up to 3.9 mm with the partitions' input diodes as
# load. T6 repaired them on estimates and 866 pins came out over the 0.8 ns
# slew limit once extracted, up to 1.8 ns, so the top repairs with a wider
# margin.
export SLEW_MARGIN = 40
export CAP_MARGIN = 30

# Clock tree
# core_clk runs from the mid-height pin up and down a column of buffers in
# the middle of the strip, split in two at each level, so that every path has
# the same length and stages. Each of the 32 taps (104 um of the strip)
# feeds one tap group for the link-layer input registers, one for the output
# registers and one for the rest, and the tree builder adds the leaves below
# them. The partitions get a trunk of their own beside their clock pins from
# the same entry buffer. clock_trunk.tcl in this folder builds both.
export CLOCK_TRUNK_CLOCK = core_clk
export CLOCK_TRUNK_LEVELS = 5
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export CLOCK_TRUNK_SPACING = 250
export CLOCK_TRUNK_GAP = 15
export CLOCK_PORT_PATTERN = ll_*
export CLOCK_PARTITION_SETBACK = 20
# Groups and partition pins are balanced at the slow corner by pad buffers,
# one round at a time, to within 0.05 ns of their target. The output
# registers' groups are balanced to CLOCK_OUTPUT_OFFSET after the rest.
# The link-layer output registers are clocked 0.25 ns late, half the
# port-skew limit of 0.5 ns, because the destriper's paths into them missed
# setup by 0.242 ns after repair on the balanced tree.
export CLOCK_OUTPUT_OFFSET = 0.25
export CLOCK_PAD_BUFFER = sg13g2_buf_8
export CLOCK_BALANCE_CORNER = slow
export CLOCK_BALANCE_TOLERANCE = 0.05
# The partitions' pins take the most rounds: P19's slow view puts 1.954 ns
# of insertion inside the partition, its pins started 0.807 ns late, and
# each pad ahead of the mux moves the top's registers by 0.094 ns, so they
# need nine pads. The limit only stops a loop that does not converge.
export CLOCK_BALANCE_ROUNDS = 12

# Routing
# The strip's long vertical buses need most of Metal2 and Metal4, so the top
# reserves less of them for pin access than the partition does.
export ROUTE_ADJUSTMENTS = Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.1

# Scan
export SCAN_EXCLUDE = *first_stage* u_test_clocks.ring*
export SCAN_IN_BUS = scan_in_4
export SCAN_OUT_BUS = scan_out_4
export TEST_CLOCKS = test_clk test_phase_*
export SCAN_ROW_BIN = 30

# GDS
# The partition's GDS comes first, so that it draws its own cells and memories.
LEVEL_GDS = build/khojak_lane_pair/6_final.gds
export GDS_FILES = $(LEVEL_GDS) $(STDCELL_GDS)

# Clocks measured by make report-clocks, by mode
# The lane clocks and phases 0 to 3 reach only the partitions.
REPORT_CLOCKS = func:core_clk shift:test_phase_4

# Antennas
# A round of antenna repair at global routing reroutes the strip's crowded
# buses in the maze router, which took over 40 minutes a round here (348
# violations, 113 jumpers and 416 diodes in one round), so the top repairs
# only after detailed routing, where a diode reroutes just its own net.
export ANTENNA_ITERATIONS = 0

# ECO stage
# Wire capacitance factor of the placement estimates of the nets that the
# ECO stage's repair changes: make rc-calibration on T13's final database
# gave -1.164 ns on its extracted wires and -0.991 ns on estimates at 1.5,
# with a total of -11.5 ns against -12.9 ns.
export ECO_WIRE_CAP_SCALE = 1.5
