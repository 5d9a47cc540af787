# Standard-cell power of one level instance in one workload window, at TT

set flow_root $::env(FLOW_ROOT)
source $flow_root/flow/common/check_procs.tcl
source $flow_root/flow/common/kit.tcl

set inputs [input_files {POWER_DB POWER_SDC POWER_ACTIVITY}]
set result $::env(POWER_RESULT)
set name $::env(POWER_NAME)
set least_matched_pct 95.0

# Typical libraries, the level and its wires
foreach lib [concat [kit_cell_libs TT] $kit_macro_libs $::env(POWER_VIEWS)] {
  read_liberty $lib
}
read_db [dict get $inputs POWER_DB]
read_sdc [dict get $inputs POWER_SDC]
source $flow_root/flow/common/parasitics.tcl
estimate_parasitics -placement

# Activity table
set channel [open [dict get $inputs POWER_ACTIVITY]]
if {[gets $channel line] < 0 || ![regexp {^window_ps (\d+)$} $line -> window]} {
  verdict "$name activity" 0 "no window on the first line"
  finish
}
set activity [dict create]
while {[gets $channel line] >= 0} {
  if {[scan $line "%s %d %d" signal toggles high] != 3} {
    verdict "$name activity" 0 "line not understood: $line"
    finish
  }
  dict set activity $signal [list $toggles $high]
}
close $channel

# A clock whose port does not toggle in the window is stopped by a gate above the level. The tool
# takes a clock's activity from its definition whatever the dump says, so the clock goes.
set stopped {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1 || ![get_property [lindex $sources 0] is_port]} continue
  set port [get_full_name [lindex $sources 0]]
  if {![dict exists $activity $port]} {
    verdict "$name clock [get_name $clock]" 0 "port $port is not in the dump"
    continue
  }
  if {[lindex [dict get $activity $port] 0] == 0} {
    puts "NOTE $name: $port does not toggle in the window, so [get_name $clock] is left out"
    lappend stopped [get_name $clock]
    delete_clock $clock
  }
}

# SAIF in the netlist's names
# The dump names RTL registers, which keep their names in the netlist, so each register's output
# gets its RTL register's activity and the tool carries it through the logic.
set block [ord::get_db_block]
set saif_file [file rootname $result].saif
set saif [open $saif_file w]
puts $saif "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n(TIMESCALE 1 ps)"
puts $saif "(DURATION $window)\n(INSTANCE [$block getName]\n (NET"
set ports 0
foreach term [$block getBTerms] {
  set port [$term getName]
  if {![dict exists $activity $port]} continue
  lassign [dict get $activity $port] toggles high
  puts $saif "  ($port (T0 [expr {$window - $high}]) (T1 $high) (TC $toggles))"
  incr ports
}
puts $saif " )"

# Every register output is QN on this kit, the complement of the RTL register.
set flops 0
set matched 0
set missing {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} continue
  incr flops
  set register [regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {}]
  if {![dict exists $activity $register] || [$inst findITerm QN] eq "NULL"} {
    lappend missing $register
    continue
  }
  incr matched
  lassign [dict get $activity $register] toggles high
  puts $saif " (INSTANCE [$inst getName]\n  (NET (QN (T0 $high) (T1 [expr {$window - $high}]) (TC $toggles))))"
}
puts $saif ")\n)"
close $saif

set share [expr {$flops ? 100.0 * $matched / $flops : 0.0}]
verdict "$name registers" [expr {$share >= $least_matched_pct}] \
  [format "%d of %d flops found in the dump (%.1f%%, at least %.0f%%), %d ports; not found: %s" \
    $matched $flops $share $least_matched_pct $ports [lrange $missing 0 4]]

read_saif -scope [$block getName] $saif_file
report_activity_annotation

# Power by group; macros and hardened blocks are left out of the figure
set report_file [file rootname $result].power.txt
report_power -digits 6 > $report_file
set channel [open $report_file]
set power [dict create]
foreach line [split [read $channel] \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set power $group [dict create internal $internal switching $switching leakage $leakage total $total]
  }
}
close $channel
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $power $group total] || ![string is double [dict get $power $group total]]} {
    verdict "$name power" 0 "no $group line in the power report"
    finish
  }
}
set cells {}
foreach part {internal switching leakage total} {
  dict set cells $part [expr {[dict get $power Total $part] - [dict get $power Macro $part] - [dict get $power Pad $part]}]
}
set out [open $result w]
puts $out [list name $name window_ps $window cells $cells macros [dict get $power Macro total] \
  flops $flops matched $matched stopped $stopped]
close $out
puts [format "PASS %s power: standard cells %.3f mW (internal %.3f, switching %.3f, leakage %.3f), macros %.3f mW left out" \
  $name [expr {1e3 * [dict get $cells total]}] [expr {1e3 * [dict get $cells internal]}] \
  [expr {1e3 * [dict get $cells switching]}] [expr {1e3 * [dict get $cells leakage]}] \
  [expr {1e3 * [dict get $power Macro total]}]]
finish
