# ============================================================================
# checks.mk    Own checks of the layouts and sign-off configuration
# ============================================================================

CHECK_FLOW   = $(BUILD)/flow
CHECK_KIT    = $(CHECK_FLOW)/kit/kit.tcl
CHECK_SLICE  = $(CHECK_FLOW)/kyanite_vaf_slice
CHECK_TOP    = $(CHECK_FLOW)/kyanite_vaf

# Every netlist and DEF that the flow has written at either level. The checks
# name the files without depending on them, so that a check never rebuilds the
# layout it is asked to judge; a file that is missing fails the check.
CHECK_LAYOUTS = $(wildcard $(CHECK_SLICE)/*.v $(CHECK_SLICE)/*.def $(CHECK_SLICE)/synth/*.v \
                           $(CHECK_TOP)/*.v $(CHECK_TOP)/*.def $(CHECK_TOP)/synth/*.v)

.PHONY: check check-withdrawn-macro check-floorplan check-floorplan-slice check-floorplan-top
.PHONY: check-config

check: check-config check-withdrawn-macro check-floorplan

# ----------------------------------------------------------------------------
# Withdrawn memory shape
# ----------------------------------------------------------------------------

check-withdrawn-macro:
	tclsh scripts/check_withdrawn_macro.tcl rtl/*.sv $(CHECK_LAYOUTS)

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the placed levels
# ----------------------------------------------------------------------------

check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice:
	LEVEL=kyanite_vaf_slice DEF=$(CHECK_SLICE)/place.def KIT=$(CHECK_KIT) CHAINS=$(CHECK_SLICE)/check_chains.csv \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(CHECK_SLICE)/check_floorplan.log 2>&1; \
	    status=$$?; grep '^check_floorplan' $(CHECK_SLICE)/check_floorplan.log; exit $$status

# The top's chains pass through the slice's, whose lengths the slice's check
# writes.
check-floorplan-top: check-floorplan-slice
	LEVEL=kyanite_vaf DEF=$(CHECK_TOP)/place.def KIT=$(CHECK_KIT) CHAINS=$(CHECK_SLICE)/check_chains.csv \
	    BLOCK_LEF=$(CHECK_SLICE)/views/kyanite_vaf_slice.lef \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(CHECK_TOP)/check_floorplan.log 2>&1; \
	    status=$$?; grep '^check_floorplan' $(CHECK_TOP)/check_floorplan.log; exit $$status

# ----------------------------------------------------------------------------
# Sign-off configuration
# ----------------------------------------------------------------------------

check-config:
	signoff validate signoff/kyanite_vaf_slice.toml
	signoff validate signoff/kyanite_vaf.toml
