# Khojak-PHY physical flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

LEVEL ?= khojak_lane_pair
THREADS ?= 4
PARTITION = khojak_lane_pair
TOP = khojak_phy

ifeq ($(filter $(LEVEL),$(PARTITION) $(TOP)),)
  $(error LEVEL must be $(PARTITION) or $(TOP))
endif

include flow/common/config.mk
include flow/$(LEVEL)/config.mk

export DESIGN = $(LEVEL)
export THREADS
export RESULTS_DIR = build/$(LEVEL)
export REPORTS_DIR = $(RESULTS_DIR)/reports
export LOGS_DIR = $(RESULTS_DIR)/logs
export SDC_FILE = flow/constraints/$(LEVEL).sdc
export TMPDIR = /tmp
export YOSYS_MAX_THREADS = $(THREADS)

OPENROAD = openroad -no_init -exit -threads $(THREADS)

.PHONY: synth floorplan pdn global scan place cts route droute eco final gds views place-partition place-top \
  gds-partition gds-top ci-flow test-checks check-targets ci image openroad clean FORCE

# Stages of one level
synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_floorplan.odb
pdn: $(RESULTS_DIR)/3_pdn.odb
global: $(RESULTS_DIR)/4_1_global.odb
scan: $(RESULTS_DIR)/4_2_scan.odb
place: $(RESULTS_DIR)/4_3_detail.odb
cts: $(RESULTS_DIR)/5_1_clock_tree.odb
route: $(RESULTS_DIR)/5_2_route.odb
droute: $(RESULTS_DIR)/5_3_detail_route.odb
eco: $(RESULTS_DIR)/5_4_eco.odb
final: $(RESULTS_DIR)/6_final.odb
gds: $(RESULTS_DIR)/6_final.gds

# Both levels
place-partition:
	$(MAKE) place LEVEL=$(PARTITION)

place-top:
	$(MAKE) views LEVEL=$(PARTITION)
	$(MAKE) place LEVEL=$(TOP)

gds-partition:
	$(MAKE) gds LEVEL=$(PARTITION)

gds-top:
	$(MAKE) views LEVEL=$(PARTITION)
	$(MAKE) gds LEVEL=$(TOP)

ci-flow:
	$(MAKE) global LEVEL=$(PARTITION)

# Floorplan and scan targets of a placed level
CHECK_STAGE ?= 4_3_detail.odb
CHECK_FAULT ?=
check-targets:
	CHECK_STAGE=$(CHECK_STAGE) CHECK_FAULT=$(CHECK_FAULT) $(OPENROAD) flow/check_targets.tcl

# Scan shift simulation of every chain of a level
.PHONY: scan-shift
SCAN_NETLIST_STAGE ?= 6_final.odb
SCAN_FAULT ?=
SCAN_SEED ?= 1
scan-shift:
	LEVEL=$(LEVEL) SCAN_NETLIST_STAGE=$(SCAN_NETLIST_STAGE) SCAN_FAULT=$(SCAN_FAULT) SCAN_SEED=$(SCAN_SEED) flow/scan_shift/run.sh

# Four-state reset simulation of both levels
.PHONY: reset-sim
RESET_FAULT ?=
RESET_TIMEOUT ?= 60
reset-sim:
	RESET_FAULT=$(RESET_FAULT) RESET_TIMEOUT=$(RESET_TIMEOUT) flow/reset_sim.sh

# Receive latency from pop to ll_rx_data, measured by the bench with a probe of the pops
.PHONY: rx-latency
RX_LATENCY_FAULT ?=
rx-latency:
	RX_LATENCY_FAULT=$(RX_LATENCY_FAULT) THREADS=$(THREADS) flow/rx_latency.sh

# Mutant cases that the top's bench must fail, each a patch and the run that catches it
.PHONY: mutant-cases
MUTANT_CASES ?= tests/cases/deskew_complete_while_idle.patch:test=lanes \
  tests/cases/receive_fifo_skip_word_needs_com.patch:test=errors \
  tests/cases/destriper_head_row_bit_inverted.patch:test=gaps
