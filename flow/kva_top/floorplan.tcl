# kva_top floorplan: slices in two rows of four, the west region, pins and grid

source [file dirname [info script]]/setup.tcl

read_verilog $build_dir/synth.v
link_design kva_top
read_sdc $constraints
set_dont_use $kit_dont_use
source $flow_root/flow/common/parasitics.tcl

# Plan sizes in um
set side_margin 3.0
set west_width 52.0
set column_channel 12.0
set spine_width 12.0
set edge_strip 6.0
set slice_halo 0.5
set core_margin 1.08
set port_strip 6.0
set fifo_pin_channel 10.0
set fifo_gap 1.08

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $kit_site]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found
}

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

# Slice outline from its abstract
set slices [instances_of $block kva_slice]
if {[llength $slices] != 8} {
  error "expected eight slices, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# Die from the slice array, rows and sites kept whole
# Channels and the spine are rounded down to whole sites and rows, so they never exceed their width.
set column_pitch [expr {$slice_width + [snap_down $column_channel $site_width]}]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [expr {[snap_up [expr {$side_margin + $west_width}] $site_width] + $column * $column_pitch}]
}
set south_y [snap_up $edge_strip $row_height]
set north_y [expr {$south_y + $slice_height + [snap_down $spine_width $row_height]}]
set die_width [snap_up [expr {[lindex $column_x 3] + $slice_width + $side_margin}] $site_width]
set die_height [snap_up [expr {$north_y + $slice_height + $edge_strip}] $row_height]
puts "die $die_width x $die_height um, slice $slice_width x $slice_height um"

# The core stops short of the die edge, so that the rails of the outer rows lie inside the die.
initialize_floorplan -site $kit_site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# Columns on the tracks of the slices' pins
# The slices' first pins lie on M5, and the import moves each slice onto its nearest M5 track. The
# planned column pitch (189.000 um) is 3937.5 tracks, so moved one by one the columns came half a
# track apart and every other channel was 12.012 um wide (kva_top 24). The columns therefore stand
# on a pitch of whole tracks, the planned one rounded down, from a first column whose pins are on a
# track. The die keeps its planned width, and the import finds every slice on its tracks.
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  if {[[$pin_box getTechLayer] getType] eq "ROUTING"} break
}
set pin_layer [$pin_box getTechLayer]
if {[$pin_layer getDirection] ne "VERTICAL"} {
  error "the slice's first pin is on [$pin_layer getName], which does not run upright"
}
set tracks [[$block findTrackGrid $pin_layer] getGridX]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set planned_x [expr {round([lindex $column_x 0] * $dbu)}]
set off_track [expr {($planned_x + $pin_x - [lindex $tracks 0]) % $track_pitch}]
set first_x [expr {$planned_x - $off_track + ($off_track > $track_pitch / 2 ? $track_pitch : 0)}]
set pitch_tracks [expr {round($column_pitch * $dbu) / $track_pitch}]
set column_x [lmap column {0 1 2 3} {
  expr {double($first_x + $column * $pitch_tracks * $track_pitch) / $dbu}
}]
puts "columns at [lmap x $column_x {format %.3f $x}] um, $pitch_tracks [$pin_layer getName] tracks apart"

# Slices
# Slices 0 to 3 stand in the north row and 4 to 7 in the south row, mirrored about the x axis,
# so that every inner edge faces the spine and every outer edge its channel's pins. The plan
# has the inner edge at the south of the slice's own outline, which puts the north row in R0.
# An abstract with its spine pins at the north is turned the other way round.
set spine_pin [$slice_master findMTerm clk_eng]
set inner_south [expr {[[$spine_pin getBBox] yMin] < [$slice_master getHeight] / 2}]
if {$inner_south} {
  set row_orientation {R0 MX}
} else {
  puts "note: the slice abstract has its spine pins on its north edge, so the north row is MX and the south row R0"
  set row_orientation {MX R0}
}
foreach inst $slices {
  regexp {(\d+)$} [$inst getName] -> index
  set x [lindex $column_x [expr {$index % 4}]]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location "$x $north_y" -orientation [lindex $row_orientation 0] -exact
  } else {
    place_macro -macro_name [$inst getName] -location "$x $south_y" -orientation [lindex $row_orientation 1] -exact
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max(0.0, double([$box xMin]) / $dbu - $slice_halo)}] \
    [expr {max(0.0, double([$box yMin]) / $dbu - $slice_halo)}] \
    [expr {min($die_width, double([$box xMax]) / $dbu + $slice_halo)}] \
    [expr {min($die_height, double([$box yMax]) / $dbu + $slice_halo)}]]
}

# FIFO macros
# Two columns of five in the west region, centred on the spine, with their pins turned east
# toward the logic: the west column faces a pin channel, the east one the hash and dispatch.
set fifos [instances_of $block fakeregfile_128x64]
set fifo_master [[lindex $fifos 0] getMaster]
set fifo_width [expr {double([$fifo_master getWidth]) / $dbu}]
set fifo_height [expr {double([$fifo_master getHeight]) / $dbu}]
set fifo_rows [expr {([llength $fifos] + 1) / 2}]
set fifo_west_x [snap_up [expr {$side_margin + $port_strip}] $site_width]
set fifo_column_x [list \
  [snap_up [expr {$fifo_west_x + $fifo_width + $fifo_pin_channel}] $site_width] $fifo_west_x]
