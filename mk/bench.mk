# ============================================================================
# bench.mk    Top-level testbench build, runs and cases
# ============================================================================

BENCH_DIR     := $(BUILD)/bench
BENCH_PROGRAM := $(BENCH_DIR)/obj/kyanite_vaf_tb
BENCH_SOURCES  = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard sim/*.sv)) $(sort $(wildcard tb/*.sv))
BENCH_PERIOD  := 0.714
BENCH_RUNS    := workload layouts formats misses streaming config_inval backpressure \
                 reset_mem reset_shd reset_both reset_epoch protocol \
                 reset_slow_shd reset_slow_mem reset_order

# Plusargs of each run, every run but the workload from a random start state
BENCH_ARGS_workload       := +test=workload
BENCH_ARGS_layouts        := +test=layouts +seed=2 $(call BENCH_RANDOM,2)
BENCH_ARGS_formats        := +test=formats +seed=3 $(call BENCH_RANDOM,3)
BENCH_ARGS_misses         := +test=misses +seed=4 $(call BENCH_RANDOM,4)
BENCH_ARGS_streaming      := +test=streaming +seed=5 $(call BENCH_RANDOM,5)
BENCH_ARGS_config_inval   := +test=config_inval +seed=6 $(call BENCH_RANDOM,6)
BENCH_ARGS_backpressure   := +test=backpressure +seed=7 $(call BENCH_RANDOM,7)
BENCH_ARGS_reset_mem      := +test=reset_mem +seed=8 $(call BENCH_RANDOM,8)
BENCH_ARGS_reset_shd      := +test=reset_shd +seed=9 $(call BENCH_RANDOM,9)
BENCH_ARGS_reset_both     := +test=reset_both +seed=10 $(call BENCH_RANDOM,10)
BENCH_ARGS_reset_epoch    := +test=reset_epoch +seed=11 $(call BENCH_RANDOM,11)
BENCH_ARGS_protocol       := +test=protocol +seed=12 $(call BENCH_RANDOM,12)
BENCH_ARGS_reset_slow_shd := +test=reset_ratio +seed=13 +shd_period_ns=2.727 $(call BENCH_RANDOM,13)
BENCH_ARGS_reset_slow_mem := +test=reset_ratio +seed=14 +shd_period_ns=0.909 $(call BENCH_RANDOM,14)
BENCH_ARGS_reset_order    := +test=reset_order +seed=15 $(call BENCH_RANDOM,15)

# clk_mem period of a run that does not take BENCH_PERIOD
BENCH_PERIOD_reset_slow_mem := 2.856

# The program is rebuilt when the content of a source changes, not its date.
$(BENCH_DIR)/sources.sum: FORCE
	@mkdir -p $(BENCH_DIR)
	@sha256sum $(BENCH_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BENCH_PROGRAM): $(BENCH_DIR)/sources.sum
	$(call BENCH_BUILD,kyanite_vaf_tb,$(BENCH_DIR)/obj,$(BENCH_SOURCES)) > $(BENCH_DIR)/build.log 2>&1 \
	    || { grep -m 10 '%Error' $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_PROGRAM)
	@$(foreach run,$(BENCH_RUNS),start=$$(date +%s.%N); \
	    $(BENCH_PROGRAM) $(BENCH_ARGS_$(run)) +period_ns=$(or $(BENCH_PERIOD_$(run)),$(BENCH_PERIOD)) \
	        > $(BENCH_DIR)/$(run).log 2>&1; \
	    echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f\n", $$2 - $$1 }' > $(BENCH_DIR)/$(run).seconds;)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/$$run.log; \
	    verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	    seconds=$$(cat $(BENCH_DIR)/$$run.seconds); \
	    figures=$$(grep '^FIGURE ' $$log | cut -d ' ' -f 2- | tr '\n' ' '); \
	    printf '%-15s %8s s  %s  %s\n' $$run "$$seconds" "$$verdict" "$$figures"; \
	    if [ "$$verdict" != "BENCH PASS" ]; then \
	        grep -m 1 -e 'Assertion failed' -e 'ERROR' $$log; \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed

cases:
	python3 tests/cases/make_cases.py

# Occupancy probe of the streaming run (outside CI)
PROBE_DIR     := $(BUILD)/probe_miss_bandwidth

probe-miss-bandwidth:
	@mkdir -p $(PROBE_DIR)
	$(call BENCH_BUILD,kyanite_vaf_tb,$(PROBE_DIR)/obj,$(BENCH_SOURCES) probe/vaf_probe_miss_bandwidth.sv) \
	    > $(PROBE_DIR)/build.log 2>&1 || { grep -m 10 '%Error' $(PROBE_DIR)/build.log; exit 1; }
	$(PROBE_DIR)/obj/kyanite_vaf_tb $(BENCH_ARGS_streaming) +period_ns=$(BENCH_PERIOD) \
	    > $(PROBE_DIR)/streaming.log 2>&1 || true
	python3 probe/miss_bandwidth.py $(PROBE_DIR)/streaming.log | tee $(PROBE_DIR)/figures.txt; \
	    exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Staging pointer assertions seen to fail
# ----------------------------------------------------------------------------

# A copy of the staging buffer whose write pointer clears at the first edge of
# rst_mem_n, without waiting for the read side, must fail the memory-side reset
# run on the buffer's own write pointer assertion.
FAULT_DIR      ?= $(BUILD)/bench_fault
FAULT_PATCH    := scripts/faults/staging_write_pointer_early_clear.patch
FAULT_FILE     := rtl/vaf_slice_staging.sv
FAULT_SOURCES   = $(filter-out $(FAULT_FILE),$(BENCH_SOURCES)) $(FAULT_DIR)/$(notdir $(FAULT_FILE))
FAULT_MESSAGE  := staging write pointer .* while its clk_shd synchronizer was out of reset

bench-fault-staging:
	@mkdir -p $(FAULT_DIR)
	patch -s -p1 -o - $(FAULT_FILE) < $(FAULT_PATCH) > $(FAULT_DIR)/$(notdir $(FAULT_FILE))
	$(call BENCH_BUILD,kyanite_vaf_tb,$(FAULT_DIR)/obj,$(FAULT_SOURCES)) > $(FAULT_DIR)/build.log 2>&1 \
	    || { grep -m 10 '%Error' $(FAULT_DIR)/build.log; exit 1; }
	$(FAULT_DIR)/obj/kyanite_vaf_tb $(BENCH_ARGS_reset_mem) +period_ns=$(BENCH_PERIOD) > $(FAULT_DIR)/reset_mem.log 2>&1 || true
	@verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $(FAULT_DIR)/reset_mem.log | tail -n 1); \
	if [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "bench-fault-staging: FAIL, the reset_mem run passed on the damaged staging buffer"; exit 1; \
	fi; \
	if ! grep -m 1 -e '$(FAULT_MESSAGE)' $(FAULT_DIR)/reset_mem.log; then \
	    echo "bench-fault-staging: FAIL, the reset_mem run failed without the write pointer assertion"; exit 1; \
	fi; \
	echo "bench-fault-staging: PASS, the reset_mem run fails on the damaged staging buffer"

# ----------------------------------------------------------------------------
# Deferred epoch with one clk_shd reset synchronizer late
# ----------------------------------------------------------------------------

# The reset order run in a build whose synchronizer of rst_shd_n into clk_mem
# resolves a change one clk_mem edge late, in slice 3's staging buffer in one
# variant and in the top's reset unit in the other. A flop may do so in
# silicon, never in the simulator, and the two views of the deferred epoch
# must still agree. Each variant must match exactly one synchronizer.
LATE_DIR         ?= $(BUILD)/bench_late_sync
LATE_FILE        := rtl/vaf_sync.sv
LATE_SOURCES      = $(filter-out $(LATE_FILE),$(BENCH_SOURCES)) tb/late_sync/vaf_sync.sv
LATE_VARIANTS    := slice top
LATE_SYNC_slice  := g_slice[3].u_slice.u_staging.u_shd_reset_sync
LATE_SYNC_top    := u_reset.u_shd_reset_sync

bench-late-sync:
	@mkdir -p $(LATE_DIR)
	$(call BENCH_BUILD,kyanite_vaf_tb,$(LATE_DIR)/obj,$(LATE_SOURCES)) > $(LATE_DIR)/build.log 2>&1 \
	    || { grep -m 10 '%Error' $(LATE_DIR)/build.log; exit 1; }
	@$(foreach variant,$(LATE_VARIANTS),start=$$(date +%s.%N); \
	    $(LATE_DIR)/obj/kyanite_vaf_tb $(BENCH_ARGS_reset_order) +period_ns=$(BENCH_PERIOD) \
	        '+late_sync=$(LATE_SYNC_$(variant))' > $(LATE_DIR)/$(variant).log 2>&1; \
	    echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f\n", $$2 - $$1 }' > $(LATE_DIR)/$(variant).seconds;)
	@failed=0; \
	for variant in $(LATE_VARIANTS); do \
	    log=$(LATE_DIR)/$$variant.log; \
	    verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	    late=$$(grep -c '^- late synchronizer ' $$log); \
	    printf 'late %-10s %8s s  %s\n' $$variant "$$(cat $(LATE_DIR)/$$variant.seconds)" "$$verdict"; \
	    if [ "$$late" != 1 ]; then \
	        echo "bench-late-sync: FAIL, the $$variant variant made $$late synchronizers late, not one"; \
	        failed=1; \
	    elif [ "$$verdict" != "BENCH PASS" ]; then \
	        grep -m 1 -e 'Assertion failed' -e 'ERROR' $$log; \
	        failed=1; \
	    fi; \
	done; \
	if [ $$failed = 0 ]; then echo "bench-late-sync: PASS, both views of the deferred epoch agree"; fi; \
	exit $$failed

.PHONY: bench bench-fault-staging bench-late-sync cases probe-miss-bandwidth FORCE
