# Buea-PFE hand-off views from the final database

VIEWS_DIR := $(BACKEND_DIR)/handoff
VIEWS_DATABASE := $(BACKEND_DIR)/final.odb
VIEWS_THREADS := 3
# Sign-off runs whose figures the read-back must equal, the product's and the 950 MHz grade's
VIEWS_SIGNOFF ?= $(abspath $(BUILD)/signoff/buea_pfe)
VIEWS_SIGNOFF_950 ?= $(abspath $(BUILD)/signoff/buea_pfe_950)
views_modes := func shift mbist
views_corners := slow typical fast

# Constraint files of a mode at each grade, from that grade's sign-off configuration
views_config_850 = $(SIGNOFF_CONFIG)
views_config_950 = $(GRADE_CONFIG)
views_mode_sdc = $(abspath $(shell python3 scripts/mode_sdc.py $(views_config_$(1)) $(2)))

# Take the final database as it stands
# A finished run is never routed again for its views, so a database that is present is not
# checked against its stage's inputs. A build without one is routed first.
views_inputs := $(VIEWS_DATABASE) $(BACKEND_DIR)/final.gds $(BACKEND_DIR)/final.slow.spef $(BACKEND_DIR)/final.fast.spef
views_missing := $(filter-out $(wildcard $(VIEWS_DATABASE) $(BACKEND_DIR)/final.gds),$(VIEWS_DATABASE) $(BACKEND_DIR)/final.gds)

views_copies := $(VIEWS_DIR)/buea_pfe.gds $(VIEWS_DIR)/buea_pfe.slow.spef $(VIEWS_DIR)/buea_pfe.fast.spef
views_netlist := $(addprefix $(VIEWS_DIR)/,buea_pfe.v buea_pfe.pg.v buea_pfe_scan.txt buea_pfe_bist.txt buea_pfe_spares.txt)
views_abstract := $(addprefix $(VIEWS_DIR)/,buea_pfe.lef buea_pfe_pins.txt)
views_liberty := $(foreach corner,$(views_corners),$(VIEWS_DIR)/buea_pfe_$(corner).lib)
# Shift runs on scan_clk from the same files at both grades, so one file a corner serves both.
# func and mbist get a file for each grade, and the product's keep their names without one.
views_grade_modes := func mbist
views_sdc := $(foreach mode,$(views_modes),$(foreach corner,$(views_corners),$(VIEWS_DIR)/buea_pfe_$(mode)_$(corner).sdc)) \
  $(foreach mode,$(views_grade_modes),$(foreach corner,$(views_corners),$(VIEWS_DIR)/buea_pfe_950_$(mode)_$(corner).sdc))
views_all := $(views_copies) $(views_netlist) $(views_abstract) $(views_liberty) $(VIEWS_DIR)/buea_pfe_clock.txt $(views_sdc)

VIEWS_ENV = $(BACKEND_ENV) FLOW_THREADS=$(VIEWS_THREADS) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DATABASE=$(VIEWS_DATABASE)

# Run one view script with its log
define views_stage
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: $(1)$(3)"
	@set -o pipefail; start=$$(date +%s); \
	  $(VIEWS_ENV) $(2) openroad -no_init -threads $(VIEWS_THREADS) -exit flow/$(1).tcl > $(VIEWS_DIR)/logs/$(1)$(3).log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/$(1)$(3).log; exit 1; }; \
	  echo "views: $(1)$(3) took $$(( $$(date +%s) - start )) s"
	@grep -hE "^(outline|abstract|pins|scan chains|bist macros|spare cells|reference|clock arrival|clock network|saved|[a-z]+ corner:)" \
	  $(VIEWS_DIR)/logs/$(1)$(3).log || true
endef

.PHONY: views views-check

views: $(views_all)
	@echo "views: hand-off of $(VIEWS_DATABASE) in $(VIEWS_DIR)"
	@cd $(VIEWS_DIR) && ls -l $(notdir $(views_all)) | awk '{ printf "  %-22s %11d bytes\n", $$9, $$5 }'

# Hash the final database and its companions once, and each group's scripts on top of it
$(VIEWS_DIR)/hash/database.sha: FORCE $(views_missing)
	@for file in $(views_inputs); do test -s $$file || { echo "views: $$file is missing"; exit 1; }; done
	$(call flow_hash,$(views_inputs),)

$(VIEWS_DIR)/hash/netlist.sha: $(VIEWS_DIR)/hash/database.sha FORCE
	$(call flow_hash,$< flow/views_netlist.tcl $(FLOW_TCL),)

$(VIEWS_DIR)/hash/abstract.sha: $(VIEWS_DIR)/hash/database.sha FORCE
	$(call flow_hash,$< flow/views_abstract.tcl $(FLOW_TCL),)

$(VIEWS_DIR)/hash/liberty.sha: $(VIEWS_DIR)/hash/database.sha FORCE
	$(call flow_hash,$< flow/views.tcl $(FLOW_TCL) $(FLOW_SDC_FUNC),$(backend_settings))

