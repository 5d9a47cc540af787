kva_top 13: clock skew across corners and the top's remaining misses
=====================================================================

The routed top of run 12 carried about 12,000 hold buffers and missed setup at
the sign-off by 1.77 ns. This run takes the cause of most of the hold buffers
out of the clock trunk, lets repair buffer the scan inputs, and keeps each
column stop on its own tree. Every layout below was built from main's placement
and slice views with four threads, through the tree, route and final stages,
and timed with ``signoff run signoff/kva_top.toml --only slack`` in a folder of
its own. Flat timing and the trunk report read the sign-off's netlist and
parasitics of the same run, with the slice's netlist and its parasitics
extracted once from its final database.

Cause
-----

The west region, the FIFO macros and the divider took clk_eng from the spine
corner, some 300 ps of trunk ahead of the column taps, and made up the
difference with chains of 17 to 28 BUFx4 cells. The columns and the slices get
the same latency mostly from trunk wire. A chain of cells gets about 40% faster
from SS to FF and the wire hardly at all, so a tree balanced at SS had its west
end some 50 ps ahead of the columns at FF on placement estimates, and further
ahead once the route stage had lengthened the chain. Hold repair at FF then
padded every path from the west region into the columns and slices, and the
pads cost setup at SS.

Fixes
-----

The west tree, the FIFO macros' tree and the divider now hang from a fifth
trunk buffer, ``clk_trunk_branch_west``, at the west branch point. It drives
trunk wire back along the spine to the corner and down to the root, so these
branches share the trunk with the columns as far as the branch point. Their
chains are 4 to 7 buffers, like the columns', and the west tree now follows the
columns across corners. Mean sink arrivals on the sign-off's parasitics,
without derates:

=================== ============== ============== ============== ==============
Branch              run 12, SS     run 12, FF     run C, SS      run C, FF
=================== ============== ============== ============== ==============
west tree           606 ps         388 ps         724 ps         554 ps
column trees        712 to 731 ps  533 to 550 ps  707 to 724 ps  539 to 559 ps
slice clk_eng pins  480 to 486 ps  386 ps         486 to 491 ps  391 to 396 ps
=================== ============== ============== ============== ==============

In run 12 the west tree was 115 ps ahead of the columns at SS and 150 ps at
FF. The stages had balanced it on the flow's own extraction, which reads the
trunk's wire some 90 to 110 ps faster than the sign-off does and leaves the
chain of cells as it is.

With the skew gone, column 0's stop showed a split of its own. It reaches into
the channel east of its column, and the flops there had joined column 1's tree
as the nearest tap, so its queue took hold buffers and missed setup by 242 ps
between the two trees. The tree stage now puts every flop of a column's stop,
reset synchronizer and idle monitors on its own column's tree.

The scan inputs' wires were the inverter chains of slew repair, 1.5 ns to the
far slices, because the repair scope left every path from the scan ports out.
Repair now times those wires from the port against 200 ps in its own sessions.
It upsized the chains (INVx6 in SLVT) to about 0.4 to 0.6 ns. The sign-off
still counts each scan input from the mean clk_eng arrival at the registers,
about 720 ps at SS, under a bound of one period, so every such path misses by at
least 240 ps before any wire. No buffering can meet that bound, and the
constraints now give this as the reason.

The final stage takes its delay chains from ``delay_chain`` in trunk.tcl, in
place of its own copy of the same procedure.

Runs
----

Run A is the west feed alone, B adds the scan repair scope and C adds the stops
on their own trees. C is the committed state. Runs D and E were tried on top of
C and not kept (see below). Run 12 is main's build as copied into this
worktree, timed again here.

================================ ============ ============ ============ ============
Figure                           run 12       A            B            C
================================ ============ ============ ============ ============
hold buffers, routed top         12,082       8,280        6,959        7,250
  tree, shift and route stages   4,276 1,824  3,441 1,946  3,455 1,942  3,357 1,938
                                 5,977        2,886        2,991        1,948
west chain at the final stage    17 buffers   6            --           --
router violations, final         9,449        9,795        12,848       9,172
================================ ============ ============ ============ ============

Sign-off slack (ns of worst slack, failing endpoints in brackets; run B was
not timed):

================================ ================ ================ ================
Item                             run 12           A                C
================================ ================ ================ ================
setup/func/SS                    -1.769 (967)     -1.767 (1,625)   -0.711 (1,465)
  without the scan inputs        -0.186 (863)     -0.242 (1,521)   -0.201 (1,361)
output_setup/func/SS             -0.143 (243)     -0.145 (279)     -0.144 (250)
hold/func/SS                     -0.176 (2,072)   -0.177 (2,072)   -0.176 (2,072)
recovery/func/SS                 -0.005 (1)       +0.070           +0.072
setup/func/FF                    -0.736 (104)     -0.727 (104)     -0.346 (104)
hold/func/FF                     -0.116 (2,106)   -0.117 (2,075)   -0.116 (2,072)
hold/shift/WC                    -0.393 (2,377)   -0.503 (2,377)   -0.530 (2,379)
output_hold/shift/WC             -0.253 (179)     -0.275 (212)     -0.300 (208)
removal/shift/WC                 -0.028 (2)       -0.009 (2)       +0.017
hold/shift/BC                    -0.340 (2,435)   -0.421 (2,409)   -0.451 (2,458)
removal/shift/BC                 -0.005 (2)       -0.012 (4)       -0.004 (4)
================================ ================ ================ ================

