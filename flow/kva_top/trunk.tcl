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
# the pin's slew. We aim the top's sinks at the middle of the two.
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
    lappend result $value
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
    if {[string match BUF* $master]} {
      lassign [mean_arrival [[$inst findITerm Y] getNet]] sum number
      set total [expr {$total + $sum}]
      incr count $number
    } elseif {[regexp {^(SDF|DFF|ICG)} $master] || [[$inst getMaster] isBlock]} {
      set total [expr {$total + [arrival $pin]}]
      incr count
    }
  }
  list $total $count
}

proc branch_latency {net} {
  lassign [mean_arrival $net] total count
  expr {$count ? $total / $count : 0.0}
}

proc slice_target {slices} {
  set total 0.0
  foreach slice $slices {
    set pin u_slice$slice/clk_eng
    set slew [get_property [get_pins $pin] slew_max_rise]
    lassign [view_latency $::slice_views/kva_slice_SS.lib $slew] early late
    set total [expr {$total + [arrival $pin] + ($early + $late) / 2.0}]
  }
  expr {$total / [llength $slices]}
}

# Delay on a local root's input
# A chain of plain buffers goes between the tap and the local root. The first round puts one
# buffer on each late branch and measures it, the next rounds add or take off whole buffers.
set delay_master BUFx4_ASAP7_75t_R
set pad_serial 0
set pad_chains [dict create]

proc pad_branch {root} {
  $root setDoNotTouch 0
  set input [$root findITerm A]
  set source [$input getNet]
  lassign [pin_xy $input] x y
  set name [$root getName]_delay$::pad_serial
  incr ::pad_serial
  set net [new_net $name]
  set cell [new_buffer $name $::delay_master $x $y $source $net]
  $input disconnect
  $input connect $net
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
  $input disconnect
  [$cell findITerm A] disconnect
  [$cell findITerm Y] disconnect
  $input connect $source
  set ::trunk_cells [lsearch -all -inline -not -exact $::trunk_cells $cell]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  dict set ::pad_chains [$root getName] [lrange $chain 0 end-1]
}

proc balance_local {round {apply 1}} {
  set targets {}
  for {set column 0} {$column < 4} {incr column} {
    lappend targets [slice_target [list $column [expr {$column + 4}]]]
  }
  set roots [concat $::local_roots [list $::west_root $::cfg_root]]
  set nets [concat $::local_nets [list $::west_net $::cfg_net]]
  set west [expr {([tcl::mathop::+ {*}$targets]) / 4.0}]
  set wanted [concat $targets [list $west $west]]
  set changed 0
  foreach root $roots net $nets target $wanted {
    set latency [branch_latency $net]
    set chain {}
    if {[dict exists $::pad_chains [$root getName]]} {
      set chain [dict get $::pad_chains [$root getName]]
    }
    if {[llength $chain]} {
      set cell [lindex $chain end]
      set step [expr {max(5.0, [arrival [$cell getName]/Y] - [arrival [$cell getName]/A])}]
      set count [expr {int(round(($target - $latency) / $step))}]
      set count [expr {max($count, -[llength $chain])}]
    } else {
      set step 0.0
      set count [expr {$target - $latency > 15.0 ? 1 : 0}]
    }
    note [format "round %d: %-16s sinks at %.1f ps, slices at %.1f ps, %d buffers of %.1f ps, %+d" \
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
