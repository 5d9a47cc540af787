include = "signoff/kva_top.limits.toml"
design = "designs/kva_top.json"
patience = 4

# The ECO stage reads the sign-off's extraction of the routed layout, which
# -D layout=routed with --only parasitics gives (make parasitics-routed-top).
[vars]
layout = "final"

[files]
synth = "build/kva_top/synth.v"
def = "build/kva_top/$layout.def"
gds = "build/kva_top/final.gds"

# Scan flops replace the plain flops after the floorplan, and the chains are stitched by
# location after global placement, so neither the RTL nor the synthesized netlist has them.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement, through the slices' inner-edge scan ports"

# Corners by mode
# The slice has a timing view for each mode, and a block's Liberty is chosen by corner, so shift
# mode is timed at the kit's other names for the same three corners (WC, TC and BC are SS, TT
# and FF), where the slice comes in as its shift view. In that view the clk_mc chains shift on
# the clk_eng pin, as the slice's clock mux puts them.
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[corner]]
name = "WC"
role = "slow"

[[corner]]
name = "TC"
role = "typical"

[[corner]]
name = "BC"
role = "fast"

[[mode]]
name = "func"
sdc = ["constraints/kva_top.func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["constraints/kva_top.shift.sdc"]
corners = ["WC", "TC", "BC"]

# The layout reads a copy of the FIFO macro's LEF with its signal pins drawn 48 nm into the
# macro and the supply bars' ends 40 nm beyond them (make lefs-top).
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]
lef = "build/kva_top/lef/fakeregfile_128x64.lef"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "kva_slice"
lef = "build/kva_slice/views/kva_slice.lef"
gds = "build/kva_slice/final.gds"

[macro.lib]
SS = "build/kva_slice/views/kva_slice_SS.lib"
TT = "build/kva_slice/views/kva_slice_TT.lib"
FF = "build/kva_slice/views/kva_slice_FF.lib"
WC = "build/kva_slice/views/kva_slice_shift_SS.lib"
TC = "build/kva_slice/views/kva_slice_shift_TT.lib"
BC = "build/kva_slice/views/kva_slice_shift_FF.lib"

# clk_cfg as it leaves on its port. The AXI4-Lite budgets count from it, so it is held to the
# period and uncertainty of clk_cfg, whose copy it is.
[[timing.clock]]
name = ["clk_cfg_out"]
modes = ["func"]
period_ns = 1.667
uncertainty_ns = [0.008, 0.050]

# Scan ports are static in functional mode, but every port needs a budget, so
# they get 40% of the clk_eng period there
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# Register block inputs that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wstrb[0]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "every register access is to the whole 32-bit word, so address bits 1:0 and the write strobes are ignored (Interface, AXI4-Lite register block)"

# Clock-domain crossings
# clk_cxl and clk_eng meet at the CXL FIFOs, whose words stay inside the FIFO macros, and at the
# reset handshake of the CXL side. Every level that crosses goes through a two-stage synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_gray", "u_ingress.read_gray", "u_merge_west.write_gray", "u_egress.g_lane[*].u_lane.read_gray"]
reason = "Gray-coded pointers of the CXL request and response FIFOs, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_cxl_control.clear_request", "u_engine_control.engine_ack"]
reason = "four-phase handshake of the CXL-side reset, each level held until the far side answers"

# Each channel reset is a level that the engine samples to hold back the slice's requests, and
# the slice's own clk_mc reset synchronizer releases its clk_mc logic.
[[crossing]]
scheme = "synchroniser"
from = ["rst_mc*_n"]
to = ["u_engine_control.u_channel_reset_sync.sync_stage1"]
reason = "channel reset level sampled by the engine through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_mc*_n"]
to = ["u_slice*.rst_mc_n"]
reason = "channel reset wired to the slice's rst_mc_n pin, which releases through the slice's own clk_mc reset synchronizer (checked in the slice's sign-off)"

# Resets release through their own synchronizers. Shift mode bypasses them by scan_mode.
[[crossing]]
scheme = "reset"
from = ["rst_eng_n"]
to = ["u_clock_root.u_eng_reset_sync.reset_stage*", "u_clock_root.u_cxl_reset_sync.reset_stage*", "g_column[*].u_reset_sync.reset_stage*"]
modes = ["func"]
reason = "asynchronous assertion, release through the clk_eng root and column reset synchronizers, and through the clk_cxl one, since an engine reset also resets the CXL side"

[[crossing]]
scheme = "reset"
from = ["rst_cxl_n"]
to = ["u_clock_root.u_cxl_reset_sync.reset_stage*"]
modes = ["func"]
reason = "asynchronous assertion, release through the clk_cxl reset synchronizer"

# Scan wiring between the top's ports and the slices' chains carries nothing in functional
# mode, since no scan flop takes its scan input while scan_en is 0.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "scan input wired to a slice chain, which takes it only while scan_en is 1"

[[crossing]]
scheme = "other"
from = ["u_slice*.scan_out", "u_egress.g_lane[*].u_lane.skid_data"]
to = ["scan_out"]
reason = "chain end wired to scan_out, which carries nothing while scan_en is 0"
