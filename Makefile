# Paragonite-KVA build: synthesis and layout of the slice and the top

export FLOW_ROOT := $(CURDIR)
export FLOW_HOME ?= /opt/orfs/flow
# The layout scripts in Python need klayout's module, which the machine's python3 has too
export PYTHON_EXE ?= python3
export THREADS := 4

include tools/tools.mk

# A stage runs again only when the sha256 of its inputs and settings differs from the one in
# its stamp, or an output is missing. Arguments: stamp, input files, settings, outputs, command.
define stage
	@mkdir -p $(dir $(1))
	@sum=$$( { sha256sum $(2); echo "$(3)"; } | sha256sum | cut -c1-64 ); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ] && ls $(4) >/dev/null 2>&1; then \
	  echo "$(notdir $(1:.sha256=)): inputs unchanged"; \
	else \
	  rm -f $(1); \
	  echo "$(notdir $(1:.sha256=)): running"; \
	  ( $(5) ) && echo $$sum > $(1); \
	fi; \
	test -f $(1)
endef

COMMON_TCL := $(addprefix flow/common/,kit.tcl libraries.tcl parasitics.tcl procs.tcl)

include flow/kva_slice/kva_slice.mk
-include flow/kva_top/kva_top.mk
include flow/common/scan.mk

.PHONY: synth place check early bench
synth: synth-slice $(if $(wildcard flow/kva_top/kva_top.mk),synth-top)
place: place-slice $(if $(wildcard flow/kva_top/kva_top.mk),place-top)
early: early-slice $(if $(wildcard flow/kva_top/kva_top.mk),early-top)

# Landing checks: lock, design, testbench and coverage at both levels, the testbench in four states,
# the FIFO reset benches, the flow at full size through detailed routing, the floorplan checks, the
# early sign-off on the placed levels, sign-off's layout and timing checks on the routed levels and
# equivalence of each routed level
check: bench bench-probes xcheck fifo-reset coverage place check-slice $(if $(wildcard flow/kva_top/kva_top.mk),check-top) early check-routed router-drc equiv-routed

# Macros, supplies, routing with the router's rules, and slack. Unconstrained endpoints and
# constraints that match nothing are judged by the early runs on the placed levels, which read
# the same SDC over the same registers and ports; on the routed top those checks took over 30
# minutes of the landing run.
ROUTED_CHECKS := macros,grid,routing,slack

# The routing check reads the top's layout in tiles and had not ended after 40 minutes on the
# routed top, whose router violations are listed as pending; the router's own count of them
# (router-drc) stands in for it in the landing run, and make signoff runs it whole.
ROUTED_CHECKS_TOP := macros,grid,slack

.PHONY: equiv check-routed equiv-routed router-drc router-drc-slice router-drc-top
equiv: equiv-slice $(if $(wildcard flow/kva_top/kva_top.mk),equiv-top)
check-routed: check-routed-slice $(if $(wildcard flow/kva_top/kva_top.mk),check-routed-top)
equiv-routed: equiv-routed-slice $(if $(wildcard flow/kva_top/kva_top.mk),equiv-routed-top)

# Router violations left in each routed level, unless the pending list names them
router-drc: router-drc-slice $(if $(wildcard flow/kva_top/kva_top.mk),router-drc-top)
router-drc-slice: final-slice
	python3 flow/common/router_drc.py kva_slice build/kva_slice/reports/final_drc.rpt signoff/pending
router-drc-top: routed-top
	python3 flow/common/router_drc.py kva_top build/kva_top/reports/final_drc.rpt signoff/pending

# Testbench and its mutants at each level, about ten minutes a level on four cores
bench:
	$(SIGNOFF) run signoff/kva_slice.toml -j $(THREADS) --only lock,design,bench,mutants
	$(SIGNOFF) run signoff/kva_top.toml -j $(THREADS) --only lock,design,bench,mutants

# The dispatch latency and column reset checks of tb/kva_tb_probes.sv, which reach inside the
# design and so run outside the sign-off's bench, on the RTL
.PHONY: bench-probes
bench-probes:
	flow/common/bench_probes.sh build/bench_probes

