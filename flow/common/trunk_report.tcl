# Clock insertion, skew and clock slew at one corner in one mode

set flow_root $::env(FLOW_ROOT)
source $flow_root/flow/common/check_procs.tcl
source $flow_root/flow/common/kit.tcl

set kit_corner $::env(TRUNK_CORNER)
set corner [dict get {SS slow FF fast} $kit_corner]
set source $::env(TRUNK_SOURCE)

# Limits of the clock tree, in ps
set engine_insertion 650.0
set engine_skew_slice 60.0
set engine_skew_flat 120.0
set config_insertion 770.0
set channel_insertion 380.0
set channel_skew 60.0

# Design of one corner, clocks through their trees
switch $source {
  flat {
    set ::env(FLAT_CLOCK_TREES) 1
    set flat_corners [list $corner $kit_corner]
    source $flow_root/flow/common/flat_setup.tcl
    set sdc_file $flow_root/constraints/kva_top.$mode.sdc
  }
  slice {
    set mode $::env(FLAT_MODE)
    set inputs [input_files TRUNK_DB]
    foreach lib [concat [kit_cell_libs $kit_corner] $kit_macro_libs] {
      read_liberty $lib
    }
    read_db [dict get $inputs TRUNK_DB]
    set ::clock_tree_built 1
    set sdc_file $flow_root/constraints/kva_slice.$mode.sdc
    if {[info exists ::env(TRUNK_SDC)] && $::env(TRUNK_SDC) ne ""} {
      set sdc_file [dict get [input_files TRUNK_SDC] TRUNK_SDC]
    }
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    set spef TRUNK_SPEF_$kit_corner
    if {[info exists ::env($spef)] && $::env($spef) ne ""} {
      read_spef [dict get [input_files $spef] $spef]
    } else {
      source $flow_root/flow/common/parasitics.tcl
      estimate_parasitics -placement
      verdict "$kit_corner parasitics" 0 "estimated from placement, not extracted, so no figure below is judged on the routed slice"
    }
  }
  default {
    verdict inputs 0 "TRUNK_SOURCE is $source, neither flat nor slice"
    finish
  }
}
if {$source eq "flat" && $parasitics ne "extracted"} {
  verdict "$kit_corner parasitics" 0 "estimated from placement, not extracted, so no figure below is judged on the routed levels"
}

# Worst slack of the paths through a set of pins or between two clocks, with the derates, as
# {slack endpoint}; an empty list when no path is timed
proc worst_path {kind args} {
  set paths [find_timing_paths {*}$args -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

# Regional gate enables, against 0 ps of setup and hold at both corners
# The enable flops stand at the taps on the column trees, and each gate's clock pin on the trunk.
if {$mode eq "func" && $source eq "flat"} {
  for {set slice 0} {$slice < 8} {incr slice} {
    set pins [get_pins -quiet u_gate$slice.u_icg/ENA]
    if {![llength $pins]} {
      verdict "$kit_corner gate enable u_gate$slice" 0 "no pin u_gate$slice.u_icg/ENA"
      continue
    }
    set figures {}
    set passed 1
    foreach kind {max min} check {setup hold} {
      set worst [worst_path $kind -to $pins]
      if {![llength $worst]} {
        set passed 0
        lappend figures "$check not timed"
        continue
      }
      set slack [lindex $worst 0]
      if {$slack < 0.0} {
        set passed 0
      }
      lappend figures [format "%s %+.1f ps" $check $slack]
    }
    verdict "$kit_corner gate enable u_gate$slice" $passed "[join $figures {, }] (limit 0 ps each)"
  }
}

# clk_cfg against the clk_eng registers it talks to
# Setup and hold both ways between the two clocks, with the derates; each direction must be timed.
if {$mode eq "func" && $source eq "flat"} {
  foreach {from to} {clk_cfg clk_eng clk_eng clk_cfg} {
    set figures {}
    set passed 1
    foreach kind {max min} check {setup hold} {
      set worst [worst_path $kind -from [get_clocks $from] -to [get_clocks $to]]
      if {![llength $worst]} {
        set passed 0
        lappend figures "$check not timed"
        continue
      }
      lassign $worst slack endpoint
      if {$slack < 0.0} {
        set passed 0
      }
      lappend figures [format "%s %+.1f ps at %s" $check $slack $endpoint]
    }
    verdict "$kit_corner $from to $to" $passed "[join $figures {, }] (limit 0 ps each)"
  }
}

unset_timing_derate
puts "NOTE $kit_corner $mode: latencies without the on-chip variation derates"

# Sinks by clock and by level
# Insertion is the latency from the clock's port to a register or macro clock pin, early and late,
# and skew the latest late latency less the earliest early one, as report_clock_latency has it.
# Clock gates and dividers drive clocks of their own and are no sinks. A sink is named after the
# slice that holds it, or top.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set drives_clock 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $output is_clock]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} continue
  set name [get_full_name $pin]
  set level top
  if {$source eq "flat" && [regexp {^(u_slice[0-7])/} $name -> slice]} {
    set level $slice
  } elseif {$source eq "slice"} {
    set level slice
  }
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] $level \
      [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $name]
  }
}
if {![dict size $sinks]} {
  verdict "$kit_corner $mode sinks" 0 "no register clock pin has a clock"
  finish
}

