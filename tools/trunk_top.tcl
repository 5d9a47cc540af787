# laypnr settings for the top's clk_eng trunk, sourced by flow/kva_top/cts.tcl and route.tcl

# The trunk runs on M6 along the spine and M7 up the feed, and only its ends drop to the pins.
set trunk_wires [get_nets clk_trunk_*_net]
if {[llength $trunk_wires] < 6} {
  error "expected the trunk's nets, found [llength $trunk_wires]"
}
set_net_routing -layers M6-M7 $trunk_wires

# Each trunk net may be at most a fifth longer than the box round its pins. Such nets are routed
# first and give way last, so the trunk keeps straight through the crowded spine instead of
# stepping between M6 and M7 round other wires, each step a pair of single-cut vias.
set trunk_dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach wire $trunk_wires {
  set net [[ord::get_db_block] findNet [get_full_name $wire]]
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    if {!$found} {
      set box [[$term getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  set box_um [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $trunk_dbu}]
  set_net_routing -max_length [expr {round(1.2 * $box_um + 10.0)}] $wire
}
puts "trunk: [llength $trunk_wires] nets on M6 and M7, each held to a fifth over its pins' box"
