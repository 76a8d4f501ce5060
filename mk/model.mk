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
# The release queue gets the design's free-slot allocation and age order from
# model/formal/issue_queue_mends.patch, since its tail - head count kept removed requests.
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
	@patch --quiet $(ISSUE_EQUIV_BUILD)/pfe_issue_queue_release.sv model/formal/issue_queue_mends.patch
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
# which is only sound while they and the packages are unchanged. The units in STREAM_MENDED
# take the end-of-range mends of commit STREAM_MENDS in both copies, so they are compared with
# that commit. The mutant swaps the borrow of the long age class for the short one, and a
# bounded run from reset must find the difference.
STREAM_RELEASE := f8d99c7f1b73da0b7408e8c3c1c0975b9fd821db
STREAM_MENDS := 90b663f
STREAM_MENDED := pfe_stream_update pfe_stride_history pfe_feedback_table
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
	  base=$(STREAM_RELEASE); \
	  case " $(STREAM_MENDED) " in *" $$unit "*) base=$(STREAM_MENDS); \
	    git diff --quiet $(STREAM_RELEASE) $(STREAM_MENDS)~1 -- rtl/$$unit.sv || { echo "formal: stream: FAIL, rtl/$$unit.sv changed before the mends"; exit 1; };; esac; \
	  git diff --quiet $$base -- rtl/$$unit.sv || { echo "formal: stream: FAIL, rtl/$$unit.sv changed since $$base, so the proof must not cut it"; exit 1; }; \
	done
	@rm -rf $(STREAM_FORMAL_BUILD)
	@for run in design mutant; do \
	  mkdir -p $(STREAM_FORMAL_BUILD)/$$run; \
	  cp rtl/pfe_pkg.sv rtl/pfe_sram_128x64.sv rtl/pfe_clock_gate.sv model/formal/stream_timing_equiv.sv \
	    model/formal/stream_timing_equiv.sby $(STREAM_FORMAL_BUILD)/$$run/; \
	  for unit in $(STREAM_UNITS); do \
	    base=$(STREAM_RELEASE); \
	    case " $(STREAM_MENDED) " in *" $$unit "*) base=$(STREAM_MENDS);; esac; \
	    git show $$base:rtl/$$unit.sv > $(STREAM_FORMAL_BUILD)/$$run/$$unit.release || exit 1; \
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

# Timing equivalence of the dedupe table against the release RTL
# The release sources of the table, its submodules and the issue queue come from git, renamed
# with the suffix _release and with the queue mends of the random miter below, and the design's
# own are concatenated beside them. The proof cuts
# the macro wrappers, which is only sound while the wrapper and the package are unchanged. The
# mutant drops the D2 set's allocation from the registered D2 row, and a bounded run from reset
# must find the difference.
DEDUPE_EQUIV_BUILD := $(BUILD)/formal-dedupe
DEDUPE_EQUIV_RELEASE := f8d99c7f1b73da0b7408e8c3c1c0975b9fd821db
DEDUPE_EQUIV_MODULES := pfe_dedupe_table pfe_dedupe_demand_queue pfe_dedupe_marks pfe_dedupe_timers pfe_issue_queue
DEDUPE_EQUIV_RENAME := s/\b(pfe_dedupe_(table|demand_queue|marks|timers)|pfe_issue_queue)\b/\1_release/g
DEDUPE_EQUIV_CUT := pfe_pkg pfe_sram_128x64
DEDUPE_EQUIV_MUTANT := s/^\(      d2_row <= (row & ~(at_d2_set ? clear_ways : 4.b0))\) | (at_d2_set ? row_fill : 4.b0)$$/\1/
DEDUPE_EQUIV_TASKS := timers issue added queue marks rows table ports
DEDUPE_EQUIV_SECONDS := 1800

.PHONY: formal-dedupe

