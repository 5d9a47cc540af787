# Wire estimates and extraction rules

source $kit_dir/setRC.tcl

# The platform takes clock wires at about 51 ohm/um, while the tree runs on M5 with 19.
set_wire_rc -clock -layer M5

set_extraction_rules_file $kit_dir/rcx_patterns.rules
