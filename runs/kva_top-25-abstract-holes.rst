kva_top 25: holes in the slice abstract and the pins' own wire
==============================================================

.. image:: kva_top-25.png

The final top of run kva_top 24 (run D) kept 736 router violations, 852 after
the route stage, and the sign-off's routing check of it found 1,147 faults.
This run reads those markers against the slice abstract, changes the abstract
writer (``flow/kva_top/open_slice_pins.py``, commit "Fill the slice abstract's
holes that no top wire can reach and join each pin's own wire beyond its window
to the pin") and routes run D's placement again with the new abstract. The
build is a copy of main's, and ``make final-top`` with four threads redid the
import, tree, route, extraction, ECO and final stages from run D's placed DEF.
The floorplan, placement and RTL are run D's.

What the markers touch
----------------------

Each marker was moved into the coordinates of its slice and laid over the
abstract's pins, the pins' own-wire pieces and the obstructions, and the nets
it names were followed through the routed DEF (a short script with KLayout's
regions, not kept in the repository).

============================================ =========== ========== ==========
Class                                        Route stage Final      Sign-off
============================================ =========== ========== ==========
On 57 nets routed through closed holes       338         303        448
Top wire against an obstruction, other nets  172         128        130
Top wire against top wire, over a slice      172         159        176
Top wire against top wire, spine, channels   67          43         49
Trunk on M6 (not rectangular, off the grid)  100         103        108
A pin's own wire against its own obstruction 3           0          236
Via onto a pin                               0           0          0
Total                                        852         736        1,147
============================================ =========== ========== ==========

About 400 of the final 736 sit at three places that recur in slices 0 to 2 and
4 to 6, at (80, 96), (96, 98) and (156, 90) um in the slice's own coordinates.

**Closed holes.** The merged abstract leaves gaps between its obstructions deep
inside the slice. The largest is an M2 channel 1.06 um high, from x = 80.2 to
98.0 um at y = 96.7 um, with M3 to M6 obstructions over it. The global router
counts such a gap as tracks, so with the spine full it sent 57 nets down into
them. net2310, a rebuffer into column 2's stop, runs 16 um of M2 through slice
2. The detailed router can reach the channel only through the obstructions
above it and leaves shorts there, then stops, because violations at
obstructions do not move::

    [WARNING DRT-9910] 3141 violations are left after 2 rounds; this call does not close the route.
    [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move. ...

Of the 128 other markers against an obstruction, 123 are on nets that dip into
M3 to M5 holes which open only through gaps in the M6 obstructions, at
(156, 90) um. Top wire against top wire follows where these nets cross others.

**The pins' own wire.** Since commit 62b05a0 each pin takes its own wire inside
its window. Where that wire runs on past the window on its own track, the rest
of it stays an obstruction of the same width that ends exactly on the pin's new
end (mc_req_data[0]: pin to y = 0.204 um, obstruction from 0.204 to 1.091 um).
The router does not check a block's shapes against each other. The sign-off
reads the pin as the top's net and the obstruction as another object, and finds
an M5 end-of-line keep-out at each such end, 236 faults at 12 pins of every
slice, with no top wire near. This is the one place where the router and the
check read the abstract differently.

**Why kva_top 22 routed clean.** Its abstract, written again here from the
same slice with the script before commit 62b05a0, has exactly run D's
obstructions and lacks only the 1,082 M5 pieces of the pins' own wire, so it
had the same holes. Run D's route sent nets into them and kva_top 22's did
not. kva_top 22's layout is in no build any more, so its route could not be
read, and the trial of run D's RTL with that abstract (kva_top 24) stopped at
25,320 violations on a placement of its own. The 236 end-of-line faults could
not arise there, since that abstract had no own-wire pieces, but it hid the
wire instead, which the check of kva_top 23 found as two shorts.

Fix
---

The writer now fills a hole in a layer's obstructions unless a wire with the
wide spacing fits in it (0.168 um across on M4 and M5, 0.176 um on M6, 0.054
um on M2 and M3) and the hole either opens at the slice's edge or lies under a
layer with no obstruction (M6, under the open M7). Holes in the pins' windows
stay open. Where a pin's wire runs on as an obstruction that touches the pin and
is wholly drawn metal, that obstruction joins the pin (23 rectangles). Sizes
are now whole nanometres, which also drops 265 zero-width pin rectangles of the
old output. ``make views-slice`` rewrote the abstract in 45 s, and the three
timing views came out byte for byte as before::

    open_slice_pins: 505 obstructions cut back from 1091 pin shapes, 8 shapes of other nets
    put back, 840 pieces of the pins' own wire added to 817 pins, of which 23 beyond the
    windows; holes filled: M2 534.2 um2, M3 842.6 um2, M4 578.5 um2, M5 3971.5 um2, M6 3.6 um2

Laid over the slice's unmerged abstract layer by layer, the new abstract's pins
and obstructions cover every drawn shape on M1 to M6. The abstract of kva_top
22 left 1.78 um2 in 817 pieces of pin wire uncovered. ``check_views.py`` finds
no pin under an obstruction.

Route
-----

The detailed route now falls pass by pass (117,988, 40,338, 9,163, 3,754,
2,162, 700, 459, 210, 155, 134, 50, 50, 41) and the rounds of the route stage
clear the rest. The filled holes take 9% of the global route's resources (31%
of M5's), so its overflow rises.

====================================== ================== ==================
Figure                                 kva_top 24 (run D) kva_top 25
====================================== ================== ==================
Overflow, first / repaired (tracks)    18 / 38            170 / 224
Detailed route, first call             3,141 after 2      41 after 9 rounds
                                       rounds, stopped
Router violations, route stage         852                0
Router violations, ECO and final       736                0
check_wiring faults, final             16                 0
Sign-off routing check                 1,147 faults       16 faults
Cells after route                      81,417             84,933
clk_eng setup WNS, tree stage (ps)     -88.2              -133.4
clk_eng setup WNS, final (ps)          -86.9              -116.3
clk_cfg setup WNS, final (ps)          +126.8             -13.8
Setup at SS, ECO after repair (ps)     -164.9 (3,061)     -231.0 (3,485)
====================================== ================== ==================

The sign-off's check (``signoff run signoff/kva_top.toml --only routing --out
build/so-route25 -j 4``, 15 minutes)::

    OPEN  routing      4 of 5 items passed, 890 s
    fail rules/Lef58EolKeepOut/M5: 16 in .../so-route25/routing/violations.txt:
      inst:u_slice0 and net14189 at 82.752 261.426 um, ...

All 16 are the pin mc_req_data[90] of each slice, twice. Its wire ends 0.023 um
past the window, and the merged abstract joins that end to metal 0.072 um away
in one obstruction on the pin's end, which is not wholly drawn metal and so did
not join the pin. Run kva_top 26 takes this up.

Timing moved before any route. The tree stage on run D's placed DEF is
repeatable (with run D's abstract a scratch run gave run D's 75,285 cells and
-88.2 ps again). With the new abstract the pins' shapes, and so their centres,
changed: the wire length that the tree stage's legalizer starts from moved by
10.6 um (891,152.4 against 891,141.8 um), the tree builder made one clock with
146 buffers instead of 152, and the tree stage read -133.4 ps. The route stage's repair then added 3,500
more cells than in run D. Setup at SS is worse on the same request buses into
slice 3 (u_slice3/req_data0[18]), where the slice pin's required time came 66
ps earlier. The share of the loss due to the tree rather than to the filled
holes was not measured.

The sign-off's slack check of this layout (``signoff run
signoff/kva_top.toml -D layout=run25 --only slack --out build/so-slack25 -j
4``, 8 minutes, on a copy of the final DEF) against run D's:

