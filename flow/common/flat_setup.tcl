# The top with a slice netlist under each slice instance, parasitics by corner and one mode

set mode $::env(FLAT_MODE)
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}

# Inputs
set names {FLAT_TOP_V FLAT_SLICE_V}
dict for {corner kit_corner} $flat_corners {
  lappend names FLAT_TOP_SPEF_[string toupper $corner] FLAT_SLICE_SPEF_[string toupper $corner]
}
set inputs [input_files $names]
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
set clock_trees $::env(FLAT_CLOCK_TREES)

# Libraries, netlists and parasitics
source $::env(FLOW_ROOT)/flow/common/kit.tcl
define_corners {*}[dict keys $flat_corners]
dict for {corner kit_corner} $flat_corners {
  foreach lib [concat [kit_cell_libs $kit_corner] $kit_macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_verilog [dict get $inputs FLAT_SLICE_V]
read_verilog [dict get $inputs FLAT_TOP_V]
link_design -hier kva_top

dict for {corner kit_corner} $flat_corners {
  set key [string toupper $corner]
  read_spef -corner $corner [dict get $inputs FLAT_TOP_SPEF_$key]
  foreach slice $slices {
    read_spef -corner $corner -path $slice [dict get $inputs FLAT_SLICE_SPEF_$key]
  }
}

# Constraints of the mode
if {$clock_trees} {
  set ::clock_tree_built 1
} else {
  puts "NOTE clocks: ideal, since the levels have no clock trees yet"
}
read_sdc $::env(FLOW_ROOT)/constraints/kva_top.$mode.sdc
if {$clock_trees} {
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
