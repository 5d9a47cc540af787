# Paragonite-KVA

Paragonite-KVA is the key-value atomic engine of a CXL memory-pooling expander.
It takes two 152-bit increment or insert-or-update requests per clk_cxl cycle,
hashes each key to a bucket of a per-host table in DDR5 memory, runs the atomic
in one of eight hardened slices (`kva_slice`, one per channel, each with a
bucket cache and a line port to its channel controller) and returns an 88-bit
response. The top (`kva_top`) holds the CXL FIFOs, hash, dispatch, merge chain,
AXI4-Lite registers, idle monitors and the clock root. The target is ASAP7 at
1.2 GHz, in modes `func` and `shift`.

![Routed top](runs/kva_top-17.png)

**Status: not signed off.** The slice (`kva_slice`) is routed to GDS at full
size and its whole sign-off gives SIGNOFF PASS (runs/kva_slice-09-signoff-pass.rst).
The top (`kva_top`) is routed to GDS at full size with one router violation
left. Its whole sign-off on 9fc150c passes 23 checks and fails or leaves open
drc, levels, record, routing, slack, electrical and goals, each a pending row:
setup at SS misses by 233 ps on the request buses, and the rest are the shift
mode, the channel ports, the slice abstract's covered pins and M4 markers in
the west region (runs/kva_top-17-integrated.rst). Idle power misses its limit. RTL freeze is declared
below.

## RTL freeze

The RTL is frozen as of commit 72ccc3e, the last commit that changed `rtl/`.
A later RTL change needs a reason from a report, a review or a failing test,
given in runs/. From the freeze on, the landing run measures line and branch
coverage at both levels (`make coverage`).

