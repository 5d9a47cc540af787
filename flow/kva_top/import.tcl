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

# Supply vias over the slices
# Where a top M6 strap ends on a slice's M6 strap under an M7 strap, the grid puts two or three
# V6 arrays on the one crossing, a few nm apart, against the cut spacing. The largest array
# stays, since each of them joins the same three straps.
set supply_nets [lmap name {VDD VSS} {$block findNet $name}]
set arrays {}
foreach net $supply_nets {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
      if {[[[$sbox getBlockVia] getBottomLayer] getName] ne "M6"} continue
      set area [expr {([$sbox xMax] - [$sbox xMin]) * ([$sbox yMax] - [$sbox yMin])}]
      lappend arrays [list $area $sbox]
    }
  }
}
set kept [dict create]
set removed 0
foreach entry [lsort -integer -decreasing -index 0 $arrays] {
  set sbox [lindex $entry 1]
  set column [expr {[$sbox xMin] / 2000}]
  set clash 0
  foreach bin [list [expr {$column - 1}] $column [expr {$column + 1}]] {
    if {![dict exists $kept $bin]} continue
    foreach other [dict get $kept $bin] {
      if {[$sbox xMin] < [$other xMax] && [$other xMin] < [$sbox xMax] &&
          [$sbox yMin] < [$other yMax] && [$other yMin] < [$sbox yMax]} {
        set clash 1
        break
      }
    }
    if {$clash} break
  }
  if {$clash} {
    odb::dbSBox_destroy $sbox
    incr removed
  } else {
    dict lappend kept $column $sbox
  }
}
puts "V6 supply arrays removed from shared crossings: $removed"

# Supply metal at the slices
# A top M6 strap, or the M6 cover of a via array on it, can end closer to a slice's M6
# obstruction than the 0.072 um that wide metal needs. Such a strap end is drawn back, and such
# an array goes, since the strap meets the M7 straps every 10.8 um.
set wide_spacing [to_dbu 0.072]
set obstructions [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "kva_slice"} continue
  set box [$inst getBBox]
  set orient [$inst getOrient]
  foreach shape [$master getObstructions] {
    if {[[$shape getTechLayer] getName] ne "M6"} continue
    set x0 [$shape xMin]
    set x1 [$shape xMax]
    set y0 [$shape yMin]
    set y1 [$shape yMax]
    if {$orient in {MX R180}} {
      lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
    }
    if {$orient in {MY R180}} {
      lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
    }
    set rect [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
      [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
    for {set bin [expr {[lindex $rect 0] / 10000}]} {$bin <= [lindex $rect 2] / 10000} {incr bin} {
      dict lappend obstructions $bin $rect
    }
  }
}
set trimmed 0
set dropped 0
foreach net $supply_nets {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} continue
        lassign [$sbox getViaXY] via_x via_y
        set cover {}
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getName] eq "M6"} {
            set cover [list [expr {$via_x + [$shape xMin]}] [expr {$via_y + [$shape yMin]}] \
              [expr {$via_x + [$shape xMax]}] [expr {$via_y + [$shape yMax]}]]
          }
        }
        if {![llength $cover]} continue
        lassign $cover x0 y0 x1 y1
      } elseif {[[$sbox getTechLayer] getName] eq "M6"} {
        set x0 [$sbox xMin]
        set x1 [$sbox xMax]
        set y0 [$sbox yMin]
        set y1 [$sbox yMax]
      } else {
        continue
      }
      set near {}
      foreach bin [lsort -unique [list [expr {$x0 / 10000 - 1}] [expr {$x0 / 10000}] \
          [expr {$x1 / 10000}] [expr {$x1 / 10000 + 1}]]] {
        if {[dict exists $obstructions $bin]} {
          set near [concat $near [dict get $obstructions $bin]]
        }
      }
      set new_x0 $x0
      set new_x1 $x1
      foreach rect [lsort -unique $near] {
        lassign $rect ox0 oy0 ox1 oy1
        if {$oy0 >= $y1 || $y0 >= $oy1} continue
        if {$ox0 >= $x1 && $ox0 - $x1 < $wide_spacing} {
          set new_x1 [expr {$ox0 - $wide_spacing}]
        } elseif {$x0 >= $ox1 && $x0 - $ox1 < $wide_spacing} {
          set new_x0 [expr {$ox1 + $wide_spacing}]
        }
      }
      if {$new_x0 == $x0 && $new_x1 == $x1} continue
      if {[$sbox isVia]} {
        odb::dbSBox_destroy $sbox
        incr dropped
      } else {
        odb::dbSBox_create $swire [$sbox getTechLayer] $new_x0 $y0 $new_x1 $y1 [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        incr trimmed
      }
    }
  }
}
puts "supply metal at the slices: $trimmed M6 strap ends drawn back, $dropped via arrays removed"
foreach net $supply_nets {
  if {![check_power_grid -net [$net getName]]} {
    error "the [$net getName] grid is not connected after its clean-up at the slices"
  }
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
