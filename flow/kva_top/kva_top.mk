# kva_top stages, with the slices as their abstract and timing views

TOP := build/kva_top
TOP_RTL ?= $(shell tclsh flow/common/rtl_files.tcl kva_top)
TOP_SDC := constraints/kva_top.func.sdc constraints/kva_top.shift.sdc
TOP_TCL := $(addprefix flow/kva_top/,setup.tcl floorplan.tcl pdn.tcl bumps.tcl place.tcl scan_routes.tcl)
TOP_TOML := signoff/kva_top.toml

SLICE_VIEWS := build/kva_slice/views
SLICE_VIEW_FILES := $(SLICE_VIEWS)/kva_slice.lef $(foreach corner,SS TT FF,$(SLICE_VIEWS)/kva_slice_$(corner).lib)

# FIFO macro LEF for the layout
# The kit's abstract starts the M4 supply bars 24 nm from the signal pins, under the 40 nm spacing
# of M4, and draws each signal pin 24 nm long, under the 44 nm width of M4, which an output that
# no wire joins keeps in the GDS. Every stage of the top reads a copy with the pins drawn 48 nm
# into the macro and the bars' ends 40 nm beyond them, and the GDS draws the macro from it.
TOP_KIT_DIR := $(FLOW_HOME)/platforms/asap7
TOP_LEF_DIR := $(TOP)/lef
TOP_MACRO_LEFS := $(TOP_LEF_DIR)/fakeregfile_128x64.lef

.PHONY: lefs-top
lefs-top:
	$(call stage,$(TOP)/lefs.sha256,flow/common/lengthen_macro_pins.py flow/common/trim_macro_lef.py $(TOP_KIT_DIR)/lef/fakeregfile_128x64.lef,,$(TOP_MACRO_LEFS),\
	  $(PYTHON_EXE) flow/common/lengthen_macro_pins.py 0.048 $(TOP_LEF_DIR)/pins \
	    $(TOP_KIT_DIR)/lef/fakeregfile_128x64.lef > $(TOP)/lefs.log 2>&1 && \
	  $(PYTHON_EXE) flow/common/trim_macro_lef.py 0.040 $(TOP_LEF_DIR) $(TOP_LEF_DIR)/pins/fakeregfile_128x64.lef >> $(TOP)/lefs.log 2>&1)

TOP_ENV := BUILD_DIR=$(CURDIR)/$(TOP) SLICE_VIEWS=$(CURDIR)/$(SLICE_VIEWS) PLACE_HOOK=$(CURDIR)/$(TOP_PLACE_HOOK) \
  MACRO_LEF_DIR=$(CURDIR)/$(TOP_LEF_DIR)

.PHONY: views-slice synth-top floorplan-top place-top check-top early-top picture-top equiv-top

# Slice views from the routed slice, one session for each corner and mode
# Only the functional views feed the top's flow, so a change to the shift SDC leaves the top's
# stages as they are. The sign-off of the top times its shift mode on the shift views.
SLICE_SHIFT_VIEW_FILES := $(foreach corner,SS TT FF,$(SLICE_VIEWS)/kva_slice_shift_$(corner).lib)
SLICE_VIEW_INPUTS := build/kva_slice/final.sha256 flow/kva_slice/abstract.tcl $(COMMON_TCL)

# The abstract's merged obstructions cover the slice's own pins, so the one abstract that the top's
# stages, the sign-off and the hand-off read is cut back from every pin, with the slice's metal of
# other nets put back in the cuts, and its holes that no wire from the top can reach are filled.
define slice_abstract
$(PYTHON_EXE) flow/kva_top/open_slice_pins.py $(SLICE_VIEWS)/kva_slice_merged.lef $(SLICE_VIEWS)/kva_slice_shapes.lef \
	  $(SLICE_VIEWS)/kva_slice.lef > $(SLICE_VIEWS)/abstract.log 2>&1
