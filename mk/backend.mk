# Buea-PFE flow from the placed database to the hand-off views

BUILD ?= build
BACKEND_DIR := $(abspath $(BUILD)/backend)
BACKEND_PLACED ?= $(abspath $(BUILD)/flow/placed.odb)
BACKEND_THREADS := 8
# Setup slack (ps, negative) beyond which routing stops after the global route
BACKEND_ROUTE_GATE_PS ?= 50
BACKEND_PLATFORM = $(FLOW_HOME)/platforms/asap7

# Liberty of each corner, cells of the flow's threshold voltages and the register file macro
# The macro has a typical view only, so every corner reads it (the SDC derates it by 10%).
backend_libs = $(foreach vt,$(FLOW_VT),$(sort $(wildcard $(BACKEND_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))) \
  $(BACKEND_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
BACKEND_SLOW_LIBS = $(call backend_libs,SS)
backend_vt_tags = $(patsubst %VT,%,$(FLOW_VT))
BACKEND_CELL_LEFS = $(foreach tag,$(backend_vt_tags),$(BACKEND_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
BACKEND_CELL_GDS = $(foreach tag,$(backend_vt_tags),$(BACKEND_PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
BACKEND_FAST_LIBS = $(call backend_libs,FF)
BACKEND_TYPICAL_LIBS = $(call backend_libs,TT)

# Constraint files of each mode, in the sign-off configuration's order
backend_mode_sdc = $(shell python3 scripts/mode_sdc.py $(FLOW_CONFIG) $(1))
BACKEND_SDC_SHIFT = $(abspath $(call backend_mode_sdc,shift))

BACKEND_ENV = $(FLOW_ENV) FLOW_THREADS=$(BACKEND_THREADS) FLOW_SDC_SHIFT="$(BACKEND_SDC_SHIFT)" \
  FLOW_HOME=$(FLOW_HOME) BACKEND_DIR=$(BACKEND_DIR) \
  BACKEND_SLOW_LIBS="$(BACKEND_SLOW_LIBS)" BACKEND_FAST_LIBS="$(BACKEND_FAST_LIBS)" \
  BACKEND_TYPICAL_LIBS="$(BACKEND_TYPICAL_LIBS)" BACKEND_ROUTE_GATE_PS=$(BACKEND_ROUTE_GATE_PS)
BACKEND_OPENROAD = openroad -no_init -threads $(BACKEND_THREADS) -exit

# Run one stage script with its log
define backend_stage
	@mkdir -p $(BACKEND_DIR)/logs $(BACKEND_DIR)/reports
	@echo "backend: $(1)$(3)"
	@set -o pipefail; start=$$(date +%s); \
	  $(BACKEND_ENV) $(2) $(BACKEND_OPENROAD) flow/$(1).tcl > $(BACKEND_DIR)/logs/$(1)$(3).log 2>&1 \
	  || { tail -20 $(BACKEND_DIR)/logs/$(1)$(3).log; exit 1; }; \
	  echo "backend: $(1)$(3) took $$(( $$(date +%s) - start )) s" | tee -a $(BACKEND_DIR)/logs/$(1)$(3).log
	@grep -hE "^(register tree|axi_clk registers|non-default|global route|before repair|after repair|[a-z]+ [a-z]+ (before|after) repair|extracted|abstract|nets without|antenna|to repair|ECO|nothing|clock (pin|network) slew|saved)" \
	  $(BACKEND_DIR)/logs/$(1)$(3).log || true
endef

# Run one ECO pass with its log
# A pass whose routing stopped on a pin without access says so and runs again, at most three times.
define backend_eco
	@mkdir -p $(BACKEND_DIR)/logs $(BACKEND_DIR)/reports
	@echo "backend: eco$(2)"
	@set -o pipefail; start=$$(date +%s); log=$(BACKEND_DIR)/logs/eco$(2).log; rm -f $$log; \
	  for attempt in 1 2 3; do \
	    if $(BACKEND_ENV) $(backend_eco_env) $(1) ECO_ATTEMPT=$$attempt $(BACKEND_OPENROAD) flow/eco.tcl >> $$log 2>&1; then \
	      echo "backend: eco$(2) took $$(( $$(date +%s) - start )) s" | tee -a $$log; break; \
	    fi; \
	    grep -q "^attempt $$attempt: .*must run again" $$log || { tail -20 $$log; exit 1; }; \
	  done
	@grep -hE "^(to repair|ECO|nothing|attempt|saved)" $(BACKEND_DIR)/logs/eco$(2).log || true
endef

# Stream a DEF to GDS with the platform's layer map, cells kept as instances
# The register file macros have no layout and stay black boxes.
define backend_gds
	@echo "backend: stream $(notdir $(1)).gds"
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=buea_pfe -rd in_def=$(1).def \
	  -rd in_files="$(BACKEND_CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$(1).gds -rd tech_file=$(BACKEND_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BACKEND_DIR)/logs/stream_$(notdir $(1)).log 2>&1 \
	  || { tail -20 $(BACKEND_DIR)/logs/stream_$(notdir $(1)).log; exit 1; }
endef

.PHONY: cts route routed finish eco backend-clean

cts: $(BACKEND_DIR)/cts.odb
route: $(BACKEND_DIR)/route.odb
routed: $(BACKEND_DIR)/routed.odb
finish: $(BACKEND_DIR)/final.gds $(BACKEND_DIR)/final.png
eco: $(BACKEND_DIR)/final.odb

# Hash each stage's inputs (flow_hash in mk/flow.mk)
# A stage reruns when the content of its scripts, constraints or settings changes, not their dates.
backend_sdc = $(FLOW_SDC_FUNC) $(FLOW_SDC_MBIST) $(BACKEND_SDC_SHIFT)
backend_settings = $(BACKEND_THREADS) $(FLOW_VT) $(FLOW_DONT_USE) $(FLOW_SIGNAL_LAYERS) $(FLOW_CLOCK_LAYERS)

$(BACKEND_DIR)/hash/cts.sha: FORCE
	$(call flow_hash,flow/cts.tcl flow/hold.tcl flow/eco_timing.tcl $(FLOW_TCL) $(backend_sdc),$(backend_settings))

$(BACKEND_DIR)/hash/route.sha: FORCE
	$(call flow_hash,flow/route.tcl $(FLOW_TCL) $(backend_sdc),$(backend_settings) $(BACKEND_ROUTE_GATE_PS))

$(BACKEND_DIR)/hash/finish.sha: FORCE
	$(call flow_hash,flow/finish.tcl $(FLOW_TCL) $(backend_sdc),$(backend_settings))

$(BACKEND_DIR)/hash/eco.sha: FORCE
	$(call flow_hash,flow/eco.tcl flow/eco_timing.tcl flow/eco_report.tcl $(FLOW_TCL) $(backend_sdc),$(backend_settings) $(BACKEND_ECO_CLOCK_SLEW_PS) $(BACKEND_ECO_HOLD_MARGIN_PS) $(BACKEND_ECO_PASSES))

# Clock tree and setup repair, then hold one mode and corner a session
# The last pass, at the slow corner, shows what the hold buffers cost setup.
$(BACKEND_DIR)/cts.odb: $(BACKEND_PLACED) $(BACKEND_DIR)/hash/cts.sha
	$(call backend_stage,cts,BACKEND_INPUT=$(BACKEND_PLACED) BACKEND_OUTPUT=$(BACKEND_DIR)/cts_tree.odb)
	$(call backend_stage,hold,BACKEND_INPUT=$(BACKEND_DIR)/cts_tree.odb BACKEND_OUTPUT=$(BACKEND_DIR)/cts_func_fast.odb HOLD_MODE=func HOLD_CORNER=fast,_func_fast)
	$(call backend_stage,hold,BACKEND_INPUT=$(BACKEND_DIR)/cts_func_fast.odb BACKEND_OUTPUT=$(BACKEND_DIR)/cts_mbist_fast.odb HOLD_MODE=mbist HOLD_CORNER=fast,_mbist_fast)
	$(call backend_stage,hold,BACKEND_INPUT=$(BACKEND_DIR)/cts_mbist_fast.odb BACKEND_OUTPUT=$(BACKEND_DIR)/cts_shift_fast.odb HOLD_MODE=shift HOLD_CORNER=fast,_shift_fast)
	$(call backend_stage,hold,BACKEND_INPUT=$(BACKEND_DIR)/cts_shift_fast.odb BACKEND_OUTPUT=$@ HOLD_MODE=func HOLD_CORNER=slow,_func_slow)

# Global route, repair, detailed route
$(BACKEND_DIR)/route.odb: $(BACKEND_DIR)/cts.odb $(BACKEND_DIR)/hash/route.sha
	$(call backend_stage,route,BACKEND_INPUT=$<)

# Fill, checks, database, DEF, netlist, parasitics and abstract of the routed design
$(BACKEND_DIR)/routed.odb: $(BACKEND_DIR)/route.odb $(BACKEND_DIR)/hash/finish.sha
	$(call backend_stage,finish,BACKEND_INPUT=$< BACKEND_OUTPUT=$(BACKEND_DIR)/routed)

# Timing ECO on the routed database, one pass a session: clock-pin slew at the typical corner,
# setup, slew and capacitance at the slow, twice, then hold at the fast in the functional and
# shift modes (MBIST's hold paths are the functional ones). Each pass reads the parasitics
# extracted after the last change, and a clean pass leaves the database as it is. The second
# slow pass repairs what the first one's buffers and resized drivers broke once routed: on the
# layout with spare cells, 6 pins on two nets ended at 320 to 330 ps against the 320 ps limit.
# Clock-pin slew target, 3 ps below the specification's 60 ps; hold margin for flat timing at the chip
BACKEND_ECO_PASSES := clock setup setup_again hold_func hold_shift
BACKEND_ECO_CLOCK_SLEW_PS := 57
BACKEND_ECO_HOLD_MARGIN_PS := 5
backend_eco_env = ECO_CLOCK_SLEW_PS=$(BACKEND_ECO_CLOCK_SLEW_PS) ECO_HOLD_MARGIN_PS=$(BACKEND_ECO_HOLD_MARGIN_PS)

$(BACKEND_DIR)/final.odb: $(BACKEND_DIR)/routed.odb $(BACKEND_DIR)/hash/eco.sha
	@mkdir -p $(BACKEND_DIR)/eco
	$(call backend_eco,BACKEND_INPUT=$< BACKEND_OUTPUT=$(BACKEND_DIR)/eco/clock ECO_CORNER=typical ECO_MODE=func ECO_SPEF=$(BACKEND_DIR)/routed.slow.spef,_clock)
	$(call backend_eco,BACKEND_INPUT=$(BACKEND_DIR)/eco/clock.odb BACKEND_OUTPUT=$(BACKEND_DIR)/eco/setup ECO_CORNER=slow ECO_MODE=func ECO_SPEF=$(BACKEND_DIR)/eco/clock.slow.spef,_setup)
	$(call backend_eco,BACKEND_INPUT=$(BACKEND_DIR)/eco/setup.odb BACKEND_OUTPUT=$(BACKEND_DIR)/eco/setup_again ECO_CORNER=slow ECO_MODE=func ECO_SPEF=$(BACKEND_DIR)/eco/setup.slow.spef,_setup_again)
	$(call backend_eco,BACKEND_INPUT=$(BACKEND_DIR)/eco/setup_again.odb BACKEND_OUTPUT=$(BACKEND_DIR)/eco/hold ECO_CORNER=fast ECO_MODE=func ECO_SPEF=$(BACKEND_DIR)/eco/setup_again.fast.spef,_hold_func)
	$(call backend_eco,BACKEND_INPUT=$(BACKEND_DIR)/eco/hold.odb BACKEND_OUTPUT=$(BACKEND_DIR)/final ECO_CORNER=fast ECO_MODE=shift ECO_SPEF=$(BACKEND_DIR)/eco/hold.fast.spef,_hold_shift)

$(BACKEND_DIR)/final.def: $(BACKEND_DIR)/final.odb

# KLayout technology with the LEF paths counted from the DEF's folder
$(BACKEND_DIR)/klayout.lyt: $(BACKEND_PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(BACKEND_DIR)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(BACKEND_DIR) --lef-files $(BACKEND_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  $(BACKEND_CELL_LEFS) $(BACKEND_PLATFORM)/lef/fakeregfile_128x64.lef

$(BACKEND_DIR)/final.gds: $(BACKEND_DIR)/final.odb $(BACKEND_DIR)/klayout.lyt
	$(call backend_gds,$(BACKEND_DIR)/final)

# Picture of the routed layout, macros outlined and labelled by unit over muted routing
$(BACKEND_DIR)/final.png: $(BACKEND_DIR)/final.gds scripts/layout_picture.py $(BACKEND_PLATFORM)/lef/fakeregfile_128x64.lef
	@echo "backend: picture $(notdir $@)"
	@$(PYTHON_EXE) scripts/layout_picture.py $< $(BACKEND_PLATFORM)/lef/fakeregfile_128x64.lef $@

# Stream the database before the ECO too, to compare with the final one
$(BACKEND_DIR)/routed.gds: $(BACKEND_DIR)/routed.odb $(BACKEND_DIR)/klayout.lyt
	$(call backend_gds,$(BACKEND_DIR)/routed)

# Ten worst setup endpoints at the slow corner in func, with unit and logic depth
.PHONY: report-endpoints
report-endpoints:
	@test -s $(BACKEND_DIR)/final.odb || { echo "report-endpoints: no $(BACKEND_DIR)/final.odb"; exit 1; }
	@mkdir -p $(BACKEND_DIR)/reports
	@$(BACKEND_ENV) FLOW_THREADS=2 ENDPOINTS_DB=$(BACKEND_DIR)/final.odb ENDPOINTS_SPEF=$(BACKEND_DIR)/final.slow.spef \
	  openroad -no_init -threads 2 -exit flow/report_endpoints.tcl > $(BACKEND_DIR)/logs/report_endpoints.log 2>&1 \
	  || { tail -20 $(BACKEND_DIR)/logs/report_endpoints.log; exit 1; }
	@sed -n '/^rank/,$$p' $(BACKEND_DIR)/logs/report_endpoints.log | tee $(BACKEND_DIR)/reports/endpoints.txt