# A tree's leaf buffers drive a few dozen sinks each, so a net with more is a clock without its tree.
set largest 0
set largest_net ""
set net_sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set net [get_full_name [get_nets -of_objects $pin]]
  dict incr net_sinks $net
  if {[dict get $net_sinks $net] > $largest} {
    set largest [dict get $net_sinks $net]
    set largest_net $net
  }
}
if {$largest > 64} {
  verdict "$kit_corner $mode clock trees" 0 "net $largest_net drives $largest register clock pins, so a clock has no tree yet"
  finish
}

# Earliest early and latest late latency of a list of {early late pin}
proc spread {entries} {
  set first [lindex [lsort -real -index 0 $entries] 0]
  set last [lindex [lsort -real -index 1 $entries] end]
  return [list [lindex $first 0] [lindex $last 1] [lindex $last 2] [lindex $first 2]]
}

proc judge_tree {name entries insertion_limit skew_limit} {
  lassign [spread $entries] earliest latest latest_pin earliest_pin
  set skew [expr {$latest - $earliest}]
  set passed [expr {$latest <= $insertion_limit && ($skew_limit eq "" || $skew <= $skew_limit)}]
  set limits [format "limit %.0f ps" $insertion_limit]
  if {$skew_limit ne ""} {
    append limits [format ", skew %.0f ps" $skew_limit]
  }
  verdict $name $passed [format "%d sinks, insertion %.1f to %.1f ps, skew %.1f ps (%s); earliest %s, latest %s" \
    [llength $entries] $earliest $latest $skew $limits $earliest_pin $latest_pin]
}

proc sinks_of {clock level} {
  global sinks
  set found {}
  if {[dict exists $sinks $clock]} {
    foreach {sink_level entry} [dict get $sinks $clock] {
      if {$level eq "" || $sink_level eq $level} {
        lappend found $entry
      }
    }
  }
  return $found
}

