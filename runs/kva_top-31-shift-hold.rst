kva_top 31: shift-mode hold at the channel pins and on clk_cfg_out
===================================================================

.. image:: kva_top-31.png

This run takes the routed top of kva_top 24 (run D) through a new ECO stage
and signs off its slack in both modes. Routing and everything before it are
unchanged. The ECO stage now has two sessions. The first pads clk_cfg_out
against the registers' mean clk_scan arrival. The second times the slices'
shift views alone and repairs shift-mode hold at the slice pins.

The check at the channel pins
-----------------------------

The 2,078 misses at BC were the channel inputs into the slices' shift views.
The worst is ``u_slice0/mc_rsp_data[191]``. In ``kva_slice_shift_FF.lib`` that
pin has a ``hold_rising`` arc against ``clk_eng`` of 91 to 150 ps, where the
functional view relates it to ``clk_mc``. Timing the routed slice alone with its
shift constraints at FF shows where the arc comes from:

=============================== =================================== ===========
Slice pin                       Register in the slice               Pin to flop
=============================== =================================== ===========
``mc_rsp_data[*]``              ``u_mc_side.fill_data[*]``          -146 ps
                                (SDFHx1, scan flop, fill beat)
``mc_rsp_valid``                ``u_mc_side.in_valid`` (plain flop  -141 ps
                                with asynchronous reset)
``mc_rsp_last``                 ``u_mc_side.in_last`` (same)        -138 ps
=============================== =================================== ===========

These are clk_mc registers. In shift mode the slice's clock mux
``u_mc_clock_mux`` puts the clk_mc tree on the ``clk_eng`` pin, so they take
clk_scan through the mux, the clk_mc tree and the clock gate of
``u_mc_side``, 187 ps after the pin at FF, while the data reaches them 57 ps
after it. The top's shift constraints give every port clk_scan with 0 to
4,000 ps of input delay from the registers' mean arrival. At BC the reference
register (``g_column[1].u_stop.u_queue.entry[400]``) sees the edge at 490 ps,
the slice's ``clk_eng`` pin at 395 ps, and the data reaches the pin at 503 ps
against 395 + 8 + 131 ps required.

The check describes what the design does. The shift constraints hold
``scan_mode`` at 1 and leave ``scan_en`` free, so they cover the shift cycles
and the capture cycle, both on clk_scan. In a capture cycle ``fill_data`` loads
``mc_rsp_data``, and ``in_valid`` and ``in_last``, which are in no chain, load
the channel inputs on every clk_scan edge. A channel input that changes right
at the reference edge would be taken in the same cycle. The fix therefore
belongs in the ECO stage.

The ECO stage had not padded these pins at all. The pending row said that the
pads stopped at functional setup, but functional setup at SS on these pins had
248 ps to spare. The ECO session reads the slice's functional view first, and
the timer keeps the arcs of the first view that it reads. In the shift scenes
the channel pins then had only clk_mc arcs, and clk_mc is held at 0 there::

    report_checks -through u_slice0/mc_rsp_data[191] -path_delay min -scenes shift_fast
    No paths found.

A session that reads only the shift view at FF reads the same path at
-30.95 ps, where the sign-off reads -31.06 ps.

A second ECO session, ``eco_shift.tcl``, now reads the shift views alone and
repairs hold only at the slice pins, with a margin of 15 ps. Every other end
stays with the first session, where the functional modes are timed beside the
shift modes. It found 2,077 ends at FF (worst -28.8 ps) and 73 at TT (-10.7 ps)
and put in 8,232 hold buffers::

    shift_fast    min worst -28.78305 ps, 2077 endpoints, first u_slice0/mc_rsp_data[191]
    final |    1922 |    8232 |            0 |    +0.4% |  31.784 |   0.000 | u_slice6/mc_rsp_data[37]

clk_cfg_out
-----------

In shift mode the divider drives ``clk_cfg_out`` as data. Its hold budget
counts from the registers' mean clk_scan arrival (0 ps of output delay). Five
readings of the port on the layout of kva_top 24, with its one ECO buffer, in
ps:

================================================ ======== ======== ========
Reading                                          SS (WC)  TT (TC)  FF (BC)
================================================ ======== ======== ========
Sign-off                                         +2.2     -4.7     +1.9
Against the mean arrival itself                  -50.5    -40.8    -36.4
The layout tool, one corner, top registers       -63.0    -71.7    -37.2
The ECO session, three scenes                    -63.0    -53.1    -48.7
Flat timing (kva_top 24 record)                  -50.4    --       -40.6
================================================ ======== ======== ========

