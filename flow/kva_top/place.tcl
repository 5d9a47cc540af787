# kva_top placement: timing-driven global placement, port buffers, repair and legalisation

source [file dirname [info script]]/setup.tcl

read_db $build_dir/floorplan.odb
read_sdc $constraints
set_dont_use $kit_dont_use
source $flow_root/flow/common/parasitics.tcl

set place_density 0.60
set_routing_layers -signal M2-M7 -clock M4-M7

# Tool settings before placement
# The layout tool's own settings for this stage, such as the routing layers of the long
# request buses, stand with the tool's other files and come in through PLACE_HOOK.
source $::env(PLACE_HOOK)

# Column regions
# Left free, the placer drew all four column stops toward channels 0 and 1 and filled the spine
# and those channels from edge to edge. Each stop, with the idle monitors of its two slices, is
# therefore held to its own column for global placement: the spine from the slices' request pins
# east to the channel, and the channel beside it. Column 3 has no channel to its east, so
# columns 2 and 3 share channel 2. Four rows at each side of the spine, and the spine between
# each channel and the next column's request pins, stay outside the regions for the trunk, the
# gates and the request bus repeaters, which the legaliser had pushed into the edge strips when
# the stops filled the spine.
#
# Column 2 takes the whole north side of channel 2 and the first 50 um of its south side, and
# column 3 the rest of the south side. With one side each, column 2's region was a third smaller
# than those of columns 0 and 1, and its stop put about a hundred more flops into the spine at
# its own response pins, where the request bus to column 3 and the response chain from stop 3
# pass as well. That stretch overflowed at global route with every RTL change tried on the
# 3 to 1 outline (kva_top 29). Column 3's stretch carries no through wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kva_slice"} continue
  regexp {(\d+)$} [$inst getName] -> index
  set box [$inst getBBox]
  dict set slice_boxes $index [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {expr {double($value) / $dbu}}]
}
set spine_low [expr {[lindex [dict get $slice_boxes 4] 3] + 0.5 + 4 * $row_height}]
set spine_high [expr {[lindex [dict get $slice_boxes 0] 1] - 0.5 - 4 * $row_height}]
set request_reach 40.0
set channel_reach 100.0
set shared_reach 50.0

# Request pins of a slice, their span along the inner edge and the bits of one lane's request
set request_pins_west 1e9
set request_pins_east -1e9
set request_bits 0
set slice_master NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kva_slice"} {
    set slice_master [$inst getMaster]
    break
  }
}
foreach term [$slice_master getMTerms] {
  if {![string match req_data* [$term getName]]} continue
  set box [$term getBBox]
  set request_pins_west [expr {min($request_pins_west, double([$box xMin]) / $dbu)}]
  set request_pins_east [expr {max($request_pins_east, double([$box xMax]) / $dbu)}]
  if {[string match {req_data0\[*} [$term getName]]} {
    incr request_bits
  }
}
proc region_boxes {column} {
  global slice_boxes spine_low spine_high request_reach channel_reach shared_reach
  lassign [dict get $slice_boxes $column] west - east -
  set boxes {}
  if {$column < 3} {
    set channel_west [expr {$east + 0.5}]
    set channel_east [expr {[lindex [dict get $slice_boxes [expr {$column + 1}]] 0] - 0.5}]
    lappend boxes [list [expr {$west + $request_reach}] $spine_low $east $spine_high]
    set north [expr {$spine_high + $channel_reach}]
    set south [expr {$spine_low - $channel_reach}]
    if {$column == 2} {
      set north [lindex [dict get $slice_boxes 2] 3]
      set south [expr {$spine_low - $shared_reach}]
    }
    lappend boxes [list $channel_west $south $channel_east $north]
  } else {
    set channel_west [expr {[lindex [dict get $slice_boxes 2] 2] + 0.5}]
    set channel_east [expr {$west - 0.5}]
    lappend boxes [list $west $spine_low $east $spine_high]
    lappend boxes [list $channel_west [lindex [dict get $slice_boxes 6] 1] $channel_east \
      [expr {$spine_low - $shared_reach}]]
  }
  return $boxes
}

# The stops' logic carries no module names after synthesis, only their registers do. A nameless
# cell joins a column when every named or already assigned cell that it shares a net with
# belongs to that column, so that logic between a stop and anything else stays free. A cell
# that drives an idle monitor joins the monitor, so that the wakes, the programmed delay and the
# forced opening cross the spine as plain wires and meet their logic at the gate.
proc column_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_column\[(\d)\]\.u_stop\.} $name -> column]} {
    return $column
  }
  if {[regexp {^g_idle\[(\d)\]\.} $name -> slice]} {
    return monitor[expr {$slice % 4}]
  }
  if {[regexp {^u_dispatch\.copy_data\[(\d+)\]} $name -> bit]} {
    return copy[expr {$bit / (2 * $::request_bits)}]
  }
  if {[regexp {^u_dispatch\.g_copy\[(\d)\]\.} $name -> copy]} {
    return copy$copy
  }
  if {[regexp {^u_dispatch\.req_valid\[(\d+)\]} $name -> bit]} {
    return copy[expr {min(($bit / 2) % 4, 2)}]
  }
  if {[string match u_dispatch.* $name]} {
    return dispatch
  }
  if {[regexp {^u_hash\d\.out_(request|column)\[} $name]} {
    return stage2
  }
  if {[regexp {^u_(hash\d|merge_west|engine_control|axi_regs|ingress|egress|cxl_control)\.} $name]} {
    return west
  }
  return free
}