# Insertion and skew of the functional clocks
if {$mode eq "func"} {
  set levels [expr {$source eq "flat" ? $slices : {slice}}]
  foreach level $levels {
    set entries [sinks_of clk_eng $level]
    if {![llength $entries]} {
      verdict "$kit_corner clk_eng $level" 0 "no sinks found"
      continue
    }
    judge_tree "$kit_corner clk_eng $level" $entries $engine_insertion $engine_skew_slice
  }
  set channel_clocks [expr {$source eq "flat" ? [lmap index {0 1 2 3 4 5 6 7} { string cat clk_mc $index }] : {clk_mc}}]
  foreach clock $channel_clocks level $levels {
    set entries [sinks_of $clock $level]
    if {![llength $entries]} {
      verdict "$kit_corner $clock $level" 0 "no sinks found"
      continue
    }
    judge_tree "$kit_corner $clock $level" $entries $channel_insertion $channel_skew
  }
  if {$source eq "flat"} {
    set entries [sinks_of clk_eng top]
    if {![llength $entries]} {
      verdict "$kit_corner clk_eng top" 0 "no sinks found"
    } else {
      judge_tree "$kit_corner clk_eng top" $entries $engine_insertion ""
    }
    judge_tree "$kit_corner clk_eng across the hierarchy" [sinks_of clk_eng ""] $engine_insertion $engine_skew_flat
    set entries [sinks_of clk_cfg top]
    if {![llength $entries]} {
      verdict "$kit_corner clk_cfg" 0 "no sinks found"
    } else {
      judge_tree "$kit_corner clk_cfg" $entries $config_insertion ""
    }

    # The divider is a clk_eng register, and its clock pin must lie within the clk_eng skew
    # window of the latest clk_eng sink, at either level.
    set divider [lsearch -all -inline -index 2 [sinks_of clk_eng top] {*u_clock_root.cfg_divider*}]
    if {[llength $divider] != 1} {
      verdict "$kit_corner divider" 0 "[llength $divider] clk_eng sinks named u_clock_root.cfg_divider, not one"
    } else {
      lassign [lindex $divider 0] divider_early
      lassign [spread [sinks_of clk_eng ""]] earliest latest latest_pin
      set lead [expr {$latest - $divider_early}]
      verdict "$kit_corner divider" [expr {$lead <= $engine_skew_flat}] \
        [format "clock pin at %.1f ps, %.1f ps ahead of the latest clk_eng sink %s (limit %.0f ps)" \
          $divider_early $lead $latest_pin $engine_skew_flat]
    }
    set entries [sinks_of clk_cxl top]
    if {[llength $entries]} {
      lassign [spread $entries] earliest latest
      puts [format "NOTE %s clk_cxl: %d sinks, insertion %.1f to %.1f ps, no limit in the plan" \
        $kit_corner [llength $entries] $earliest $latest]
    }
  } else {
    puts "NOTE $kit_corner: the slice alone gives its own tree from its clock pins; the top's trunk and gates come on top of clk_eng in the flat run"
  }
}

# Clock slew against the limits that the mode's constraints set on clock paths
# A set_max_transition limits clock paths where it names -clock_path, clocks without -data_path,
# or the whole design. The top's limit holds for the top's pins and the slice's for the pins in
# the slices. A limit that is not a plain number cannot be read here, and fails the item.
set limit_files [list [expr {$source eq "flat" ? "top" : "slice"}] $sdc_file]
if {$source eq "flat"} {
  lappend limit_files slice $flow_root/constraints/kva_slice.$mode.sdc
}
set slew_limits [dict create]
set unread {}
foreach {level file} $limit_files {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {![regexp {^\s*set_max_transition\M(.*)$} $line -> arguments]} continue
    if {[string match *-data_path* $arguments]} continue
    if {![regexp -- {-clock_path|get_clocks|all_clocks|current_design} $arguments]} continue
    if {![regexp {^\s*(?:-\S+\s+)*([0-9]+(?:\.[0-9]*)?)\s} "$arguments " -> value]} {
      lappend unread "[file tail $file]: [string trim $line]"
      continue
    }
    if {![dict exists $slew_limits $level] || $value < [dict get $slew_limits $level]} {
      dict set slew_limits $level $value
    }
  }
}
if {[llength $unread]} {
  verdict "$kit_corner $mode clock slew" 0 "limit not read from [join $unread {; }]"
} elseif {![dict size $slew_limits]} {
  puts "NOTE $kit_corner $mode slew: the mode's constraints set no clock-path slew limit, so clock slew is not judged here"
} else {
  set over {}
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![llength [get_property $pin clocks]]} continue
    set name [get_full_name $pin]
    set level [expr {$source eq "slice" || [regexp {^u_slice[0-7]/} $name] ? "slice" : "top"}]
    if {![dict exists $slew_limits $level]} continue
    incr count
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > [dict get $slew_limits $level]} {
      lappend over [format "%s %.1f" $name $slew]
    }
  }
  set limits [join [lmap {level value} $slew_limits {string cat "$level $value ps"}] ", "]
  verdict "$kit_corner $mode clock slew" [expr {$count > 0 && [llength $over] == 0}] \
    [format "%d clock pins, worst %.1f ps at %s (limits %s), %d over: %s" $count $worst $worst_pin \
      $limits [llength $over] [lrange $over 0 4]]
}

finish
