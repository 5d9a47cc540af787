kva_top 08: routing, final database, GDS and the quick sign-off
===============================================================

The top of run 07 was routed to M7, finished and merged into one GDS with the
routed slice, the FIFO macros and the kit's cells. It is the first routed top,
and it does not close: routing leaves about 21,600 violations in the spine and
the first two channels, and timing misses by hundreds of ps on the wires that
were routed round them. The trunk and its local trees work as designed.

Getting to a route
------------------

The placed top of run 06 was made against the placed slice's abstract. Read
over the routed slice's abstract, three things stopped the route. Each is
mended in ``flow/kva_top/import.tcl`` or the make targets.

=============================================== ================================= ===============================
Fault                                           Fix                               Effect
=============================================== ================================= ===============================
The routed slice has its channel pins elsewhere Each channel port is placed on    Global route overflow 760,000
on its outer edge, so 2,900 channel nets ran    the die edge across from its      tracks at the first routes,
along the 6 um edge strips                      slice pin                         then 36,000
The slices and FIFO macros were placed on the   Each block moves by at most 18    3,972 block pins without a way
site grid, which leaves their pins between the  nm onto the tracks of its first   in, then 3,186
top's M4 and M5 tracks                          pin's layer
The routed slice's abstract merges its edge     A run-time copy of the abstract   all block pins reached
wires into M5 obstructions over the channel     cuts each obstruction back from
pins                                            the pins of its layer
                                                (``open_slice_pins.py``)
=============================================== ================================= ===============================

Global routing with the platform's layer adjustments (M2 0.5, M3 0.3, M4 to M7
0.2) still ended with 36,000 tracks of overflow. With 0.3, 0.15 and 0.05 it
finishes, with 1,169 gcell edges over capacity and 2,672 after repair. The
crowding is where the placement is densest: the spine and the channels next
to slices 0, 1, 4 and 5, as run 06 foresaw. The busiest M2 gcells near x = 385
um under the north slices hold 146% of what detailed routing can fill.

Trunk width
-----------

Routed at twice the least width, the trunk came out at the least width:
ASAP7 allows 0.032, 0.16, 0.288 um and wider on M6 and M7, so the router wrote
the whole rule as a taper. The spine segments then reached 370 ps of slew and
the taps 626 to 643 ps. At 0.16 um with double spacing the trunk keeps its
width and the taps come to 437 to 449 ps.

=================================== =============== ===============
Extracted, late, SS, derated (ps)   0.064 um rule   0.16 um rule
=================================== =============== ===============
midpoint buffers in                 389             286
slew at the midpoint buffers        369             160
taps                                626 to 643      456 to 465
slice pins                          664 to 683      490 to 500
detailed route violations           19,074          21,564
=================================== =============== ===============

The delay chains, set on global routes, came out 230 ps late on the west tree
and clk_cfg once extracted, because the global routes price the wide trunk
slower than it routes. The final stage therefore sets the chains once more on
the extracted design and routes their nets again: the west chain lost six
buffers and clk_cfg six. After that every local tree is within 14 ps of the
slices it serves (late, derated):

========= ============ =============
Branch    Sinks (ps)   Slices (ps)
========= ============ =============
column 0  730          736
column 1  733          740
column 2  741          739
column 3  720          730
west      750          736
clk_cfg   746          736
========= ============ =============

Insertion and skew
------------------

``make trunk-report`` on the routed top with the routed slice's netlist and
both levels' extracted parasitics, without the derates:

====================================== ================= ================ ==========
Figure                                 SS                FF               Limit
====================================== ================= ================ ==========
clk_eng insertion to slice flops       662 to 748 ps     454 to 508 ps    650 ps
clk_eng skew within a slice            76.5 ps           45.0 ps          60 ps
clk_eng skew across the hierarchy      705 ps (see text) 475 ps           120 ps
clk_cfg insertion                      685 to 711 ps     354 to 367 ps    770 ps
clk_mc insertion and skew              202 to 232, 29 ps 134 to 150, 16   380, 60 ps
clk_cxl insertion                      163 to 225 ps     98 to 136 ps     --
====================================== ================= ================ ==========