The means are 743.9, 603.4 and 528.8 ps. All five readings take the same data
arrival (701.3, 570.6 and 500.4 ps), so they differ only in the clock edge
that the port is held against. The sign-off's timer holds an output against
the early arrival of the register that ``at_mean_arrival`` picks near the mean, which
lies 53, 36 and 38 ps ahead of it (690.6 ps at
``g_column[2].u_stop.u_queue.entry[44]``, 567.1 ps at
``u_axi_regs.host_base[176]`` and 490.3 ps at
``g_column[1].u_stop.u_queue.entry[400]``). The layout tool, which also runs
flat timing, takes the late arrival of its register less the common path. Flat
timing also counts the slices' flops into the mean, so its reference register
lies inside a slice (``u_slice5/u_request_fifo.storage[6][61]``, 797 ps late at
SS). At FF that moves its figure by only 3 ps from the top-only reading.

The gap between flat timing and the sign-off is thus mainly the edge that each
timer takes at the reference register, and only a little the register set. As
to which is right, the budget is defined from the mean, and the tester's edge
sees no on-chip variation, so the port should be held against the mean itself.
The sign-off's figure is 36 to 53 ps optimistic, and flat timing's lands near
the right one only because its two offsets partly cancel. For the register
set, the sign-off's is the right one for the top's ports. On inputs both
timers launch at the early arrival, which errs on the safe side for hold.

The first ECO session now puts RVT buffers ahead of the port until its
earliest edge follows the mean by the 8 ps hold uncertainty and 5 ps more at
every shift corner. On the routed layout it took five::

    clk_cfg_out after 0 pads, earliest edge against mean, uncertainty and margin (ps): -87.0 -65.7 -55.3
    clk_cfg_out after 5 pads, earliest edge against mean, uncertainty and margin (ps): 30.9 13.3 2.0

In the functional mode the same five buffers delay the forwarded clock by
about 117 ps at SS and 57 ps at FF over the unpadded port, where kva_top 24
had one buffer (about 32 and 14 ps). The pin therefore leads the register
block's flops by less than integration notes give for kva_top 17. No
functional path is timed against ``clk_cfg_out``, and its new lead was not
measured.

Results
-------

The sign-off's slack check (``--only slack``, both modes, 698 s) on the final
database::

    fail setup/func/SS: -0.1319 ns (at least 0), u_dispatch.req_data0[1]$_DFFE_PP_/QN to u_slice3/req_data0[1]; 798 of 27309 endpoints miss
    fail hold/func/SS: -0.029337 ns (at least 0), mc6_req_ready to u_slice6/mc_req_ready; 35 of 27131 endpoints miss
    fail hold/func/FF: -0.0544 ns (at least 0), mc3_rsp_data[2] to u_slice3/mc_rsp_data[2]; 2072 of 27131 endpoints miss
    fail pending/hold/shift/*: nothing fails under the pending row kva_top:slack:hold/shift/*: remove the row
    fail pending/output_hold/shift/*: nothing fails under the pending row kva_top:slack:output_hold/shift/*: remove the row

=========================================== ================== ==================
Figure (sign-off unless named)              kva_top 24 (run D) kva_top 31
=========================================== ================== ==================
Shift hold at the channel pins, WC          +2.8 ps            +115.9 ps
Shift hold at the channel pins, TC          -5.2 ps (20)       +66.4 ps
Shift hold at the channel pins, BC          -31.1 ps (2,078)   +29.7 ps
Shift hold, every end, WC / TC / BC         +2.8 / -5.2 /      +8.7 / +25.4 /
                                            -31.1 ps           +1.6 ps
clk_cfg_out shift hold, WC / TC / BC        +2.2 / -4.7 /      +89.5 / +60.9 /
                                            +1.9 ps            +45.2 ps
clk_cfg_out against the mean and the 8 ps  -50.5 / -40.8 /    +35.9 / +18.3 /
uncertainty, SS / TT / FF (ECO's reading)   -36.4 ps           +7.0 ps
Functional setup at SS at the channel pins  +247.8 ps          +64.2 ps
Functional hold at the channel pins,        -139.9 / -115.0 /  -29.3 / -40.4 /
SS / TT / FF (pending 'tool' row)           -110.7 ps          -54.4 ps
Functional setup at SS, every end           -131.9 ps (799)    -131.9 ps (798)
Hold buffers (first / second session)       5,478 / --         5,478 / 8,232
Cells and area without fillers              86,902, 11,083 um2 95,138, 11,833 um2
Router violations, final                    736                593
=========================================== ================== ==================

The worst shift-mode ends are now scan inputs into top registers (``scan_in[98]``
to ``u_ingress.pair_data1[148]/SI``, +1.6 ps at BC), which the first session
repairs as before. The pads on the channel inputs also take the functional
hold misses there from 2,072 ends at SS to 35. The second route left 593
violations, 143 fewer than run D. They are the same kinds (shorts, end-of-line
keep-outs, cut spacing), mostly on M6 over the slices.

Not run
-------

The ECO with its two sessions took 6 minutes, the final stage one more. The
second session overshoots its margin (+31.8 ps at FF where 15 ps was asked),
since it pads each pin with about four buffers of 11 to 15 ps at FF. The
electrical, routing and drc checks, flat timing, the trunk report and the scan
shift test were not run on this layout. The forwarded clock's lead over the
register block was not measured.
