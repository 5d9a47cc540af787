# Paragonite-KVA

Paragonite-KVA is the key-value atomic engine of a CXL memory-pooling expander.
It takes two 152-bit increment or insert-or-update requests per clk_cxl cycle,
hashes each key to a bucket of a per-host table in DDR5 memory, runs the atomic
in one of eight hardened slices (`kva_slice`, one per channel, each with a
bucket cache and a line port to its channel controller) and returns an 88-bit
response. The top (`kva_top`) holds the CXL FIFOs, hash, dispatch, merge chain,
AXI4-Lite registers, idle monitors and the clock root. The target is ASAP7 at
1.2 GHz, in modes `func` and `shift`.

![Routed top on the 3 to 1 outline](runs/kva_top-24.png)

**Status: not signed off.** The slice (`kva_slice`) is reshaped to 177.012 by
121.77 um and routed to GDS at full size, and its whole sign-off gives SIGNOFF
PASS (runs/kva_slice-11-record.rst). The top (`kva_top`) is routed to GDS at
full size on the 3 to 1 outline, 802.062 by 267.84 um
(runs/kva_top-24-integration.rst). On the sign-off's slack check, setup at SS
misses by 132 ps on the request buses into columns 2 and 3 (TT and FF met),
recovery and slew are met, and the final top leaves 736 router violations.
Three RTL changes of the plan's revision (request copies along the spine, the
engine reset's release stages and the top's clock gates) were built and timed
on the old outline, but on the new outline the top's global route overflowed
with the reset change, alone or with the others, so all three are held back,
and idle power still misses its limit. Every miss stands in `signoff/pending`
and in the Open list below.

## RTL freeze

The RTL is frozen as of commit 72ccc3e, the last commit that changed `rtl/`.
A later RTL change needs a reason from a report, a review or a failing test,
given in runs/. From the freeze on, the landing run measures line and branch
coverage at both levels (`make coverage`). The RTL changes of the plan's
revision (runs kva_top 18 to 20) were made on their reasons and taken back out
(run kva_top 24), so `rtl/` is again as at 72ccc3e.

