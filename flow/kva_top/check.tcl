# kva_top floorplan and scan targets, held against the placed top
# Every check prints PASS or FAIL, a check that cannot run fails, and the run exits 1 on
# any failure.

# The plan gives the top no utilization of its own, so the slice's 62% is its ceiling.
set targets [dict create \
  side_margin_um 3.0 \
  west_width_um 52.0 \
  channel_um 11.988 \
  width_tolerance_um 2.0 \
  aspect_min 2.8 \
  aspect_max 3.2 \
  die_area_max_um2 216000.0 \
  utilization_max_pct 62.0 \
  slice_keepout_um 0.5 \
  slice_master kva_slice \
  fifo_master fakeregfile_128x64 \
  fifo_orientation MY \
  channel_max_um 12.0 \
  channel_min_um 11.5 \
  pin_edges {
    cxl_* west clk_cxl west rst_cxl_n west
    clk_eng south clk_scan south rst_eng_n south scan_* south axi_* south clk_cfg_out south
  } \
  south_corner_pins {clk_eng clk_scan rst_eng_n scan_*} \
  south_corner_um 24.0 \
  pin_layers {M4 M5 M6 M7} \
  top_routing_layer M7 \
  scan_enable scan_en \
  plain_flop_masters {^(DFFHQN|DFFLQN|DFFHQ|DFFLQ)x} \
  plain_flop_names {sync_stage|reset_stage} \
  scan_flop_masters {^SDF[HL]x}]

source $::env(FLOW_ROOT)/flow/common/kit.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $::env(SLICE_LEF)] {
  read_lef $lef
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $::env(FLOW_ROOT)/flow/common/floorplan_procs.tcl

proc slice_index {inst} {
  regexp {(\d+)$} [$inst getName] -> index
  return $index
}

set die [$block getDieArea]
set core [$block getCoreArea]
set slices {}
set fifos {}
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq [dict get $targets slice_master]} {
    lappend slices $inst
  } elseif {$master eq [dict get $targets fifo_master]} {
    lappend fifos $inst
  } elseif {![[$inst getMaster] isBlock]} {
    lappend cells $inst
  }
}

# Outline
# The width follows the slice: the west region, four slices and three channels between the side
# margins. The die must stand at 3 to 1 within the plan's range, inside the locked area goal.
run_check outline {
  if {![llength $slices]} {
    error "no slice placed"
  }
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set slice_width [microns [[[lindex $slices 0] getMaster] getWidth]]
  set wanted [expr {2 * [dict get $targets side_margin_um] + [dict get $targets west_width_um] \
    + 4 * $slice_width + 3 * [dict get $targets channel_um]}]
  set slack [dict get $targets width_tolerance_um]
  verdict outline [expr {abs($width - $wanted) <= $slack}] \
    [format "die %.3f x %.3f um, width %.1f +- %.1f um wanted for %.3f um slices" $width $height $wanted $slack $slice_width]

  set aspect [expr {$width / $height}]
  set low [dict get $targets aspect_min]
  set high [dict get $targets aspect_max]
  verdict aspect_ratio [expr {$aspect >= $low && $aspect <= $high}] \
    [format "%.2f to 1 (%.3f / %.3f um), %.1f to %.1f wanted" $aspect $width $height $low $high]

  set area [expr {$width * $height}]
  set limit [dict get $targets die_area_max_um2]
  verdict die_area [expr {$area <= $limit}] [format "%.0f um2 (limit %.0f um2)" $area $limit]
}

