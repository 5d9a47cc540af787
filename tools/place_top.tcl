# laypnr settings for the top's placement, sourced by flow/kva_top/place.tcl before global placement
# and again by flow/kva_top/import.tcl, since the placed DEF that the later stages start from
# carries none of them.

# Nets of a repeater tree, from seed nets up to the driver or down to the loads through buffers
# and inverters
proc repeater_nets {seeds upstream} {
  set found [dict create]
  set pending $seeds
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $found $net]} continue
    dict set found $net 1
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      if {$upstream && [$term isOutputSignal]} {
        lappend pending [[$inst findITerm A] getNet]
      } elseif {!$upstream && [$term isInputSignal]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  lmap net [dict keys $found] {get_nets -quiet [$net getName]}
}

# Long wires on the upper layers
# The request buses and flush lines run along the spine to the far slices, and the raw engine
# reset crosses the die to each column's synchronizer. They go on M6 and M7, whose resistance
# is about a third of the average that the estimate otherwise takes, and the repeaters that
# repair puts on them inherit the layers. The request bus from hash stage 2 to dispatch's
# copies along the spine is one of them, seeded at the copies' data pins. Columns 0 and 1 take
# their requests from copies under their pins, so their request pins are left out: forced up
# to M6 and M7, those few microns of wire took a via stack each way beside the slice pins, and
# detailed routing started from twice the violations.
set top_block [ord::get_db_block]
set bus_seeds {}
foreach inst [$top_block getInsts] {
  if {[string match u_dispatch.copy_data* [$inst getName]]} {
    set term [$inst findITerm D]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      lappend bus_seeds [$term getNet]
    }
    continue
  }
  if {[[$inst getMaster] getName] ne "kva_slice" || [regexp {[0145]$} [$inst getName]]} continue
  foreach term [$inst getITerms] {
    if {[string match req_* [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
      lappend bus_seeds [$term getNet]
    }
  }
}
set bus_nets [repeater_nets [lsort -unique $bus_seeds] 1]
set reset_nets [repeater_nets [list [[$top_block findBTerm rst_eng_n] getNet]] 0]
set_net_routing -layers M6-M7 [concat $bus_nets $reset_nets]
puts "upper layers for [llength $bus_nets] request nets and [llength $reset_nets] nets of the engine reset"

# The release of a column reaches its stop's pointer flops through a repeater chain of some
# 700 um wherever the placer draws the stop away from its column, and missed recovery by
# 18 ps on the lower layers. The column resets go on M6 and M7 as well.
set column_resets [get_nets -of_objects [get_pins -hierarchical *g_column*u_reset_sync*u_bypass_mux/Y]]
if {[llength $column_resets] != 4} {
  error "expected four column reset nets, found [llength $column_resets]"
}
set column_reset_nets [repeater_nets [lmap net $column_resets {$top_block findNet [get_full_name $net]}] 0]
set_net_routing -layers M6-M7 $column_reset_nets

# No noise cures
# Without set_signoff_aim, repair still sharpens the edges of nets into the slices and over them
# against switching neighbours, which no limit of the sign-off asks for. On the global routes that
# took 27,433 buffers on 14,611 nets, most of them request bus bits, and left the far bus 1.8 ns
# short. The setting is kept in the database from the import on.
set_signoff_parts -noise_cures 0

# Scan routes
# The placement stage holds the repeaters of the slices' scan wires of columns 1 to 3 and their
# nets with dont_touch, which the placed DEF does not carry, so they are held again here.
set scan_route_cells [get_cells -quiet scan_route_*]
if {[llength $scan_route_cells]} {
  set_dont_touch $scan_route_cells
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $scan_route_cells]]
  puts "scan routes: [llength $scan_route_cells] repeaters held"
}
