# Bump feed points of the top's grid, for the drop analysis at sign-off
#
# The top is fed as a flip-chip block: each rail has a bump every 50 um both ways, and the two
# rails' arrays are offset by half a pitch. A bump is a 16 um pad, modelled as points along the
# M9 straps of its net under the pad rather than one point, because M9 is thin enough that the
# pad's width changes the drop. The grid must put two straps of each rail under every pad. Writes [power] sources for the sign-off configuration to FILE.

proc write_bump_sources {file} {
  set bump_pitch 50.0
  set pad_size 16.0
  set point_step 2.0
  set origins {VDD 0.5 VSS 1.0}

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width [ord::dbu_to_microns [$die xMax]]
  set die_height [ord::dbu_to_microns [$die yMax]]
  set half [expr {$pad_size / 2.0}]

  set out [open $file w]
  puts $out "# Bump feed points of kva_top, written by the floorplan stage"
  puts $out "\[power\]"
  dict for {net origin} $origins {
    # M9 straps of this net, as {x_low x_high y_low y_high} in um
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
          [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }

    set points {}
    set bumps 0
    for {set x [expr {$origin * $bump_pitch}]} {$x + $half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
      for {set y [expr {$origin * $bump_pitch}]} {$y + $half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
        set covered 0
        foreach strap $straps {
          lassign $strap x_low x_high y_low y_high
          set centre [expr {($x_low + $x_high) / 2.0}]
          if {abs($centre - $x) > $half} continue
          for {set offset [expr {$point_step / 2.0 - $half}]} {$offset < $half} {set offset [expr {$offset + $point_step}]} {
            set point_y [expr {$y + $offset}]
            if {$point_y < $y_low || $point_y > $y_high} continue
            lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
          }
          incr covered
        }
        if {$covered < 2} {
          error "the $net bump at $x $y um has $covered M9 straps of its net under its pad, not two"
        }
        incr bumps
      }
    }
    puts $out "sources.$net = \[\n  [join $points ",\n  "]\n\]"
    puts "bumps: $net $bumps pads, [llength $points] feed points"
  }
  close $out
}