# Utilization of the core that the slices and FIFO macros leave free
run_check utilization {
  set macro_area 0.0
  foreach inst [concat $slices $fifos] {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  set cell_area 0.0
  set unplaced 0
  foreach inst $cells {
    if {![$inst isPlaced]} {
      incr unplaced
    }
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set free [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
  set percent [expr {100.0 * $cell_area / $free}]
  set limit [dict get $targets utilization_max_pct]
  verdict utilization [expr {$percent <= $limit && $unplaced == 0}] \
    [format "%.1f%% of %.0f um2 free core (limit %.1f%%), %d cells unplaced" $percent $free $limit $unplaced]
}

# Slices and FIFO macros: eight slices in two rows of four, each with its spine pins toward
# the spine, and ten FIFO macros with their pins turned east
run_check macro_orientation {
  set faults {}
  if {[llength $slices] != 8} {
    lappend faults "[llength $slices] slices"
  }
  set spine_low [microns [$die yMax]]
  set spine_high 0.0
  foreach inst $slices {
    set box [$inst getBBox]
    if {[slice_index $inst] < 4} {
      set spine_high [expr {max($spine_high, [microns [$box yMin]])}]
    } else {
      set spine_low [expr {min($spine_low, [microns [$box yMax]])}]
    }
  }
  foreach inst $slices {
    set pin_box [[$inst findITerm clk_eng] getBBox]
    set pin_y [microns [$pin_box yMin]]
    if {$pin_y < $spine_low - 1.0 || $pin_y > $spine_high + 1.0} {
      lappend faults "[$inst getName] [$inst getOrient] has its spine pins at y [format %.1f $pin_y]"
    }
  }
  if {[llength $fifos] != 10} {
    lappend faults "[llength $fifos] FIFO macros"
  }
  foreach inst $fifos {
    if {[$inst getOrient] ne [dict get $targets fifo_orientation]} {
      lappend faults "[$inst getName] [$inst getOrient]"
    }
  }
  verdict macro_orientation [expr {[llength $faults] == 0}] \
    "[llength $slices] slices, [llength $fifos] FIFO macros, faults: [lrange $faults 0 4]"
}

# Channels between the columns and the spine between the rows
run_check channel_widths {
  set faults {}
  set widths {}
  set columns [dict create]
  foreach inst $slices {
    dict lappend columns [expr {[slice_index $inst] % 4}] [$inst getBBox]
  }
  for {set column 0} {$column < 3} {incr column} {
    foreach west [dict get $columns $column] east [dict get $columns [expr {$column + 1}]] {
      lappend widths [expr {[microns [$east xMin]] - [microns [$west xMax]]}]
    }
  }
  foreach north [dict get $columns 0] {
    foreach south [dict get $columns 0] {
      if {[$north yMin] > [$south yMax]} {
        lappend widths [expr {[microns [$north yMin]] - [microns [$south yMax]]}]
      }
    }
  }
  foreach width $widths {
    if {$width > [dict get $targets channel_max_um] || $width < [dict get $targets channel_min_um]} {
      lappend faults [format %.3f $width]
    }
  }
  verdict channel_widths [expr {[llength $widths] == 7 && [llength $faults] == 0}] \
    "[llength $widths] gaps of [lsort -unique [lmap width $widths {format %.3f $width}]] um, wanted\
     [dict get $targets channel_min_um] to [dict get $targets channel_max_um], outside: $faults"
}

# No cell in a slice's halo
run_check keepout {
  set keepout [ord::microns_to_dbu [dict get $targets slice_keepout_um]]
  set zones {}
  foreach inst $slices {
    set box [$inst getBBox]
    lappend zones [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
  set intruders {}
  foreach inst $cells {
    set box [$inst getBBox]
    foreach zone $zones {
      lassign $zone x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  verdict keepout [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within [dict get $targets slice_keepout_um] um of a slice [lrange $intruders 0 4]"
}

# Pins: CXL on the west edge, the engine clock and scan beside the southwest corner, AXI south
# of the west region, and each channel's port on the die edge outside its own slice
run_check pin_sides {
  set slice_span [dict create]
  foreach inst $slices {
    set box [$inst getBBox]
    dict set slice_span [slice_index $inst] [list [$box xMin] [$box xMax]]
  }
  set corner [ord::microns_to_dbu [dict get $targets south_corner_um]]
  set west_end [$die xMax]
  foreach inst $slices {
    set west_end [expr {min($west_end, [[$inst getBBox] xMin])}]
  }
  set misplaced {}
  set placed 0
  foreach term [$block getBTerms] {
    set type [$term getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    set name [$term getName]
    set edge ""
    set span [list [$die xMin] [$die xMax]]
    if {[regexp {^(?:mc(\d)_|clk_mc(\d)$|rst_mc(\d)_n$)} $name -> a b c]} {
      set index "$a$b$c"
      set edge [expr {$index < 4 ? "north" : "south"}]
      set span [dict get $slice_span $index]
    } else {
      dict for {pattern wanted} [dict get $targets pin_edges] {
        if {[string match $pattern $name]} {
          set edge $wanted
          break
        }
      }
      foreach pattern [dict get $targets south_corner_pins] {
        if {[string match $pattern $name]} {
          set span [list [$die xMin] [expr {[$die xMin] + $corner}]]
        }
      }
      if {[string match axi_* $name] || $name eq "clk_cfg_out"} {
        set span [list [$die xMin] $west_end]
      }
    }
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        incr placed
        set layer [[$box getTechLayer] getName]
        set side other
        if {[$box yMax] == [$die yMax]} { set side north }
        if {[$box yMin] == [$die yMin]} { set side south }
        if {[$box xMin] == [$die xMin]} { set side west }
        if {[$box xMax] == [$die xMax]} { set side east }
        set inside [expr {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]}]
        if {$side ne $edge || !$inside || $layer ni [dict get $targets pin_layers]} {
          lappend misplaced "$name ($side, $layer)"
        }
      }
    }
    if {![llength [$term getBPins]]} {
      lappend misplaced "$name (no pin)"
    }
  }
  verdict pin_sides [expr {[llength $misplaced] == 0 && $placed > 0}] \
    "$placed pin shapes, [llength $misplaced] off their edge, span or layer [lrange $misplaced 0 4]"
}

# Routing layers: the router's range, and no signal wire above it
run_check routing_layers {
  set top [$tech findLayer [dict get $targets top_routing_layer]]
  set top_level [$top getRoutingLevel]
  set range_ok [expr {[$block getMaxRoutingLayer] == $top_level}]
  set above 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
  verdict routing_layers [expr {$range_ok && $above == 0}] \
    "router's top layer level [$block getMaxRoutingLayer] (wanted $top_level), $above signal shapes above [$top getName]"
}

# Scan: every flop outside the synchronizers is a scan flop on the scan enable
run_check scan_flops {
  scan_flop_census $cells
}

puts "[expr {$failures ? {FAIL} : {PASS}}]: $failures checks failed"
if {$failures} {
  exit 1
}
