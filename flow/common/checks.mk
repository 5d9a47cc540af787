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
