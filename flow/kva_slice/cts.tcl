# kva_slice clock trees, timing repair after them and legal placement

source [file dirname [info script]]/setup.tcl

read_db $build_dir/placed.odb
read_sdc $constraints
set_dont_use $kit_dont_use
source $flow_root/flow/common/parasitics.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

set block [ord::get_db_block]

# Macro clock pins
# The tree builder would give the memories a branch of their own, balanced apart from the
# flops. Their clock pins come off the clock net now and go on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  dict set macro_clocks [$inst getName] [$net getName]
  $pin disconnect
}

# Trees
# clk_eng comes in at the middle of the inner edge and clk_mc at the outer edge, so each tree
# grows from its own pin. The slice tree gets 250 ps of the clk_eng budget, clk_mc at most 380.
# Strong SLVT buffers and clusters of up to 32 sinks within 40 um keep the tree shallow: against
# BUFx4f to BUFx16f and clusters of 24 within 30 um, they took 30 ps off the insertion.
set tree_buffers {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_SL \
  -max_skew 50 -sink_clustering_size 32 -sink_clustering_max_diameter 40

# Each memory joins the leaf net of its clock whose driver stands nearest its clock pin. Only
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
      } elseif {[$term isClocked] || [regexp {^(SDF|DFF)} $master]} {
        set drives_flops 1
      }
    }
    if {$drives_flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

# A macro's clock pin loads its leaf like 25 registers. Most leaves feed clock gates, and on
# such a leaf the macros came out 40 to 55 ps ahead of the registers behind the gates, so a
# macro there gets a buffer of its own at its pin, which takes about a gate's delay. A leaf
# that drives registers directly is already balanced to the gates' outputs and takes the
# macro as it is.
set macro_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set macro_buffers {}
set macro_index 0
dict for {macro net_name} $macro_clocks {
  set inst [$block findInst $macro]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach leaf [clock_leaves [$block findNet $net_name]] {
    foreach term [$leaf getITerms] {
      if {![$term isOutputSignal]} continue
      lassign [$term getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of $net_name for $macro"
  }
  set feeds_gates 0
  foreach term [$best getITerms] {
    if {[string match ICG* [[[$term getInst] getMaster] getName]]} {
      set feeds_gates 1
    }
  }
  if {!$feeds_gates} {
    $pin connect $best
    puts [format "macro clock: %s on %s, driver %.1f um away" $macro [$best getName] \
      [ord::dbu_to_microns $best_distance]]
    continue
  }
  set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_$macro_index]
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  set macro_net [odb::dbNet_create $block macro_clock_${macro_index}_net]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  lappend macro_buffers macro_clock_$macro_index
  puts [format "macro clock: %s behind macro_clock_%d on %s, driver %.1f um away" $macro $macro_index \
    [$best getName] [ord::dbu_to_microns $best_distance]]
  incr macro_index
}
if {[llength $macro_buffers]} {
  global_connect
  detailed_placement
  set_dont_touch [get_cells $macro_buffers]
}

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
