# Scan chains stitched into a saved placement, for trying the stitch apart from the place stage

source [file dirname [info script]]/libraries.tcl
if {[info exists ::env(SLICE_VIEWS)]} {
  read_lef $::env(SLICE_VIEWS)/kva_slice.lef
}
read_db $::env(STITCH_DB)

set build_dir $::env(BUILD_DIR)
set scan_level $::env(LEVEL)
set scan_in_port scan_in
set scan_out_port scan_out
switch $scan_level {
  kva_slice {
    set scan_chain_count 12
    set scan_first_bit 0
  }
  kva_top {
    set scan_chain_count 8
    set scan_first_bit 96
    set scan_clock_names {u_clock_root.cfg_divider* clk_cfg}
  }
}
source [file dirname [info script]]/scan_stitch.tcl

write_db $build_dir/stitched.odb
write_verilog -remove_cells [list $kit_tap_cell] $build_dir/stitched.v
