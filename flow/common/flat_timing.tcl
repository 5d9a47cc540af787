# Flat timing of the top with the netlists and parasitics of its eight slices, in one mode
#
# FLAT_MODE is func or shift. FLAT_TOP_V and FLAT_SLICE_V are the netlists of the levels, and
# FLAT_TOP_SPEF_SLOW, FLAT_TOP_SPEF_FAST, FLAT_SLICE_SPEF_SLOW and FLAT_SLICE_SPEF_FAST their
# parasitics at SS and FF. FLAT_PARASITICS says whether these are extracted or estimated.
# FLAT_CLOCK_TREES = 1 times the clocks as propagated through their trees. Reports go to
# FLAT_REPORTS.

set flow_root $::env(FLOW_ROOT)
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
set failures 0

proc verdict {name passed detail} {
  global failures
  puts "[expr {$passed ? {PASS} : {FAIL}}] $name: $detail"
  if {!$passed} {
    incr failures
  }
}

proc finish {} {
  global failures
  puts "[expr {$failures ? {FAIL} : {PASS}}]: $failures checks failed"
  exit [expr {$failures ? 1 : 0}]
}

# Inputs
set inputs {}
foreach name {FLAT_TOP_V FLAT_SLICE_V FLAT_TOP_SPEF_SLOW FLAT_TOP_SPEF_FAST FLAT_SLICE_SPEF_SLOW FLAT_SLICE_SPEF_FAST} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    verdict inputs 0 "$name names no readable file"
    finish
  }
  dict set inputs $name $::env($name)
}
if {$mode ni {func shift}} {
  verdict inputs 0 "mode $mode is neither func nor shift"
  finish
}
set parasitics $::env(FLAT_PARASITICS)
if {$parasitics eq "estimated"} {
  puts "NOTE parasitics: estimated from placement, not extracted; every figure below is an estimate until the levels are routed"
} elseif {$parasitics ne "extracted"} {
  verdict inputs 0 "FLAT_PARASITICS is $parasitics, neither extracted nor estimated"
  finish
}

# Libraries, netlists and parasitics
source $flow_root/flow/common/kit.tcl
define_corners slow fast
foreach lib [kit_cell_libs SS] {
  read_liberty -corner slow $lib
}
foreach lib [kit_cell_libs FF] {
  read_liberty -corner fast $lib
}
foreach lib $kit_macro_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
read_verilog [dict get $inputs FLAT_SLICE_V]
read_verilog [dict get $inputs FLAT_TOP_V]
link_design -hier kva_top

read_spef -corner slow [dict get $inputs FLAT_TOP_SPEF_SLOW]
read_spef -corner fast [dict get $inputs FLAT_TOP_SPEF_FAST]
foreach slice $slices {
  read_spef -corner slow -path $slice [dict get $inputs FLAT_SLICE_SPEF_SLOW]
  read_spef -corner fast -path $slice [dict get $inputs FLAT_SLICE_SPEF_FAST]
}

# Constraints of the mode
if {$::env(FLAT_CLOCK_TREES)} {
  set ::clock_tree_built 1
} else {
  puts "NOTE clocks: ideal, since the levels have no clock trees yet"
}
read_sdc $flow_root/constraints/kva_top.$mode.sdc
if {$::env(FLAT_CLOCK_TREES)} {
  set_propagated_clock [all_clocks]
}

# Slice exceptions across the hierarchy
# The top's constraints stop at the slice pins, and each slice's own constraints bound its
# clk_eng and clk_mc crossings to one period without a hold check, because the line port
# passes only Gray pointers and handshake levels through two-stage synchronizers. Flat timing
# meets the same paths under the top's clock names, so it takes the same exceptions.
if {$mode eq "func"} {
  set engine_period 833
  for {set channel 0} {$channel < 8} {incr channel} {
    set_max_delay -ignore_clock_latency $engine_period -from [get_clocks clk_eng] -to [get_clocks clk_mc$channel]
    set_max_delay -ignore_clock_latency $engine_period -from [get_clocks clk_mc$channel] -to [get_clocks clk_eng]
    set_false_path -hold -from [get_clocks clk_eng] -to [get_clocks clk_mc$channel]
    set_false_path -hold -from [get_clocks clk_mc$channel] -to [get_clocks clk_eng]
  }
  # Each slice releases its resets through its own synchronizers, so the way from a reset pin to
  # them is bounded to one period as the slice bounds it. Hold stays checked.
  set_max_delay -ignore_clock_latency $engine_period -through [get_pins {u_slice*/rst_eng_n u_slice*/rst_mc_n}]
}

file mkdir $reports
set prefix $reports/flat_$mode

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
set checks {setup slow max hold slow min hold fast min}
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
  report_checks -path_group $clock_name -path_delay max -scenes slow -group_path_count 5 \
    -fields {fanout cap slew} -digits 1 > ${prefix}_${clock_name}_setup.txt
  report_checks -path_group $clock_name -path_delay min -group_path_count 5 \
    -fields {fanout cap slew} -digits 1 > ${prefix}_${clock_name}_hold.txt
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
  report_checks -from $top_clock_pins -through $into -path_delay max -scenes slow -digits 1 \
    > ${prefix}_${slice}_in_setup.txt
  report_checks -through $out_of -to $top_data_pins -path_delay max -scenes slow -digits 1 \
    > ${prefix}_${slice}_out_setup.txt
}

finish
