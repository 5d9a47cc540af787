include = "signoff/kva_slice.limits.toml"
design = "designs/kva_slice.json"
patience = 3

[files]
synth = "build/kva_slice/synth.v"
def = "build/kva_slice/final.def"
gds = "build/kva_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kva_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kva_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]
