# Scan wires of columns 1 to 3 along the south edge strip and the channels, on held repeaters

# Each scan input of a slice in columns 1 to 3 runs from its port buffer east along the south
# edge strip, up the channel west of its column and into the spine beside its pin. Each scan
# output runs west along the spine over its own column to that channel, down it and back west
# along the strip to its port buffer. Repeaters stand at the corners and at most
# scan_route_step apart, fixed where they are placed, and they and their nets are dont_touch,
# so that repair neither moves nor rebuffers them. Column 0's wires stay in the spine and are
# left to repair.
set scan_route_step 40.0
set scan_route_master [[ord::get_db] findMaster INVx6_ASAP7_75t_SL]
set scan_route_columns {1 2 3}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]

proc microns {value} {
  expr {double($value) / $::dbu}
}

# Slices, channels and the south strip
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kva_slice"} continue
  regexp {(\d+)$} [$inst getName] -> index
  set box [$inst getBBox]
  dict set slice_boxes $index [list [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}
set halo 0.5
set spine_south [expr {[lindex [dict get $slice_boxes 4] 3] + $halo}]
set spine_north [expr {[lindex [dict get $slice_boxes 0] 1] - $halo}]
set strip_north [expr {[lindex [dict get $slice_boxes 4] 1] - $halo}]

# Rows by band, and the fixed cells already in them
set strip_rows {}
set spine_rows {}
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [microns [$box yMin]]
  set high [microns [$box yMax]]
  if {$high <= $strip_north + 1e-6} {
    lappend strip_rows $low
  }
  if {$low >= $spine_south - 1e-6 && $high <= $spine_north + 1e-6} {
    lappend spine_rows $low
  }
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] $row]
}
set strip_rows [lsort -real -unique $strip_rows]
set spine_rows [lsort -real -unique $spine_rows]
if {[llength $strip_rows] < 8 || [llength $spine_rows] < 8} {
  error "scan routes: [llength $strip_rows] strip rows and [llength $spine_rows] spine rows"
}

set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Free sites nearest to a point, in the row at y or the rows next to it
proc hold_at {inst x y rows} {
  global block dbu site_step row_spans taken
  set width [[$inst getMaster] getWidth]
  set target_x [expr {round($x * $dbu)}]
  set ordered [lmap pair [lsort -real -index 0 [lmap row_y $rows {list [expr {abs($row_y - $y)}] $row_y}]] {
    lindex $pair 1
  }]
  foreach row_y [lrange $ordered 0 5] {
    set key [expr {round($row_y * $dbu)}]
    if {![dict exists $row_spans $key]} continue
    foreach span [dict get $row_spans $key] {
      lassign $span row_low row_high row
      if {$target_x < $row_low - 10 * $dbu || $target_x > $row_high + 10 * $dbu} continue
      set busy [expr {[dict exists $taken $key] ? [dict get $taken $key] : {}}]
      set start [expr {$row_low + (($target_x - $row_low) / $site_step) * $site_step}]
      for {set step 0} {$step < 400} {incr step} {
        set offset [expr {(($step + 1) / 2) * ($step % 2 ? 1 : -1) * $site_step}]
        set low [expr {$start + $offset}]
        set high [expr {$low + $width}]
        if {$low < $row_low || $high > $row_high} continue
        set clear 1
        foreach other $busy {
          if {$low < [lindex $other 1] && $high > [lindex $other 0]} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        $inst setOrient [$row getOrient]
        $inst setLocation $low $key
        $inst setPlacementStatus FIRM
        dict lappend taken $key [list $low $high]
        return
      }
    }
  }
  error "scan routes: no free site for [$inst getName] near $x $y"
}

# Repeater positions along a path of corners, none of its pieces longer than the step
proc path_points {corners} {
  global scan_route_step
  set points {}
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set pieces [expr {max(1, int(ceil($length / $scan_route_step - 1e-6)))}]
    for {set piece 1} {$piece <= $pieces} {incr piece} {
      lappend points [list [expr {$x0 + ($x1 - $x0) * $piece / $pieces}] \
        [expr {$y0 + ($y1 - $y0) * $piece / $pieces}]]
    }
  }
  lrange $points 0 end-1
}