mutant-cases:
	THREADS=$(THREADS) flow/mutant_cases.sh $(MUTANT_CASES)

# Wires that an ECO pass keeps: nets with unchanged pins keep their wires
.PHONY: eco-wires
ECO_WIRES_BEFORE ?= $(RESULTS_DIR)/5_3_detail_route.odb
ECO_WIRES_AFTER ?= $(RESULTS_DIR)/5_4_eco_routed.odb
eco-wires:
	ECO_WIRES_BEFORE=$(ECO_WIRES_BEFORE) ECO_WIRES_AFTER=$(ECO_WIRES_AFTER) $(OPENROAD) flow/eco_wires.tcl

# Wires of a session across the ECO stage's extraction
.PHONY: extraction-wires
EXTRACTION_ODB ?= $(RESULTS_DIR)/5_3_detail_route.odb
EXTRACTION_FAULT ?=
extraction-wires:
	EXTRACTION_ODB=$(EXTRACTION_ODB) EXTRACTION_FAULT=$(EXTRACTION_FAULT) $(OPENROAD) flow/extraction_wires.tcl

# Flat timing of both levels from their sign-off netlists and parasitics
.PHONY: flat-timing
FLAT_FAULT ?=
flat-timing:
	FLAT_FAULT=$(FLAT_FAULT) flow/flat_timing.sh

# Clock skew and insertion delay of a level, mode by mode
.PHONY: report-clocks
CLOCK_STAGE ?= 6_final.odb
CLOCK_FAULT ?=
report-clocks:
	@for entry in $(REPORT_CLOCKS); do \
	  CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_FAULT=$(CLOCK_FAULT) CLOCK_MODE=$${entry%%:*} \
	    CLOCK_NAMES="$$(echo $${entry#*:} | tr , ' ')" $(OPENROAD) flow/report_clocks.tcl || exit 1; \
	done

# Antenna ratios on a level's GDS, each driver and diode counted only from
# the metal that joins it (flow/strict_antennas/run.sh)
.PHONY: strict-antennas
STRICT_GDS ?= $(RESULTS_DIR)/6_final.gds
STRICT_TOPCELL ?= $(LEVEL)
STRICT_OUT ?= $(RESULTS_DIR)/strict_antennas
strict-antennas:
	LEVEL=$(LEVEL) STRICT_GDS=$(STRICT_GDS) STRICT_TOPCELL=$(STRICT_TOPCELL) STRICT_OUT=$(STRICT_OUT) \
	  THREADS=$(THREADS) flow/strict_antennas/run.sh

# Layout picture of a level
IMAGE_STAGE ?= 4_3_detail.odb
IMAGE_FILE ?= $(REPORTS_DIR)/$(LEVEL).png
IMAGE_WIDTH ?= 900
image:
	IMAGE_STAGE=$(IMAGE_STAGE) $(OPENROAD) flow/write_def.tcl
	DEF_FILE=$(RESULTS_DIR)/picture.def PNG_FILE=$(IMAGE_FILE) PNG_WIDTH=$(IMAGE_WIDTH) \
	  klayout -zz -r flow/render_layout.py

# Both levels from a clean checkout to GDS, the sign-off command and the own scripts
# The sign-off builds run at eight threads, so that they repeat exactly.
.PHONY: signoff
SIGNOFF_THREADS = 8
signoff:
	THREADS=$(SIGNOFF_THREADS) flow/signoff.sh

# Every check that CI runs
ci:
	THREADS=$(THREADS) flow/ci.sh

# Checks on bad inputs
test-checks:
	LEVEL=$(LEVEL) flow/test_checks.sh

# Placement estimates against the extracted wires of a routed stage
.PHONY: rc-calibration
RC_STAGE ?= 6_final.odb
RC_FACTORS ?= 1.0 1.12 1.3 1.5 1.7
rc-calibration:
	RC_STAGE=$(RC_STAGE) RC_FACTORS="$(RC_FACTORS)" $(OPENROAD) flow/rc_calibration.tcl

