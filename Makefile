# ============================================================================
# Makefile    Build, test and hand-off views of Kyanite-VAF
# ============================================================================

SHELL         := /bin/bash
.DEFAULT_GOAL := help
BUILD         ?= build
THREADS       ?= 4
MUTANT_JOBS   ?= 8
CI_LAYOUT_JOBS ?= 2
# Cores of the sign-off command in `make signoff`. The flow's layouts repeat
# exactly only at one THREADS count, while the command's checks do not depend
# on its count, so the two are set apart. SIGNOFF_FLAGS may add --record.
SIGNOFF_JOBS  ?= $(THREADS)
SIGNOFF_FLAGS ?=

include tools/tools.mk
include tools/equiv.mk
include mk/bench.mk
include mk/checks.mk
include mk/flow.mk
include mk/model.mk
include mk/prove.mk
include mk/signoff.mk

SIGNOFF       = signoff run
CI_DIR        = $(BUILD)/ci
SLICE_CONFIG  = signoff/kyanite_vaf_slice.toml
TOP_CONFIG    = signoff/kyanite_vaf.toml

help:
	@echo "make bench        testbench runs on the RTL"
	@echo "make cases        test cases and their expected streams"
	@echo "make model        protocol models (outside CI)"
	@echo "make prove-survivors  equivalence proofs of surviving mutants (outside CI)"
	@echo "make probe-miss-bandwidth  what bounds the streaming run's miss bandwidth"
	@echo "make synth        synthesis of both levels"
	@echo "make place        floorplan and placement of both levels"
	@echo "make final        clock trees, routing and GDS of both levels"
	@echo "make views        abstracts, constraints and timing views of both levels"
	@echo "make handoff      hand-off files of both levels with their checksums"
	@echo "make equiv        equivalence of the routed netlists and the RTL"
	@echo "make signoff      both levels to GDS, the sign-off runs and the own checks"
	@echo "make check        own checks of the layouts"
	@echo "make check-views  hand-off views against the routed DEFs"
	@echo "make ci           everything that CI runs"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci-reference:
	python3 model/kyanite_vaf_model.py --self-test

ci-function:
	$(SIGNOFF) $(SLICE_CONFIG) -j $(THREADS) --only lock,design,bench --out $(CI_DIR)/function_slice
	$(SIGNOFF) $(TOP_CONFIG) -j $(THREADS) --only lock,design,bench --out $(CI_DIR)/function_top

# The mutant draw and coverage take every module of both levels, so they
# run at the top.
ci-mutants:
	$(SIGNOFF) $(TOP_CONFIG) -j $(MUTANT_JOBS) --only mutants --out $(CI_DIR)/mutants_top

ci-coverage:
	$(SIGNOFF) $(TOP_CONFIG) -j $(THREADS) --only coverage --out $(CI_DIR)/coverage_top

ci-early: ci-early-slice ci-early-top

ci-early-slice: flow-ci
	$(SIGNOFF) $(SLICE_CONFIG) -j $(THREADS) --early $(SLICE_DIR)/place.def --out $(CI_DIR)/early_slice

ci-early-top: flow-ci
	$(SIGNOFF) $(TOP_CONFIG) -j $(THREADS) --early $(TOP_DIR)/place.def --out $(CI_DIR)/early_top

# Router markers, opens and shorts, and slack at every corner and mode of the
# routed levels, each failing unless signoff/pending lists it
ci-routed: ci-routed-slice ci-routed-top

ci-routed-slice: flow-ci
	$(SIGNOFF) $(SLICE_CONFIG) -j $(THREADS) --only routing,slack --out $(CI_DIR)/routed_slice

ci-routed-top: flow-ci
	$(SIGNOFF) $(TOP_CONFIG) -j $(THREADS) --only routing,slack --out $(CI_DIR)/routed_top

# Two chains side by side: the testbench's checks, and the layouts with what
# judges them.
ci-verification:
	$(MAKE) ci-reference
	$(MAKE) check-config
	$(MAKE) ci-function
	$(MAKE) bench
	$(MAKE) bench-fault-staging
	$(MAKE) ci-mutants
	$(MAKE) ci-coverage

# Once the layouts stand, their judges run CI_LAYOUT_JOBS at a time, the
# longest (the top's routed run) first.
ci-layout:
	$(MAKE) flow-ci
	$(MAKE) -j $(CI_LAYOUT_JOBS) --output-sync=target ci-routed-top ci-early-top ci-routed-slice ci-early-slice \
	    equiv check-withdrawn-macro check-floorplan

ci:
	$(MAKE) -j 2 --output-sync=target ci-verification ci-layout

.PHONY: help ci ci-verification ci-layout ci-reference ci-function ci-mutants ci-coverage ci-early ci-routed
.PHONY: ci-early-slice ci-early-top ci-routed-slice ci-routed-top

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Rebuilds both levels to GDS with their views, runs the sign-off command on
# the slice and then on the top, and then the own checks. Every part runs,
# and the target fails if any of them failed.
signoff:
	$(MAKE) final-slice views-slice final-top views-top
	status=0; \
	$(SIGNOFF) $(SLICE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) $(TOP_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

.PHONY: signoff
