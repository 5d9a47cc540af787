# Paragonite-KVA build: synthesis and layout of the slice and the top

export FLOW_ROOT := $(CURDIR)
export FLOW_HOME ?= /opt/orfs/flow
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

# Landing checks: lock, design and testbench at both levels, the flow at full
# size as far as it goes, the floorplan checks, equivalence of each placed
# level and the early sign-off
check: bench place check-slice $(if $(wildcard flow/kva_top/kva_top.mk),check-top) equiv early

.PHONY: equiv
equiv: equiv-slice $(if $(wildcard flow/kva_top/kva_top.mk),equiv-top)

bench:
	$(SIGNOFF) run signoff/kva_slice.toml --only lock,design,bench
	$(SIGNOFF) run signoff/kva_top.toml --only lock,design,bench

include model/model.mk
include flow/common/checks.mk
