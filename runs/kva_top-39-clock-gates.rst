kva_top 39: the top's clock gates among their registers
=======================================================

.. image:: kva_top-39.png

On kva_top 37 and 38 the trunk report read the top's latest clk_eng sink at
771.8 ps at SS (``u_dispatch.copy_data[67]``, a request copy register), 35 ps
past the 737 ps listed before for the slices' flops, and the skew across the
hierarchy at 235.5 ps at SS and 165.0 ps at FF, against 182.0 and 132.5 ps on
kva_top 35. The tree stage's own report showed why: the local trees of columns
0 and 1 came 64 and 54 ps past their targets (733.5 and 722.2 ps against 669.4
and 668.0 ps on the tree stage's placement estimate at SS), while columns 2 and
3 came within 26 ps of theirs, and the delay chains that balance the columns
can only add delay.

A session on kva_top 38's tree-stage database followed the clock paths of the
latest sinks and measured, for each of the 25 clock gates that synthesis
inferred at the top, the distance from the gate to the median of its registers
and the delay below the gate:

=========================================== ============== ===================
Gate (kva_top 38, tree stage)               Gate to the    Below the gate
                                            registers'     (latest register)
                                            median
=========================================== ============== ===================
column 0 stop, west registers               168.3 um       201.1 ps
column 1 stop, queue                        80.4 um        152.4 ps
column 3 stop, queue                        117.7 um       180.8 ps
request copies, column 0, lanes 0 and 1     82.5, 99.5 um  120.8, 131.1 ps
request copies, column 1, lanes 0 and 1     77.8, 84.2 um  118.8, 121.3 ps
column 1 stop, west registers               15.1 um        243.4 ps
the other 17 gates                          3.0 to 43.9 um 73.8 to 163.8 ps
=========================================== ============== ===================

The placer puts a gate beside the logic of its enable, and several stood far
from their registers: column 0's west gate at the north edge of the die, the
request copies' gates at the west ends of their rows along the spine. The tree
below such a gate runs back across that distance, and the tree builder, which
builds the column's tree after the gates' trees, brings the column's other
sinks to the depth of the deepest gate. That put the request copies' registers
at up to 740 ps on the tree stage's estimate and 772 ps in the sign-off's
extraction. Column 1's west gate stood at its registers' median, but its 176
registers lie in five bands up to 130 um apart (the spine, the strips along
the north and south edges of the die and both halves of the channel east of
the column), and the tree builder's H-tree over them took seven levels.

Change (7a3f4bd)
----------------

The tree stage (``flow/kva_top/cts.tcl``) now moves each inferred gate to the
median of its registers before the sinks are sorted onto the column trees, and
a gate with eight registers or more in an edge strip drives one buffer for each
band of its registers, beside the gate. The tree builder builds each band's
tree on its own, and delay buffers ahead of the earlier bands' buffers bring a
gate's bands to one latency (up to four rounds, a buffer at a time while a band
is more than half a buffer ahead). Four gates are split so: the west gates of
columns 0, 1 and 2 and the west region's merge gate, into 15 bands.

The top was built again from its placement (``make final-top gds-top``, four
threads, 32 minutes) with the slice of kva_slice 13 unchanged.

=================================== ======================= =======================
Tree stage at SS (placement         kva_top 38              kva_top 39
estimate), mean sink and target
=================================== ======================= =======================
Column 0                            733.5 / 669.4 ps        680.3 / 668.9 ps
Column 1                            722.2 / 668.0 ps        673.4 / 667.6 ps
Column 2                            657.6 / 663.6 ps        657.5 / 663.0 ps
Column 3                            688.2 / 662.4 ps        664.3 / 661.8 ps
West region                         658.8 / 665.8 ps        670.1 / 665.4 ps
Latest top sink                     749.1 ps                691.6 ps
=================================== ======================= =======================

Four trials at the tree stage (about a minute each) came before this one, each
read from the tree report and the latest sinks' clock paths:

- The gates moved alone: columns 0, 2 and 3 at their targets, column 1 at
  710.9 ps against 668.1, since its west gate still had 237 ps below it.
- Gates with registers in an edge strip split three ways (north strip, south
  strip, the rest), each buffer at its registers' median: column 1's latest
  sinks at 710.7 ps, in the part of the channel that the third band still
  held.
- Every gate whose registers lie in more than one band split into all its
  bands, each buffer at its registers' median: column 0 at 718.8 ps, since
  the queue gates' bands then took delay buffers up to their spine bands.
- Only the gates with registers in an edge strip split into all their bands,
  buffers at the medians: the gates drove their far bands' buffers over long
  unbuffered wires, one band came 215 ps behind another of the same gate, and
  column 0 stood at 708.7 ps.

