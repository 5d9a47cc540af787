kva_top 29: the top's clock gates without the reset change on the 3 to 1 outline
================================================================================

.. image:: kva_top-29-gates.png

.. image:: kva_top-29-region.png

The clock gates of kva_top 20 went back onto main's RTL without the engine
reset's release stages (kva_top 19). Their change leaned on the reset change
only for its context in ``rtl/kva_top.sv``, so it applied as it stood: the
three stops, the west region and the ingress pair data each take ``scan_mode``
for their gates' test enable, and nothing else in the RTL moved. The flow is
that of run D of kva_top 24, with the same slice, floorplan, trunk and ECO
stage, so at first only the RTL differs.

The pictures show the overflowing gcells after the repair at global route, run
E above and run F below, drawn by ``flow/common/congestion_map.py`` from each
run's ``congestion_repaired.rpt``.

Global route
------------

Overflow is counted as in kva_top 24, by the router's last pass before and
after the repair, WNS is clk_eng setup at SS on global routes after the repair.

========================================= ========= ========= ========= ======== ======
Run                                       Overflow  Overflow  At x 560  WNS (ps) Cells
                                          before    after     to 580
========================================= ========= ========= ========= ======== ======
D: no RTL change (kva_top 24)             19        50        21        -333.1   81,411
C: reset stages alone (kva_top 24)        470       609       510       -486.3   85,757
E: clock gates alone                      457       572       488       -247.8   86,007
F: clock gates, column 2's new region     101       128       0         -269.8   81,249
========================================= ========= ========= ========= ======== ======

Run E brought column 2's hot spot back, in the same place as runs B and C: 488
of its 567 reported tracks lie between x = 563 and 576 um in the spine and over
the slices' inner edges, which is where the response pins of slices 2 and 6
end. Most of it is on M2 (334 tracks) and M6 (177)::

    [INFO GRT-9011] Tightest area (570.0, 122.0) (572.3, 124.3) um: 139% of what detailed routing can fill; 4.6% of the die is above 100%.

We traced every net of the overflowing gcells at x = 566 to 576 um back
through its buffers to a register or pin and forward to its loads. Four groups
fill that cut, in runs C and E alike:

* the request buses to slices 3 and 7, from ``u_dispatch.req_data0`` and
  ``req_data1``, which pass column 2 on their way east;
* stop 2's west data, from its fill and east-data multiplexers near the pins
  to ``west_data``, whose flops stand 90 um further west at the region's west
  end;
* the responses of slices 2 and 6 into stop 2's response registers, which the
  placer drew east of the pins toward the queue in channel 2;
* the slices' scan outputs and the queue's read pointers.

Run D has the same wiring and the same tightest spot (x = 573 um, 135%), so the
stretch is full in every run and only tips over when the placement moves a
little. The cause lies in the stops' regions for global placement. Columns 2
and 3 shared channel 2, one side each, so column 2's region had 2,294 um2
against 3,488 for columns 0 and 1 (55% filled against 36%), and its stop put
about 100 more flops into the spine at its own pins: 537 in the spine west of
the pins and 386 at them in run D, against about 330 and 300 for columns 0 and 1.
Column 3's stretch carries no through wires, so column 3 can take the denser
share.

The repair adds to it. In runs C and E its buffering pass was kept (4,149 and
5,056 buffers), and the request buses then carried 356 buffers in the hot
stretch against 77 in run D, whose pass was taken back, as was run F's (38 and
60 buffers)::

    run E:  4b | 1010 | 22476 | 5030 | 0 | 54 | +0.3% | -399.476 | -386261.5 | 4024 | u_slice3/req_data0[31]
    run F: 2bx |    0 | 12210 |    0 | 0 | 49 | +0.4% | -397.240 | -334999.2 | 3970 | u_dispatch.req_data0\[150\]$_DFFE_PP_/D

Fix
---

The placement stage now gives column 2 the whole north side of channel 2 and
the first 50 um of its south side, and column 3 the rest of the south side
(3,195 um2 at 40% and 2,350 um2 at 55%). Run F is run E with that change alone.
Column 2's hot spot is gone, and what is left sits at the pins of columns 0 and
1 (90 and 34 tracks), as in run D but larger. Detailed routing converged to no
violation (96,430, 20,485, 7,530, 4,289, 2,673, 1,065 and then 92, 47, 24 and
0), where run D's route stage had ended at 852.

Final database
--------------

.. image:: kva_top-29.png

