kva_top 17: the integrated top and its whole sign-off
=====================================================

.. image:: kva_top-17.png

This is the top as main builds it once the trunk branch of run 13, the router
fixes of run 14 and the shift-mode clock chains of run 15 stand together, with
two changes of its own. The channel ports keep their port buffers, which the
sign-off's electrical check asks for at every port that switches (run 12 had
taken them out, so 4,424 ports failed that item). The scan inputs' paths in
functional mode are bounded to two clk_eng periods instead of one: their input
delay counts from the registers' mean clk_eng arrival, about 720 ps at SS,
which the bound keeps, so one period left the wire nothing. Those paths carry
nothing while scan_en is 0, and shift mode times them against clk_scan.

The layout was built by ``make routed-top`` in main's build with four threads
(synthesis through the final stage, 22.7 minutes), from the flow files of
commit 5579c7f, which are unchanged through 9fc150c.

Layout
------

================================================ ============== ==============
Figure                                           kva_top 12     kva_top 17
================================================ ============== ==============
cells, routed, without fill and taps             81,089         70,103
hold buffers                                     about 12,000   9,209
router violations after the route stage          12,707         820
router violations after the final stage          9,449          1
SLVT share (limit 32%)                           11.2%          17.6%
widest channel, across / up (limit 12 um)        --             12.000 / 11.880 um
scan shift test of the routed netlist            --             PASS, 104 chains
================================================ ============== ==============

The one router violation left is a non-rectangular shape on M7 of the clk_eng
trunk's west branch (``clk_trunk_west_net`` at 240.0, 121.2 um), where the
router narrows the trunk's 0.16 um rule in the crowded spine.

Quick sign-off
--------------

``signoff run signoff/kva_top.toml --only slack,electrical,clocks --out
build/so-integ -j 4`` on the routed top:

=============================== ============================ ============================
Item                            kva_top 12                   kva_top 17
=============================== ============================ ============================
setup, func, SS                 -1.769 ns, 967 endpoints     -0.233 ns, 1,297
setup, func, TT / FF            -1.104 / -0.736 ns           -0.006 ns (9) / met
hold, func, SS / FF             -0.176 / -0.116 ns           -0.152 / -0.105 ns (channel inputs only)
output setup, func, SS          -0.143 ns, 243               -0.150 ns, 2,352
recovery, func, SS              -0.005 ns, 1                 -0.102 ns, 2
removal, shift, WC              -0.028 ns, 2                 met
hold, shift, WC / TC / BC       -0.393 / -0.354 / -0.340 ns  -0.068 / -0.050 / -0.108 ns
output hold, shift, WC          -0.253 ns, 179               -0.006 ns, clk_cfg_out only
electrical                      4,424 ports without buffer   3 pins over the slew limit
=============================== ============================ ============================

The setup misses at SS are the request buses from dispatch into slices 3 and
7 (``u_dispatch.req_data0[154]`` to ``u_slice7/req_data0[154]``), whose repeated
wires across the spine take 620 to 720 ps. The recovery miss runs from the
``rst_eng_n`` port to column 3's reset synchronizer at the far end of the
spine. The channel ports' hold and output setup are timed from the clk_mc
ports, as the pending list explains. The channel port buffers moved the output
setup miss from 243 to 2,352 endpoints and by 7 ps, and took 24 ps off the
channel inputs' hold miss.

Flat timing and the trunk report
--------------------------------

``make flat-timing`` and ``make trunk-report`` read the top's netlist and SPEF
from the second whole run below (``build/signoff/kva_top/layout/final.v``,
``parasitics/SS.spef`` and ``FF.spef``, which are one extraction, since the kit
has one set of RC rules) and the slice's routed netlist with its SPEF, extracted
once from its final database in the session of run 13.

=================================== =============== ===========================
Figure                              Limit           kva_top 17
=================================== =============== ===========================
flat clk_eng setup, SS              0 ps            -232.3 ps (dispatch to slice 7)
top-to-slice setup, slices 2 and 6  0 ps            -108.2 and -106.1 ps
top-to-slice setup, slices 0 and 4  0 ps            -17.6 and -22.8 ps
flat clk_eng hold, FF               0 ps            +12.2 ps
clk_mc setup, SS / hold, FF         0 ps            +22.3 / +14.5 ps (every channel)
clk_cxl, clk_cfg setup, SS          0 ps            +68.4, +38.0 ps
flat shift hold, SS / FF            0 ps            -81.0 ps (clk_cfg_out) / -107.4 ps
slice flops, SS                     650 ps          703 to 803 ps
skew within a slice, SS / FF        60 ps           74.2 to 78.0 / 50.6 to 54.2 ps
skew across the hierarchy, SS / FF  120 ps          172.3 / 103.9 ps
clk_cfg insertion, SS / FF          770 ps          846.9 to 882.6 / 645.7 to 671.2 ps
clk_mc insertion and skew, SS       380 / 60 ps     209 to 234 ps, 23.4 ps
=================================== =============== ===========================

