# kva_top final database: fillers, checks, extraction and the routed netlist

source [file dirname [info script]]/setup.tcl

read_db $build_dir/swap.odb
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
source $flow_root/flow/common/parasitics.tcl

# Fillers
set fillers {}
foreach flavour $kit_flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Checks
file mkdir $build_dir/reports
detailed_route -check_only -output_drc $build_dir/reports/final_drc.rpt
check_wiring

# Extraction drops the router's patches, so the database is saved first.
save_stage final
write_verilog -remove_cells [concat [list $kit_tap_cell] $fillers] $build_dir/final.v

# Timing on extracted wires
set_extraction_rules_file $kit_dir/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $build_dir/final.spef
report_stage final
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_electrical.txt
