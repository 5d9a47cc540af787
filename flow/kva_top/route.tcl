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
# The platform's adjustments (0.5 on M2, 0.3 on M3, 0.2 above) count the spine's crossing at the
# west end about a third short of the wires that must pass it, and left 36,000 tracks of overflow.
# These keep M2 and M3 back for the pins of the dense spine rows and give M4 to M7 nearly whole.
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

# Local trees against the slices on global routes
# The delay chains were set on placement estimates, and the trees routed through the crowded
# spine come out slower than that. Each chain is set again on the global routes before repair.
source [file dirname [info script]]/trunk.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_report [open $build_dir/reports/route_trunk.txt w]
set trunk_cells {}
set local_roots [lmap name {clk_local0 clk_local1 clk_local2 clk_local3} {$block findInst $name}]
set local_nets [lmap root $local_roots {[$root findITerm Y] getNet}]
set west_root [$block findInst clk_local_west]
set west_net [[$west_root findITerm Y] getNet]
set cfg_root [$block findInst clk_local_cfg]
set cfg_net [[$cfg_root findITerm Y] getNet]
foreach root [concat $local_roots [list $west_root $cfg_root]] {
  set chain {}
  set cell [[driver_of [[$root findITerm A] getNet]] getInst]
  while {[string match "[$root getName]_delay*" [$cell getName]]} {
    set chain [linsert $chain 0 $cell]
    set cell [[driver_of [[$cell findITerm A] getNet]] getInst]
  }
  dict set pad_chains [$root getName] $chain
}
set pad_serial 1000
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  set changed [balance_local $round]
  global_connect
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  if {!$changed} break
}
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
if {[llength $trunk_cells]} {
  set_dont_touch [get_cells [lmap inst $trunk_cells {$inst getName}]]
}
close $trunk_report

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
# The route is bounded to 24 iterations, so that a route that does not close still ends in
# time to be finished and timed, and shows what is left.
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1 -droute_end_iter 24
check_antennas -report_file $build_dir/reports/antennas.rpt

# Local trees on the sign-off's extraction
# The delay chains were last set on global routes, which price the trunk's wide wire and its
# way through the spine differently from the routed wire. The chains are set once more on the
# routed design as the sign-off extracts it, and the nets of each changed chain are routed
# again. This comes ahead of the ECO stage, whose hold repair needs the trees as they will stand.
set trunk_report [open $build_dir/reports/routed_trunk.txt w]
set trunk_cells {}
set local_roots [lmap name {clk_local0 clk_local1 clk_local2 clk_local3} {$block findInst $name}]
set local_nets [lmap root $local_roots {[$root findITerm Y] getNet}]
set west_root [$block findInst clk_local_west]
set west_net [[$west_root findITerm Y] getNet]
set cfg_root [$block findInst clk_local_cfg]
set cfg_net [[$cfg_root findITerm Y] getNet]
proc chain_nets {root} {
  set nets [list [[$root findITerm A] getNet]]
  foreach cell [delay_chain $root] {
    lappend nets [[$cell findITerm A] getNet]
  }
  return [lsearch -all -inline -not -glob [lmap net $nets {$net getName}] clk_trunk_*]
}
foreach root [trunk_local_roots] {
  dict set pad_chains [$root getName] [delay_chain $root]
}
set pad_serial 2000
trunk_parasitics
# The chains set on global routes can be off by many buffers, so the rounds go on, each routed
# and extracted again, until no chain changes or three rounds are done.
for {set round 1} {$round <= 3} {incr round} {
  set before [dict create]
  foreach root [trunk_local_roots] {
    dict set before [$root getName] [llength [dict get $pad_chains [$root getName]]]
  }
  global_route -start_incremental
  set touched {}
  if {[balance_local $round]} {
    foreach root [trunk_local_roots] {
      if {[llength [dict get $pad_chains [$root getName]]] != [dict get $before [$root getName]]} {
        set touched [concat $touched [chain_nets $root]]
      }
    }
  }
  global_connect
  detailed_placement
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  foreach inst [$block getInsts] {
    if {[string match clk_local* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
  if {![llength $touched]} break
  detailed_route -output_drc $build_dir/reports/balance_drc.rpt -verbose 1
  trunk_parasitics
}
set_dont_touch [get_cells clk_local*]
balance_local [expr {$round + 1}] 0
close $trunk_report

save_stage routed
report_stage routed
