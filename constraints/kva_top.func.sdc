# kva_top, functional mode (ps, fF)

set engine_period 833
set cxl_period 1000
set channel_period 833

# Clock root
set clock_root_buffer [get_pins -hierarchical *u_clock_root*u_cfg_buf*/Y]

# clk_eng
create_clock -name clk_eng -period $engine_period [get_ports clk_eng]
set_clock_uncertainty -setup 25 [get_clocks clk_eng]
set_clock_uncertainty -hold 8 [get_clocks clk_eng]

# clk_cfg, divided on the block and forwarded beside the AXI pins
create_generated_clock -name clk_cfg -source [get_ports clk_eng] -divide_by 2 $clock_root_buffer
create_generated_clock -name clk_cfg_out -source $clock_root_buffer -divide_by 1 [get_ports clk_cfg_out]
set_clock_uncertainty -setup 50 [get_clocks {clk_cfg clk_cfg_out}]
set_clock_uncertainty -hold 8 [get_clocks {clk_cfg clk_cfg_out}]

# clk_cxl
create_clock -name clk_cxl -period $cxl_period [get_ports clk_cxl]
set_clock_uncertainty -setup 30 [get_clocks clk_cxl]
set_clock_uncertainty -hold 8 [get_clocks clk_cxl]

# clk_mc0 to clk_mc7, each only passing through to its slice
for {set channel 0} {$channel < 8} {incr channel} {
  create_clock -name clk_mc$channel -period $channel_period [get_ports clk_mc$channel]
}
set_clock_uncertainty -setup 25 [get_clocks clk_mc*]
set_clock_uncertainty -hold 8 [get_clocks clk_mc*]

# Mode
# Functional mode: the clock muxes pass the functional clocks and the reset synchronizers their outputs.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: shift is off, so every scan flop loads its data input.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The FIFO macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CXL ports, west edge
set outside [at_mean_arrival clk_cxl]
set cxl_inputs [get_ports {cxl_req*_valid cxl_req*_data* cxl_rsp*_ready}]
set cxl_outputs [get_ports {cxl_req_ready cxl_rsp*_valid cxl_rsp*_data*}]
set_input_delay {*}$outside -max 400 $cxl_inputs
set_input_delay {*}$outside -min 0 $cxl_inputs
set_output_delay {*}$outside -max 400 $cxl_outputs
set_output_delay {*}$outside -min 0 $cxl_outputs

# Channel line ports, north and south edges
for {set channel 0} {$channel < 8} {incr channel} {
  set outside [at_mean_arrival clk_mc$channel]
  set mc_inputs [get_ports "mc${channel}_req_ready mc${channel}_rsp_valid mc${channel}_rsp_data* mc${channel}_rsp_last"]
  set mc_outputs [get_ports "mc${channel}_req_valid mc${channel}_req_write mc${channel}_req_last mc${channel}_req_addr* mc${channel}_req_data* mc${channel}_rsp_ready"]
  set_input_delay {*}$outside -max 420 $mc_inputs
  set_input_delay {*}$outside -min 0 $mc_inputs
  set_output_delay {*}$outside -max 420 $mc_outputs
  set_output_delay {*}$outside -min 0 $mc_outputs
}

# AXI4-Lite, south edge, on clk_cfg_out
# The fabric launches and captures on the forwarded clock, so the budgets count from its edge at
# the clk_cfg_out pin, which leads the register block's flops.
set outside [at_mean_arrival clk_cfg_out]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$outside -max 900 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 900 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Scan chain ports
# They carry nothing in functional mode but keep their budgets, against clk_eng with the
# test controller's 40% of the period, as in shift mode.
set scan_budget [expr {round(0.4 * $engine_period)}]
set outside [at_mean_arrival clk_eng]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Scan data in functional mode
# scan_en is held at 0 here, so no scan flop selects its SI input. The chains of clk_cxl and
# clk_cfg still meet the ports' clk_eng budgets at their ends, so the paths from the scan
# inputs are bounded like the other crossings, and the chain ends' paths to
# scan_out are false. The equivalence check proves each netlist equal to its RTL with scan_en
# at 0, and shift mode times all of these paths. SI pins exist once layout swaps the flops.
# The slices' scan inputs lead to their first chain flops in the same way. The slice's own
# constraints give those pins the 40% port budget as well, so that the budgets of both levels
# add up to the whole period with nothing left for the top's wire; they are bounded with the rest.
# Once the trees stand, the input delay counts from the clk_eng registers' mean arrival, about
# 720 ps at SS, and the bound does not take that arrival off, so one period would leave the wire
# less than nothing. These paths carry nothing here, so they are bounded to two periods, which
# keeps them timed and buffered.
set scan_data_pins [concat [get_pins -quiet -hierarchical */SI] [get_pins -quiet u_slice*/scan_in*]]
if {[llength $scan_data_pins] > 0} {
  set_max_delay -ignore_clock_latency [expr {2 * $engine_period}] -from [get_ports scan_in*] -to $scan_data_pins
  set_false_path -hold -from [get_ports scan_in*] -to $scan_data_pins
}
set_false_path -to [get_ports scan_out*]

# Crossings between clk_cxl and clk_eng
set first_stages [get_pins -hierarchical *sync_stage1*/D]

# Every path between the two clocks ends on a two-stage synchronizer: the Gray-coded FIFO pointers
# and the levels of the CXL reset handshake. The skew of a pointer's bits must stay under one
# clk_eng period, so that the far side never sees two of them change at once, and hold has no
# meaning between unrelated edges.
set_max_delay -ignore_clock_latency $engine_period -from [get_clocks clk_cxl] -to $first_stages
set_false_path -hold -from [get_clocks clk_cxl] -to $first_stages
set_max_delay -ignore_clock_latency $engine_period -from [get_clocks clk_eng] -to $first_stages
set_false_path -hold -from [get_clocks clk_eng] -to $first_stages

# Reset and channel-reset inputs
set reset_ports [get_ports {rst_eng_n rst_cxl_n rst_mc*_n}]
set reset_stages [concat [get_cells -hierarchical *reset_stage*] $first_stages]

# Resets assert asynchronously and release through a synchronizer in each domain, and each channel
# reset reaches its ERROR bit through a synchronizer. Bound the wires into those synchronizers to
# one clk_eng period and drop hold, since the release is sampled again there. Elsewhere a reset
# port passes only through the scan bypass of the synchronizers, which functional mode does not use.
set_max_delay -ignore_clock_latency $engine_period -from $reset_ports -to $reset_stages
set_false_path -hold -from $reset_ports -to $reset_stages

# Slice reset pins
set slice_engine_resets [get_pins -hierarchical u_slice*/rst_eng_n]
set slice_channel_resets [get_pins -hierarchical u_slice*/rst_mc_n]

# Each slice releases both of its resets through its own synchronizers, so the top bounds the
# wires to its reset pins to one period instead of timing them to an edge. The engine reset
# keeps its hold check against the slice's clk_eng.
set_max_delay -ignore_clock_latency $engine_period -from [get_clocks clk_eng] -to $slice_engine_resets
set_max_delay -ignore_clock_latency $channel_period -to $slice_channel_resets
