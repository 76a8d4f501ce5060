# Murphi models

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

# Each replay turns one rule of a model off and must end in the named failure.
# Fields: model, replay name, sed edit of the constants, expected failure text.
MODEL_REPLAYS := \
  "dedupe_messages|no_merge|s/BACKEND_MERGES : true/BACKEND_MERGES : false/|ownership: one fill of a page at the back end" \
  "dedupe_messages|age_in_stall|s/AGE_SKIPS_STALL : true/AGE_SKIPS_STALL : false/|pf_\* holds only a page with an entry" \
  "dedupe_messages|no_holdoff|s/HOLDOFF_AFTER_RESET : true/HOLDOFF_AFTER_RESET : false/|pf_\* holds only a page with an entry" \
  "dedupe_messages|holdoff_takes_candidates|s/HOLDOFF_DROPS_CANDIDATES : true/HOLDOFF_DROPS_CANDIDATES : false/|pf_\* holds only a page with an entry" \
  "dedupe_messages|queue_kept|s/RECORD_REMOVES_QUEUED : true/RECORD_REMOVES_QUEUED : false/|pf_\* holds only a page with an entry" \
  "dedupe_messages|held_cleared|s/COMPLETION_KEEPS_HELD : true/COMPLETION_KEEPS_HELD : false/|pf_\* holds only a page with an entry" \
  "dedupe_messages|late_demand_fill|s/DEMAND_FILL_AT_READ : true/DEMAND_FILL_AT_READ : false/|completion matched no entry" \
  "pipelines|no_s5|s/FORWARD_S5 : true/FORWARD_S5 : false/|stream update did not reach the next read of its set" \
  "pipelines|region_forward|s/FORWARD_WHOLE_WAY : true/FORWARD_WHOLE_WAY : false/|stream update did not reach the next read of its set" \
  "pipelines|no_d4|s/FORWARD_D4 : true/FORWARD_D4 : false/;s/WAYS : 2/WAYS : 3/|page allocated twice while outstanding" \
  "pipelines|late_record|s/D2_CHECKS_RECORDS : true/D2_CHECKS_RECORDS : false/|page allocated twice while outstanding" \
  "pipelines|clear_newer|s/NEWER_WRITE_PROTECTS : true/NEWER_WRITE_PROTECTS : false/|page allocated twice while outstanding"

.PHONY: model model-check model-replay

model: model-check model-replay

model-check:
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@for name in dedupe_messages pipelines; do \
	  echo "model: $$name: generating and compiling the verifier"; \
	  rumur --threads $(MODEL_THREADS) --quiet --output $(MODEL_BUILD)/$$name.c $(MODEL_SOURCE)/$$name.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  echo "model: $$name: checking (limit $(MODEL_SECONDS) s)"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then echo "model: $$name: FAIL, over $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    grep -A2 "error trace for" $(MODEL_BUILD)/$$name.log; \
	    echo "model: $$name: FAIL, see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	  echo "model: $$name: PASS, $$(grep "states," $(MODEL_BUILD)/$$name.log | sed 's/^[[:space:]]*//; s/\.$$//'), $$seconds s wall"; \
	done

model-replay:
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)/replay
	@for replay in $(MODEL_REPLAYS); do \
	  name=$$(echo "$$replay" | cut -d'|' -f1); \
	  tag=$$(echo "$$replay" | cut -d'|' -f2); \
	  edit=$$(echo "$$replay" | cut -d'|' -f3); \
	  expect=$$(echo "$$replay" | cut -d'|' -f4); \
	  base=$(MODEL_BUILD)/replay/$${name}_$$tag; \
	  sed "$$edit" $(MODEL_SOURCE)/$$name.m > $$base.m; \
	  if cmp -s $$base.m $(MODEL_SOURCE)/$$name.m; then echo "model: replay $$tag: FAIL, edit changed nothing"; exit 1; fi; \
	  rumur --threads 1 --quiet --output $$base.c $$base.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_SECONDS) $$base > $$base.log 2>&1; \
	  if grep -q "$$expect" $$base.log && grep -q "1 error(s) found" $$base.log; then \
	    echo "model: replay $$tag: counterexample found as expected ($$(grep -c '^Rule' $$base.log) steps)"; \
	  else \
	    echo "model: replay $$tag: FAIL, expected \"$$expect\", see $$base.log"; exit 1; \
	  fi; \
	done

