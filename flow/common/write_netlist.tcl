# Netlist of a saved layout stage, without the physical-only cells

source [file dirname [info script]]/kit.tcl

read_db $::env(NETLIST_DB)
write_verilog -remove_cells [list $kit_tap_cell] $::env(NETLIST_V)
