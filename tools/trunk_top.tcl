# laypnr settings for the top's clk_eng trunk, sourced by flow/kva_top/cts.tcl and route.tcl

# The trunk runs on M6 along the spine and M7 up the feed, and only its ends drop to the pins.
set trunk_wires [get_nets {clk_trunk_*_net clk_tap?_net}]
if {[llength $trunk_wires] < 10} {
  error "expected the trunk's nets, found [llength $trunk_wires]"
}
set_net_routing -layers M6-M7 $trunk_wires
puts "trunk: [llength $trunk_wires] nets on M6 and M7"
