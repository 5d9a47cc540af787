# Procedures of the top's clock trunk, shared by the tree and route stages

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc note {line} {
  puts $line
  puts $::trunk_report $line
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc pin_xy {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [microns $x] [microns $y]
}
# Cells and nets by hand
# A net takes its driver's name with _net, since Verilog keeps cells and wires in one name space.
proc new_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc new_buffer {name master_name x y input output} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  set width [$master getWidth]
  $inst setLocation [expr {round($x * $::dbu) - $width / 2}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend ::trunk_cells $inst
  return $inst
}

proc move_to {inst x y} {
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x * $::dbu) - $width / 2}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# Latency of the slices from their timing view
# The view's clk_eng pin carries the slice's own tree as min and max clock tree paths against
# the pin's slew, without the derates. The sessions time with the 5% late derate, so the view's
# figures are taken 5% up to compare with their arrivals.
proc view_latency {lib_file slew} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set section [string range $text [string first {pin("clk_eng")} $text] end]
  set index {0 5 10 20 40 80 160 317.718}
  set result {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set start [string first "values(\"" $section [string first "timing_type : $kind;" $section]]
    set end [string first "\")" $section $start]
    set values [split [string range $section [expr {$start + 8}] [expr {$end - 1}]] ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set low [lindex $index [expr {$i - 1}]]
        set share [expr {double($slew - $low) / ([lindex $index $i] - $low)}]
        set value [expr {[lindex $values [expr {$i - 1}]] * (1 - $share) + [lindex $values $i] * $share}]
        break
      }
    }
    lappend result [expr {1.05 * $value}]
  }
  return $result
}

proc arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

proc mean_arrival {net} {
  set total 0.0
  set count 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin "[$inst getName]/[[$term getMTerm] getName]"
    # Clock gates count by the sinks behind them.
    set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
    if {[regexp {^(BUF|ICG)} $master] && [[$inst findITerm $output] getNet] ne "NULL"} {
      lassign [mean_arrival [[$inst findITerm $output] getNet]] sum number
      set total [expr {$total + $sum}]
      incr count $number
    } elseif {[regexp {^(SDF|DFF)} $master] || [[$inst getMaster] isBlock]} {
      set total [expr {$total + [arrival $pin]}]
      incr count
    }
  }
  list $total $count
}

proc latest_arrival {net} {
  set latest 0.0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
    if {[regexp {^(BUF|ICG)} $master] && [[$inst findITerm $output] getNet] ne "NULL"} {
      set latest [expr {max($latest, [latest_arrival [[$inst findITerm $output] getNet]])}]
    } elseif {[regexp {^(SDF|DFF)} $master] || [[$inst getMaster] isBlock]} {
      set latest [expr {max($latest, [arrival "[$inst getName]/[[$term getMTerm] getName]"])}]
    }
  }
  return $latest
}

proc branch_latency {net} {
  lassign [mean_arrival $net] total count
  expr {$count ? $total / $count : 0.0}
}

proc slice_target {slices {share 0.5}} {
  set total 0.0
  foreach slice $slices {
    set pin u_slice$slice/clk_eng
    set slew [get_property [get_pins $pin] slew_max_rise]
    lassign [view_latency $::slice_views/kva_slice_SS.lib $slew] early late
    set total [expr {$total + [arrival $pin] + $early + $share * ($late - $early)}]
  }
  expr {$total / [llength $slices]}
}

# Local roots and their delay chains
# The columns' roots, the west region's, the FIFO macros', the divider's and clk_cfg's, by name.
proc trunk_local_roots {} {
  set roots {}
  foreach name {clk_local0 clk_local1 clk_local2 clk_local3 clk_local_west clk_local_fifo
                clk_local_cfg clk_local_divider} {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      lappend roots $inst
    }
  }
  return $roots
}

proc delay_chain {root} {
  set chain {}
  set cell [[driver_of [[$root findITerm A] getNet]] getInst]
  while {[string match "[$root getName]_delay*" [$cell getName]]} {
    set chain [linsert $chain 0 $cell]
    set cell [[driver_of [[$cell findITerm A] getNet]] getInst]
  }
  return $chain
}

# Delay on a local root's input
# A chain of plain buffers goes between the tap and the local root. The first round puts one
# buffer on each late branch and measures it, the next rounds add or take off whole buffers.
# SLVT like the trunk and the trees, so that the chains keep step with them from SS to FF.
set delay_master BUFx4_ASAP7_75t_SL
# The first buffer of a chain on the trunk stays for good, and a fast one keeps that cheap.
set anchor_master BUFx6f_ASAP7_75t_SL
set pad_serial 0
set pad_chains [dict create]

# The tree stage holds the trunk nets with dont_touch, which also bars new loads on them, so
# the hold is lifted for each change and put back after it.
proc pad_branch {root} {
  $root setDoNotTouch 0
  set input [$root findITerm A]
  set source [$input getNet]
  set held [$source isDoNotTouch]
  $source setDoNotTouch 0
  lassign [pin_xy $input] x y
  set name [$root getName]_delay$::pad_serial
  incr ::pad_serial
  set net [new_net $name]
  set master [expr {[string match clk_trunk_* [$source getName]] ? $::anchor_master : $::delay_master}]
  # A root far across from its trunk tap (the divider, beside the clock root at the south edge,
  # fed from the west region's feed along the spine) takes its anchor at the corner of the
  # L between them, so that the trunk's own net stays along the spine and the anchor drives the
  # long leg. At the root, the 130 um leg left the anchor's input at 0.33 ns of slew.
  if {$master eq $::anchor_master} {
    lassign [pin_xy [driver_of $source]] source_x source_y
    if {abs($source_y - $y) > 50.0} {
      set y $source_y
    }
  }
  set cell [new_buffer $name $master $x $y $source $net]
  $input disconnect
  $input connect $net
  $source setDoNotTouch $held
  dict lappend ::pad_chains [$root getName] $cell
}

