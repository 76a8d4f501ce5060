# Buea-PFE flow from RTL to the placed database

BUILD ?= build
FLOW_DIR := $(abspath $(BUILD)/flow)
FLOW_RESULTS := $(FLOW_DIR)/orfs/results/asap7/buea_pfe/base
FLOW_REPORTS := $(FLOW_DIR)/orfs/reports/asap7/buea_pfe/base

# Settings
# Synthesis and placement run at 4 threads, at which run G2 was placed. The placer's result
# depends on the thread count, so a rebuild at another count gives another layout.
FLOW_THREADS := 4
# Synthesis maps to LVT alone; repair may also swap cells to SLVT, whose share the checks hold to 28%.
FLOW_SYNTH_VT := LVT
FLOW_VT := LVT SLVT
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW_PLACE_DENSITY := 0.60
FLOW_SIGNAL_LAYERS := M2-M7
FLOW_CLOCK_LAYERS := M4-M7
# Outline height in um, fixed at RTL freeze from the synthesized area (W = 2H = 298.08 um);
# empty derives it again from the netlist.
FLOW_FLOOR_HEIGHT := 149.04
# Cell area growth from synthesis to the routed block (repair, tree and hold buffers), as run R2 measured
FLOW_GROWTH := 0.113

# Sources
FLOW_RTL := rtl/pfe_pkg.sv $(filter-out rtl/pfe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# The flow closes at the 950 MHz grade, so that the one layout serves the grade and the product.
FLOW_CONFIG := signoff/buea_pfe_950.toml
flow_mode_sdc = $(shell python3 scripts/mode_sdc.py $(FLOW_CONFIG) $(1))
FLOW_SDC_FUNC := $(call flow_mode_sdc,func)
FLOW_SDC_MBIST := $(call flow_mode_sdc,mbist)
FLOW_PERIOD_PS := $(shell sed -n 's/^set clk_period //p' $(firstword $(FLOW_SDC_FUNC)))
FLOW_TCL := flow/load.tcl

FLOW_ENV := FLOW_SCRIPTS=$(abspath flow) FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=$(FLOW_THREADS) \
  FLOW_VT="$(FLOW_VT)" FLOW_DONT_USE="$(FLOW_DONT_USE)" \
  FLOW_SDC_FUNC="$(abspath $(FLOW_SDC_FUNC))" FLOW_SDC_MBIST="$(abspath $(FLOW_SDC_MBIST))" \
  FLOW_SIGNAL_LAYERS=$(FLOW_SIGNAL_LAYERS) FLOW_CLOCK_LAYERS=$(FLOW_CLOCK_LAYERS) \
  FLOW_PLACE_DENSITY=$(FLOW_PLACE_DENSITY) FLOW_FLOOR_HEIGHT=$(FLOW_FLOOR_HEIGHT) FLOW_GROWTH=$(FLOW_GROWTH) \
  SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb
FLOW_OPENROAD := openroad -no_init -threads $(FLOW_THREADS) -exit

# Hash a stage's inputs
# The stamp is rewritten only when the content of the files or settings changes, so a stage
# reruns after an edit and never after a checkout that only touched dates.
define flow_hash
	@mkdir -p $(@D)
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

# Run one Tcl stage with its log
define flow_stage
	@mkdir -p $(FLOW_DIR)/logs
	@echo "flow: $(1) $(2)"
	@set -o pipefail; start=$$(date +%s); \
	  $(FLOW_ENV) $(2) $(FLOW_OPENROAD) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1)$(3).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/$(1)$(3).log; exit 1; }; \
	  echo "flow: $(1)$(3) took $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/logs/$(1)$(3).log
endef

.PHONY: synth floorplan pdn scan spares global place checks-placed flow-ci flow-clean FORCE
FORCE:

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan: $(FLOW_DIR)/scan.odb
spares: $(FLOW_DIR)/spares.odb
global: $(FLOW_DIR)/global.odb
place: $(FLOW_DIR)/placed.odb

$(FLOW_DIR)/hash/synth.sha: FORCE
	$(call flow_hash,$(FLOW_RTL) flow/config.mk $(FLOW_SDC_FUNC),$(FLOW_SYNTH_VT) $(FLOW_DONT_USE) $(FLOW_RTL) $(FLOW_PERIOD_PS))

$(FLOW_DIR)/hash/floorplan.sha: FORCE
	$(call flow_hash,flow/floorplan.tcl $(FLOW_TCL),$(FLOW_FLOOR_HEIGHT) $(FLOW_GROWTH) $(FLOW_VT))

$(FLOW_DIR)/hash/pdn.sha: FORCE
	$(call flow_hash,flow/pdn.tcl $(FLOW_TCL),)

$(FLOW_DIR)/hash/scan.sha: FORCE
	$(call flow_hash,flow/scan.tcl $(FLOW_TCL),)

$(FLOW_DIR)/hash/spares.sha: FORCE
	$(call flow_hash,flow/spares.tcl $(FLOW_TCL),)

