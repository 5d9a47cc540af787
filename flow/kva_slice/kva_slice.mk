# kva_slice stages

SLICE := build/kva_slice
SLICE_RTL ?= $(shell tclsh flow/common/rtl_files.tcl kva_slice)
SLICE_SDC := constraints/kva_slice.func.sdc constraints/kva_slice.shift.sdc
SLICE_TCL := $(addprefix flow/kva_slice/,setup.tcl floorplan.tcl pdn.tcl place.tcl)
SLICE_SCAN := $(wildcard flow/common/scan_stitch.tcl)
SLICE_TOML := signoff/kva_slice.toml

.PHONY: synth-slice counts-slice lefs-slice floorplan-slice place-slice check-slice early-slice picture-slice equiv-slice \
  cts-slice route-slice eco-slice final-slice gds-slice check-routed-slice equiv-routed-slice

synth-slice:
	$(call stage,$(SLICE)/synth.sha256,$(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) flow/common/kit.tcl,$(SYNTH_VERSION) $(SLICE_RTL),$(SLICE)/synth.v,\
	  printf '%s\n' $(SLICE_RTL) > $(SLICE)/sources.f && \
	  $(synth_run) kva_slice $(SLICE)/sources.f constraints/kva_slice.func.sdc $(SLICE) > $(SLICE)/synth.log 2>&1)

# Memory LEFs for the layout
# The kit's abstracts start the M4 supply bars 24 nm from the signal pins, under the 40 nm
# spacing of M4, so every stage of the slice reads copies with the bars' ends drawn back.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
SLICE_KIT_MACRO_LEFS := $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram7_128x64.lef
SLICE_LEF_DIR := $(SLICE)/lef
SLICE_MACRO_LEFS := $(SLICE_LEF_DIR)/fakeram_256x128.lef $(SLICE_LEF_DIR)/fakeram7_128x64.lef

lefs-slice:
	$(call stage,$(SLICE)/lefs.sha256,flow/common/trim_macro_lef.py $(SLICE_KIT_MACRO_LEFS),,$(SLICE_MACRO_LEFS),\
	  $(PYTHON_EXE) flow/common/trim_macro_lef.py 0.040 $(SLICE_LEF_DIR) $(SLICE_KIT_MACRO_LEFS) > $(SLICE)/lefs.log 2>&1)

floorplan-slice place-slice cts-slice route-slice eco-slice final-slice check-slice picture-slice views-slice: \
  export MACRO_LEF_DIR := $(CURDIR)/$(SLICE_LEF_DIR)

floorplan-slice: synth-slice lefs-slice
	$(call stage,$(SLICE)/floorplan.sha256,$(SLICE)/synth.sha256 $(SLICE)/lefs.sha256 $(SLICE_SDC) $(SLICE_TCL) $(COMMON_TCL),$(PNR_VERSION) $(THREADS),$(SLICE)/floorplan.odb $(SLICE)/floorplan.def,\
	  BUILD_DIR=$(CURDIR)/$(SLICE) $(pnr_run) flow/kva_slice/floorplan.tcl > $(SLICE)/floorplan.log 2>&1)

place-slice: floorplan-slice
	$(call stage,$(SLICE)/placed.sha256,$(SLICE)/floorplan.sha256 $(SLICE_SDC) $(SLICE_TCL) $(SLICE_SCAN) $(COMMON_TCL),$(PNR_VERSION) $(THREADS),$(SLICE)/placed.odb $(SLICE)/placed.def,\
	  BUILD_DIR=$(CURDIR)/$(SLICE) $(pnr_run) flow/kva_slice/place.tcl > $(SLICE)/place.log 2>&1)

cts-slice: place-slice
	$(call stage,$(SLICE)/cts.sha256,$(SLICE)/placed.sha256 $(SLICE_SDC) $(SLICE_TCL) flow/kva_slice/cts.tcl flow/kva_slice/shift_hold.tcl $(COMMON_TCL),$(PNR_VERSION) $(THREADS),$(SLICE)/cts.odb $(SLICE)/cts.def,\
	  BUILD_DIR=$(CURDIR)/$(SLICE) $(pnr_run) flow/kva_slice/cts.tcl > $(SLICE)/cts.log 2>&1 && \
	  BUILD_DIR=$(CURDIR)/$(SLICE) $(pnr_run) flow/kva_slice/shift_hold.tcl > $(SLICE)/shift_hold.log 2>&1)

route-slice: cts-slice
	$(call stage,$(SLICE)/routed.sha256,$(SLICE)/cts.sha256 $(SLICE_SDC) $(SLICE_TCL) flow/kva_slice/route.tcl $(COMMON_TCL),$(PNR_VERSION) $(THREADS),$(SLICE)/routed.odb $(SLICE)/routed.def,\
	  BUILD_DIR=$(CURDIR)/$(SLICE) $(pnr_run) flow/kva_slice/route.tcl > $(SLICE)/route.log 2>&1)

