kva_top 07: the clk_eng trunk and the top's clock trees
=======================================================

The trunk is built by ``flow/kva_top/cts.tcl`` on the placed top of run 06,
read again over the routed slice's abstract (``flow/kva_top/import.tcl``) and
stitched for scan. Every position below is taken from the database: the slices'
clk_eng pins give the taps, the slice rows give the spine, and the FIFO macros
and the first column give the feed.

Trunk
-----

The root's scan mux and clk_cfg divider stay where placement put them at the
southwest corner. The divider keeps the root net to itself and every other sink
comes off it. A buffer beside the mux drives the feed, which runs up the west
region between the FIFO columns and the first column (x = 45.4 um) to the spine
corner. From there one buffer halfway drives the spine east to the midpoint, two
buffers at the midpoint drive the two halves of the H-tree, and a buffer at
each half's centre drives the two taps below the slices' clk_eng pins.

===================== ==================== ========== =========== ===================
Cell                  Master               x (um)     y (um)      Drives
===================== ==================== ========== =========== ===================
clk_trunk_root        BUFx24_ASAP7_75t_SL  20.36      1.35        feed, 165 um
clk_trunk_corner      BUFx24_ASAP7_75t_SL  44.44      137.97      spine, 204 um
clk_trunk_spine1      BUFx24_ASAP7_75t_SL  248.02     137.97      midpoint, 204 um
clk_trunk_mid_west    BUFx24_ASAP7_75t_SL  449.82     137.97      west half, 212 um
clk_trunk_mid_east    BUFx24_ASAP7_75t_SL  451.44     137.97      east half, 212 um
clk_trunk_west        BUFx16f_ASAP7_75t_SL 239.65     137.97      taps 0 and 1, 106 um each
clk_trunk_east        BUFx16f_ASAP7_75t_SL 663.66     138.24      taps 2 and 3, 106 um each
clk_tap0              BUFx12f_ASAP7_75t_SL 133.76     137.97      column 0
clk_tap1              BUFx12f_ASAP7_75t_SL 345.76     137.70      column 1
clk_tap2              BUFx12f_ASAP7_75t_SL 557.77     137.97      column 2
clk_tap3              BUFx12f_ASAP7_75t_SL 769.77     137.97      column 3
===================== ==================== ========== =========== ===================

Each tap drives its column's two regional gates, placed one row north and two
rows south of the spine's centre line under the slices' pins, and the column's
local root. The gates' enable flops and their inverters stand beside the gates
and hang on the local tree, so they are clocked at the common sink latency. The
west region's local root hangs from the spine corner, and clk_cfg gets a root
buffer of its own after its scan mux. The trunk nets get the rule
``clock_trunk`` and are kept to M6 and M7 by the trunk hook of ``tools/``.

The tree builder gets only the nets below the taps: the four column roots, the
west root, the clk_cfg root and the clk_cxl mux output. The FIFO macros' clock
pins come off their nets before the tree and join the nearest leaf afterwards.
Sinks go to the west tree when they lie west of the first column and to the
nearest tap's tree elsewhere. That puts 1,495, 3,118, 3,259 and 833 sinks on
the four column trees, because the stops' queues lie mostly around channels 0
and 1, and 2,033 on the west tree.

Local trees against the slices
------------------------------

The slice view's clk_eng pin carries the slice's own tree as min and max clock
tree paths against the pin's slew. At the 40 ps slew at the pins they are 226
and 281 ps, and we aim every local tree at the mean arrival of the pin plus the
middle of the two. A chain of BUFx4_ASAP7_75t_R (about 37 ps each) goes between
the tap and the local root. The first round puts one buffer on each late
branch and measures it, the later rounds add or take off whole buffers. The
route stage sets the chains again on the global routes.

============== ========= ====================== ======================= =====================
Branch         Sinks     Placement: chain,       Global route: chain,    Extracted, 0.064 um
                         sinks / slices (ps)     sinks / slices (ps)     trunk (ps)
============== ========= ====================== ======================= =====================
column 0       1,495     3, 680 / 680           2, 820 / 822            913 / 938
column 1       3,118     3, 676 / 680           2, 825 / 821            919 / 935
column 2       3,259     3, 685 / 680           2, 823 / 818            908 / 926
column 3       833       5, 676 / 680           4, 803 / 816            899 / 919
west           2,033     11, 679 / 680          15, 830 / 819           811 / 930
clk_cfg        (own)     6, 689 / 680           10, 806 / 819           772 / 930
============== ========= ====================== ======================= =====================

