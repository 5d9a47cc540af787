# Wires over tracks of each gcell on a repaired global route, for route_map.py
# Environment: BUILD_DIR, and MAP_DB and MAP_TEXT to read and write other files

set build_dir $::env(BUILD_DIR)
set database [expr {[info exists ::env(MAP_DB)] ? $::env(MAP_DB) : "$build_dir/global_route.odb"}]
set text [expr {[info exists ::env(MAP_TEXT)] ? $::env(MAP_TEXT) : "$build_dir/reports/route_map.txt"}]
read_db $database

set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "route map: $database holds no global route"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set rows [llength $grid_y]
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    lappend layers $layer
  }
}

# Wires of the top's nets from the guides, one for each gcell that a guide passes along its
# layer's direction, so that the slices' own metal, which the router books as used, stays out.
# Each gcell shows the fuller of its two directions.
array set wires {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[lsearch -exact $layers $layer] < 0} continue
    set box [$guide getBox]
    set x0 [lsearch -exact -integer -sorted $grid_x [$box xMin]]
    set x1 [lsearch -exact -integer -sorted $grid_x [$box xMax]]
    set y0 [lsearch -exact -integer -sorted $grid_y [$box yMin]]
    set y1 [lsearch -exact -integer -sorted $grid_y [$box yMax]]
    if {$x1 < 0} {
      set x1 $columns
    }
    if {$y1 < 0} {
      set y1 $rows
    }
    if {$x0 < 0 || $y0 < 0 || ($x1 - $x0 < 2 && $y1 - $y0 < 2)} continue
    set direction [string index [$layer getDirection] 0]
    for {set x $x0} {$x < $x1} {incr x} {
      for {set y $y0} {$y < $y1} {incr y} {
        incr wires($direction,$x,$y)
      }
    }
  }
}

set out [open $text w]
puts $out "gcells $columns $rows [$block getDbUnitsPerMicron] [lindex $grid_x 1]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "kva_slice"} {
    puts $out "slice [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  } elseif {[string match scan_route_* [$inst getName]]} {
    puts $out "repeater [$box xMin] [$box yMin]"
  }
}
for {set y 0} {$y < $rows} {incr y} {
  set line {}
  for {set x 0} {$x < $columns} {incr x} {
    set fullest 0
    foreach direction {H V} {
      set capacity 0
      foreach layer $layers {
        if {[string index [$layer getDirection] 0] eq $direction} {
          set capacity [expr {$capacity + [$grid getCapacity $layer $x $y]}]
        }
      }
      set used [expr {[info exists wires($direction,$x,$y)] ? $wires($direction,$x,$y) : 0}]
      if {$capacity > 0} {
        set fullest [expr {max($fullest, round(100.0 * $used / $capacity))}]
      }
    }
    lappend line [expr {min(252, $fullest)}]
  }
  puts $out "row $y $line"
}
close $out
puts "route map: wrote $text"
