# Physical checks of saved stages, run against whatever stage is given

CHECK_SLICE_DB ?= build/kva_slice/placed.odb
CHECK_TOP_DB ?= build/kva_top/placed.odb
VT_LIMIT_PCT := 32

.PHONY: vt-slice vt-top channels-top

# Threshold voltage mix, on a database or netlist of each level
vt-slice:
	VT_INPUT=$(or $(VT_INPUT),$(CHECK_SLICE_DB)) VT_LIMIT_PCT=$(VT_LIMIT_PCT) $(pnr_check) flow/common/check_vt.tcl

vt-top:
	VT_INPUT=$(or $(VT_INPUT),$(CHECK_TOP_DB)) VT_LIMIT_PCT=$(VT_LIMIT_PCT) $(pnr_check) flow/common/check_vt.tcl

# Channel widths between the slices, by the floorplan check with the top's targets
channels-top:
	CHECK_DB=$(CHECK_TOP_DB) $(pnr_check) flow/kva_top/check.tcl

# Flat timing across the hierarchy, both modes at SS and FF. The netlists and the extracted
# parasitics may be given; without SPEF files the parasitics are estimated from the databases.
FLAT := build/flat
FLAT_SPEF_NAMES := FLAT_SLICE_SPEF_SLOW FLAT_SLICE_SPEF_FAST FLAT_TOP_SPEF_SLOW FLAT_TOP_SPEF_FAST
FLAT_PARASITICS := $(if $(strip $(foreach name,$(FLAT_SPEF_NAMES),$(filter undefined,$(origin $(name))))),estimated,extracted)
FLAT_SLICE_V_GIVEN := $(filter-out undefined,$(origin FLAT_SLICE_V))
FLAT_TOP_V_GIVEN := $(filter-out undefined,$(origin FLAT_TOP_V))
FLAT_SLICE_V ?= $(FLAT)/kva_slice.v
FLAT_TOP_V ?= $(FLAT)/kva_top.v
FLAT_SLICE_SPEF_SLOW ?= $(FLAT)/kva_slice_slow.spef
FLAT_SLICE_SPEF_FAST ?= $(FLAT)/kva_slice_fast.spef
FLAT_TOP_SPEF_SLOW ?= $(FLAT)/kva_top_slow.spef
FLAT_TOP_SPEF_FAST ?= $(FLAT)/kva_top_fast.spef
FLAT_CLOCK_TREES ?= 0
FLAT_ENV = FLAT_SLICE_V=$(FLAT_SLICE_V) FLAT_TOP_V=$(FLAT_TOP_V) \
  $(foreach name,$(FLAT_SPEF_NAMES),$(name)=$($(name))) \
  FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCK_TREES=$(FLAT_CLOCK_TREES) FLAT_REPORTS=$(FLAT)/reports

.PHONY: flat-netlists flat-estimates flat-timing

flat-netlists:
	@mkdir -p $(FLAT)
	$(if $(FLAT_SLICE_V_GIVEN),,NETLIST_DB=$(CHECK_SLICE_DB) NETLIST_V=$(FLAT_SLICE_V) \
	  $(pnr_check) flow/common/write_netlist.tcl > $(FLAT)/netlist_slice.log 2>&1)
	$(if $(FLAT_TOP_V_GIVEN),,NETLIST_DB=$(CHECK_TOP_DB) NETLIST_V=$(FLAT_TOP_V) \
	  $(pnr_check) flow/common/write_netlist.tcl > $(FLAT)/netlist_top.log 2>&1)

flat-estimates:
	@mkdir -p $(FLAT)
	SPEF_DB=$(CHECK_SLICE_DB) SPEF_PREFIX=$(FLAT)/kva_slice $(pnr_check) flow/common/estimate_spef.tcl > $(FLAT)/spef_slice.log 2>&1
	SPEF_DB=$(CHECK_TOP_DB) SPEF_PREFIX=$(FLAT)/kva_top SPEF_BLOCK_LIBS="$(SLICE_VIEWS)/kva_slice_SS.lib $(SLICE_VIEWS)/kva_slice_FF.lib" \
	  $(pnr_check) flow/common/estimate_spef.tcl > $(FLAT)/spef_top.log 2>&1

flat-timing: flat-netlists $(if $(filter estimated,$(FLAT_PARASITICS)),flat-estimates)
	@status=0; for mode in func shift; do \
	  FLAT_MODE=$$mode $(FLAT_ENV) $(pnr_check) flow/common/flat_timing.tcl > $(FLAT)/$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|NOTE)' $(FLAT)/$$mode.log; \
	  grep -Eq '^(PASS|FAIL): ' $(FLAT)/$$mode.log || { echo "FAIL $$mode: stopped before its verdict"; tail -1 $(FLAT)/$$mode.log; }; \
	done; exit $$status