Per slice at SS the insertion is 662 to 738 ps for slices 3 and 7 and 668 to
748 ps for the others, so the trunk delivers the four columns within 10 ps of
each other. The skew across the hierarchy is set by two kinds of sink the
report counts with the top's flops: the clk_cfg divider on the root net (64 ps,
by design ahead of the trunk) and the FIFO macros' read clocks hung on the
west tree's leaves (up to 769 ps). Without them the top's flops and the slices'
lie between about 700 and 770 ps. The within-slice skew is the slice's own
tree.

Timing
------

Flat timing (``make flat-timing``) with the same netlists and parasitics:

============================ ============ ============ ============
Clock or crossing            Setup SS     Hold SS      Hold FF
============================ ============ ============ ============
clk_eng (top)                -706.5       +18.2        +7.1
clk_cfg                      +170.6       +55.0        +21.0
clk_cxl                      +164.9       +19.5        +6.1
clk_mc0 to clk_mc7           +39 to +41   +39.0        +13.7
top to slice (worst, 3/7)    -498.8       +62 min      --
slice to top (worst, 3)      -530.9       +34 min      --
shift mode, clk_scan         +1,483       -593.5       -385.8
============================ ============ ============ ============

The setup misses are wires that detailed routing sent round the crowded spine:
the hash's target decode to dispatch and the request and response buses. At
global route after repair the worst clk_eng path was -555 ps. Shift-mode hold
fails between the clk_cxl chains, whose tree is about 150 ps, and clk_eng
flops at about 740 ps, which share clk_scan in shift mode, and at clk_cfg_out.
No shift-mode hold repair has run on the top.

The quick sign-off (``signoff run signoff/kva_top.toml --only slack,electrical``)
ran on both designs, in about 11 minutes each. Both fail both checks:

======================= ============ ============ ==========================================
Item (func SS unless    0.064 um     0.16 um      Worst path in the 0.16 um design
noted, ns)              trunk        trunk
======================= ============ ============ ==========================================
setup                   -1.414       -1.324       scan_in[47] to u_slice3/scan_in[11]
hold                    -0.145       -0.141       mc4_req_ready to u_slice4 (channel inputs)
recovery                -0.695       -0.573       engine reset to the gates' enable flops
output setup            -0.133       -0.133       slice channel outputs to their ports
hold, shift             -0.637       -0.567       clk_cxl chain into clk_eng synchronizers
output hold, shift      -0.227       -0.214       clk_cfg_out
electrical              4,425 ports  4,425 ports  ports meeting logic with no buffer
======================= ============ ============ ==========================================

Setup fails at 2,564 ends and hold at 2,330 in the 0.16 um design. The worst
setup path is a scan input into the far slice, which the merged constraints
now bound as a crossing. Behind it come the request and response buses.

A layout subset of the sign-off (placement, macros, grid, antenna, ir,
parasitics, corners, routing, clocks and the constraint checks, four cores) ran
on the 0.16 um design. Placement, macros, grid and corners passed, and antenna
does not apply. Two failures came from the trunk's own names: the stage named
each hand-made net after its driver, so the routed netlist held a cell and a
wire of one name (``clk_local0``). The ir check's netlist read stopped there,
and 44 such nets read no parasitics. The tree stage now names those nets with
``_net``. The routing, clocks, constraint and levels checks had not finished
after 40 minutes and were stopped.

Results
-------

======================= ================================================
Figure                  Value
======================= ================================================
cells (routed, no fill) 102,022, of which 21.9% LVT, 19.6% SLVT, 58.5% RVT
cell area               12,411 um2, 31.0% of the free core
repair and hold buffers 6,707 and 4,610 at global route
global route            1,169 then 2,672 gcell edges over capacity
detailed route          21,564 violations, 291 wiring faults (0.064 um run)
antennas                none found; the kit's rules have none
GDS                     build/kva_top/final.gds, 286 cells, 894.078 x 275.940 um
======================= ================================================

Picture: kva_top-08.png, with the spine and channels 0 and 1 full from edge to
edge. The route cannot close on this placement. Placement regions for the column
stops, to spread them along the spine, come first. Channel port buffers, a
channel-input budget that counts from the slice's clk_mc tree, and idle
monitors beside their gates are also needed. The GDS is streamed, but DRC and
LVS were not run on it.
