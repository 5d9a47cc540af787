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

# Synthesis moves no LRU bit, but it names the bit of set s lru_q[s], while the rtl check reads
# the unpacked array as one 128-bit vector that holds set s in bit 127 - s. Paired by name, each
# set meets its mirror and all 128 bits differ. Listed here, they leave the pairing by name, and
# the check proves every register. A packed vector in the RTL would make the entry unnecessary.
[[retimed]]
registers = ["gen_lane[0].u_lane.u_line_state.lru_q"]
reason = "synthesis moves no LRU bit but names the bit of set s lru_q[s], where the rtl check reads set 127 - s, so pairing by name crosses the sets"

# The layout reads copies of the memories' LEF with the supply bars' ends 40 nm from the
# signal pins, written by flow/common/trim_macro_lef.py (make lefs-slice).
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]
lef = "build/kva_slice/lef/fakeram_256x128.lef"

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]
lef = "build/kva_slice/lef/fakeram7_128x64.lef"

# Port budgets from the top's timing (see the constraints): inner-edge ports get
# 60% of the clk_eng period, the channel ports the top's DRAM budget on clk_mc
[[timing.port]]
name = ["req_*", "rsp_*", "idle_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# The scan ports come straight from the top's, which keep the test controller's 40% of the
# clk_eng period. In functional mode they carry nothing, since scan_en holds every SI input off.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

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

# The top's hash stage answers reserved opcodes itself and sends a slice only increment (0)
# or insert-or-update (1), so the opcode's upper bit is always 0 at the slice.
[[allow]]
what = "unread_input"
names = ["req_data0[149]", "req_data1[149]"]
reason = "upper opcode bit of the slice request, which the top always sends as 0 because it answers reserved opcodes itself"

# Crossings of the line port
# The scan chains of clk_mc end on fill FIFO words or on a register of the line port's clk_mc
# side, whichever the stitcher put last, and their outputs go straight to scan_out. That wire
# carries nothing in functional mode, since no scan flop takes SI there. On the 177 um outline
# the third chain ends on the next-data register instead of the fill data register.
[[crossing]]
scheme = "other"
from = ["u_fill_fifo.storage"]
to = ["scan_out"]
reason = "chain ends wired to scan_out, which carries nothing while scan_en is 0; the chains are stitched by location, so the last flops of the clk_mc chains follow the placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_fill_fifo.read_pointer_gray", "u_fill_fifo.write_pointer_gray", "u_request_fifo.read_pointer_gray", "u_request_fifo.write_pointer_gray", "u_mc_side.wb_count_gray"]
reason = "Gray-coded FIFO pointers and write-back count, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_port.link_request", "u_mc_side.link_ack", "u_mc_side.link_fresh", "idle_state"]
reason = "handshake levels of the line port and the idle level, each held until the far side answers"

[[crossing]]
scheme = "qualified"
from = ["u_fill_fifo.storage", "u_request_fifo.storage"]
reason = "FIFO words read only after the write pointer has crossed, and held until the read pointer returns"

# Each reset releases through its own synchronizer. Shift mode bypasses them by scan_mode.
[[crossing]]
scheme = "reset"
from = ["rst_eng_n"]
to = ["u_eng_reset_sync.reset_stage1", "u_eng_reset_sync.reset_stage2"]
modes = ["func"]
reason = "asynchronous assertion, release through the clk_eng reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_mc_n"]
to = ["u_mc_reset_sync.reset_stage1", "u_mc_reset_sync.reset_stage2"]
modes = ["func"]
reason = "asynchronous assertion, release through the clk_mc reset synchronizer"
