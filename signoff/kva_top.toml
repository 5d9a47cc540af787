include = "signoff/kva_top.limits.toml"
design = "designs/kva_top.json"
patience = 4

[files]
synth = "build/kva_top/synth.v"
def = "build/kva_top/final.def"
gds = "build/kva_top/final.gds"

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

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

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
