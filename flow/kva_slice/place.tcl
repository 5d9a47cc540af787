# kva_slice placement: timing-driven global placement, design repair, legal placement

source [file dirname [info script]]/setup.tcl

read_db $build_dir/floorplan.odb
read_sdc $constraints
set_dont_use $kit_dont_use
source $flow_root/flow/common/parasitics.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Cells end at 53% of the free core before the tree and repair buffers; a density a little
# above that leaves them room to gather around the macro pins and the ports.
set placement_density 0.65

global_placement -timing_driven -density $placement_density

# Scan chains
# Twelve chains are stitched by location once the flops have their global places, so that
# repair below already sees the chain wires. The stitcher comes with the scan flow and is
# left out until it is there.
set scan_stitch $flow_root/flow/common/scan_stitch.tcl
if {[file exists $scan_stitch]} {
  set scan_level kva_slice
  set scan_chain_count 12
  set scan_first_bit 0
  set scan_in_port scan_in
  set scan_out_port scan_out
  source $scan_stitch
} else {
  puts "scan chains: $scan_stitch not found, chains left open"
}

estimate_parasitics -placement
buffer_ports
# Case analysis holds the scan enable low, which hides its net from repair. Lift it for the
# repair so that the enable gets its buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage placed
save_stage placed
