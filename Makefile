# Buea-PFE

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
SIGNOFF_CONFIG := signoff/buea_pfe.toml
SIGNOFF_CORES ?= 8
# --release holds the run to the release bars, with nothing pending
SIGNOFF_FLAGS ?= --release

-include mk/bench.mk
-include mk/model.mk
-include mk/flow.mk
-include mk/backend.mk
-include mk/views.mk
-include mk/checks.mk

.PHONY: help lock check-sources ci signoff-function signoff-early signoff

help:
	@echo "make ci              what CI runs: the read-slot proof, lock, design, bench, coverage, mutants, the flow through placement, early sign-off, placed checks"
	@echo "make signoff         every level from a clean checkout to GDS, then signoff and the own checks"
	@echo "make model           the Murphi models (needs rumur)"
	@echo "make formal          the dedupe table's read-slot proof and its failing mutant (needs sby)"
	@echo "make cases           regenerate tests/cases from the reference model"

lock:
	signoff lock

# run the function checks that need only the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# constraints and taps on the globally placed database
signoff-early: $(BUILD)/flow/global.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(BUILD)/flow/global.odb --out $(BUILD)/signoff/early

ci: formal signoff-function flow-ci signoff-early

# every stage to GDS and the views, then the whole sign-off, the views' read-back and the own checks
signoff: finish views
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/buea_pfe
	$(MAKE) views-check
	$(MAKE) own-checks CHECKS_DB=$(BUILD)/backend/final.odb