# Own script with the level's settings, as in make openroad SCRIPT=file.tcl
openroad:
	@mkdir -p $(REPORTS_DIR)
	$(OPENROAD) $(SCRIPT)

clean:
	rm -rf $(RESULTS_DIR)

# Stage inputs
STAMP_DIR = $(RESULTS_DIR)/stamps
SETTINGS = flow/common/config.mk flow/$(LEVEL)/config.mk
COMMON_TCL = flow/common/flow.tcl flow/common/checks.tcl flow/common/pins.tcl
CONSTRAINTS = $(SDC_FILE) /opt/signoff/sdc.tcl
VALUES = THREADS=$(THREADS)
STAGE_INPUTS = $(SETTINGS) $(COMMON_TCL) $(CONSTRAINTS) $(LEVEL_VIEWS) $(VALUES)

# Synthesis hashes its own settings, so that a change for a later stage leaves it alone
SYNTH_SETTINGS = DESIGN RTL_FILES SYNTH_BLACKBOXES SYNTH_MACRO_LIBS SYNTH_CLOCK_PS SYNTH_ABC_SCRIPT \
  STDCELL_LIB_SLOW DONT_USE_CELLS TIEHI_CELL_PORT TIELO_CELL_PORT MIN_BUFFER_PORTS ABC_DRIVER_CELL ABC_LOAD_FF
SYNTH_INPUTS = flow/synth.tcl $(RTL_FILES) $(VALUES) $(foreach name,$(SYNTH_SETTINGS),"$(name)=$($(name))")

# Stamps, rewritten only when the hash of a stage's inputs changes
# A stamp depends on the previous result only to build it first. A stage
# depends on its stamp alone, so that a fresh date on a result runs nothing.
$(STAMP_DIR)/synth.sha: FORCE
	@flow/common/stamp.sh $@ $(RESULTS_DIR)/1_synth.v $(SYNTH_INPUTS)

$(STAMP_DIR)/floorplan.sha: FORCE $(LEVEL_VIEWS) $(RESULTS_DIR)/1_synth.v
	@flow/common/stamp.sh $@ $(RESULTS_DIR)/2_floorplan.odb flow/floorplan.tcl flow/scan_replace.tcl \
	  $(STAGE_INPUTS) $(RESULTS_DIR)/1_synth.v

$(STAMP_DIR)/pdn.sha: FORCE $(LEVEL_VIEWS) $(RESULTS_DIR)/2_floorplan.odb
	@flow/common/stamp.sh $@ $(RESULTS_DIR)/3_pdn.odb flow/pdn.tcl flow/$(LEVEL)/pdn_grid.tcl $(STAGE_INPUTS) \
	  $(RESULTS_DIR)/2_floorplan.odb

$(STAMP_DIR)/global.sha: FORCE $(LEVEL_VIEWS) $(RESULTS_DIR)/3_pdn.odb
	@flow/common/stamp.sh $@ $(RESULTS_DIR)/4_1_global.odb flow/global_place.tcl $(STAGE_INPUTS) \
	  $(RESULTS_DIR)/3_pdn.odb

$(STAMP_DIR)/scan.sha: FORCE $(LEVEL_VIEWS) $(RESULTS_DIR)/4_1_global.odb
	@flow/common/stamp.sh $@ $(RESULTS_DIR)/4_2_scan.odb flow/scan_stitch.tcl $(STAGE_INPUTS) \
	  $(RESULTS_DIR)/4_1_global.odb

$(STAMP_DIR)/detail.sha: FORCE $(LEVEL_VIEWS) $(RESULTS_DIR)/4_2_scan.odb
	@flow/common/stamp.sh $@ $(RESULTS_DIR)/4_3_detail.odb flow/detail_place.tcl $(STAGE_INPUTS) \
	  $(RESULTS_DIR)/4_2_scan.odb

