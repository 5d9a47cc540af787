# kva_top delay chains on clk_scan into the clk_cxl and clk_cfg trees

set scan_delay_master BUFx4_ASAP7_75t_SL
set scan_row [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set scan_serial 0
set scan_chains [dict create cxl {} cfg {}]

proc scan_mux {name} {
  $::block findInst u_clock_root.u_${name}_mux.u_mux
}

# Registers below a net, through buffers and gates. The divider drives a clock and stays out,
# as it does from the port budgets' mean.
proc tree_registers {net} {
  set registers {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        if {[[$term getMTerm] getName] eq "CLK" && ![string match *cfg_divider* [$inst getName]]} {
          lappend registers "[$inst getName]/CLK"
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $registers
}

# Arrival of clk_scan's rising edge in one scene, midway between early and late
proc scan_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
  if {[regexp {\(shift_scan \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc scan_latency {registers scene} {
  set total 0.0
  set count 0
  foreach pin $registers {
    set time [scan_arrival $pin $scene]
    if {$time eq ""} continue
    set total [expr {$total + $time}]
    incr count
  }
  if {!$count} {
    error "clk_scan reaches none of [llength $registers] registers in $scene"
  }
  expr {$total / $count}
}

# The newest buffer goes between the chain and the mux input. Each chain keeps to a row of its
# own and runs west from the mux, so that it stays clear of the trunk root and the divider.
proc lengthen_scan_chain {name} {
  set input [[scan_mux $name] findITerm B1]
  set source [$input getNet]
  set cell_name clk_scan_${name}_delay$::scan_serial
  incr ::scan_serial
  set net [new_net $cell_name]
  set cell [odb::dbInst_create $::block [$::db findMaster $::scan_delay_master] $cell_name]
  lassign [pin_xy $input] x y
  set rows [expr {$name eq "cxl" ? 4 : 8}]
  set x [expr {$x - 3.0 - 0.6 * [llength [dict get $::scan_chains $name]]}]
  set y [expr {$y + $rows * $::scan_row}]
  $cell setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $cell setPlacementStatus PLACED
  $input disconnect
  [$cell findITerm A] connect $source
  [$cell findITerm Y] connect $net
  $input connect $net
  dict lappend ::scan_chains $name $cell
}

proc shorten_scan_chain {name} {
  set chain [dict get $::scan_chains $name]
  set cell [lindex $chain end]
  set input [[scan_mux $name] findITerm B1]
  set net [$input getNet]
  set source [[$cell findITerm A] getNet]
  $input disconnect
  [$cell findITerm A] disconnect
  [$cell findITerm Y] disconnect
  $input connect $source
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  dict set ::scan_chains $name [lrange $chain 0 end-1]
}

# Shift mode for the measurement
# In shift mode all three root muxes pass clk_scan, which reaches the clk_eng registers through the
# trunk but the clk_cxl and clk_cfg registers straight from their muxes, several hundred ps earlier.
# A chain of buffers on each of those two muxes' clk_scan input brings their registers level. That
# input carries a clock in shift mode only, so functional timing never sees the chains. clk_scan is
# timed here for a while, in this functional session, and the session is put back afterwards.
unset_case_analysis [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_mode]
create_clock -name shift_scan -period 10000 [get_ports clk_scan]
set_propagated_clock [get_clocks shift_scan]

set scan_trees [dict create]
foreach name {eng cxl cfg} {
  dict set scan_trees $name [tree_registers [[[scan_mux $name] findITerm Y] getNet]]
}
note "shift: [join [lmap name {eng cxl cfg} {format "%d clk_%s" [llength [dict get $scan_trees $name]] $name}] {, }] registers"

# Chain length
# Buffer delay grows more from FF to SS than the trunk's, which is mostly wire, so no length
# matches both corners. Each chain is set to the shortest that brings its tree level with clk_eng
# at FF, and the tree comes out late at SS. Late is the side that shift hold repair can pad
# cheaply (the CXL and AXI inputs and the crossings' first stages), while early would need
# padding on the paths from the register block into the clk_eng logic, which have no functional
# slack to give.
for {set round 1} {$round <= 6} {incr round} {
  set engine [lmap scene {slow fast} {scan_latency [dict get $scan_trees eng] $scene}]
  set changed 0
  foreach name {cxl cfg} {
    set latency [lmap scene {slow fast} {scan_latency [dict get $scan_trees $name] $scene}]
    set gap [expr {[lindex $engine 1] - [lindex $latency 1]}]
    set chain [dict get $scan_chains $name]
    if {[llength $chain]} {
      set last [[lindex $chain end] getName]
      set step [expr {[scan_arrival $last/Y fast] - [scan_arrival $last/A fast]}]
      set count [expr {int(ceil($gap / max($step, 3.0)))}]
      set count [expr {max($count, -[llength $chain])}]
    } else {
      set step 0.0
      set count [expr {$gap > 0 ? 1 : 0}]
    }
    note [format "shift round %d: clk_%s at %.1f / %.1f ps, clk_eng at %.1f / %.1f ps (SS / FF), %d buffers, %+d" \
      $round $name {*}$latency {*}$engine [llength $chain] $count]
    for {set index 0} {$index < $count} {incr index} {
      lengthen_scan_chain $name
    }
    for {set index 0} {$index < -$count} {incr index} {
      shorten_scan_chain $name
    }
    if {$count != 0} {
      incr changed
    }
  }
  if {!$changed} break
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# Back to functional mode
delete_clock [get_clocks shift_scan]
unset_case_analysis [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_mode]

# The chains stay as sized
dict for {name chain} $scan_chains {
  foreach cell $chain {
    $cell setPlacementStatus FIRM
    $cell setDoNotTouch 1
    [[$cell findITerm Y] getNet] setDoNotTouch 1
  }
}
