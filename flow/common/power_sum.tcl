# Idle over full-load power of the standard cells of both levels

lassign $argv directory limit
source [file dirname [info script]]/check_procs.tcl

set levels {top u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
set sums [dict create]
puts [format "%-10s %-6s %10s %10s %10s %10s" level window total_mW internal switching leakage]
foreach window {load idle} {
  foreach part {internal switching leakage total} {
    dict set sums $window $part 0.0
  }
  foreach level $levels {
    set file $directory/$window/$level.result
    if {![file readable $file]} {
      verdict "$window $level" 0 "no result in $file"
      continue
    }
    set channel [open $file]
    set result [read $channel]
    close $channel
    if {[catch {dict get $result cells total}]} {
      verdict "$window $level" 0 "result not understood in $file"
      continue
    }
    foreach part {internal switching leakage total} {
      dict set sums $window $part [expr {[dict get $sums $window $part] + [dict get $result cells $part]}]
    }
    puts [format "%-10s %-6s %10.3f %10.3f %10.3f %10.3f" $level $window \
      {*}[lmap part {total internal switching leakage} { expr {1e3 * [dict get $result cells $part]} }]]
  }
  puts [format "%-10s %-6s %10.3f %10.3f %10.3f %10.3f" both $window \
    {*}[lmap part {total internal switching leakage} { expr {1e3 * [dict get $sums $window $part]} }]]
}

# In the idle window every regional gate must stay closed, so no slice sees clk_eng.
set running {}
foreach level [lrange $levels 1 end] {
  set file $directory/idle/$level.result
  if {![file readable $file]} continue
  set channel [open $file]
  set result [read $channel]
  close $channel
  if {"clk_eng" ni [dict get $result stopped]} {
    lappend running $level
  }
}
verdict idle_gates [expr {[llength $running] == 0}] \
  "[expr {8 - [llength $running]}] of 8 slices see no clk_eng edge in the idle window [lrange $running 0 7]"

set load [dict get $sums load total]
set idle [dict get $sums idle total]
if {$load <= 0} {
  verdict idle_power 0 "no full-load power"
  finish
}
set ratio [expr {100.0 * $idle / $load}]
puts [format "NOTE leakage: %.3f mW of the %.3f mW idle figure (%.0f%%)" \
  [expr {1e3 * [dict get $sums idle leakage]}] [expr {1e3 * $idle}] [expr {100.0 * [dict get $sums idle leakage] / max($idle, 1e-12)}]]
verdict idle_power [expr {$ratio <= $limit}] [format "idle %.3f mW over full load %.3f mW is %.1f%% (limit %.0f%%)" \
  [expr {1e3 * $idle}] [expr {1e3 * $load}] $ratio $limit]
finish
