# kva_top: slice views, synthesis, floorplan and placement
#
# Included by the root Makefile after tools/tools.mk, which gives SYNTH (the synthesis command
# that runs a Tcl script) and PNR (the layout command that runs a Tcl script and exits).

TOP_DIR := build/kva_top
TOP_THREADS := 4
TOP_KIT_TCL ?= flow/common/kit.tcl
TOP_RC_TCL ?= flow/common/rc.tcl
OPENROAD ?= openroad

# Slice views, from the slice's placed database
SLICE_PLACED ?= build/kva_slice/placed.odb
SLICE_SDC := constraints/kva_slice.func.sdc
SLICE_VIEWS := build/kva_slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/kva_slice.lef
SLICE_LIB ?= $(SLICE_VIEWS)/kva_slice_SS.lib

# A stage reruns when the sha256 of its inputs or settings changes, whatever the files' dates.
# The stamp is rewritten only then, so make sees a new date on it only then.
define top_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

TOP_ENV = FLOW_ROOT=$(CURDIR) OUT_DIR=$(CURDIR)/$(TOP_DIR) THREADS=$(TOP_THREADS) \
  KIT_TCL=$(CURDIR)/$(TOP_KIT_TCL) RC_TCL=$(CURDIR)/$(TOP_RC_TCL)

.PHONY: kva-top-always slice-views synth-top floorplan-top place-top picture-top
kva-top-always:

# Slice views
SLICE_VIEW_INPUTS = $(SLICE_PLACED) $(SLICE_SDC) flow/kva_slice/abstract.tcl $(TOP_KIT_TCL) $(TOP_RC_TCL)

$(SLICE_VIEWS)/views.stamp: kva-top-always $(SLICE_PLACED)
	$(call top_stamp,$(SLICE_VIEW_INPUTS),$(TOP_THREADS))

$(SLICE_VIEWS)/kva_slice_%.lib: $(SLICE_VIEWS)/views.stamp
	cd $(SLICE_VIEWS) && $(TOP_ENV) CORNER=$* VIEWS_DIR=$(CURDIR)/$(SLICE_VIEWS) \
	  SLICE_DB=$(CURDIR)/$(SLICE_PLACED) SLICE_SDC=$(CURDIR)/$(SLICE_SDC) \
	  $(PNR) $(CURDIR)/flow/kva_slice/abstract.tcl > abstract_$*.log 2>&1 || { tail -20 abstract_$*.log; exit 1; }

$(SLICE_VIEWS)/kva_slice.lef: $(SLICE_VIEWS)/kva_slice_SS.lib

slice-views: $(SLICE_VIEWS)/kva_slice_SS.lib $(SLICE_VIEWS)/kva_slice_TT.lib $(SLICE_VIEWS)/kva_slice_FF.lib

# Synthesis, with the slices as their timing view
TOP_SOURCES = $(sort $(wildcard rtl/*.sv))
TOP_SYNTH_SCRIPT ?= tools/synth.tcl
TOP_SYNTH_INPUTS = $(TOP_SOURCES) constraints/kva_top.func.sdc $(TOP_SYNTH_SCRIPT) $(TOP_KIT_TCL) $(SLICE_LIB) $(SLICE_LEF)

$(TOP_DIR)/synth.stamp: kva-top-always $(SLICE_LIB) $(SLICE_LEF)
	$(call top_stamp,$(TOP_SYNTH_INPUTS),$(TOP_THREADS))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	printf '%s\n' rtl/kva_pkg.sv $(filter-out rtl/kva_pkg.sv,$(TOP_SOURCES)) > $(TOP_DIR)/sources.f
	$(TOP_ENV) SYNTH_EXTRA_LIBS=$(CURDIR)/$(SLICE_LIB) SYNTH_EXTRA_LEFS=$(CURDIR)/$(SLICE_LEF) \
	  $(SYNTH) $(TOP_SYNTH_SCRIPT) kva_top $(TOP_DIR)/sources.f constraints/kva_top.func.sdc $(TOP_DIR) \
	  > $(TOP_DIR)/synth.log 2>&1 || { tail -20 $(TOP_DIR)/synth.log; exit 1; }

synth-top: $(TOP_DIR)/synth.v

# Floorplan and grid
TOP_FLOORPLAN_INPUTS = $(TOP_DIR)/synth.v constraints/kva_top.func.sdc $(SLICE_LEF) $(SLICE_LIB) $(TOP_KIT_TCL) \
  $(TOP_RC_TCL) flow/kva_top/setup.tcl flow/kva_top/floorplan.tcl flow/kva_top/pdn.tcl

$(TOP_DIR)/floorplan.stamp: kva-top-always $(TOP_DIR)/synth.v
	$(call top_stamp,$(TOP_FLOORPLAN_INPUTS),$(TOP_THREADS))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	cd $(TOP_DIR) && $(TOP_ENV) NETLIST=$(CURDIR)/$(TOP_DIR)/synth.v \
	  SLICE_LEF=$(CURDIR)/$(SLICE_LEF) SLICE_LIB=$(CURDIR)/$(SLICE_LIB) \
	  $(PNR) $(CURDIR)/flow/kva_top/floorplan.tcl > floorplan.log 2>&1 || { tail -20 floorplan.log; exit 1; }

floorplan-top: $(TOP_DIR)/floorplan.odb

# Placement
TOP_PLACE_INPUTS = $(TOP_DIR)/floorplan.odb constraints/kva_top.func.sdc $(SLICE_LIB) $(TOP_KIT_TCL) $(TOP_RC_TCL) \
  flow/kva_top/setup.tcl flow/kva_top/place.tcl

$(TOP_DIR)/place.stamp: kva-top-always $(TOP_DIR)/floorplan.odb
	$(call top_stamp,$(TOP_PLACE_INPUTS),$(TOP_THREADS))

$(TOP_DIR)/placed.odb: $(TOP_DIR)/place.stamp
	cd $(TOP_DIR) && $(TOP_ENV) SLICE_LIB=$(CURDIR)/$(SLICE_LIB) \
	  $(PNR) $(CURDIR)/flow/kva_top/place.tcl > place.log 2>&1 || { tail -20 place.log; exit 1; }

$(TOP_DIR)/placed.def: $(TOP_DIR)/placed.odb

place-top: $(TOP_DIR)/placed.def

# Picture of the placed top
TOP_PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(CURDIR)/$(SLICE_LEF)

$(TOP_DIR)/placed.png: $(TOP_DIR)/placed.def flow/kva_top/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TOP_PICTURE_LEFS)" DEF_FILE=$(CURDIR)/$< IMAGE=$(CURDIR)/$@ \
	  $(OPENROAD) -exit flow/kva_top/picture.tcl > $(TOP_DIR)/picture.log 2>&1 || { tail -20 $(TOP_DIR)/picture.log; exit 1; }

picture-top: $(TOP_DIR)/placed.png
