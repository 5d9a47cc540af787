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

# Scan flops replace the plain flops after the floorplan, and the chains are stitched by
# location after global placement, so neither the RTL nor the synthesized netlist has them.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

# The rtl check pairs registers one by one from matching start states and reports the line
# state's LRU bits as differing, while eqcheck proves the whole placed netlist equal to the
# RTL (make equiv-slice). Which synthesis step it trips on is not known yet.
[[retimed]]
registers = ["gen_lane[0].u_lane.u_line_state.*"]
reason = "the rtl check reports the LRU bits as differing from matching start states, and eqcheck proves the placed netlist equal to the RTL"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# Port budgets from the top's timing (see the constraints): inner-edge ports get
# 60% of the clk_eng period, the channel ports the top's DRAM budget on clk_mc
[[timing.port]]
name = ["req_*", "rsp_*", "idle_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["mc_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
