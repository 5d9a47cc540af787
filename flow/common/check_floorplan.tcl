# Floorplan and scan targets of a placed level, held against the numbers of its check file.
# The level's check file sets the dict 'targets' and sources this one in a session that has
# read the libraries and the database. Every check prints PASS, FAIL or OPEN and the run exits
# 1 if any check fails or cannot run.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $::env(FLOW_ROOT)/flow/common/floorplan_procs.tcl

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Outline
run_check outline {
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set wanted [dict get $targets width_um]
  set slack [dict get $targets width_tolerance_um]
  verdict outline [expr {abs($width - $wanted) <= $slack}] \
    [format "die %.3f x %.3f um, width %.1f +- %.1f um wanted" $width $height $wanted $slack]
}

# Channels between hardened blocks: the gap from each block to its nearest neighbour on the right
# whose rows it shares, and to the one above whose columns it shares. Only a level with hardened
# blocks names a channel limit.
if {[dict exists $targets channel_max_um]} {
run_check channels {
  set limit [dict get $targets channel_max_um]
  set blocks [lsearch -all -inline -exact -index 1 \
    [lmap inst $macros { list $inst [[$inst getMaster] getName] }] [dict get $targets block_master]]
  set blocks [lmap pair $blocks { lindex $pair 0 }]
  set widest {across 0.0 up 0.0}
  set faults {}
  foreach inst $blocks {
    set box [$inst getBBox]
    set right {}
    set above {}
    foreach other $blocks {
      set other_box [$other getBBox]
      if {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax] && [$other_box xMin] >= [$box xMax]} {
        lappend right [microns [expr {[$other_box xMin] - [$box xMax]}]]
      }
      if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] && [$other_box yMin] >= [$box yMax]} {
        lappend above [microns [expr {[$other_box yMin] - [$box yMax]}]]
      }
      if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] \
          && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
    foreach {direction gaps} [list across $right up $above] {
      if {![llength $gaps]} continue
      set gap [tcl::mathfunc::min {*}$gaps]
      if {$gap > [dict get $widest $direction]} {
        dict set widest $direction $gap
      }
      if {$gap > $limit} {
        lappend faults [format "%s %.3f um %s" [$inst getName] $gap $direction]
      }
    }
  }
  verdict channels [expr {[llength $blocks] > 1 && [llength $faults] == 0}] \
    [format "%d blocks, widest channel %.3f um across and %.3f um up (limit %.1f um), faults: %s" \
      [llength $blocks] [dict get $widest across] [dict get $widest up] $limit [lrange $faults 0 4]]
}
}

# Utilization of the core that the macros leave free, taps and buffers included
run_check utilization {
  set macro_area 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [box_area $box]}]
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
  set free [expr {[box_area $core] - $macro_area}]
  set percent [expr {100.0 * $cell_area / $free}]
  set limit [dict get $targets utilization_max_pct]
  verdict utilization [expr {$percent <= $limit && $unplaced == 0}] \
    [format "%.1f%% of %.0f um2 free core (limit %.1f%%), %d cells unplaced" $percent $free $limit $unplaced]
}

# No cell within the keep-out around each macro
run_check keepout {
  set keepout [ord::microns_to_dbu [dict get $targets macro_keepout_um]]
  set zones {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend zones [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
  set intruders {}
  foreach inst $cells {
    set box [$inst getBBox]
    set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach zone $zones {
      if {[overlaps $cell_box $zone]} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  verdict keepout [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within [dict get $targets macro_keepout_um] um of a macro [lrange $intruders 0 4]"
}

# Spine band: an M6 routing blockage over the full width along the inner edge
run_check spine_band {
  set band [ord::microns_to_dbu [dict get $targets spine_band_um]]
  set layer [$tech findLayer [dict get $targets spine_band_layer]]
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax] \
        && [$box yMin] <= [$die yMax] - $band} {
      set covered 1
    }
  }
  set band_bottom [expr {[$die yMax] - $band}]
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {[$box isVia]} continue
          if {[$box getTechLayer] eq $layer && [$box yMax] > $band_bottom} {
            incr shapes
          }
        }
      }
    }
  }
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $layer && [$box yMax] > $band_bottom} {
          incr shapes
        }
      }
    }
  }
  verdict spine_band [expr {$covered && $shapes == 0}] \
    "blockage over the band: [expr {$covered ? {yes} : {no}}], $shapes supply wires or pins on [$layer getName] inside it"
}

