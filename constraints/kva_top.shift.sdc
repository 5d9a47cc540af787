# kva_top, scan shift mode (ps, fF)

# clk_scan
# The root's clock muxes put clk_scan on the clk_eng, clk_cfg and clk_cxl trees, and each
# slice's clock mux puts its clk_mc chains on its clk_eng pin, so every flop shifts on this one
# clock. The clk_cxl and clk_cfg muxes take it through delay chains from the tree stage, which
# bring their registers level with the clk_eng registers at the end of the trunk.
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 50 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# Mode
# Shift mode: the clock muxes select clk_scan and the reset synchronizers pass their inputs.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds the channel clocks low in shift mode. The slices' shift views time their clk_mc
# flops on clk_eng and have clk_mc as a plain input without arcs, so these ports carry nothing.
set_case_analysis 0 [get_ports clk_mc*]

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

# Every port, against clk_scan
# The test controller takes 40% of the shift period on each side. The functional clock ports
# carry no clock in this mode and are timed as plain inputs.
set outside [at_mean_arrival clk_scan]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Reset synchronizers
# In shift mode the synchronizers' outputs are bypassed and their flops are in no chain, so the
# release seen at them has no effect. Their own removal check is dropped, as in the functional
# constraints, and the reset ports keep their shift budget everywhere else.
set_false_path -hold -from [get_ports {rst_eng_n rst_cxl_n}] -to [get_cells -hierarchical *reset_stage*]
