# kva_slice views for the top from the routed slice: the abstract LEF and the timing model of one corner
#
# Run once for each corner (CORNER is SS, TT or FF). With several corners loaded the fast view
# would take the slow clock-to-output and hide hold misses at the top.
# VIEWS_MODE is func or shift. The shift view puts the clk_mc chains on the clk_eng pin, as the
# clock mux does in that mode, and only the func run writes the LEF, which both modes share.

set flow_root $::env(FLOW_ROOT)
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : "func"}]
set library [expr {$mode eq "func" ? "kva_slice_$corner" : "kva_slice_${mode}_$corner"}]
source $flow_root/flow/common/kit.tcl

# Liberty of this corner; the memories have a typical view only
foreach lib [kit_cell_libs $corner] {
  read_liberty $lib
}
foreach lib $kit_macro_libs {
  read_liberty $lib
}

read_db $::env(SLICE_DB)

# Constraints without the port drivers
# write_timing_model counts a port's driving cell into every arc, so the model is written from
# a copy of the slice's SDC without set_driving_cell, and the top adds its own drivers.
file mkdir $views_dir
set source_sdc [open $::env(SLICE_SDC)]
set views_sdc [open $views_dir/$library.sdc w]
foreach line [split [read $source_sdc] \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} continue
  puts $views_sdc $line
}
close $source_sdc
close $views_sdc
set ::clock_tree_built 1
read_sdc $views_dir/$library.sdc
set_propagated_clock [all_clocks]

# Wires as routed
source $flow_root/flow/common/parasitics.tcl
set_extraction_rules_file $kit_dir/rcx_patterns.rules
extract_parasitics -for_timing

write_timing_model -library_name $library -cell_name kva_slice $views_dir/$library.lib

# The outline, pins and obstructions are the same at every corner.
# The slice keeps its own wires off M6 over the spine band by a routing obstruction, which the
# abstract must not pass on: the top routes its spine buses there. It is dropped in this session
# only, before the LEFs are written.
# The merged abstract covers the pins with the wires along the slice's edge, so it is written
# beside the slice's metal as drawn, from which the views stage cuts the pins free
# (flow/kva_top/open_slice_pins.py) to give kva_slice.lef.
if {$mode eq "func" && $corner eq "SS"} {
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $views_dir/kva_slice_merged.lef
  write_abstract_lef -bloat_factor 0 $views_dir/kva_slice_shapes.lef
}
