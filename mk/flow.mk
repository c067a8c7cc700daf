# ============================================================================
# flow.mk    Synthesis, floorplan, placement and views of both levels
# ============================================================================

FLOW_DIR     = $(BUILD)/flow
KIT          = $(FLOW_DIR)/kit/kit.tcl
FLOW_HOME   ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

SLICE        = kyanite_vaf_slice
TOP          = kyanite_vaf
SLICE_DIR    = $(FLOW_DIR)/$(SLICE)
TOP_DIR      = $(FLOW_DIR)/$(TOP)

WRAPPER_RTL  = rtl/vaf_clock_gate.sv rtl/vaf_ram_128x64.sv rtl/vaf_regfile_128x64.sv rtl/vaf_sync.sv
SLICE_RTL    = $(WRAPPER_RTL) $(sort $(wildcard rtl/vaf_slice_*.sv)) rtl/$(SLICE).sv
TOP_RTL      = $(SLICE_RTL) $(sort $(wildcard rtl/vaf_top_*.sv)) rtl/$(TOP).sv
SLICE_SDC    = constraints/$(SLICE).func.sdc
TOP_SDC      = constraints/$(TOP).func.sdc

# A trial lane count for the first synthesis; empty keeps the RTL default.
UNPACK_LANES ?=
SLICE_PARAMS = $(if $(UNPACK_LANES),param=UNPACK_LANES=$(UNPACK_LANES))

SLICE_NETLIST = $(SLICE_DIR)/synth/$(SLICE).v
TOP_NETLIST   = $(TOP_DIR)/synth/$(TOP).v
SLICE_LEF     = $(SLICE_DIR)/views/$(SLICE).lef
SLICE_LIB     = $(SLICE_DIR)/views/$(SLICE)_slow.lib
TOP_LEF       = $(TOP_DIR)/views/$(TOP).lef

# Timing views by corner and mode: LEVEL_CORNER.lib in functional mode, and
# LEVEL_CORNER_MODE.lib in the others
VIEW_CORNERS  = slow typical fast
VIEW_MODES    = func shift
view_names    = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(corner)$(if $(filter-out func,$(mode)),_$(mode))))
view_libs     = $(foreach name,$(view_names),$(1)/views/$(2)_$(name).lib)
view_sdcs     = $(foreach mode,$(VIEW_MODES),$(1)/views/$(2)_$(mode).sdc)
SLICE_LIBS    = $(call view_libs,$(SLICE_DIR),$(SLICE))
TOP_LIBS      = $(call view_libs,$(TOP_DIR),$(TOP))
SLICE_SDCS    = $(call view_sdcs,$(SLICE_DIR),$(SLICE))
TOP_SDCS      = $(call view_sdcs,$(TOP_DIR),$(TOP))

STAGE_ENV    = KIT=$(abspath $(KIT)) THREADS=$(THREADS) FLOW_HOOKS=$(FLOW_HOOKS)
SLICE_ENV    = $(STAGE_ENV) LEVEL=$(SLICE) RESULTS=$(abspath $(SLICE_DIR)) SDC=$(abspath $(SLICE_SDC))
SLICE_SCAN   = $(SLICE_DIR)/scan_chains.csv
TOP_ENV      = $(STAGE_ENV) LEVEL=$(TOP) RESULTS=$(abspath $(TOP_DIR)) SDC=$(abspath $(TOP_SDC)) \
               BLOCK_LEF=$(abspath $(SLICE_LEF)) BLOCK_LIB=$(abspath $(SLICE_LIB)) BLOCK_SCAN=$(abspath $(SLICE_SCAN))
IMAGE_ENV    = QT_QPA_PLATFORM=offscreen KIT=$(abspath $(KIT))
# The clock tree and routing stages repair setup at the slow corner and hold
# at the fast one in one session.
REPAIR_ENV   = CORNERS="slow fast"

