# kva_top ECO on the routed top: slew after the route and shift-mode hold, with both modes timed

set flow_root $::env(FLOW_ROOT)
set build_dir $::env(BUILD_DIR)
set slice_views $::env(SLICE_VIEWS)
source $flow_root/flow/common/kit.tcl
source $flow_root/flow/common/procs.tcl
source $flow_root/flow/kva_top/eco_route.tcl

# Libraries
# The slice comes in as its functional view in the functional scenes and as its shift view in the
# shift scenes, as the sign-off times it.
read_eco_libraries $slice_views {SS TT FF shift_SS shift_TT shift_FF}

read_db $build_dir/routed.odb
set ::clock_tree_built 1

# Scenes
# Each corner of each mode is a mode of its own, as in the sign-off, which reads the constraints
# once for each corner. The port budgets then count from the mean clock arrival of that corner
# alone, which moved the shift-mode hold of the channel inputs by up to 35 ps (kva_top 23).
set func_modes {func_slow func_typical func_fast}
set shift_modes {shift_slow shift_typical shift_fast}
foreach {mode corner view} {
  func_slow SS kva_slice_SS
  func_typical TT kva_slice_TT
  func_fast FF kva_slice_FF
  shift_slow SS kva_slice_shift_SS
  shift_typical TT kva_slice_shift_TT
  shift_fast FF kva_slice_shift_FF
} {
  set_mode $mode
  define_scene $mode -mode $mode -liberty [concat [kit_cell_libs $corner] $kit_macro_libs $slice_views/$view.lib]
}
set_dont_use $kit_dont_use

# Parasitics
# The router's extraction reads the shift trees' hold at FF some 70 ps better than the
# sign-off's extraction does (kva_top 23), so where the sign-off's SPEF of this layout is given
# it times the repair. Nets that the repair makes or changes are estimated from their global
# routes. The port budgets are set against the registers' mean clock arrival when the
# constraints are read, so the wires are read first, as in the sign-off.
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $kit_dir/rcx_patterns.rules
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  read_spef $::env(ECO_SPEF)
} else {
  extract_parasitics -for_timing
}

# Repair scope by mode
# The functional modes keep the scope of the route stage. The shift modes are repaired whole:
# each path of them is also timed in the functional modes, so their pads stop where they would
# cost functional setup at SS.
foreach mode $func_modes {
  read_sdc -mode $mode $flow_root/constraints/kva_top.func.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
  source $flow_root/flow/kva_top/repair_scope.tcl
}
foreach mode $shift_modes {
  read_sdc -mode $mode $flow_root/constraints/kva_top.shift.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func_slow
set block [ord::get_db_block]

proc report_scenes {label} {
  set out [open $::build_dir/reports/eco_$label.txt w]
  foreach {scene kind} {func_slow max func_typical max func_fast min shift_slow min shift_typical min shift_fast min} {
    set paths [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1 -sort_by_slack]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    set ends [llength [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]]
    puts $out [format "%-10s %s worst %s ps, %d endpoints" $scene $kind $worst $ends]
  }
  close $out
  report_check_types -max_slew -max_capacitance -violators -scenes {func_slow shift_slow} \
    > $::build_dir/reports/eco_${label}_electrical.txt
}
file mkdir $build_dir/reports
report_scenes before

# Cells as routed
set placed [record_cells $block]

# Repair
# The slew repair lifts the case analysis of scan_en and scan_mode in every mode, because the
# timer gives a net held constant no slew, and the sign-off judges every net's slew whatever its
# value (the enables of the clock gates' test pins, rebuffer8/A in kva_top 17).
global_route -start_incremental
foreach mode $func_modes {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en scan_mode}]
}
foreach mode $shift_modes {
  set_mode $mode
  unset_case_analysis [get_ports scan_mode]
}
repair_design
foreach mode $func_modes {
  set_mode $mode
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
foreach mode $shift_modes {
  set_mode $mode
  set_case_analysis 1 [get_ports scan_mode]
}

# Ready inputs
# Each mc*_req_ready loads the enables of its slice's 200-bit request register, which leaves the
# pin no margin inside the slice, so flat timing missed clk_mc setup there by 0.1 and 0.8 ps at
# SS (kva_top 33 run D). The port buffer keeps its footprint and goes to SLVT.
foreach bterm [$block getBTerms] {
  if {![string match {mc[0-7]_req_ready} [$bterm getName]]} continue
  foreach term [[$bterm getNet] getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regsub {_R$} $master _SL fast] == 0} continue
    $inst swapMaster [[ord::get_db] findMaster $fast]
    puts "ready input [$bterm getName]: [$inst getName] $master -> $fast"
  }
}

