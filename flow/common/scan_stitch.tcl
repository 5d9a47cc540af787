# Scan chains by location, stitched after the first global placement
#
# The caller sets:
#   scan_level        level name, for the chain list
#   scan_chain_count  chains of this level's own flops
#   scan_first_bit    scan_in and scan_out bit of the first such chain
#   scan_in_port      scan_out_port  base names of the scan ports
#   scan_clock_names  optional dict, pattern of a clock's root register -> clock name
#   scan_max_length   scan_first_stage  optional, 2000 flops and the synchronizers' first stages
# and gets build_dir/scan_chains.txt and scan_wire_um.

# The work runs in a scope of its own, so that the caller's variables stay as they were.
apply {{} {
  global build_dir scan_level scan_chain_count scan_first_bit scan_in_port scan_out_port
  global scan_clock_names scan_max_length scan_first_stage scan_wire_um scan_clock_cache

  set defaults {
    scan_clock_names {}
    scan_max_length 2000
    scan_first_stage {sync_stage1|reset_stage1}
  }
  dict for {name value} $defaults {
    if {![info exists $name]} {
      set $name $value
    }
  }
  array unset scan_clock_cache

  set block [ord::get_db_block]

  proc scan_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    return $loads
  }

  proc scan_verilog_name {name} {
    string map {\\ ""} $name
  }

  # Clock source of a flop, seen from its clock pin
  # Buffers, inverters and clock gates are passed through, and a clock mux is followed on its
  # functional input (A1), so that a flop is named by its clock in functional mode.
  proc scan_clock_of {net} {
    global scan_clock_cache scan_clock_names
    set seen {}
    while {1} {
      set name [$net getName]
      if {[info exists scan_clock_cache($name)]} {
        set clock $scan_clock_cache($name)
        break
      }
      lappend seen $name
      set driver [scan_driver $net]
      if {$driver eq ""} {
        set clock [expr {[llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : "unclocked"}]
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set net [[$inst findITerm A] getNet]
      } elseif {[string match AO22* $master] && [string match *mux.u_mux [$inst getName]]} {
        set net [[$inst findITerm A1] getNet]
      } else {
        set clock [scan_verilog_name [$inst getName]]
        dict for {pattern clock_name} $scan_clock_names {
          if {[string match $pattern $clock]} {
            set clock $clock_name
          }
        }
        break
      }
    }
    foreach name $seen {
      set scan_clock_cache($name) $clock
    }
    return $clock
  }

  # Flops and their clocks
  set scan_flops [dict create]
  set reset_flops 0
  set plain_flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend scan_flops [scan_clock_of [[$inst findITerm CLK] getNet]] [list $inst $x $y]
    } elseif {[string match DFFASR* $master]} {
      incr reset_flops
    } elseif {[regexp {^DFF|^DHL|^DLL} $master]} {
      incr plain_flops
    }
  }
  if {![dict size $scan_flops]} {
    error "scan: $scan_level has no scan flops"
  }

  # Chains per clock
  # Each clock starts with one chain, and every further chain goes to the clock whose chains are
  # longest. At the slice's counts this gives clk_mc three chains and clk_eng nine; at the top
  # clk_cfg and clk_cxl get one each and clk_eng six.
  set clocks [lsort [dict keys $scan_flops]]
  if {[llength $clocks] > $scan_chain_count} {
    error "scan: $scan_level has [llength $clocks] clocks for $scan_chain_count chains"
  }
  set chains_of [dict create]
  foreach clock $clocks {
    dict set chains_of $clock 1
  }
  for {set spare [expr {$scan_chain_count - [llength $clocks]}]} {$spare > 0} {incr spare -1} {
    set longest ""
    set longest_length -1
    foreach clock $clocks {
      set length [expr {double([llength [dict get $scan_flops $clock]]) / [dict get $chains_of $clock]}]
      if {$length > $longest_length} {
        set longest $clock
        set longest_length $length
      }
    }
    dict incr chains_of $longest
  }

  # Port side
  # The curve below starts and ends on one edge of its square, which is turned to face the ports.
  set die [$block getDieArea]
  set port_x 0
  set port_y 0
  set port_count 0
  foreach bterm [$block getBTerms] {
    if {![string match "${scan_in_port}\\\[*" [$bterm getName]] && ![string match "${scan_out_port}\\\[*" [$bterm getName]]} continue
    set box [$bterm getBBox]
    incr port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr port_count
  }
  set port_x [expr {$port_x / max($port_count, 1)}]
  set port_y [expr {$port_y / max($port_count, 1)}]
  set to_west [expr {$port_x - [$die xMin]}]
  set to_east [expr {[$die xMax] - $port_x}]
  set to_south [expr {$port_y - [$die yMin]}]
  set to_north [expr {[$die yMax] - $port_y}]
  set port_side [lindex [lsort -integer -index 1 [list [list west $to_west] [list east $to_east] \
    [list south $to_south] [list north $to_north]]] 0 0]

  # Hilbert index of a point on a 2^order grid, starting at (0,0) and ending at (2^order-1,0)
  proc scan_hilbert {x y order} {
    set index 0
    set last [expr {(1 << $order) - 1}]
    for {set s [expr {1 << ($order - 1)}]} {$s > 0} {set s [expr {$s >> 1}]} {
      set rx [expr {($x & $s) > 0}]
      set ry [expr {($y & $s) > 0}]
      incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
      if {!$ry} {
        if {$rx} {
          set x [expr {$last - $x}]
          set y [expr {$last - $y}]
        }
        lassign [list $y $x] x y
      }
    }
    return $index
  }

  # Order along the curve
  # The curve starts and ends on the port side, so the first and last chains of a clock lie
  # along that edge. Where the ports sit at a corner, as at the top, the far end of the edge
  # still needs long wires to them.
  set order 12
  set grid [expr {(1 << $order) - 1}]
  set span [expr {max([$die dx], [$die dy])}]
  proc scan_curve_point {x y die span grid port_side} {
    set u [expr {round(double($x - [$die xMin]) / $span * $grid)}]
    set v [expr {round(double($y - [$die yMin]) / $span * $grid)}]
    switch $port_side {
      south { return [list $u $v] }
      north { return [list $u [expr {$grid - $v}]] }
      west { return [list $v $u] }
      east { return [list $v [expr {$grid - $u}]] }
    }
  }

  proc scan_point {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  # Entry and exit
  # A piece of the curve begins and ends where its neighbours do, often far from the ports. The
  # piece is closed into a loop and opened again at the link that gives the shortest way from
  # scan_in round the loop to scan_out.
  proc scan_open_loop {members in_point out_point} {
    set count [llength $members]
    set best ""
    for {set k 0} {$k < $count} {incr k} {
      set next [expr {($k + 1) % $count}]
      set a [lrange [lindex $members $k] 1 2]
      set b [lrange [lindex $members $next] 1 2]
      set link [scan_distance $a $b]
      set forward [expr {[scan_distance $in_point $b] + [scan_distance $a $out_point] - $link}]
      set backward [expr {[scan_distance $in_point $a] + [scan_distance $b $out_point] - $link}]
      if {$best eq "" || $forward < $best} {
        set best $forward
        set cut [list $next 0]
      }
      if {$backward < $best} {
        set best $backward
        set cut [list $next 1]
      }
    }
    lassign $cut next reversed
    set loop [concat [lrange $members $next end] [lrange $members 0 [expr {$next - 1}]]]
    if {$reversed} {
      set loop [lreverse $loop]
    }
    return $loop
  }

  proc scan_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
  }

  # Crossings along the curve
  # Two links i and j of a chain, no more than a window apart, are swapped for the links i-j and
  # i+1-j+1 when that is shorter, which reverses the flops between them. The ends stay in place.
  proc scan_untangle {members first last window} {
    set points [list $first {*}[lmap member $members { lrange $member 1 2 }] $last]
    set order [list -1 {*}[lsearch -all $members *] -1]
    set count [llength $points]
    set improved 1
    for {set pass 0} {$improved && $pass < 4} {incr pass} {
      set improved 0
      for {set i 0} {$i < $count - 3} {incr i} {
        lassign [lindex $points $i] ax ay
        lassign [lindex $points $i+1] bx by
        set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
        set stop [expr {min($i + $window, $count - 2)}]
        for {set j [expr {$i + 2}]} {$j <= $stop} {incr j} {
          lassign [lindex $points $j] cx cy
          lassign [lindex $points $j+1] dx dy
          set gain [expr {$ab + abs($cx - $dx) + abs($cy - $dy) - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
          if {$gain > 0} {
            set points [lreplace $points $i+1 $j {*}[lreverse [lrange $points $i+1 $j]]]
            set order [lreplace $order $i+1 $j {*}[lreverse [lrange $order $i+1 $j]]]
            lassign [lindex $points $i+1] bx by
            set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
            set improved 1
          }
        }
      }
    }
    lmap index [lrange $order 1 end-1] { lindex $members $index }
  }

  # Chains
  set chains {}
  set bit $scan_first_bit
  foreach clock $clocks {
    set keyed {}
    foreach flop [dict get $scan_flops $clock] {
      lassign $flop inst x y
      lappend keyed [list [scan_hilbert {*}[scan_curve_point $x $y $die $span $grid $port_side] $order] $flop]
    }
    set ordered [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
    set count [dict get $chains_of $clock]
    set total [llength $ordered]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
      set end [expr {($chain + 1) * $total / $count}]
      set members [lrange $ordered $start [expr {$end - 1}]]
      set start $end
      set in_point [scan_point [$block findBTerm "${scan_in_port}\[$bit\]"]]
      set out_point [scan_point [$block findBTerm "${scan_out_port}\[$bit\]"]]
      set members [scan_open_loop $members $in_point $out_point]
      set members [scan_untangle $members $in_point $out_point 300]

      # A chain never ends on a synchronizer's first stage, where the tester would sample a
      # metastable output. The nearest other flop moves to the end instead.
      set last [expr {[llength $members] - 1}]
      while {$last >= 0 && [regexp $scan_first_stage [[lindex $members $last 0] getName]]} {
        incr last -1
      }
      if {$last < 0} {
        error "scan: chain $bit holds only synchronizer first stages"
      }
      set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
      if {[llength $members] > $scan_max_length} {
        error "scan: chain $bit has [llength $members] flops, over $scan_max_length"
      }
      lappend chains [list $bit $clock $members]
      incr bit
    }
  }

  # The net on the far side of port buffers: the loads of a scan input, the tied driver of a scan output
  proc scan_input_net {bterm} {
    set net [$bterm getNet]
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} break
      set inst [[lindex $loads 0] getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} break
      set net [[$inst findITerm Y] getNet]
    }
    return $net
  }

  proc scan_output_sink {bterm} {
    set sink $bterm
    set net [$bterm getNet]
    while {1} {
      set driver [scan_driver $net]
      if {$driver eq ""} {
        error "scan: [$bterm getName] has no driver"
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match TIELO* $master]} {
        return $sink
      }
      if {![string match BUF* $master]} {
        error "scan: [$bterm getName] is driven by [$inst getName] ($master), not by a tie"
      }
      set sink [$inst findITerm A]
      set net [$sink getNet]
    }
  }

  proc scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
      $iterm connect $net
    }
    return $net
  }

  # Stitch
  set ties {}
  foreach chain $chains {
    lassign $chain bit clock members
    set in_bterm [$block findBTerm "${scan_in_port}\[$bit\]"]
    set out_bterm [$block findBTerm "${scan_out_port}\[$bit\]"]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
      error "scan: $scan_level has no port ${scan_in_port}\[$bit\] or ${scan_out_port}\[$bit\]"
    }
    set net [scan_input_net $in_bterm]
    foreach member $members {
      set inst [lindex $member 0]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [scan_output_net $inst]
    }
    set sink [scan_output_sink $out_bterm]
    lappend ties [[scan_driver [$sink getNet]] getInst]
    $sink disconnect
    $sink connect $net
  }

  # Ties left without a load
  foreach tie [lsort -unique $ties] {
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }

  # Scan ports that pass through hardened blocks
  # The level's other scan bits enter a block's scan input and leave by its scan output, through
  # port buffers only. The shift test follows them through the block's own chain list.
  proc scan_block_pin {net} {
    while {1} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
          return $iterm
        }
      }
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        return ""
      }
      set inst [[lindex $loads 0] getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        return ""
      }
      set net [[$inst findITerm Y] getNet]
    }
  }

  proc scan_level_port {net} {
    while {1} {
      if {[llength [$net getBTerms]]} {
        return [[lindex [$net getBTerms] 0] getName]
      }
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        return ""
      }
      set inst [[lindex $loads 0] getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        return ""
      }
      set net [[$inst findITerm Y] getNet]
    }
  }

  set passes {}
  foreach bterm [$block getBTerms] {
    if {![regexp "^${scan_in_port}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit]} continue
    if {$bit >= $scan_first_bit && $bit < $scan_first_bit + $scan_chain_count} continue
    set pin [scan_block_pin [$bterm getNet]]
    if {$pin eq ""} {
      error "scan: [$bterm getName] reaches neither a chain nor a block"
    }
    set block_inst [$pin getInst]
    set block_in [[$pin getMTerm] getName]
    if {![regexp "^${scan_in_port}\\\[(\[0-9\]+)\\\]\$" $block_in -> block_bit]} {
      error "scan: [$bterm getName] reaches [$block_inst getName]/$block_in"
    }
    set block_out "${scan_out_port}\[$block_bit\]"
    set out_net [[$block_inst findITerm $block_out] getNet]
    if {$out_net eq "NULL"} {
      error "scan: [$block_inst getName]/$block_out is open"
    }
    set out_port [scan_level_port $out_net]
    if {$out_port ne "${scan_out_port}\[$bit\]"} {
      error "scan: [$bterm getName] passes [$block_inst getName] and leaves by '$out_port'"
    }
    lappend passes [list $bit [$bterm getName] [scan_verilog_name [$block_inst getName]] $block_in $block_out $out_port]
  }
  set passes [lsort -integer -index 0 $passes]

  # Wire length, Manhattan between cell centres and port centres
  proc scan_length {points} {
    set length 0
    lassign [lindex $points 0] x0 y0
    foreach point [lrange $points 1 end] {
      lassign $point x y
      incr length [expr {abs($x - $x0) + abs($y - $y0)}]
      lassign $point x0 y0
    }
    return $length
  }

  set wire 0
  set wire_by_name 0
  foreach chain $chains {
    lassign $chain bit clock members
    set ends [list [scan_point [$block findBTerm "${scan_in_port}\[$bit\]"]] [scan_point [$block findBTerm "${scan_out_port}\[$bit\]"]]]
    set points [lmap member $members { lrange $member 1 2 }]
    incr wire [scan_length [list [lindex $ends 0] {*}$points [lindex $ends 1]]]
    set by_name [lsort -index 0 [lmap member $members { list [[lindex $member 0] getName] {*}[lrange $member 1 2] }]]
    incr wire_by_name [scan_length [list [lindex $ends 0] {*}[lmap member $by_name { lrange $member 1 2 }] [lindex $ends 1]]]
  }
  set scan_wire_um [ord::dbu_to_microns $wire]
  set scan_wire_by_name_um [ord::dbu_to_microns $wire_by_name]

  # Chain list
  # Each chain is a chain line (bit, clock, length), its scan input, its flops in shift order and
  # its scan output, closed by an end line. A scan flop of the kit has only QN, so every link
  # inverts. A flop holds the bit it was given at the chain's scan input when its place in the
  # chain is odd (+), its complement when even (-), and the out line gives the polarity at the
  # port. A pass line gives a scan bit that runs through a block: level input, block instance,
  # block input and output, level output.
  set file [open $::build_dir/scan_chains.txt w]
  puts $file "level $scan_level"
  puts $file "left_out asynchronous_reset $reset_flops"
  puts $file "left_out plain $plain_flops"
  puts $file [format "wire_um %.1f" $scan_wire_um]
  foreach chain $chains {
    lassign $chain bit clock members
    puts $file "chain $bit $clock [llength $members]"
    puts $file "in ${scan_in_port}\[$bit\]"
    set polarity +
    foreach member $members {
      puts $file "flop [scan_verilog_name [[lindex $member 0] getName]] $clock $polarity"
      set polarity [expr {$polarity eq "+" ? "-" : "+"}]
    }
    puts $file "out ${scan_out_port}\[$bit\] $polarity"
    puts $file "end $bit"
  }
  foreach pass $passes {
    puts $file "pass [join [lrange $pass 1 end]]"
  }
  close $file

  # Summary
  set lengths [lmap chain $chains { llength [lindex $chain 2] }]
  puts "scan: $scan_level, [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
  dict for {clock count} $chains_of {
    puts "scan: $clock, [llength [dict get $scan_flops $clock]] flops on $count chains"
  }
  puts "scan: left out $reset_flops flops with an asynchronous reset and $plain_flops plain flops"
  puts "scan: [llength $passes] scan bits pass through hardened blocks"
  puts [format "scan: wire %.0f um (flops in name order: %.0f um)" $scan_wire_um $scan_wire_by_name_um]
}}
