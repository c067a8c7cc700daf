# ============================================================================
# signoff.mk    Own checks beside the sign-off command
# ============================================================================

# The checks judge the flow's files where they lie and never depend on them
# in make, so that a check never rebuilds the layout it is asked to judge. A
# missing file, a crash or a time-out fails the check.

OWN_DIR       = $(BUILD)/own_checks
OWN_FLOW      = $(BUILD)/flow
OWN_KIT       = $(OWN_FLOW)/kit/kit.tcl
OWN_PLATFORM  = $(FLOW_HOME)/platforms/asap7
OWN_SLICE     = $(OWN_FLOW)/kyanite_vaf_slice
OWN_TOP       = $(OWN_FLOW)/kyanite_vaf
OWN_BLOCK_LEF = $(OWN_SLICE)/views/kyanite_vaf_slice.lef
OWN_TIMEOUT  ?= 3600
OWN_RUN       = timeout $(OWN_TIMEOUT)

# Layout stage judged: final, or place while the flow ends there
STAGE        ?= final

# Levels of the simulations and the threshold count
OWN_LEVELS   ?= kyanite_vaf_slice kyanite_vaf

OWN_NETLISTS_kyanite_vaf_slice = $(OWN_SLICE)/$(STAGE).v
OWN_NETLISTS_kyanite_vaf       = $(OWN_TOP)/$(STAGE).v $(OWN_SLICE)/$(STAGE).v

OWN_CHECKS = check-flat-timing check-clock-skew check-scan-shift check-reset-x check-vt-share \
             check-slice-utilization check-slice-channels check-views

.PHONY: own-checks flat-sessions $(OWN_CHECKS)

# Every check runs, and the target fails if any of them fails.
own-checks:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(OWN_CHECKS)

# ----------------------------------------------------------------------------
# Flat timing and clock skew across the hierarchy
# ----------------------------------------------------------------------------

FLAT_CORNERS      ?= slow fast
FLAT_MODES        ?= func shift
CLOCK_SKEW_LIMITS ?= slow/clk_mem=60 slow/clk_shd=60
FLAT_DIR           = $(OWN_DIR)/flat_$(STAGE)

# Extracted parasitics of a level and corner; a placed level has only the
# router's placement estimate, which is the same at every corner.
own_spef = $(if $(filter final,$(STAGE)),$(OWN_FLOW)/$(1)/final_$(2).spef,$(OWN_DIR)/$(1)/$(STAGE).spef)

# A session that fails leaves no table, which its judge then fails.
flat-sessions:
	@mkdir -p $(FLAT_DIR)
	@$(if $(filter final,$(STAGE)),,for level in kyanite_vaf_slice kyanite_vaf; do \
	    mkdir -p $(OWN_DIR)/$$level; \
	    KIT=$(OWN_KIT) ODB=$(OWN_FLOW)/$$level/$(STAGE).odb SPEF=$(OWN_DIR)/$$level/$(STAGE).spef \
	        $(OWN_RUN) $(PLACE_ROUTE) scripts/place_spef.tcl > $(OWN_DIR)/$$level/$(STAGE)_spef.log 2>&1 \
	        || echo "flat session: no parasitic estimate of $$level, see $(OWN_DIR)/$$level/$(STAGE)_spef.log"; \
	done;)
	@for corner in $(FLAT_CORNERS); do \
	    for mode in $(FLAT_MODES); do \
	        start=$$(date +%s); \
	        KIT=$(OWN_KIT) CORNER=$$corner MODE=$$mode \
	        SDC=constraints/kyanite_vaf.$$mode.sdc SLICE_SDC=constraints/kyanite_vaf_slice.$$mode.sdc \
	        TOP_NETLIST=$(OWN_TOP)/$(STAGE).v SLICE_NETLIST=$(OWN_SLICE)/$(STAGE).v \
	        TOP_SPEF=$(call own_spef,kyanite_vaf,$$corner) SLICE_SPEF=$(call own_spef,kyanite_vaf_slice,$$corner) \
	        OUT=$(FLAT_DIR) THREADS=$(THREADS) \
	            $(OWN_RUN) $(PLACE_ROUTE) scripts/flat_timing.tcl > $(FLAT_DIR)/$${corner}_$$mode.log 2>&1; \
	        status=$$?; \
	        echo "flat session $$corner $$mode: exit $$status after $$(( $$(date +%s) - start )) s"; \
	        [ $$status -eq 0 ] || tail -n 3 $(FLAT_DIR)/$${corner}_$$mode.log; \
	    done; \
	done

check-flat-timing: flat-sessions
	@tclsh scripts/flat_judge.tcl timing $(FLAT_DIR) "$(FLAT_CORNERS)" "$(FLAT_MODES)"

