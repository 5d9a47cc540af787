kva_top 37: both levels laid out again for the FIFO write pointers and the AXI4-Lite budgets
============================================================================================

.. image:: kva_top-37.png

The FIFOs between clocks now clear their write pointers on their own clock
(98c16ea), so a reset's clear that reaches the storage address ahead of the
write enable can no longer rewrite a word the reader still takes (bench 09).
The change touches the slice (both line port FIFOs) and the top (the ingress
and egress FIFOs), so both levels were synthesized, placed and routed again
from the RTL with the flow of main, on four threads. The top's constraints now
count the AXI4-Lite budgets from clk_cfg_out, the forwarded clock the fabric
launches and captures on, instead of the register block's mean clk_cfg
arrival. This is kva_slice 13 at the slice and kva_top 37 at the top.

The slice came out as before: the landing run's sign-off slack check met every
item, and its whole run gives SIGNOFF PASS (below). Its only change outside the
layout is the crossing entry for the chain ends at scan_out. The chains are
stitched by location, and on this placement the clk_mc chains end only on fill
FIFO words, so the entry no longer names ``u_mc_side.next_data``, which the
crossings check failed as matching nothing.

The top's ECO stage
-------------------

The first build (the landing run on 41754ea, with main's ECO stage) missed
setup at SS by 101 ps, from ``axi_arvalid`` to ``u_axi_regs.read_word[5]``.
The ECO pads clk_cfg_out with six BUFx2 for its shift-mode hold, where the
divider drives the port as data against clk_scan, and the pads delay the
functional edge too, to 870 ps at SS against the register block's flops at
about 720 ps. The stages before the ECO had padded the AXI4-Lite inputs for
hold against the unpadded edge, which led the registers by up to 190 ps, so
the path carried 14 hold buffers. The ECO now puts in the port pads before its
repairs and takes out the hold buffers on the AXI4-Lite inputs' paths (528 of
them), and its hold repair puts back what the padded edge needs.

The new placement then left a few paths just short after the hold repair, each
run a different few. The ECO's own timing session reads these ends 10 to 35 ps
better than the sign-off's extraction, and its setup repair stops at the idle
monitors' delay registers (clk_cfg to clk_eng), which it reads 12.5 ps short and
the sign-off meets. After the hold repair the ECO now puts the flops of every
path it reads close to zero on the SLVT flop of the same footprint and repairs
hold again.

======================================= ======================== ============== ==========================================
ECO stage (commit)                      Change                   Setup at SS    Worst end (sign-off slack check)
======================================= ======================== ============== ==========================================
main's (41754ea, landing run)           --                       -101.2 ps, 70  axi_arvalid to u_axi_regs.read_word[5]
ad2c460                                 pads first, AXI holds    -6.6 ps, 16    g_column[2].u_stop.west_select[6] to
                                        out                                     g_column[1].u_stop.west_data[174]
ee98fbd                                 launch flops within      -5.0 ps, 17    the same
                                        5 ps to SLVT (5 flops)
3b31a0b                                 within 25 ps, LVT too    -6.0 ps, 16    u_hash0.out_request[138] to
                                        (13 flops)                              u_dispatch.copy_data[886]
26ab446                                 launch and capture       -2.8 ps, 7     cxl_rsp0_ready to
                                        within 40 ps, repair                    u_egress.g_lane[0].u_lane.rsp_data[36]
                                        aimed 35 ps past zero
                                        (267 flops)
======================================= ======================== ============== ==========================================