# Property proof of the dedupe table's read slot
# The mutant lets a demand-record check take the read slot while a completion waits, and its
# proof must fail.
FORMAL_BUILD := build/formal
FORMAL_SOURCES := $(addprefix rtl/,pfe_pkg.sv pfe_sram_128x64.sv pfe_clock_gate.sv pfe_dedupe_timers.sv \
  pfe_dedupe_demand_queue.sv pfe_dedupe_marks.sv pfe_issue_queue.sv pfe_dedupe_table.sv) \
  model/formal/dedupe_slot.sv model/formal/dedupe_slot.sby
FORMAL_SECONDS := 600
FORMAL_MUTANT := s/assign idle = active && !cpl_held && !take_cand;/assign idle = active \&\& !take_cand;/

.PHONY: formal

formal:
	@command -v sby >/dev/null || { echo "formal: sby not found"; exit 1; }
	@rm -rf $(FORMAL_BUILD)
	@for run in design mutant; do mkdir -p $(FORMAL_BUILD)/$$run && cp $(FORMAL_SOURCES) $(FORMAL_BUILD)/$$run/; done
	@sed -i '$(FORMAL_MUTANT)' $(FORMAL_BUILD)/mutant/pfe_dedupe_table.sv
	@if cmp -s $(FORMAL_BUILD)/mutant/pfe_dedupe_table.sv rtl/pfe_dedupe_table.sv; then \
	  echo "formal: mutant: FAIL, edit changed nothing"; exit 1; fi
	@echo "formal: dedupe_slot: proving (limit $(FORMAL_SECONDS) s)"
	@(cd $(FORMAL_BUILD)/design && timeout $(FORMAL_SECONDS) sby -f dedupe_slot.sby) > $(FORMAL_BUILD)/design.log 2>&1; \
	  if grep -q "successful proof by k-induction" $(FORMAL_BUILD)/design.log && grep -q "DONE (PASS" $(FORMAL_BUILD)/design.log; then \
	    echo "formal: dedupe_slot: PASS, proved by k-induction at depth $$(sed -n 's/^depth //p' model/formal/dedupe_slot.sby)"; \
	  else echo "formal: dedupe_slot: FAIL, see $(FORMAL_BUILD)/design.log"; exit 1; fi
	@echo "formal: dedupe_slot mutant: proving (limit $(FORMAL_SECONDS) s)"
	@(cd $(FORMAL_BUILD)/mutant && timeout $(FORMAL_SECONDS) sby -f dedupe_slot.sby) > $(FORMAL_BUILD)/mutant.log 2>&1; \
	  if grep -q "Assert failed" $(FORMAL_BUILD)/mutant.log && grep -q "DONE (FAIL" $(FORMAL_BUILD)/mutant.log; then \
	    echo "formal: dedupe_slot mutant: fails as expected, $$(grep -o 'Assert failed.*' $(FORMAL_BUILD)/mutant.log | head -1)"; \
	  else echo "formal: dedupe_slot mutant: FAIL, the proof did not fail, see $(FORMAL_BUILD)/mutant.log"; exit 1; fi

# Equivalence of the issue queue and the intake with release 1.0
# Each release module is taken from the release commit and renamed with the suffix _release.
ISSUE_EQUIV_BUILD := build/formal-issue
ISSUE_EQUIV_RELEASE := 1047e8c
ISSUE_EQUIV_MODULES := pfe_issue_queue pfe_intake
ISSUE_EQUIV_SOURCES := rtl/pfe_pkg.sv $(ISSUE_EQUIV_MODULES:%=rtl/%.sv) \
  model/formal/issue_timing_equiv.sv model/formal/issue_timing_equiv.sby

.PHONY: formal-issue-equiv
formal: formal-issue-equiv

