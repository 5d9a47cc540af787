# kva_top ECO sessions: legalizing and routing again what a repair changed

# Master, location and status of every cell, before the repair
proc record_cells {block} {
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $placed
}

# New and resized cells are legalized around the cells that stay, whose wires are kept. The wires
# of every net on a new, resized or moved cell are routed again, and nothing is routed when the
# repair changed nothing. global_route -start_incremental must come before the repair.
proc legalize_and_route {block placed drc_report} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
      lappend changed $inst
    } elseif {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $placed $name] 2]
    }
  }
  check_placement -verbose

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 1] eq [$inst getLocation] &&
        [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $changed] cells new or resized, [dict size $touched] nets routed again"
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  global_route -end_incremental

  if {[dict size $touched]} {
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 24
  }
}

# Kit, memory and slice views of an ECO session, the slice's by the names in views
proc read_eco_libraries {slice_views views} {
  global kit_tech_lef kit_cell_lefs kit_macro_lefs kit_macro_libs
  read_lef $kit_tech_lef
  foreach lef [concat $kit_cell_lefs $kit_macro_lefs [list $slice_views/kva_slice.lef]] {
    read_lef $lef
  }
  foreach corner {SS TT FF} {
    foreach lib [kit_cell_libs $corner] {
      read_liberty $lib
    }
  }
  foreach lib $kit_macro_libs {
    read_liberty $lib
  }
  foreach view $views {
    read_liberty $slice_views/kva_slice_$view.lib
  }
}