## Targets against measured results

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Lane cycles per update (hits) | at most 2.0 | 2.000 | testbench workload, runs/bench-05-probe-cycles.rst (d7b2e22) |
| Extra cycles per probe | at most 2.0 | 2.000 | testbench workload, runs/bench-05-probe-cycles.rst (d7b2e22) |
| CXL requests per clk_cxl cycle | at least 2.0 | 2.0 | testbench workload, runs/bench-03-gate-level.rst (db35cdf) |
| Dispatch within five clk_eng cycles, columns released together | every request, every reset | met in 11 of 11 runs on the RTL and on the routed netlist of kva_top 17 | runs/bench-05-probe-cycles.rst (dc5ee84) |
| Mutants caught (all / control) | 85% / 70% | slice 26 of 30 / 16 of 20, top 26 of 30 / 16 of 20 | runs/bench-03-gate-level.rst (db35cdf) |
| Line and branch coverage | 90% | slice 100% / 100%, top 99.9% / 99.8% | runs/bench-03-gate-level.rst (db35cdf) |
| Gate-level runs, slice / top | all pass | 22 of 22 / 22 of 22 (synthesized and routed netlists) | runs/bench-04-start-up.rst (fa195ac) |
| Top outline | about 3 to 1, at most 216,000 um2 | 802.062 x 267.84 um, 2.99 to 1, 214,824 um2 | runs/kva_top-24-integration.rst (89abd7a) |
| Slice outline | at most 21,700 um2 | 177.012 x 121.77 um, 21,555 um2 | runs/kva_slice-10-trial-tree.rst (3bbc098) |
| Routed slice utilization | 62% | 62.1% (review table, row 30) | runs/kva_slice-10-trial-tree.rst (3bbc098) |
| Slice setup and hold at sign-off (SS / FF) | 0 ps | clk_eng +5.7 / +10.3 ps, whole run SIGNOFF PASS | runs/kva_slice-11-record.rst (89abd7a) |
| Top setup at sign-off (func SS / TT / FF) | 0 ps | -132 ps on 799 endpoints / met / met (open) | runs/kva_top-24-integration.rst (89abd7a) |
| Top hold at sign-off (func) | 0 ps | -140 ps at SS on the channel inputs only (open, see the pending list) | runs/kva_top-24-integration.rst (89abd7a) |
| Top hold in shift mode | 0 ps | -5 ps at TC, -31 ps at BC on the channel inputs, clk_cfg_out -5 ps (open) | runs/kva_top-24-integration.rst (89abd7a) |
| Top recovery and slew | 0 ps, 0.32 ns | met | runs/kva_top-24-integration.rst (89abd7a) |
| Slice static IR drop | 0.5% | 0.47% | runs/kva_slice-11-record.rst (89abd7a) |
| Top static IR drop, bump feed points | 2.5% | VDD 2.08%, VSS 1.84% on kva_top 17, not run on the 3 to 1 top (estimate: typical-only SRAM power) | runs/kva_top-17-integrated.rst (67ada36's layout) |
| clk_eng insertion, slice flops, SS / FF | 650 ps | 673 to 740 ps (open) / 494 to 542 ps | runs/kva_top-24-integration.rst (89abd7a) |
| clk_eng skew within a slice / across the hierarchy, SS | 60 / 120 ps | 61 to 62 / 197 ps (open; FF 43 / 118 ps) | runs/kva_top-24-integration.rst (89abd7a) |
| clk_cfg insertion, SS | 770 ps | 768 to 806 ps (open) | runs/kva_top-24-integration.rst (89abd7a) |
| clk_mc insertion / skew, SS | 380 / 60 ps | 246 / 28.6 ps | runs/kva_top-24-integration.rst (89abd7a) |
| Gate enables, setup and hold at SS and FF | 0 ps | met, +264 ps or more at SS | runs/kva_top-24-integration.rst (89abd7a) |
| Top router violations | 0 | 736 (open) | runs/kva_top-24-integration.rst (89abd7a) |
| SLVT share | 32% | slice 4.1%, top 13.7% (routed) | runs/checks-02-routed-ci.rst (fcfafb2), runs/kva_top-24-integration.rst (89abd7a) |
| Top channel widths | 12 um | 12.012 um across (open, 12 nm over), 11.880 um up | runs/kva_top-24-integration.rst (89abd7a) |
| Idle power over full load | 15% | 18.9% (open; estimate: typical-only SRAM models) | runs/kva_top-24-integration.rst (89abd7a) |
| Scan shift test, top | every chain | 104 chains, 128,720 flops probed, no mismatch | runs/kva_top-24-integration.rst (89abd7a) |
| Cells, total | plan 334,000, corrected to about 349,000 | 8 x 38,477 + 41,493 (synthesis, before scan and repair); routed top 81,417 | runs/kva_slice-05-clock-gating.rst (9d1820a), runs/kva_top-24-integration.rst (89abd7a) |


Figures marked open are misses. Each run is named by its record, with the
commit on main that added it or whose build it measured.

## Test command

    make -j3 check

It runs `signoff run --only lock,design,bench,mutants` and `--only coverage`
at both levels, and the testbench's dispatch-latency and column-reset checks
(`make bench-probes`, which reach inside the design and so stay outside the
sign-off's bench), beside the layout flow at full size: both levels through
detailed routing, the top's ECO stage and the final database, with the slice's
timing views in both modes. It then runs the floorplan checks, `signoff run
--early` on each placed level (constraints, endpoints and taps), the
sign-off's own checks on each routed level (`--only macros,grid,routing,slack`
at the slice, and without the routing check at the top, which took over 40
minutes there), a count of the router's violations against the pending list
(`flow/common/router_drc.py`) and the equivalence checker on each routed
netlist against its RTL. It took 43 minutes on a clean clone with an empty HOME,
against about 30 aimed.
Open items stand in `signoff/pending`.

`make signoff` runs outside CI. It builds both levels to GDS, runs the whole
sign-off of the slice and then of the top, one at a time, and then the
project's own checks on the routed levels: the Vt mix of each level and the
top's channels, flat timing and the trunk report, the activity dump and idle
power, the scan shift test of each routed netlist and the protocol models
(`make model`, which needs rumur). Every step runs even when one before it
fails, and the target fails if any did.

## Views

`make views` builds the hand-off views of both levels from each level's final
database into build/views/kva_slice and build/views/kva_top: GDS, the slice
abstract that the top and the sign-off read and an abstract of the top, Liberty
at SS, TT and FF in both modes (each corner written in a session of its own,
from an SDC without set_driving_cell), netlists with and without supplies,
SPEF from the sign-off's extraction and the SDC of each mode. It fails when a
view is missing, empty or an abstract covers a pin. doc/integration.rst says
which corner and mode each view is for. On kva_slice 11 and kva_top 24 it
built and passed 15 views a level in 21 minutes (runs/views-02.rst).

## Memory views

Both levels draw their memories from run-time copies of the kit's LEF
abstracts, written by `flow/common/trim_macro_lef.py` and, at the top,
`flow/common/lengthen_macro_pins.py`, never from the kit's own files. The kit's
abstracts start the M4 supply bars 24 nm from the signal pins, under the 40 nm
spacing, and draw each signal pin 24 nm long, under the 44 nm width, and a pin
that no wire joins keeps that stub alone in the GDS. The copies draw the bars'
ends back to 40 nm from the signal pins, and at the top they also draw each
FIFO macro pin 48 nm into the macro. The memories' GDS is drawn from the same
copies. With the kit's own abstract the top's whole sign-off of kva_top 17
found 516 M4.S.2 and 130 M4.W.5 markers at the FIFO macros' pin edges, and the
slice had shown M4.S.2 markers at its memories before it used its copies
(runs/kva_top-23-eco.rst).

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

- Setup at SS misses by 132 ps on the request buses from the one dispatch
  register in the west region into the slices of columns 2 and 3 (TT and FF
  met). The request copies along the spine met them on the old outline (run
  kva_top 18: -28 ps) but overflowed the global route on the 3 to 1 outline
  together with the other RTL changes (run kva_top 24). The spine's west end
  carries about 94% of its tracks, most of the surplus being slice scan wires,
  which the specification plans to take along the south edge strip (Spine
  wiring, review table row 29); the valids' late path (row 26) is also open.
- The engine reset's root synchronizer with equal release stages met recovery
  (run kva_top 19) and the top's RTL clock gates gave 6.6% idle power (run
  kva_top 20, estimate), but with either of them the top's global route
  overflowed at column 2's pins on the 3 to 1 outline, for a cause in the
  release stages not yet found (run kva_top 24). Recovery is met on the
  integrated top without them; idle power stays over its limit.