formal-issue-equiv:
	@command -v sby >/dev/null || { echo "formal: sby not found"; exit 1; }
	@rm -rf $(ISSUE_EQUIV_BUILD)
	@mkdir -p $(ISSUE_EQUIV_BUILD)
	@cp $(ISSUE_EQUIV_SOURCES) $(ISSUE_EQUIV_BUILD)/
	@for module in $(ISSUE_EQUIV_MODULES); do \
	  git show $(ISSUE_EQUIV_RELEASE):rtl/$$module.sv | sed "s/^module $$module\$$/module $${module}_release/" \
	    > $(ISSUE_EQUIV_BUILD)/$${module}_release.sv || exit 1; \
	done
	@for task in queue intake; do \
	  echo "formal: issue_timing_equiv $$task: proving (limit $(FORMAL_SECONDS) s)"; \
	  (cd $(ISSUE_EQUIV_BUILD) && timeout $(FORMAL_SECONDS) sby -f issue_timing_equiv.sby $$task) > $(ISSUE_EQUIV_BUILD)/$$task.log 2>&1; \
	  if grep -q "successful proof by k-induction" $(ISSUE_EQUIV_BUILD)/$$task.log && grep -q "DONE (PASS" $(ISSUE_EQUIV_BUILD)/$$task.log; then \
	    echo "formal: issue_timing_equiv $$task: PASS, proved by k-induction at depth $$(sed -n 's/^depth //p' model/formal/issue_timing_equiv.sby)"; \
	  else echo "formal: issue_timing_equiv $$task: FAIL, see $(ISSUE_EQUIV_BUILD)/$$task.log"; exit 1; fi; \
	done

# Timing equivalence of the stream table against release 1.0
# The release sources come from git with every stream module and package renamed, so both
# copies elaborate side by side. The proof cuts the modules in STREAM_CUT out of both copies,
# which is only sound while they and the packages are unchanged. The mutant swaps the borrow
# of the long age class for the short one, and a bounded run from reset must find the difference.
STREAM_RELEASE := f8d99c7f1b73da0b7408e8c3c1c0975b9fd821db
STREAM_FORMAL_BUILD := build/formal_stream
STREAM_UNITS := pfe_stream_pkg pfe_stream_way pfe_stream_update pfe_stream_candidate pfe_stream_victim \
  pfe_carry_table pfe_distance_ctrl pfe_stride_history pfe_feedback_table pfe_stream_table
STREAM_RENAME := s/\b(pfe_stream_(pkg|way|update|candidate|victim|table)|pfe_carry_table|pfe_distance_ctrl|pfe_stride_history|pfe_feedback_table)\b/\1_release/g
STREAM_CUT := pfe_pkg pfe_stream_pkg pfe_sram_128x64 pfe_clock_gate pfe_stream_update pfe_stream_candidate \
  pfe_stream_victim pfe_carry_table pfe_distance_ctrl pfe_stride_history pfe_feedback_table
STREAM_MUTANT := s/assign long_recent = middle_borrow ? upper_prior : upper_same;/assign long_recent = low_borrow ? upper_prior : upper_same;/
STREAM_SECONDS := 1800

.PHONY: formal-stream

formal: formal-stream

