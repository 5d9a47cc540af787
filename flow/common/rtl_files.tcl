# RTL files of one level: its top module and every kva_ module or package that it reaches.
# Each module stands in rtl/ in a file of its own name. Usage: tclsh rtl_files.tcl TOP

set top [lindex $argv 0]
set pending [list $top]
set found {}
while {[llength $pending]} {
  set pending [lassign $pending name]
  if {$name in $found || ![file exists rtl/$name.sv]} continue
  lappend found $name
  set channel [open rtl/$name.sv]
  set text [read $channel]
  close $channel
  foreach word [regexp -all -inline {\mkva_[a-z0-9_]+\M} $text] {
    if {$word ni $found} {
      lappend pending $word
    }
  }
}

# Packages first, since the modules import them
set packages [lsearch -all -inline -glob $found *_pkg]
set modules [lsort [lsearch -all -inline -not -glob $found *_pkg]]
puts [join [lmap name [concat [lsort $packages] $modules] { string cat rtl/$name.sv }] " "]