A sixth run let the setup repair close every end it could reach
(``set_opt_config -close_reachable 1``) and built the same layout, byte for
byte in the final DEF, because the ends the sign-off reads short are met in the
ECO's reading. It was taken back out (e1af056), which again built the same
layout. The 2.8 ps on seven ends stand in ``signoff/pending``. These five runs
are the attempts on it; a repair that reads the sign-off's extraction of the
final layout, rather than of the routed one, is what is left to try.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` was run step by step on one build (a
copy of the landing run's, with the ECO stage above), each whole run from a
clone that nothing changed while it ran: the slice's whole run on 3b31a0b, the
top's on 51d2ba2, and then make signoff's own checks. The slice gives SIGNOFF
PASS with 27 checks passed (lock, frozen, antenna, rebuilt, levels, faults and
record are not applicable)::

    SIGNOFF PASS kva_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top's whole run has lvs failed, slack and routing open on their pending
rows, and every other check that it reached passed::

    PASS  equiv        6 of 6 items passed
    PASS  crossings    12 of 12 items passed
    PASS  rtl          6 of 6 items passed
    FAIL  lvs          1 of 3 items passed
            fail gds/cells: 1 cells differ between the GDS and the database: kva_slice is not drawn as in its library
    OPEN  slack        42 of 48 items passed
            fail setup/func/SS: -0.00281 ns (at least 0), cxl_rsp0_ready to u_egress.g_lane[0].u_lane.rsp_data[36]$_DFFE_PN0P_/D; 7 of 28902 endpoints miss
            fail hold/shift/BC: -0.011269 ns (at least 0), mc4_rsp_valid to u_slice4/mc_rsp_valid; 301 of 39362 endpoints miss
    PASS  ir           2 of 2 items passed       (VDD 2.07%)
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       13 of 13 items passed
    OPEN  routing      4 of 5 items passed
            fail rules/Lef58EolKeepOut/M5: 32 in routing/violations.txt: inst:u_slice0 and net14719 at 77.184 261.426 um, ...
    PASS  mutants      2 of 2 items passed       (top 28 of 30, 18 of 20 of the control set)

The other slack items that fail are the channel ports' 'tool:' rows (output
setup -90.9 ps at SS, input hold -127.4 / -99.2 / -85.4 ps at SS / TT / FF).
The routing check finds 32 end-of-line faults on M5, four at each slice's outer
edge, each between the slice abstract and a top net, where the release layout
had 16 at one pin end of each slice. They have not been looked into.
The whole run's drc, on the GDS as first streamed, had checked about 300 of its
windows and not ended when this record was written, so the levels, goals,
faults and record checks that follow it had not run either.
The lock check is not applicable in a clone without the locked files beside
it; ``signoff lock`` in the working tree gives LOCK PASS.

The top's whole run read a GDS that the merge had drawn wrongly, and its lvs
check failed with ``kva_slice is not drawn as in its library``. The merge read
the slice's GDS into the same layout as the kit's cells and the top's vias, so
every kit cell that the slice uses was drawn twice, and the slice's vias took
the top's via cells of the same name, whose M6 edges lie 0.25 nm off (2 shapes
on layer 60 differed). The merge now copies a hardened block's GDS in whole
under new names for its inner cells (c132e59). On the GDS streamed again from
the same final database, ``signoff run --only lvs,drc`` passed lvs (7 of 7
items); its drc was stopped to leave memory to the landing run before it ended.
The slice's own GDS, streamed again with the new merge, has the same cells and
the same shapes on every layer as the one its whole run read.

make signoff's own checks (on the whole runs' netlists and extraction):

================================= ====================================================
Check                             Result
================================= ====================================================
Vt mix                            slice 4.7% SLVT, top 17.3% (limit 32%)
Channels                          11.964 um across, 11.880 um up (12 um)
Flat timing, func SS              clk_cxl setup -1.2 ps (the pending ends), clk_eng
                                  +2.2 ps, clk_mc +14.3 ps, AXI4-Lite inputs +13.1 ps,
                                  outputs +268.4 ps
Flat timing, func FF              met: hold clk_eng +9.7 ps, clk_mc +14.2 ps, AXI4-Lite
                                  inputs +85.2 ps, outputs +100.9 ps
Flat timing, shift SS / FF        hold -25.1 / -33.3 ps on the channel inputs
Trunk report, SS                  slice flops 634 to 706 ps (650), skew in a slice 54
                                  to 57 ps, across the hierarchy 235.5 ps (120), clk_cfg
                                  754 to 788 ps (770), clk_mc 182 to 212 ps, skew 29.4 ps
Trunk report, FF                  across the hierarchy 165 ps (120), the rest met
Idle power over full load         6.8% (10.477 of 155.185 mW, estimate)
Scan shift, slice / top           12 / 104 chains, no mismatch
Four-state runs                   20 of 20
Protocol models                   all checks passed
================================= ====================================================


Not run
-------

- ``make views`` was not run on this layout, so the hand-off views in
  runs/views-03.rst are those of the release layout.
- drc on the GDS streamed again after the merge fix was stopped to leave memory
  to the landing run before it ended; lvs passed on it.
- ``signoff run --release`` was not run, and runs/signoff.csv holds the
  slice's figures of this run but still the top's of the release run, since
  the top's whole run had not ended.
- The sixth ECO run's layout (``-close_reachable``) went through no sign-off
  check of its own, since its final DEF equals the fifth's byte for byte.
- The 32 routing faults and the mutants that survive (slice 18, 24, 91 and
  100, top 18, 23, 98 and 101) were not looked into on this run.
