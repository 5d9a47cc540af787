kva_top 14: router violations at the slice edges
================================================

The top's channel ports cross the 6.21 um edge strips on M5 straight to the
channel pins on the slices' outer edges (y = 6.21 and 232.47 um), and the
request buses come down from M6 and M7 in the spine to the spine pins on the
inner edges. Every one of these pins is an M5 pin of 0.024 by 0.084 um, mostly
0.096 um apart. The layout of kva_top 12, as main builds it, left 9,449 router
violations after the final stage. This run finds why and takes the count to 42,
all but two of them on the clk_eng trunk.

Causes and fixes
----------------

The slice abstract merges the slice's metal along each edge into obstruction
strips 0.084 to 0.227 um deep, over and between the pins. The top reads a copy
(``open_slice_pins.py``) in which each strip was cut back 0.024 um, one
minimum spacing, from every pin. The router takes an obstruction at its drawn
size, and M5's spacing table asks 0.072 um next to any shape wider than
0.025 um. Every wire on a pin was therefore too close to the strip on both
sides and at its end. At mc0_rsp_data[75] of u_slice0, for example, the
marker lies between the strip's edge at x = 137.448 um and the pin at 137.472
um, and the port net avoided M5 altogether: it went up to M7 in the edge strip
and came back down through a via in the pin. Hundreds of such vias side by side
on the one M6 track inside the pins made the M6 shorts, the M6 end-of-line
faults and the V6 cut spacing at y = 6.2 and 232.4 um, and the same happened
where the request buses reach the spine pins (y = 113.4 and 125.3 um).

Between the pins the strips cover no slice metal but the pins and their own
stubs, with one exception. An unmerged abstract of the routed slice
(``write_abstract_lef -bloat_factor 0``, ``slice_shapes.tcl``) shows a short
M5 piece of mc_req_data[170] 0.024 um from the pin of mc_req_data[27]. The copy
is now cut back 0.072 um across the track and 0.12 um along it, which also
leaves room for a via down from M6 onto the pin's inner end. Any drawn M5 of
the slice inside a cut that does not touch a pin goes back in as an
obstruction (two shapes). A separate check compared the copy with the routed
slice's DEF: all 2,077 M5 shapes within 0.6 um of the slice's edges lie under
an obstruction, on a pin, or on the wire of the pin whose cut they are in. The
same check had found the four shapes of mc_req_data[170] open before they were
put back.

Two faults came from the grid. Where a top M6 strap ends on a slice's M6 strap
under an M7 strap, the grid stage puts two or three V6 arrays on the one
crossing a few nm apart, at five places (40 cut spacing faults). Two strap ends
and one 7-column array came within 0.021 to 0.061 um of a slice's M6
obstruction (3 spacing faults). The import now removes the smaller arrays,
draws the strap ends back to 0.072 um and drops that one array, then checks
that both grids are still connected::

    V6 supply arrays removed from shared crossings: 10
    supply metal at the slices: 2 M6 strap ends drawn back, 1 via arrays removed
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Runs
----

Both runs went from the import through the final stage with the make stages
and four threads, on the placement of main's build. Run A has the 0.072 um
cut-back and the shapes put back. Run B adds the longer cut along the track
and the grid clean-up, and is the committed state.

================================= ================== ================== ==================
Figure                            kva_top 12 (main)  Run A              Run B
================================= ================== ================== ==================
global route, edges over          78 / 114           67 / 76            85 / 128
(first / after repair)
detailed route, by iteration      170,880 85,559     188,811 108,014    184,345 112,588
                                  46,113 29,649      58,856 37,135      67,200 41,607
                                  21,743             26,865 7,126 3,758 28,751 6,570 2,809
route stage, left                 12,707             1,131              698
final stage, left                 9,449              61                 42
cells, routed                     81,089             --                 78,610
================================= ================== ================== ==================

Violations after the final stage, by type and layer (``final_drc.rpt``):

================================ ===== ============= ===== =====
Type                             Layer kva_top 12    Run A Run B
================================ ===== ============= ===== =====
metal spacing                    M5    5,252         0     0
end-of-line spacing              M5    1,203         0     0
end-of-line keep-out             M6    734           0     0
short                            M6    487           0     2
end-of-line keep-out             M5    329           0     0
cut spacing                      V6    311           40    0
metal spacing                    M6    230           3     5
end-of-line spacing              M6    210           0     0
short                            M7    145           0     0
rectangles only                  M6    86            17    29
right way on grid only           M6    54            0     5
cut short                        V6    52            0     0
others (M2 to M7, V3 to V5)            356           0     0
rectangles only                  M7    0             1     1
total                                  9,449         61    42
================================ ===== ============= ===== =====

