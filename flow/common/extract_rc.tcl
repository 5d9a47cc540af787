# Extraction of a routed DEF as the sign-off makes it, for plain OpenROAD

source $::env(FLOW_ROOT)/flow/common/kit.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $::env(EXTRACT_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The kit's LEF gives its cuts no resistance, so each via would count as a short. The cut layers
# take the kit's per-cut figures of setRC.tcl in ohms first, with V9 as V8, as the sign-off does.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