endef

define slice_views
for corner in SS TT FF; do \
	  SLICE_DB=$(CURDIR)/build/kva_slice/final.odb SLICE_SDC=$(CURDIR)/constraints/kva_slice.$(1).sdc \
	  VIEWS_DIR=$(CURDIR)/$(SLICE_VIEWS) VIEWS_MODE=$(1) CORNER=$$corner \
	  $(pnr_run) flow/kva_slice/abstract.tcl > $(SLICE_VIEWS)/abstract_$(1)_$$corner.log 2>&1 || exit 1; \
	done
endef

views-slice: final-slice
	$(call stage,$(SLICE_VIEWS)/views.sha256,$(SLICE_VIEW_INPUTS) flow/kva_top/open_slice_pins.py constraints/kva_slice.func.sdc,$(PNR_VERSION) $(THREADS),$(SLICE_VIEW_FILES),\
	  $(call slice_views,func) && $(slice_abstract))
	$(call stage,$(SLICE_VIEWS)/shift_views.sha256,$(SLICE_VIEW_INPUTS) constraints/kva_slice.shift.sdc,$(PNR_VERSION) $(THREADS),$(SLICE_SHIFT_VIEW_FILES),\
	  $(call slice_views,shift))

# The slice comes in as its timing view, which takes the place of its RTL. A synthesis script that
# does not read the views would build the slices flat into the top, so that stops the stage.
synth-top: views-slice
	@grep -q SYNTH_BLOCK_LIBS $(SYNTH_SCRIPT) || { echo "synth-top: $(SYNTH_SCRIPT) does not read SYNTH_BLOCK_LIBS and SYNTH_BLOCK_LEFS"; exit 1; }
	$(call stage,$(TOP)/synth.sha256,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) flow/common/kit.tcl $(SLICE_VIEWS)/views.sha256,$(SYNTH_VERSION) $(TOP_RTL),$(TOP)/synth.v,\
	  printf '%s\n' $(TOP_RTL) > $(TOP)/sources.f && \
	  SYNTH_BLOCK_LIBS=$(CURDIR)/$(SLICE_VIEWS)/kva_slice_SS.lib SYNTH_BLOCK_LEFS=$(CURDIR)/$(SLICE_VIEWS)/kva_slice.lef \
	  $(synth_run) kva_top $(TOP)/sources.f constraints/kva_top.func.sdc $(TOP) > $(TOP)/synth.log 2>&1)

floorplan-top: synth-top lefs-top
	$(call stage,$(TOP)/floorplan.sha256,$(TOP)/synth.sha256 $(SLICE_VIEWS)/views.sha256 $(TOP)/lefs.sha256 $(TOP_SDC) $(TOP_TCL) $(COMMON_TCL),$(PNR_VERSION) $(THREADS),$(TOP)/floorplan.odb $(TOP)/floorplan.def $(TOP)/power_sources.toml,\
	  $(TOP_ENV) $(pnr_run) flow/kva_top/floorplan.tcl > $(TOP)/floorplan.log 2>&1)

place-top: floorplan-top
	$(call stage,$(TOP)/placed.sha256,$(TOP)/floorplan.sha256 $(TOP_SDC) $(TOP_TCL) $(TOP_PLACE_HOOK) $(COMMON_TCL),$(PNR_VERSION) $(THREADS),$(TOP)/placed.odb $(TOP)/placed.def,\
	  $(TOP_ENV) $(pnr_run) flow/kva_top/place.tcl > $(TOP)/place.log 2>&1)

# Floorplan and scan targets on the placed top
check-top: place-top
	CHECK_DB=$(TOP)/placed.odb SLICE_LEF=$(SLICE_VIEWS)/kva_slice.lef MACRO_LEF_DIR=$(CURDIR)/$(TOP_LEF_DIR) \
	  $(pnr_run) flow/kva_top/check.tcl

