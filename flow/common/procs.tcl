# Procedures shared by the stages of both levels

# Database and DEF of a finished stage, the start of the next one
proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# Microns to database units, snapped down to a grid in microns
proc to_dbu {microns {grid 0.001}} {
  set steps [expr {int(floor($microns / $grid + 1e-6))}]
  return [ord::microns_to_dbu [expr {$steps * $grid}]]
}

# Plain flops become scan flops of the same drive and flavour. The two masters differ in their
# pins, so each flop is made anew under its own name with its nets. The scan enable is wired to
# the port so that it gets its buffer tree now, and the scan input stays open until the chains
# are stitched by place. Flops whose names match keep_plain (synchronizer stages) stay plain.
# Returns the counts of swapped flops, flops kept plain and clock gates given the scan enable.
proc swap_scan_flops {scan_enable keep_plain} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [$block findNet $scan_enable]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} continue
    set name [$inst getName]
    if {[regexp $keep_plain $name]} {
      incr kept
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}] $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }

  # Inferred clock gates come with their test enable tied low, which would stop the clock of
  # their flops during shift. They open on the scan enable like the flops' muxes.
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq "NULL"} continue
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} continue
    $test_enable disconnect
    $test_enable connect $enable_net
    incr gates
  }
  return [list $swapped $kept $gates]
}

# Cell count, area, threshold mix and flops of the standard cells
proc cell_summary {} {
  set counts [dict create L 0 SL 0 R 0]
  set flops [dict create scan 0 plain 0 reset 0]
  set area 0.0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set master_name [$master getName]
    if {![regexp {_ASAP7_75t_(\w+)$} $master_name -> flavour]} continue
    incr cells
    dict incr counts $flavour
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    switch -glob $master_name {
      SDF* { dict incr flops scan }
      DFFASR* { dict incr flops reset }
      DFF* { dict incr flops plain }
    }
  }
  return [list cells $cells area $area flavours $counts flops $flops]
}

# Utilization of the core area that the macros leave free
proc free_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set cell_area [dict get [cell_summary] area]
  return [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
}

# The RTL instance that holds a register or port, from its flat name
proc owner_of {name} {
  regsub {/[^/.]*$} $name {} name
  set parts [split [string map {"\\." "\x01"} $name] .]
  if {[llength $parts] < 2} {
    return "(top)"
  }
  return [string map {"\x01" "\\."} [join [lrange $parts 0 end-1] .]]
}

# Failing setup endpoints of one clock, grouped by the instances that the paths start and end in
proc report_failing_modules {clock_name file} {
  set groups [dict create]
  foreach path [find_timing_paths -path_group $clock_name -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0 -sort_by_slack] {
    set slack [get_property $path slack]
    set from [owner_of [get_full_name [get_property $path startpoint]]]
    set to [owner_of [get_full_name [get_property $path endpoint]]]
    set key "$from -> $to"
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
    dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr {[lindex [dict get $groups $key] 0] + 1}]]
  }
  set out [open $file w]
  puts $out [format "%-8s %-9s %s" endpoints worst_ps "from -> to (worst path)"]
  dict for {key value} $groups {
    lassign $value count slack start end
    puts $out [format "%-8d %-9.1f %s\n                   %s -> %s" $count $slack $key $start $end]
  }
  close $out
}

# Timing and size at the end of a stage, one file each
proc report_stage {name} {
  set file $::build_dir/reports/$name.txt
  file mkdir [file dirname $file]
  set out [open $file w]
  set summary [cell_summary]
  puts $out "stage $name"
  puts $out "cells [dict get $summary cells]"
  puts $out [format "cell_area_um2 %.1f" [dict get $summary area]]
  puts $out [format "free_utilization_pct %.1f" [free_utilization]]
  set cells [dict get $summary cells]
  dict for {flavour count} [dict get $summary flavours] {
    puts $out [format "flavour_%s %d %.1f%%" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  dict for {kind count} [dict get $summary flops] {
    puts $out "flops_$kind $count"
  }
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set paths [find_timing_paths -path_group $clock_name -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
      puts $out [format "setup_wns_%s_ps %.1f" $clock_name [get_property [lindex $paths 0] slack]]
    }
    set clock_report $::build_dir/reports/${name}_$clock_name.txt
    report_checks -path_delay max -path_group $clock_name -group_path_count 50 -endpoint_path_count 1 \
      -format end > $clock_report
    report_checks -path_delay max -path_group $clock_name -group_path_count 3 -fields {fanout cap slew} \
      -digits 1 >> $clock_report
    report_failing_modules $clock_name $::build_dir/reports/${name}_${clock_name}_modules.txt
  }
  close $out
  report_tns > $::build_dir/reports/${name}_tns.txt
  report_worst_slack -max >> $::build_dir/reports/${name}_tns.txt
}