Setup TNS at SS without the scan inputs went from -47.8 ns (run 12) to -160.7
(A) and -124.4 ns (C). Hold at FF in run C fails only on the 2,072 channel
inputs of the pending row on port budgets. The 34 other endpoints of run 12
(hash wake, gate enables, request buses into the slices) meet.

Flat timing (``flow/common/flat_timing.tcl``, SS and FF):

================================ ============ ============ ============
Check                            run 12       A            C
================================ ============ ============ ============
clk_eng setup, SS                -189.7 ps    -246.7 ps    -201.2 ps
clk_eng hold, FF                 -38.9 ps     +9.9 ps      +11.1 ps
top-to-slice setup, SS           -180.8 ps    -223.5 ps    -201.2 ps
slice-to-top setup, SS           -153.7 ps    met          met
top-to-slice hold, FF            -23.9 ps     met          met
clk_cfg setup, SS                +86.3 ps     +15.9 ps     -25.6 ps
clk_cfg hold, FF                 -5.9 ps      -31.2 ps     +10.2 ps
shift hold, SS / FF              -443 / -398  -503 / -420  -529 / -451
================================ ============ ============ ============

Trunk report (``flow/common/trunk_report.tcl``, no derates). The sign-off's
parasitics put the whole trunk some 90 to 110 ps later than the flow's own
extraction, which the stages balance on, so run C is given with both:

================================== =============== =============== =============== ===============
Figure                             run 12          A               C               C, flow's
                                                                                   extraction
================================== =============== =============== =============== ===============
SS slice flops (limit 650 ps)      669 to 755      629 to 713      679 to 756      593 to 666
SS skew within a slice (60 ps)     73.6 to 75.4    72.5 to 73.9    about 75        64.4 to 65.4
SS top sinks                       533 to 738      619 to 704      642 to 732      541 to 640
SS skew across hierarchy (120 ps)  221.2           93.5            113.8           124.9
SS clk_cfg (limit 770 ps)          733 to 760      823 to 857      845 to 880      745 to 772
FF skew across hierarchy (120 ps)  231.8           59.0            73.8            --
FF clk_cfg                         462 to 477      600 to 623      628 to 652      --
================================== =============== =============== =============== ===============

Where timing is lost now
------------------------

The request buses from dispatch into slices 3 and 7 lead the setup misses at
SS (-201 ps, 748 endpoints), with slices 2 and 6 behind them (-94 and -88 ps).
The buses are 600 to 700 um of repeated wire and take 620 to 720 ps from the
flop to the slice pin. In run 12 the west tree launched them about 115 ps
earlier at SS, and that early launch was all that kept slices 2 and 6 in. The
same lead at FF was what took the hold buffers. Run E gave the west tree back
40 ps of lead, and hold repair at the route stage put 6,399 buffers in again
(11,966 in all), so the lead was not kept. The buses need faster wire, not
skew. The credits the
other way (column 3's stop to dispatch) now meet with 25 ps, against -186 ps
before. The registers' programmed delay into the far idle monitors misses by
163 ps, because clk_cfg, which starts at the divider, now reaches its registers
about 170 ps after the column trees.

The divider's window is closed on the sign-off's parasitics. Its branch must be
within 120 ps of the slices' latest flop, and clk_cfg, which takes about 235 ps
from it, must reach its latest register within 770 ps. With the trunk read 90
to 110 ps slower than the stages see it, the first bound puts clk_cfg at 845 to
880 ps. Run 12 met clk_cfg and missed the skew across the hierarchy by 101 ps
instead. On the flow's own extraction both figures of run C miss by a few ps,
as in run 10.

Shift-mode hold between the clk_cfg tree and the west and column trees is about
140 ps worse than in run 12 (-530 ps at WC, register block into the hash and
column 0's stop). Those paths had taken functional hold buffers from the old
west skew, which helped them in shift mode. They wait for the clock root change
of the pending row.

What failed or was not checked
------------------------------

* The functional scan bound cannot be met as constrained, by any buffering.
  The scan paths' miss falls from -1.769 to -0.711 ns at SS. With a plain
  synchronous check in place of the bound, the layout tool's estimate of run B was
  -209 ps to the far slices, and the clk_cxl chains' inputs would then need a
  crossing bound of their own. That change was not made.
* A second hold pass on the reset synchronizers' reset pins in shift mode
  (margin 75 ps, run D) left column 0's synchronizer at -66 ps of removal at WC
  and -62 ps at BC, against +17 and -4 ps in run C without it. That path lost
  its pads between the estimate and the route, and the trunk to column 0 came
  out 60 ps slower in that build. The change was not kept.
* The same build (run D, otherwise run C's settings) missed setup at SS by
  -273 ps without the scan inputs, against -201 ps in run C, and recovery kept
  only +5 ps. The request buses and the trunk vary by that much from route to
  route, so single figures here carry about 70 ps of noise.
* A west tree 40 ps ahead of the columns' mean (run E) brought the hold
  buffers back to 11,966 and was not kept; its sign-off was stopped.
* Router violations stay at about 9,200 to 9,800 (12,848 in run B), most of
  them M5 spacing at the slices' outer edges as before.
* Only the sign-off's slack check ran on these layouts; no whole sign-off, no
  DRC, LVS or equivalence check, and no gate-level run.

Picture: kva_top-13.png (run C).
