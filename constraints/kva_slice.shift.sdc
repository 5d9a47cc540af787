# kva_slice, scan shift mode (ps, fF)

# The test controller's clock reaches the slice on its clk_eng pin. Like the top's own shift
# ports, the slice's ports leave 40% of the shift period to the logic around the slice.
set shift_period 10000
set port_budget [expr {round(0.4 * $shift_period)}]

# Clocks
create_clock -name clk_scan -period $shift_period [get_ports clk_eng]
set_clock_uncertainty -setup 50 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# Mode
# Shift mode: the clock mux puts the clk_mc flops on clk_scan and the reset synchronizers pass
# the reset ports straight to the flops.
set_case_analysis 1 [get_ports scan_mode]

# Ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# clk_mc is stopped during shift and the clock mux shuts it out, so it carries no delay.
set shift_inputs [get_ports {rst_eng_n rst_mc_n req_valid* req_data0* req_data1* req_flush scan_en scan_in*
  mc_req_ready mc_rsp_valid mc_rsp_data* mc_rsp_last}]
set scan [at_mean_arrival clk_scan]
set_input_delay {*}$scan -max $port_budget $shift_inputs
set_input_delay {*}$scan -min 0 $shift_inputs
set_output_delay {*}$scan -max $port_budget [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they take 10% either way at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
