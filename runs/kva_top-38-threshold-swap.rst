kva_top 38: a threshold swap on the sign-off's extraction after the ECO
=======================================================================

.. image:: kva_top-37.png

kva_top 37 missed setup at SS by 2.8 ps on seven ends after five ECO runs,
because the ECO times its repairs on the sign-off's extraction of the routed
layout before them and only estimates the wires it adds, and so read those ends
10 to 35 ps better than the sign-off did. The top's flow now has two more
stages after the ECO (``make swap-top``): the sign-off's extraction of the ECO's
layout (``signoff run --only parasitics -D layout=eco``, about 9 minutes), and
a threshold swap (``flow/kva_top/swap.tcl``) that reads that extraction in all
six scenes of both modes. It takes every functional end within 5 ps of zero at
SS, and moves the cells of its worst path, longest stage first and hold buffers
last, to the SLVT cell of the same footprint, one at a time, until the end is
5 ps past zero. A swap stays only where hold through the cell, at every corner
of both modes, stays 5 ps past zero or gets no worse. A swap between flavours
keeps every pin and wire, so nothing is placed or routed again and the layout's
geometry is that of kva_top 37 (the picture above); only the GDS is streamed
again. The 5 ps cover the 1.6 ps by which the sign-off's port budgets come out
tighter than the layout tool's on the CXL inputs (the same end reads -1.2 ps
in the layout tool and -2.8 ps in the sign-off on the same extraction).

kva_top 38 is kva_top 37's database with this stage, built on four threads on a
copy of kva_top 37's build, with the slice (kva_slice 13) unchanged.

=============================== =============== ============================================
Swap stage on kva_top 37        Swaps           Setup at SS in the stage's own reading
=============================== =============== ============================================
Before                          --              -1.2 ps on cxl_rsp0_ready to
                                                u_egress.g_lane[0].u_lane.rsp_data[36],
                                                59 ends within 5 ps
First build (6bcf3d2)           53 to SLVT      +11.5 ps (worst of the first path group)
Slack queries sorted (42e5ca5)  53 to SLVT      +5.1 ps, no end within 5 ps; no swap
                                                refused for hold
=============================== =============== ============================================

The first build's ``signoff run --only slack`` passed every setup item at
every corner and failed only the pending row of the setup miss, which had
nothing left under it, and the channel ports' rows. The first build's slack
queries had read the first path group's path rather than the worst one, so its
hold test through a swapped cell could miss the worst hold path; sorted, the
stage made the same 53 swaps. The pending row of the setup miss is taken off.

Run B: the slice abstract's wire ends
-------------------------------------

.. image:: kva_top-38b.png

The routing check's 32 faults on kva_top 37 lie at the inner ends of
mc_req_data[105] and mc_req_data[88] of every slice, two markers a pin. The
slice's wire from each of these pins runs 0.023 um past the opened pin into a
via, and the merged abstract joins the via's M5 cover, and 0.072 um of merge
fill beside it where nothing is drawn, into one obstruction that ends on the
pin (``kva_slice_shapes.lef`` against ``kva_slice_merged.lef``). The check
reads the two as different nets. A change to ``open_slice_pins.py`` (00b989f)
joins the drawn piece from the window to the wire's end to its pin wherever
the merge has joined it to metal beside it, and cuts the obstruction back from
it as from a window; it gave 34 pins a piece, up to 1.9 um long.

With that abstract the top was synthesized, placed and routed again (run B,
four threads). Synthesis gave the same netlist, but the 34 pins' new extents
moved 40,850 of the 43,396 placed cells, so run B is a new layout. Its router
left no violation, the ECO and the swap (33 cells) ran as above, and the
sign-off's checks of it, each in a run of its own, gave:

- routing: 5 of 6 items passed in 578 s, with no fault at all; only the
  pending row of the 32 faults, which had nothing under it, failed.
- slack: setup met at every corner; the channel ports' 'tool:' rows as on
  kva_top 37; shift-mode hold at the channel inputs missed by 12.7 ps at WC on
  4 ends, 9.6 ps at TC on 5 and 20.8 ps at BC on 951 (mc4_rsp_valid to
  u_slice4/mc_rsp_valid), against 11.3 ps at BC alone on 301 ends on kva_top
  37's placement.

