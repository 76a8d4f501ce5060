# Buea-PFE

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
SIGNOFF_CONFIG := signoff/buea_pfe.toml
GRADE_CONFIG := signoff/buea_pfe_950.toml
SIGNOFF_CORES ?= 8
# --release holds the run to the release bars, with nothing pending
SIGNOFF_FLAGS ?= --release
GRADE_SIGNOFF_FLAGS ?= --release

-include mk/bench.mk
-include mk/model.mk
-include mk/flow.mk
-include mk/backend.mk
-include mk/views.mk
-include mk/checks.mk

.PHONY: help lock grades grades-check ci signoff-function signoff-early signoff

help:
	@echo "make ci              what CI runs: the grade file check, the read-slot proof, lock, design, bench, coverage, mutants, the flow through placement, early sign-off, placed checks"
	@echo "make signoff         every level from a clean checkout to GDS, then signoff and the own checks"
	@echo "make model           the Murphi models (needs rumur)"
	@echo "make formal          the read-slot proof, the timing equivalence proofs and their failing mutants (needs sby, z3)"
	@echo "make equiv-dedupe    random miter of the dedupe table against the release RTL, with a failing mutant (needs verilator)"
	@echo "make cases           regenerate tests/cases from the reference model"
	@echo "make grades          write the 950 MHz grade's design file from design.json"

lock:
	signoff lock

# The grade's design file is design.json with the grade's period and constraint file
grades:
	python3 scripts/grade_design.py --grade 950 --out design_950.json

grades-check:
	python3 scripts/grade_design.py --grade 950 --out design_950.json --check

# run the function checks that need only the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/function_950

# constraints and taps on the placed database
# The placement stage ties the spare cells, so before it a spare flip-flop's D is open.
signoff-early: $(BUILD)/flow/placed.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(BUILD)/flow/placed.odb --out $(BUILD)/signoff/early
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) --early $(BUILD)/flow/placed.odb --out $(BUILD)/signoff/early_950

ci: grades-check formal signoff-function flow-ci signoff-early

# every stage to GDS and the views, then the whole sign-off, the views' read-back and the own checks
# Each part runs even when one before it fails, and the target fails if any part failed.
signoff: finish views
	@failed=""; \
	  signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/buea_pfe || failed="$$failed buea_pfe"; \
	  signoff run $(GRADE_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_CORES) $(GRADE_SIGNOFF_FLAGS) --out $(BUILD)/signoff/buea_pfe_950 || failed="$$failed buea_pfe_950"; \
	  $(MAKE) views-check || failed="$$failed views-check"; \
	  $(MAKE) own-checks CHECKS_DB=$(BUILD)/backend/final.odb || failed="$$failed own-checks"; \
	  if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	  echo "make signoff: every part passed"
