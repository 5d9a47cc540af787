# Picture of a saved top: cells, macros and slices, without the grid and wires
# Environment: DEF_FILE, IMAGE, and LEF_FILES for the slice abstract

source $::env(FLOW_ROOT)/flow/common/kit.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $::env(LEF_FILES)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -resolution 0.25 \
  -display_option {Layers/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE)
