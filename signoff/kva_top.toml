include = "signoff/kva_top.limits.toml"
design = "designs/kva_top.json"
patience = 4

[files]
synth = "build/kva_top/synth.v"
def = "build/kva_top/final.def"
gds = "build/kva_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kva_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kva_top.shift.sdc"]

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
lib = { slow = "build/kva_slice/views/kva_slice_SS.lib", typical = "build/kva_slice/views/kva_slice_TT.lib", fast = "build/kva_slice/views/kva_slice_FF.lib" }

# Scan ports are static in functional mode, but every port needs a budget, so
# they get 40% of the clk_eng period there
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
