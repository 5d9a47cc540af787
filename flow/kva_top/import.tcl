# Placed top read again from its DEF with the slice abstract of this build

source [file dirname [info script]]/setup.tcl

# The placement may come from older slice views. The DEF names the slices by master, so read
# over this build's abstract the top gets the routed slice's pins and obstructions.
read_def $::env(PLACED_DEF)
read_sdc $constraints

# Tool settings of the placement, such as the layers of the request buses, which the DEF drops
source $::env(PLACE_HOOK)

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

# Blocks and macros with their pins on tracks
# The floorplan placed the slices and the FIFO macros on the site grid, which leaves their pins
# between the top's routing tracks, and the router finds no way into them. Each moves by less
# than a track pitch, across its pins' direction, so that its first pin sits on a track.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    break
  }
  lassign [$term getAvgXY] found pin_x pin_y
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set position [expr {$vertical ? $pin_x : $pin_y}]
  set shift [expr {[lindex $tracks 0] - $position}]
  foreach track $tracks {
    if {abs($track - $position) < abs($shift)} {
      set shift [expr {$track - $position}]
    }
    if {$track > $position} break
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  if {$vertical} {
    $inst setLocation [expr {$x + $shift}] $y
  } else {
    $inst setLocation $x [expr {$y + $shift}]
  }
  $inst setPlacementStatus FIRM
  puts [format "block %s moved by %.3f um along %s onto the %s tracks" [$inst getName] \
    [ord::dbu_to_microns $shift] [expr {$vertical ? "x" : "y"}] [$layer getName]]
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