The pending-list count (``flow/common/router_drc.py``, as ``make
router-drc-top`` runs it) on run B::

       30  Rect Only
        5  Metal Spacing
        5  RightWayOnGridOnly
        2  Short
    OPEN kva_top-router-drc: 42 router violations, listed in signoff/pending

What is left
------------

Forty of the 42 lie on the trunk nets along the spine (y = 117 to 132 um). The
trunk has a rule of 0.16 um width and double spacing on M6 and M7. Where the
router cannot keep the rule's spacing in the crowded spine it draws that
stretch at the default width as a taper, and the step from 0.16 to 0.032 um is
no rectangle on M6, where the kit allows rectangles only. The route stage of
run B wrote 261 um of trunk wire as taper. This belongs to the tree stage's rule and the
trunk's routing, not to the slice edges, and was not changed here. The other
two are shorts between signal nets on M6 at x = 428.6 um, the spine's tightest
spot in global routing, which the final stage's reroute did not open.

Timing at final
---------------

From the final stage's own reports (SS, ps):

===================================== ========== ========== ==========
Figure                                kva_top 12 Run A      Run B
===================================== ========== ========== ==========
clk_eng WNS                           -232.3     -253.8     -264.3
clk_eng endpoints failing             1,415      1,313      1,374
far request bus (dispatch to slice 3) -232.3     -253.8     -229.2
idle monitors' programmed delay       -193.0     -218.8     -264.3
clk_cfg / clk_cxl WNS                 +82 / +96  +97 / +89  +107 / +91
clk_mc WNS, worst of eight            -143.6     -143.6     -143.6
TNS, all clocks                       -221,918   -209,339   -232,128
worst slack (scan inputs)             -1,771     -1,855     -1,768
===================================== ========== ========== ==========

Timing did not gain from the cleaner route and was not held either. The routes
of nearly every net at the edges and in the spine changed, and so did the
repair on global routes (2,479 fewer cells in run B). In run B the far request
bus is 3 ps better than main's build, but the idle monitors' programmed delay
from the register block is 71 ps worse and sets the clk_eng WNS, and TNS is 5%
worse. Run A showed the opposite mix on the same edge fix, so we read these
moves as route-to-route spread rather than a cost of the change, but that was
not shown with more runs.

Sign-off's routing check
------------------------

``signoff run signoff/kva_top.toml --only routing`` on run B's final DEF ended
after 18 minutes (SIGNOFF PARTIAL, routing open) with 1,287 findings::

    fail rules/Short/M5: 803 in .../routing/violations.txt: _009376_ and inst:u_slice0 at 199.260 125.281 um, ...
    fail rules/Lef58EolKeepOut/M5: 243 in .../routing/violations.txt: ...
    fail rules/Metal_Spacing/M5: 149 in .../routing/violations.txt: ...
    fail rules/Rect_Only/M6: 77 in .../routing/violations.txt: clk_trunk_corner_net at 112.300 119.504 um, ...
    fail shorts: 2 shorts: net23526 to net8553 on M6 at 428.880 120.080 um, net1660 to net23448 on M6 at 428.656 117.392 um

Of these, 88 are the router's own: the trunk's faults on M6 and M7 (85) and
the two M6 shorts (3 markers). The other 1,199 lie between top wires and the
slices at their edges (673 at y = 113.4 um, 264 at 125.3 um, 189 at 232.4 um,
69 at 6.2 um, and 4 M6 spacing faults over the slices). The check reads the
slice's own abstract (the views LEF), whose merged strips cover the pins, so
every wire that lands on a pin overlaps them. The router reads the opened copy,
so the two do not judge the same slice. About 280 of the findings name a top
net that has no pin on that slice. Such wires reach into a cut between two pins,
where the copy holds them clear of every slice shape of another net, but the
copy leaves out each pin's own stub past the pin. Neither the router nor this
check therefore holds a foreign wire to the end-of-line rules against a stub.
The routing check can pass only once the abstract it reads leaves the pins
open as the router's copy does (the slice's abstract step writing the opened
abstract, which re-makes the views and the top from synthesis on), and that
abstract should carry each pin's stub as part of the pin.

Not run
-------

No hold figures at final, no flat timing or trunk report, no whole sign-off,
and no DRC or LVS of the top's GDS were run on these layouts. The check that
compared the opened copy with the routed slice's DEF is a one-off script, not
part of the flow. The detailed route took 17 to 27 minutes per run against 4.5
in main's build, on a shared machine.

Picture: kva_top-14.png (run B, final stage).
