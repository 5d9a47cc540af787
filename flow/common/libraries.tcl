# Technology, cells and macros for the layout steps

source [file dirname [info script]]/kit.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}

# Setup at SS, hold at FF, each with the macros' typical view
define_corners slow fast
foreach lib [kit_cell_libs SS] {
  read_liberty -corner slow $lib
}
foreach lib [kit_cell_libs FF] {
  read_liberty -corner fast $lib
}
foreach lib $kit_macro_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
