# Paragonite-KVA

Paragonite-KVA is the key-value atomic engine of a CXL memory-pooling expander.
It takes two 152-bit increment or insert-or-update requests per clk_cxl cycle,
hashes each key to a bucket of a per-host table in DDR5 memory, runs the atomic
in one of eight hardened slices (`kva_slice`, one per channel, each with a
bucket cache and a line port to its channel controller) and returns an 88-bit
response. The top (`kva_top`) holds the CXL FIFOs, hash, dispatch, merge chain,
AXI4-Lite registers, idle monitors and the clock root. The target is ASAP7 at
1.2 GHz, in modes `func` and `shift`.

![Routed top on the 3 to 1 outline](runs/kva_top-37.png)

**Release 1.0, at commit 9e46268: the slice is signed off, the top is not.**
The slice (`kva_slice`) is 177.012 by 121.77 um, routed to GDS at full size,
and its whole sign-off in the release run gives SIGNOFF PASS. The top
(`kva_top`) is routed to GDS at full size on the 3 to 1 outline, 802.062 by
267.84 um, with the request copies along the spine, the clock gates on its
wide registers and the slices' scan wires of columns 1 to 3 held off the
spine. Its whole sign-off in the release run passes everything but slack,
which is open only at the channel ports, and the routing check's 16 faults at
one pin end of each slice. The drc, routing and mutants checks, which the
machine's full disk stopped, were run again on the same build, and drc and
mutants pass (runs/kva_top-34-release.rst). Setup and recovery are met at
every corner, flat timing with the slices' netlists meets every functional
clock, the router leaves no violation, idle power is 6.9% and the static IR drop 2.07%
(both estimates). What stays open is the shift-mode hold of the channel
inputs, the clocks at SS, the channels' 12 nm and the routing check's 16
faults at one pin end of each slice. Every miss stands in `signoff/pending`
and in the Open list below.

Since the release, the FIFOs between clocks clear their write pointers on their
own clock, so that a reset can no longer rewrite a word the reader may still
take, and the top's constraints time the AXI4-Lite ports against clk_cfg_out.
Both levels were laid out again for it (kva_slice 13 and kva_top 37,
runs/kva_top-37-reset-pointers.rst), on the floorplan of kva_top 35 (run D),
whose columns on whole M5 tracks meet the channels at 11.964 um. The top's flow
then gained a threshold swap after the ECO, timed on the sign-off's extraction
of the ECO's layout, which put 53 cells of the paths still short at SS on SLVT
without touching a wire (kva_top 38, runs/kva_top-38-threshold-swap.rst). The
top's tree stage now puts each clock gate that synthesis inferred at the median
of its registers, and gives a gate whose registers reach the edge strips one
tree for each band of them, which brings the trees of columns 0 and 1 to their
targets (kva_top 39, runs/kva_top-39-clock-gates.rst). `make signoff
SIGNOFF_FLAGS=--record` was run on this layout step by step, each whole run
from a clone that nothing changed while it ran. The slice's whole sign-off
gives SIGNOFF PASS with 27 checks passed. The top's gives SIGNOFF OPEN with 26
checks passed, drc, lvs, levels and goals among them: only slack and routing
are open, each on its pending rows. Setup meets at every corner (+3.6 ps at
SS); slack is open on the channel ports' two 'tool:' rows, which flat timing
stands in for, and on the shift-mode hold of the channel inputs, 30 to 34 ps
short at every corner. Routing is open on the 32 end-of-line faults that the
slice abstract's merged obstructions make at two pin ends of each slice, as on
kva_top 38. The AXI4-Lite ports meet setup and hold at SS and FF against
clk_cfg_out. The clocks still miss at SS: the latest clk_eng sink at 699.3 ps
against 650, skew across the hierarchy 163.6 ps against 120, clk_cfg at up to
788.4 ps against 770; FF meets every clock figure.

## Release 1.0

