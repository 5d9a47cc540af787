# kva_slice routing: global route with repair, then detailed route

source [file dirname [info script]]/setup.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
set_dont_use $kit_dont_use
source $flow_root/flow/common/parasitics.tcl

# Scan inputs in functional mode
# With scan_en held low no scan flop selects its SI pin, so the setup of the path from a scan
# port to the first flop of a chain means nothing here. Setup repair leaves it alone, because
# shift mode pads the same path for hold and a clk_mc chain cannot meet the inner-edge input
# budget anyway.
set_false_path -setup -from [get_ports scan_in*]

# Layers
# Signals route on M2 to M6 and the tree on M4 to M6. The M6 blockage over the spine band
# stands in the database from the floorplan, so no slice wire enters the band.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M6 0.15

# Global route
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# Repair on global routes
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build_dir/reports/congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
report_stage global_repaired
save_stage global_route

# Detailed route
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1

# Extraction drops the router's patches, so the database is saved first.
save_stage routed
set_extraction_rules_file $kit_dir/rcx_patterns.rules
extract_parasitics -for_timing
report_stage routed