The picture is run F's final layout (``make picture-final-top``), with column
2's stop in both halves of channel 2. Run F went on through the rest of the
flow (``make final-top``, placement
to final database in about 40 minutes on four threads, with the sign-off's
extraction for the ECO stage). Its router left one violation, a rectangle on
M6, where run D left 736. Both are taken against the sign-off's check
(``--only macros,grid,slack,electrical``, 12 minutes) and idle power on the
final databases of both levels (``make power-dump``, then ``make idle-power
CHECK_TOP_DB=build/kva_top/final.odb CHECK_SLICE_DB=build/kva_slice/final.odb``,
TT, the SRAMs' typical models, so the power figures are estimates).

=================================== ======================== ========================
Figure                              kva_top 24 (run D)       kva_top 29 (run F)
=================================== ======================== ========================
Cells after route                   81,417                   81,255
Hold buffers from the ECO stage     5,478                    4,938
Router violations, final            736                      1
Setup at SS, sign-off (ns)          -0.132 (799)             -0.138 (680)
Setup at TT, sign-off               met                      met (+0.060 ns)
Recovery at SS, sign-off            met                      met (+0.049 ns)
Slew, sign-off                      met                      1 pin over (0.383 ns)
Port buffers                        met                      rst_eng_n unbuffered
Shift hold WC / TC / BC (ns)        met / -0.005 / -0.031    -0.012 / -0.028 / -0.044
clk_cfg_out shift hold (ns)         -0.005 TC                met (+0.011 BC)
Top cells, full load / idle (mW)    46.074 / 28.199          39.582 / 9.007
Both levels, full load / idle (mW)  160.169 / 30.203         153.677 / 11.011
Idle over full load (15%)           18.9% (FAIL)             7.2% (PASS)
=================================== ======================== ========================

::

    PASS  grid         7 of 7 items passed, 142 s
    PASS  macros       11 of 11 items passed, 714 s
    FAIL  electrical   10 of 13 items passed, 742 s
    FAIL  slack        40 of 49 items passed, 743 s
    fail setup/func/SS: -0.13816 ns, u_dispatch.req_data0[101]$_DFFE_PP_/QN to u_slice7/req_data0[101]; 680 of 27328 endpoints miss
    fail hold/shift/BC: -0.044454 ns, mc4_rsp_data[191] to u_slice4/mc_rsp_data[191]; 2079 of 36976 endpoints miss
    fail pending/output_hold/shift/*: nothing fails under the pending row kva_top:slack:output_hold/shift/*: remove the row

    PASS idle_power: idle 11.011 mW over full load 153.677 mW is 7.2% (limit 15%)
    NOTE leakage: 1.014 mW of the 11.011 mW idle figure (9%)

The gates take idle power from 18.9% to 7.2%, close to the 6.6% of kva_top 20
on the old outline with the reset change beside it. The worst setup path is
still the request bus, into slice 7 now, 6 ps worse than run D's on 119 fewer
endpoints, and the flow's own timing at global route was 63 ps better. The
trees behind the gates are built first, as the tree stage has done since
kva_top 20, and recovery from rst_eng_n is met at every corner.

Two electrical items fail that run D met. The tree stage's repair removed the
port buffer that placement had put on rst_eng_n (``rebuffer9565`` in
``placed.def``), so the port drives the clock root's synchronizer, its bypass
multiplexer, an AND gate and an inverter directly. Run D lost its port buffer
at the same stage, but its hold repair put ``hold10298`` back in that place. The slew miss is at the input of
``rebuffer20988``, behind ``load_slew20836``, a BUFx2 that the ECO stage added,
on the sign-off's SS extraction. Shift-mode hold on the channel inputs is
worse at every corner, which is the pending row's cause (the ECO stage pads
them only as far as their functional setup allows). clk_cfg_out's shift hold,
which run D missed by 5 ps at TC, is met, so its pending row can go.

The other own checks on the final database give what they gave on run D: Vt
mix 16.1% SLVT (PASS), the scan shift test through all 104 chains with 128,720
flops probed (PASS), and the channels at 12.012 um across (FAIL, the import
step's move onto the tracks).

Function and equivalence
------------------------

On the gated RTL the sign-off's ``--only lock,design,bench`` passed (24 of 24
runs), ``--only mutants`` caught 26 of 30 (all) and 16 of 20 (control), as
before, and ``make bench-probes`` passed 11 of 11. One survivor is a stop's
response gate with its test enable stuck at 0, which no run of the bench reaches
with scan_mode set. The equivalence checker proved the final netlist equal to
the RTL (``tools/equiv.sh`` with the arguments of ``make equiv-routed-top``)::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

Coverage on the gated RTL is 99.9% of lines and 99.8% of branches (1,344 of
1,345 and 614 of 615, ``--only coverage``), as on main. The sign-off's
gate-level runs passed on the synthesized and the final netlist,
each from three random starts and from all ones::

    PASS  gatesim      22 of 22 items passed, 1111 s

What failed or was not checked
------------------------------

Run F still overflows at global route by 128 tracks against run D's 50, at the
pins of columns 0 and 1, though its detailed route closed. Setup at SS misses
by 138 ps on the request buses, shift-mode hold on the channel inputs misses at
every corner, and the slew and port-buffer items above fail. The sign-off's
routing, drc, lvs and ir checks, flat timing and the trunk report were not run
on this layout. Run E was stopped in its first pass of detailed
routing. The figures of run D's global route come from its
build's ``route.log`` and reports, which give 38 tracks by the router's final
count where kva_top 24 quotes 50 from its last pass, as this record does.
