# Liberty view of a level at one corner and mode, from its final database and the sign-off's SPEF

set flow_root $::env(FLOW_ROOT)
set level $::env(VIEWS_LEVEL)
set mode $::env(VIEWS_MODE)
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
set library [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
source $flow_root/flow/common/kit.tcl

# Libraries of this corner alone
# With several corners loaded the fast view takes the slow clock-to-output and hides hold misses
# in the level above, so each corner has a session of its own.
foreach lib [concat [kit_cell_libs $corner] $kit_macro_libs] {
  read_liberty $lib
}
if {[info exists ::env(VIEWS_BLOCK_LIBS)]} {
  foreach lib $::env(VIEWS_BLOCK_LIBS) {
    read_liberty $lib
  }
}

read_db $::env(VIEWS_DB)

# Wires as the sign-off extracted them
read_spef $::env(VIEWS_SPEF)

# Constraints without the port drivers
# write_timing_model counts a port's driving cell into every arc, so the model is written from
# a copy of the level's SDC without set_driving_cell, and the level above adds its own drivers.
file mkdir $work_dir
set source_sdc [open $flow_root/constraints/$level.$mode.sdc]
set model_sdc [open $work_dir/$library.sdc w]
foreach line [split [read $source_sdc] \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} continue
  puts $model_sdc $line
}
close $source_sdc
close $model_sdc
set ::clock_tree_built 1
read_sdc $work_dir/$library.sdc
set_propagated_clock [all_clocks]

report_parasitic_annotation

# Clock arrivals for the integration notes
# The port budgets count from each clock's mean arrival at its registers, which the level above
# must match at its own registers.
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts [format "mean arrival: %s %s %s %.1f" $mode $corner $name [mean_clock_arrival $name]]
}
foreach port [get_ports -quiet clk_cfg_out] {
  report_arrival $port
}

file mkdir $views_dir
write_timing_model -library_name $library -cell_name $level $views_dir/$library.lib