The trunk figures at SS miss on the sign-off's parasitics, which read the
trunk's wire 90 to 110 ps slower than the router's own extraction that the
stages balance on (run 13). The same report on the router's extraction put run
C's slice flops at 593 to 666 ps and its skew across the hierarchy at 124.9 ps.
Inside each slice the skew at SS runs from its data memories' clock pins, the
earliest sinks (``gen_lane[0].u_lane.g_slot[2].u_data.u_macro/clk``), to its
request queue, the latest.

Idle power
----------

``make idle-power CHECK_TOP_DB=build/kva_top/final.odb
CHECK_SLICE_DB=build/kva_slice/final.odb`` at TT, with the SRAMs' typical
models and macros left out:

=============================== ============== ==============
Figure                          kva_top 12     kva_top 17
=============================== ============== ==============
top cells, full load (mW)       45.570         46.101
top cells, idle (mW)            27.455         28.017
both levels, full load (mW)     163.736        164.266
both levels, idle (mW)          29.499         30.061
idle over full load (15%)       18.0% (FAIL)   18.3% (FAIL)
=============================== ============== ==============

Run 16 finds the cause: the top's synthesis builds no clock gate behind the
scan clock mux and the scan-bypassed reset, so the 11,934 flops of the top are
clocked every cycle while the eight regional gates are closed.

Whole sign-off
--------------

The first whole run (on the build of 67ada36, before runs 13 to 15) was killed
by the kernel for memory after 80 minutes, while four layout runs shared the
machine. The checks it finished gave these results, and the failures of the
configuration were mended before the second run:

================ ======== ===============================================================
Check            Result   Note
================ ======== ===============================================================
structure        FAIL     8 unread inputs (AXI address bits 1:0, write strobes); now
                          listed as allowed, after the interface's AXI4-Lite section
crossings        FAIL     no [[crossing]] entry at the top; now listed (12 of 12 pass)
equiv, rtl       FAIL     scan not listed as inserted; now listed (6 of 6 pass each)
gatesim          FAIL     11 of 22: the synthesized netlist's runs judged the slices'
                          assertions at time zero; cured in the testbench (bench 04)
electrical       FAIL     4,424 channel ports without a buffer, 9 pins over the slew limit
lvs              FAIL     324 shorts, from the router's shorts at the slices' edges
ir               PASS     VDD 2.08%, VSS 1.84% of static drop (limit 2.5%)
coverage, bench  PASS
================ ======== ===============================================================

The second whole run, ``signoff run signoff/kva_top.toml -j 4 --out
build/signoff/kva_top``, is on commit 9fc150c and this layout. It ran alone
but for the landing run of the same commit, which passed in 44.5 minutes
beside it. Its results at the time of writing:

================ ======== ===============================================================
Check            Result   Note
================ ======== ===============================================================
lock, size       PASS
structure        PASS     7 of 7, the 8 listed unread inputs
design           PASS     14 of 14
equiv, rtl       PASS     6 of 6 each
crossings        PASS     12 of 12
grid, placement  PASS     7 of 7, 4 of 4
bench            PASS     24 of 24
lvs              PASS     7 of 7 (the GDS's metal and vias traced to the cells' pins;
                          the kit has no LVS deck)
coverage         PASS     3 of 3
macros           PASS     11 of 11
parasitics       PASS     6 of 6
corners          PASS     14 of 14
slack            OPEN     36 of 48 items pass, the other 12 are pending rows (table above,
                          and hold/shift/BC -0.108 ns on 2,358 endpoints)
power            PASS     13 of 13 (estimate: typical-only SRAM and slice power)
gatesim          PASS     22 of 22
ir               PASS     VDD 2.08%, VSS 1.84% of static drop from the bump feed points
clocks           PASS     13 of 13
sdc, constrained PASS     30 of 30, 19 of 19
routing          OPEN     4 of 9: 1,117 findings, 1,114 of them the top's wires against the
                          slice abstract's covered pins (M5, and 8 on M6), 3 the trunk's
                          M7 shape (pending rows)
mutants          PASS     2 of 2, the same survivors as bench 03
electrical       OPEN     11 of 13: 3 pins over the slew limit (pending row)
exceptions       PASS     3 of 3
drc              FAIL     3 of 6, on 432 of the die's 2,160 windows: 516 M4.S.2 and 130
                          M4.W.5 markers near x = 35.7 um in the west region (cause not yet
                          found) and 2 M7.AUX.3 at the trunk's M7 shape; now pending rows
levels           FAIL     the slice's passing run (kva_slice 09) was written to a folder of
                          its own, so no run of the slice is found for its GDS
goals            OPEN     2 of 3: extra_probe_cycles 2.001 (pending row)
record           ERROR    runs/signoff.csv has no row for kva_top yet
================ ======== ===============================================================

The run took 147.7 minutes with four jobs and ended ``SIGNOFF FAIL kva_top (not
signed off): 23 passed; failed: drc, levels, record; open: routing, slack,
electrical, goals``. Every failure now stands in the pending list.
