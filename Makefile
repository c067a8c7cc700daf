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

# CI is one make graph that runs up to CI_JOBS steps side by side. Each check
# starts as soon as what it judges is built, and each layout stage keeps
# THREADS threads, so that its DEF repeats exactly. The mutant draw starts
# first, because its netlist preparation alone takes about 20 minutes. The
# layout stages and the top's routing check, which runs its DRC strips one
# after another, form the longest chain, so every other step runs at a lower
# CPU priority. CI_STEP appends each step's times to $(CI_DIR)/steps.csv.
CI_JOBS          ?= 8
ROUTED_TOP_JOBS  ?= 8
CI_STEP           = scripts/ci_step.sh $(CI_DIR)/steps.csv
CI_LOW            = nice -n 10

ci-reference:
	$(CI_STEP) reference $(CI_LOW) python3 model/kyanite_vaf_model.py --self-test

ci-config:
	$(CI_STEP) config $(CI_LOW) $(MAKE) check-config

ci-function-slice:
	$(CI_STEP) function_slice $(CI_LOW) $(SIGNOFF) $(SLICE_CONFIG) -j $(THREADS) --only lock,design,bench \
	    --out $(CI_DIR)/function_slice

ci-function-top: ci-function-slice
	$(CI_STEP) function_top $(CI_LOW) $(SIGNOFF) $(TOP_CONFIG) -j $(THREADS) --only lock,design,bench \
	    --out $(CI_DIR)/function_top

ci-function: ci-function-slice ci-function-top

ci-bench: ci-function-top
	$(CI_STEP) bench $(CI_LOW) $(MAKE) bench

ci-bench-fault: ci-bench
	$(CI_STEP) bench_fault $(CI_LOW) $(MAKE) bench-fault-staging

ci-bench-late-sync: ci-bench-fault
	$(CI_STEP) bench_late_sync $(CI_LOW) $(MAKE) bench-late-sync

# The mutant draw and coverage take every module of both levels, so they
# run at the top.
ci-mutants:
	$(CI_STEP) mutants $(CI_LOW) $(SIGNOFF) $(TOP_CONFIG) -j $(MUTANT_JOBS) --only mutants \
	    --out $(CI_DIR)/mutants_top

ci-coverage: ci-bench-fault
	$(CI_STEP) coverage $(CI_LOW) $(SIGNOFF) $(TOP_CONFIG) -j $(THREADS) --only coverage \
	    --out $(CI_DIR)/coverage_top

# Constraints and taps of each placed level
ci-early: ci-early-slice ci-early-top

ci-early-slice: $(SLICE_DIR)/place.def
	$(CI_STEP) early_slice $(CI_LOW) $(SIGNOFF) $(SLICE_CONFIG) -j $(THREADS) --early $(SLICE_DIR)/place.def \
	    --out $(CI_DIR)/early_slice

ci-early-top: $(TOP_DIR)/place.def
	$(CI_STEP) early_top $(CI_LOW) $(SIGNOFF) $(TOP_CONFIG) -j $(THREADS) --early $(TOP_DIR)/place.def \
	    --out $(CI_DIR)/early_top

ci-floorplan: $(SLICE_DIR)/place.def $(TOP_DIR)/place.def $(SLICE_LEF)
	$(CI_STEP) floorplan $(CI_LOW) $(MAKE) check-floorplan

# Router markers, opens and shorts, and slack at every corner and mode of the
# routed levels, each failing unless signoff/pending lists it. The top's two
# checks run apart, so that the routing check keeps its cores.
ci-routed: ci-routed-slice ci-routed-top

ci-routed-slice: $(SLICE_FINAL)
	$(CI_STEP) routed_slice $(CI_LOW) $(SIGNOFF) $(SLICE_CONFIG) -j $(THREADS) --only routing,slack \
	    --out $(CI_DIR)/routed_slice

ci-routed-top: ci-routing-top ci-slack-top

ci-routing-top: $(TOP_FINAL) $(SLICE_LEF) $(SLICE_LIBS)
	$(CI_STEP) routing_top $(SIGNOFF) $(TOP_CONFIG) -j $(THREADS) --only routing --out $(CI_DIR)/routing_top

ci-slack-top: $(TOP_FINAL) $(SLICE_LEF) $(SLICE_LIBS)
	$(CI_STEP) slack_top $(CI_LOW) $(SIGNOFF) $(TOP_CONFIG) -j $(ROUTED_TOP_JOBS) --only slack \
	    --out $(CI_DIR)/slack_top

# Equivalence of each routed netlist with the RTL
ci-equiv-slice: $(SLICE_FINAL)
	$(CI_STEP) equiv_slice $(CI_LOW) $(MAKE) equiv-slice

ci-equiv-top: $(TOP_FINAL) $(SLICE_LIB)
	$(CI_STEP) equiv_top $(CI_LOW) $(MAKE) equiv-top

ci-withdrawn-macro: $(SLICE_FINAL) $(TOP_FINAL)
	$(CI_STEP) withdrawn_macro $(CI_LOW) $(MAKE) check-withdrawn-macro

ci-flow: flow-ci
	@true

# The mutant draw and the top's routing check come first, as the longest
# steps of their chains.
CI_STEPS = ci-mutants ci-routing-top ci-slack-top ci-equiv-top ci-routed-slice ci-equiv-slice \
           ci-early-top ci-early-slice ci-floorplan ci-withdrawn-macro ci-flow ci-reference ci-config \
           ci-function-slice ci-function-top ci-bench ci-bench-fault ci-bench-late-sync ci-coverage

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/steps.csv
	$(MAKE) -j $(CI_JOBS) --output-sync=target $(CI_STEPS)
	@echo "CI steps (name, start, end, wall s, CPU s, status):"
	@cat $(CI_DIR)/steps.csv

.PHONY: help ci ci-reference ci-config ci-function ci-function-slice ci-function-top ci-bench ci-bench-fault
.PHONY: ci-bench-late-sync
.PHONY: ci-mutants ci-coverage ci-early ci-early-slice ci-early-top ci-floorplan ci-routed ci-routed-slice
.PHONY: ci-routed-top ci-routing-top ci-slack-top ci-equiv-slice ci-equiv-top ci-withdrawn-macro ci-flow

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