Release 1.0 is commit 9e46268 (tag `release-1.0`). `make signoff
SIGNOFF_FLAGS=--record` ran once on a clean clone of it and took 160 minutes
(runs/kva_top-34-release.rst). It signs off the slice: SIGNOFF PASS with 28
checks passed. The top is not signed off. Its whole run failed the drc,
routing and mutants checks on a full disk, and these were run again on the
same build (same record): drc and mutants pass, and routing finds the 16
faults of its pending row. Its slack is open under three pending rows at the
channel ports, two of them 'tool:' rows that flat timing stands in for, and
the project's own checks miss the clocks at SS, the channel widths and the
shift-mode hold in flat timing. `signoff run --release` on the slice, on the
same clone with its recorded figures, gives SIGNOFF PASS with 29 checks
passed, the record among them. On the top it gives SIGNOFF FAIL with 25
checks passed: slack and routing fail on their pending rows, which the
release bars do not allow, and drc, levels and record on rows of the release
commit's pending list that the release run had shown to pass. The hand-off
views of this layout build by `make views` (runs/views-03.rst).

The commits after the tag add the testbench's shift-mode run and mutant tests
(bench 06 and 07), the release records and the pending list as the release
run left it. They change no RTL or constraint. Flat timing now reads one
corner a session (checks 03), and the ECO sessions read their libraries
through one procedure, with which the ECO and final stages rebuild the release
layout byte for byte. The top's floorplan and ECO stage then changed to the
layout of kva_top 35 (run D), described above.

## RTL freeze

The RTL was frozen at commit 72ccc3e. Two changes of the plan's revision have
since gone in, each on a reason from its run record: the clock gates on the
top's wide registers (2186ba7), for idle power (runs kva_top 20 and 29), and
the request copies along the spine (cd76c34), for setup on the request buses
(runs kva_top 18, 24 and 28). The engine reset's release stages (f575f7b) stay
out (runs kva_top 24 and 30, review table rows 31 and 32). From the freeze
on, the landing run measures line and branch coverage at both levels (`make
coverage`).

