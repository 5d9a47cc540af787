# Paths that repair leaves alone or times on its own terms, for this session only

# Scan inputs
# The functional constraints count each scan input from the registers' mean clk_eng arrival,
# some 720 ps into the cycle once the trees stand, and the far slices' scan pins lie 850 um from
# the ports in the southwest corner. Repair times these wires from the port alone, against the
# room that the port budget, the slice pin's setup and the trees leave them, so that they get
# repeaters instead of the inverter chains of slew repair.
set_input_delay 0 -clock clk_eng [get_ports scan_in*]
set scan_data_pins [concat [get_pins -quiet -hierarchical */SI] [get_pins -quiet u_slice*/scan_in*]]
set_max_delay -ignore_clock_latency 200 -from [get_ports scan_in*] -to $scan_data_pins

# Held scan wires
# The scan wires of columns 1 to 3 run on the repeaters that the placement stage fixes and holds,
# so repair can change nothing on them. Against the 200 ps above they miss by some 900 ps, and
# setup repair, which goes by the worst end, then took the whole design for out of reach and
# stopped early (request buses -378 ps after the tree stage, against -88 ps without the held
# wires). Repair leaves them alone; the sign-off times them against the two periods of the
# functional constraints and in shift mode.
set held_scan_pins [get_pins -quiet scan_route_*/A]
if {[llength $held_scan_pins]} {
  set_false_path -setup -through $held_scan_pins
}

# Scan outputs in functional mode
# The chains of clk_cxl and the clk_mc clocks end at these ports too, and carry nothing in
# functional mode.
set_false_path -to [get_ports scan_out*]

# Channel inputs into the slices
# The slice closed hold at these pins with its inputs arriving at the mean of its own clk_mc tree,
# some 140 ps after the pin, while the top's budget puts them at the pin. Hold repair here would
# take about five buffers on each of the 2,900 inputs and break their setup. The budget has to
# move to the slice's tree instead, so repair leaves their hold alone.
set_false_path -hold -from [get_ports {mc*_req_ready mc*_rsp_valid mc*_rsp_data* mc*_rsp_last}]