# Stop if shift ever reads other files at the two grades, since it would then need a file for each
views_sdc_inputs = $(sort $(foreach grade,850 950,$(foreach mode,$(views_modes),$(call views_mode_sdc,$(grade),$(mode)))))
$(VIEWS_DIR)/hash/sdc.sha: $(VIEWS_DIR)/hash/database.sha FORCE
	@test -n "$(call views_mode_sdc,850,shift)" -a "$(call views_mode_sdc,850,shift)" = "$(call views_mode_sdc,950,shift)" \
	  || { echo "views: shift reads other constraint files at 850 and 950 MHz, or none"; exit 1; }
	$(call flow_hash,$< flow/views_sdc.tcl $(FLOW_TCL) $(views_sdc_inputs) scripts/mode_sdc.py \
	  $(SIGNOFF_CONFIG) $(GRADE_CONFIG) signoff/buea_pfe.common.toml,$(backend_settings))

# Copy the layout and the parasitics
# The register-file macros have no layout and stay black boxes in the GDS.
$(VIEWS_DIR)/buea_pfe.gds: $(VIEWS_DIR)/hash/database.sha
	cp $(BACKEND_DIR)/final.gds $@

$(VIEWS_DIR)/buea_pfe.%.spef: $(VIEWS_DIR)/hash/database.sha
	cp $(BACKEND_DIR)/final.$*.spef $@

# Netlists, chain description and BIST macro table
$(views_netlist) &: $(VIEWS_DIR)/hash/netlist.sha
	$(call views_stage,views_netlist)

# Abstract and pin list
$(views_abstract) &: $(VIEWS_DIR)/hash/abstract.sha
	$(call views_stage,views_abstract)

# Liberty views and clock arrival, one corner a session
# The kit has one set of extraction rules, so the typical corner reads the slow corner's SPEF.
$(VIEWS_DIR)/buea_pfe_%.lib: $(VIEWS_DIR)/hash/liberty.sha
	$(call views_stage,views,VIEW_CORNER=$* VIEWS_SPEF=$(BACKEND_DIR)/final.$(if $(filter fast,$*),fast,slow).spef,_$*)

$(VIEWS_DIR)/buea_pfe_clock.txt: $(views_liberty)
	@{ echo "# Buea-PFE clock arrival at the clock pins of registers and macros, from $(VIEWS_DATABASE) by flow/views.tcl"; \
	  echo "# counted from the edge at the clk pin, driven by BUFx4_ASAP7_75t_L as in sign-off"; \
	  echo "# corner, clock, sinks, pin count, mean of each pin's early and late arrival, earliest early and latest late arrival"; \
	  cat $(foreach corner,$(views_corners),$(VIEWS_DIR)/logs/clock_$(corner).txt); } > $@

# Standalone constraints, one mode, corner and grade a session
# The port budgets' reference register is picked at each corner, as sign-off picks it. Make takes
# the pattern with the shorter stem, so the grade's files match the first rule.
views_mode = $(word 1,$(subst _, ,$(1)))
views_corner = $(word 2,$(subst _, ,$(1)))
views_sdc_env = VIEW_MODE=$(call views_mode,$(2)) VIEW_CORNER=$(call views_corner,$(2)) \
  VIEWS_SPEF=$(BACKEND_DIR)/final.$(if $(filter fast,$(call views_corner,$(2))),fast,slow).spef \
  VIEWS_SDC="$(call views_mode_sdc,$(1),$(call views_mode,$(2)))"

$(VIEWS_DIR)/buea_pfe_950_%.sdc: $(VIEWS_DIR)/hash/sdc.sha
	$(call views_stage,views_sdc,VIEW_NAME=buea_pfe_950_$* VIEW_GRADES=950 $(call views_sdc_env,950,$*),_950_$*)

$(VIEWS_DIR)/buea_pfe_%.sdc: $(VIEWS_DIR)/hash/sdc.sha
	$(call views_stage,views_sdc,VIEW_NAME=buea_pfe_$* VIEW_GRADES="850$(if $(filter shift,$(call views_mode,$*)), 950)" \
	  $(call views_sdc_env,850,$*),_$*)

# Read every view back and time each grade's constraints against that grade's sign-off run
views-check: views
	$(PYTHON_EXE) scripts/handoff_readback.py --views $(VIEWS_DIR) --database $(VIEWS_DATABASE) \
	  --signoff 850=$(VIEWS_SIGNOFF) --signoff 950=$(VIEWS_SIGNOFF_950) --work $(VIEWS_DIR)/logs/readback --jobs $(VIEWS_THREADS) \
	  --tech-lef $(BACKEND_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  --lef "$(BACKEND_CELL_LEFS) $(BACKEND_PLATFORM)/lef/fakeregfile_128x64.lef" \
	  --slow-libs "$(BACKEND_SLOW_LIBS)" --typical-libs "$(BACKEND_TYPICAL_LIBS)" --fast-libs "$(BACKEND_FAST_LIBS)"
