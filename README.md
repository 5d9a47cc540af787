# Paragonite-KVA

Paragonite-KVA is the key-value atomic engine of a CXL memory-pooling expander.
It takes two 152-bit increment or insert-or-update requests per clk_cxl cycle,
hashes each key to a bucket of a per-host table in DDR5 memory, runs the atomic
in one of eight hardened slices (`kva_slice`, one per channel, each with a
bucket cache and a line port to its channel controller) and returns an 88-bit
response. The top (`kva_top`) holds the CXL FIFOs, hash, dispatch, merge chain,
AXI4-Lite registers, idle monitors and the clock root. The target is ASAP7 at
1.2 GHz, in modes `func` and `shift`.

![Routed top](runs/kva_top-12.png)

**Status: not signed off.** The slice (`kva_slice`) is routed to GDS at full
size and its whole sign-off gives SIGNOFF PASS (runs/kva_slice-09-signoff-pass.rst).
The top (`kva_top`) has a second routed layout against the 107.19 um slice,
with the column stops held to their columns and a rebuilt clk_eng trunk, but it
does not close: 9,449 router violations as main builds it
(runs/kva_top-12-integrated.rst) and -637 ps of flat setup slack
(runs/kva_top-11-regions.rst). No whole sign-off of the top has run. RTL
freeze is not declared.

## Targets against measured results

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Lane cycles per update (hits) | at most 2.0 | 1.999 | testbench workload, runs/bench-03-gate-level.rst (db35cdf) |
| Extra cycles per probe | at most 2.0 | 2.001 (open, 0.05% over) | testbench workload, runs/bench-03-gate-level.rst (db35cdf) |
| CXL requests per clk_cxl cycle | at least 2.0 | 2.0 | testbench workload, runs/bench-03-gate-level.rst (db35cdf) |
| Mutants caught (all / control) | 85% / 70% | slice 26 of 30 / 16 of 20, top 26 of 30 / 16 of 20 | runs/bench-03-gate-level.rst (db35cdf) |
| Line and branch coverage | 90% | slice 100% / 100%, top 99.9% / 99.8% | runs/bench-03-gate-level.rst (db35cdf) |
| Gate-level runs, slice | all pass | 22 of 22 (synthesized and routed netlists) | runs/bench-03-gate-level.rst (db35cdf) |
| clk_eng setup at placement, slice (SS, 5% OCV) | about -42 ps | -10 ps | runs/kva_slice-05-clock-gating.rst (9d1820a) |
| clk_eng setup at placement, top | about -42 ps | -53 ps with column regions and chains | runs/kva_top-11-regions.rst (72ccc3e) |
| Slice setup and hold at sign-off (SS / FF) | 0 ps | clk_eng +11.3 / +6.4 ps, whole run SIGNOFF PASS | runs/kva_slice-09-signoff-pass.rst (f5b665f) |
| Routed slice utilization | 62% | 62.7% | runs/kva_slice-07-outline.rst (423204e) |
| Slice static IR drop | 0.5% | 0.44% | runs/kva_slice-08-record.rst (fcfafb2) |
| clk_eng insertion, latest slice flop, SS | 650 ps | 643 ps | runs/kva_top-10-trunk.rst (e7d8a37) |
| clk_eng skew within a slice / across the hierarchy | 60 / 120 ps | 64.5 / 124.7 ps (open) | runs/kva_top-10-trunk.rst (e7d8a37) |
| clk_cfg insertion | 770 ps | 770.8 ps (open) | runs/kva_top-10-trunk.rst (e7d8a37) |
| clk_mc insertion / skew | 380 / 60 ps | 232 / 29 ps | runs/kva_top-08-route.rst (aa718c2) |
| Flat setup, top with slices (SS) | 0 ps | -637 ps (open) | runs/kva_top-11-regions.rst (72ccc3e) |
| Top router violations | 0 | 9,449 (open) | runs/kva_top-12-integrated.rst (b741b6b) |
| Top setup and hold at sign-off (func SS / FF) | 0 ps | -1,769 / -116 ps (open) | runs/kva_top-12-integrated.rst (b741b6b) |
| SLVT share | 32% | slice 4.1%, top 11.2% (routed) | runs/checks-02-routed-ci.rst (fcfafb2), runs/kva_top-12-integrated.rst (b741b6b) |
| Idle power over full load | 15% | 1.8% (estimate: placed, no clock trees, typical-only SRAM models) | runs/checks-01.rst (f8b5a1e) |
| Top static IR drop | 2.5% | not measured | |
| Cells, total | plan 334,000, corrected to about 349,000 | 8 x 38,477 + 41,493 (synthesis, before scan and repair) | runs/kva_slice-05-clock-gating.rst (9d1820a), runs/kva_top-11-regions.rst (72ccc3e) |


Figures marked open are misses. Each run is named by its record, with the
commit on main that added it.

## Test command

    make -j3 check

It runs `signoff run --only lock,design,bench,mutants` at both levels beside
the layout flow at full size: both levels through detailed routing and the
final database, with the slice's timing views in both modes. It then runs the
floorplan checks, `signoff run --early` on each placed level (constraints,
endpoints and taps), the sign-off's own checks on each routed level
(`--only macros,grid,routing,slack` at the slice, and without the routing
check at the top, where it takes over 40 minutes), a count of the router's
violations against the pending list (`flow/common/router_drc.py`) and
the equivalence checker on each routed netlist against its RTL. It takes about
30 minutes on this machine. Open items stand in
`signoff/pending`.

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

- The top's routed layout does not close. About 21,000 hold buffers, set by
  the west tree running some 150 ps ahead of the column trees at FF, cost the
  far request buses and the monitors' programmed delay their setup; 6,776 of
  the router violations sit where the channel port wires meet the slice
  abstract's obstructions at the slices' outer edges.
- Skew across the hierarchy (124.7 ps) and clk_cfg insertion (770.8 ps) miss by
  a few ps, because the divider's branch has almost no room between them; the
  slice's own tree gives 64.5 ps of skew inside a slice in flat timing.
- In shift mode the CXL outputs and clk_cfg_out miss hold, since clk_cxl and
  clk_cfg do not take clk_scan from the trunk.
- The sign-off counts the channel ports' budgets from the clk_mc ports, because
  clk_mc reaches no register of the top; flat timing, which sees the slices'
  clk_mc registers, meets every clk_mc.
- No whole sign-off of the top has run, nor the top's gate-level runs, nor
  DRC and LVS of the top's GDS. The top's static IR drop is not measured, and
  idle power was measured only on the placed top without clock trees.
- `make signoff` has not been run whole.
- RTL freeze is not declared, so coverage is not yet part of the landing run.
