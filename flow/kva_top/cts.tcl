# kva_top clock trees: the clk_eng trunk by hand, local trees below it, repair at both corners

source [file dirname [info script]]/setup.tcl

read_db $build_dir/$::env(CTS_FROM)
read_sdc $constraints
set_dont_use $kit_dont_use
source $flow_root/flow/common/parasitics.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports
set trunk_report [open $build_dir/reports/cts_trunk.txt w]

source [file dirname [info script]]/trunk.tcl

# Floorplan figures
# The trunk follows the slices, the FIFO columns and the root mux as they stand in the database.
set slice_pins {}
set south_top 0.0
set south_bottom 1e9
set north_bottom 1e9
set north_top 0.0
set column_west 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kva_slice"} continue
  regexp {(\d+)$} [$inst getName] -> index
  dict set slice_pins $index [pin_xy [$inst findITerm clk_eng]]
  set box [$inst getBBox]
  set column_west [expr {min($column_west, [microns [$box xMin]])}]
  if {$index < 4} {
    set north_bottom [expr {min($north_bottom, [microns [$box yMin]])}]
    set north_top [expr {max($north_top, [microns [$box yMax]])}]
  } else {
    set south_top [expr {max($south_top, [microns [$box yMax]])}]
    set south_bottom [expr {min($south_bottom, [microns [$box yMin]])}]
  }
}
set spine_y [expr {($south_top + $north_bottom) / 2.0}]

set fifo_east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set fifo_east [expr {max($fifo_east, [microns [[$inst getBBox] xMax]])}]
  }
}
set feed_x [expr {($fifo_east + $column_west) / 2.0}]

set taps {}
for {set column 0} {$column < 4} {incr column} {
  lappend taps [lindex [dict get $slice_pins $column] 0]
}
set branch_west [expr {([lindex $taps 0] + [lindex $taps 1]) / 2.0}]
set branch_east [expr {([lindex $taps 2] + [lindex $taps 3]) / 2.0}]
set midpoint [expr {($branch_west + $branch_east) / 2.0}]

set root_mux [$block findInst u_clock_root.u_eng_mux.u_mux]
set root_net [[$root_mux findITerm Y] getNet]
lassign [pin_xy [$root_mux findITerm Y]] root_x root_y
note [format "spine y %.2f um, feed x %.2f um, root at %.2f %.2f um" $spine_y $feed_x $root_x $root_y]
note [format "taps at x %s um, H-tree branches at %.2f and %.2f, midpoint %.2f" \
  [join [lmap x $taps {format %.2f $x}] " "] $branch_west $branch_east $midpoint]

# Cells and nets by hand
set trunk_cells {}
set trunk_nets {}

# Root cells in SLVT
# The scan muxes, the divider and its buffer come from the RTL in RVT. Their SLVT twins take
# about 20 ps off the mux and 40 ps off the divider at SS, and every clk_eng and clk_cfg sink
# gains that.
proc swap_flavour {inst flavour} {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_[A-Z]+$} $name _ASAP7_75t_$flavour twin
  set master [$::db findMaster $twin]
  if {$master eq "NULL"} {
    error "no $twin for [$inst getName]"
  }
  $inst swapMaster $master
}
set divider [$block findInst u_clock_root.u_cfg_buffer]
set divider_path [list $divider]
while {![string match DFF* [[$divider getMaster] getName]]} {
  set divider [[driver_of [[$divider findITerm A] getNet]] getInst]
  lappend divider_path $divider
}
foreach inst [concat [list $root_mux [$block findInst u_clock_root.u_cfg_mux.u_mux]] $divider_path] {
  swap_flavour $inst SL
}

# The divider's inverter and buffer drive clk_cfg_out and the clk_cfg tree, and are sized up.
foreach inst $divider_path {
  switch -glob [[$inst getMaster] getName] {
    INV* { $inst swapMaster [$db findMaster INVx3_ASAP7_75t_SL] }
    BUF* { $inst swapMaster [$db findMaster BUFx12f_ASAP7_75t_SL] }
  }
}

