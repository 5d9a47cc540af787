# kva_slice hold repair in shift mode, on the tree of the clock tree stage

source [file dirname [info script]]/setup.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $flow_root/constraints/kva_slice.shift.sdc
set_propagated_clock [all_clocks]
set_dont_use $kit_dont_use
source $flow_root/flow/common/parasitics.tcl
estimate_parasitics -placement

# The first flops of the clk_mc chains take clk_scan behind the clock mux, and their latency
# grows by some 20 ps once the wires are routed. Paths from the scan ports are therefore
# repaired as if they arrived 30 ps early.
set_input_delay {*}[at_mean_arrival clk_scan] -min -30 [get_ports scan_in*]

# In shift mode the reset synchronizers pass the reset ports to their flops, and the clk_mc
# flops take clk_scan through the clock mux at the outer edge, late against the mean arrival
# that the port budgets count from. Their removal checks get delay here.
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

report_stage cts_shift
save_stage cts