set owner [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  if {![string match _* [$inst getName]]} {
    dict set owner $inst [column_of [$inst getName]]
  }
}
# Cells that carry no name are assigned in rounds, the monitors' input logic first. Logic that
# drives nothing but the hash stage-2 request joins it in the same rounds, so that its enable
# multiplexers stand by their flops. Left free, they stayed with the hash logic and drove
# 25 fF of wire to the flops at 400 ps slew, which cost the advance path 160 ps. The hash logic
# that meets both the west region and the stage-2 request joins the west region. Left free,
# some 650 of its cells went past column 0's edge into the spine's west end, and their wires
# overflowed the global route there by 817 tracks.
proc assign_round {monitors_only} {
  global block owner
  set joined {}
  foreach inst [$block getInsts] {
    if {[dict exists $owner $inst] || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set seen {}
    set driven {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set terms [$net getITerms]
      if {[llength $terms] > 40} continue
      foreach other $terms {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![dict exists $owner $other_inst]} continue
        lappend seen [dict get $owner $other_inst]
        if {[$term isOutputSignal]} {
          lappend driven [dict get $owner $other_inst]
        }
      }
    }
    set seen [lsort -unique $seen]
    set monitors [lsort -unique [lsearch -all -inline $driven monitor*]]
    if {$monitors_only} {
      if {[llength $monitors] == 1} {
        lappend joined $inst $monitors
      } elseif {[lsort -unique $driven] eq "stage2"} {
        lappend joined $inst stage2
      }
    } elseif {[llength $seen] == 1 && $seen ne "free"} {
      lappend joined $inst $seen
    } elseif {[lsort -unique [string map {stage2 west} $seen]] eq "west"} {
      lappend joined $inst west
    }
  }
  set owner [dict merge $owner $joined]
  expr {[llength $joined] / 2}
}
while {[assign_round 1]} {}
for {set round 1} {$round <= 8} {incr round} {
  if {![assign_round 0]} break
}

# The west region's logic gets a region of its own as well. With the stops at their columns, the
# placer otherwise drew dispatch's credit counters after the stops' response valids and stretched
# the hash's path into them along the spine. The region ends at the first column, because the
# clock tree stage hangs every flop east of it on column 0's tree, and flops of one unit on two
# trees took some 5,000 hold buffers into the west region and the spine's entrance.
set core [$block getCoreArea]
proc west_boxes {} {
  global core dbu slice_boxes request_reach
  list [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {[lindex [dict get $slice_boxes 0] 0] - 0.5}] [expr {double([$core yMax]) / $dbu}]]
}