# Launch flops of the copy legs
# The legs from the hash stage-2 request into the request copies run about 700 ps of buffered
# wire into the spine and move by tens of ps with each placement (kva_top 35). Their launch
# flops go to SLVT, same footprint, which takes about 40 ps of clock-to-output off each leg at SS.
set launch_swaps 0
foreach inst [$block getInsts] {
  if {![regexp {^u_hash[01]\.out_request\[} [string map {\\ {}} [$inst getName]]]} continue
  set master [[$inst getMaster] getName]
  if {[regsub {_R$} $master _SL fast] == 0} continue
  $inst swapMaster [[ord::get_db] findMaster $fast]
  incr launch_swaps
}
puts "copy legs: $launch_swaps launch flops to SLVT"

# clk_cfg_out in shift mode
# The port is a forwarded clock in the functional mode, so hold repair leaves its net alone. In
# shift mode the divider drives it as data against a budget that counts from the registers' mean
# clk_scan arrival. Neither timer reads that mean on an output: the sign-off's takes the early
# arrival of one register near it, 36 to 53 ps ahead, and this one the late arrival less the
# common path, up to 31 ps after it (kva_top 31). RVT buffers therefore go in ahead of the port
# until its earliest edge follows the mean by the hold uncertainty and a margin at every corner.
# The pads delay the functional edge too, against which the AXI4-Lite budgets count, so they go
# in ahead of the repairs below.
set scan_hold_uncertainty 8
set port_margin 5
set port_means {}
foreach scene $shift_modes {
  set_mode $scene
  lappend port_means [mean_clock_arrival clk_scan $scene]
}
set port_pads 0
while {1} {
  set gaps {}
  foreach scene $shift_modes mean $port_means {
    set_mode $scene
    set paths [find_timing_paths -to [get_ports clk_cfg_out] -path_delay min -scenes $scene]
    if {![llength $paths]} {
      error "no shift-mode path to clk_cfg_out in $scene"
    }
    lappend gaps [expr {[get_property [lindex $paths 0] arrival] - $mean - $scan_hold_uncertainty - $port_margin}]
  }
  set_mode func_slow
  puts "clk_cfg_out after $port_pads pads, earliest edge against mean, uncertainty and margin (ps): $gaps"
  if {[tcl::mathfunc::min {*}$gaps] >= 0} break
  if {$port_pads == 6} {
    puts "clk_cfg_out: still short after $port_pads pads"
    break
  }
  set port_net [[$block findBTerm clk_cfg_out] getNet]
  insert_buffer -net [$port_net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name cfg_out_hold \
    -net_name cfg_out_hold_net
  incr port_pads
}
report_checks -to [get_ports clk_cfg_out] -path_delay min -scenes {shift_slow shift_typical shift_fast} -format end

# Hold pads of the AXI4-Lite inputs
# The AXI4-Lite budgets count from clk_cfg_out, and the stages before this one padded the inputs
# for hold against its edge without the port's pads above, up to 190 ps ahead of the register
# block. With the pads the edge comes after the registers, so those hold buffers only cost setup
# (axi_arvalid to u_axi_regs.read_word missed by 101 ps at SS with 14 of them). The hold buffers on
# the inputs' paths come out here, and the hold repair below puts back what the padded edge needs.
set axi_holds {}
foreach port [get_ports -filter "direction == input" axi_*] {
  foreach path [find_timing_paths -from $port -path_delay max -scenes func_slow -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      if {$inst eq "NULL" || ![string match hold* [get_name $inst]]} continue
      if {![string match BUF* [get_property [get_property $inst liberty_cell] name]]} continue
      dict set axi_holds [get_full_name $inst] 1
    }
  }
}
puts "AXI4-Lite inputs: [dict size $axi_holds] hold buffers removed"
if {[dict size $axi_holds]} {
  remove_buffers {*}[get_cells [dict keys $axi_holds]]
}

# Setup at SS
# The legs from the hash stage-2 request into the request copies come out of the route stage a
# few tens of ps short on the sign-off's extraction (kva_top 33), so they are sized and buffered
# here, ahead of the hold pads. The channel outputs stay out: their budget counts from the clk_mc
# port, which no top register shares, and flat timing meets them. So do the scan inputs, which the
# repair scope holds to 200 ps from their ports and the repair, which goes by the worst end,
# cannot reach on the routed layout: with them in, it changed nothing (kva_top 33, run C).
# The repair aims 35 ps past zero, since the hold pads and the route after it took 15 ps back
# on the copy legs (kva_top 35, run C) and up to 26 ps on the new placement of kva_top 37.
foreach mode $func_modes {
  set_mode $mode
  set_false_path -setup -to [get_ports {mc*_req_valid mc*_req_write mc*_req_last mc*_req_addr* mc*_req_data* mc*_rsp_ready}]
  set_false_path -setup -from [get_ports scan_in*]
}
set_mode func_slow
repair_timing -setup -setup_margin 35
repair_timing -hold -hold_margin 10

# Launch flops of the paths left short
# The repair goes by the worst end, and the hold pads take a few ps back from paths it left just
# met (the merge chain's west_data missed by 6.6 ps at SS on the sign-off's extraction, with the
# worst end elsewhere). The launch and capture flops of each path within 40 ps of zero at SS go
# to SLVT, same footprint, for a faster clock-to-output and a shorter setup time, and hold is
# repaired again. The margin is wide because this session reads such paths 10 to 30 ps better
# than the sign-off does: with 5 ps it took only 5 flops, and west_select to west_data still
# missed by 5.0 ps; with 25 ps and launch flops alone a copy leg missed by 6.0 ps.
set short_flops {}
foreach path [find_timing_paths -path_delay max -scenes func_slow -group_path_count 10000 -endpoint_path_count 1 -slack_max 40] {
  foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
    set inst [$block findInst [get_full_name [$end instance]]]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master] || [regsub {_(R|L)$} $master _SL fast] == 0} continue
    dict set short_flops [$inst getName] $fast
  }
}
dict for {name fast} $short_flops {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $fast]
}
puts "short paths: [dict size $short_flops] launch and capture flops to SLVT"
repair_timing -hold -hold_margin 10

legalize_and_route $block $placed $build_dir/reports/eco_drc.rpt
save_stage eco

# Timing after the ECO on the router's extraction of the new wires
extract_parasitics -for_timing
report_scenes after
