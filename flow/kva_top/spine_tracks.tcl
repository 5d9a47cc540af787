# Global route use of the spine, the south edge strip and the channels, with the overflow by place

set build_dir $::env(BUILD_DIR)
set database [expr {[info exists ::env(TRACKS_DB)] ? $::env(TRACKS_DB) : "$build_dir/global_route.odb"}]
set congestion [expr {[info exists ::env(TRACKS_CONGESTION)] ? $::env(TRACKS_CONGESTION) : \
  "$build_dir/reports/congestion_repaired.rpt"}]
set report_file [expr {[info exists ::env(TRACKS_REPORT)] ? $::env(TRACKS_REPORT) : \
  "$build_dir/reports/spine_tracks.txt"}]
foreach file [list $database $congestion] {
  if {![file exists $file]} {
    error "spine tracks: $file is missing"
  }
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "spine tracks: $database holds no global route"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set horizontal {}
set vertical {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} continue
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lappend horizontal $layer
  } else {
    lappend vertical $layer
  }
}

set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kva_slice"} continue
  regexp {(\d+)$} [$inst getName] -> index
  set box [$inst getBBox]
  dict set slice_boxes $index [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {expr {double($value) / $dbu}}]
}
if {[dict size $slice_boxes] != 8} {
  error "spine tracks: expected eight slices, found [dict size $slice_boxes]"
}
proc edge {slice side} {
  lindex [dict get $::slice_boxes $slice] [lsearch {west south east north} $side]
}

# Wires across each gcell boundary, counted from the route guides
# A guide box on a layer of the band's direction that crosses a gcell boundary inside the band is
# one wire across that boundary. Via patches are one gcell long and cross none.
set spine_low [edge 4 north]
set spine_high [edge 0 south]
set band 16.0
set strip_high [edge 4 south]
set bands [list \
  spine HORIZONTAL $spine_low $spine_high \
  bands HORIZONTAL [expr {$spine_low - $band}] [expr {$spine_high + $band}] \
  strip HORIZONTAL 0.0 $strip_high]
foreach channel {0 1 2} {
  lappend bands channel$channel VERTICAL [edge $channel east] [edge [expr {$channel + 1}] west]
}
foreach {name direction low high} $bands {
  set steps($name) [dict create]
  set routes($name) [dict create]
}
# Nets of the slices' scan wires, from each scan pin through repeaters to its port
set scan_nets [dict create]
set pending {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kva_slice"} continue
  foreach term [$inst getITerms] {
    if {[string match scan_in* [[$term getMTerm] getName]] || [string match scan_out* [[$term getMTerm] getName]]} {
      lappend pending [$term getNet]
    }
  }
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $scan_nets [$net getName]]} continue
  dict set scan_nets [$net getName] 1
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    lappend pending [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
  }
}

foreach net [$block getNets] {
  set route [dict exists $scan_nets [$net getName]]
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set level [$layer getRoutingLevel]
    if {$level < 2 || $level > 7} continue
    set box [$guide getBox]
    set direction [$layer getDirection]
    if {$direction eq "HORIZONTAL"} {
      set across [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set first [lsearch -exact -integer -sorted $grid_x [$box xMin]]
      set last [lsearch -exact -integer -sorted $grid_x [$box xMax]]
    } else {
      set across [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set first [lsearch -exact -integer -sorted $grid_y [$box yMin]]
      set last [lsearch -exact -integer -sorted $grid_y [$box yMax]]
    }
    if {$first < 0 || $last < 0 || $last - $first < 2} continue
    foreach {name band_direction low high} $bands {
      if {$band_direction ne $direction || $across < $low || $across > $high} continue
      dict incr steps($name) [expr {$first + 1}]
      dict incr steps($name) $last -1
      if {$route} {
        dict incr routes($name) [expr {$first + 1}]
        dict incr routes($name) $last -1
      }
    }
  }
}

# Running sums of the steps give the wires across each boundary
proc crossings {steps count} {
  set wires {}
  set total 0
  for {set index 0} {$index < $count} {incr index} {
    if {[dict exists $steps $index]} {
      incr total [dict get $steps $index]
    }
    lappend wires $total
  }
  return $wires
}
foreach {name direction low high} $bands {
  set lines [expr {$direction eq "HORIZONTAL" ? $grid_x : $grid_y}]
  set wires($name) [crossings $steps($name) [llength $lines]]
  set route_wires($name) [crossings $routes($name) [llength $lines]]
}

# Worst boundary between two coordinates, outside the skipped spans: position, wires, scan wires
# and the boundary's index
proc worst_cut {name lines low high {skip {}}} {
  global wires route_wires dbu
  set worst {}
  set most -1
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set position [expr {double([lindex $lines $index]) / $dbu}]
    if {$position < $low || $position > $high} continue
    set inside 0
    foreach {skip_low skip_high} $skip {
      if {$position > $skip_low && $position < $skip_high} {
        set inside 1
      }
    }
    if {$inside} continue
    set count [lindex $wires($name) $index]
    if {$count > $most} {
      set most $count
      set worst [list $position $count [lindex $route_wires($name) $index] $index]
    }
  }
  return $worst
}

