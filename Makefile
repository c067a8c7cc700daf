# ============================================================================
# Makefile    Build, test and hand-off views of Kyanite-VAF
# ============================================================================

SHELL         := /bin/bash
.DEFAULT_GOAL := help
BUILD         ?= build
THREADS       ?= 4
MUTANT_JOBS   ?= 8

include tools/tools.mk
include tools/equiv.mk
include mk/bench.mk
include mk/checks.mk
include mk/flow.mk
include mk/model.mk

SIGNOFF       = signoff run
CI_DIR        = $(BUILD)/ci
SLICE_CONFIG  = signoff/kyanite_vaf_slice.toml
TOP_CONFIG    = signoff/kyanite_vaf.toml

help:
	@echo "make bench        testbench runs on the RTL"
	@echo "make cases        test cases and their expected streams"
	@echo "make model        protocol models (outside CI)"
	@echo "make synth        synthesis of both levels"
	@echo "make place        floorplan and placement of both levels"
	@echo "make check        own checks of the layouts"
	@echo "make ci           everything that CI runs"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci-reference:
	python3 model/kyanite_vaf_model.py --self-test

ci-function:
	$(SIGNOFF) $(SLICE_CONFIG) -j $(THREADS) --only lock,design,bench --out $(CI_DIR)/function_slice
	$(SIGNOFF) $(TOP_CONFIG) -j $(THREADS) --only lock,design,bench --out $(CI_DIR)/function_top

# The mutant draw covers every module of both levels, so it runs at the top.
ci-mutants:
	$(SIGNOFF) $(TOP_CONFIG) -j $(MUTANT_JOBS) --only mutants --out $(CI_DIR)/mutants_top

ci-early: flow-ci
	$(SIGNOFF) $(SLICE_CONFIG) -j $(THREADS) --early $(SLICE_DIR)/place.def --out $(CI_DIR)/early_slice
	$(SIGNOFF) $(TOP_CONFIG) -j $(THREADS) --early $(TOP_DIR)/place.def --out $(CI_DIR)/early_top

ci: ci-reference check-config ci-function ci-mutants flow-ci ci-early check-withdrawn-macro check-floorplan

.PHONY: help ci ci-reference ci-function ci-mutants ci-early
