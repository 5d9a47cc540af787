Scan 01: chains of both levels and their shift test
===================================================

We stitched the scan chains of both levels into the CI placements
(``make stitch-slice`` and ``make stitch-top`` with ``STITCH_SLICE_DB``,
``STITCH_TOP_DB`` and ``STITCH_SLICE_VIEWS`` pointing at them) and shifted
patterns through the stitched netlists (``make scan-slice`` and ``make
scan-top``). We then ran the place stage of each level at two threads, once as
it stands and once with the stitch sourced after global placement, to see what
the chains cost the functional timing.

Chains
------

Each clock gets its own chains, so no chain needs a lockup latch. The spare
chains go to the clock whose chains are longest, which gives the slice three
clk_mc chains and the top one chain each for clk_cxl and clk_cfg.

========= ======= ========== ====================== ================================
Level     Clock   Scan flops Chains                 Left out (asynchronous reset)
========= ======= ========== ====================== ================================
kva_slice clk_eng 12,000     9 of 1,333 or 1,334    896
kva_slice clk_mc  2,885      3 of 961 or 962
kva_top   clk_eng 8,180      6 of 1,363 or 1,364    1,498
kva_top   clk_cxl 176        1 of 176
kva_top   clk_cfg 52         1 of 52
========= ======= ========== ====================== ================================

Every synchronizer stage has an asynchronous reset, so none is a scan flop,
and no chain can end on a first stage. The top's bits 0 to 95 run through the
slices' chains, bit 12s+i through chain i of ``u_slice<s>``, as the RTL
connects them.

Scan wire is the Manhattan length from port to flop to flop to port, between
cell and pin centres, on the CI placements.

================================================ ============= ============
Order                                            Slice (um)    Top (um)
================================================ ============= ============
flops by name, as a reference                    191,303       343,453
curve order cut into chains                      24,947        24,310
with crossings removed in a window of 300 links  21,063        18,824
with each chain opened nearest its ports         20,786        19,010
================================================ ============= ============

The last step shortened the port wires from 3,090 to 2,517 um at the slice
and from 5,320 to 4,352 um at the top, where the longest fell from 851 to
551 um. The top's scan ports sit at the southwest corner, so the chains
through the far stops still need wires of about 500 um each way.

Shift test
----------

Thirteen patterns are loaded back to back and the last is unloaded. The
harness compares each scan output in every cycle and every probed flop after
each load.

========= ====== ======= ============= ========== ======
Level     Chains Cycles  Flops probed  Simulation Result
========= ====== ======= ============= ========== ======
kva_slice 12     18,676  14,885        6 to 11 s  pass
kva_top   104    19,096  127,488       25 to 29 s pass
========= ====== ======= ============= ========== ======

The netlists of both place stages with the stitch inside (after repair and
legalisation) pass as well. To see the test fail we gave it these inputs:

============================================================ ==========================================
Bad input                                                    Result
============================================================ ==========================================
slice chain list, places 501 and 503 of chain 0 swapped      2 probe mismatches, both flops named
slice netlist copy, SI at place 700 of chain 10 tied low     11,466 stream and 1,709 probe mismatches
top chain list, slice 0's chains 0 and 1 on swapped ports    2,666 probe mismatches
missing chain list, missing netlist, an extra unparsed line  stopped before simulation, exit 1
============================================================ ==========================================

The stitch itself stopped with its error when we set the chain limit to 1,000
flops, and when the first-stage pattern matched every flop.

Cost in the place stage
-----------------------

==================================== ========== ========== =================
Run (two threads)                    Cells      clk_eng    Other clocks
                                                WNS (ps)   WNS (ps)
==================================== ========== ========== =================
slice, no chains                     65,637     -32.0      clk_mc 2.0
slice, chains                        65,670     -36.3      clk_mc 0.2
top, no chains                       71,443     -318.7     clk_cxl 299.9
top, chains                          71,660     -592.0     clk_cxl -441.8
top, chains, scan paths false        71,699     -372.8     clk_cxl 298.5
==================================== ========== ========== =================

The runs without chains equal the CI placements. At the slice the scan inputs
add a load to every flop output, which costs about 4 ps. At the top the
functional constraints time the scan ports against clk_eng, as the slice's
do, and the clk_cxl chain's ends become paths between unrelated clocks::

    scan_out[97] (output)                413643.00 414235.00 -592.00 (VIOLATED)
    u_egress.g_lane[1].u_lane.skid_data[64]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 4934.98 5376.83 -441.85 (VIOLATED)

Neither path does anything in functional mode. The last row is a trial with
``set_false_path`` to every SI pin and to ``scan_out*`` added to a copy of the
top's functional constraints. clk_cxl and clk_cfg then come back. The worst
clk_eng path in both runs with chains is a stop-queue path that is no part of
any chain (-369 and -373 ps, against -226 ps without chains), so repair took
another course there once the netlist had changed.

Open
----

* The functional constraints of both levels need a written false path for the
  scan paths, which only shift mode uses. We did not change them.
* The equivalence check ties the SI pins low and expects ``scan_out`` low. On
  a stitched netlist it has to take the scan outputs off both sides instead.
* Hold on the chain links is unchecked until the clock tree is built. Before
  it, the worst shift-mode hold of the stitched slice is 0.96 ps, on a
  functional path.
* The floorplan check counts open scan inputs but not chain lengths.
* At two lanes the first synthesis counted 18,281 flops to become scan flops.
  With about 2,900 of them on clk_mc the stitch would give ten clk_eng chains
  of about 1,540 and two clk_mc chains of about 1,440.
* The top's chains stay unequal (52, 176 and 1,364 flops), since each clock
  takes at least one of its eight chains. Shift time follows the longest.