- Clocks on the sign-off's parasitics at SS: slice flops at 673 to 740 ps
  (650), skew inside a slice 62 ps (60) and across the hierarchy 197 ps (120),
  clk_cfg at 768 to 806 ps (770), and clk_cfg to clk_eng setup -29 ps. The
  slice tree takes 245 to 287 ps from one pin against the 200 ps of the plan's
  split, and a slice with several clk_eng pins is not yet built (review table
  row 28). FF meets every clock figure.
- The final top leaves 736 router violations, most on M6 and over slice 2,
  which the router reports at the slices' pins and metal that do not move. The
  top of kva_top 22 on the same outline, routed with the earlier opened
  abstract, left none.
- The columns' channels come out 12.012 um wide, 12 nm over the limit, because
  the import step moves each slice by up to a track pitch to put its pins on
  tracks, and neighbouring slices move in opposite directions. The column pitch
  is to be set to a multiple of the track pitch.
- The sign-off counts the channel ports' budgets from the clk_mc ports, because
  clk_mc reaches no register of the top (a 'tool:' row, tried again with
  signoff 1.6d). Flat timing with the slices' netlists met every clk_mc on
  kva_top 17 (setup +22 ps, hold +14.5 ps at FF); it was not run on kva_top 24.
  In shift mode the channel inputs miss hold by 5 ps at TC and 31 ps at BC,
  and clk_cfg_out by 5 ps at TC.
- The sign-off's routing check of kva_top 24, against the slice abstract that
  now opens every pin, finds 1,147 faults, 550 of them at the slices' own
  shapes. Its drc was not run; the FIFO macros' LEF copy clears the M4 markers
  of kva_top 17 as read with KLayout (run kva_top 23).
- The top's whole sign-off, its levels and record checks and `make signoff`
  from a clean checkout were not run on kva_top 24. The landing run takes
  43 minutes against about 30 aimed.
- The routed slice fills 62.1% of its free core against the 62% of the
  floorplan check (review table row 30).
- Release 1.0 is not declared. Neither the top's whole sign-off nor `make
  signoff` from a clean checkout has run on the final layouts, and the
  specification's clocking and power sections do not yet carry the trunk
  report's and idle power's tables from such a run.
