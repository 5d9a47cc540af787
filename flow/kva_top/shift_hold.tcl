# kva_top hold repair in shift mode, on the trees of the clock tree stage

source [file dirname [info script]]/setup.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $flow_root/constraints/kva_top.shift.sdc
set_propagated_clock [all_clocks]
set_dont_use $kit_dont_use
source $flow_root/flow/common/parasitics.tcl
estimate_parasitics -placement

# In shift mode every flop takes clk_scan, the clk_cxl flops through their own short tree of
# about 150 ps and the clk_eng flops at the end of the trunk, some 700 ps later. The clk_cxl side
# of each crossing then needs some 550 ps of delay into the clk_eng synchronizers, which their
# functional bound of one period leaves room for.
# The output ports count from the mean clk_scan arrival, which the clk_eng flops set, so the CXL
# outputs and clk_cfg_out leave about 470 ps too early. Their functional budgets have no room for
# that delay, so this repair leaves them alone, and their shift-mode hold stays open.
set_false_path -hold -to [get_ports {cxl_* clk_cfg_out}]

# The trees' shift-mode skew also reaches the capture paths between the clk_cfg tree, the west
# tree and the column trees, several hundred ps. Padding those data inputs for shift mode put
# chains of up to 40 hold buffers on paths that have one functional period, and left the top
# 930 ps short in functional mode. The repair therefore keeps to the scan inputs of the flops and
# the synchronizers' first stages, which carry no functional timing, and the capture paths'
# shift-mode hold stays open.
set first_stages [get_pins -hierarchical *sync_stage1*/D]
set capture_pins {}
foreach pin [get_pins -hierarchical */D] {
  if {[lsearch -exact $first_stages $pin] < 0} {
    lappend capture_pins $pin
  }
}
set_false_path -hold -to $capture_pins
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

report_stage cts_shift
save_stage cts
