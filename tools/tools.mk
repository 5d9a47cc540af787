# Commands of the tools, for the root Makefile and the level fragments

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
synth_run = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route; runs repeat exactly only at a fixed thread count
PNR := laypnr
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)
pnr_run = $(PNR) -no_splash -exit -threads $(THREADS)
TOP_PLACE_HOOK := tools/place_top.tcl

# Netlist simulation of the scan shift test
SIM := poppy
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)
scan_sim_run = tools/scan_sim.sh

# Four-state runs of the testbench on the RTL
xcheck_sim_run = tools/xcheck_sim.sh

# Unit testbenches in four states; the top module comes first, then sources and plusargs
unit_sim_run = tools/unit_sim.sh

# Sign-off
SIGNOFF := signoff

# Pictures come from plain OpenROAD, which draws what the layout tool does not
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# Equivalence of a level's layout netlist against its RTL
equiv_run = tools/equiv.sh

# laypnr settings of the top's clock trunk
TOP_TRUNK_HOOK := tools/trunk_top.tcl

# Checks read other engineers' databases beside their runs, so they keep to two threads
CHECK_THREADS := 2
pnr_check = $(PNR) -no_splash -exit -threads $(CHECK_THREADS)