$(STAMP_DIR)/cts.sha: FORCE $(LEVEL_VIEWS) $(RESULTS_DIR)/4_3_detail.odb
	@flow/common/stamp.sh $@ $(RESULTS_DIR)/5_1_clock_tree.odb flow/clock_tree.tcl \
	  $(wildcard flow/$(LEVEL)/clock_trunk.tcl) $(STAGE_INPUTS) $(RESULTS_DIR)/4_3_detail.odb

$(STAMP_DIR)/route.sha: FORCE $(LEVEL_VIEWS) $(RESULTS_DIR)/5_1_clock_tree.odb
	@flow/common/stamp.sh $@ $(RESULTS_DIR)/5_2_route.odb flow/global_route.tcl flow/common/antennas.tcl \
	  $(STAGE_INPUTS) $(RESULTS_DIR)/5_1_clock_tree.odb

$(STAMP_DIR)/droute.sha: FORCE $(LEVEL_VIEWS) $(RESULTS_DIR)/5_2_route.odb
	@flow/common/stamp.sh $@ $(RESULTS_DIR)/5_3_detail_route.odb flow/detail_route.tcl $(STAGE_INPUTS) \
	  $(RESULTS_DIR)/5_2_route.odb

# The ECO stage runs in two passes, each repaired and routed again: the first
# from the detailed route, the second from the first's new route. With one
# pass the partition of d92baf2 repaired the transmit lane's disparity prefix
# path to +0.149 ns on its estimates and routed it at -0.045 ns.
ECO_PASSES = 2
ECO_INPUTS = flow/eco.tcl flow/common/antennas.tcl flow/common/parasitics.tcl flow/common/extract.tcl flow/common/opens.tcl \
  $(wildcard flow/$(LEVEL)/eco_prepare.tcl flow/$(LEVEL)/clock_rebalance.tcl) $(STAGE_INPUTS) "ECO_PASSES=$(ECO_PASSES)"
ifeq ($(ECO_PASSES),2)
ECO_FIRST = $(RESULTS_DIR)/5_4_eco_routed.odb
else
ECO_FIRST = $(RESULTS_DIR)/5_4_eco.odb
endif

$(STAMP_DIR)/eco.sha: FORCE $(LEVEL_VIEWS) $(RESULTS_DIR)/5_3_detail_route.odb
	@flow/common/stamp.sh $@ $(ECO_FIRST) $(ECO_INPUTS) $(RESULTS_DIR)/5_3_detail_route.odb

$(STAMP_DIR)/eco2.sha: FORCE $(LEVEL_VIEWS) $(RESULTS_DIR)/5_4_eco_routed.odb
	@flow/common/stamp.sh $@ $(RESULTS_DIR)/5_4_eco.odb $(ECO_INPUTS) $(RESULTS_DIR)/5_4_eco_routed.odb

$(STAMP_DIR)/final.sha: FORCE $(LEVEL_VIEWS) $(RESULTS_DIR)/5_4_eco.odb
	@flow/common/stamp.sh $@ $(RESULTS_DIR)/6_final.odb flow/finish.tcl $(STAGE_INPUTS) \
	  $(RESULTS_DIR)/5_4_eco.odb

$(STAMP_DIR)/gds.sha: FORCE $(RESULTS_DIR)/6_final.odb $(LEVEL_GDS)
	@flow/common/stamp.sh $@ $(RESULTS_DIR)/6_final.gds flow/stream_gds.py $(SETTINGS) \
	  $(RESULTS_DIR)/6_final.def $(LEVEL_GDS)

$(STAMP_DIR)/views.sha: FORCE $(RESULTS_DIR)/$(VIEW_STAGE)
	@flow/common/stamp.sh $@ $(RESULTS_DIR)/views/$(LEVEL).lef flow/write_views.tcl flow/common/parasitics.tcl \
	  $(STAGE_INPUTS) \
	  $(RESULTS_DIR)/$(VIEW_STAGE) "VIEW_STAGE=$(VIEW_STAGE)"

