# Netlists, constraints and abstract of a level's final database, for its hand-off views

set flow_root $::env(FLOW_ROOT)
set level $::env(VIEWS_LEVEL)
set mode $::env(VIEWS_MODE)
set views_dir $::env(VIEWS_DIR)
source $flow_root/flow/common/kit.tcl

# Libraries at SS, with the slice's view of this mode at the top
foreach lib [concat [kit_cell_libs SS] $kit_macro_libs] {
  read_liberty $lib
}
if {[info exists ::env(VIEWS_BLOCK_LIBS)]} {
  foreach lib $::env(VIEWS_BLOCK_LIBS) {
    read_liberty $lib
  }
}

read_db $::env(VIEWS_DB)
file mkdir $views_dir

# Wires as the sign-off extracted them
read_spef $::env(VIEWS_SPEF)

# Constraints with the trees built and the port references found
# Each port delay counts from the register nearest the clock's mean arrival, which the SDC finds
# at every corner. The written copy keeps the references found at SS, as the sign-off times it.
set ::clock_tree_built 1
read_sdc $flow_root/constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
set sdc_file $views_dir/$level.$mode.sdc
write_sdc -digits 4 $sdc_file
set channel [open $sdc_file]
set written [read $channel]
close $channel
set channel [open $sdc_file w]
puts $channel "# $level, $mode mode, as timed at SS on the sign-off's parasitics of the final layout (ps, fF)"
puts -nonewline $channel $written
close $channel

if {$mode ne "func"} {
  exit
}

# Netlists without the physical-only cells
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $views_dir/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $views_dir/$level.pg.v

# Abstract for the level above, merged and as drawn
# The merged abstract's obstructions cover the pins, so make opens them with the drawn metal.
if {[info exists ::env(VIEWS_LEF_MERGED)]} {
  write_abstract_lef $::env(VIEWS_LEF_MERGED)
  write_abstract_lef -bloat_factor 0 $::env(VIEWS_LEF_SHAPES)
}
