# kva_top ECO on the routed top: slew after the route and shift-mode hold, with both modes timed

set flow_root $::env(FLOW_ROOT)
set build_dir $::env(BUILD_DIR)
set slice_views $::env(SLICE_VIEWS)
source $flow_root/flow/common/kit.tcl
source $flow_root/flow/common/procs.tcl

# Libraries
# The slice comes in as its functional view in the functional scenes and as its shift view in the
# shift scenes, as the sign-off times it.
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs [list $slice_views/kva_slice.lef]] {
  read_lef $lef
}
foreach corner {SS TT FF} {
  foreach lib [kit_cell_libs $corner] {
    read_liberty $lib
  }
}
foreach lib $kit_macro_libs {
  read_liberty $lib
}
foreach view {SS TT FF shift_SS shift_TT shift_FF} {
  read_liberty $slice_views/kva_slice_$view.lib
}

read_db $build_dir/routed.odb
set ::clock_tree_built 1

# Scenes
# Each corner of each mode is a mode of its own, as in the sign-off, which reads the constraints
# once for each corner. The port budgets then count from the mean clock arrival of that corner
# alone, which moved the shift-mode hold of the channel inputs by up to 35 ps (kva_top 23).
set func_modes {func_slow func_typical func_fast}
set shift_modes {shift_slow shift_typical shift_fast}
foreach {mode corner view} {
  func_slow SS kva_slice_SS
  func_typical TT kva_slice_TT
  func_fast FF kva_slice_FF
  shift_slow SS kva_slice_shift_SS
  shift_typical TT kva_slice_shift_TT
  shift_fast FF kva_slice_shift_FF
} {
  set_mode $mode
  define_scene $mode -mode $mode -liberty [concat [kit_cell_libs $corner] $kit_macro_libs $slice_views/$view.lib]
}
set_dont_use $kit_dont_use

# Parasitics
# The router's extraction reads the shift trees' hold at FF some 70 ps better than the
# sign-off's extraction does (kva_top 23), so where the sign-off's SPEF of this layout is given
# it times the repair. Nets that the repair makes or changes are estimated from their global
# routes. The port budgets are set against the registers' mean clock arrival when the
# constraints are read, so the wires are read first, as in the sign-off.
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $kit_dir/rcx_patterns.rules
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  read_spef $::env(ECO_SPEF)
} else {
  extract_parasitics -for_timing
}

# Repair scope by mode
# The functional modes keep the scope of the route stage. The shift modes are repaired whole:
# each path of them is also timed in the functional modes, so their pads stop where they would
# cost functional setup at SS.
foreach mode $func_modes {
  read_sdc -mode $mode $flow_root/constraints/kva_top.func.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
  source $flow_root/flow/kva_top/repair_scope.tcl
}
foreach mode $shift_modes {
  read_sdc -mode $mode $flow_root/constraints/kva_top.shift.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func_slow
set block [ord::get_db_block]

proc report_scenes {label} {
  set out [open $::build_dir/reports/eco_$label.txt w]
  foreach {scene kind} {func_slow max func_typical max func_fast min shift_slow min shift_typical min shift_fast min} {
    set paths [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1 -sort_by_slack]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    set ends [llength [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]]
    puts $out [format "%-10s %s worst %s ps, %d endpoints" $scene $kind $worst $ends]
  }
  close $out
  report_check_types -max_slew -max_capacitance -violators -scenes {func_slow shift_slow} \
    > $::build_dir/reports/eco_${label}_electrical.txt
}
file mkdir $build_dir/reports
report_scenes before

# Cells as routed
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Repair
# The slew repair lifts the case analysis of scan_en and scan_mode in every mode, because the
# timer gives a net held constant no slew, and the sign-off judges every net's slew whatever its
# value (the enables of the clock gates' test pins, rebuffer8/A in kva_top 17).
global_route -start_incremental
foreach mode $func_modes {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en scan_mode}]
}
foreach mode $shift_modes {
  set_mode $mode
  unset_case_analysis [get_ports scan_mode]
}
repair_design
foreach mode $func_modes {
  set_mode $mode
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
foreach mode $shift_modes {
  set_mode $mode
  set_case_analysis 1 [get_ports scan_mode]
}
set_mode func_slow
repair_timing -hold -hold_margin 10

# clk_cfg_out in shift mode
# The port is a forwarded clock in the functional mode, so hold repair leaves its net alone. In
# shift mode the divider drives it as data, 6 ps early at WC in kva_top 17, and one RVT buffer
# ahead of the port buffer gives it about 17 ps. The timer here sets the port budget against
# another reference register than the sign-off does and reads the port some 80 ps worse
# (kva_top 23), so the pad goes in once whenever the port misses here, not sized by that slack.
set port_paths [find_timing_paths -to [get_ports clk_cfg_out] -path_delay min -scenes {shift_slow shift_typical shift_fast}]
if {[llength $port_paths] && [get_property [lindex $port_paths 0] slack] < 0} {
  set port_net [[$block findBTerm clk_cfg_out] getNet]
  insert_buffer -net [$port_net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name cfg_out_hold \
    -net_name cfg_out_hold_net
}
report_checks -to [get_ports clk_cfg_out] -path_delay min -scenes {shift_slow shift_typical shift_fast} -format end

# New and resized cells are legalized around the cells that stay, whose wires are kept.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $placed $name] 2]
  }
}
check_placement -verbose

# Wires of every net on a new, resized or moved cell are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 1] eq [$inst getLocation] &&
      [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] cells new or resized, [dict size $touched] nets routed again"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
global_route -end_incremental

# Detailed route
# Nothing is routed again when the repair changed nothing.
if {[dict size $touched]} {
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1 -droute_end_iter 24
}
save_stage eco

# Timing after the ECO on the router's extraction of the new wires
extract_parasitics -for_timing
report_scenes after
