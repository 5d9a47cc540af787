# kva_slice stages

SLICE := build/kva_slice
SLICE_RTL ?= $(shell tclsh flow/common/rtl_files.tcl kva_slice)
SLICE_SDC := constraints/kva_slice.func.sdc constraints/kva_slice.shift.sdc
SLICE_TCL := $(addprefix flow/kva_slice/,setup.tcl floorplan.tcl pdn.tcl place.tcl)
SLICE_TOML := signoff/kva_slice.toml

.PHONY: synth-slice counts-slice floorplan-slice place-slice check-slice early-slice picture-slice equiv-slice

synth-slice:
	$(call stage,$(SLICE)/synth.sha256,$(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) flow/common/kit.tcl,$(SYNTH_VERSION) $(SLICE_RTL),$(SLICE)/synth.v,\
	  printf '%s\n' $(SLICE_RTL) > $(SLICE)/sources.f && \
	  $(synth_run) kva_slice $(SLICE)/sources.f constraints/kva_slice.func.sdc $(SLICE) > $(SLICE)/synth.log 2>&1)

floorplan-slice: synth-slice
	$(call stage,$(SLICE)/floorplan.sha256,$(SLICE)/synth.sha256 $(SLICE_SDC) $(SLICE_TCL) $(COMMON_TCL),$(PNR_VERSION) $(THREADS),$(SLICE)/floorplan.odb $(SLICE)/floorplan.def,\
	  BUILD_DIR=$(CURDIR)/$(SLICE) $(pnr_run) flow/kva_slice/floorplan.tcl > $(SLICE)/floorplan.log 2>&1)

place-slice: floorplan-slice
	$(call stage,$(SLICE)/placed.sha256,$(SLICE)/floorplan.sha256 $(SLICE_SDC) $(SLICE_TCL) $(COMMON_TCL),$(PNR_VERSION) $(THREADS),$(SLICE)/placed.odb $(SLICE)/placed.def,\
	  BUILD_DIR=$(CURDIR)/$(SLICE) $(pnr_run) flow/kva_slice/place.tcl > $(SLICE)/place.log 2>&1)

# Floorplan and scan targets on the placed slice
check-slice: place-slice
	CHECK_DB=$(SLICE)/placed.odb $(pnr_run) flow/kva_slice/check.tcl

# Constraints and taps before routing
early-slice: place-slice
	$(SIGNOFF) run $(SLICE_TOML) --early $(SLICE)/placed.def

# Placed netlist against the RTL
equiv-slice: place-slice
	$(equiv_run) $(SLICE) kva_slice $(SLICE)/placed.odb "clk_eng clk_mc"

# Picture of the placed slice, small enough for a run record
picture-slice: place-slice
	PICTURE_DEF=$(SLICE)/placed.def PICTURE_PNG=$(SLICE)/placed_full.png $(PICTURE) flow/common/picture.tcl
	python3 flow/common/shrink_png.py $(SLICE)/placed_full.png $(SLICE)/placed.png

# Cells by module, from a build that keeps the modules apart
counts-slice:
	$(call stage,$(SLICE)/modules.sha256,$(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) flow/common/kit.tcl,$(SYNTH_VERSION) $(SLICE_RTL),$(SLICE)/synth_modules.txt,\
	  printf '%s\n' $(SLICE_RTL) > $(SLICE)/sources.f && \
	  $(synth_run) kva_slice $(SLICE)/sources.f constraints/kva_slice.func.sdc $(SLICE) by_module > $(SLICE)/modules.log 2>&1)