# Sinks of the root net
# Every sink comes off the root net and is sorted below. The divider gets a branch of its own,
# delayed into the clk_eng skew window but no further than clk_cfg's limit allows.
set sinks {}
foreach term [$root_net getITerms] {
  if {[$term isOutputSignal] || [$term getInst] eq $divider} continue
  lappend sinks $term
  $term disconnect
}
set divider_clock [$divider findITerm CLK]
$divider_clock disconnect
note "root net [$root_net getName]: [llength $sinks] sinks and the divider [$divider getName] taken off"

# Trunk masters and wire
# The sign-off's extraction prices every trunk wire at the least width's resistance, about
# 12 ohm/um on M6 and M7, whatever width is drawn, so a stage of 200 um reached slews of 200 to
# 290 ps there and its BUFx24 took 43 to 47 ps. Stages of about 100 um keep the slews at 50 to
# 90 ps and the buffers at 30 to 35 ps, for the same delay in the wire.
# The trunk is drawn 0.16 um wide on M6 alone, along the spine. M7 carries the feed and the
# router's steps at the least width, since M7 takes rectangles only and the wide rule left a
# non-rectangular M7 shape where three buffers stand close together.
set trunk_master BUFx24_ASAP7_75t_SL
set local_master BUFx12f_ASAP7_75t_SL
set gate_master ICGx8DC_ASAP7_75t_SL
set trunk_width 0.16
set stage_length 100.0

# Feed north and the spine east
set feed_net [new_net clk_trunk_feed]
lappend trunk_nets $feed_net
new_buffer clk_trunk_root $trunk_master [expr {$root_x + 2.0}] $root_y $root_net $feed_net
set feed_length [expr {abs($feed_x - $root_x) + abs($spine_y - $root_y)}]
set feed_steps [expr {max(1, round($feed_length / $stage_length))}]
set previous $feed_net
for {set stop 1} {$stop < $feed_steps} {incr stop} {
  set net [new_net clk_trunk_feed$stop]
  lappend trunk_nets $net
  new_buffer clk_trunk_feed$stop $trunk_master $feed_x \
    [expr {$root_y + ($spine_y - $root_y) * $stop / double($feed_steps)}] $previous $net
  set previous $net
}
set corner_net [new_net clk_trunk_corner]
lappend trunk_nets $corner_net
new_buffer clk_trunk_corner $trunk_master $feed_x $spine_y $previous $corner_net

set spine_steps [expr {max(1, round(($midpoint - $feed_x) / $stage_length))}]
set step [expr {($midpoint - $feed_x) / $spine_steps}]
set previous $corner_net
for {set stop 1} {$stop < $spine_steps} {incr stop} {
  set net [new_net clk_trunk_spine$stop]
  lappend trunk_nets $net
  new_buffer clk_trunk_spine$stop $trunk_master [expr {$feed_x + $stop * $step}] $spine_y $previous $net
  set previous $net
}

# H-tree
# Each half has its buffer at the midpoint and one halfway to its branch point, and at the branch
# point one buffer for each of its two taps, which halves the load of the last level.
set tap_nets {}
foreach side {west east} branch_x [list $branch_west $branch_east] offset {-1.0 1.0} columns {{0 1} {2 3}} {
  set half_net [new_net clk_trunk_${side}_half]
  lappend trunk_nets $half_net
  new_buffer clk_trunk_mid_$side $trunk_master [expr {$midpoint + $offset}] $spine_y $previous $half_net
  set net [new_net clk_trunk_$side]
  lappend trunk_nets $net
  new_buffer clk_trunk_half_$side $trunk_master [expr {($midpoint + $branch_x) / 2.0}] $spine_y $half_net $net
  foreach column $columns away {-1.5 1.5} {
    set tap_net [new_net clk_trunk_tap$column]
    lappend trunk_nets $tap_net
    lappend tap_nets $tap_net
    new_buffer clk_trunk_branch$column $trunk_master [expr {$branch_x + $away}] $spine_y $net $tap_net
  }
}