## Targets against measured results

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Lane cycles per update (hits) | at most 2.0 | 1.999 | testbench workload, runs/bench-04-start-up.rst (fa195ac) |
| Extra cycles per probe | at most 2.0 | 2.001 (open, 0.05% over) | testbench workload, runs/bench-04-start-up.rst (fa195ac) |
| CXL requests per clk_cxl cycle | at least 2.0 | 2.0 | testbench workload, runs/bench-03-gate-level.rst (db35cdf) |
| Mutants caught (all / control) | 85% / 70% | slice 26 of 30 / 16 of 20, top 26 of 30 / 16 of 20 | runs/bench-03-gate-level.rst (db35cdf) |
| Line and branch coverage | 90% | slice 100% / 100%, top 99.9% / 99.8% | runs/bench-03-gate-level.rst (db35cdf) |
| Gate-level runs, slice / top | all pass | 22 of 22 / 22 of 22 (synthesized and routed netlists) | runs/bench-04-start-up.rst (fa195ac) |
| clk_eng setup at placement, slice (SS, 5% OCV) | about -42 ps | -10 ps | runs/kva_slice-05-clock-gating.rst (9d1820a) |
| clk_eng setup at placement, top | about -42 ps | -53 ps with column regions and chains | runs/kva_top-11-regions.rst (72ccc3e) |
| Slice setup and hold at sign-off (SS / FF) | 0 ps | clk_eng +11.3 / +6.4 ps, whole run SIGNOFF PASS | runs/kva_slice-09-signoff-pass.rst (f5b665f) |
| Top setup at sign-off (func SS / TT / FF) | 0 ps | -233 / -6 ps / met (open) | runs/kva_top-17-integrated.rst (9fc150c) |
| Top hold at sign-off (func FF) | 0 ps | -105 ps on the channel inputs only (open, see the pending list) | runs/kva_top-17-integrated.rst (9fc150c) |
| Routed slice utilization | 62% | 62.7% | runs/kva_slice-07-outline.rst (423204e) |
| Slice static IR drop | 0.5% | 0.44% | runs/kva_slice-08-record.rst (fcfafb2) |
| Top static IR drop, bump feed points | 2.5% | VDD 2.08%, VSS 1.84% (estimate: typical-only SRAM power) | runs/kva_top-17-integrated.rst (67ada36's layout) |
| clk_eng insertion, latest slice flop, SS | 650 ps | 666 ps on the flow's extraction (open) | runs/kva_top-13-closure.rst (run C) |
| clk_eng skew within a slice / across the hierarchy | 60 / 120 ps | 65 / 113.8 ps (slice open) | runs/kva_top-13-closure.rst (run C) |
| clk_cfg insertion | 770 ps | 845 to 880 ps on the sign-off's parasitics (open) | runs/kva_top-13-closure.rst (run C) |
| clk_mc insertion / skew | 380 / 60 ps | 232 / 29 ps | runs/kva_top-08-route.rst (aa718c2) |
| Top router violations | 0 | 1 (open) | runs/kva_top-17-integrated.rst (9fc150c) |
| SLVT share | 32% | slice 4.1%, top 17.6% (routed) | runs/checks-02-routed-ci.rst (fcfafb2), runs/kva_top-17-integrated.rst (9fc150c) |
| Top channel widths | 12 um | 12.000 um across, 11.880 um up | runs/kva_top-17-integrated.rst (9fc150c) |
| Idle power over full load | 15% | 18.3% (open; estimate: typical-only SRAM models) | runs/kva_top-17-integrated.rst (9fc150c) |
| Cells, total | plan 334,000, corrected to about 349,000 | 8 x 38,477 + 41,493 (synthesis, before scan and repair); routed top 70,103 | runs/kva_slice-05-clock-gating.rst (9d1820a), runs/kva_top-17-integrated.rst (9fc150c) |


Figures marked open are misses. Each run is named by its record, with the
commit on main that added it or whose build it measured.

## Test command

    make -j3 check

It runs `signoff run --only lock,design,bench,mutants` and `--only coverage`
at both levels beside the layout flow at full size: both levels through
detailed routing and the final database, with the slice's timing views in both
modes. It then runs the floorplan checks, `signoff run --early` on each placed
level (constraints, endpoints and taps), the sign-off's own checks on each
routed level (`--only macros,grid,routing,slack` at the slice, and without the
routing check at the top, which reads the slice abstract's covered pins as
faults), a count of the router's violations against the pending list
(`flow/common/router_drc.py`) and the equivalence checker on each routed
netlist against its RTL. It took 45 minutes on this machine.
Open items stand in `signoff/pending`.

`make signoff` runs outside CI. It builds both levels to GDS, runs the whole
sign-off of the slice and then of the top, one at a time, and then the
project's own checks on the routed levels: the Vt mix of each level and the
top's channels, flat timing and the trunk report, the activity dump and idle
power, the scan shift test of each routed netlist and the protocol models
(`make model`, which needs rumur). Every step runs even when one before it
fails, and the target fails if any did.

## What the project needs

- `signoff`, the sign-off command installed on the machine.
- The synthesis, place-and-route, simulation and equivalence tools named in
  tools/README.rst, which also says which tool runs each step.
- Verilator, OpenROAD and the ASAP7 platform of OpenROAD-flow-scripts
  (`$FLOW_HOME`), and rumur for `make model`.

## Layout

`rtl/` the RTL, `macros/` simulation models of the SRAM macros, `tb/` the
testbench, `model/` the reference and protocol models, `tests/cases/` generated
test inputs, `constraints/` the SDC by level and mode, `flow/` the layout
scripts, `tools/` tool commands, `signoff/` sign-off configuration and the
pending list, `doc/` the specification (plan.rst), interface.rst and the
review table, `runs/` run records and pictures.

## Open

- Setup at SS misses by 233 ps on the request buses from dispatch into slices
  3 and 7 (and by about 107 ps into slices 2 and 6), whose repeated wires across
  the spine take 620 to 720 ps. They need faster wire or a register on the way;
  skew no longer helps, since the west tree's lead at SS was also what took the
  hold buffers at FF (runs/kva_top-13-closure.rst).
- The layout stages balance the trunk on the router's own extraction, which
  reads it 90 to 110 ps faster than the sign-off's. On the sign-off's
  parasitics the slices' latest flops come at 777 to 803 ps (650), the skew
  across the hierarchy is 172 ps (120) and clk_cfg reaches 883 ps (770) at SS;
  FF meets all three.
- Recovery from the rst_eng_n port to column 3's reset synchronizer misses by
  102 ps, three pins exceed the slew limit after routing, and one router
  violation is left on the trunk's M7.
- Idle power is 18.3% of full load against 15%. The top's synthesis builds no
  clock gate behind the scan clock mux and the scan-bypassed resets; building
  the column stops apart gives 10.1% but is not in the flow, since its netlist
  is not yet proved equal to the RTL and its trees cost hold buffers and
  recovery (runs/kva_top-16-clock-gates.rst).
- In shift mode, hold misses by 68 ps on 18 scan inputs at WC, and by 50 ps at
  TC and 108 ps at BC on paths from the clk_cfg tree into the hash and the
  stops; clk_cfg_out misses its hold by 6 ps.
- The sign-off counts the channel ports' budgets from the clk_mc ports, because
  clk_mc reaches no register of the top (a 'tool:' row, tried again with
  signoff 1.6d). Flat timing, which sees the slices' clk_mc registers, meets
  every clk_mc (setup +22 ps, hold +14.5 ps at FF, runs/kva_top-17-integrated.rst).
- The sign-off's routing check reads the slice's merged abstract, which covers
  its channel pins, so it reports the top's wires at every pin; the router works
  on an opened copy, which still leaves out each pin's stub beyond the pin.
- The whole sign-off's DRC finds 516 M4 spacing and 130 M4 width markers near
  x = 35.7 um in the west region, whose cause is not yet found. Its levels and
  record checks fail until the slice's passing run stands where the top looks
  for it and the top's figures are recorded.
- The testbench gives 2.001 extra cycles per probe against 2.0.
- `make signoff` has not been run whole from a clean checkout. Its steps have
  run one by one on main's build: the whole sign-off of each level, the Vt
  mix, the channels, flat timing, the trunk report, idle power and the scan
  shift test.
