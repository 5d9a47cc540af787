# Verdicts, units and the scan census shared by the levels' floorplan checks

set failures 0

proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_area {box} {
  expr {[microns [$box dx]] * [microns [$box dy]]}
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# A level's check file may name the checks that apply to it in the target 'checks'.
proc run_check {name body} {
  global targets
  if {[dict exists $targets checks] && $name ni [dict get $targets checks]} {
    return
  }
  if {[catch {uplevel 1 $body} message]} {
    verdict $name 0 "could not run: $message"
  }
}

# Follow a scan flop's enable back through buffers and inverter pairs; true when it reaches the
# enable port with even inversion
proc on_scan_enable {inst enable_port} {
  set net [[$inst findITerm SE] getNet]
  set inverted 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {$enable_port in [lmap term [$net getBTerms] { $term getName }]} {
      return [expr {!$inverted}]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set source_master [[$source getMaster] getName]
    if {[string match INV* $source_master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $source_master]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# Every flop outside the synchronizers must be a scan flop on the scan enable. Returns the
# number of scan flops whose scan input is open.
proc scan_flop_census {cells} {
  global targets
  set plain {}
  set scan 0
  set open_inputs 0
  set off_enable {}
  set enable_port [dict get $targets scan_enable]
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[regexp [dict get $targets plain_flop_masters] $master]} {
      if {![regexp [dict get $targets plain_flop_names] $name]} {
        lappend plain $name
      }
      continue
    }
    if {![regexp [dict get $targets scan_flop_masters] $master]} continue
    incr scan
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      incr open_inputs
    }
    if {![on_scan_enable $inst $enable_port]} {
      lappend off_enable $name
    }
  }
  verdict scan_flops [expr {[llength $plain] == 0 && [llength $off_enable] == 0 && $scan > 0}] \
    "$scan scan flops, [llength $plain] plain flops outside the synchronizers [lrange $plain 0 4],\
     [llength $off_enable] not on $enable_port [lrange $off_enable 0 4]"
  return [list $scan $open_inputs]
}