# Feed back west
# The west region, the FIFO macros and the divider take their clock from a fifth buffer at the
# west branch point, which drives trunk wire back to the spine corner and down to the root. Fed
# from the spine corner instead, they needed chains of 20 and more small buffers to reach the
# columns' latency at SS, and at FF those chains ran some 150 ps ahead of the trunk's wire, so
# hold repair padded every path from the west region into the columns.
set west_feed_net [new_net clk_trunk_west_feed]
lappend trunk_nets $west_feed_net
new_buffer clk_trunk_branch_west $trunk_master [expr {$branch_west - 4.5}] $spine_y \
  [$block findNet clk_trunk_west_net] $west_feed_net

# Regional gates at their taps
# The north gate stands just north of the spine's centre line and the south gate just south, each
# below its slice's clk_eng pin. The enable flop and its inverter stand beside the gate.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set enable_flops {}
for {set slice 0} {$slice < 8} {incr slice} {
  set column [expr {$slice % 4}]
  set gate [$block findInst u_gate$slice.u_icg]
  $gate swapMaster [$db findMaster $gate_master]
  set side [expr {$slice < 4 ? 1.0 : -2.0}]
  set gate_y [expr {$spine_y + $side * $row_height}]
  set tap_x [lindex $taps $column]
  move_to $gate $tap_x $gate_y
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [lindex $tap_nets $column]
  lappend trunk_cells $gate

  # Repair may have put buffers between the flop and its inverter, and they move with it.
  set cell [[driver_of [[$gate findITerm ENA] getNet]] getInst]
  set offset 3.0
  while {![regexp {^(SDF|DFF)} [[$cell getMaster] getName]]} {
    move_to $cell [expr {$tap_x + $offset}] $gate_y
    set offset [expr {$offset + 2.0}]
    set cell [[driver_of [[$cell findITerm A] getNet]] getInst]
  }
  set flop $cell
  move_to $flop [expr {$tap_x + $offset + 1.0}] $gate_y
  lappend enable_flops $flop
  note "gate u_gate$slice at [format %.2f $tap_x] [format %.2f $gate_y], enable flop [$flop getName]"
}

# Local roots
# Each column's local tree hangs from a buffer beside its tap. The west region's tree, the FIFO
# macros' clk_eng pins and the divider hang from the west feed. The tree builder builds below the
# tree nets alone.
set local_nets {}
set local_roots {}
for {set column 0} {$column < 4} {incr column} {
  set net [new_net clk_local$column]
  lappend local_nets $net
  lappend local_roots [new_buffer clk_local$column $local_master [expr {[lindex $taps $column] - 4.0}] \
    $spine_y [lindex $tap_nets $column] $net]
}
set west_net [new_net clk_local_west]
set west_root [new_buffer clk_local_west $local_master [expr {$feed_x - 4.0}] $spine_y $west_feed_net $west_net]
set fifo_net [new_net clk_local_fifo]
set fifo_root [new_buffer clk_local_fifo $local_master [expr {$feed_x - 8.0}] $spine_y $west_feed_net $fifo_net]
set divider_net [new_net clk_local_divider]
lassign [pin_xy $divider_clock] divider_x divider_y
set divider_root [new_buffer clk_local_divider BUFx4_ASAP7_75t_SL [expr {$divider_x + 3.0}] $divider_y \
  $west_feed_net $divider_net]
$divider_clock connect $divider_net

