# SLVT share of the standard cells of one level, from a database or a netlist

set input $::env(VT_INPUT)
set limit $::env(VT_LIMIT_PCT)
set macros {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 kva_slice}
set physical {^(TAPCELL|FILLER|DECAP)}
source $::env(FLOW_ROOT)/flow/common/check_procs.tcl

# Masters of the instances
set masters {}
set unparsed {}
if {![file readable $input]} {
  verdict vt_input 0 "cannot read $input"
  finish
}
switch -glob $input {
  *.odb {
    read_db $input
    foreach inst [[ord::get_db_block] getInsts] {
      lappend masters [[$inst getMaster] getName]
    }
  }
  *.v {
    # A line that is not understood fails the check, so that no cell goes uncounted.
    set channel [open $input]
    set state outside
    set number 0
    while {[gets $channel line] >= 0} {
      incr number
      set text [string trim $line]
      if {$text eq "" || [string match //* $text] || [regexp {^/\*.*\*/$} $text]} continue
      switch $state {
        outside {
          if {[regexp {^module\s} $text]} {
            set state [expr {[string match *\;* $text] ? {body} : {header}}]
          } else {
            lappend unparsed "$number: $text"
          }
        }
        header {
          if {[string match *\;* $text]} {
            set state body
          }
        }
        declaration {
          if {[string match *\;* $text]} {
            set state body
          }
        }
        pins {
          if {[regexp {\);$} $text]} {
            set state body
          } elseif {![regexp {^\.} $text] && ![regexp {^[^();]+\)?,?$} $text]} {
            lappend unparsed "$number: $text"
          }
        }
        body {
          if {$text eq "endmodule"} {
            set state outside
          } elseif {[regexp {^(input|output|inout|wire|assign|supply0|supply1|tri)\M} $text]} {
            set state [expr {[string match *\;* $text] ? {body} : {declaration}}]
          } elseif {[regexp {^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)$} $text -> master name rest]} {
            lappend masters $master
            set state [expr {[regexp {\);$} $rest] ? {body} : {pins}}]
          } else {
            lappend unparsed "$number: $text"
          }
        }
      }
    }
    close $channel
    if {$state ne "outside"} {
      lappend unparsed "end of file inside a module"
    }
  }
  default {
    verdict vt_input 0 "$input is neither a database (.odb) nor a netlist (.v)"
    finish
  }
}
verdict vt_parse [expr {[llength $unparsed] == 0}] \
  "[llength $masters] instances read from $input, [llength $unparsed] lines not understood [lrange $unparsed 0 4]"

# Cells by flavour, without physical-only cells, macros and hardened blocks
set counts [dict create L 0 SL 0 R 0]
set unknown {}
foreach master $masters {
  if {$master in $macros || [regexp $physical $master]} continue
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown $master
  }
}
set unknown [lsort -unique $unknown]
verdict vt_masters [expr {[llength $unknown] == 0}] "[llength $unknown] masters of no known flavour [lrange $unknown 0 4]"

set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  verdict vt_mix 0 "no standard cells in $input"
  finish
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
verdict vt_mix [expr {$share <= $limit}] [format "SLVT %d of %d cells, %.1f%% (limit %.1f%%); LVT %d, RVT %d" \
  [dict get $counts SL] $cells $share $limit [dict get $counts L] [dict get $counts R]]
finish
