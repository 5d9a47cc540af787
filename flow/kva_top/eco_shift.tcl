# kva_top ECO, second session: shift-mode hold at the slices' pins, timed on the shift views alone

set flow_root $::env(FLOW_ROOT)
set build_dir $::env(BUILD_DIR)
set slice_views $::env(SLICE_VIEWS)
source $flow_root/flow/common/kit.tcl
source $flow_root/flow/common/procs.tcl
source $flow_root/flow/kva_top/eco_route.tcl

# Libraries
# A block keeps the timing arcs of the first Liberty read for it, and a later view only gives
# delays to the arcs that it shares. The functional view relates the channel pins to clk_mc, which
# shift mode holds at 0, and the shift view relates them to clk_eng, so the first session, which
# links the functional view, finds no shift-mode path into a channel pin at all (kva_top 31).
# This session reads the shift views alone.
read_eco_libraries $slice_views {shift_SS shift_TT shift_FF}

read_db $build_dir/eco.odb
set ::clock_tree_built 1

# Scenes
set shift_modes {shift_slow shift_typical shift_fast}
foreach {mode corner} {shift_slow SS shift_typical TT shift_fast FF} {
  set_mode $mode
  define_scene $mode -mode $mode -liberty [concat [kit_cell_libs $corner] $kit_macro_libs \
    $slice_views/kva_slice_shift_$corner.lib]
}
set_dont_use $kit_dont_use

# Parasitics
# The sign-off's extraction of the routed layout, as in the first session, with placement
# estimates for the nets that the first session made or changed.
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $kit_dir/rcx_patterns.rules
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  estimate_parasitics -placement
  read_spef $::env(ECO_SPEF)
} else {
  extract_parasitics -for_timing
}

foreach mode $shift_modes {
  read_sdc -mode $mode $flow_root/constraints/kva_top.shift.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]

# Repair scope
# Only hold at the slices' channel reset is repaired here. The first session repairs every other
# end with the functional modes timed beside it, so that its pads stop short of functional setup.
set other_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "kva_slice"} {
    lappend other_macros [$inst getName]
  }
}
# Of the slices' pins, only the channel reset is repaired here. Its functional view relates it to
# clk_mc, so the first session sees no shift arc on it. The channel inputs are related to clk_mc
# too, but the 8,232 pads that their shift hold took cost their functional setup 150 to 180 ps at
# SS in flat timing with the slices' netlists, which the sign-off, timing them from the clk_mc
# port, does not show (kva_top 33, run C). The other pins have their shift arcs in the first
# session, and pads on their nets, which the top's own registers share, cost functional setup
# that this session does not see: on the engine reset they took recovery at SS to -160 ps.
set other_slice_pins {}
foreach pin [get_pins -of_objects [get_cells u_slice*]] {
  regexp {/([^/]+)$} [get_full_name $pin] -> pin_name
  if {[get_property $pin direction] eq "input" && ![regexp {^(rst_mc_n$|clk_)} $pin_name]} {
    lappend other_slice_pins $pin
  }
}
foreach mode $shift_modes {
  set_mode $mode
  set top_registers {}
  foreach cell [all_registers] {
    if {![string match u_slice* [get_full_name $cell]]} {
      lappend top_registers $cell
    }
  }
  set_false_path -hold -to [all_outputs]
  set_false_path -hold -to $top_registers
  set_false_path -hold -to [get_cells $other_macros]
  set_false_path -hold -to $other_slice_pins
}

proc report_slice_pins {label} {
  set out [open $::build_dir/reports/eco_shift_$label.txt w]
  foreach scene $::shift_modes {
    set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set first [expr {[llength $ends] ? [get_full_name [get_property [lindex $ends 0] endpoint]] : "none"}]
    puts $out [format "%-13s min worst %s ps, %d endpoints, first %s" $scene $worst [llength $ends] $first]
  }
  close $out
}
file mkdir $build_dir/reports
report_slice_pins before

set placed [record_cells $block]
global_route -start_incremental
repair_timing -hold -hold_margin 15
report_slice_pins after
legalize_and_route $block $placed $build_dir/reports/eco_shift_drc.rpt
save_stage eco