# Horizontal capacity of the spine proper at one boundary, from the router's grid
proc spine_capacity {index} {
  global grid grid_y horizontal spine_low spine_high dbu
  set capacity 0
  for {set row 0} {$row < [llength $grid_y] - 1} {incr row} {
    set centre [expr {([lindex $grid_y $row] + [lindex $grid_y [expr {$row + 1}]]) / 2.0 / $dbu}]
    if {$centre < $spine_low || $centre > $spine_high} continue
    foreach layer $horizontal {
      set capacity [expr {$capacity + [$grid getCapacity $layer $index $row]}]
    }
  }
  return $capacity
}

set out [open $report_file w]
puts $out "database $database"

# Spine by stretch
# A stretch runs from one column's scan inputs to the next column's, as in the specification's
# count, and its cuts are taken over the slices, since the channels hold the stops' own wiring
# across the whole corridor. The corridor is the spine between the slices' halos with the M6
# bands of 16 um inside each slice along it, against the 900 usable tracks that the
# specification counts.
set channel_spans {}
foreach channel {0 1 2} {
  lappend channel_spans [edge $channel east] [edge [expr {$channel + 1}] west]
}
set stretches [list "west end" [edge 0 west] [expr {[edge 0 west] + 2.0}]]
foreach column {0 1 2} {
  lappend stretches "column $column" [expr {[edge $column west] + 3.0}] [expr {[edge [expr {$column + 1}] west] + 2.0}]
}
lappend stretches "column 3" [expr {[edge 3 west] + 3.0}] [edge 3 east]
puts $out "\nspine, wires across the worst cut of each stretch (M2 to M7)"
puts $out [format "%-10s %-12s %7s %14s %6s %8s %6s %6s" stretch "x (um)" "cut at" "spine" bands total "of 900" scan]
foreach {name low high} $stretches {
  lassign [worst_cut bands $grid_x $low $high $channel_spans] cut total scan index
  set spine [lindex $wires(spine) $index]
  puts $out [format "%-10s %4.0f to %-4.0f %7.1f %5d of %-5.0f %6d %8d %5.0f%% %6d" $name $low $high $cut \
    $spine [spine_capacity $index] [expr {$total - $spine}] $total [expr {100.0 * $total / 900}] $scan]
}

# South edge strip, from the ports to the last channel
puts $out "\nsouth edge strip, wires across the worst cut (of about 200 usable)"
set strip_stretches [list "west region" 3.0 [edge 0 west]]
foreach column {0 1 2 3} {
  lappend strip_stretches "column $column" [edge $column west] [edge $column east]
}
foreach {name low high} $strip_stretches {
  lassign [worst_cut strip $grid_x $low $high] cut total scan
  puts $out [format "%-11s %4.0f to %-4.0f at x %6.1f: %4d wires, %4d of them scan" $name $low $high $cut $total $scan]
}

# Channels, vertical wires across each half
puts $out "\nchannels, wires across the worst cut of each half"
foreach channel {0 1 2} {
  foreach {half low high} [list south [edge 4 south] $spine_low north $spine_high [edge 0 north]] {
    lassign [worst_cut channel$channel $grid_y $low $high] cut total scan
    puts $out [format "channel %d %-5s at y %6.1f: %4d wires, %4d of them scan" $channel $half $cut $total $scan]
  }
}

# Overflow by place, from the router's congestion report after repair
set places [list \
  "west end of the spine, x 40 to 60" {40 60} [list [expr {$spine_low - $band}] [expr {$spine_high + $band}]]]
foreach column {0 1 2 3} {
  lappend places "spine over column $column" [list [expr {max(60.0, [edge $column west])}] [edge $column east]] \
    [list [expr {$spine_low - $band}] [expr {$spine_high + $band}]]
}
foreach channel {0 1 2} {
  lappend places "channel $channel" [list [edge $channel east] [edge [expr {$channel + 1}] west]] {0 1e9}
}
lappend places "south edge strip" {0 1e9} [list 0 $strip_high] \
  "north edge strip" {0 1e9} [list [edge 0 north] 1e9] \
  "west region" [list 0 [edge 0 west]] {0 1e9}
set totals [dict create]
set total 0
set cells 0
set source [open $congestion]
while {[gets $source line] >= 0} {
  if {[regexp {congestion:(\d+)} $line -> excess]} {
    continue
  }
  if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} continue
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  incr total $excess
  incr cells
  set place elsewhere
  foreach {name xs ys} $places {
    if {$x >= [lindex $xs 0] && $x < [lindex $xs 1] && $y >= [lindex $ys 0] && $y < [lindex $ys 1]} {
      set place $name
      break
    }
  }
  dict incr totals $place $excess
}
close $source
puts $out "\noverflow after repair by place: $total tracks on $cells gcells"
foreach {name - -} [concat $places {elsewhere - -}] {
  if {[dict exists $totals $name]} {
    puts $out [format "  %-36s %5d" $name [dict get $totals $name]]
  }
}
close $out
puts "spine tracks: wrote $report_file"