# Slew, hold and setup misses on extracted wires, in functional and then in shift mode; a
# database without misses passes unchanged
eco-slice: route-slice
	$(call stage,$(SLICE)/eco.sha256,$(SLICE)/routed.sha256 $(SLICE_SDC) $(SLICE_TCL) flow/kva_slice/eco.tcl $(COMMON_TCL),$(PNR_VERSION) $(THREADS),$(SLICE)/eco.odb $(SLICE)/eco.def,\
	  BUILD_DIR=$(CURDIR)/$(SLICE) ECO_MODE=func $(pnr_run) flow/kva_slice/eco.tcl > $(SLICE)/eco.log 2>&1 && \
	  BUILD_DIR=$(CURDIR)/$(SLICE) ECO_MODE=shift $(pnr_run) flow/kva_slice/eco.tcl >> $(SLICE)/eco.log 2>&1)

final-slice: eco-slice
	$(call stage,$(SLICE)/final.sha256,$(SLICE)/eco.sha256 $(SLICE_SDC) $(SLICE_TCL) flow/kva_slice/final.tcl $(COMMON_TCL),$(PNR_VERSION) $(THREADS),$(SLICE)/final.odb $(SLICE)/final.def $(SLICE)/final.v,\
	  BUILD_DIR=$(CURDIR)/$(SLICE) $(pnr_run) flow/kva_slice/final.tcl > $(SLICE)/final.log 2>&1)

# GDS of the routed slice: the kit's cells and layouts of the memories from their LEF
SLICE_CELL_LEFS := $(foreach flavour,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SLICE_CELL_GDS := $(foreach flavour,L SL R,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
SLICE_MACRO_GDS := $(SLICE)/macros/fakeram_256x128.gds $(SLICE)/macros/fakeram7_128x64.gds

gds-slice: final-slice
	$(call stage,$(SLICE)/gds.sha256,$(SLICE)/final.sha256 flow/common/stream_gds.py,$(SLICE_CELL_GDS) $(SLICE_MACRO_LEFS),$(SLICE)/final.gds $(SLICE_MACRO_GDS),\
	  $(PYTHON_EXE) flow/common/stream_gds.py macros $(SLICE)/macros $(SLICE_MACRO_LEFS) > $(SLICE)/gds.log 2>&1 && \
	  $(PYTHON_EXE) flow/common/stream_gds.py merge $(SLICE)/final.def $(SLICE)/final.gds $(SLICE_CELL_GDS) $(SLICE_MACRO_GDS) \
	    -- $(SLICE_CELL_LEFS) $(SLICE_MACRO_LEFS) >> $(SLICE)/gds.log 2>&1)

# Floorplan and scan targets on the placed slice
check-slice: place-slice
	CHECK_DB=$(SLICE)/placed.odb $(pnr_run) flow/kva_slice/check.tcl

# Constraints and taps before routing
early-slice: place-slice
	$(SIGNOFF) run $(SLICE_TOML) --early $(SLICE)/placed.def

# Placed netlist against the RTL
equiv-slice: place-slice
	$(equiv_run) $(SLICE) kva_slice $(SLICE)/placed.odb "clk_eng clk_mc"

# Sign-off's own checks of the routed layout, with the pending rows
check-routed-slice: final-slice
	$(SIGNOFF) run $(SLICE_TOML) --only $(ROUTED_CHECKS) --out $(SLICE)/signoff_routed -j $(THREADS)

# Routed netlist against the RTL
equiv-routed-slice: final-slice
	$(equiv_run) $(SLICE) kva_slice $(SLICE)/final.v "clk_eng clk_mc"

# Picture of the placed slice, small enough for a run record
picture-slice: place-slice
	PICTURE_DEF=$(SLICE)/placed.def PICTURE_PNG=$(SLICE)/placed_full.png $(PICTURE) flow/common/picture.tcl
	python3 flow/common/shrink_png.py $(SLICE)/placed_full.png $(SLICE)/placed.png

# Cells by module, from a build that keeps the modules apart
counts-slice:
	$(call stage,$(SLICE)/modules.sha256,$(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) flow/common/kit.tcl,$(SYNTH_VERSION) $(SLICE_RTL),$(SLICE)/synth_modules.txt,\
	  printf '%s\n' $(SLICE_RTL) > $(SLICE)/sources.f && \
	  $(synth_run) kva_slice $(SLICE)/sources.f constraints/kva_slice.func.sdc $(SLICE) by_module > $(SLICE)/modules.log 2>&1)