formal-dedupe:
	@command -v sby >/dev/null || { echo "formal-dedupe: FAIL, sby not found"; exit 1; }
	@for unit in $(DEDUPE_EQUIV_CUT); do \
	  git diff --quiet $(DEDUPE_EQUIV_RELEASE) -- rtl/$$unit.sv || { echo "formal-dedupe: FAIL, rtl/$$unit.sv changed since the release, so the proof must not cut it"; exit 1; }; \
	done
	@rm -rf $(DEDUPE_EQUIV_BUILD)
	@for run in design mutant; do \
	  mkdir -p $(DEDUPE_EQUIV_BUILD)/$$run; \
	  cp rtl/pfe_pkg.sv model/formal/dedupe_timing_equiv.sv model/formal/dedupe_timing_equiv.sby $(DEDUPE_EQUIV_BUILD)/$$run/ || exit 1; \
	  for module in $(DEDUPE_EQUIV_MODULES); do \
	    git show $(DEDUPE_EQUIV_RELEASE):rtl/$$module.sv > $(DEDUPE_EQUIV_BUILD)/$$run/$$module.release || exit 1; \
	  done; \
	  patch --quiet $(DEDUPE_EQUIV_BUILD)/$$run/pfe_dedupe_demand_queue.release model/equiv/dedupe_queue_mends.patch || exit 1; \
	  patch --quiet $(DEDUPE_EQUIV_BUILD)/$$run/pfe_issue_queue.release model/formal/issue_queue_mends.patch || exit 1; \
	  for module in $(DEDUPE_EQUIV_MODULES); do sed -E '$(DEDUPE_EQUIV_RENAME)' $(DEDUPE_EQUIV_BUILD)/$$run/$$module.release; done \
	    > $(DEDUPE_EQUIV_BUILD)/$$run/dedupe_release.sv; \
	  cat $(addprefix rtl/,$(addsuffix .sv,$(DEDUPE_EQUIV_MODULES))) > $(DEDUPE_EQUIV_BUILD)/$$run/dedupe_design.sv || exit 1; \
	done
	@sed -i '$(DEDUPE_EQUIV_MUTANT)' $(DEDUPE_EQUIV_BUILD)/mutant/dedupe_design.sv
	@if cmp -s $(DEDUPE_EQUIV_BUILD)/mutant/dedupe_design.sv $(DEDUPE_EQUIV_BUILD)/design/dedupe_design.sv; then \
	  echo "formal-dedupe: mutant: FAIL, edit changed nothing"; exit 1; fi
	@for task in $(DEDUPE_EQUIV_TASKS); do \
	  echo "formal-dedupe: $$task: proving (limit $(DEDUPE_EQUIV_SECONDS) s)"; \
	  (cd $(DEDUPE_EQUIV_BUILD)/design && timeout $(DEDUPE_EQUIV_SECONDS) sby -f dedupe_timing_equiv.sby $$task) > $(DEDUPE_EQUIV_BUILD)/$$task.log 2>&1; \
	  if grep -q "successful proof by k-induction" $(DEDUPE_EQUIV_BUILD)/$$task.log && grep -q "DONE (PASS" $(DEDUPE_EQUIV_BUILD)/$$task.log; then \
	    echo "formal-dedupe: $$task: PASS, proved by k-induction at depth $$(sed -n 's/^prove: depth //p' model/formal/dedupe_timing_equiv.sby)"; \
	  else echo "formal-dedupe: $$task: FAIL, see $(DEDUPE_EQUIV_BUILD)/$$task.log"; exit 1; fi; \
	done
	@echo "formal-dedupe: dedupe_timing_equiv mutant: bounded run (limit $(DEDUPE_EQUIV_SECONDS) s)"
	@(cd $(DEDUPE_EQUIV_BUILD)/mutant && timeout $(DEDUPE_EQUIV_SECONDS) sby -f dedupe_timing_equiv.sby bounded) > $(DEDUPE_EQUIV_BUILD)/mutant.log 2>&1; \
	  if grep -q "Assert failed" $(DEDUPE_EQUIV_BUILD)/mutant.log && grep -q "DONE (FAIL" $(DEDUPE_EQUIV_BUILD)/mutant.log; then \
	    echo "formal-dedupe: dedupe_timing_equiv mutant: fails as expected, $$(grep -o 'BMC failed.*\|Assert failed.*' $(DEDUPE_EQUIV_BUILD)/mutant.log | head -1)"; \
	  else echo "formal-dedupe: dedupe_timing_equiv mutant: FAIL, the proof did not fail, see $(DEDUPE_EQUIV_BUILD)/mutant.log"; exit 1; fi

