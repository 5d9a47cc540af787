# Paragonite-KVA

Paragonite-KVA is the key-value atomic engine of a CXL memory-pooling expander.
It takes two 152-bit increment or insert-or-update requests per clk_cxl cycle,
hashes each key to a bucket of a per-host table in DDR5 memory, runs the atomic
in one of eight hardened slices (`kva_slice`, one per channel, each with a
bucket cache and a line port to its channel controller) and returns an 88-bit
response. The top (`kva_top`) holds the CXL FIFOs, hash, dispatch, merge chain,
AXI4-Lite registers, idle monitors and the clock root. The target is ASAP7 at
1.2 GHz, in modes `func` and `shift`.

![Top placement](runs/kva_top-03.png)

**Status: not signed off.** Both levels are synthesized and placed at full
size; routing, clock trees, scan stitching and the whole sign-off runs are not
done yet. RTL freeze is not declared.

## Targets against measured results

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Lane cycles per update (hits) | at most 2.0 | 2.001 | testbench workload at 91e3790 |
| Extra cycles per probe | at most 2.0 | 1.999 | testbench workload |
| CXL requests per clk_cxl cycle | at least 2.0 | 2.0 | testbench workload |
| clk_eng setup at placement, slice (SS, 5% OCV) | about -42 ps | -32 ps | runs/kva_slice-03-one-lane.rst |
| clk_eng setup at placement, top | about -42 ps | -360 ps (open) | runs/kva_top-03-placement.rst |
| Slice utilization | 62% routed | 56% placed | runs/kva_slice-03-one-lane.rst |
| Cells, total | plan 334,000, corrected to about 491,000 at LANES = 1 | 8 x 56,667 + 37,445 (synthesis, estimate before scan and repair) | runs/kva_slice-03-one-lane.rst |
| Clock insertion, skew, IR drop, idle power, Vt mix | see doc/plan.rst | not yet measured | |

## Test command

    make check

It runs `signoff run --only lock,design,bench` at both levels, the flow at full
size through placement, the slice's floorplan check, the equivalence checker
on each placed level against its RTL, and `signoff run --early` on each placed
level. Open items stand in `signoff/pending`. `make model` runs the
protocol models (outside CI).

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

- The top misses clk_eng at placement by about 360 ps in the column stops and
  the dispatch to the far column; RTL and floorplan fixes are in progress.
- Mutants, coverage, clock trees, scan stitching, routing and every layout,
  power and timing check of the whole sign-off are not run yet.
