# Paths that repair leaves alone, for this session only

# Scan ports in functional mode
# The functional constraints time every scan port against the mean clk_eng arrival, some 700 ps
# into the cycle once the trees stand, and the chains of clk_cxl and the clk_mc clocks start and
# end at those ports too. Those paths carry nothing in functional mode, and the far slices' ports
# lie 800 um from the scan pins, so repair would spend thousands of buffers on them. The sign-off
# constraints still time them.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# Channel inputs into the slices
# The slice closed hold at these pins with its inputs arriving at the mean of its own clk_mc tree,
# some 140 ps after the pin, while the top's budget puts them at the pin. Hold repair here would
# take about five buffers on each of the 2,900 inputs and break their setup. The budget has to
# move to the slice's tree instead, so repair leaves their hold alone.
set_false_path -hold -from [get_ports {mc*_req_ready mc*_rsp_valid mc*_rsp_data* mc*_rsp_last}]
