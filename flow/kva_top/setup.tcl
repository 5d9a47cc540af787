# kva_top: libraries, design and constraints at the slow corner

set flow_root $::env(FLOW_ROOT)
set out_dir $::env(OUT_DIR)
source $::env(KIT_TCL)

set_thread_count $::env(THREADS)

# Liberty
foreach lib [kit_cell_libs SS] {
  read_liberty $lib
}
read_liberty $kit_dir/lib/NLDM/fakeregfile_128x64.lib
if {$::env(SLICE_LIB) ne ""} {
  read_liberty $::env(SLICE_LIB)
}

# Layout and netlist, fresh or from an earlier stage
if {[info exists start_db]} {
  read_db $start_db
} else {
  read_lef $kit_tech_lef
  foreach lef $kit_cell_lefs {
    read_lef $lef
  }
  read_lef $kit_dir/lef/fakeregfile_128x64.lef
  read_lef $::env(SLICE_LEF)
  read_verilog $::env(NETLIST)
  link_design kva_top
}

read_sdc $flow_root/constraints/kva_top.func.sdc

# Parasitics
source $::env(RC_TCL)

# M8 and M9 carry only the grid, and the kit gives them no resistance, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $kit_dont_use