check-clock-skew: flat-sessions
	@tclsh scripts/flat_judge.tcl skew $(FLAT_DIR) "$(FLAT_CORNERS)" "$(CLOCK_SKEW_LIMITS)"

# ----------------------------------------------------------------------------
# Gate-level simulations of each level
# ----------------------------------------------------------------------------

OWN_CELLS     = $(OWN_DIR)/cells/asap7_cells.v
OWN_SIM_FILES = $(OWN_CELLS) sim/ICGx1_ASAP7_75t_L.sv sim/fakeram7_128x64.sv sim/fakeregfile_128x64.sv

$(OWN_CELLS): scripts/sim_cells.tcl
	tclsh scripts/sim_cells.tcl $(OWN_PLATFORM) $@

# $(call own_verdict,NAME,LEVEL,LOG): the simulation's own verdict, or a
# failure where it has none
define own_verdict
status=$$?; \
verdict=$$(grep -E '^$(1) (PASS|FAIL)' $(3)); \
if [ $$status -eq 0 ] && echo "$$verdict" | grep -q '^$(1) PASS'; then \
    echo "$$verdict"; \
else \
    echo "$${verdict:-$(1) FAIL $(2): the simulation ended with status $$status, see $(3)}" | sed 's/ PASS / FAIL /'; \
    failed=1; \
fi
endef

check-scan-shift: $(OWN_CELLS)
	@failed=0; \
	for level in $(OWN_LEVELS); do \
	    out=$(OWN_DIR)/$$level/$(STAGE); \
	    mkdir -p $$out; \
	    rm -f $$out/scan_shift_tb.sv; \
	    case $$level in \
	        kyanite_vaf_slice) netlists="$(OWN_NETLISTS_kyanite_vaf_slice)";; \
	        *)                 netlists="$(OWN_NETLISTS_kyanite_vaf)";; \
	    esac; \
	    KIT=$(OWN_KIT) LEVEL=$$level NETLISTS="$$netlists" OUT=$$out \
	        $(OWN_RUN) $(PLACE_ROUTE) scripts/scan_shift.tcl > $$out/scan_trace.log 2>&1; \
	    if [ ! -f $$out/scan_shift_tb.sv ]; then \
	        grep -E '^scan_shift FAIL' $$out/scan_trace.log \
	            || echo "scan_shift FAIL $$level: the trace ended without a testbench, see $$out/scan_trace.log"; \
	        failed=1; \
	        continue; \
	    fi; \
	    $(OWN_RUN) $(FOUR_STATE_SIM) scan_shift_tb $$out/scan_shift_tb.sv $$netlists $(OWN_SIM_FILES) \
	        > $$out/scan_shift.log 2>&1; \
	    $(call own_verdict,scan_shift,$$level,$$out/scan_shift.log); \
	done; \
	exit $$failed

# Four states from X with no random start, so a register that the reset
# does not reach stays unknown.
check-reset-x: $(OWN_CELLS)
	@failed=0; \
	for level in $(OWN_LEVELS); do \
	    out=$(OWN_DIR)/$$level/$(STAGE); \
	    mkdir -p $$out; \
	    case $$level in \
	        kyanite_vaf_slice) netlists="$(OWN_NETLISTS_kyanite_vaf_slice)";; \
	        *)                 netlists="$(OWN_NETLISTS_kyanite_vaf)";; \
	    esac; \
	    tclsh scripts/reset_x.tcl $$level $$(echo $$netlists | cut -d ' ' -f 1) $$out/reset_x_tb.sv \
	        || { failed=1; continue; }; \
	    $(OWN_RUN) $(FOUR_STATE_SIM) reset_x_tb $$out/reset_x_tb.sv $$netlists $(OWN_SIM_FILES) \
	        > $$out/reset_x.log 2>&1; \
	    $(call own_verdict,reset_x,$$level,$$out/reset_x.log); \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Threshold mix, utilization and channels from the DEFs
# ----------------------------------------------------------------------------

check-vt-share:
	@failed=0; \
	for level in $(OWN_LEVELS); do \
	    mkdir -p $(OWN_DIR)/$$level; \
	    block_lef=$$([ $$level = kyanite_vaf ] && echo $(OWN_BLOCK_LEF)); \
	    KIT=$(OWN_KIT) LEVEL=$$level DEF=$(OWN_FLOW)/$$level/$(STAGE).def BLOCK_LEF=$$block_lef \
	        $(OWN_RUN) $(PLACE_ROUTE) scripts/vt_share.tcl > $(OWN_DIR)/$$level/vt_share_$(STAGE).log 2>&1 \
	        || failed=1; \
	    grep -E '^vt_share (PASS|FAIL)' $(OWN_DIR)/$$level/vt_share_$(STAGE).log \
	        || { echo "vt_share FAIL $$level: no verdict, see $(OWN_DIR)/$$level/vt_share_$(STAGE).log"; failed=1; }; \
	done; \
	exit $$failed