# Hooks of the tool in use, by stage
stage_hooks  = $(wildcard $(FLOW_HOOKS)/$(1).tcl $(FLOW_HOOKS)/$(1)_*.tcl)

# Streams a final DEF to GDS: $(call stream,LEVEL_DIR,LEVEL,EXTRA_LEFS,EXTRA_GDS)
LAYOUT_VIEWER = klayout
kit_value    = $(shell echo 'source $(KIT); puts [concat $(foreach key,$(1),$$kit($(key)))]' | tclsh)
define stream
	$(LAYOUT_VIEWER) -zz -r flow/gds.py -rd def=$(1)/final.def -rd out=$(1)/final.gds -rd top=$(2) \
	    -rd lyt=$(call kit_value,lyt) -rd lefs="$(call kit_value,tech_lef cell_lefs macro_lefs) $(3)" \
	    -rd gds="$(call kit_value,cell_gds) $(4)" -rd empty="fakeram* fakeregfile*" \
	    > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
	tail -1 $(1)/gds.log
endef

FLOW_COMMON  = flow/load.tcl flow/settings.tcl $(KIT)
FLOORPLAN_COMMON = flow/pins.tcl flow/pin_order.csv flow/scan_swap.tcl

.PHONY: synth floorplan place cts route final views flow-defs flow-images flow-ci
.PHONY: synth-slice floorplan-slice place-slice cts-slice route-slice final-slice views-slice
.PHONY: synth-top floorplan-top place-top cts-top route-top final-top views-top

synth:     synth-slice synth-top
floorplan: floorplan-slice floorplan-top
place:     place-slice place-top
cts:       cts-slice cts-top
route:     route-slice route-top
final:     final-slice final-top
views:     views-slice views-top

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on the stamp of its inputs, which is rewritten only when
# their content changes. A fresh checkout or a touched file of equal content
# then reruns nothing.
define stamp
	@mkdir -p $(@D)
	@(sha256sum $(filter-out FORCE,$^); echo '$(STAMP_EXTRA)') > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# View sessions
# ----------------------------------------------------------------------------

# One session for each view, so that make -j runs them side by side:
# $(call view_session,LEVEL_DIR,ENVIRONMENT,NAME)
define view_session
	@mkdir -p $(1)/views
	@start=$$(date +%s); \
	$(2) $(PLACE_ROUTE) flow/views.tcl > $(1)/views_$(3).log 2>&1 \
	    || { tail -20 $(1)/views_$(3).log; exit 1; }; \
	echo "$(notdir $@): $$(( $$(date +%s) - start )) s"
endef

# Corner and mode of a timing view's name, such as slow or slow_shift
view_corner     = $(word 1,$(subst _, ,$(1)))
view_mode       = $(or $(word 2,$(subst _, ,$(1))),func)
timing_env      = VIEW=timing CORNER=$(call view_corner,$(2)) MODE=$(call view_mode,$(2)) \
                  SDC=$(abspath constraints/$(1).$(call view_mode,$(2)).sdc)
constraints_env = VIEW=constraints MODE=$(2) SDC=$(abspath constraints/$(1).$(2).sdc)

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

$(KIT): flow/kit.tcl
	tclsh flow/kit.tcl $(PLATFORM_DIR) $@

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

synth-slice:     $(SLICE_NETLIST)
floorplan-slice: $(SLICE_DIR)/floorplan.odb
place-slice:     $(SLICE_DIR)/place.odb $(SLICE_DIR)/place.png
views-slice:     $(SLICE_LEF) $(SLICE_LIBS) $(SLICE_SDCS)

$(SLICE_DIR)/synth.sum: STAMP_EXTRA = $(SLICE_PARAMS)
$(SLICE_DIR)/synth.sum: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl $(KIT) FORCE
	$(stamp)

