kva_top 21: the trunk on the sign-off's extraction
==================================================

The routed top of run 17 reached the slices' clk_eng pins at 447 to 483 ps on
the router's own extraction, which the stages balanced on, and at 514 to 540
ps on the sign-off's. This run finds the cause, has the final stage balance on
the sign-off's own extraction, and makes the trunk faster on it. Every layout
below was built from main's placement of run 17 with four threads, through the
tree, route and final stages (``make final-top``), and extracted again exactly
as the sign-off extracts it.

Cause
-----

The sign-off extracts the routed DEF in OpenROAD with the kit's rules file
(``rcx_patterns.rules``) after putting the kit's per-cut resistances on the
cut layers (V6 and V7 8.2 ohm). ``flow/common/extract_rc.tcl`` does the same,
and on the layout of run 17 it gave the sign-off's SPEF byte for byte, header
aside. The rules file has one width per layer, the least, so every wire is
priced at the least width's resistance whatever its width: the feed's 115.4 um
of M7 at 0.16 um extracted to 1,445.5 ohm, 12.5 ohm/um. The router's own
extraction scales resistance with width and reads the same net as 517 ohm in
all, against 1,842 ohm. Each step between M6 and M7 costs two cuts on top (68
VIA67 on the first spine net of run 17).

The slices' trees are drawn at the least width, and there the two extractions
agree: the trunk report on run 17 with the slice extracted either way gives
slice flops at 703.0 to 803.3 ps and 703.4 to 803.0 ps at SS. The whole
difference is the trunk.

On the sign-off's wire a 200 um stage of the trunk reached slews of 195 to 290
ps at the next BUFx24, which then took 43 to 47 ps. The wide rule itself buys
nothing on the sign-off's parasitics.

Fixes
-----

* The final stage sets the delay chains on the sign-off's extraction
  (``trunk_parasitics`` in ``trunk.tcl``): it writes the DEF, extracts it with
  ``extract_rc.tcl`` in OpenROAD and reads the SPEF back, each round. The
  balance then agrees with the sign-off by construction. The tree and route
  stages still set the chains on estimates.
* The trunk is cut into stages of about 100 um: three spine buffers instead of
  one, and a buffer halfway along each H-tree half. Slews at the buffers fall
  to 50 to 90 ps and each buffer takes 30 to 35 ps.
* M7 is drawn at the least width, with the 0.16 um rule on M6 alone. The
  router's last violation (Rect Only on ``clk_trunk_west_net`` at 240.03,
  121.25, where three buffers stand close together) is gone, and with it the
  cause of the two M7.AUX.3 markers, which the DRC was not run again to show.

Trunk stages (sign-off's extraction, SS, no derates, ps at the buffer's output):

======================== ============ ============
Point                    kva_top 17   run A
======================== ============ ============
root buffer              88.2         76.4
spine corner             134.5        123.6
H-tree midpoint          347.6        322.3
branch buffers           466.0-483.5  426.0-436.7
regional gates (pins)    513.3-539.1  470.3-491.4
divider's clock          649.6        578.4
clk_cfg root buffer      785.0        713.3
======================== ============ ============

The spine itself is no faster (165.6 against 170.4 ps from the corner to the
midpoint). The gain is in the buffers, which now see short edges (the
midpoint's buffer 32.7 against 42.7 ps, the branch buffers 34.7 against 46.7
ps), and 11 ps at the root mux.

Results
-------

Trunk report (``flow/common/trunk_report.tcl``) at SS on the sign-off's
extraction of the top and of the routed slice:

================================== ================ ================ ===========
Figure                             kva_top 17       run A            Limit
================================== ================ ================ ===========
slice flops                        703.4 to 803.0   660.8 to 755.2   650 ps
skew within a slice                73.5 to 76.6     72.8 to 75.5     60 ps
top sinks                          631.0 to 783.8   561.9 to 731.2   650 ps
skew across the hierarchy          172.0            193.3            120 ps
divider ahead of the latest sink   172.0            193.3            120 ps
clk_cfg insertion (skew)           846.9 to 882.6   777.8 to 811.7   770 ps
                                   (35.7)           (33.9)