proc unpad_branch {root} {
  set chain [dict get $::pad_chains [$root getName]]
  set cell [lindex $chain end]
  $root setDoNotTouch 0
  $cell setDoNotTouch 0
  set input [$root findITerm A]
  set net [$input getNet]
  set source [[$cell findITerm A] getNet]
  set held [$source isDoNotTouch]
  $source setDoNotTouch 0
  $net setDoNotTouch 0
  $input disconnect
  [$cell findITerm A] disconnect
  [$cell findITerm Y] disconnect
  $input connect $source
  $source setDoNotTouch $held
  set ::trunk_cells [lsearch -all -inline -not -exact $::trunk_cells $cell]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  dict set ::pad_chains [$root getName] [lrange $chain 0 end-1]
}

# Each column's top sinks aim a little ahead of the middle of its two slices' flops, since the
# top's own trees spread wider than the slices' and their latest sinks must also stay under
# 650 ps. The west region and the FIFO macros aim at the mean of all four columns.
# The divider is a clk_eng sink too, so it must stay within 120 ps of the slices' latest flops,
# while clk_cfg, which starts at the divider, must reach its latest register within 770 ps. The
# divider aims at the middle of the room between the two. The sessions time with the 5% late
# derate, which the path from the divider to clk_cfg's registers does not show, so the limits
# are scaled to the sessions' timing. clk_cfg itself comes out later than the others and loses
# any chain, before the divider is set.
proc divider_target {} {
  set late 0.0
  foreach slice {0 1 2 3 4 5 6 7} {
    set pin u_slice$slice/clk_eng
    lassign [view_latency $::slice_views/kva_slice_SS.lib [get_property [get_pins $pin] slew_max_rise]] early slice_late
    set late [expr {max($late, [arrival $pin] + $slice_late)}]
  }
  set divider_clock [arrival clk_local_divider/Y]
  set config_path [expr {[latest_arrival [[[$::block findInst clk_local_cfg] findITerm Y] getNet]] - $divider_clock}]
  set lower [expr {$late - 1.05 * 120.0}]
  set upper [expr {1.05 * (770.0 - $config_path)}]
  note [format "divider: clk_eng window from %.1f ps, clk_cfg room to %.1f ps (divider to clk_cfg registers %.1f ps)" \
    $lower $upper $config_path]
  expr {($lower + $upper) / 2.0}
}

set top_share 0.4

proc balance_local {round {apply 1}} {
  set targets {}
  for {set column 0} {$column < 4} {incr column} {
    lappend targets [slice_target [list $column [expr {$column + 4}]] $::top_share]
  }
  set common [expr {([tcl::mathop::+ {*}$targets]) / 4.0}]
  set changed 0
  foreach root [trunk_local_roots] {
    set name [$root getName]
    set net [[$root findITerm Y] getNet]
    if {[regexp {^clk_local(\d)$} $name -> column]} {
      set target [lindex $targets $column]
    } elseif {$name eq "clk_local_cfg"} {
      set target 0.0
    } elseif {$name eq "clk_local_divider"} {
      set target [divider_target]
    } else {
      set target $common
    }
    if {![dict exists $::pad_chains $name]} {
      dict set ::pad_chains $name [delay_chain $root]
    }
    set latency [branch_latency $net]
    set chain [dict get $::pad_chains $name]
    # A root fed from the trunk keeps at least one delay buffer, so that the trunk nets keep
    # their pins once the tree stage is done and the last stage never routes them again.
    set first [expr {[llength $chain] ? [lindex $chain 0] : $root}]
    set least [string match clk_trunk_* [[[$first findITerm A] getNet] getName]]
    if {[llength $chain]} {
      set cell [lindex $chain end]
      set step [expr {max(5.0, [arrival [$cell getName]/Y] - [arrival [$cell getName]/A])}]
      set count [expr {int(round(($target - $latency) / $step))}]
      set count [expr {max($count, $least - [llength $chain])}]
    } else {
      set step 0.0
      set count [expr {$least || $target - $latency > 15.0 ? 1 : 0}]
    }
    note [format "round %d: %-22s sinks at %.1f ps, target %.1f ps, %d buffers of %.1f ps, %+d" \
      $round [$net getName] $latency $target [llength $chain] $step $count]
    if {!$apply} continue
    for {set index 0} {$index < $count} {incr index} {
      pad_branch $root
    }
    for {set index 0} {$index < -$count} {incr index} {
      unpad_branch $root
    }
    if {$count != 0} {
      incr changed
    }
  }
  return $changed
}

# Parasitics as the sign-off extracts them
# The layout tool's own extraction scales each wire's resistance with its width, and read the
# 0.16 um trunk 60 ps faster to the slice pins than the sign-off's, which takes the rules' least
# width. The balance therefore reads an extraction of the routed layout by OpenROAD with the
# kit's rules and cut resistances, from a DEF, since OpenROAD cannot read this tool's database.
proc trunk_parasitics {} {
  set folder $::build_dir/extract
  file mkdir $folder
  write_def $folder/routed.def
  exec env FLOW_ROOT=$::flow_root EXTRACT_LEFS=$::env(EXTRACT_SLICE_LEF) \
    EXTRACT_DEF=$folder/routed.def EXTRACT_SPEF=$folder/routed.spef \
    openroad -no_splash -no_init -exit -threads 1 $::flow_root/flow/common/extract_rc.tcl \
    > $folder/extract.log 2>@1
  read_spef $folder/routed.spef
}