# Random miter of the dedupe table against the release RTL
# Both tables run side by side from one reset with equal inputs and their own macro models,
# and every port and macro pin is compared in every cycle. The release modules come from git,
# renamed with the suffix _release, and both release queues get the design's free-slot and
# age-order mend (model/equiv/dedupe_queue_mends.patch, model/formal/issue_queue_mends.patch). The mutant drops the D2 set's allocation from the
# registered D2 row, and its run must report a mismatch.
EQUIV_DEDUPE_BUILD := $(BUILD)/equiv-dedupe
EQUIV_DEDUPE_RELEASE := f8d99c7f1b73da0b7408e8c3c1c0975b9fd821db
EQUIV_DEDUPE_MODULES := pfe_dedupe_table pfe_dedupe_demand_queue pfe_dedupe_marks pfe_dedupe_timers pfe_issue_queue
EQUIV_DEDUPE_RENAME := s/\b(pfe_dedupe_(table|demand_queue|marks|timers)|pfe_issue_queue)\b/\1_release/g
EQUIV_DEDUPE_SOURCES := rtl/pfe_pkg.sv tb/cells/ICGx1_ASAP7_75t_L.sv model/equiv/dedupe_sram_model.sv \
  rtl/pfe_clock_gate.sv rtl/pfe_sram_128x64.sv
