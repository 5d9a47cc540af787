# Paragonite-KVA

Paragonite-KVA is the key-value atomic engine of a CXL memory-pooling expander.
It takes two 152-bit increment or insert-or-update requests per clk_cxl cycle,
hashes each key to a bucket of a per-host table in DDR5 memory, runs the atomic
in one of eight hardened slices (`kva_slice`, one per channel, each with a
bucket cache and a line port to its channel controller) and returns an 88-bit
response. The top (`kva_top`) holds the CXL FIFOs, hash, dispatch, merge chain,
AXI4-Lite registers, idle monitors and the clock root. The target is ASAP7 at
1.2 GHz, in modes `func` and `shift`.

![Routed top](runs/kva_top-08.png)

**Status: not signed off.** The slice (`kva_slice`) is routed to GDS at full
size and passes its whole sign-off apart from the testbench's gate-level runs
and mutant score (runs/kva_slice-07-outline.rst). The top (`kva_top`) is
placed within its clk_eng target and has a first routed layout with a designed
clock trunk, but that layout is far from closed: 21,564 router violations,
-706 ps of flat setup slack and clk_eng insertion over its limit
(runs/kva_top-08-route.rst). No whole sign-off of the top has run. RTL freeze
is not declared.

## Targets against measured results

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Lane cycles per update (hits) | at most 2.0 | 2.001 | testbench workload, CI of 4cf7ffc |
| Extra cycles per probe | at most 2.0 | 2.001 | testbench workload, CI of 4cf7ffc |
| CXL requests per clk_cxl cycle | at least 2.0 | 2.0 | testbench workload, CI of 4cf7ffc |
| Mutants caught (all / control) | 85% / 70% | slice 25 of 30, top 25 of 30 (open) | runs/bench-02-mutants.rst, CI of 4cf7ffc |
| Line and branch coverage | 90% | 100% and 100% at both levels (RTL before the stop rework) | runs/bench-02-mutants.rst |
| clk_eng setup at placement, slice (SS, 5% OCV) | about -42 ps | -10 ps | runs/kva_slice-05-clock-gating.rst |
| clk_eng setup at placement, top | about -42 ps | +18 ps without scan chains, -34 ps with them | runs/kva_top-06-placed-paths.rst; early run of 8af5f32 |
| Slice setup and hold at sign-off (SS / FF) | 0 ps | clk_eng +11.3 / +12.8 ps, clk_mc +56.4 / +11.4 ps | runs/kva_slice-07-outline.rst |
| Routed slice utilization | 62% | 62.7% | runs/kva_slice-07-outline.rst |
| Slice static IR drop | 0.5% | passes | runs/kva_slice-07-outline.rst |
| clk_eng insertion, worst slice, SS | 650 ps | 748 ps (open) | runs/kva_top-08-route.rst |
| clk_eng skew within a slice / across the hierarchy | 60 / 120 ps | 29 ps alone, 76.5 ps flat / 705 ps (open) | runs/kva_slice-06-route.rst, runs/kva_top-08-route.rst |
| clk_cfg insertion | 770 ps | 711 ps | runs/kva_top-08-route.rst |
| clk_mc insertion / skew | 380 / 60 ps | 232 / 29 ps | runs/kva_top-08-route.rst |
| Flat setup, top with slices (SS) | 0 ps | -706 ps (open) | runs/kva_top-08-route.rst |
| SLVT share | 32% | slice 4.0%, top 19.6% | runs/kva_slice-06-route.rst, runs/kva_top-08-route.rst |
| Idle power over full load | 15% | 1.8% (estimate: placed, no clock trees, typical-only SRAM models) | runs/checks-01.rst |
| Top static IR drop | 2.5% | not measured | |
| Cells, total | plan 334,000, corrected to about 349,000 | 8 x 38,477 + 41,429 (synthesis, estimate before scan and repair) | runs/kva_slice-05-clock-gating.rst |

## Test command

    make check

It runs `signoff run --only lock,design,bench,mutants` at both levels, the
flow at full size (the slice through routing, GDS and timing views, the top
through placement), the floorplan checks of both levels, the equivalence
checker on each placed level against its RTL, and `signoff run --early` on
each placed level. It takes about 40 minutes on four threads. Open items stand
in `signoff/pending`. `make model` runs the protocol models, and the targets
of `flow/common/checks.mk` (Vt mix, flat timing, trunk report, idle power) and
`flow/common/scan.mk` (scan shift test) run outside CI.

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

- The top's routed layout does not close: routing overflows in the spine and
  channels 0 and 1, where the column stops gather; clk_eng insertion and skew
  across the hierarchy are over their limits; flat setup misses by 706 ps.
  The top was routed against the 125.82 um slice; the slice is now 107.19 um
  tall, and the top has not been laid out again since.
- No whole sign-off of the top has run. The slice's whole sign-off fails only
  on its pending rows (gate-level runs, mutants, the record run).
- Gate-level simulation fails before the first reset, because the testbench
  checks the random power-up state; the mutant score is under 85% at both
  levels.
- The slice's timing views are functional-mode views, so the top's shift mode
  does not time the slices' clk_mc chain ends.
- `make signoff` is not written, CI does not route the top, and RTL freeze is
  not declared.