# Constraints and taps before routing
early-top: place-top
	$(SIGNOFF) run $(TOP_TOML) --early $(TOP)/placed.def

# Placed netlist against the RTL, with the slices as black boxes
equiv-top: place-top
	$(equiv_run) $(TOP) kva_top $(TOP)/placed.odb "clk_eng clk_cxl $(foreach slice,0 1 2 3 4 5 6 7,clk_mc$(slice)) clk_scan" $(SLICE_VIEWS)/kva_slice_SS.lib

# Picture of the placed top, small enough for a run record
picture-top: place-top
	LEF_FILES="$(SLICE_VIEWS)/kva_slice.lef" DEF_FILE=$(TOP)/placed.def IMAGE=$(TOP)/placed_full.png \
	  $(PICTURE) flow/kva_top/picture.tcl
	python3 flow/common/shrink_png.py $(TOP)/placed_full.png $(TOP)/placed.png

# Layout after placement
# A placement made with other slice views comes in as its DEF over this build's slice abstract
# (PLACED_DEF), with the scan chains that the placement stage stitched.
TOP_ROUTE_TCL := flow/kva_top/setup.tcl flow/kva_top/trunk.tcl flow/kva_top/repair_scope.tcl flow/common/extract_rc.tcl \
  $(COMMON_TCL) $(TOP_TRUNK_HOOK)
TOP_ROUTE_ENV := BUILD_DIR=$(CURDIR)/$(TOP) SLICE_VIEWS=$(CURDIR)/$(SLICE_VIEWS) TRUNK_HOOK=$(CURDIR)/$(TOP_TRUNK_HOOK) \
  MACRO_LEF_DIR=$(CURDIR)/$(TOP_LEF_DIR) EXTRACT_SLICE_LEF=$(CURDIR)/$(SLICE_VIEWS)/kva_slice.lef
PLACED_DEF ?= $(TOP)/placed.def

# The ECO stage times its repair on the sign-off's extraction of the routed layout, which matches
# the sign-off's slack better than the router's own (kva_top 23). TOP_ECO_SPEF= (empty) has it
# extract with the router instead.
TOP_ROUTED_PARASITICS := $(TOP)/signoff_parasitics
TOP_ECO_SPEF ?= $(TOP_ROUTED_PARASITICS)/parasitics/SS.spef

.PHONY: import-top cts-top route-top parasitics-routed-top eco-top parasitics-eco-top swap-top final-top gds-top \
  picture-final-top

import-top: views-slice lefs-top
	$(call stage,$(TOP)/imported.sha256,$(PLACED_DEF) $(SLICE_VIEWS)/kva_slice.lef $(TOP)/lefs.sha256 flow/kva_top/import.tcl $(TOP_PLACE_HOOK) $(TOP_ROUTE_TCL),$(PNR_VERSION) $(THREADS),$(TOP)/imported.odb,\
	  $(TOP_ROUTE_ENV) PLACE_HOOK=$(CURDIR)/$(TOP_PLACE_HOOK) PLACED_DEF=$(abspath $(PLACED_DEF)) $(pnr_run) flow/kva_top/import.tcl > $(TOP)/import.log 2>&1)

# Shift-mode hold is repaired on the trees, in a session of its own with the shift constraints.
cts-top: import-top
	$(call stage,$(TOP)/cts.sha256,$(TOP)/imported.sha256 $(TOP_SDC) flow/kva_top/cts.tcl flow/kva_top/shift_clocks.tcl flow/kva_top/shift_hold.tcl $(TOP_ROUTE_TCL),$(PNR_VERSION) $(THREADS),$(TOP)/cts.odb $(TOP)/cts.def,\
	  $(TOP_ROUTE_ENV) CTS_FROM=imported.odb $(pnr_run) flow/kva_top/cts.tcl > $(TOP)/cts.log 2>&1 && \
	  $(TOP_ROUTE_ENV) $(pnr_run) flow/kva_top/shift_hold.tcl > $(TOP)/shift_hold.log 2>&1)

