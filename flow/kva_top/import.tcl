# Placed top read again from its DEF with the slice abstract of this build
# The placement may come from slice views older than the routed slice. The DEF names the slices
# by master, so reading it over the routed slice's LEF gives the top that abstract's pins and
# obstructions, which routing must see.

source [file dirname [info script]]/setup.tcl

read_def $::env(PLACED_DEF)
read_sdc $constraints

set block [ord::get_db_block]
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kva_slice"} {
    incr slices
  }
}
if {$slices != 8} {
  error "expected eight slices in the DEF, found $slices"
}

write_db $build_dir/imported.odb
