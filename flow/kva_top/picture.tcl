# Picture of a saved layout: DEF_FILE, LEF_FILES and IMAGE from the environment

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -resolution 0.6 \
  -display_option [list Nets/Power false] \
  -display_option [list Nets/Ground false] \
  -display_option [list "Shape Types/Pins" false] \
  -display_option [list Misc/Instances/Names false] \
  $::env(IMAGE)