formal-stream:
	@command -v sby >/dev/null || { echo "formal: sby not found"; exit 1; }
	@for unit in $(STREAM_CUT); do \
	  git diff --quiet $(STREAM_RELEASE) -- rtl/$$unit.sv || { echo "formal: stream: FAIL, rtl/$$unit.sv changed since the release, so the proof must not cut it"; exit 1; }; \
	done
	@rm -rf $(STREAM_FORMAL_BUILD)
	@for run in design mutant; do \
	  mkdir -p $(STREAM_FORMAL_BUILD)/$$run; \
	  cp rtl/pfe_pkg.sv rtl/pfe_sram_128x64.sv rtl/pfe_clock_gate.sv model/formal/stream_timing_equiv.sv \
	    model/formal/stream_timing_equiv.sby $(STREAM_FORMAL_BUILD)/$$run/; \
	  for unit in $(STREAM_UNITS); do \
	    git show $(STREAM_RELEASE):rtl/$$unit.sv > $(STREAM_FORMAL_BUILD)/$$run/$$unit.release || exit 1; \
	  done; \
	  for unit in $(STREAM_UNITS); do sed -E '$(STREAM_RENAME)' $(STREAM_FORMAL_BUILD)/$$run/$$unit.release; done \
	    > $(STREAM_FORMAL_BUILD)/$$run/stream_release.sv; \
	  for unit in $(STREAM_UNITS); do cat rtl/$$unit.sv; done > $(STREAM_FORMAL_BUILD)/$$run/stream_design.sv; \
	done
	@sed -i '$(STREAM_MUTANT)' $(STREAM_FORMAL_BUILD)/mutant/stream_design.sv
	@if cmp -s $(STREAM_FORMAL_BUILD)/mutant/stream_design.sv $(STREAM_FORMAL_BUILD)/design/stream_design.sv; then \
	  echo "formal: stream mutant: FAIL, edit changed nothing"; exit 1; fi
	@echo "formal: stream_timing_equiv: proving (limit $(STREAM_SECONDS) s)"
	@(cd $(STREAM_FORMAL_BUILD)/design && timeout $(STREAM_SECONDS) sby -f stream_timing_equiv.sby prove) > $(STREAM_FORMAL_BUILD)/design.log 2>&1; \
	  if grep -q "successful proof by k-induction" $(STREAM_FORMAL_BUILD)/design.log && grep -q "DONE (PASS" $(STREAM_FORMAL_BUILD)/design.log; then \
	    echo "formal: stream_timing_equiv: PASS, proved by k-induction at depth $$(sed -n 's/^prove: depth //p' model/formal/stream_timing_equiv.sby)"; \
	  else echo "formal: stream_timing_equiv: FAIL, see $(STREAM_FORMAL_BUILD)/design.log"; exit 1; fi
	@echo "formal: stream_timing_equiv mutant: bounded run (limit $(STREAM_SECONDS) s)"
	@(cd $(STREAM_FORMAL_BUILD)/mutant && timeout $(STREAM_SECONDS) sby -f stream_timing_equiv.sby bounded) > $(STREAM_FORMAL_BUILD)/mutant.log 2>&1; \
	  if grep -q "Assert failed" $(STREAM_FORMAL_BUILD)/mutant.log && grep -q "DONE (FAIL" $(STREAM_FORMAL_BUILD)/mutant.log; then \
	    echo "formal: stream_timing_equiv mutant: fails as expected, $$(grep -o 'BMC failed.*\|Assert failed.*' $(STREAM_FORMAL_BUILD)/mutant.log | head -1)"; \
	  else echo "formal: stream_timing_equiv mutant: FAIL, the proof did not fail, see $(STREAM_FORMAL_BUILD)/mutant.log"; exit 1; fi

# Equivalence of the demand-record queue and the timers with the release RTL
# The release modules are taken from git and renamed with the suffix _release.
DEDUPE_EQUIV_BUILD := build/formal-dedupe
DEDUPE_EQUIV_REFERENCE := d4691d6
DEDUPE_EQUIV_MODULES := pfe_dedupe_table pfe_dedupe_demand_queue pfe_dedupe_marks pfe_dedupe_timers
DEDUPE_EQUIV_TASKS := queue timers
DEDUPE_EQUIV_SECONDS := 1800

.PHONY: formal-dedupe
formal: formal-dedupe

formal-dedupe:
	@command -v sby >/dev/null || { echo "formal-dedupe: sby not found"; exit 1; }
	@rm -rf $(DEDUPE_EQUIV_BUILD)
	@mkdir -p $(DEDUPE_EQUIV_BUILD)
	@cp $(filter-out model/formal/dedupe_slot%,$(FORMAL_SOURCES)) model/formal/dedupe_timing_equiv.sv \
	  model/formal/dedupe_timing_equiv.sby $(DEDUPE_EQUIV_BUILD)/
	@for module in $(DEDUPE_EQUIV_MODULES); do git show $(DEDUPE_EQUIV_REFERENCE):rtl/$$module.sv || exit 1; done \
	  | sed -E 's/\b(pfe_dedupe_(table|demand_queue|marks|timers))\b/\1_release/g' > $(DEDUPE_EQUIV_BUILD)/dedupe_release.sv
	@for task in $(DEDUPE_EQUIV_TASKS); do \
	  echo "formal-dedupe: $$task: proving (limit $(DEDUPE_EQUIV_SECONDS) s)"; \
	  (cd $(DEDUPE_EQUIV_BUILD) && timeout $(DEDUPE_EQUIV_SECONDS) sby -f dedupe_timing_equiv.sby $$task) > $(DEDUPE_EQUIV_BUILD)/$$task.log 2>&1; \
	  if grep -q "DONE (PASS" $(DEDUPE_EQUIV_BUILD)/$$task.log; then \
	    echo "formal-dedupe: $$task: PASS, $$(grep -o 'successful proof by [a-z-]*\|engine_0.*Status returned by engine: pass' $(DEDUPE_EQUIV_BUILD)/$$task.log | head -1)"; \
	  else echo "formal-dedupe: $$task: FAIL, see $(DEDUPE_EQUIV_BUILD)/$$task.log"; exit 1; fi; \
	done