## Targets against measured results

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Lane cycles per update (hits) | at most 2.0 | 2.000 | testbench workload, runs/bench-05-probe-cycles.rst (d7b2e22) |
| Extra cycles per probe | at most 2.0 | 2.000 | testbench workload, runs/bench-05-probe-cycles.rst (d7b2e22) |
| CXL requests per clk_cxl cycle | at least 2.0 | 2.0 | testbench workload, runs/bench-03-gate-level.rst (db35cdf) |
| Dispatch within five clk_eng cycles, columns released together | every request, every reset | met in 11 of 11 runs on the RTL with the request copies | runs/kva_top-28-copies.rst (cd76c34) |
| Mutants caught (all / control) | 85% / 70% | slice 28 of 30 / 17 of 20, top 28 of 30 / 18 of 20 | whole runs of kva_slice 13 and kva_top 39, runs/kva_top-39-clock-gates.rst, runs/bench-06-mutant-tests.rst |
| Line and branch coverage | 90% | slice 100% / 100%, top 99.9% / 99.8% | whole runs of kva_slice 13 and kva_top 39, runs/kva_top-39-clock-gates.rst |
| Gate-level runs, slice / top | all pass | 24 of 24 / 24 of 24 on the routed netlists, with the shift-mode run | whole runs of kva_slice 13 and kva_top 39, runs/kva_top-39-clock-gates.rst |
| Top outline | about 3 to 1, at most 216,000 um2 | 802.062 x 267.84 um, 2.99 to 1, 214,824 um2 | runs/kva_top-33-integration.rst (run D, e385270) |
| Slice outline | at most 21,700 um2 | 177.012 x 121.77 um, 21,555 um2 | runs/kva_slice-10-trial-tree.rst (3bbc098) |
| Routed slice utilization | 62% | 62.1% (review table, row 30) | runs/kva_slice-10-trial-tree.rst (3bbc098) |
| Slice setup and hold at sign-off (SS / FF) | 0 ps | clk_eng +9.2 / +9.4 ps, whole run SIGNOFF PASS | runs/kva_top-39-clock-gates.rst (kva_slice 13) |
| Top setup at sign-off (func SS / TT / FF) | 0 ps | +3.6 ps at SS (cxl_req0_data[107] into the ingress FIFO), +160 / +248 ps at TT / FF; the channel outputs -95 ps at SS ('tool:' row) | runs/kva_top-39-clock-gates.rst |
| Top hold at sign-off (func) | 0 ps | -127 / -99 / -85 ps at SS / TT / FF on the channel inputs only ('tool:' row) | runs/kva_top-39-clock-gates.rst |
| Flat timing, functional clocks (SS / FF) | 0 ps | clk_cxl setup +5.1 ps, clk_eng +8.4 ps, clk_mc +14.3 ps at SS; hold clk_eng +9.8 ps, clk_mc +14.2 ps at FF | runs/kva_top-39-clock-gates.rst |
| Top hold in shift mode | 0 ps | -30.4 / -30.5 / -33.8 ps at WC / TC / BC on the channel inputs only (open); flat timing -26.1 / -33.4 ps at SS / FF | runs/kva_top-39-clock-gates.rst |
| AXI4-Lite ports against clk_cfg_out (setup SS / hold FF) | 0 ps | inputs +21.8 / +56.8 ps, outputs +251.9 / +118.9 ps (flat timing) | runs/kva_top-39-clock-gates.rst |
| Top recovery and slew | 0 ps, 0.32 ns | met | runs/kva_top-39-clock-gates.rst |
| Slice static IR drop | 0.5% | 0.37% | runs/kva_top-39-clock-gates.rst (kva_slice 13) |
| Top static IR drop, bump feed points | 2.5% | VDD 2.07% (estimate: typical-only SRAM power) | runs/kva_top-39-clock-gates.rst |
| clk_eng insertion to every flop and macro, SS / FF | 650 ps | slice flops 631.6 to 699.3 ps, top registers and macros 535.8 to 698.4 ps (open); slice flops 460.4 to 515.7 ps, top 413.4 to 523.2 ps at FF | runs/kva_top-39-clock-gates.rst |
| clk_eng skew within a slice / across the hierarchy, SS / FF | 60 / 120 ps | 54.1 to 56.4 / 163.6 ps at SS (open across); 41.2 to 43.4 / 109.8 ps at FF | runs/kva_top-39-clock-gates.rst |
| clk_cfg insertion, SS | 770 ps | 754.2 to 788.4 ps (open) | runs/kva_top-39-clock-gates.rst |
| clk_mc insertion / skew, SS | 380 / 60 ps | 212.4 / 29.4 ps | runs/kva_top-39-clock-gates.rst |
| Gate enables, setup and hold at SS and FF | 0 ps | met, +181.0 ps or more | runs/kva_top-39-clock-gates.rst |
| Top router violations | 0 | 0; the sign-off's routing check finds 32 end-of-line faults in the slice abstract at two pin ends of each slice (open) | runs/kva_top-39-clock-gates.rst |
| SLVT share | 32% | slice 4.7%, top 17.5% (routed) | runs/kva_top-39-clock-gates.rst |
| Top channel widths | 12 um | 11.964 um across, 11.880 um up | runs/kva_top-39-clock-gates.rst |
| Idle power over full load | 15% | 6.6% (estimate: typical-only SRAM models) | runs/kva_top-39-clock-gates.rst |
| Scan shift test, slice / top | every chain | 12 / 104 chains, no mismatch | runs/kva_top-39-clock-gates.rst |
| Cells, total | plan 334,000, corrected to about 349,000 | 8 x 38,477 + 41,493 (synthesis, before scan and repair); routed top 79,438 | runs/kva_slice-05-clock-gating.rst (9d1820a), runs/kva_top-34-release.rst (release run, 9e46268) |


Figures marked open are misses. Each run is named by its record, with the
commit on main that added it or whose build it measured.

## Test command

    make -j3 check