# clk_cfg gets a root buffer of its own after its scan mux.
set cfg_mux_net [[[$block findInst u_clock_root.u_cfg_mux.u_mux] findITerm Y] getNet]
set cfg_net [new_net clk_local_cfg]
set cfg_loads [lsearch -all -inline -not [$cfg_mux_net getITerms] [driver_of $cfg_mux_net]]
foreach term $cfg_loads {
  $term disconnect
  $term connect $cfg_net
}
set cfg_driver [driver_of $cfg_mux_net]
lassign [pin_xy $cfg_driver] cfg_x cfg_y
set cfg_root [new_buffer clk_local_cfg $trunk_master [expr {$cfg_x + 3.0}] $cfg_y $cfg_mux_net $cfg_net]

# Inferred clock gates among their registers
# The placer puts a clock gate beside the logic of its enable, which can be 80 to 170 um from its
# registers. The tree below the gate then runs back across that distance, and the tree builder
# brings the column's other sinks to the same depth. Each gate stands at the median of its
# registers before it is sorted onto a tree, and repair buffers its enable where it needs it.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_gate* [$inst getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set xs {}
  set ys {}
  foreach term [$gated getITerms] {
    if {[$term isOutputSignal]} continue
    lassign [pin_xy $term] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  lassign [pin_xy [$inst findITerm CLK]] old_x old_y
  set middle [expr {[llength $xs] / 2}]
  set x [lindex [lsort -real $xs] $middle]
  set y [lindex [lsort -real $ys] $middle]
  move_to $inst $x $y
  note [format "clock gate %s: %d registers, from %.1f %.1f to %.1f %.1f um" [$inst getName] [llength $xs] \
    $old_x $old_y $x $y]
}

# Bands of a gate's registers
# Outside the slices the top's cells stand in bands: the spine, the strips along the north and
# south edges of the die, the halves of each channel north and south of the spine, and the
# regions west and east of the columns. The column stops' west registers stand in up to five
# such bands, 130 um apart, and the tree builder's H-tree over a gate's registers in all of them
# took up to seven levels. A gate with eight registers or more in an edge strip drives a buffer
# for each band beside the gate; the tree builder builds a tree of its own below each band
# buffer, and the bands are brought to one latency by delay buffers once their trees stand.
set column_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kva_slice"} continue
  set box [$inst getBBox]
  set span [list [microns [$box xMin]] [microns [$box xMax]]]
  if {[lsearch -exact $column_spans $span] < 0} {
    lappend column_spans $span
  }
}
set column_spans [lsort -real -index 0 $column_spans]

proc band_of {x y} {
  if {$y > $::north_top} {
    return north
  }
  if {$y < $::south_bottom} {
    return south
  }
  if {$y >= $::south_top && $y <= $::north_bottom} {
    return spine
  }
  set half [expr {$y > $::spine_y ? "north" : "south"}]
  set index 0
  foreach span $::column_spans {
    if {$x < [lindex $span 0]} {
      return "channel$index $half"
    }
    incr index
  }
  return "channel$index $half"
}

set band_nets {}
set band_gates [dict create]
set band_serial 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_gate* [$inst getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set bands [dict create]
  foreach term [$gated getITerms] {
    if {[$term isOutputSignal]} continue
    lassign [pin_xy $term] x y
    dict lappend bands [band_of $x $y] [list $term $x $y]
  }
  set strips 0
  foreach band {north south} {
    if {[dict exists $bands $band]} {
      set strips [expr {max($strips, [llength [dict get $bands $band]])}]
    }
  }
  if {$strips < 8} continue
  set buffers {}
  lassign [pin_xy [$inst findITerm GCLK]] gate_x gate_y
  set offset 2.0
  dict for {band entries} $bands {
    set x [expr {$gate_x + $offset}]
    set y $gate_y
    set offset [expr {$offset + 2.0}]
    set name clk_band$band_serial
    incr band_serial
    set net [new_net $name]
    foreach entry $entries {
      set term [lindex $entry 0]
      $term disconnect
      $term connect $net
    }
    lappend buffers [new_buffer $name $local_master $x $y $gated $net]
    lappend band_nets $net
    note [format "band %s of %s: %d registers, buffer %s at %.1f %.1f um" $band [$inst getName] \
      [llength $entries] $name $x $y]
  }
  dict set band_gates $inst $buffers
}

