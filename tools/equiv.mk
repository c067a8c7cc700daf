# ============================================================================
# equiv.mk    Equivalence of each level's last netlist with its RTL
# ============================================================================

# synth, place or final
STAGE       ?= final
EQUIV_DIR   ?= $(BUILD)/equiv
EQUIV        = python3 tools/equiv.py --kit $(KIT) --threads $(THREADS)

stage_netlist = $(if $(filter synth,$(STAGE)),$(1)/synth/$(2).v,$(1)/$(STAGE).v)

EQUIV_SLICE_WALL = 1800
EQUIV_TOP_WALL   = 3600

# The top reads its slices as boxes, so it takes only its own files.
EQUIV_TOP_RTL = $(WRAPPER_RTL) $(filter-out $(SLICE_RTL),$(TOP_RTL))

.PHONY: equiv equiv-slice equiv-top

equiv: equiv-slice equiv-top

equiv-slice:
	$(EQUIV) --top $(SLICE) --netlist $(call stage_netlist,$(SLICE_DIR),$(SLICE)) \
	    --hints $(SLICE_DIR)/synth/hints --wall $(EQUIV_SLICE_WALL) \
	    --out $(EQUIV_DIR)/$(SLICE) $(SLICE_RTL)

# The slice's timing view makes it a box compared at its pins, as in
# synthesis; its contents are proved at its own level.
equiv-top:
	$(EQUIV) --top $(TOP) --netlist $(call stage_netlist,$(TOP_DIR),$(TOP)) \
	    --hints $(TOP_DIR)/synth/hints --block-lib $(SLICE_LIB) --box $(SLICE) \
	    --wall $(EQUIV_TOP_WALL) --out $(EQUIV_DIR)/$(TOP) $(EQUIV_TOP_RTL)