With the band buffers beside the gate, the tree builder buffers each band's
wire itself, and the bands of one gate came within 49 ps of each other before
the delay buffers.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` was run step by step on one build,
each whole run from a clone that nothing changed while it ran, and then make
signoff's own checks on the whole runs' netlists and extraction. The slice is
kva_slice 13, whose GDS and DEF are those its earlier whole run read; it was
signed off again, on 24853d2 (3,230 s on four jobs)::

    SIGNOFF PASS kva_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top's whole run on 7a3f4bd (4,264 s on six jobs, with the slice's whole
run copied beside it for the levels check) passes every check but slack and
routing, which are open on their pending rows::

    PASS  lvs          7 of 7 items passed
    OPEN  slack        41 of 48 items passed
            fail output_setup/func/SS: -0.094565 ns, u_slice4/mc_rsp_ready to mc4_rsp_ready; 32 of 2572 endpoints miss
            fail hold/func/SS: -0.12748 ns, mc0_rsp_valid to u_slice0/mc_rsp_valid; 2072 of 28724 endpoints miss
            fail hold/func/TT: -0.099293 ns, mc0_rsp_valid to u_slice0/mc_rsp_valid; 2072 of 28724 endpoints miss
            fail hold/func/FF: -0.085478 ns, mc0_rsp_valid to u_slice0/mc_rsp_valid; 2072 of 28724 endpoints miss
            fail hold/shift/WC: -0.030377 ns, mc0_rsp_valid to u_slice0/mc_rsp_valid; 12 of 39362 endpoints miss
            fail hold/shift/TC: -0.030463 ns, mc0_rsp_valid to u_slice0/mc_rsp_valid; 335 of 39362 endpoints miss
            fail hold/shift/BC: -0.033752 ns, mc0_rsp_valid to u_slice0/mc_rsp_valid; 2072 of 39362 endpoints miss
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed       (VDD 2.07%)
    PASS  mutants      2 of 2 items passed       (top 28 of 30, 18 of 20 of the control set)
    PASS  drc          3 of 3 items passed       (438 of the die's 2,187 windows)
    PASS  clocks       13 of 13 items passed
    OPEN  routing      4 of 5 items passed
            fail rules/Lef58EolKeepOut/M5: 32 in routing/violations.txt: inst:u_slice0 and net14719 at 77.184 261.426 um, ...
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF OPEN kva_top (not signed off): 26 passed; open: routing, slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup meets at every corner: +3.6 ps at SS (cxl_req0_data[107] into the
ingress FIFO), +160 and +248 ps at TT and FF. The first four slack items are
the channel ports' two 'tool:' rows, as on kva_top 38. The routing faults are
kva_top 38's 32, at the same places. The whole run wrote its figures to
``runs/signoff.csv``.

Shift-mode hold at the channel inputs is worse in the sign-off than on kva_top
38 (met at WC and TC, -11.3 ps at BC on 301 ends). Its budget counts from the
mean clk_scan arrival at the top's registers, and the mean of the local trees'
sinks on the tree stage's estimate at SS fell from 696 to 669 ps with columns 0
and 1 at their targets, while the slices' clk_mc flops, which capture these
inputs, kept their edge. Flat timing, which times the same ends through both
levels' trees, reads -26.1 and -33.4 ps at SS and FF against -25.1 and -33.3 ps
on kva_top 38: the miss itself hardly moved, and kva_top 38's better sign-off
figure rested on the late columns. The pending row gives the new figures.

make signoff's own checks (on the whole runs' netlists and extraction):

================================= ====================================================
Check                             Result
================================= ====================================================
Vt mix                            slice 4.7% SLVT, top 17.5% (limit 32%)
Channels                          11.964 um across, 11.880 um up (12 um)
Flat timing, func SS              clk_cxl setup +5.1 ps, clk_eng +8.4 ps, clk_mc +14.3
                                  ps, AXI4-Lite inputs +21.8 ps, outputs +251.9 ps
Flat timing, func FF              met: hold clk_eng +9.8 ps, clk_mc +14.2 ps, AXI4-Lite
                                  inputs +56.8 ps, outputs +118.9 ps
Flat timing, shift SS / FF        hold -26.1 / -33.4 ps on the channel inputs
Trunk report, SS                  slice flops 631.6 to 699.3 ps (650), top registers
                                  and macros 535.8 to 698.4 ps, skew in a slice 54.1
                                  to 56.4 ps, across the hierarchy 163.6 ps (120),
                                  clk_cfg 754.2 to 788.4 ps (770), clk_mc 181.8 to
                                  212.4 ps, skew 29.4 ps
Trunk report, FF                  met: every sink at 413.4 to 523.2 ps, across the
                                  hierarchy 109.8 ps
Gate enables, SS and FF           met, +181.0 ps or more
Idle power over full load         6.6% (10.197 of 153.909 mW, estimate)
Scan shift, slice / top           12 / 104 chains, no mismatch
Four-state runs                   20 of 20
Protocol models                   all checks passed
================================= ====================================================

Against the figures listed before (kva_top 35: slice flops 656 to 721 ps and
182.0 ps across the hierarchy at SS, 132.5 ps at FF), the latest clk_eng sink
is 22 ps earlier at SS, the skew across the hierarchy is 18 ps smaller at SS,
and FF now meets the 120 ps. At SS the insertion (699.3 ps against 650) and
the skew across the hierarchy (163.6 ps against 120) stay misses: the divider's
clock pin stands as late as clk_cfg's 770 ps lets it, and the slices' own
trees take about 240 ps from the pin. Both stand in signoff/pending
(``kva_top_trunk`` rows, which the sign-off does not judge) and in the
README's targets table, with clk_cfg's insertion.

Not run
-------

The landing run (.ci/run on a clean clone of 7c7c0cb with an empty HOME) passed
in 50 minutes and built both levels' final DEF byte for byte as the build that
the whole runs read. No other corner mix, placement or slice was tried with the
new tree stage, and kva_top 36's trials, which had moved the gates too, were on
another slice and are not comparable figure for figure.
