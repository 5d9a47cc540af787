# Wire estimates

source $kit_dir/setRC.tcl

# The platform takes clock wires at about 51 ohm/um, while the tree runs on M5 with 19.
set_wire_rc -clock -layer M5
