# Picture of a stage's DEF, in a plain OpenROAD session
# Environment: PICTURE_DEF, PICTURE_PNG

source [file dirname [info script]]/kit.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M3 M4 M5 M6} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.25 $::env(PICTURE_PNG)
