# kva_slice ECO on the routed database: slew, hold and setup misses on extracted wires

source [file dirname [info script]]/setup.tcl

set mode $::env(ECO_MODE)
set source_db [expr {$mode eq "func" ? "routed" : "eco"}]
read_db $build_dir/$source_db.odb
set ::clock_tree_built 1
read_sdc $flow_root/constraints/kva_slice.$mode.sdc
set_propagated_clock [all_clocks]
set_dont_use $kit_dont_use
source $flow_root/flow/common/parasitics.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Scan inputs in functional mode, as in the routing stage
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports scan_in*]
}

# A database with no miss goes on unchanged. Extraction drops the router's patches, so the
# copy is written before it.
write_db $build_dir/eco_$mode.odb
write_def $build_dir/eco_$mode.def
set_extraction_rules_file $kit_dir/rcx_patterns.rules
extract_parasitics -for_timing

# Misses over both corners: setup in functional mode only, since shift mode's 10 ns period
# leaves it far in hand
proc misses {mode} {
  set found {}
  foreach {name count} [list slew [sta::max_slew_violation_count] \
      capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]] {
    if {$count > 0} {
      lappend found "$count $name"
    }
  }
  set hold [sta::worst_slack_cmd min]
  if {$hold < 0} {
    lappend found "hold [sta::format_time $hold 1] ps"
  }
  set setup [sta::worst_slack_cmd max]
  if {$mode eq "func" && $setup < 0} {
    lappend found "setup [sta::format_time $setup 1] ps"
  }
  return $found
}

set found [misses $mode]
if {![llength $found]} {
  puts "eco $mode: nothing misses, the database goes on unchanged"
  file rename -force $build_dir/eco_$mode.odb $build_dir/eco.odb
  file rename -force $build_dir/eco_$mode.def $build_dir/eco.def
  exit
}
puts "eco $mode: repairing [join $found {, }]"
file delete $build_dir/eco_$mode.odb $build_dir/eco_$mode.def

# Repair on extracted wires, routed again by rounds
# The scan enable is freed in functional mode, so that repair may buffer its net (see the
# placement stage).
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
file mkdir $build_dir/reports
repair_routed_timing -setup_margin 2 -hold_margin 2 \
  -extract_args [list -ext_model_file $kit_dir/rcx_patterns.rules] \
  -route_args [list -output_drc $build_dir/reports/eco_${mode}_drc.rpt]
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# The repair ends on an extraction, so the router runs once more over its patches before the
# database is saved.
detailed_route -output_drc $build_dir/reports/eco_${mode}_route_drc.rpt -verbose 0
write_db $build_dir/eco.odb
write_def $build_dir/eco.def
set_extraction_rules_file $kit_dir/rcx_patterns.rules
extract_parasitics -for_timing
set left [misses $mode]
puts "eco $mode: left [expr {[llength $left] ? [join $left {, }] : "nothing"}]"
report_stage eco_$mode
