# Hand-off views of both levels, each from its level's final database

# Final database of each level, with the stamp and target that make it, its GDS and the sign-off
# configuration that extracts it. An ECO stage after the final stage sets these in its level's
# fragment, which make reads first.
SLICE_FINAL_DB ?= $(SLICE)/final.odb
SLICE_FINAL_STAMP ?= $(SLICE)/final.sha256
SLICE_FINAL_TARGET ?= final-slice
SLICE_FINAL_GDS ?= $(SLICE)/final.gds
SLICE_GDS_STAMP ?= $(SLICE)/gds.sha256
SLICE_GDS_TARGET ?= gds-slice
SLICE_FINAL_TOML ?= $(SLICE_TOML)
TOP_FINAL_DB ?= $(TOP)/final.odb
TOP_FINAL_STAMP ?= $(TOP)/final.sha256
TOP_FINAL_TARGET ?= routed-top
TOP_FINAL_GDS ?= $(TOP)/final.gds
TOP_GDS_STAMP ?= $(TOP)/gds.sha256
TOP_GDS_TARGET ?= gds-top
TOP_FINAL_TOML ?= $(TOP_TOML)

VIEWS := build/views
VIEWS_WORK := build/views_work
VIEWS_SIGNOFF := build/views_signoff
VIEW_CORNERS := SS TT FF
SIGNOFF_VERSION := $(shell $(SIGNOFF) --version 2>/dev/null)

# Files of a level's view set
# GDS, abstract, Liberty by corner in both modes, netlists, SPEF by corner and SDC by mode
view_files = $(strip $(VIEWS)/$(1)/$(1).gds $(VIEWS)/$(1)/$(1).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib $(VIEWS)/$(1)/$(1)_shift_$(corner).lib) \
  $(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1).pg.v $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).spef) \
  $(VIEWS)/$(1)/$(1).func.sdc $(VIEWS)/$(1)/$(1).shift.sdc)

VIEWS_SLICE := $(VIEWS)/kva_slice
VIEWS_TOP := $(VIEWS)/kva_top
VIEWS_SLICE_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_SLICE)/kva_slice_$(corner).lib $(VIEWS_SLICE)/kva_slice_shift_$(corner).lib)
VIEWS_TOP_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_TOP)/kva_top_$(corner).lib $(VIEWS_TOP)/kva_top_shift_$(corner).lib)

.PHONY: views-slice-set views-top-set views-gds-slice views-abstract-slice views-netlist-slice \
  views-spef-slice views-gds-top views-netlist-top views-spef-top views-timing-top

views-slice-set: views-gds-slice views-abstract-slice views-netlist-slice views-spef-slice
views-top-set: views-gds-top views-netlist-top views-spef-top views-timing-top

# Slice GDS, merged with the memories' layouts by the flow
views-gds-slice: $(SLICE_GDS_TARGET)
	$(call stage,$(VIEWS_SLICE)/views_gds.sha256,$(SLICE_GDS_STAMP),,$(VIEWS_SLICE)/kva_slice.gds,\
	  cp $(SLICE_FINAL_GDS) $(VIEWS_SLICE)/kva_slice.gds)

# Slice abstract and timing views, as the top's flow and its sign-off read them
views-abstract-slice: views-slice
	$(call stage,$(VIEWS_SLICE)/views_abstract.sha256,$(SLICE_VIEWS)/views.sha256 $(SLICE_VIEWS)/shift_views.sha256,,$(VIEWS_SLICE)/kva_slice.lef $(VIEWS_SLICE_LIBS),\
	  cp $(SLICE_VIEWS)/kva_slice.lef $(VIEWS_SLICE_LIBS:$(VIEWS_SLICE)/%=$(SLICE_VIEWS)/%) $(VIEWS_SLICE)/)

# Netlists and constraints of a level, one session for each mode
# Arguments: level, database, slice views of the functional mode and of shift mode, and whether
# to write the level's abstract
define final_views
VIEWS_LEVEL=$(1) VIEWS_MODE=func VIEWS_DB=$(2) VIEWS_DIR=$(VIEWS)/$(1) VIEWS_SPEF=$(VIEWS)/$(1)/$(1)_SS.spef $(if $(3),VIEWS_BLOCK_LIBS="$(3)") \
	  $(if $(5),VIEWS_LEF_MERGED=$(VIEWS_WORK)/$(1)/$(1)_merged.lef VIEWS_LEF_SHAPES=$(VIEWS_WORK)/$(1)/$(1)_shapes.lef) \
	  $(pnr_check) flow/common/final_views.tcl > $(VIEWS_WORK)/$(1)/final_func.log 2>&1 && \
	VIEWS_LEVEL=$(1) VIEWS_MODE=shift VIEWS_DB=$(2) VIEWS_DIR=$(VIEWS)/$(1) VIEWS_SPEF=$(VIEWS)/$(1)/$(1)_SS.spef $(if $(4),VIEWS_BLOCK_LIBS="$(4)") \
	  $(pnr_check) flow/common/final_views.tcl > $(VIEWS_WORK)/$(1)/final_shift.log 2>&1 \
	$(if $(5),&& $(PYTHON_EXE) flow/kva_top/open_slice_pins.py $(VIEWS_WORK)/$(1)/$(1)_merged.lef $(VIEWS_WORK)/$(1)/$(1)_shapes.lef \
	  $(VIEWS)/$(1)/$(1).lef > $(VIEWS_WORK)/$(1)/open_pins.log)
endef

