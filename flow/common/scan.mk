# Scan chains stitched into a saved placement, and the shift test of each level

STITCH_SLICE_DB ?= $(SLICE)/placed.odb
STITCH_TOP_DB ?= $(TOP)/placed.odb
STITCH_SLICE_VIEWS ?= $(SLICE_VIEWS)
STITCH_TCL := flow/common/scan_stitch.tcl flow/common/stitch_placed.tcl $(COMMON_TCL)

.PHONY: stitch-slice stitch-top scan-slice scan-top

stitch-slice: $(if $(filter $(SLICE)/placed.odb,$(STITCH_SLICE_DB)),place-slice)
	$(call stage,$(SLICE)/stitched.sha256,$(STITCH_SLICE_DB) $(STITCH_TCL),$(PNR_VERSION) $(THREADS),$(SLICE)/stitched.odb $(SLICE)/stitched.v $(SLICE)/scan_chains.txt,\
	  LEVEL=kva_slice STITCH_DB=$(abspath $(STITCH_SLICE_DB)) BUILD_DIR=$(CURDIR)/$(SLICE) \
	  $(pnr_run) flow/common/stitch_placed.tcl > $(SLICE)/stitch.log 2>&1)

stitch-top: $(if $(filter $(TOP)/placed.odb,$(STITCH_TOP_DB)),place-top)
	$(call stage,$(TOP)/stitched.sha256,$(STITCH_TOP_DB) $(STITCH_SLICE_VIEWS)/kva_slice.lef $(STITCH_TCL),$(PNR_VERSION) $(THREADS),$(TOP)/stitched.odb $(TOP)/stitched.v $(TOP)/scan_chains.txt,\
	  LEVEL=kva_top STITCH_DB=$(abspath $(STITCH_TOP_DB)) SLICE_VIEWS=$(abspath $(STITCH_SLICE_VIEWS)) BUILD_DIR=$(CURDIR)/$(TOP) \
	  $(pnr_run) flow/common/stitch_placed.tcl > $(TOP)/stitch.log 2>&1)

# The slice shifts on its clk_eng pin, the top on clk_scan through its root's clock muxes.
# The place stages stitch the chains themselves, so the routed netlists go with the chain lists
# of those stages, while the stitch targets above are for trying a stitch on a saved placement.
scan_slice_run = python3 flow/common/scan_shift.py --chains $(SLICE)/scan_chains.txt --netlist $(1) \
  --clock clk_eng --work $(SLICE)/scan --simulator $(scan_sim_run)
scan_top_run = python3 flow/common/scan_shift.py --chains $(TOP)/scan_chains.txt --netlist $(1) \
  --block-chains $(SLICE)/scan_chains.txt --block-netlist $(2) --probe-blocks \
  --clock clk_scan --work $(TOP)/scan --simulator $(scan_sim_run)

.PHONY: scan-routed-slice scan-routed-top

scan-slice: stitch-slice
	$(call scan_slice_run,$(SLICE)/stitched.v)

scan-top: stitch-top stitch-slice
	$(call scan_top_run,$(TOP)/stitched.v,$(SLICE)/stitched.v)

scan-routed-slice: final-slice
	$(call scan_slice_run,$(SLICE)/final.v)

scan-routed-top: routed-top
	$(call scan_top_run,$(TOP)/final.v,$(SLICE)/final.v)