A hold miss in shift mode at the fast corner would corrupt the data shifted
through the chains, while the routing faults lie in the abstract alone (the
slice's drawn metal there has no other net within 0.072 um), so run B is not
used and the abstract change is taken back (4a6a917). The routing row in ``signoff/pending`` now gives the
cause, and the change stands at 00b989f for a layout that also closes the
shift-mode hold.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` was run step by step on one build (a
copy of kva_top 37's, with the GDS of both levels streamed again by the mended
merge and the swap stage added), each whole run from a clone that nothing
changed while it ran: the slice's on 9d37677 (5,814 s on four jobs), the top's
on 6c91c6c (6,099 s on six jobs), and then make signoff's own checks on the
whole runs' netlists and extraction. The slice's GDS streamed again has
another checksum than the one kva_slice 13's earlier whole run read, so the
slice was signed off again on it::

    SIGNOFF PASS kva_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top's whole run passes every check but slack and routing, which are open
on their pending rows::

    PASS  lvs          7 of 7 items passed
    OPEN  slack        43 of 48 items passed
            fail output_setup/func/SS: -0.090895 ns, u_slice4/mc_rsp_ready to mc4_rsp_ready; 32 of 2572 endpoints miss
            fail hold/func/SS: -0.12735 ns, mc6_rsp_valid to u_slice6/mc_rsp_valid; 2072 of 28724 endpoints miss
            fail hold/func/TT: -0.099221 ns, mc6_rsp_valid to u_slice6/mc_rsp_valid; 2072 of 28724 endpoints miss
            fail hold/func/FF: -0.085441 ns, mc6_rsp_valid to u_slice6/mc_rsp_valid; 2072 of 28724 endpoints miss
            fail hold/shift/BC: -0.011269 ns, mc4_rsp_valid to u_slice4/mc_rsp_valid; 301 of 39362 endpoints miss
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed       (VDD 2.07%)
    PASS  mutants      2 of 2 items passed       (top 28 of 30, 18 of 20 of the control set)
    PASS  drc          3 of 3 items passed       (438 of the die's 2,187 windows)
    OPEN  routing      4 of 5 items passed
            fail rules/Lef58EolKeepOut/M5: 32 in routing/violations.txt: inst:u_slice0 and net14719 at 77.184 261.426 um, ...
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF OPEN kva_top (not signed off): 26 passed; open: routing, slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

The first four slack items are the channel ports' two 'tool:' rows, and the
fifth the shift-mode hold row; setup meets at every corner: +3.6 ps at SS
(cxl_req1_data[125] into the ingress FIFO), +50 and +127 ps at TT and FF. Shift
hold meets at WC (+1.7 ps) and TC (+0.9 ps). The routing faults are the 32 of
kva_top 37, whose cause is given above. The whole run wrote its figures to
``runs/signoff.csv``; the record check has nothing to compare while they are
being written. The lock check is not applicable in a clone without the locked
files beside it; ``signoff lock`` in the working tree gives LOCK PASS.

The landing run (.ci/run on a clean clone of 6c91c6c with an empty HOME, 78
minutes beside the top's whole run) built both levels' final DEF byte for byte
as this build had, and its sign-off slack check of the routed top was open on
the same rows. The landing run on 33803f4, alone on the machine, passed in 60
minutes with the same final DEF.

make signoff's own checks (on the whole runs' netlists and extraction):

================================= ====================================================
Check                             Result
================================= ====================================================
Vt mix                            slice 4.7% SLVT, top 17.3% (limit 32%)
Channels                          11.964 um across, 11.880 um up (12 um)
Flat timing, func SS              clk_cxl setup +5.1 ps, clk_eng +8.5 ps, clk_mc +14.3
                                  ps, AXI4-Lite inputs +13.1 ps, outputs +268.4 ps
Flat timing, func FF              met: hold clk_eng +9.7 ps, clk_mc +14.2 ps, AXI4-Lite
                                  inputs +85.2 ps, outputs +100.9 ps
Flat timing, shift SS / FF        hold -25.1 / -33.3 ps on the channel inputs
Trunk report, SS                  slice flops 634 to 706 ps (650), skew in a slice 54
                                  to 57 ps, across the hierarchy 235.5 ps (120), clk_cfg
                                  754 to 788 ps (770), clk_mc 182 to 212 ps, skew 29.4 ps
Trunk report, FF                  across the hierarchy 165 ps (120), the rest met
Idle power over full load         6.8% (10.478 of 155.187 mW, estimate)
Scan shift, slice / top           12 / 104 chains, no mismatch
Four-state runs                   20 of 20
Protocol models                   all checks passed
================================= ====================================================

The trunk report, channel, scan and idle figures are those of kva_top 37: the
swap moved no clock cell and no wire.

``make views`` on this build passed 15 views a level (runs/views-04.rst).

Not run
-------

- Run B's whole sign-off: only its slack and routing checks were run, each in
  a run of its own, and make signoff's own checks were not run on it.
- No test was added for the surviving mutants, which are those of kva_top 37.