It runs `signoff run --only lock,design,bench,mutants` and `--only coverage` at
both levels, the testbench's dispatch-latency and column-reset checks
(`make bench-probes`, which reach inside the design and so stay outside the
sign-off's bench), the testbench in four states on the RTL (`make xcheck`, the
xcheck run on eight seeds and every bench run once, about 30 seconds), where
its checks for unknown control outputs can fail (runs/bench-08-four-state.rst),
and the FIFO reset benches (`make fifo-reset`, a few seconds), which assert the
write side's reset of each crossing FIFO 20 ps before a write edge with the
write enable's clear arriving after it and fail if a word the reader could
already see changes (runs/bench-09-fifo-reset.rst). Beside these runs the
layout flow at full size: both levels through
detailed routing, the top's ECO stage, the sign-off's extraction of the ECO's
layout and the threshold swap on it, and the final database, with the slice's
timing views in both modes. It then runs the floorplan checks, `signoff run
--early` on each placed level (constraints, endpoints and taps), the sign-off's
own checks on each routed level (`--only macros,grid,routing,slack` at the
slice, and without the routing check at the top, which took over 40 minutes
there), a count of the router's violations against the pending list
(`flow/common/router_drc.py`) and the equivalence checker on each routed
netlist against its RTL. It took 50 minutes on a clean clone of 7c7c0cb with an
empty HOME, against about 30 aimed, and built both levels' final DEF byte for
byte as the build that kva_top 39's whole sign-off read.
Open items stand in `signoff/pending`.

`make signoff` runs outside CI. It builds both levels to GDS, runs the whole
sign-off of the slice and then of the top, one at a time, and then the
project's own checks on the routed levels: the Vt mix of each level and the
top's channels, flat timing and the trunk report, the activity dump and idle
power, the scan shift test of each routed netlist, the four-state runs of the
testbench (`make xcheck`) and the protocol models (`make model`, which needs
rumur). Every step runs even when one before it
fails, and the target fails if any did.

## Views

`make views` builds the hand-off views of both levels from each level's final
database into build/views/kva_slice and build/views/kva_top: GDS, the slice
abstract that the top and the sign-off read and an abstract of the top, Liberty
at SS, TT and FF in both modes (each corner written in a session of its own,
from an SDC without set_driving_cell), netlists with and without supplies,
SPEF from the sign-off's extraction and the SDC of each mode. It fails when a
view is missing, empty or an abstract covers a pin. doc/integration.rst says
which corner and mode each view is for. On the release build it built and
passed 15 views a level in 15 minutes (runs/views-03.rst), and on the
build of kva_slice 13 and kva_top 38 in 24 minutes (runs/views-04.rst), and
on kva_top 39 (runs/views-05.rst).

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

- The channel ports: the sign-off times their budgets from the clk_mc ports,
  because clk_mc reaches no register of the top, and reads output setup at -95
  ps and input hold at -127 ps at SS (two 'tool:' rows, tried again with
  signoff 1.6d on kva_top 39). Flat timing with the slices' netlists on the
  same layout meets every clk_mc setup (+14.3 ps) and hold (+14.2 ps at FF)
  and stands in for both (kva_top 39).
- Shift-mode hold at the channel inputs misses by 30.4, 30.5 and 33.8 ps at
  WC, TC and BC in the sign-off, and by 26.1 and 33.4 ps at SS and FF in flat
  timing (kva_top 39). The budget counts from the mean clk_scan arrival at the
  top's registers, while the slices' clk_mc flops, on the clk_eng pin through
  the slice's clock mux in shift mode, take their edge later, so the miss is
  the skew across the hierarchy in shift mode. Pads on the inputs cost the
  same paths' functional setup 150 to 180 ps at SS in flat timing (kva_top 33,
  run C), so the fix belongs to the trunk. kva_top 38 met WC and TC and missed
  by 11.3 ps at BC only because its columns 0 and 1 came 50 to 65 ps past
  their targets, which put that mean about 27 ps later; flat timing, whose
  figures hardly moved (-25.1 and -33.3 ps), shows the same miss on both
  layouts.