clk_cfg to clk_eng, setup / hold   -85.3 / +128.2   -18.6 / +101.5   0 ps
clk_eng to clk_cfg, setup / hold   +99.0 / +229.8   +193.7 / +141.2  0 ps
gate enables, worst setup / hold   +268.9 / +338.2  +265.0 / +314.7  0 ps
clk_mc insertion, skew             210.4 to 234.3,  same             380, 60 ps
                                   23.4
FF slice flops                     535.9 to 613.0   483.8 to 554.5   650 ps
FF skew across the hierarchy       104.3            124.5            120 ps
FF clk_cfg                         645.7 to 671.2   567.2 to 590.7   770 ps
================================== ================ ================ ===========

The slices' flops come 43 to 48 ps earlier, clk_cfg 70 ps earlier, and the
worst clk_cfg to clk_eng setup path (the programmed delay into column 3's idle
monitor) gains 67 ps. Every gate enable meets setup and hold at SS and FF.

The divider's two bounds cannot both hold. Its clock pin must lie within 120
ps of the latest clk_eng sink, and clk_cfg, which takes 233 ps from that pin
to its latest register (59 ps in the divider's flop, 52 ps through the
inverter, buffer and scan mux, 24 ps in the root buffer and 65 to 98 ps of
tree), must end within 770 ps. Both hold only with the latest clk_eng sink at
about 655 ps or earlier. The balance puts the divider in the middle of the two bounds, so the
skew across the hierarchy and clk_cfg both miss, at SS and now by 4.5 ps at
FF as well.

Sign-off slack
--------------

``signoff run signoff/kva_top.toml --only slack --out build/so-21a -j 2`` on run
A. Its SPEF is the one the final stage's extraction gives, byte for byte.

=============================== ============================ ============================
Item                            kva_top 17                   run A
=============================== ============================ ============================
setup, func, SS                 -0.233 ns, 1,297 endpoints   -0.295 ns, 1,428
setup, func, TT                 -0.006 ns, 9                 -0.034 ns, 33
hold, func, SS / TT / FF        -0.152 / -- / -0.105 ns      -0.152 / -0.119 / -0.105 ns
                                (channel inputs only)        (channel inputs only)
recovery, func, SS              -0.102 ns, 2                 met
hold, shift, WC / TC / BC       -0.068 / -0.050 / -0.108 ns  -0.081 / -0.040 / -0.060 ns
output hold, shift, WC          -0.006 ns, clk_cfg_out       -0.022 ns, clk_cfg_out
=============================== ============================ ============================

The worst setup path is still a request bus from dispatch into slice 7. Its
clock skew is 13 ps better than on run 17's worst path (the dispatch flop at
747 ps, slice 7's pin at 428 ps of the next cycle, with the derates), and its
wire is 94 ps longer (773 against 679 ps from the flop to the slice pin), which
is the route's spread on these buses that run 13 found. Recovery from
``rst_eng_n`` now meets, so the sign-off asks for its pending row to go.

Run B: the spine on M6 alone
----------------------------

Run B held the trunk's spine nets to M6 alone, so that the router could not
step them onto M7. It stepped them onto M5 instead (100 M5 pieces on the
second spine net), and the slice pins came out within 7 ps of run A (467.9 to
491.2 ps). The final stage left 232 router violations, 155 of them Rect Only,
against none in run A. Run B was not kept. A trunk without steps would have to
be drawn before the router runs and kept by it, which was not tried.

====================================== ============= ============= =============
Figure                                 kva_top 17    run A         run B
====================================== ============= ============= =============
router violations, final               1             0             232
setup WNS clk_eng, final stage (ps)    -226          -243          -165
functional hold buffers (tree, route)  5,131         5,185         5,119
cell area without fill (um2)           10,310        10,317        10,267
====================================== ============= ============= =============

What failed or was not checked
------------------------------

* Slice flops, skew across the hierarchy, the divider's window and clk_cfg
  still miss at SS. The 3 to 1 outline and a slice tree of about 200 ps are
  needed as well.
* The branches do not yet share the slices' mix of wire and cells: the local
  trees are still delayed by chains of BUFx4 cells, and the functional hold
  buffers did not fall (5,185 against 5,131).
* The tree and route stages still balance on estimates, which read the trunk
  well off the extraction; only the final stage balances on it.
* Only the sign-off's slack check ran, on run A. No DRC, so the two M7.AUX.3
  markers are not shown gone, and no flat timing beyond the trunk report.
