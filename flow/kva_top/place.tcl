# kva_top placement: timing-driven global placement, port buffers, repair and legalisation

set start_db $::env(OUT_DIR)/floorplan.odb
source $::env(FLOW_ROOT)/flow/kva_top/setup.tcl

set place_density 0.60
set_routing_layers -signal M2-M7 -clock M4-M7

# Global placement
global_placement -timing_driven -density $place_density

# Port buffers, electrical and timing repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

# Legalisation
detailed_placement
improve_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 1 -format end > $out_dir/place_setup_end.rpt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > $out_dir/place_setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/place_electrical.rpt
report_tns
report_wns

write_db $out_dir/placed.odb
write_def $out_dir/placed.def
