# kva_top stages, with the slices as their abstract and timing views

TOP := build/kva_top
TOP_RTL ?= $(shell tclsh flow/common/rtl_files.tcl kva_top)
TOP_SDC := constraints/kva_top.func.sdc constraints/kva_top.shift.sdc
TOP_TCL := $(addprefix flow/kva_top/,setup.tcl floorplan.tcl pdn.tcl bumps.tcl place.tcl)
TOP_TOML := signoff/kva_top.toml

SLICE_VIEWS := build/kva_slice/views
SLICE_VIEW_FILES := $(SLICE_VIEWS)/kva_slice.lef $(foreach corner,SS TT FF,$(SLICE_VIEWS)/kva_slice_$(corner).lib)
TOP_ENV := BUILD_DIR=$(CURDIR)/$(TOP) SLICE_VIEWS=$(CURDIR)/$(SLICE_VIEWS) PLACE_HOOK=$(CURDIR)/$(TOP_PLACE_HOOK)

.PHONY: views-slice synth-top floorplan-top place-top check-top early-top picture-top equiv-top

# Slice views from the routed slice, one session for each corner
views-slice: final-slice
	$(call stage,$(SLICE_VIEWS)/views.sha256,build/kva_slice/final.sha256 constraints/kva_slice.func.sdc flow/kva_slice/abstract.tcl $(COMMON_TCL),$(PNR_VERSION) $(THREADS),$(SLICE_VIEW_FILES),\
	  for corner in SS TT FF; do \
	    SLICE_DB=$(CURDIR)/build/kva_slice/final.odb SLICE_SDC=$(CURDIR)/constraints/kva_slice.func.sdc \
	    VIEWS_DIR=$(CURDIR)/$(SLICE_VIEWS) CORNER=$$corner \
	    $(pnr_run) flow/kva_slice/abstract.tcl > $(SLICE_VIEWS)/abstract_$$corner.log 2>&1 || exit 1; \
	  done)

# The slice comes in as its timing view, which takes the place of its RTL. A synthesis script that
# does not read the views would build the slices flat into the top, so that stops the stage.
synth-top: views-slice
	@grep -q SYNTH_BLOCK_LIBS $(SYNTH_SCRIPT) || { echo "synth-top: $(SYNTH_SCRIPT) does not read SYNTH_BLOCK_LIBS and SYNTH_BLOCK_LEFS"; exit 1; }
	$(call stage,$(TOP)/synth.sha256,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) flow/common/kit.tcl $(SLICE_VIEWS)/views.sha256,$(SYNTH_VERSION) $(TOP_RTL),$(TOP)/synth.v,\
	  printf '%s\n' $(TOP_RTL) > $(TOP)/sources.f && \
	  SYNTH_BLOCK_LIBS=$(CURDIR)/$(SLICE_VIEWS)/kva_slice_SS.lib SYNTH_BLOCK_LEFS=$(CURDIR)/$(SLICE_VIEWS)/kva_slice.lef \
	  $(synth_run) kva_top $(TOP)/sources.f constraints/kva_top.func.sdc $(TOP) > $(TOP)/synth.log 2>&1)

floorplan-top: synth-top
	$(call stage,$(TOP)/floorplan.sha256,$(TOP)/synth.sha256 $(SLICE_VIEWS)/views.sha256 $(TOP_SDC) $(TOP_TCL) $(COMMON_TCL),$(PNR_VERSION) $(THREADS),$(TOP)/floorplan.odb $(TOP)/floorplan.def $(TOP)/power_sources.toml,\
	  $(TOP_ENV) $(pnr_run) flow/kva_top/floorplan.tcl > $(TOP)/floorplan.log 2>&1)

place-top: floorplan-top
	$(call stage,$(TOP)/placed.sha256,$(TOP)/floorplan.sha256 $(TOP_SDC) $(TOP_TCL) $(TOP_PLACE_HOOK) $(COMMON_TCL),$(PNR_VERSION) $(THREADS),$(TOP)/placed.odb $(TOP)/placed.def,\
	  $(TOP_ENV) $(pnr_run) flow/kva_top/place.tcl > $(TOP)/place.log 2>&1)

# Floorplan and scan targets on the placed top
check-top: place-top
	CHECK_DB=$(TOP)/placed.odb SLICE_LEF=$(SLICE_VIEWS)/kva_slice.lef $(pnr_run) flow/kva_top/check.tcl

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