views-netlist-slice: views-spef-slice
	@mkdir -p $(VIEWS_WORK)/kva_slice
	$(call stage,$(VIEWS_SLICE)/views_netlist.sha256,$(SLICE_FINAL_STAMP) $(VIEWS_SLICE)/views_spef.sha256 $(SLICE_SDC) flow/common/final_views.tcl flow/common/kit.tcl,$(PNR_VERSION),$(VIEWS_SLICE)/kva_slice.v $(VIEWS_SLICE)/kva_slice.pg.v $(VIEWS_SLICE)/kva_slice.func.sdc $(VIEWS_SLICE)/kva_slice.shift.sdc,\
	  $(call final_views,kva_slice,$(SLICE_FINAL_DB)))

# Parasitics from the sign-off's own extraction of the final layout, one SPEF for each corner
# The run also times each mode and corner to see that every loaded net is annotated.
# Arguments: level, sign-off configuration
define signoff_spef
$(SIGNOFF) run $(2) -j $(CHECK_THREADS) --only parasitics --out $(VIEWS_SIGNOFF)/$(1) > $(VIEWS_WORK)/$(1)/parasitics.log 2>&1 && \
	for corner in $(VIEW_CORNERS); do cp $(VIEWS_SIGNOFF)/$(1)/parasitics/$$corner.spef $(VIEWS)/$(1)/$(1)_$$corner.spef || exit 1; done
endef

views-spef-slice: $(SLICE_FINAL_TARGET)
	@mkdir -p $(VIEWS_WORK)/kva_slice $(VIEWS_SLICE)
	$(call stage,$(VIEWS_SLICE)/views_spef.sha256,$(SLICE_FINAL_STAMP) $(SLICE_FINAL_TOML) $(SLICE_SDC),$(SIGNOFF_VERSION),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_SLICE)/kva_slice_$(corner).spef),\
	  $(call signoff_spef,kva_slice,$(SLICE_FINAL_TOML)))

# Top GDS, merged with the slices' GDS and the FIFO macros' layouts by the flow
views-gds-top: $(SLICE_GDS_TARGET) $(TOP_FINAL_TARGET)
	$(MAKE) $(TOP_GDS_TARGET)
	$(call stage,$(VIEWS_TOP)/views_gds.sha256,$(TOP_GDS_STAMP),,$(VIEWS_TOP)/kva_top.gds,\
	  cp $(TOP_FINAL_GDS) $(VIEWS_TOP)/kva_top.gds)

# Top netlists, constraints and its abstract for the chip
# The abstract's pins are opened by the same copy that opens the slice abstract for the top's
# router, since the chip routes to them as the top does to the slices' pins.
VIEWS_SLICE_FUNC_SS := $(SLICE_VIEWS)/kva_slice_SS.lib
VIEWS_SLICE_SHIFT_SS := $(SLICE_VIEWS)/kva_slice_shift_SS.lib

views-netlist-top: views-spef-top
	@mkdir -p $(VIEWS_WORK)/kva_top
	$(call stage,$(VIEWS_TOP)/views_netlist.sha256,$(TOP_FINAL_STAMP) $(VIEWS_TOP)/views_spef.sha256 $(SLICE_VIEWS)/views.sha256 $(SLICE_VIEWS)/shift_views.sha256 $(TOP_SDC) flow/common/final_views.tcl flow/common/kit.tcl flow/kva_top/open_slice_pins.py,$(PNR_VERSION),$(VIEWS_TOP)/kva_top.v $(VIEWS_TOP)/kva_top.pg.v $(VIEWS_TOP)/kva_top.func.sdc $(VIEWS_TOP)/kva_top.shift.sdc $(VIEWS_TOP)/kva_top.lef,\
	  $(call final_views,kva_top,$(TOP_FINAL_DB),$(VIEWS_SLICE_FUNC_SS),$(VIEWS_SLICE_SHIFT_SS),lef))

views-spef-top: $(TOP_FINAL_TARGET)
	@mkdir -p $(VIEWS_WORK)/kva_top $(VIEWS_TOP)
	$(call stage,$(VIEWS_TOP)/views_spef.sha256,$(TOP_FINAL_STAMP) $(SLICE_VIEWS)/views.sha256 $(SLICE_VIEWS)/shift_views.sha256 $(TOP_FINAL_TOML) $(TOP_SDC),$(SIGNOFF_VERSION),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_TOP)/kva_top_$(corner).spef),\
	  $(call signoff_spef,kva_top,$(TOP_FINAL_TOML)))

# Top Liberty, one session for each corner and mode, on the sign-off's parasitics
define top_timing_views
for mode in func shift; do for corner in $(VIEW_CORNERS); do \
	  block=$(SLICE_VIEWS)/kva_slice_$$corner.lib; [ $$mode = func ] || block=$(SLICE_VIEWS)/kva_slice_$${mode}_$$corner.lib; \
	  VIEWS_LEVEL=kva_top VIEWS_MODE=$$mode CORNER=$$corner VIEWS_DB=$(TOP_FINAL_DB) VIEWS_BLOCK_LIBS=$$block \
	  VIEWS_SPEF=$(VIEWS_TOP)/kva_top_$$corner.spef VIEWS_DIR=$(VIEWS_TOP) VIEWS_WORK=$(VIEWS_WORK)/kva_top \
	  $(pnr_check) flow/common/timing_view.tcl > $(VIEWS_WORK)/kva_top/timing_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
endef

views-timing-top: views-spef-top
	$(call stage,$(VIEWS_TOP)/views_timing.sha256,$(TOP_FINAL_STAMP) $(VIEWS_TOP)/views_spef.sha256 $(SLICE_VIEWS)/views.sha256 $(SLICE_VIEWS)/shift_views.sha256 $(TOP_SDC) flow/common/timing_view.tcl flow/common/kit.tcl,$(PNR_VERSION),$(VIEWS_TOP_LIBS),\
	  $(top_timing_views))
