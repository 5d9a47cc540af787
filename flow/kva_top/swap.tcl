# kva_top threshold swap on the ECO's layout, timed on the sign-off's extraction of that layout
#
# The ECO times its repairs on the extraction of the routed layout before them and estimates the
# wires it adds, so paths it leaves a few ps past zero can miss on the sign-off's extraction of
# its result (kva_top 37: five clk_cxl input paths, up to 2.8 ps at SS). This stage reads that
# extraction, and moves cells of the paths still short at SS to SLVT of the same footprint, one
# at a time, keeping each swap only while hold holds at every corner of both modes. A swap
# between flavours keeps every pin and wire, so nothing is placed or routed again.

set flow_root $::env(FLOW_ROOT)
set build_dir $::env(BUILD_DIR)
set slice_views $::env(SLICE_VIEWS)
source $flow_root/flow/common/kit.tcl
source $flow_root/flow/common/procs.tcl
source $flow_root/flow/kva_top/eco_route.tcl

read_eco_libraries $slice_views {SS TT FF shift_SS shift_TT shift_FF}
read_db $build_dir/eco.odb
set ::clock_tree_built 1

# One extraction serves every corner: the sign-off writes the same SPEF for each.
read_spef -name layout $::env(SWAP_SPEF)

# Scenes, one mode each as in the ECO and the sign-off, so that the port budgets count from the
# mean clock arrival of each corner alone
set setup_scene func_slow
set hold_scenes {func_slow func_typical func_fast shift_slow shift_typical shift_fast}
foreach {mode corner view sdc} {
  func_slow SS kva_slice_SS func
  func_typical TT kva_slice_TT func
  func_fast FF kva_slice_FF func
  shift_slow SS kva_slice_shift_SS shift
  shift_typical TT kva_slice_shift_TT shift
  shift_fast FF kva_slice_shift_FF shift
} {
  set_mode $mode
  define_scene $mode -mode $mode -spef layout \
    -liberty [concat [kit_cell_libs $corner] $kit_macro_libs $slice_views/$view.lib]
}
foreach mode $hold_scenes {
  set_mode $mode
  read_sdc -mode $mode $flow_root/constraints/kva_top.[expr {[string match func* $mode] ? "func" : "shift"}].sdc
  set_propagated_clock [all_clocks]
}

# The channel outputs stay out, as in the ECO: their budget counts from the clk_mc port, which
# no top register shares, and flat timing meets them.
set_mode $setup_scene
set_false_path -setup -to [get_ports {mc*_req_valid mc*_req_write mc*_req_last mc*_req_addr* mc*_req_data* mc*_rsp_ready}]

set block [ord::get_db_block]
set db [ord::get_db]

# Aims: setup 5 ps past zero, which covers the 1.6 ps by which the sign-off's port budgets come
# out tighter than this timer's (kva_top 37), and hold 5 ps past zero at every corner.
set setup_margin 5
set hold_margin 5

proc worst_slack {kind scene args} {
  set paths [find_timing_paths -path_delay $kind -scenes $scene -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc short_ends {} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -scenes $::setup_scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $::setup_margin] {
    lappend ends [get_property $path endpoint]
  }
  return $ends
}

proc report_swap {label} {
  set out [open $::build_dir/reports/swap_$label.txt w]
  set ends [short_ends]
  puts $out [format "%-13s max worst %s ps, %d endpoints within %d ps" $::setup_scene \
    [worst_slack max $::setup_scene] [llength $ends] $::setup_margin]
  foreach end $ends {
    puts $out [format "  %8.2f  %s" [worst_slack max $::setup_scene -to $end] [get_full_name $end]]
  }
  foreach scene $::hold_scenes {
    puts $out [format "%-13s min worst %s ps" $scene [worst_slack min $scene]]
  }
  close $out
}

# Cells of a path that can go to SLVT: combinational kit cells whose SLVT twin exists, longest
# stage first, hold buffers last
proc path_candidates {end} {
  set path [lindex [find_timing_paths -path_delay max -scenes $::setup_scene -to $end] 0]
  set stages {}
  set before 0
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    set delay [expr {$arrival - $before}]
    set before $arrival
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set inst [$::block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} continue
    if {[regsub {_(R|L)$} $master _SL fast] == 0 || [$::db findMaster $fast] eq "NULL"} continue
    set late [string match hold* [$inst getName]]
    lappend stages [list $late [expr {-$delay}] $inst $fast [get_full_name $pin]]
  }
  return [lsort -index 0 -integer [lsort -index 1 -real $stages]]
}

# Hold through a cell's output at every corner of both modes
proc hold_through {pin_name} {
  set worst 1e9
  foreach scene $::hold_scenes {
    set slack [worst_slack min $scene -through [get_pins $pin_name]]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

file mkdir $build_dir/reports
report_swap before

set swaps 0
set refused 0
foreach end [short_ends] {
  set end_name [get_full_name $end]
  foreach stage [path_candidates $end] {
    if {[worst_slack max $setup_scene -to $end] >= $setup_margin} break
    lassign $stage late negative_delay inst fast pin_name
    set slow [[$inst getMaster] getName]
    set hold_before [hold_through $pin_name]
    $inst swapMaster [$db findMaster $fast]
    set hold_after [hold_through $pin_name]
    if {$hold_after < $hold_margin && $hold_after < $hold_before} {
      $inst swapMaster [$db findMaster $slow]
      incr refused
      puts [format "kept %s (%s): hold %.2f -> %.2f ps" [$inst getName] $slow $hold_before $hold_after]
      continue
    }
    incr swaps
    puts [format "swap %s %s -> %s for %s: setup now %.2f ps, hold %.2f -> %.2f ps" [$inst getName] \
      $slow $fast $end_name [worst_slack max $setup_scene -to $end] $hold_before $hold_after]
  }
}
puts "swap: $swaps cells to SLVT, $refused refused for hold"
report_swap after

save_stage swap
