# Buea-PFE hand-off views from the final database

.PHONY: views

views: $(foreach corner,slow typical fast,$(BACKEND_DIR)/views/buea_pfe_$(corner).lib) \
  $(foreach mode,func shift mbist,$(BACKEND_DIR)/views/buea_pfe_$(mode).sdc) $(BACKEND_DIR)/views/buea_pfe.lef

$(BACKEND_DIR)/hash/views.sha: FORCE
	$(call flow_hash,flow/views.tcl $(FLOW_TCL) $(backend_sdc),$(backend_settings))

$(BACKEND_DIR)/views/buea_pfe.lef: $(BACKEND_DIR)/routed.odb

# Liberty views, one corner a session
$(BACKEND_DIR)/views/buea_pfe_%.lib: $(BACKEND_DIR)/final.odb $(BACKEND_DIR)/hash/views.sha
	$(call backend_stage,views,BACKEND_OUTPUT=$(BACKEND_DIR)/final VIEW_CORNER=$*,_$*)

# Constraints of each mode, as the sign-off configuration lists them
$(BACKEND_DIR)/views/buea_pfe_%.sdc: signoff/buea_pfe.toml
	@mkdir -p $(@D)
	cat $(call backend_mode_sdc,$*) > $@
