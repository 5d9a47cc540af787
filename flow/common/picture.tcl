# Picture of a stage's DEF: cells and macros, without the grid and wires
# Environment: PICTURE_DEF, PICTURE_PNG

source [file dirname [info script]]/kit.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 0.25 \
  -display_option {Layers/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_PNG)