set fifo_pitch [snap_up [expr {$fifo_height + $fifo_gap}] $row_height]
set spine_centre [expr {($south_y + $slice_height + $north_y) / 2.0}]
set fifo_top [expr {$spine_centre + ($fifo_rows * $fifo_pitch - $fifo_gap) / 2.0}]
set position 0
foreach inst $fifos {
  set x [lindex $fifo_column_x [expr {$position / $fifo_rows}]]
  set row [expr {$position % $fifo_rows}]
  set y [snap_down [expr {$fifo_top - $fifo_height - $row * $fifo_pitch}] $row_height]
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation MY -exact
  $inst setPlacementStatus FIRM
  incr position
}

# Rows and taps
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# Cells fixed in the spine
# Cells go side by side along the row at row_y from target_x eastward, past the taps and
# whatever else stands there, in the row's orientation and fixed.
proc fix_in_row {cells target_x row_y} {
  global block dbu site_width
  set row NULL
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {abs(double([$box yMin]) / $dbu - $row_y) < 1e-3 && [$box xMin] <= $target_x * $dbu && [$box xMax] > $target_x * $dbu} {
      set row $candidate
    }
  }
  if {$row eq "NULL"} {
    error "no row at x $target_x, y $row_y"
  }
  set row_box [$row getBBox]
  set occupied {}
  foreach other [$block getInsts] {
    set box [$other getBBox]
    if {[$other isPlaced] && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      lappend occupied [list [$box xMin] [$box xMax]]
    }
  }
  set x [expr {round([snap_down $target_x $site_width] * $dbu)}]
  foreach cell $cells {
    set width [[$cell getMaster] getWidth]
    set free 0
    while {!$free} {
      set free 1
      foreach span $occupied {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set free 0
          set x [lindex $span 1]
          break
        }
      }
    }
    if {$x + $width > [$row_box xMax]} {
      error "row at y $row_y is full at x [expr {double($x) / $dbu}]"
    }
    $cell setOrient [$row getOrient]
    $cell setLocation $x [$row_box yMin]
    $cell setPlacementStatus FIRM
    lappend occupied [list $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
  }
}

proc column_cells {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

# Column reset synchronizers
# Each column's synchronizer is fixed in the spine row at its slices' reset pins, so that
# the release reaches both slices and the column's stop well within a period. Left to the
# placer, it was pulled toward the reset port. The raw reset has a whole period to come
# from the southwest corner, on the upper layers.
set reset_pin_x [expr {double([[[$slice_master findMTerm rst_eng_n] getBBox] xMin]) / $dbu}]
set spine_y [snap_down $spine_centre $row_height]
for {set column 0} {$column < 4} {incr column} {
  set cells [column_cells "^g_column\\\[$column\\\]\\.u_reset_sync\\."]
  if {[llength $cells] == 0} {
    error "no reset synchronizer cells found for column $column"
  }
  fix_in_row $cells [expr {[lindex $column_x $column] + $reset_pin_x}] $spine_y
  puts "column $column: [llength $cells] reset synchronizer cells fixed at x [format %.2f [expr {[lindex $column_x $column] + $reset_pin_x}]] um"
}

# Clock root
# The clk_eng trunk starts at the root mux, and the placer put it anywhere from 38 to 92 um east
# of the clock pins, which made the trunk to the slices 92 ps later at BC (kva_top 35).
# The mux is fixed in the south row at the end of the clock pins' span, between them and the
# trunk's feed up the west region.
set corner_span 24.0
set south_row_y 1e9
foreach row [$block getRows] {
  set south_row_y [expr {min($south_row_y, double([[$row getBBox] yMin]) / $dbu)}]
}
set root_cells [column_cells {^u_clock_root\.u_eng_mux\.u_mux$}]
if {[llength $root_cells] != 1} {
  error "expected one clock root mux, found [llength $root_cells]"
}
fix_in_row $root_cells $corner_span $south_row_y
puts [format "clock root mux fixed at x %.3f y %.3f um" \
  [expr {double([lindex [[lindex $root_cells 0] getLocation] 0]) / $dbu}] $south_row_y]

# Pins
# CXL goes on the west edge. The engine and scan clocks and the scan ports sit on the south edge
# beside the southwest corner, with AXI and the forwarded clk_cfg on the rest of the west region's
# south edge. Each channel's port lies on the die edge right outside its slice's outer edge.
set west_end [lindex $column_x 0]
set_io_pin_constraint -region "bottom:1-$corner_span" \
  -pin_names [port_names {clk_eng clk_scan rst_eng_n scan_*}]
set_io_pin_constraint -region "bottom:[expr {$corner_span + 1}]-[expr {$west_end - 1}]" \
  -pin_names [port_names {axi_* clk_cfg_out}]
set_io_pin_constraint -region "left:[expr {$south_y}]-[expr {$die_height - $edge_strip}]" \
  -pin_names [port_names {cxl_* clk_cxl rst_cxl_n}]
# A pin at the very end of its region overhangs the slice's edge by half its width, so each
# region stops half a micron inside the slice.
foreach inst $slices {
  regexp {(\d+)$} [$inst getName] -> index
  set x [lindex $column_x [expr {$index % 4}]]
  set edge [expr {$index < 4 ? "top" : "bottom"}]
  set_io_pin_constraint -region "$edge:[expr {$x + 0.5}]-[expr {$x + $slice_width - 0.5}]" \
    -pin_names [port_names "mc${index}_* clk_mc$index rst_mc${index}_n"]
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 0.5

source [file dirname [info script]]/pdn.tcl
source [file dirname [info script]]/bumps.tcl
write_bump_sources $build_dir/power_sources.toml

# Scan flops
# Synchronizer first stages and reset synchronizers stay plain, and so do flops with an
# asynchronous reset, which the kit's scan flops lack.
lassign [swap_scan_flops scan_en {sync_stage|reset_stage}] swapped kept gates
puts "scan flops: $swapped swapped, $kept kept plain, $gates clock gates on the scan enable"

report_stage floorplan
save_stage floorplan
