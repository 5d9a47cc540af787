# Flat timing of the top and its eight slices in one mode

set flow_root $::env(FLOW_ROOT)
set reports $::env(FLAT_REPORTS)
source $flow_root/flow/common/check_procs.tcl

# One corner a session
# With both corners loaded, a divided or generated clock takes the slow corner's latency at the
# fast one too, so each corner is timed in a session of its own, as the sign-off times it.
set kit_corner $::env(FLAT_CORNER)
if {![dict exists {SS slow FF fast} $kit_corner]} {
  verdict inputs 0 "corner $kit_corner is neither SS nor FF"
  finish
}
set corner [dict get {SS slow FF fast} $kit_corner]
set flat_corners [list $corner $kit_corner]
source $flow_root/flow/common/flat_setup.tcl

file mkdir $reports
set prefix $reports/flat_${mode}_$kit_corner

# Worst slack of a set of paths; an empty list means that no path was found
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

proc judge {name found} {
  if {![llength $found]} {
    verdict $name 0 "no path found"
    return
  }
  lassign $found slack from to
  verdict $name [expr {$slack >= 0}] [format "%.1f ps, %s -> %s" $slack $from $to]
}

# Worst paths of each clock
set checks [dict get {SS {setup slow max hold slow min} FF {hold fast min}} $kit_corner]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sinks [llength [all_registers -clock $clock_name -edge_triggered]]
  if {$sinks == 0} {
    puts "NOTE $mode $clock_name: clocks no register"
    continue
  }
  foreach {check corner delay} $checks {
    judge "$mode $clock_name $check $corner" [worst -path_group $clock_name -path_delay $delay -scenes $corner]
  }
  if {$corner eq "slow"} {
    report_checks -path_group $clock_name -path_delay max -group_path_count 5 \
      -fields {fanout cap slew} -digits 1 > ${prefix}_${clock_name}_setup.txt
  }
  report_checks -path_group $clock_name -path_delay min -group_path_count 5 \
    -fields {fanout cap slew} -digits 1 > ${prefix}_${clock_name}_hold.txt
}

# AXI4-Lite ports against the forwarded clock
# The output delays name clk_cfg_out, which clocks no register, so the outputs are judged here
# by their ports rather than with a clock above.
if {$mode eq "func"} {
  set axi_inputs [get_ports -quiet -filter "direction == input" axi_*]
  set axi_outputs [get_ports -quiet -filter "direction == output" axi_*]
  if {![llength $axi_inputs] || ![llength $axi_outputs]} {
    verdict "$mode axi ports" 0 "[llength $axi_inputs] input and [llength $axi_outputs] output ports found"
  } else {
    foreach {check corner delay} $checks {
      judge "$mode axi inputs $check $corner" [worst -from $axi_inputs -path_delay $delay -scenes $corner]
      judge "$mode axi outputs $check $corner" [worst -to $axi_outputs -path_delay $delay -scenes $corner]
    }
    foreach delay {max min} {
      report_checks -from $axi_inputs -path_delay $delay -format full_clock_expanded -digits 1 \
        > ${prefix}_axi_in_$delay.txt
      report_checks -to $axi_outputs -path_delay $delay -format full_clock_expanded -digits 1 \
        > ${prefix}_axi_out_$delay.txt
    }
  }
}

# Worst register-to-register paths across each slice's boundary, by the slice's data pins. Paths
# from the top's ports through to a slice are judged with their clocks above.
set top_clock_pins {}
set top_data_pins {}
foreach pin [all_registers -clock_pins] {
  if {![string match u_slice* [get_full_name $pin]]} {
    lappend top_clock_pins $pin
  }
}
foreach pin [all_registers -data_pins] {
  if {![string match u_slice* [get_full_name $pin]]} {
    lappend top_data_pins $pin
  }
}
set slice_clocks {clk_eng clk_mc}
foreach slice $slices {
  set into {}
  set out_of {}
  foreach pin [get_pins $slice/*] {
    if {[regsub {\[.*} [get_property $pin name] {}] in $slice_clocks} continue
    if {[get_property $pin direction] eq "input"} {
      lappend into $pin
    } else {
      lappend out_of $pin
    }
  }
  if {![llength $into] || ![llength $out_of] || ![llength $top_clock_pins]} {
    verdict "$mode $slice boundary" 0 "[llength $into] input and [llength $out_of] output pins, [llength $top_clock_pins] top registers found"
    continue
  }
  foreach {check corner delay} $checks {
    judge "$mode $slice top-to-slice $check $corner" \
      [worst -from $top_clock_pins -through $into -path_delay $delay -scenes $corner]
    judge "$mode $slice slice-to-top $check $corner" \
      [worst -through $out_of -to $top_data_pins -path_delay $delay -scenes $corner]
  }
  if {$corner eq "slow"} {
    report_checks -from $top_clock_pins -through $into -path_delay max -digits 1 \
      > ${prefix}_${slice}_in_setup.txt
    report_checks -through $out_of -to $top_data_pins -path_delay max -digits 1 \
      > ${prefix}_${slice}_out_setup.txt
  }
}

finish