$(SLICE_NETLIST): $(SLICE_DIR)/synth.sum
	mkdir -p $(@D)
	$(SYNTHESIZE) top=$(SLICE) kit=$(KIT) sdc=$(SLICE_SDC) out=$(@D) $(SLICE_PARAMS) \
	    $(SLICE_RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cat $(@D)/results.txt

$(SLICE_DIR)/floorplan.sum: $(SLICE_NETLIST) flow/floorplan_slice.tcl flow/pdn_slice.tcl \
                            $(call stage_hooks,floorplan) $(FLOORPLAN_COMMON) $(FLOW_COMMON)
	$(stamp)

$(SLICE_DIR)/floorplan.odb: $(SLICE_DIR)/floorplan.sum
	$(SLICE_ENV) NETLIST=$(abspath $(SLICE_NETLIST)) $(PLACE_ROUTE) flow/floorplan_slice.tcl \
	    > $(SLICE_DIR)/floorplan.log 2>&1 || (tail -20 $(SLICE_DIR)/floorplan.log; exit 1)

$(SLICE_DIR)/place.sum: $(SLICE_DIR)/floorplan.odb flow/place.tcl flow/scan_stitch.tcl $(call stage_hooks,place) \
                        $(FLOW_COMMON)
	$(stamp)

$(SLICE_DIR)/place.odb $(SLICE_DIR)/place.def $(SLICE_SCAN) &: $(SLICE_DIR)/place.sum
	$(SLICE_ENV) $(PLACE_ROUTE) flow/place.tcl > $(SLICE_DIR)/place.log 2>&1 \
	    || (tail -20 $(SLICE_DIR)/place.log; exit 1)
	cat $(SLICE_DIR)/reports/place_clocks.csv

$(SLICE_DIR)/place.png: $(SLICE_DIR)/place.def flow/image.tcl
	$(IMAGE_ENV) IMAGE_WIDTH=1600 DEF=$(abspath $<) IMAGE=$(abspath $@) \
	    openroad -exit flow/image.tcl > $(SLICE_DIR)/image.log 2>&1

$(SLICE_DIR)/cts.sum: $(SLICE_DIR)/place.odb flow/cts.tcl $(call stage_hooks,cts) $(FLOW_COMMON)
	$(stamp)

$(SLICE_DIR)/cts.odb: $(SLICE_DIR)/cts.sum
	$(SLICE_ENV) $(REPAIR_ENV) $(PLACE_ROUTE) flow/cts.tcl > $(SLICE_DIR)/cts.log 2>&1 \
	    || (tail -20 $(SLICE_DIR)/cts.log; exit 1)
	cat $(SLICE_DIR)/reports/cts_clocks.csv

$(SLICE_DIR)/route.sum: $(SLICE_DIR)/cts.odb flow/route.tcl $(call stage_hooks,route) $(FLOW_COMMON)
	$(stamp)

$(SLICE_DIR)/route.odb: $(SLICE_DIR)/route.sum
	$(SLICE_ENV) $(REPAIR_ENV) $(PLACE_ROUTE) flow/route.tcl > $(SLICE_DIR)/route.log 2>&1 \
	    || (tail -20 $(SLICE_DIR)/route.log; exit 1)
	cat $(SLICE_DIR)/reports/groute_clocks.csv

$(SLICE_DIR)/final.sum: $(SLICE_DIR)/route.odb flow/finish.tcl $(call stage_hooks,finish) $(FLOW_COMMON)
	$(stamp)

SLICE_FINAL = $(addprefix $(SLICE_DIR)/final,.odb .def .v .sdc _slow.spef _typical.spef _fast.spef)
$(SLICE_FINAL) &: $(SLICE_DIR)/final.sum
	$(SLICE_ENV) $(REPAIR_ENV) $(PLACE_ROUTE) flow/finish.tcl > $(SLICE_DIR)/finish.log 2>&1 \
	    || (tail -20 $(SLICE_DIR)/finish.log; exit 1)
	cat $(SLICE_DIR)/reports/final_clocks.csv

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.def flow/gds.py
	$(call stream,$(SLICE_DIR),$(SLICE),,)

$(SLICE_DIR)/final.png: $(SLICE_DIR)/final.def flow/image.tcl
	$(IMAGE_ENV) IMAGE_WIDTH=1600 DEF=$(abspath $<) IMAGE=$(abspath $@) \
	    openroad -exit flow/image.tcl > $(SLICE_DIR)/image_final.log 2>&1

cts-slice:   $(SLICE_DIR)/cts.odb
route-slice: $(SLICE_DIR)/route.odb
final-slice: $(SLICE_DIR)/final.gds $(SLICE_DIR)/final.png

# The views come from the routed slice and its extracted parasitics.
$(SLICE_DIR)/abstract.sum: $(SLICE_DIR)/final.odb flow/views.tcl $(FLOW_COMMON)
	$(stamp)

$(SLICE_DIR)/views.sum: $(SLICE_DIR)/final.odb $(addprefix $(SLICE_DIR)/final_,$(addsuffix .spef,$(VIEW_CORNERS))) \
                        flow/views.tcl $(foreach mode,$(VIEW_MODES),constraints/$(SLICE).$(mode).sdc) $(FLOW_COMMON)
	$(stamp)

$(SLICE_LEF): $(SLICE_DIR)/abstract.sum
	$(call view_session,$(SLICE_DIR),$(SLICE_ENV) VIEW=abstract,abstract)

$(SLICE_DIR)/views/$(SLICE)_%.lib: $(SLICE_DIR)/views.sum
	$(call view_session,$(SLICE_DIR),$(SLICE_ENV) $(call timing_env,$(SLICE),$*),$*)

$(SLICE_DIR)/views/$(SLICE)_%.sdc: $(SLICE_DIR)/views.sum
	$(call view_session,$(SLICE_DIR),$(SLICE_ENV) $(call constraints_env,$(SLICE),$*),$*)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The slice is a black box to synthesis, timed by its slow view.
synth-top:     $(TOP_NETLIST)
floorplan-top: $(TOP_DIR)/floorplan.odb
place-top:     $(TOP_DIR)/place.odb $(TOP_DIR)/place.png

$(TOP_DIR)/synth.sum: $(TOP_RTL) $(TOP_SDC) $(SLICE_LIB) tools/synth.tcl $(KIT) FORCE
	$(stamp)

$(TOP_NETLIST): $(TOP_DIR)/synth.sum
	mkdir -p $(@D)
	$(SYNTHESIZE) top=$(TOP) kit=$(KIT) sdc=$(TOP_SDC) out=$(@D) blackbox=$(SLICE) block_lib=$(SLICE_LIB) \
	    $(TOP_RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cat $(@D)/results.txt

$(TOP_DIR)/floorplan.sum: $(TOP_NETLIST) $(SLICE_LEF) $(SLICE_LIB) flow/floorplan_top.tcl flow/pdn_top.tcl \
                          $(call stage_hooks,floorplan) $(FLOORPLAN_COMMON) $(FLOW_COMMON)
	$(stamp)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.sum
	$(TOP_ENV) NETLIST=$(abspath $(TOP_NETLIST)) $(PLACE_ROUTE) flow/floorplan_top.tcl \
	    > $(TOP_DIR)/floorplan.log 2>&1 || (tail -20 $(TOP_DIR)/floorplan.log; exit 1)

$(TOP_DIR)/place.sum: $(TOP_DIR)/floorplan.odb flow/place.tcl flow/scan_stitch.tcl $(SLICE_SCAN) \
                      $(call stage_hooks,place) $(FLOW_COMMON)
	$(stamp)

$(TOP_DIR)/place.odb $(TOP_DIR)/place.def &: $(TOP_DIR)/place.sum
	$(TOP_ENV) $(PLACE_ROUTE) flow/place.tcl > $(TOP_DIR)/place.log 2>&1 \
	    || (tail -20 $(TOP_DIR)/place.log; exit 1)
	cat $(TOP_DIR)/reports/place_clocks.csv

$(TOP_DIR)/place.png: $(TOP_DIR)/place.def flow/image.tcl
	$(IMAGE_ENV) IMAGE_WIDTH=3000 BLOCK_LEF=$(abspath $(SLICE_LEF)) DEF=$(abspath $<) IMAGE=$(abspath $@) \
	    openroad -exit flow/image.tcl > $(TOP_DIR)/image.log 2>&1

$(TOP_DIR)/cts.sum: $(TOP_DIR)/place.odb flow/cts.tcl $(call stage_hooks,cts) $(FLOW_COMMON)
	$(stamp)

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.sum
	$(TOP_ENV) $(REPAIR_ENV) $(PLACE_ROUTE) flow/cts.tcl > $(TOP_DIR)/cts.log 2>&1 \
	    || (tail -20 $(TOP_DIR)/cts.log; exit 1)
	cat $(TOP_DIR)/reports/cts_clocks.csv

$(TOP_DIR)/route.sum: $(TOP_DIR)/cts.odb flow/route.tcl $(call stage_hooks,route) $(FLOW_COMMON)
	$(stamp)

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.sum
	$(TOP_ENV) $(REPAIR_ENV) $(PLACE_ROUTE) flow/route.tcl > $(TOP_DIR)/route.log 2>&1 \
	    || (tail -20 $(TOP_DIR)/route.log; exit 1)
	cat $(TOP_DIR)/reports/groute_clocks.csv

# Metal and timing repairs on the routed top
$(TOP_DIR)/eco.sum: $(TOP_DIR)/route.odb flow/eco_top.tcl $(call stage_hooks,eco) $(FLOW_COMMON)
	$(stamp)

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.sum
	$(TOP_ENV) $(REPAIR_ENV) $(PLACE_ROUTE) flow/eco_top.tcl > $(TOP_DIR)/eco.log 2>&1 \
	    || (tail -20 $(TOP_DIR)/eco.log; exit 1)
	grep '^eco:' $(TOP_DIR)/eco.log

$(TOP_DIR)/final.sum: $(TOP_DIR)/eco.odb flow/finish.tcl $(call stage_hooks,finish) $(FLOW_COMMON)
	$(stamp)

TOP_FINAL = $(addprefix $(TOP_DIR)/final,.odb .def .v .sdc _slow.spef _typical.spef _fast.spef)
$(TOP_FINAL) &: $(TOP_DIR)/final.sum
	$(TOP_ENV) $(REPAIR_ENV) FINISH_FROM=eco $(PLACE_ROUTE) flow/finish.tcl > $(TOP_DIR)/finish.log 2>&1 \
	    || (tail -20 $(TOP_DIR)/finish.log; exit 1)
	cat $(TOP_DIR)/reports/final_clocks.csv

# The slice's own GDS goes into the top's.
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(SLICE_DIR)/final.gds $(SLICE_LEF) flow/gds.py
	$(call stream,$(TOP_DIR),$(TOP),$(abspath $(SLICE_LEF)),$(abspath $(SLICE_DIR)/final.gds))

$(TOP_DIR)/final.png: $(TOP_DIR)/final.def flow/image.tcl
	$(IMAGE_ENV) IMAGE_WIDTH=3000 BLOCK_LEF=$(abspath $(SLICE_LEF)) DEF=$(abspath $<) IMAGE=$(abspath $@) \
	    openroad -exit flow/image.tcl > $(TOP_DIR)/image_final.log 2>&1

cts-top:   $(TOP_DIR)/cts.odb
route-top: $(TOP_DIR)/route.odb
eco-top:   $(TOP_DIR)/eco.odb
final-top: $(TOP_DIR)/final.gds $(TOP_DIR)/final.png

# The slices are macros here, each timing view read with the slice's view of
# the same corner and mode.
$(TOP_DIR)/abstract.sum: $(TOP_DIR)/final.odb flow/views.tcl $(FLOW_COMMON)
	$(stamp)

$(TOP_DIR)/views.sum: $(TOP_DIR)/final.odb $(addprefix $(TOP_DIR)/final_,$(addsuffix .spef,$(VIEW_CORNERS))) \
                      flow/views.tcl $(foreach mode,$(VIEW_MODES),constraints/$(TOP).$(mode).sdc) $(FLOW_COMMON)
	$(stamp)

views-top: $(TOP_LEF) $(TOP_LIBS) $(TOP_SDCS)

$(TOP_LEF): $(TOP_DIR)/abstract.sum
	$(call view_session,$(TOP_DIR),$(TOP_ENV) VIEW=abstract,abstract)

$(TOP_DIR)/views/$(TOP)_%.lib: $(TOP_DIR)/views.sum $(SLICE_DIR)/views/$(SLICE)_%.lib
	$(call view_session,$(TOP_DIR),$(TOP_ENV) BLOCK_LIB=$(abspath $(filter %.lib,$^)) $(call timing_env,$(TOP),$*),$*)

$(TOP_DIR)/views/$(TOP)_func.sdc:  $(SLICE_DIR)/views/$(SLICE)_slow.lib
$(TOP_DIR)/views/$(TOP)_shift.sdc: $(SLICE_DIR)/views/$(SLICE)_slow_shift.lib
$(TOP_DIR)/views/$(TOP)_%.sdc: $(TOP_DIR)/views.sum
	$(call view_session,$(TOP_DIR),$(TOP_ENV) BLOCK_LIB=$(abspath $(filter %.lib,$^)) $(call constraints_env,$(TOP),$*),$*)

# ----------------------------------------------------------------------------
# Hand-off to the early checks, and CI
# ----------------------------------------------------------------------------

flow-defs:   $(SLICE_DIR)/place.def $(TOP_DIR)/place.def
flow-images: $(SLICE_DIR)/place.png $(TOP_DIR)/place.png $(SLICE_DIR)/final.png $(TOP_DIR)/final.png

# Runs both levels at full size to GDS; the first stage that fails stops it.
flow-ci: flow-defs flow-images final-slice views-slice final-top

# ----------------------------------------------------------------------------
# Hand-off package
# ----------------------------------------------------------------------------

HANDOFF_DIR = $(BUILD)/handoff

# $(call handoff_level,LEVEL_DIR,LEVEL): the level's files under their
# hand-off names
define handoff_level
	mkdir -p $(HANDOFF_DIR)/$(2)
	cp $(1)/final.gds $(HANDOFF_DIR)/$(2)/$(2).gds
	cp $(1)/views/$(2).lef $(HANDOFF_DIR)/$(2)/$(2).lef
	cp $(1)/final.v $(HANDOFF_DIR)/$(2)/$(2).v
	cp $(call view_libs,$(1),$(2)) $(call view_sdcs,$(1),$(2)) $(HANDOFF_DIR)/$(2)/
	$(foreach corner,$(VIEW_CORNERS),cp $(1)/final_$(corner).spef $(HANDOFF_DIR)/$(2)/$(2)_$(corner).spef;)
endef

.PHONY: handoff
handoff: views $(SLICE_DIR)/final.gds $(TOP_DIR)/final.gds
	rm -rf $(HANDOFF_DIR)
	$(call handoff_level,$(SLICE_DIR),$(SLICE))
	$(call handoff_level,$(TOP_DIR),$(TOP))
	cd $(HANDOFF_DIR) && find . -type f ! -name manifest.sha256 | sort | sed 's|^\./||' | xargs sha256sum > manifest.sha256
	@echo "$(HANDOFF_DIR): $$(wc -l < $(HANDOFF_DIR)/manifest.sha256) files in manifest.sha256"

.PHONY: FORCE
FORCE:
