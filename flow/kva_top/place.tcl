# kva_top placement: timing-driven global placement, port buffers, repair and legalisation

source [file dirname [info script]]/setup.tcl

read_db $build_dir/floorplan.odb
read_sdc $constraints

set place_density 0.60
set_routing_layers -signal M2-M7 -clock M4-M7

# Global placement
global_placement -timing_driven -density $place_density

# Port buffers, electrical and timing repair
estimate_parasitics -placement
buffer_ports
# scan_mode and scan_en are held low in functional mode, and their port nets still need a buffer tree.
repair_design -case_ports
repair_timing -setup

# Legalisation
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
file mkdir $build_dir/reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/placed_electrical.txt
report_stage placed
save_stage placed
