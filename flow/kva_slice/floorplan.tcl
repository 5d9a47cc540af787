# kva_slice floorplan: outline, macros, taps, pins, grid and scan flops

source [file dirname [info script]]/setup.tcl

read_verilog $build_dir/synth.v
link_design kva_slice
read_sdc $constraints
set_dont_use $kit_dont_use
source $flow_root/flow/common/parasitics.tcl

# Outline
# The core is 3238 sites by 443 rows (174.852 by 119.61 um), so the slice with its margins is
# 177.012 by 121.77 um and the top of four columns comes to about 3 to 1. The routed slice of
# run kva_slice 07 holds 9,281 um2 of cells with taps and buffers, which is 62.1% of the
# 14,935 um2 that the five macros (5,979 um2) leave free in this core.
set site_width 0.054
set row_height 0.270
set core_sites 3238
set core_rows 443
set core_margin 1.08

set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]

# Macros
# Each lane owns an equal share of the width. Its four data macros stand as two facing pairs
# at the edges of its share, the west pair in MY and the east pair in R0, so that every pin edge
# faces the lane's column between them, where the compare and merge logic, the request queue and
# the line port stand. The outer macro of each side routes its pins over the inner one on M5 and
# M6, through a gap that holds no rows. The band of data macros is centred in height, so that
# rows run above and below it along the inner and outer edges. The tag macro sits at the top of
# the column, nearest the request registers at the inner edge.
set macro_halo 1.08
set pair_gap 3.24

proc macro_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc lane_of {name} {
  if {![regexp {lane\D*([0-9]+)} $name -> lane]} {
    error "no lane index in macro $name"
  }
  return $lane
}

# Macro corners go on the site and row grid of the core, so that the cut rows lose nothing.
proc on_grid {value origin step} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

set data_macros [dict create]
set tag_macros [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeram_256x128"} {
    dict lappend data_macros [lane_of [$inst getName]] $inst
  } elseif {$master_name eq "fakeram7_128x64"} {
    dict set tag_macros [lane_of [$inst getName]] $inst
  }
}

set lane_width [expr {($core_right - $core_left) / [dict size $data_macros]}]
dict for {lane macros} $data_macros {
  set macros [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
  if {[llength $macros] != 4} {
    error "lane $lane has [llength $macros] data macros"
  }
  lassign [macro_size [lindex $macros 0]] data_width data_height
  set lane_left [expr {$core_left + $lane * $lane_width}]
  set lane_right [expr {$lane_left + $lane_width}]
  set bottom [on_grid [expr {($core_bottom + $core_top - $data_height) / 2.0}] $core_bottom $row_height]
  set west_outer [on_grid [expr {$lane_left + $macro_halo}] $core_left $site_width]
  set west_inner [on_grid [expr {$west_outer + $data_width + $pair_gap}] $core_left $site_width]
  set east_outer [on_grid [expr {$lane_right - $macro_halo - $data_width}] $core_left $site_width]
  set east_inner [on_grid [expr {$east_outer - $pair_gap - $data_width}] $core_left $site_width]
  foreach inst $macros x [list $west_outer $west_inner $east_inner $east_outer] orient {MY MY R0 R0} {
    place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orient
  }

  set tag [dict get $tag_macros $lane]
  lassign [macro_size $tag] tag_width tag_height
  set tag_left [on_grid [expr {($lane_left + $lane_right - $tag_width) / 2.0}] $core_left $site_width]
  set tag_bottom [on_grid [expr {$core_top - $macro_halo - $tag_height}] $core_bottom $row_height]
  if {$tag_bottom + $tag_height > $core_top - $macro_halo} {
    set tag_bottom [expr {$tag_bottom - $row_height}]
  }
  place_macro -macro_name [$tag getName] -location [list $tag_left $tag_bottom] -orientation R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Taps
# Rows stop one halo short of every macro, and the gaps between the macros of a pair lose
# their rows entirely. Taps every 25 um keep every cell within the kit's 30 um.
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Routing layers
set_routing_layers -signal M2-M6 -clock M4-M6

# The top routes its spine buses on M6 over a 16 um band along the inner edge.
set spine_band 16.0
set tech [ord::get_db_tech]
odb::dbObstruction_create $block [$tech findLayer M6] \
  [$die xMin] [to_dbu [expr {$die_top - $spine_band}]] [$die xMax] [$die yMax]

# Pins
# Spine ports on the inner (north) edge, channel ports on the outer (south) edge, all on M5.
set_io_pin_constraint -region top:* -pin_names {clk_eng rst_eng_n req_valid* req_data0* req_data1* req_flush
  rsp_valid rsp_data* idle_state idle_flush_done scan_mode scan_en scan_in* scan_out*}
set_io_pin_constraint -region bottom:* -pin_names {clk_mc rst_mc_n mc_*}
# clk_eng stands on the M5 track nearest the middle of the inner edge, where the slice tree
# starts, and the pin placer spreads the rest around it.
set clock_pin_x [expr {0.012 + round((($core_left + $core_right) / 2.0 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk_eng -layer M5 -location [list $clock_pin_x $die_top] -pin_size {0.024 0.084} \
  -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

source [file dirname [info script]]/pdn.tcl

# Scan flops
# Synchronizer stages and reset synchronizers stay plain flops.
lassign [swap_scan_flops scan_en {sync_stage|reset_stage}] swapped kept gates
puts "scan flops: $swapped swapped, $kept kept plain, $gates clock gates on the scan enable"

report_stage floorplan
save_stage floorplan
