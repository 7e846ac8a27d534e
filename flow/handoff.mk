# Hand-off views for chip integration

HANDOFF_ROOT = build/handoff
HANDOFF_DIR = $(HANDOFF_ROOT)/$(LEVEL)
HANDOFF_STAMPS = $(HANDOFF_DIR)/stamps
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift capture
HANDOFF_THREADS = 2
HANDOFF_OPENROAD = openroad -no_init -exit -threads $(HANDOFF_THREADS)
export HANDOFF_ROOT HANDOFF_DIR

HANDOFF_DATABASE = $(RESULTS_DIR)/6_final.odb
HANDOFF_INPUTS = $(HANDOFF_DATABASE) $(SETTINGS) flow/common/flow.tcl flow/common/checks.tcl \
  $(SDC_FILE) /opt/signoff/sdc.tcl $(LEVEL_VIEWS) THREADS=$(HANDOFF_THREADS)
HANDOFF_LEVEL_VIEWS = $(HANDOFF_DIR)/$(LEVEL).gds $(HANDOFF_DIR)/$(LEVEL).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(LEVEL)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(LEVEL).$(mode).sdc)

.PHONY: handoff handoff-level serdes-view phase-map test-handoff

# Both levels, the SerDes view and the shift phase map
handoff:
	$(MAKE) handoff-level LEVEL=$(PARTITION)
	$(MAKE) handoff-level LEVEL=$(TOP)
	$(MAKE) serdes-view
	$(MAKE) phase-map
	@echo "handoff: views of both levels in $(HANDOFF_ROOT)"

handoff-level: $(HANDOFF_DIR)/checked.txt

# Stamps, as for the flow's stages, so that a copied build runs nothing again
# stamp.sh stops on a missing input, so a step never runs without its database.
# The stamps are kept as secondary files, because make would delete those
# that only a pattern rule names.
HANDOFF_STAMP_FILES = $(addprefix $(HANDOFF_STAMPS)/,gds.sha layout.sha \
  $(foreach corner,$(HANDOFF_CORNERS),views_$(corner).sha) $(foreach mode,$(HANDOFF_MODES),sdc_$(mode).sha))
.SECONDARY: $(HANDOFF_STAMP_FILES)

$(HANDOFF_STAMPS)/gds.sha: FORCE
	@flow/common/stamp.sh $@ $(HANDOFF_DIR)/$(LEVEL).gds $(RESULTS_DIR)/6_final.gds

$(HANDOFF_STAMPS)/layout.sha: FORCE
	@flow/common/stamp.sh $@ $(HANDOFF_DIR)/$(LEVEL).lef flow/handoff/write_layout.tcl $(HANDOFF_INPUTS)

$(HANDOFF_STAMPS)/views_%.sha: FORCE
	@flow/common/stamp.sh $@ $(HANDOFF_DIR)/$(LEVEL)_$*.lib flow/handoff/write_views.tcl flow/common/parasitics.tcl $(HANDOFF_INPUTS) "CORNER=$*"

$(HANDOFF_STAMPS)/sdc_%.sha: FORCE $(HANDOFF_DIR)/$(LEVEL)_slow.spef
	@flow/common/stamp.sh $@ $(HANDOFF_DIR)/$(LEVEL).$*.sdc flow/handoff/write_sdc.tcl $(HANDOFF_INPUTS) \
	  flow/constraints/$(LEVEL).$*.sdc $(HANDOFF_DIR)/$(LEVEL)_slow.spef

# Run a hand-off step: log it, scan the log for unmatched names, record its inputs
define handoff_step
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "== handoff $(LEVEL): $(1)"
	$(2) 2>&1 | tee $(HANDOFF_DIR)/logs/$(1).log
	@flow/common/check_log.sh $(HANDOFF_DIR)/logs/$(1).log
	@cp $(HANDOFF_STAMPS)/$(1).sha $(HANDOFF_STAMPS)/$(1).sha.done
endef

$(HANDOFF_DIR)/$(LEVEL).gds: $(HANDOFF_STAMPS)/gds.sha
	@echo "== handoff $(LEVEL): gds"
	cp $(RESULTS_DIR)/6_final.gds $@
	@cp $< $<.done

$(HANDOFF_DIR)/$(LEVEL).lef $(HANDOFF_DIR)/$(LEVEL).v $(HANDOFF_DIR)/$(LEVEL)_power.v &: $(HANDOFF_STAMPS)/layout.sha
	$(call handoff_step,layout,$(HANDOFF_OPENROAD) flow/handoff/write_layout.tcl)