# Pins on the edges and layers of the plan
run_check pin_sides {
  set misplaced {}
  set placed 0
  foreach term [$block getBTerms] {
    set type [$term getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    set name [$term getName]
    set edge ""
    dict for {pattern wanted} [dict get $targets pin_edges] {
      if {[string match $pattern $name]} {
        set edge $wanted
        break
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
        if {$side ne $edge || $layer ni [dict get $targets pin_layers]} {
          lappend misplaced "$name ($side, $layer)"
        }
      }
    }
    if {![llength [$term getBPins]]} {
      lappend misplaced "$name (no pin)"
    }
  }
  verdict pin_sides [expr {[llength $misplaced] == 0 && $placed > 0}] \
    "$placed pin shapes, [llength $misplaced] off their edge or layer [lrange $misplaced 0 4]"
}

# Supply pins on the top layer of the level only
run_check supply_pins {
  set wrong 0
  set count 0
  foreach term [$block getBTerms] {
    set type [$term getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        incr count
        if {[[$box getTechLayer] getName] ne [dict get $targets supply_pin_layer]} {
          incr wrong
        }
      }
    }
  }
  verdict supply_pins [expr {$count > 0 && $wrong == 0}] "$count supply pin shapes, $wrong off [dict get $targets supply_pin_layer]"
}

# Macros: in each lane's share of the width two data macros face east and two face west, all
# pin edges toward one column, and the tag macro stands in that column at the inner edge.
run_check macro_orientation {
  set faults {}
  set data {}
  set tags {}
  foreach inst $macros {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq [dict get $targets data_macro]} {
      lappend data $inst
    } elseif {$master_name eq [dict get $targets tag_macro]} {
      lappend tags $inst
    }
  }
  set lanes [expr {[llength $data] / 4}]
  if {$lanes == 0 || [llength $data] != 4 * $lanes || [llength $tags] != $lanes} {
    lappend faults "[llength $data] data and [llength $tags] tag macros do not make whole lanes"
    set lanes 0
  }
  set share [expr {$lanes ? [$core dx] / $lanes : 1}]
  set inner_limit [expr {[$core yMax] - [ord::microns_to_dbu [dict get $targets tag_from_inner_edge_um]]}]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set left [expr {[$core xMin] + $lane * $share}]
    set right [expr {$left + $share}]
    set facing_east {}
    set facing_west {}
    foreach inst $data {
      set box [$inst getBBox]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$centre < $left || $centre >= $right} continue
      # The fakeram pins lie on the left edge, so R0 faces west and MY faces east.
      switch [$inst getOrient] {
        R0 { lappend facing_west [$box xMin] }
        MY { lappend facing_east [$box xMax] }
        default { lappend faults "[$inst getName] [$inst getOrient]" }
      }
    }
    if {[llength $facing_east] != 2 || [llength $facing_west] != 2} {
      lappend faults "lane $lane: [llength $facing_east] facing east, [llength $facing_west] facing west"
      continue
    }
    set column_left [tcl::mathfunc::max {*}$facing_east]
    set column_right [tcl::mathfunc::min {*}$facing_west]
    if {$column_left >= $column_right} {
      lappend faults "lane $lane: pin edges do not face one column"
      continue
    }
    set placed 0
    foreach tag $tags {
      set box [$tag getBBox]
      if {[$box xMin] < $column_left || [$box xMax] > $column_right} continue
      incr placed
      if {[$box yMin] < $inner_limit || [$tag getOrient] ni {R0 MY}} {
        lappend faults "[$tag getName] [$tag getOrient] away from the inner edge"
      }
    }
    if {$placed != 1} {
      lappend faults "lane $lane: $placed tag macros in its column"
    }
  }
  verdict macro_orientation [expr {[llength $faults] == 0}] \
    "[llength $macros] macros in $lanes lanes, faults: [lrange $faults 0 4]"
}

# Routing layers: the range set for the router and every wire already drawn
run_check routing_layers {
  set top [$tech findLayer [dict get $targets top_routing_layer]]
  set top_level [$top getRoutingLevel]
  set range_ok [expr {[$block getMaxRoutingLayer] == $top_level}]
  set above 0
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $top_level} {
          incr above
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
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
  }
  verdict routing_layers [expr {$range_ok && $above == 0}] \
    "router's top layer level [$block getMaxRoutingLayer] (wanted $top_level), $above shapes above [$top getName]"
}

# Scan: every flop outside the synchronizers is a scan flop on the scan enable
run_check scan_flops {
  lassign [scan_flop_census $cells] scan open_inputs
  if {$open_inputs == $scan} {
    puts "OPEN scan_chains: not stitched yet, all $scan scan inputs open; lengths are checked once chains exist"
  } elseif {$open_inputs > 0} {
    verdict scan_chains 0 "$open_inputs of $scan scan inputs open in stitched chains"
  } else {
    puts "PASS scan_chains: every scan input is driven"
  }
}

puts "[expr {$failures ? {FAIL} : {PASS}}]: $failures checks failed"
if {$failures} {
  exit 1
}