route-top: cts-top
	$(call stage,$(TOP)/routed.sha256,$(TOP)/cts.sha256 $(TOP_SDC) flow/kva_top/route.tcl $(TOP_ROUTE_TCL),$(PNR_VERSION) $(THREADS),$(TOP)/routed.odb $(TOP)/routed.def,\
	  $(TOP_ROUTE_ENV) $(pnr_run) flow/kva_top/route.tcl > $(TOP)/route.log 2>&1)

# Sign-off's extraction of the routed layout, one SPEF for every corner
parasitics-routed-top: route-top
	$(call stage,$(TOP)/parasitics.sha256,$(TOP)/routed.sha256 $(TOP_TOML),$(shell $(SIGNOFF) --version 2>/dev/null),$(TOP_ROUTED_PARASITICS)/parasitics/SS.spef,\
	  $(SIGNOFF) run $(TOP_TOML) -D layout=routed --only parasitics --out $(TOP_ROUTED_PARASITICS) -j $(THREADS) \
	    > $(TOP)/parasitics.log 2>&1)

# Slew after the route and shift-mode hold, repaired with both modes timed, then shift-mode hold
# at the slices' pins in a session of its own on the slices' shift views
TOP_ECO_TCL := $(addprefix flow/kva_top/,eco.tcl eco_shift.tcl eco_route.tcl)

eco-top: route-top $(if $(filter $(TOP_ROUTED_PARASITICS)/%,$(TOP_ECO_SPEF)),parasitics-routed-top)
	$(call stage,$(TOP)/eco.sha256,$(TOP)/routed.sha256 $(TOP_SDC) $(TOP_ECO_TCL) $(TOP_ROUTE_TCL) $(TOP_ECO_SPEF),$(PNR_VERSION) $(THREADS) $(TOP_ECO_SPEF),$(TOP)/eco.odb $(TOP)/eco.def,\
	  $(TOP_ROUTE_ENV) ECO_SPEF=$(if $(TOP_ECO_SPEF),$(abspath $(TOP_ECO_SPEF))) $(pnr_run) flow/kva_top/eco.tcl > $(TOP)/eco.log 2>&1 && \
	  $(TOP_ROUTE_ENV) ECO_SPEF=$(if $(TOP_ECO_SPEF),$(abspath $(TOP_ECO_SPEF))) $(pnr_run) flow/kva_top/eco_shift.tcl > $(TOP)/eco_shift.log 2>&1)

# Sign-off's extraction of the ECO's layout, and the threshold swap on the paths that it still
# reads short at SS, which keeps every wire
TOP_ECO_PARASITICS := $(TOP)/signoff_parasitics_eco
TOP_SWAP_SPEF := $(TOP_ECO_PARASITICS)/parasitics/SS.spef

parasitics-eco-top: eco-top
	$(call stage,$(TOP)/parasitics_eco.sha256,$(TOP)/eco.sha256 $(TOP_TOML),$(shell $(SIGNOFF) --version 2>/dev/null),$(TOP_SWAP_SPEF),\
	  $(SIGNOFF) run $(TOP_TOML) -D layout=eco --only parasitics --out $(TOP_ECO_PARASITICS) -j $(THREADS) \
	    > $(TOP)/parasitics_eco.log 2>&1)

swap-top: parasitics-eco-top
	$(call stage,$(TOP)/swap.sha256,$(TOP)/eco.sha256 $(TOP)/parasitics_eco.sha256 $(TOP_SDC) flow/kva_top/swap.tcl $(TOP_ECO_TCL) $(COMMON_TCL),$(PNR_VERSION) $(THREADS),$(TOP)/swap.odb $(TOP)/swap.def,\
	  $(TOP_ROUTE_ENV) SWAP_SPEF=$(abspath $(TOP_SWAP_SPEF)) $(pnr_run) flow/kva_top/swap.tcl > $(TOP)/swap.log 2>&1)

