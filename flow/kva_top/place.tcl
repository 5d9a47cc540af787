# kva_top placement: timing-driven global placement, port buffers, repair and legalisation

source [file dirname [info script]]/setup.tcl

read_db $build_dir/floorplan.odb
read_sdc $constraints
set_dont_use $kit_dont_use
source $flow_root/flow/common/parasitics.tcl

set place_density 0.60
set_routing_layers -signal M2-M7 -clock M4-M7

# Tool settings before placement
# The layout tool's own settings for this stage, such as the routing layers of the long
# request buses, stand with the tool's other files and come in through PLACE_HOOK.
source $::env(PLACE_HOOK)

# Global placement
global_placement -timing_driven -density $place_density

# Scan chains
# The top's own flops take chains 96 to 103, one clock to a chain, while bits 0 to 95 pass
# through the slices' inner-edge scan ports. Stitching now lets repair see the chain wires.
set scan_level kva_top
set scan_chain_count 8
set scan_first_bit 96
set scan_in_port scan_in
set scan_out_port scan_out
set scan_clock_names {u_clock_root.cfg_divider* clk_cfg}
source $flow_root/flow/common/scan_stitch.tcl

# Port buffers, electrical and timing repair
estimate_parasitics -placement
buffer_ports

# The channel ports wire straight to their slice's outer edge, 6 um away, and the slice takes
# the whole channel budget for its own logic. A port buffer would only add its delay there.
set channel_nets [get_nets -of_objects [get_ports {mc*_req_* mc*_rsp_*}]]
set channel_buffers {}
foreach net $channel_nets {
  foreach pin [get_pins -of_objects $net] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} {
      lappend channel_buffers $cell
    }
  }
}
# An empty list would take every buffer out.
if {[llength $channel_buffers] > 0} {
  remove_buffers {*}$channel_buffers
}
set channel_nets [get_nets -of_objects [get_ports {mc*_req_* mc*_rsp_*}]]
set_dont_touch $channel_nets
puts "channel ports: [llength $channel_buffers] port buffers removed"
# Case analysis holds scan_mode and scan_en low, which hides their nets from repair. Lift it for
# the repair so that both get their buffer trees across the die.
set scan_controls [get_ports {scan_mode scan_en}]
unset_case_analysis $scan_controls
repair_design
set_case_analysis 0 $scan_controls
repair_timing -setup

# Legalisation
# Legalising moves some repair buffers far from their loads in the crowded spine, so the slew
# limits are repaired once more and the new buffers legalised.
detailed_placement
improve_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
file mkdir $build_dir/reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/placed_electrical.txt
report_stage placed
save_stage placed