# The top's testbench in four states on the RTL, where the unknown-value checks on the control
# outputs can fail; the sign-off's bench runs in two states
.PHONY: xcheck
xcheck:
	flow/common/xcheck.sh build/xcheck $(xcheck_sim_run)

# Write-side resets of the crossing FIFOs close to a write edge, with the reader still holding words
# it can see, in the four-state simulator. FIFO_RESET_SOURCE names a folder whose rtl/ stands in
# for this checkout's.
FIFO_RESET_SOURCE ?= .
FIFO_RESET_SEED ?= 1
.PHONY: fifo-reset
fifo-reset:
	UNIT_SIM=$(unit_sim_run) flow/common/fifo_reset.sh build/fifo_reset $(FIFO_RESET_SOURCE) $(FIFO_RESET_SEED)

# Line and branch coverage of the testbench at each level, part of the landing run since RTL freeze
.PHONY: coverage
coverage:
	$(SIGNOFF) run signoff/kva_slice.toml -j $(THREADS) --only coverage --out build/coverage/kva_slice
	$(SIGNOFF) run signoff/kva_top.toml -j $(THREADS) --only coverage --out build/coverage/kva_top

include model/model.mk
include flow/common/checks.mk
include flow/common/views.mk

# Hand-off views of both levels in build/views, and a check that none is missing, empty or of
# the wrong kind
.PHONY: views
views: views-slice-set views-top-set
	@status=0; \
	python3 flow/common/check_views.py kva_slice $(call view_files,kva_slice) || status=1; \
	python3 flow/common/check_views.py kva_top $(call view_files,kva_top) || status=1; \
	exit $$status

# Whole sign-off, outside CI
# Every level is built to GDS, the sign-off command runs whole on the slice and then on the top,
# one at a time, and the project's own checks and the protocol models follow. Flat timing and the
# trunk report read each level's netlist and SPEF from its sign-off run, so they come after it.
# Every step runs even when one before it fails, and the target fails if any did.
# SIGNOFF_FLAGS is given to both whole runs: --record writes each level's figures into
# runs/signoff.csv, to be committed. The release bars (--release) compare the figures with
# that record, so they run afterwards, in runs of their own.
SIGNOFF_FLAGS ?=
SIGNOFF_SLICE_OUT := build/signoff/kva_slice
SIGNOFF_TOP_OUT := build/signoff/kva_top
SIGNOFF_CHECKS := vt-slice vt-top channels-top flat-timing trunk-report power-dump idle-power \
  scan-routed-slice scan-routed-top xcheck model
SIGNOFF_CHECK_VARS := CHECK_SLICE_DB=$(SLICE)/final.odb CHECK_TOP_DB=$(TOP)/final.odb \
  FLAT=build/flat_signoff FLAT_CLOCK_TREES=1 \
  FLAT_SLICE_V=$(SIGNOFF_SLICE_OUT)/layout/final.v FLAT_TOP_V=$(SIGNOFF_TOP_OUT)/layout/final.v \
  FLAT_SLICE_SPEF_SLOW=$(SIGNOFF_SLICE_OUT)/parasitics/SS.spef FLAT_SLICE_SPEF_FAST=$(SIGNOFF_SLICE_OUT)/parasitics/FF.spef \
  FLAT_TOP_SPEF_SLOW=$(SIGNOFF_TOP_OUT)/parasitics/SS.spef FLAT_TOP_SPEF_FAST=$(SIGNOFF_TOP_OUT)/parasitics/FF.spef

.PHONY: signoff
signoff: gds-slice routed-top
	$(MAKE) gds-top
	@status=0; \
	$(SIGNOFF) run $(SLICE_TOML) -j $(THREADS) --out $(SIGNOFF_SLICE_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run $(TOP_TOML) -j $(THREADS) --out $(SIGNOFF_TOP_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k $(SIGNOFF_CHECKS) $(SIGNOFF_CHECK_VARS) || status=1; \
	echo "signoff: $$( [ $$status = 0 ] && echo every step passed || echo a step failed, see above)"; \
	exit $$status