# Dispatch drives the request buses along the spine, and its request registers had drifted to
# the die's north edge. It keeps to the west region's middle, within 60 um of the spine, and
# 4 um short of column 0, whose tree takes every flop that legalisation moves past its edge.
proc dispatch_boxes {} {
  global core dbu slice_boxes request_reach spine_low spine_high
  set middle [expr {($spine_low + $spine_high) / 2.0}]
  list [list [expr {double([$core xMin]) / $dbu}] [expr {$middle - 60.0}] \
    [expr {[lindex [dict get $slice_boxes 0] 0] - 4.0}] [expr {$middle + 60.0}]]
}

# The idle monitors stand in the spine beside their column's gates, between the slices' clk_eng
# pins and their response pins, so that the responses, the enable flop and the gate are near.
proc monitor_boxes {column} {
  global slice_boxes spine_low spine_high
  set west [lindex [dict get $slice_boxes $column] 0]
  list [list [expr {$west + 60.0}] $spine_low [expr {$west + 120.0}] $spine_high]
}

# The hash stage-2 request, where the request bus starts, and the copies' column enables stand
# at the west region's east edge beside the spine. Left in the west region, the request drifted
# to the die's south edge, 115 um from the spine, and the bus to the shared copy missed setup by
# 249 ps on global routes. The box ends 4 um short of column 0, because flops that legalisation
# moves past the column's edge join column 0's tree, some 120 ps ahead of the west tree.
proc stage2_boxes {} {
  global slice_boxes spine_low spine_high
  set east [expr {[lindex [dict get $slice_boxes 0] 0] - 4.0}]
  set middle [expr {($spine_low + $spine_high) / 2.0}]
  list [list [expr {$east - 18.0}] [expr {$middle - 30.0}] $east [expr {$middle + 30.0}]]
}

# The request copies of columns 0 and 1 stand under their column's request pins, and the copy
# that columns 2 and 3 share stands at channel 1, each with its columns' valids. Each may use the
# whole height of the spine along its pins. Held to the four rows along each slice edge, the
# copies of columns 0 and 1 filled those rows to 43% and global routing overflowed at their
# columns' response pins, and kept off the response pins they crowded the rows beside them.
set spine_south [expr {[lindex [dict get $slice_boxes 4] 3] + 0.5}]
set spine_north [expr {[lindex [dict get $slice_boxes 0] 1] - 0.5}]
set copy_west_reach 10.0
set copy_east_reach 40.0

proc copy_boxes {copy} {
  global slice_boxes spine_south spine_north request_pins_west request_pins_east copy_west_reach copy_east_reach
  if {$copy < 2} {
    set origin [lindex [dict get $slice_boxes $copy] 0]
    return [list [list [expr {$origin + $request_pins_west}] $spine_south [expr {$origin + $request_pins_east}] $spine_north]]
  }
  set west [expr {[lindex [dict get $slice_boxes 1] 2] - $copy_west_reach}]
  set east [expr {[lindex [dict get $slice_boxes 2] 0] + $copy_east_reach}]
  list [list $west $spine_south $east $spine_north]
}

set column_regions {}
foreach column {0 1 2 3 west dispatch monitor0 monitor1 monitor2 monitor3 stage2 copy0 copy1 copy2} {
  set region [odb::dbRegion_create $block region_$column]
  $region setRegionType INCLUSIVE
  set box_area 0.0
  switch -glob $column {
    west { set boxes [west_boxes] }
    dispatch { set boxes [dispatch_boxes] }
    monitor* { set boxes [monitor_boxes [string index $column end]] }
    stage2 { set boxes [stage2_boxes] }
    copy* { set boxes [copy_boxes [string index $column end]] }
    default { set boxes [region_boxes $column] }
  }
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
      [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
    set box_area [expr {$box_area + ($x_high - $x_low) * ($y_high - $y_low)}]
  }
  set group [odb::dbGroup_create $region group_$column]
  set cell_area 0.0
  set members 0
  dict for {inst assigned} $owner {
    if {$assigned ne $column} continue
    $group addInst $inst
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr members
  }
  lappend column_regions $region $group
  puts [format "region %s: %d cells, %.0f um2 in %.0f um2 (%.0f%%)" $column $members $cell_area \
    $box_area [expr {100.0 * $cell_area / $box_area}]]
}

