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

# Channel ports over their slice pins
# The ports were placed against the pins of the abstract that the placement had. A port that
# joins one slice pin alone now stands on the die edge right across from that pin, so that its
# wire crosses the edge strip on M5 instead of running along it.
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set moved 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set pins [$net getITerms]
  if {[llength $pins] != 1} continue
  set pin [lindex $pins 0]
  if {[[[$pin getInst] getMaster] getName] ne "kva_slice"} continue
  lassign [$pin getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [expr {[ord::dbu_to_microns $y] > $die_top / 2 ? $die_top - 0.042 : 0.042}]
  place_pin -pin_name [$term getName] -layer M5 -location [list $x $y] -pin_size {0.024 0.084} \
    -force_to_die_boundary
  incr moved
}
puts "ports moved across from their slice pins: $moved"

write_db $build_dir/imported.odb