$(FLOW_DIR)/hash/global.sha: FORCE
	$(call flow_hash,flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_TCL) $(FLOW_SDC_FUNC),$(FLOW_PLACE_DENSITY))

$(FLOW_DIR)/hash/place.sha: FORCE
	$(call flow_hash,flow/place.tcl flow/spare_ties.tcl flow/report_timing.tcl $(FLOW_TCL) $(FLOW_SDC_FUNC) $(FLOW_SDC_MBIST),$(FLOW_SIGNAL_LAYERS) $(FLOW_CLOCK_LAYERS))

# Synthesize with ORFS
# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_DIR)/hash/synth.sha
	@mkdir -p $(FLOW_DIR)
	@cat $(FLOW_SDC_FUNC) > $(FLOW_DIR)/func.sdc
	@echo "flow: synthesis"
	@start=$$(date +%s); \
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_DIR)/orfs \
	  SDC_FILE=$(FLOW_DIR)/func.sdc ABC_CLOCK_PERIOD_IN_PS=$(FLOW_PERIOD_PS) NUM_CORES=$(FLOW_THREADS) ASAP7_USE_VT="$(FLOW_SYNTH_VT)" \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" clean_synth synth > $(FLOW_DIR)/synth.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/synth.log; exit 1; }; \
	echo "flow: synthesis took $$(( $$(date +%s) - start )) s"
	@grep -E "cells$$|Chip area" $(FLOW_REPORTS)/synth_stat.txt | tail -2

$(FLOW_DIR)/floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_DIR)/hash/floorplan.sha
	$(call flow_stage,floorplan)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/hash/pdn.sha
	$(call flow_stage,pdn)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/pdn.odb $(FLOW_DIR)/hash/scan.sha
	$(call flow_stage,scan)

# Spare cell groups, after the scan swap and before placement
$(FLOW_DIR)/spares.odb: $(FLOW_DIR)/scan.odb $(FLOW_DIR)/hash/spares.sha
	$(call flow_stage,spares)
	@grep -h "^spare groups" $(FLOW_DIR)/logs/spares.log

$(FLOW_DIR)/global.odb: $(FLOW_DIR)/spares.odb $(FLOW_DIR)/hash/global.sha
	$(call flow_stage,global_place)

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/global.odb $(FLOW_DIR)/hash/place.sha
	$(call flow_stage,place)
	$(call flow_stage,report_timing,REPORT_STAGE=placed REPORT_MODE=func,_func)
	$(call flow_stage,report_timing,REPORT_STAGE=placed REPORT_MODE=mbist,_mbist)
	@grep -h "^TIMING" $(FLOW_DIR)/logs/report_timing_*.log

# Check the placed design against the floorplan and scan targets
checks-placed: $(FLOW_DIR)/placed.odb
	@$(FLOW_ENV) CHECK_DB=$(FLOW_DIR)/placed.odb $(FLOW_OPENROAD) scripts/check_placed.tcl

# What CI runs: the flow through placement, the constraint checks in each mode and the
# floorplan, scan and spare checks
# The checks read the placed database, because the spare cells are tied only in that stage.
flow-ci: $(FLOW_DIR)/placed.odb
	@$(FLOW_ENV) CHECK_DB=$(FLOW_DIR)/placed.odb CHECK_MODE=func $(FLOW_OPENROAD) scripts/check_setup.tcl
	@$(FLOW_ENV) CHECK_DB=$(FLOW_DIR)/placed.odb CHECK_MODE=mbist $(FLOW_OPENROAD) scripts/check_setup.tcl
	@$(FLOW_ENV) CHECK_DB=$(FLOW_DIR)/placed.odb $(FLOW_OPENROAD) scripts/check_placed.tcl

flow-clean:
	rm -rf $(FLOW_DIR)/orfs $(FLOW_DIR)/hash $(FLOW_DIR)/*.odb $(FLOW_DIR)/logs $(FLOW_DIR)/reports

# Setup endpoints at the slow corner in func by slack bin and path class, on a placed stage
# (global before timing repair, placed after it), with parasitics estimated from placement
# A database after the tree is named by REPORT_CLASSES_DB, and its clocks are then propagated.
REPORT_CLASSES_STAGE ?= placed
REPORT_CLASSES_CEILING_PS ?= 50
REPORT_CLASSES_DB ?=
.PHONY: report-classes
report-classes:
	$(call flow_stage,report_classes,REPORT_STAGE=$(REPORT_CLASSES_STAGE) REPORT_MODE=func REPORT_CEILING_PS=$(REPORT_CLASSES_CEILING_PS) $(if $(REPORT_CLASSES_DB),REPORT_DB=$(abspath $(REPORT_CLASSES_DB))),_$(REPORT_CLASSES_STAGE))
	@sed -n '/^SLACK BINS/,$$p' $(FLOW_DIR)/logs/report_classes_$(REPORT_CLASSES_STAGE).log
