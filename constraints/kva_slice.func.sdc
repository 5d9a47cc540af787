# kva_slice, functional mode (ps, fF)

# Port budgets against the top's timing. A request leaves the top's dispatch register at
# edge 4 and crosses the die to the request register at the slice's inner edge at edge 5.
# The top keeps 60% of the period for its register, the long wire and its repeaters, so the
# slice sees its inner inputs arrive at 0.6 x 833 = 500 ps. Responses and idle outputs run
# back to the column stop's register the same way, so they must leave the slice within 40%
# of the period, which is an output delay of 500 ps. The channel ports pass straight through
# the top's edge strips and take the top's DRAM budget of 420 ps on clk_mc.
set clock_period 833
set inner_budget [expr {round(0.6 * $clock_period)}]
set channel_budget 420

# Clocks
create_clock -name clk_eng -period $clock_period [get_ports clk_eng]
create_clock -name clk_mc -period $clock_period [get_ports clk_mc]
set_clock_uncertainty -setup 25 [get_clocks {clk_eng clk_mc}]
set_clock_uncertainty -hold 8 [get_clocks {clk_eng clk_mc}]

# Mode
# Functional mode: the clock muxes pass the functional clocks and the flops load their data.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan shift is off, so the scan-in mux of every scan flop holds its data input.
set_case_analysis 0 [get_ports scan_en]

# Ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

set inner_inputs [get_ports {req_valid* req_data0* req_data1* req_flush}]
set inner_outputs [get_ports {rsp_valid rsp_data* idle_state idle_flush_done}]
set engine [at_mean_arrival clk_eng]
set_input_delay {*}$engine -max $inner_budget $inner_inputs
set_input_delay {*}$engine -min 0 $inner_inputs
set_output_delay {*}$engine -max $inner_budget $inner_outputs
set_output_delay {*}$engine -min 0 $inner_outputs

# Scan ports
# In functional mode scan_en is 0, so no scan flop loads its SI input and the ports carry
# nothing. They are wired straight to the top's scan ports, which get the test controller's
# 40% of the period, and the slice takes the same budget instead of the inner edge's 60%,
# leaving out the top's wire because no functional path uses them. At 500 ps the one-period
# crossing bound into the clk_mc chains left about 12 ps for the port's buffer and wire.
set scan_budget [expr {round(0.4 * $clock_period)}]
set_input_delay {*}$engine -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$engine -min 0 [get_ports scan_in*]
set_output_delay {*}$engine -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$engine -min 0 [get_ports scan_out*]

set channel_inputs [get_ports {mc_req_ready mc_rsp_valid mc_rsp_data* mc_rsp_last}]
set channel_outputs [get_ports {mc_req_valid mc_req_write mc_req_last mc_req_addr* mc_req_data* mc_rsp_ready}]
set channel [at_mean_arrival clk_mc]
set_input_delay {*}$channel -max $channel_budget $channel_inputs
set_input_delay {*}$channel -min 0 $channel_inputs
set_output_delay {*}$channel -max $channel_budget $channel_outputs
set_output_delay {*}$channel -min 0 $channel_outputs

# Resets
# Both resets assert asynchronously and are released through a reset synchronizer in each
# domain, so their paths are bounded to one period instead of being timed to a clock edge.
set_max_delay -ignore_clock_latency $clock_period -from [get_ports {rst_eng_n rst_mc_n}]
# Hold is meaningless for an asynchronous assertion, which the synchronizers absorb.
set_false_path -hold -from [get_ports {rst_eng_n rst_mc_n}]

# Crossings between clk_eng and clk_mc
# The line port's FIFOs pass Gray pointers through two-stage synchronizers and read their
# storage only after the pointer has crossed. Bounding every crossing path to one period
# keeps the pointer bits within one destination cycle of each other.
set_max_delay -ignore_clock_latency $clock_period -from [get_clocks clk_eng] -to [get_clocks clk_mc]
set_max_delay -ignore_clock_latency $clock_period -from [get_clocks clk_mc] -to [get_clocks clk_eng]
# The two clocks are asynchronous, so a hold check between their edges has no meaning.
set_false_path -hold -from [get_clocks clk_eng] -to [get_clocks clk_mc]
set_false_path -hold -from [get_clocks clk_mc] -to [get_clocks clk_eng]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they take 10% either way at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