# Sinks by module and place
# A column's stop, reset synchronizer and idle monitors join their column's tree wherever they
# stand. The stop reaches into the channel east of its column, nearer the next tap, and split
# between two trees its queue took hold buffers on paths that then missed setup by 240 ps.
# Otherwise a sink west of the first column joins the west tree, and any other the tree of the
# nearest tap. The FIFO macros' clk_eng pins get a tree of their own, which is delayed to the
# common latency like the registers' trees.
set macro_clocks {}
foreach term $sinks {
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} {
    $term connect $fifo_net
    continue
  }
  if {[string match u_gate* [$inst getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_column\[(\d)\]\.} $name -> column]} {
    $term connect [lindex $local_nets $column]
    continue
  }
  if {[regexp {^g_idle\[(\d)\]\.} $name -> slice]} {
    $term connect [lindex $local_nets [expr {$slice % 4}]]
    continue
  }
  lassign [pin_xy $term] x y
  if {$x < $column_west} {
    $term connect $west_net
    continue
  }
  set best 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $taps $column]) < abs($x - [lindex $taps $best])} {
      set best $column
    }
  }
  $term connect [lindex $local_nets $best]
}

# clk_cxl and clk_cfg roots, and the macro clock pins on them
# These macros come off their clocks, as the tree builder would give them a branch of their own,
# and go on the register tree once it stands.
set cxl_net [[[$block findInst u_clock_root.u_cxl_mux.u_mux] findITerm Y] getNet]
foreach net [list $cxl_net $cfg_net] {
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal] || ![[$inst getMaster] isBlock]} continue
    dict set macro_clocks [$inst getName]/[[$term getMTerm] getName] [list [$term getMTerm] [$net getName]]
  }
}
set macro_pins {}
dict for {key entry} $macro_clocks {
  lassign $entry mterm net_name
  set macro [file dirname $key]
  set term [[$block findInst $macro] findITerm [$mterm getName]]
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  lappend macro_pins [list $macro [$mterm getName] $net_name]
}
note "[llength $macro_pins] macro clock pins off their nets until the trees stand"

# Legal places for the hand-placed cells, which stay put from here on
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
foreach inst [concat $trunk_cells $enable_flops] {
  $inst setPlacementStatus FIRM
}
foreach inst $trunk_cells {
  set box [$inst getBBox]
  note [format "%-20s %-24s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]]]
}

# Wide wire and double spacing on the trunk
# The kit allows only 0.032, 0.16, 0.288 um and wider on M6, and a width between these is drawn
# at the least width as a taper.
create_ndr -name clock_trunk -width "M6 $trunk_width" -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
if {[info exists ::env(TRUNK_HOOK)]} {
  source $::env(TRUNK_HOOK)
}

# Trees below the taps
# Besides the local nets, the tree builder gets the roots of clk_cxl and clk_cfg and the nets
# behind the inferred clock gates, which get no tree unless named. The regional gates drive a
# slice pin alone.
set tree_nets [concat $local_nets [list $west_net $fifo_net $cxl_net $cfg_net]]
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_gate* [$inst getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL" && ![dict exists $band_gates $inst]} {
    lappend gated_nets $net
  }
}
set gated_nets [concat $gated_nets $band_nets]
note "tree builder on [llength $gated_nets] gated nets, then [llength $tree_nets] nets"
# Only strong buffers in the local trees. With them the layout of this record met 650 ps at
# every slice flop and 623 ps at the top's latest sink.
set tree_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# The gated nets get their trees first. Built in one call with the local nets, their depth was
# not balanced against the column's other flops, which then came 100 to 170 ps earlier.
clock_tree_synthesis -clk_nets [lmap net $gated_nets {$net getName}] -buf_list $tree_buffers \
  -root_buf BUFx16f_ASAP7_75t_SL -max_skew 40 -sink_clustering_size 24 -sink_clustering_max_diameter 30