final-top: swap-top
	$(call stage,$(TOP)/final.sha256,$(TOP)/swap.sha256 $(TOP_SDC) flow/kva_top/final.tcl $(TOP_ROUTE_TCL),$(PNR_VERSION) $(THREADS),$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v,\
	  $(TOP_ROUTE_ENV) $(pnr_run) flow/kva_top/final.tcl > $(TOP)/final.log 2>&1)

# GDS of the routed top: the kit's cells, the routed slice's GDS and layouts of the FIFO macros
TOP_CELL_LEFS := $(foreach flavour,L SL R,$(TOP_KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
TOP_CELL_GDS := $(foreach flavour,L SL R,$(TOP_KIT_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
TOP_MACRO_GDS := $(TOP)/macros/fakeregfile_128x64.gds
SLICE_GDS ?= build/kva_slice/final.gds

gds-top: final-top
	$(call stage,$(TOP)/gds.sha256,$(TOP)/final.sha256 $(TOP)/lefs.sha256 $(SLICE_GDS) flow/common/stream_gds.py,$(TOP_CELL_GDS) $(TOP_MACRO_LEFS),$(TOP)/final.gds $(TOP_MACRO_GDS),\
	  $(PYTHON_EXE) flow/common/stream_gds.py macros $(TOP)/macros $(TOP_MACRO_LEFS) > $(TOP)/gds.log 2>&1 && \
	  $(PYTHON_EXE) flow/common/stream_gds.py merge $(TOP)/final.def $(TOP)/final.gds $(TOP_CELL_GDS) $(TOP_MACRO_GDS) $(SLICE_GDS) \
	    -- $(TOP_CELL_LEFS) $(TOP_MACRO_LEFS) $(SLICE_VIEWS)/kva_slice.lef >> $(TOP)/gds.log 2>&1)

# Picture of the routed top, small enough for a run record
picture-final-top: final-top
	LEF_FILES="$(SLICE_VIEWS)/kva_slice.lef" DEF_FILE=$(TOP)/final.def IMAGE=$(TOP)/final_full.png \
	  $(PICTURE) flow/kva_top/picture.tcl
	python3 flow/common/shrink_png.py $(TOP)/final_full.png $(TOP)/final.png

# Wires across the spine by stretch, the south edge strip and the channels, and the overflow by
# place, on the repaired global route that the route stage saves before detailed routing
.PHONY: spine-tracks-top
spine-tracks-top:
	@test -f $(TOP)/global_route.odb || { echo "spine-tracks-top: $(TOP)/global_route.odb is missing, run route-top"; exit 1; }
	BUILD_DIR=$(CURDIR)/$(TOP) $(pnr_check) flow/kva_top/spine_tracks.tcl > $(TOP)/spine_tracks.log 2>&1
	@cat $(TOP)/reports/spine_tracks.txt

# Routed top for the landing checks
# The stages after placement start from a placed DEF and have no prerequisite of their own, so
# the placement and both modes' slice views are made first.
.PHONY: routed-top check-routed-top equiv-routed-top

routed-top: place-top views-slice
	$(MAKE) final-top

# Sign-off's own checks of the routed layout, with the pending rows
check-routed-top: routed-top
	$(SIGNOFF) run $(TOP_TOML) --only $(ROUTED_CHECKS_TOP) --out $(TOP)/signoff_routed -j $(THREADS)

# Routed netlist against the RTL, with the slices as black boxes
equiv-routed-top: routed-top
	$(equiv_run) $(TOP) kva_top $(TOP)/final.v "clk_eng clk_cxl $(foreach slice,0 1 2 3 4 5 6 7,clk_mc$(slice)) clk_scan" $(SLICE_VIEWS)/kva_slice_SS.lib