==================================== ================== ==================
Sign-off, slack                      kva_top 24 (run D) kva_top 25
==================================== ================== ==================
Setup, func, SS (ns, endpoints)      -0.132 (799)       -0.152 (870)
Recovery, func, SS (ns)              met                -0.040 (28)
Hold, func, SS / TT / FF (ns)        -0.140 / -0.115 /  -0.140 / -0.115 /
                                     -0.111             -0.111
Hold, shift, TC / BC (ns)            -0.005 / -0.031    -0.015 / -0.033
Output hold, shift (clk_cfg_out)     -0.005 at TC       met
Output setup, func, SS (ns)          -0.123             -0.131
==================================== ================== ==================

::

    fail recovery/func/SS: -0.040046 ns (at least 0), u_clock_root.u_eng_reset_sync.reset_stage2$_DFF_PN0_/QN
      to u_axi_regs.host_size[46]$_DFFE_PN1P_/SETN; 28 of 2294 endpoints miss
    fail setup/func/SS: -0.15182 ns (at least 0), u_dispatch.req_data0[18]$_DFFE_PP_/QN to u_slice3/req_data0[18];
      870 of 27309 endpoints miss

So this layout trades the router's 736 violations for 20 ps of setup and a
recovery miss of 40 ps from the engine reset into the register block, and
clk_cfg_out's shift hold, which run D missed by 5 ps, passes.

Not checked
-----------

The sign-off's electrical, clocks, drc and the other checks did not run on
this layout. The top's own abstract, which ``make views`` writes with the same
script, was not rebuilt. The top was not placed again on the new abstract: the
top's synthesis stamp reads the slice views' stamp, so a build of main with
this commit redoes the top from synthesis and places it anew.
