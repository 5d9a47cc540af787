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
	CHECK_DB=$(CHECK_TOP_DB) $(pnr_check) flow/kva_top/check_channels.tcl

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
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_ENV) $(pnr_check) flow/common/flat_timing.tcl > $(FLAT)/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|NOTE)' $(FLAT)/$${mode}_$$corner.log; \
	  grep -Eq '^(PASS|FAIL): ' $(FLAT)/$${mode}_$$corner.log || { echo "FAIL $$mode $$corner: stopped before its verdict"; tail -1 $(FLAT)/$${mode}_$$corner.log; }; \
	done; done; exit $$status

# Clock insertion and skew against the plan, at SS and FF, with clock slew in both modes. trunk-report
# reads the flat design of flat-timing and needs the clock trees of both levels; trunk-slice reads
# one slice database with its tree, and its SPEF by corner when TRUNK_SPEF_SS and TRUNK_SPEF_FF
# are given.
TRUNK_RUN = for corner in SS FF; do for mode in func shift; do \
	  TRUNK_CORNER=$$corner FLAT_MODE=$$mode $(1) $(pnr_check) flow/common/trunk_report.tcl > $(2)_$${corner}_$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|NOTE)' $(2)_$${corner}_$$mode.log; \
	  grep -Eq '^(PASS|FAIL): ' $(2)_$${corner}_$$mode.log || { echo "FAIL $$corner $$mode: stopped before its verdict"; tail -1 $(2)_$${corner}_$$mode.log; }; \
	done; done

.PHONY: trunk-report trunk-slice

trunk-report: flat-netlists $(if $(filter estimated,$(FLAT_PARASITICS)),flat-estimates)
	@status=0; $(call TRUNK_RUN,TRUNK_SOURCE=flat $(FLAT_ENV),$(FLAT)/trunk); exit $$status

trunk-slice:
	@mkdir -p $(FLAT)
	@status=0; $(call TRUNK_RUN,TRUNK_SOURCE=slice TRUNK_DB=$(CHECK_SLICE_DB) TRUNK_SPEF_SS=$(TRUNK_SPEF_SS) TRUNK_SPEF_FF=$(TRUNK_SPEF_FF),$(FLAT)/trunk_slice); exit $$status

# Idle power: the workload's activity in its full-load and idle windows, from the RTL in the
# simulator (power-dump, a step of its own), on the placed netlist of each level at TT
POWER_DUMP := build/power_dump
POWER := build/power
POWER_LIMIT_PCT := 15
POWER_SCOPE := kva_power_tb/tb/dut
SLICE_INSTANCES := $(foreach index,0 1 2 3 4 5 6 7,u_slice$(index))

.PHONY: power-dump idle-power

power-dump:
	flow/common/power_dump.sh $(POWER_DUMP)

idle-power:
	@status=0; for window in load idle; do \
	  line=$$(grep "^$$window " $(POWER_DUMP)/windows.txt) || { echo "FAIL $$window: no window, run power-dump first"; exit 1; }; \
	  set -- $$line; \
	  python3 flow/common/saif_registers.py $(POWER_DUMP)/$$window.saif $(POWER_SCOPE) $$2 $$3 $(POWER)/$$window || exit 1; \
	  POWER_DB=$(CHECK_TOP_DB) POWER_SDC=constraints/kva_top.func.sdc POWER_VIEWS=$(SLICE_VIEWS)/kva_slice_TT.lib \
	    POWER_ACTIVITY=$(POWER)/$$window/top.act POWER_RESULT=$(POWER)/$$window/top.result POWER_NAME="$$window top" \
	    $(pnr_check) flow/common/window_power.tcl > $(POWER)/$$window/top.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|NOTE) ' $(POWER)/$$window/top.log; \
	  for slice in $(SLICE_INSTANCES); do \
	    POWER_DB=$(CHECK_SLICE_DB) POWER_SDC=constraints/kva_slice.func.sdc POWER_VIEWS= \
	      POWER_ACTIVITY=$(POWER)/$$window/$$slice.act POWER_RESULT=$(POWER)/$$window/$$slice.result POWER_NAME="$$window $$slice" \
	      $(pnr_check) flow/common/window_power.tcl > $(POWER)/$$window/$$slice.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|NOTE) ' $(POWER)/$$window/$$slice.log; \
	  done; \
	done; \
	tclsh flow/common/power_sum.tcl $(POWER) $(POWER_LIMIT_PCT) || status=1; exit $$status