# One net split by a chain of held repeaters at the points, from its driver's side
# The nets take names of their own, apart from the repeaters' names: the sign-off's extraction
# found no parasitics on nets named as an instance.
proc hold_chain {name net sink points bands} {
  global block scan_route_master held_cells held_nets
  lappend held_nets [$net getName]
  $sink disconnect
  set index 0
  foreach point $points band $bands {
    set inst [odb::dbInst_create $block $scan_route_master ${name}_$index]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_wire$index]
    [$inst findITerm Y] connect $net
    hold_at $inst {*}$point $band
    lappend held_cells [$inst getName]
    lappend held_nets [$net getName]
    incr index
  }
  $sink connect $net
  return $index
}

proc only_other_end {term} {
  set net [$term getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
    error "scan routes: [[$term getInst] getName]/[[$term getMTerm] getName] is not on a net of two pins"
  }
  foreach other [$net getITerms] {
    if {$other ne $term} {
      return $other
    }
  }
}

proc location {term} {
  lassign [$term getAvgXY] found x y
  list [microns $x] [microns $y]
}

# Band of rows for a point: the strip, the spine, or every row
proc band_of {point} {
  global strip_rows spine_rows all_rows strip_north spine_south spine_north
  set y [lindex $point 1]
  if {$y <= $strip_north} {
    return $strip_rows
  }
  if {$y >= $spine_south && $y <= $spine_north} {
    return $spine_rows
  }
  return $all_rows
}
set all_rows [lsort -real -unique [concat $strip_rows $spine_rows [lmap key [dict keys $row_spans] {microns $key}]]]

set held_cells {}
set held_nets {}
set chain_count 0
set repeater_count 0
foreach column $scan_route_columns {
  set channel_west [expr {[lindex [dict get $slice_boxes [expr {$column - 1}]] 2] + $halo}]
  set channel_east [expr {[lindex [dict get $slice_boxes $column] 0] - $halo}]
  set lane 0
  foreach slice [list $column [expr {$column + 4}]] {
    set inst [$block findInst u_slice$slice]
    set north [expr {$slice < 4}]
    # Spine rows nearest the slice's own edge
    set near_rows [expr {$north ? [lrange $spine_rows end-4 end] : [lrange $spine_rows 0 4]}]
    for {set bit 0} {$bit < 12} {incr bit} {
      foreach direction {in out} {
        set pin [$inst findITerm scan_${direction}\[$bit\]]
        set port_buffer [[only_other_end $pin] getInst]
        lassign [location [$port_buffer findITerm A]] buffer_x buffer_y
        lassign [location $pin] pin_x pin_y
        # Ten wires of the column share each channel track group, and the strip rows are
        # dealt out in turn, so that neither the channel nor the strip puts the repeaters of
        # many wires on one spot.
        set channel_x [expr {$channel_west + 1.0 + ($lane % 10) * ($channel_east - $channel_west - 2.0) / 9.0}]
        set strip_y [lindex $strip_rows [expr {$chain_count % [llength $strip_rows]}]]
        set spine_y [lindex $near_rows [expr {$lane % [llength $near_rows]}]]
        if {$direction eq "in"} {
          set corners [list [list $buffer_x $buffer_y] [list $buffer_x $strip_y] [list $channel_x $strip_y] \
            [list $channel_x $spine_y] [list $pin_x $pin_y]]
          set points [path_points $corners]
          set net [$pin getNet]
          set sink $pin
        } else {
          set start_x [expr {$pin_x - 1.0}]
          set corners [list [list $start_x $spine_y] [list $channel_x $spine_y] [list $channel_x $strip_y] \
            [list $buffer_x $strip_y] [list $buffer_x $buffer_y]]
          set points [concat [list [list $start_x $spine_y]] [path_points $corners]]
          set net [$pin getNet]
          set sink [$port_buffer findITerm A]
        }
        # The first point of an input beside its port buffer is left out, since the buffer
        # stands there already.
        set points [lmap point $points {
          if {abs([lindex $point 0] - $buffer_x) + abs([lindex $point 1] - $buffer_y) < 10.0} continue
          set point
        }]
        # The repeaters are inverters, so each chain takes an even number of them.
        if {[llength $points] % 2} {
          lassign [lindex $points 0] x0 y0
          lassign [lindex $points 1] x1 y1
          set points [linsert $points 1 [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]]
        }
        set bands [lmap point $points {band_of $point}]
        incr repeater_count [hold_chain scan_route_${slice}_${direction}$bit $net $sink $points $bands]
        incr chain_count
        incr lane
      }
    }
  }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
puts "scan routes: $chain_count wires of columns [join $scan_route_columns {, }], $repeater_count repeaters held"
