# Paragonite-KVA slice partition: limits from the statement of work.
# Port budgets of the partition follow from the top's timing and stand in
# the project's own configuration.
kind = "block"
kit = "asap7"
cells = 76000                  # twice the planned 38,000 cells of one slice at two lanes

[limits]
ir_drop_pct = 0.5              # the slice's share of the 3% static drop; the top has 2.5%

[routing]
top_layer = "M6"

[power]                        # SRAM power for IR analysis, per instance
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeram7_128x64 = 1.5

[[timing.clock]]
name = ["clk_eng"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_mc"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_scan"]            # reaches the slice on its clk_eng pin in shift mode
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

# Outline at RTL freeze: the one-lane slice at 62% routed utilization, shaped so that the top is about 3 to 1
[[goal]]
figure = "die_area_um2"
max = 21700.0
