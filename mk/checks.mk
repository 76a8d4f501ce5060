# Own checks beside sign-off

BUILD ?= build
CHECKS_DIR := $(abspath $(BUILD)/checks)

# Inputs, by default the flow's latest outputs
CHECKS_DB ?= $(BUILD)/flow/placed.odb
CHECKS_CHAINS ?= $(BUILD)/flow/scan_chains.txt
CHECKS_SYNTH_NETLIST ?= $(BUILD)/flow/orfs/results/asap7/buea_pfe/base/1_2_yosys.v
CHECKS_SDC_MBIST ?= $(FLOW_SDC_MBIST)
# Bench logs, or folders of them. Left empty, the MBIST test of the bench is run here.
CHECKS_MBIST_LOG ?=
# Feed points for the IR analysis, in the voltage-source format of analyze_power_grid.
# Left empty, the block's own M9 pins feed the grid.
CHECKS_IR_SOURCES ?=

# A session that hangs fails after an hour.
CHECKS_OPENROAD := timeout 3600 openroad -no_init -threads 4 -exit

# Commands, one for each check
checks_scan_shift = python3 scripts/scan_shift_sim.py --odb $(CHECKS_DB) --chains $(CHECKS_CHAINS) \
  --build $(CHECKS_DIR)/scan_shift
checks_four_state = python3 scripts/four_state_sim.py --build $(CHECKS_DIR)/four_state_rtl
checks_four_state_netlist = python3 scripts/four_state_sim.py --netlist $(CHECKS_SYNTH_NETLIST) \
  --build $(CHECKS_DIR)/four_state_synth
checks_collars = CHECK_DB=$(CHECKS_DB) $(CHECKS_OPENROAD) scripts/check_collars.tcl
checks_mbist_cycles = python3 scripts/check_mbist_cycles.py --build $(CHECKS_DIR)/mbist_cycles \
  $(if $(CHECKS_MBIST_LOG),--log $(CHECKS_MBIST_LOG))
checks_ir_mbist = IR_DB=$(CHECKS_DB) IR_BUILD=$(CHECKS_DIR)/ir_mbist IR_SDC="$(CHECKS_SDC_MBIST)" \
  IR_SOURCES="$(CHECKS_IR_SOURCES)" $(CHECKS_OPENROAD) scripts/ir_mbist.tcl
checks_placed = $(FLOW_ENV) CHECK_DB=$(CHECKS_DB) $(CHECKS_OPENROAD) scripts/check_placed.tcl
CHECKS := placed scan_shift four_state four_state_netlist collars mbist_cycles ir_mbist

.PHONY: own-checks $(foreach check,$(CHECKS),check-$(subst _,-,$(check)))

# Run every check, then fail if any failed
own-checks:
	@failed=""; \
	$(foreach check,$(CHECKS),echo "own-checks: $(check)"; $(checks_$(check)) || failed="$$failed $(check)";) \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

$(foreach check,$(CHECKS),check-$(subst _,-,$(check))): check-%:
	$(checks_$(subst -,_,$*))