Figures are late arrivals at SS with the 5% derate. The columns stayed within
25 ps of their slices on extracted wires, but the west tree and clk_cfg came out
about 120 and 160 ps early, since the chains were set on estimates that the
routed trunk beyond the corner did not follow. Run 08 sets the chains once more
on the extracted design.

Insertion
---------

On placement estimates the taps stood at 387 ps and the slice pins at 425 ps,
which put the slices' flops at 652 to 707 ps (late, derated) against the 650
ps target. The estimate prices the trunk at the least width of M6, about 60 ps
for each 200 um segment. After routing the trunk is far slower:

===================== ============ ============ ============
Point (late, SS, ps)  Placement    Extracted,   Plan
                                   0.064 um
===================== ============ ============ ============
root buffer out       115          104          --
spine corner out      165          161          --
midpoint in           --           389          --
taps                  387          626 to 643   300
slice pins            424 to 425   664 to 683   340
slice flops           652 to 707   892 to 965   590 (650 limit)
===================== ============ ============ ============

The trunk on M6 and M7 was drawn at the least width as a taper and went round
the crowded spine over the north slices' bands, so the spine segments reach
about 370 ps of slew at the midpoint buffers' inputs. ASAP7's width table on
M6 and M7 allows only 0.032, 0.16, 0.288 um and wider, so a rule of twice the
width has no legal width and the router tapers it. Run 08 therefore gives the
trunk 0.16 um on M6 and M7 with double spacing.

Repair and what it found
------------------------

Repair after the tree runs at both corners. Two groups of paths were taken out
of it for the session (``flow/kva_top/repair_scope.tcl``), because repair
cannot meet them and spent over 14,000 buffers trying:

* The scan ports in functional mode. They count from the mean clk_eng arrival,
  about 700 ps into the cycle, while the clk_cxl, clk_cfg and clk_mc chains
  start and end there too, and the far slices' scan pins lie 800 um from the
  port corner. Repair left -961 ps on clk_cxl and -750 ps on the clk_mc groups
  before they were taken out. (Main has since taken the scan data pins out of
  functional timing in the constraints.)
* Hold on the channel inputs into the slices. The slice closed hold at these
  pins for inputs that arrive at the mean of its own clk_mc tree, about 140 ps
  after its pin, while the top's budget puts them at the pin. Hold repair put
  about five buffers on each of 2,900 inputs and broke their setup (-88 ps).

============================ ========================= ========================= =====================
Figure (SS setup, FF hold)   First tree, full repair   Scan ports and channel    Last tree (run 08's
                                                       hold out of repair        start)
============================ ========================= ========================= =====================
clk_eng setup WNS (ps)       -390                      -74                       -63
clk_cxl setup WNS (ps)       -961                      +12                       +21
clk_cfg setup WNS (ps)       +137                      +225                      +222
clk_mc setup WNS (ps)        -386 to -750              -68                       -68
hold buffers                 14,268                    3,555                     3,526
hold WNS after repair (ps)   -77                       +4.9                      +4.7
cells                        86,438                    74,621                    74,525
============================ ========================= ========================= =====================

What is left after the tree:

* The request buses from dispatch to slices 3 and 7 (edge 4 to 5) miss by up to
  74 ps. Dispatch launches at the west tree's latency and the slice captures
  at its pin plus its early internal latency, which is 27 ps before the middle
  we aim at, and the paths share only the root and the feed.
* The regional gates' enable flops now stand at the taps, but their idle
  monitors stay in the west region, where placement put them with the west
  region's reset. The reset release to the enable flops misses recovery by 71
  ps, the gate status back to the engine control by 45 ps and the forced opening
  by 27 ps. Moving the monitors with their flops, or giving them a column's
  reset, needs the placement and the RTL.
* The channel outputs miss by 68 ps on every clk_mc. The routed slice's
  clock-to-output on its channel pins uses more than the 388 ps that the top's
  budget leaves, and the top has no cell between the pin and the port.

clk_cxl has its own tree from its scan mux (about 100 to 160 ps), and the egress
FIFO macros' read clocks on it arrive about 85 ps after the flops beside them,
since each hangs on a leaf that was built for 24 flops. The clk_mc clocks pass
from the port to the slice pin with no cell, 8 to 20 ps.
