kva_top 10: the clk_eng trunk against 650 ps
============================================

The trunk keeps the plan's shape. clk_eng enters at the southwest corner, passes
the scan mux and feeds the divide-by-two and a buffer there. The feed runs north
to the spine corner, the spine east to its midpoint, and a two-level H-tree
reaches the four column taps, where the eight regional gates stand under their
slices' clk_eng pins. This run rebuilds the trunk's cells and stages, moves the
divider and the FIFO macros' clocks onto branches of their own, and sets every
local tree on extracted wires. All figures come from the placed top of main in
this build (slice outline of kva_slice 07), taken through ``make final-top``
and ``make trunk-report`` with the routed slice's netlist and its extracted
parasitics.

Budget
------

The slice's own tree reaches its latest flop 264 to 268 ps after its clk_eng
pin at SS and its earliest, a memory clock, 201 ps after it (flat timing,
without the derates, as the trunk report times). A slice flop therefore meets
650 ps only if the pin is reached by about 382 ps. The top's trunk was at 418
to 433 ps. We took the stages one by one, with the library's tables and the
extracted wire of the first run:

================================== ============ =========== ========================================
Stage (SS, no derate)              Before (ps)  After (ps)  Change
================================== ============ =========== ========================================
port driver and scan mux           57           39          AO22x2 in SLVT, a second load only
root buffer and 140 um feed        44           42          unchanged, BUFx24
corner buffer and 203 um of spine  67           69          unchanged
spine buffer and 203 um            72           74          unchanged
midpoint buffer and 212 um         73           74 to 78    now loads two branch buffers
branch buffer and 106 um to taps   60           55 to 61    one BUFx24 for each tap instead of a
                                                            BUFx16f for two
tap buffer                         23           --          taken out: the branch net drives the
                                                            gates and the local root directly
regional gate and pin wire         33           18          ICGx8DC in SLVT for ICGx2 in RVT
slice pin                          418 to 433   370 to 380
slice tree, latest flop            268          263         the pin's edge is 12 ps, not 32 ps
latest slice flop                  701          643         limit 650
================================== ============ =========== ========================================

The wire does not pay for a wider rule. At 0.288 um the spine stages extracted
to 75 to 92 fF and 760 to 960 ohm, against 60 to 66 fF and 1,090 to 1,150 ohm
at 0.16 um, and the stage delays came out within 2 ps of each other. The wider
wire took more of the spine's tracks, and the global routes priced it about
700 ps slow, which misled the chains and repair at that stage. The trunk stays
at 0.16 um with double spacing. About half of each segment's resistance is the
router's steps between M6 and M7 round other wires, each a pair of single-cut
vias. The routers now take the trunk first, with each net held to a fifth over
its pins' box, but the steps remain (30 to 60 in a 200 um segment). A via of
several cuts at 0.078 um pitch, which the kit's spacing rules above M6 would
pass, is the remaining lever; the kit's LEF has only the single-cut VIA67,
and a via made in the database would not reach the GDS merge or sign-off,
which read the kit's LEF.

What was built
--------------

======================= ===================== ================================================
Cells                   Master                Place and load
======================= ===================== ================================================
root scan mux           AO22x2_ASAP7_75t_SL   at the port, drives the root buffer and the
                                              divider's branch
clk_trunk_root          BUFx24_ASAP7_75t_SL   beside the mux, drives the 140 um feed
clk_trunk_corner        BUFx24_ASAP7_75t_SL   spine corner, 203 um east, the west and FIFO
                                              branches
clk_trunk_spine1        BUFx24_ASAP7_75t_SL   203 um on, drives the two midpoint buffers
clk_trunk_mid_west/east BUFx24_ASAP7_75t_SL   midpoint, 212 um each way
clk_trunk_branch0 to 3  BUFx24_ASAP7_75t_SL   H-tree branch points, one for each tap, 106 um
u_gate0 to 7            ICGx8DC_ASAP7_75t_SL  at the taps, north and south of the spine
clk_local0 to 3         BUFx12f_ASAP7_75t_SL  beside each tap, column trees
clk_local_west, _fifo   BUFx12f_ASAP7_75t_SL  spine corner, west tree and FIFO macro tree
clk_local_divider       BUFx4_ASAP7_75t_SL    beside the divider, from the root net
clk_local_cfg           BUFx24_ASAP7_75t_SL   after the clk_cfg scan mux
divider and its path    DFFASRHQNx1, INVx3,   SLVT twins of the RTL's cells, the inverter and
                        BUFx12f in SLVT       buffer sized up for clk_cfg_out and the tree
======================= ===================== ================================================

The local trees are balanced by chains of BUFx4_ASAP7_75t_SL between the trunk
and each local root. Every chain that starts on a trunk net keeps its first
buffer (BUFx6f, about 20 ps) for good, so the trunk nets keep their pins after
the tree stage and the last stage never routes them again. In run 2 of this
work the last stage had rerouted the spine's first segment without its layer
bounds while mending a chain, which cost 50 ps at every slice. The last stage
now repeats the balance on extracted wires, each round routed and extracted,
until no chain changes (two rounds here).