- Clocks on the sign-off's parasitics at SS (kva_top 39): the slices' flops at
  631.6 to 699.3 ps and the top's registers and macros at 535.8 to 698.4 ps
  against 650, skew across the hierarchy 163.6 ps against 120, clk_cfg at
  754.2 to 788.4 ps against 770; skew inside each slice meets at 54.1 to 56.4
  ps, and FF meets every clock figure (across the hierarchy 109.8 ps). The
  three SS misses stand in signoff/pending as rows of the trunk report
  (kva_top_trunk), which the sign-off does not judge. The divider's clock pin,
  the earliest clk_eng sink at 535.8 ps, stands as late as clk_cfg's limit
  lets it, and the slices' latest flops set the other end. The slice tree
  takes about 240 ps from one pin against the 200 ps of the plan's split,
  because it also reaches the clk_mc flops through the shift-mode clock mux at
  the outer edge (kva_top 36). Trials that take the mux off the tree brought
  the slice tree to 187 to 233 ps and clk_cfg to 722 to 755 ps, but raised the
  skew inside a slice to 62 to 64 ps; they are not on main, and a slice with
  several clk_eng pins is not built (review table row 28).
- The sign-off's routing check finds 32 end-of-line keep-out faults on M5
  on kva_top 38 and 39, two at the inner end of each of mc_req_data[105] and
  mc_req_data[88] of every slice (the first at 77.184, 261.426 um, u_slice0
  and net14719). The slice's wire from each of these pins runs 0.023 um past
  the opened pin into a via, and the merged abstract joins the via's M5 cover
  and fill beside it, where nothing is drawn, into one obstruction that ends on
  the pin; the release layout's 16 faults at mc_req_data[90] had the same
  cause. An abstract that joins such wire ends to their pins (00b989f) routed
  with no fault (kva_top 38, run B), but it moves 34 pins' extents and with
  them the top's placement, and that layout missed the shift-mode hold by
  more, so the change is taken back. The router leaves no violation.
- The engine reset: the plan's root synchronizer with release stages is not
  built, so the columns can leave reset an edge apart, which nothing depends
  on (doc/plan.rst, Resets and crossings; review table row 31). Recovery of the
  root synchronizer's release met on kva_top 33 only after the shift-view
  session stopped padding it (row 32).
- The routed slice fills 62.1% of its free core against the 62% of the
  floorplan check, on kva_slice 13 as before (review table row 30).
- Mutants that survive the testbench in the whole runs of kva_slice 13 and
  kva_top 39: slice 18 and 24 of the whole set and 91, 100 and 102 of the
  control set, top 18 and 23
  of the whole set and 98 and 101 of the control set. Top mutant 23 holds a
  stop gate's test enable at 0, which cannot show at any output in the
  shift-mode run, only in a shift through the stitched chains of the routed
  netlist. Slice mutant 100 changes only which of a flush read and a victim
  step goes first when a later flush begins, an order the specification
  leaves open, so no test checks it, and slice mutant 102 was looked at
  again and stays (runs/bench-07-mutant-tests.rst). The others have not been
  looked at on these runs, and no test was added for them.
- Gaps in the testbench's own checks. The four-state runs check the control
  outputs for unknown values, but not bits 64 to 87 of the responses (status,
  host and tag), and an error answer's status and host are compared with an
  operator that lets an unknown value pass (runs/bench-08-four-state.rst). The
  FIFO reset benches model only the clears of the write pointer and the write
  enable (runs/bench-09-fifo-reset.rst). The bench's reset runs allow errors
  for 100 ns after a release, while with re-probes an operation taken up to
  about 113 ns after a 16 ns channel reset can still end in error, so those runs
  could fail under re-probe traffic that they do not send today
  (runs/bench-10-reset-window.rst).
- The landing run takes about 50 to 78 minutes against about 30 aimed. Most of
  it is the two levels' layout flow at full size, which the landing checks
  need; the sign-off's extraction of the top's ECO layout for the threshold
  swap added about 12 minutes.
