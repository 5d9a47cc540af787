# kva_top hold repair in shift mode, on the trees of the clock tree stage

source [file dirname [info script]]/setup.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $flow_root/constraints/kva_top.shift.sdc
set_propagated_clock [all_clocks]
set_dont_use $kit_dont_use
source $flow_root/flow/common/parasitics.tcl
estimate_parasitics -placement

# In shift mode every flop takes clk_scan. The clk_cxl and clk_cfg trees take it through the delay
# chains of the tree stage, which put them level with the clk_eng flops at FF and a few tens of
# ps late at SS, so the crossings' first stages, the scan inputs and the ports need only small
# pads here.
# clk_cfg_out is the divider's output, which the functional constraints time as a forwarded clock.
# A pad on it would move that clock against the AXI pins, so its shift-mode hold is left open.
set_false_path -hold -to [get_ports clk_cfg_out]

# Flops of the clk_cxl and clk_cfg trees, found from their muxes through buffers and gates
set block [ord::get_db_block]
set late_flops {}
foreach mux {u_cxl_mux u_cfg_mux} {
  set pending [list [[[$block findInst u_clock_root.$mux.u_mux] findITerm Y] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        # The database keeps the brackets of a flat name escaped, the timer does not.
        lappend late_flops [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# Paths between registers into the clk_eng flops' data pins carry functional timing, some of it
# from the register block on clk_cfg with little setup slack. They meet shift-mode hold once the
# chains stand, and pads there would cost functional setup, so the repair leaves them alone. It
# pads the scan inputs, the synchronizers' first stages, the paths from and to the ports and the
# paths into the clk_cxl and clk_cfg flops, which come late at SS and have functional slack.
set first_stages [get_pins -hierarchical *sync_stage1*/D]
set late_flops [lsort -unique $late_flops]
set capture_pins {}
foreach pin [get_pins -hierarchical */D] {
  if {[lsearch -exact $first_stages $pin] >= 0} continue
  if {[lsearch -sorted -exact $late_flops [get_full_name [get_property $pin instance]]] >= 0} continue
  lappend capture_pins $pin
}
set_false_path -hold -from [all_registers] -to $capture_pins
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

report_stage cts_shift
save_stage cts