Each column's sinks aim at its two slices' early flop plus 0.4 of their spread,
and the west tree and the FIFO macros at the mean of the four columns. The
FIFO macros' clk_eng pins have their own small tree below ``clk_local_fifo``
instead of hanging on the nearest west leaf, and their latest is now within 10
ps of the west tree's. The divider is a clk_eng register too. It must lie
within 120 ps of the slices' latest flop, and clk_cfg, which starts at it and
takes 245 ps to its latest register, must end within 770 ps. That leaves the
divider between about 529 and 525 ps at SS, which is no room at all: the two
limits meet only if the trunk or the clk_cfg tree gains another 5 to 10 ps.
The balance aims the divider at the middle of the two bounds.

Results
-------

``make trunk-report`` on the extracted top and slices, without derates:

=============================== ===================== ===================== ===========
Figure                          Before (main's        After                 Limit
                                trunk, this build)
=============================== ===================== ===================== ===========
SS slice flops                  620 to 701 ps         569 to 643 ps         650 ps
SS skew within a slice          66.0 to 66.1 ps       64.5 ps               60 ps
SS top flops                    55 to 712 ps          518 to 623 ps         650 ps
SS skew across the hierarchy    657 ps                124.7 ps              120 ps
SS clk_cfg                      632 to 661 ps         744 to 771 ps         770 ps
SS clk_mc                       210 to 236, 23 ps     same                  380, 60 ps
FF slice flops                  419 to 472 ps         403 to 454 ps         650 ps
FF skew within a slice          39.6 to 39.7 ps       40.3 to 41.1 ps       60 ps
FF skew across the hierarchy    444 ps                124.5 ps              120 ps
FF clk_cfg                      334 to 350 ps         473 to 489 ps         770 ps
clk_cxl, SS and FF              157 to 214, 92 to     157 to 196, 95 to     --
                                126 ps                120 ps
=============================== ===================== ===================== ===========

These are the layout of the last commit's settings (run 5 of this work). At SS
every slice flop and every top sink meets 650 ps, and clk_mc and clk_cfg's
spread are unchanged. Two items miss by a few ps, both through the divider: it
came out at 518 ps, 125 ps ahead of the slices' latest flop, and clk_cfg, which
starts at it, reached 770.8 ps. The divider's chain moves in steps of 22 ps,
wider than the room between the two limits.

The trunk's route is not repeatable to better than about 30 ps. A further run
with the weaker buffers back in the local trees (run 6), whose trunk is the same
netlist, routed the two H-tree halves with 80 fF instead of 69 fF and 178 ps
edges at the branch buffers, and put the slices at 604 to 672 ps. The local
tree buffers are kept strong for that reason only, as they gave the better
route; the cause of the difference was not found.

Flat timing on run 4 (the same trunk, before the SLVT chains) against the
baseline: clk_eng setup -647 against -658 ps, clk_cfg setup +51 against +171 ps
(clk_cfg now runs about 100 ps behind the clk_eng sinks), clk_eng hold at FF
-2.9 against +8.9 ps on a west-region scan path whose chain changed after
repair, and shift-mode hold -451 against -491 ps.


The skew within a slice is the slice's own tree. Its earliest sinks are the
slice's memory clocks (``u_data.u_macro/clk``), 64 ps ahead of its latest
flops at SS with a 12 ps edge at the pin, and the trunk cannot change that.

Clock slew in the trunk report
------------------------------

Neither level's constraints set a clock-path slew limit (no
``set_max_transition`` in either mode), so the report still notes that clock
slew is not judged. The check was made sound for when one is set. It reads
each ``set_max_transition`` of the top's and the slice's constraints that
names ``-clock_path``, clocks or the whole design, holds the top's pins to the
top's limit and the slices' pins to the slice's, reads both edges at every
clock-network pin at each corner and mode, and fails on a limit that is not a
plain number. On a copy of the constraints with ``set_max_transition 20
-clock_path [all_clocks]`` it failed at SS in functional mode::

    FAIL SS func clock slew: 13459 clock pins, worst 136.7 ps at u_merge_west.g_lane[0].u_read_sync.sync_stage1[0]$_DFF_PN0_/CLK (limits top 20 ps), 12842 over: ...

and with the limit given by a variable::

    FAIL SS func clock slew: limit not read from kva_top.func.sdc: set_max_transition $clock_slew -clock_path [all_clocks]

Faults met on the way
---------------------

The tree stage of main stopped twice before it built anything: the placement
now stitches the scan chains, so the stitch before the trees found the scan
outputs driven (``cts-top`` now starts from the imported placement), and the
FIFO macros were looked up on the west tree by its old net name. The regional
gates' enable flops were found through their inverter alone, so where repair
had put a buffer between them the buffer was moved instead of the flop. The
route stage stopped at its first chain change, because the tree stage holds
the trunk nets with dont_touch, which also bars new loads on them.

What is open
------------

* clk_eng across the hierarchy misses by 4.7 ps at SS and 4.5 ps at FF, and
  clk_cfg by 0.8 ps at SS, both through the divider's window. A clk_cfg tree
  with one level fewer, or a trunk 10 ps faster, opens it.
* The trunk's extracted delay varies by about 30 ps from route to route.
* Skew within a slice is 64.5 ps at SS against 60 ps. It is the slice's tree.
* The routed top still has about 15,000 router violations, as in run 08, and
  setup on the top misses by about a nanosecond on wires routed round the
  spine. This run changed no placement or route setting outside the trunk.
* No sign-off check, DRC or LVS ran on these layouts.
