# kva_top routing: global route with repair, then detailed route

source [file dirname [info script]]/setup.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
set_dont_use $kit_dont_use
source $flow_root/flow/common/parasitics.tcl

# Layers
# Signals and trees route on M2 to M7, and M8 and M9 carry the grid alone. The trunk keeps to
# M6 and M7 by the hook, at double width and spacing by its rule from the tree stage.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.05
if {[info exists ::env(TRUNK_HOOK)]} {
  source $::env(TRUNK_HOOK)
}

# Global route
file mkdir $build_dir/reports
# The spine is crowded by the column stops. Where the global route cannot clear its overflow,
# the route goes on with it, so that detailed routing shows what is left.
if {[catch {global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose} message]} {
  puts "global route: $message, so the route goes on with its overflow"
  global_route -allow_congestion -congestion_report_file $build_dir/reports/congestion.rpt -verbose
}
estimate_parasitics -global_routing
report_stage global_route

# Repair on global routes
source [file dirname [info script]]/repair_scope.tcl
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
check_antennas -report_file $build_dir/reports/antennas.rpt

# Extraction drops the router's patches, so the database is saved first.
save_stage routed
set_extraction_rules_file $kit_dir/rcx_patterns.rules
extract_parasitics -for_timing
report_stage routed