check-slice-utilization:
	@mkdir -p $(OWN_DIR)/kyanite_vaf_slice
	@KIT=$(OWN_KIT) DEF=$(OWN_SLICE)/$(STAGE).def \
	    $(OWN_RUN) $(PLACE_ROUTE) scripts/slice_utilization.tcl > $(OWN_DIR)/kyanite_vaf_slice/utilization_$(STAGE).log 2>&1; \
	    status=$$?; \
	    grep -E '^slice_utilization (PASS|FAIL)' $(OWN_DIR)/kyanite_vaf_slice/utilization_$(STAGE).log \
	        || { echo "slice_utilization FAIL: no verdict, see $(OWN_DIR)/kyanite_vaf_slice/utilization_$(STAGE).log"; status=1; }; \
	    exit $$status

check-slice-channels:
	@mkdir -p $(OWN_DIR)/kyanite_vaf
	@KIT=$(OWN_KIT) DEF=$(OWN_TOP)/$(STAGE).def BLOCK_LEF=$(OWN_BLOCK_LEF) \
	    $(OWN_RUN) $(PLACE_ROUTE) scripts/slice_channels.tcl > $(OWN_DIR)/kyanite_vaf/channels_$(STAGE).log 2>&1; \
	    status=$$?; \
	    grep -E '^slice_channels' $(OWN_DIR)/kyanite_vaf/channels_$(STAGE).log \
	        || { echo "slice_channels FAIL: no verdict, see $(OWN_DIR)/kyanite_vaf/channels_$(STAGE).log"; status=1; }; \
	    grep -qE '^slice_channels PASS' $(OWN_DIR)/kyanite_vaf/channels_$(STAGE).log || status=1; \
	    exit $$status

# ----------------------------------------------------------------------------
# Clock insertion report
# ----------------------------------------------------------------------------

# Insertion delay and register skew of each clock tree of each level at the
# slow corner, as the specification's clock tree table gives them. A report,
# not a check: it fails only where a figure cannot be read.
.PHONY: report-clock-insertion
report-clock-insertion:
	@failed=0; \
	for level in $(OWN_LEVELS); do \
	    mkdir -p $(OWN_DIR)/$$level; \
	    blocks=$$([ $$level = kyanite_vaf ] && echo "BLOCK_LEF=$(abspath $(OWN_BLOCK_LEF)) BLOCK_LIB=$(abspath $(OWN_SLICE))/views/kyanite_vaf_slice_slow.lib"); \
	    env KIT=$(abspath $(OWN_KIT)) LEVEL=$$level RESULTS=$(abspath $(OWN_FLOW))/$$level \
	        SDC=$(abspath constraints)/$$level.func.sdc THREADS=$(THREADS) FLOW_HOOKS=$(FLOW_HOOKS) $$blocks \
	        OUT=$(abspath $(OWN_DIR))/$$level/clock_insertion.csv \
	        $(OWN_RUN) $(PLACE_ROUTE) scripts/clock_insertion.tcl > $(OWN_DIR)/$$level/clock_insertion.log 2>&1 \
	        || { echo "clock_insertion $$level: no figures, see $(OWN_DIR)/$$level/clock_insertion.log"; failed=1; continue; }; \
	    echo "$$level:"; cat $(OWN_DIR)/$$level/clock_insertion.csv; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Hand-off views against the routed DEFs
# ----------------------------------------------------------------------------

# The abstract's outline, pins and blocked layers, and an arc at every port
# of each timing view, by corner and mode
check-views:
	@failed=0; \
	for level in $(OWN_LEVELS); do \
	    mkdir -p $(OWN_DIR)/$$level; \
	    libraries=""; \
	    for name in $(view_names); do libraries="$$libraries $(OWN_FLOW)/$$level/views/$${level}_$$name.lib"; done; \
	    $(OWN_RUN) python3 scripts/check_views.py $$level $(OWN_FLOW)/$$level constraints $$libraries \
	        > $(OWN_DIR)/$$level/check_views.log 2>&1 || failed=1; \
	    grep -E '^check_views (PASS|FAIL|miss)' $(OWN_DIR)/$$level/check_views.log | head -12; \
	    grep -qE '^check_views PASS' $(OWN_DIR)/$$level/check_views.log || { failed=1; \
	        grep -qE '^check_views FAIL' $(OWN_DIR)/$$level/check_views.log \
	            || echo "check_views FAIL $$level: no verdict, see $(OWN_DIR)/$$level/check_views.log"; }; \
	done; \
	exit $$failed