# Global placement
# The scan ports and the slices' scan pins keep their nets unbuffered through global placement,
# because the stitch below follows each scan input through the slices to a scan output and stops
# at a buffer that timing-driven placement may put there.
set scan_nets [get_nets -of_objects [concat [get_ports {scan_in* scan_out*}] \
  [get_pins -of_objects [get_cells u_slice*] -filter "name =~ scan_in* || name =~ scan_out*"]]]
set_dont_touch $scan_nets
global_placement -timing_driven -density $place_density
unset_dont_touch $scan_nets

# The regions serve global placement alone. The legaliser keeps every cell outside a group out of
# its boxes, which sent the repair buffers of the stops' own nets to the edge strips, so the
# groups and regions go before repair and the stops stay where global placement put them.
foreach {region group} $column_regions {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Scan chains
# The top's own flops take chains 96 to 103, one clock to a chain, while bits 0 to 95 pass
# through the slices' inner-edge scan ports. Stitching now lets repair see the chain wires.
set scan_level kva_top
set scan_chain_count 8
set scan_first_bit 96
set scan_in_port scan_in
set scan_out_port scan_out
set scan_clock_names {u_clock_root.cfg_divider* clk_cfg}
source $flow_root/flow/common/scan_stitch.tcl

# Port buffers, electrical and timing repair
estimate_parasitics -placement
buffer_ports

# Scan wires of columns 1 to 3 out of the spine
source [file dirname [info script]]/scan_routes.tcl

# The channel ports wire to their slice's outer edge 6 um away. Each keeps its port buffer, and
# the nets are then left alone, so that repair adds nothing on the slice's channel budget.
set channel_nets {}
foreach net [get_nets -of_objects [get_ports {mc*_req_* mc*_rsp_*}]] {
  lappend channel_nets $net
  foreach pin [get_pins -of_objects $net] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} {
      lappend channel_nets {*}[get_nets -of_objects [get_pins -of_objects $cell]]
    }
  }
}
set_dont_touch $channel_nets
puts "channel ports: [llength $channel_nets] nets held with their port buffers"
# Case analysis holds scan_mode and scan_en low, which hides their nets from repair. Lift it for
# the repair so that both get their buffer trees across the die.
set scan_controls [get_ports {scan_mode scan_en}]
unset_case_analysis $scan_controls
repair_design
set_case_analysis 0 $scan_controls
repair_timing -setup

# Legalisation
# Legalising moves some repair buffers far from their loads in the crowded spine, so the slew
# limits are repaired once more and the new buffers legalised.
detailed_placement
improve_placement
estimate_parasitics -placement
repair_design
detailed_placement

# West flops off column 0's tree
# The tree stage hangs a flop on column 0's tree when its clock pin lies east of the column's
# edge. Legalisation pushed a few flops of hash stage 1 and the pair register there, and hold
# repair then buffered the advance net that they share with the rest of the west region, which
# missed setup by 479 ps. Such flops go back 4 um west and are legalised again.
set column_west [lindex [dict get $slice_boxes 0] 0]
set moved 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_(hash\d|ingress|merge_west|engine_control|axi_regs|egress|cxl_control|dispatch)\.} $name]} continue
  if {[regexp {^u_dispatch\.(copy_data|req_valid|g_copy)} $name] || [$inst findITerm CLK] eq "NULL"} continue
  set box [$inst getBBox]
  if {[$box xMax] < round(($column_west - 0.5) * $dbu)} continue
  $inst setLocation [expr {[$box xMin] - round(4.0 * $dbu)}] [$box yMin]
  incr moved
}
puts "west flops moved off column 0's edge: $moved"
if {$moved} {
  detailed_placement
}
check_placement -verbose

estimate_parasitics -placement
file mkdir $build_dir/reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/placed_electrical.txt
report_stage placed
save_stage placed
