# kva_top final database: fillers, checks, extraction and the routed netlist

source [file dirname [info script]]/setup.tcl

read_db $build_dir/routed.odb
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
source $flow_root/flow/common/parasitics.tcl

# Local trees on the sign-off's extraction
# The delay chains were last set on global routes, which price the trunk's wide wire and its
# way through the spine differently from the routed wire. The chains are set once more on the
# routed design as the sign-off extracts it, and the nets of each changed chain are routed again.
source [file dirname [info script]]/trunk.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports
set trunk_report [open $build_dir/reports/final_trunk.txt w]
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
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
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
