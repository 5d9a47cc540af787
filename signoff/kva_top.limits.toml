# Paragonite-KVA top level: limits from the statement of work.
kind = "block"
kit = "asap7"
cells = 60000                  # twice the planned 30,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% static drop; each slice has 0.5%

[routing]
top_layer = "M7"

[power]                        # SRAM power for IR analysis, per instance
macro_mw.fakeregfile_128x64 = 2.0

# Clocks, functional mode
[[timing.clock]]
name = ["clk_eng"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_cfg"]             # clk_eng divided by two on the block
modes = ["func"]
period_ns = 1.667
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["clk_cxl"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_mc*"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# Clock, scan shift mode
[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

# Port budgets, functional mode
[[timing.port]]
name = ["cxl_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["mc*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# Port budgets, scan shift mode: the test controller takes 40% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput, from the sustained workload of the testbench
[[goal]]
figure = "bench_lane_cycles_per_update"    # clk_eng cycles per update on one lane, hits, bucket free
max = 2.0

[[goal]]
figure = "bench_extra_probe_cycles"        # clk_eng cycles added by each probe beyond the first
max = 2.0

[[goal]]
figure = "bench_cxl_requests_per_cycle"    # requests accepted per clk_cxl cycle, both lanes offered every cycle
min = 2.0

# Outline at RTL freeze: eight slices at 62%, 12 um channels and spine, the west region, about 3 to 1
[[goal]]
figure = "die_area_um2"
max = 216000.0