# Run a stage: log and time it, scan the log for names that matched nothing, record its inputs
define run_stage
	@mkdir -p $(LOGS_DIR) $(REPORTS_DIR)
	@echo "== $(LEVEL): $(1)"
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(LOGS_DIR)/$(1).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(REPORTS_DIR)/$(1)_time.txt
	@flow/common/check_log.sh $(LOGS_DIR)/$(1).log
	@cp $(STAMP_DIR)/$(1).sha $(STAMP_DIR)/$(1).sha.done
endef

$(RESULTS_DIR)/1_synth.v: $(STAMP_DIR)/synth.sha
	$(call run_stage,synth,yosys -c flow/synth.tcl)

$(RESULTS_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(RESULTS_DIR)/3_pdn.odb: $(STAMP_DIR)/pdn.sha
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(RESULTS_DIR)/4_1_global.odb: $(STAMP_DIR)/global.sha
	$(call run_stage,global,$(OPENROAD) flow/global_place.tcl)

$(RESULTS_DIR)/4_2_scan.odb: $(STAMP_DIR)/scan.sha
	$(call run_stage,scan,$(OPENROAD) flow/scan_stitch.tcl)

$(RESULTS_DIR)/4_3_detail.odb: $(STAMP_DIR)/detail.sha
	$(call run_stage,detail,$(OPENROAD) flow/detail_place.tcl)

$(RESULTS_DIR)/5_1_clock_tree.odb: $(STAMP_DIR)/cts.sha
	$(call run_stage,cts,FLOW_CORNERS="slow fast" $(OPENROAD) flow/clock_tree.tcl)

$(RESULTS_DIR)/5_2_route.odb: $(STAMP_DIR)/route.sha
	$(call run_stage,route,FLOW_CORNERS="slow fast" $(OPENROAD) flow/global_route.tcl)

$(RESULTS_DIR)/5_3_detail_route.odb: $(STAMP_DIR)/droute.sha
	$(call run_stage,droute,FLOW_CORNERS="slow fast" $(OPENROAD) flow/detail_route.tcl)

$(ECO_FIRST): $(STAMP_DIR)/eco.sha
	$(call run_stage,eco,ECO_PASS=1 ECO_PASSES=$(ECO_PASSES) FLOW_CORNERS="slow fast" $(OPENROAD) flow/eco.tcl)

ifeq ($(ECO_PASSES),2)
$(RESULTS_DIR)/5_4_eco.odb: $(STAMP_DIR)/eco2.sha
	$(call run_stage,eco2,ECO_PASS=2 ECO_PASSES=$(ECO_PASSES) FLOW_CORNERS="slow fast" $(OPENROAD) flow/eco.tcl)
endif

$(RESULTS_DIR)/6_final.odb: $(STAMP_DIR)/final.sha
	$(call run_stage,final,$(OPENROAD) flow/finish.tcl)

$(RESULTS_DIR)/6_final.gds: $(STAMP_DIR)/gds.sha
	$(call run_stage,gds,klayout -zz -r flow/stream_gds.py)

# Partition views for the top, one timing model a session and corner
ifeq ($(LEVEL),$(PARTITION))
views: $(RESULTS_DIR)/views/$(LEVEL).lef

$(RESULTS_DIR)/views/$(LEVEL).lef: $(STAMP_DIR)/views.sha
	$(call run_stage,views,for corner in slow typ fast; do \
	  VIEW_STAGE=$(VIEW_STAGE) FLOW_CORNER=$$corner $(OPENROAD) flow/write_views.tcl || exit 1; done)
else
views:
	$(MAKE) views LEVEL=$(PARTITION)

$(LEVEL_VIEWS) &: FORCE
	$(MAKE) views LEVEL=$(PARTITION)

$(LEVEL_GDS): FORCE
	$(MAKE) gds LEVEL=$(PARTITION)
endif

FORCE:
# Hand-off views for chip integration
include flow/handoff.mk