# One corner a session, because with several corners loaded
# write_timing_model takes every arc from the slow corner
$(HANDOFF_DIR)/$(LEVEL)_%.lib $(HANDOFF_DIR)/$(LEVEL)_%.spef: $(HANDOFF_STAMPS)/views_%.sha
	$(call handoff_step,views_$*,FLOW_CORNER=$* $(HANDOFF_OPENROAD) flow/handoff/write_views.tcl)

$(HANDOFF_DIR)/$(LEVEL).%.sdc: $(HANDOFF_STAMPS)/sdc_%.sha
	$(call handoff_step,sdc_$*,HANDOFF_MODE=$* $(HANDOFF_OPENROAD) flow/handoff/write_sdc.tcl)

# Check the views against each other, and read each mode back in sta
# The top's read-back needs the partition's hand-off models.
$(HANDOFF_DIR)/checked.txt: $(HANDOFF_LEVEL_VIEWS) flow/handoff/check_views.py flow/handoff/check_gds.py \
  flow/handoff/check_timing.tcl
	@echo "== handoff $(LEVEL): checks"
	python3 flow/handoff/check_views.py $(LEVEL) $(HANDOFF_DIR) | tee $(HANDOFF_DIR)/logs/check_views.log
	klayout -zz -rd level=$(LEVEL) -rd folder=$(HANDOFF_DIR) -r flow/handoff/check_gds.py \
	  | tee $(HANDOFF_DIR)/logs/check_gds.log
	grep -q "^check_gds: PASS" $(HANDOFF_DIR)/logs/check_gds.log
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_MODE=$$mode timeout 900 sta -no_init -no_splash -exit flow/handoff/check_timing.tcl \
	    > $(HANDOFF_DIR)/logs/check_timing_$$mode.log 2>&1 || { tail -n 5 $(HANDOFF_DIR)/logs/check_timing_$$mode.log; exit 1; }; \
	  flow/common/check_log.sh $(HANDOFF_DIR)/logs/check_timing_$$mode.log; \
	  grep "^check_timing: .* read back" $(HANDOFF_DIR)/logs/check_timing_$$mode.log; \
	done
	cat $(HANDOFF_DIR)/logs/check_views.log $(HANDOFF_DIR)/logs/check_gds.log > $@
	grep -h "^check_timing: .* read back" $(HANDOFF_DIR)/logs/check_timing_*.log >> $@

# SerDes black box as the block sees it
SERDES_DIR = $(HANDOFF_ROOT)/serdes
serdes-view: $(SERDES_DIR)/checked.txt

SERDES_VIEWS = $(SERDES_DIR)/khojak_serdes.v $(SERDES_DIR)/khojak_serdes_max.lib $(SERDES_DIR)/khojak_serdes_min.lib

$(SERDES_VIEWS) &: flow/handoff/serdes_view.py rtl/khojak_phy.sv signoff/khojak_phy.limits.toml
	@echo "== handoff: SerDes view"
	python3 flow/handoff/serdes_view.py --out $(SERDES_DIR)

$(SERDES_DIR)/checked.txt: $(SERDES_VIEWS) flow/handoff/check_serdes.tcl
	SERDES_VERILOG=$(SERDES_DIR)/khojak_serdes.v \
	  timeout 300 sta -no_init -no_splash -exit flow/handoff/check_serdes.tcl 2>&1 | tee $(SERDES_DIR)/check.log
	grep -q "^check_serdes: PASS" $(SERDES_DIR)/check.log
	cp $(SERDES_DIR)/check.log $@

# Shift phase map of both routed levels and the flat timing run
# PHASE_DOC=doc/integration.rst also rewrites the tables in that document.
PHASE_FLAT_TIMING ?= build/flat_timing
PHASE_DOC ?=
PHASE_LABEL ?= the routed levels in the build folder
phase-map:
	python3 flow/handoff/phase_map.py --flat-timing $(PHASE_FLAT_TIMING) --out $(HANDOFF_ROOT)/phase_map \
	  $(if $(PHASE_DOC),--doc $(PHASE_DOC) --label "$(PHASE_LABEL)")

# Each hand-off check on a bad input
test-handoff:
	flow/handoff/test_checks.sh