# Bands of one gate at one latency
# Each band is timed from its gate through its own tree, and an earlier band takes delay buffers
# ahead of its band buffer, one a round, while it is more than half a buffer ahead of the gate's
# latest band.
if {[dict size $band_gates]} {
  set_propagated_clock [all_clocks]
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set changed 0
    dict for {gate buffers} $band_gates {
      set latencies [lmap buffer $buffers {branch_latency [[$buffer findITerm Y] getNet]}]
      set latest [tcl::mathfunc::max {*}$latencies]
      foreach buffer $buffers latency $latencies {
        set name [$buffer getName]
        set chain [expr {[dict exists $pad_chains $name] ? [dict get $pad_chains $name] : {}}]
        set step [expr {[llength $chain] ? [arrival [[lindex $chain end] getName]/Y] - \
          [arrival [[lindex $chain end] getName]/A] : 20.0}]
        set add [expr {$latest - $latency > 0.5 * $step}]
        note [format "band round %d: %-12s %4d chain, sinks %.1f ps behind the gate's latest band, %+d" $round \
          $name [llength $chain] [expr {$latest - $latency}] $add]
        if {$add} {
          pad_branch $buffer
          incr changed
        }
      }
    }
    if {!$changed} break
    global_connect
    detailed_placement
  }
}

clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -buf_list $tree_buffers \
  -root_buf BUFx16f_ASAP7_75t_SL -max_skew 40 -sink_clustering_size 24 -sink_clustering_max_diameter 30

# Each macro joins the leaf net of its clock whose driver stands nearest its clock pin. Only
# buffers are followed from the root, so that the leaf keeps the clock's polarity.
proc clock_leaves {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set drives_flops 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        set drives_flops 1
      }
    }
    if {$drives_flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach entry $macro_pins {
  lassign $entry macro pin net_name
  set term [[$block findInst $macro] findITerm $pin]
  lassign [pin_xy $term] pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach leaf [clock_leaves [$block findNet $net_name]] {
    lassign [pin_xy [driver_of $leaf]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $net_name for $macro/$pin"
  }
  $term connect $best
  note [format "macro clock: %s/%s on %s, driver %.1f um away" $macro $pin [$best getName] $best_distance]
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

for {set round 1} {$round <= 4} {incr round} {
  if {![balance_local $round]} break
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# Arrival along the trunk
foreach inst $trunk_cells {
  if {[string match *_delay* [$inst getName]]} continue
  set output [expr {[string match u_gate* [$inst getName]] ? "GCLK" : "Y"}]
  note [format "%-20s out at %.1f ps" [$inst getName] [arrival [$inst getName]/$output]]
}

foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}
set_dont_touch [get_cells [lmap inst $trunk_cells {$inst getName}]]

# Insertion per slice and per tap
foreach slice {0 1 2 3 4 5 6 7} {
  set pin u_slice$slice/clk_eng
  set slew [get_property [get_pins $pin] slew_max_rise]
  lassign [view_latency $slice_views/kva_slice_SS.lib $slew] early late
  note [format "slice %d: pin at %.1f ps (slew %.1f), slice flops at %.1f to %.1f ps" $slice \
    [arrival $pin] $slew [expr {[arrival $pin] + $early}] [expr {[arrival $pin] + $late}]]
}
for {set column 0} {$column < 4} {incr column} {
  note [format "tap %d: %.1f ps" $column [arrival u_gate$column.u_icg/CLK]]
}

report_clock_latency -digits 1
report_clock_skew -digits 1

source [file dirname [info script]]/shift_clocks.tcl

# Repair
source [file dirname [info script]]/repair_scope.tcl
# The scan enable is freed again, so that repair buffers its net (see the placement stage).
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
close $trunk_report
report_stage cts
save_stage cts
