# kva_slice clock trees, timing repair after them and legal placement

source [file dirname [info script]]/setup.tcl

read_db $build_dir/placed.odb
read_sdc $constraints
set_dont_use $kit_dont_use
source $flow_root/flow/common/parasitics.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

set block [ord::get_db_block]

# clk_eng tree
# The tree builder made eight levels of buffers above the clock gates, and the slice's latency
# came to 240 to 300 ps. The tree is drawn by hand instead, in three levels of strong buffers:
# a root at the clk_eng pin, mid buffers over the quarters of the slice and taps over equal
# groups of clock gates. The clock gates drive their registers themselves. Registers without
# a gate take a buffer on a tap, so that they reach about the gates' latency.
set db [ord::get_db]
set root_master [$db findMaster BUFx24_ASAP7_75t_SL]
set mid_master [$db findMaster BUFx24_ASAP7_75t_SL]
set tap_master [$db findMaster BUFx24_ASAP7_75t_SL]
set plain_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set mid_levels 2
set tap_levels 6
set plain_levels 6
set plain_per_tap 2

# Halving along the longer side, so that groups hold equal counts and stay compact.
proc halve {points levels} {
  if {$levels == 0 || [llength $points] < 2} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  concat [halve [lrange $sorted 0 [expr {$half - 1}]] [expr {$levels - 1}]] \
    [halve [lrange $sorted $half end] [expr {$levels - 1}]]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}

proc tree_buffer {master name location input_net} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc nearest {location candidates} {
  lassign $location x y
  set best ""
  set best_distance 1e30
  foreach candidate $candidates {
    lassign $candidate cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# Sinks of clk_eng: gates, plain registers, macros and the clk_mc mux
set port_net [$block findNet clk_eng]
set gates {}
set plain {}
set singles {}
foreach term [$port_net getITerms] {
  set master_name [[[$term getInst] getMaster] getName]
  set sink [concat [lrange [$term getAvgXY] 1 2] [list $term]]
  if {[string match ICG* $master_name]} {
    lappend gates $sink
  } elseif {[regexp {^(SDF|DFF)} $master_name]} {
    lappend plain $sink
  } else {
    lappend singles $sink
  }
  $term disconnect
}
puts "clk_eng tree: [llength $gates] clock gates, [llength $plain] plain registers, [llength $singles] other sinks"

# Root, mids and taps
# The root stands by the pin, which lies over the tag macro, so legalizing moves it beside.
set pin_box [lindex [[lindex [[$block findBTerm clk_eng] getBPins] 0] getBoxes] 0]
set root_net [tree_buffer $root_master clk_eng_root \
  [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[[$block getCoreArea] yMax] - [ord::microns_to_dbu 1.0]}]] $port_net]
set tap_groups [lmap group [halve $gates $tap_levels] { concat [centroid $group] [list $group] }]
set mid_groups [halve $tap_groups $mid_levels]
set centre_net [tree_buffer $mid_master clk_eng_centre \
  [centroid [lmap group $mid_groups { centroid $group }]] $root_net]
set upper_nets [list $root_net $centre_net]
set taps {}
set mid_index 0
set tap_index 0
foreach mid_group $mid_groups {
  set mid_net [tree_buffer $mid_master clk_eng_mid_$mid_index [centroid $mid_group] $centre_net]
  lappend upper_nets $mid_net
  foreach tap $mid_group {
    lassign $tap x y members
    set tap_net [tree_buffer $tap_master clk_eng_tap_$tap_index [list $x $y] $mid_net]
    foreach member $members {
      [lindex $member 2] connect $tap_net
    }
    lappend taps [list $x $y $tap_net 0]
    incr tap_index
  }
  incr mid_index
}

# Plain registers by groups, each behind a buffer on a tap near it with room
set plain_index 0
foreach group [halve $plain $plain_levels] {
  set location [centroid $group]
  set open [lsearch -all -inline -index 3 -integer -not $taps $plain_per_tap]
  set tap [nearest $location $open]
  set position [lsearch -exact $taps $tap]
  lset taps $position 3 [expr {[lindex $tap 3] + 1}]
  set net [tree_buffer $plain_master clk_eng_plain_$plain_index $location [lindex $tap 2]]
  foreach member $group {
    [lindex $member 2] connect $net
  }
  incr plain_index
}

# The macros and the clk_mc mux go straight on the nearest tap. A macro's clock pin then sees
# its edge a gate's delay before the registers, well inside the skew limit.
foreach single $singles {
  [lindex $single 2] connect [lindex [nearest [lrange $single 0 1] $taps] 2]
}
global_connect
detailed_placement

# The upper nets run at double spacing.
create_ndr -name clock_upper -spacing *2
foreach net $upper_nets {
  assign_ndr -ndr clock_upper -net [$net getName]
}
set tree_cells {}
set tree_nets {}
foreach inst [$block getInsts] {
  if {[string match clk_eng_* [$inst getName]]} {
    lappend tree_cells [$inst getName]
    lappend tree_nets [[[$inst findITerm Y] getNet] getName]
  }
}
set_dont_touch [get_cells $tree_cells]
set_dont_touch [get_nets $tree_nets]
puts "clk_eng tree: [llength $tree_cells] buffers, $tap_index taps"

# clk_mc tree
# clk_mc comes in at the outer edge and reaches most of its registers through the channel clock
# gate, at most 380 ps. The tree builder takes it, with clk_eng and the drawn nets left out.
# Strong SLVT buffers and clusters of up to 32 sinks within 40 um keep it shallow.
# The clock gates on clk_eng drive their 9 to 12 registers themselves, so their nets are left
# out as well, or the builder puts a leaf buffer behind some of them.
set gate_nets {}
foreach gate $gates {
  set gate_net [[[[lindex $gate 2] getInst] findITerm GCLK] getNet]
  if {$gate_net ne "NULL"} {
    lappend gate_nets [$gate_net getName]
  }
}
set_cts_config -skip_nets [concat clk_eng $tree_nets $gate_nets]
set tree_buffers {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_SL \
  -max_skew 50 -sink_clustering_size 32 -sink_clustering_max_diameter 40

# Port budgets follow the tree
# The constraints are read again with the tree standing, so that the port delays count from
# the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan inputs in functional mode
# With scan_en held low no scan flop selects its SI pin, so the setup of the path from a scan
# port to the first flop of a chain means nothing here. Setup repair leaves it alone, because
# shift mode pads the same path for hold and a clk_mc chain cannot meet the inner-edge input
# budget anyway.
set_false_path -setup -from [get_ports scan_in*]

report_clock_latency -digits 1
report_clock_skew -digits 1

# Repair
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
report_stage cts
save_stage cts