EQUIV_DEDUPE_SEEDS := $(shell seq 1 400)
EQUIV_DEDUPE_CYCLES := 250000
EQUIV_DEDUPE_THREADS := 4
EQUIV_DEDUPE_MUTANT := s/^\(      d2_row <= (row & ~(at_d2_set ? clear_ways : 4.b0))\) | (at_d2_set ? row_fill : 4.b0)$$/\1/
EQUIV_DEDUPE_MUTANT_CYCLES := 20000
EQUIV_DEDUPE_VERILATOR := verilator --binary --timing -O2 -j $(EQUIV_DEDUPE_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --top-module pfe_dedupe_miter

.PHONY: equiv-dedupe
formal: equiv-dedupe

equiv-dedupe:
	@command -v verilator >/dev/null || { echo "equiv-dedupe: FAIL, verilator not found"; exit 1; }
	@rm -rf $(EQUIV_DEDUPE_BUILD)
	@for run in design mutant; do \
	  mkdir -p $(EQUIV_DEDUPE_BUILD)/$$run/seeds; \
	  cp $(EQUIV_DEDUPE_SOURCES) model/equiv/dedupe_miter.sv $(EQUIV_DEDUPE_BUILD)/$$run/ || exit 1; \
	  for module in $(EQUIV_DEDUPE_MODULES); do \
	    cp rtl/$$module.sv $(EQUIV_DEDUPE_BUILD)/$$run/ || exit 1; \
	    git show $(EQUIV_DEDUPE_RELEASE):rtl/$$module.sv > $(EQUIV_DEDUPE_BUILD)/$$run/$$module.release || exit 1; \
	  done; \
	  patch --quiet $(EQUIV_DEDUPE_BUILD)/$$run/pfe_dedupe_demand_queue.release model/equiv/dedupe_queue_mends.patch || exit 1; \
	  patch --quiet $(EQUIV_DEDUPE_BUILD)/$$run/pfe_issue_queue.release model/formal/issue_queue_mends.patch || exit 1; \
	  for module in $(EQUIV_DEDUPE_MODULES); do sed -E '$(EQUIV_DEDUPE_RENAME)' $(EQUIV_DEDUPE_BUILD)/$$run/$$module.release; done \
	    > $(EQUIV_DEDUPE_BUILD)/$$run/dedupe_release.sv; \
	done
	@sed -i '$(EQUIV_DEDUPE_MUTANT)' $(EQUIV_DEDUPE_BUILD)/mutant/pfe_dedupe_table.sv
	@if cmp -s $(EQUIV_DEDUPE_BUILD)/mutant/pfe_dedupe_table.sv rtl/pfe_dedupe_table.sv; then \
	  echo "equiv-dedupe: mutant: FAIL, edit changed nothing"; exit 1; fi
	@for run in design mutant; do \
	  echo "equiv-dedupe: $$run: building with Verilator"; \
	  (cd $(EQUIV_DEDUPE_BUILD)/$$run && $(EQUIV_DEDUPE_VERILATOR) -Mdir obj $(notdir $(EQUIV_DEDUPE_SOURCES)) \
	    $(addsuffix .sv,$(EQUIV_DEDUPE_MODULES)) dedupe_release.sv dedupe_miter.sv) > $(EQUIV_DEDUPE_BUILD)/$$run/build.log 2>&1 \
	    || { echo "equiv-dedupe: $$run: FAIL, build error, see $(EQUIV_DEDUPE_BUILD)/$$run/build.log"; exit 1; }; \
	done
	@echo "equiv-dedupe: running $(words $(EQUIV_DEDUPE_SEEDS)) seeds of $(EQUIV_DEDUPE_CYCLES) cycles on $(EQUIV_DEDUPE_THREADS) threads"
	@start=$$(date +%s); \
	printf '%s\n' $(EQUIV_DEDUPE_SEEDS) | xargs -P $(EQUIV_DEDUPE_THREADS) -I SEED sh -c \
	  'cd $(EQUIV_DEDUPE_BUILD)/design && ./obj/Vpfe_dedupe_miter +seed=SEED +cycles=$(EQUIV_DEDUPE_CYCLES) > seeds/SEED.log 2>&1; \
	   grep "^equiv-dedupe: seed SEED:" seeds/SEED.log || echo "equiv-dedupe: seed SEED: no result, see seeds/SEED.log"'; \
	seconds=$$(( $$(date +%s) - start )); \
	passed=$$(cat $(EQUIV_DEDUPE_BUILD)/design/seeds/*.log | grep -c "^equiv-dedupe: seed [0-9]*: $(EQUIV_DEDUPE_CYCLES) cycles, 0 mismatches"); \
	if [ "$$passed" -ne $(words $(EQUIV_DEDUPE_SEEDS)) ]; then \
	  echo "equiv-dedupe: FAIL, $$passed of $(words $(EQUIV_DEDUPE_SEEDS)) seeds without a mismatch, see $(EQUIV_DEDUPE_BUILD)/design/seeds"; exit 1; fi; \
	echo "equiv-dedupe: design: $$passed seeds of $(EQUIV_DEDUPE_CYCLES) cycles without a mismatch, $$seconds s wall"
	@echo "equiv-dedupe: mutant: running seed 1 for $(EQUIV_DEDUPE_MUTANT_CYCLES) cycles"
	@cd $(EQUIV_DEDUPE_BUILD)/mutant && ./obj/Vpfe_dedupe_miter +seed=1 +cycles=$(EQUIV_DEDUPE_MUTANT_CYCLES) > mutant.log 2>&1; \
	if grep -q "^equiv-dedupe: seed 1: $(EQUIV_DEDUPE_MUTANT_CYCLES) cycles, [1-9][0-9]* mismatches" mutant.log; then \
	  echo "equiv-dedupe: mutant: fails as expected, first at $$(grep -m1 -o 'cycle [0-9]*: .*' mutant.log)"; \
	else echo "equiv-dedupe: mutant: FAIL, the miter found no mismatch, see $(EQUIV_DEDUPE_BUILD)/mutant/mutant.log"; exit 1; fi
	@echo "equiv-dedupe: PASS"
