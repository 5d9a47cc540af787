# gatesyn: one level from RTL to a flat netlist at the slow corner
# Words: top, file list, constraints, output folder, and "by_module" for a count by module only
# or "apart" for a module that tools/synth.sh builds apart for the top

lassign $argv top file_list constraints out_dir count_only

source $::env(FLOW_ROOT)/flow/common/kit.tcl

set_thread_count $::env(THREADS)

# Libraries, the first gives the units and the macros come last
foreach lib [kit_cell_libs SS] {
  read_liberty $lib
}
foreach lib $kit_macro_libs {
  read_liberty $lib
}
read_lef $kit_tech_lef
read_lef {*}$kit_cell_lefs {*}$kit_macro_lefs

# Hardened blocks, such as the slices in the top, come in as their timing and abstract views.
# Each LEF names its block, whose RTL then stays an instance of the view.
set blocks {}
if {[info exists ::env(SYNTH_BLOCK_LIBS)]} {
  foreach lib $::env(SYNTH_BLOCK_LIBS) {
    read_liberty $lib
  }
  foreach lef $::env(SYNTH_BLOCK_LEFS) {
    read_lef $lef
    lappend blocks [file rootname [file tail $lef]]
  }
}

set_dont_use $kit_dont_use
set_tie_cells -low $kit_tie_low -high $kit_tie_high

# Registers as written
# Kept registers let the sign-off check pair every register of the RTL with the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells $kit_clock_gate -min_bits 8

# A count by module keeps every module apart, which the layout never uses.
if {$count_only eq "by_module"} {
  set_keep_hierarchy -all
}

# Design
set sources [split [string trim [read [open $file_list]]] \n]
foreach block $blocks {
  read_rtl -blackbox $block
}
if {$count_only eq "apart"} {
  foreach parameter $::env(SYNTH_APART_PARAMETERS) {
    read_rtl -parameter $parameter
  }
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $constraints

# Module built apart
# It reads the top's constraints for the period of its clock and for the derates; their
# port commands find nothing here. Its ports get the 40% budget of the top's own ports.
if {$count_only eq "apart"} {
  lassign $::env(SYNTH_APART_CLOCK) clock_port clock
  set period [get_property [get_clocks $clock] period]
  create_clock -name $clock -period $period [get_ports $clock_port]
  set budget [expr {round(0.4 * $period)}]
  set_input_delay $budget -clock $clock [delete_from_list [all_inputs] [get_ports $clock_port]]
  set_output_delay $budget -clock $clock [all_outputs]
}

# Timed resets
# The reset synchronizers' scan bypass puts scan_mode and the reset ports on the clear of
# every register with a reset. With scan_mode under case analysis and the reset ports under
# exceptions, gatesyn counts that clear as untimed and keeps the enable of every register
# behind it as a multiplexer, so that almost nothing gets a clock gate. For synthesis alone
# these ports become plain inputs at the clock of their domain (clk_eng where no clk_DOMAIN
# exists). Layout and sign-off read the constraints as written.
foreach port [get_ports -quiet {rst_* scan_mode}] {
  set name [get_name $port]
  set clock clk_eng
  if {[regexp {^rst_(\w+)_n$} $name -> domain] && [llength [get_clocks -quiet clk_$domain]]} {
    set clock clk_$domain
  }
  unset_case_analysis $port
  unset_path_exceptions -from $port
  set_input_delay 0 -clock $clock $port
}

if {$count_only eq "by_module"} {
  synthesize
  report_cell_usage > $out_dir/synth_modules.txt
  exit 0
}

# The netlist declares the parameters that it was built for, which the top's instances give.
if {$count_only eq "apart"} {
  synthesize
  report_results > $out_dir/synth_results.txt
  report_cell_usage > $out_dir/synth_cells.txt
  write_netlist $out_dir/built.v
  set declared [join [lmap parameter $::env(SYNTH_APART_PARAMETERS) {
    lassign [split $parameter =] name value
    string cat "parameter " $name " = " $value
  }] ", "]
  set channel [open $out_dir/built.v]
  set text [read $channel]
  close $channel
  set header "\nmodule $top\("
  set at [string first $header $text]
  if {$at < 0} {
    error "synth: no header of module $top in $out_dir/built.v"
  }
  set text [string replace $text $at [expr {$at + [string length $header] - 1}] "\nmodule $top #($declared) ("]
  set channel [open $out_dir/$top.v w]
  puts -nonewline $channel $text
  close $channel
  exit 0
}

synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_estimate > $out_dir/synth_estimate.txt
report_cell_usage > $out_dir/synth_cells.txt
write_netlist $out_dir/synth.v
