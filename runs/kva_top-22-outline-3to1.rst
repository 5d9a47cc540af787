kva_top 22: the top on the 3 to 1 outline
=========================================

.. image:: kva_top-22.png

The slice is reshaped to 177.012 by 121.77 um, and its early abstract, written
from the placed slice, gives the top its new outline. This run takes the top
through synthesis, floorplan, placement, the tree and global route on that
abstract, with the routed slice's timing views of run kva_slice 09 standing in
for the new slice's, and the trunk of run kva_top 21. Those figures rest on that
abstract and those views and are estimates. The last section takes the top
through the final stage on the reshaped slice's own routed views.

Floorplan
---------

The floorplan stage takes the outline from the abstract without any change of
its own: 802.062 by 267.84 um, 2.99 to 1, 214,824 um2 against the 216,000 um2
goal. The bumps (80 VDD and 75 VSS pads), the grid and the trunk follow the
die. The floorplan check, which now holds the aspect ratio and the area::

    PASS outline: die 802.062 x 267.840 um, width 802.0 +- 2.0 um wanted for 177.012 um slices
    PASS aspect_ratio: 2.99 to 1 (802.062 / 267.840 um), 2.8 to 3.2 wanted
    PASS die_area: 214824 um2 (limit 216000 um2)
    FAIL pin_sides: 5249 pin shapes, 2 off their edge, span or layer {rst_mc2_n (north, M7)} {rst_mc6_n (south, M7)}

On the earlier outline the same check gave ``FAIL aspect_ratio: 3.75 to 1
(894.078 / 238.680 um)``. The two reset ports were placed at the very west end
of their regions, and their M7 pins overhung slice 2's and 6's edge by 16 nm.
Each channel's pin region now stops half a micron inside its slice.

Placement and global route
--------------------------

Against the top of run 17 on the earlier outline (main's build, the same flow
files but for the trunk):

====================================== ============== ============== ==============
Figure                                 894 x 239 um   802 x 268 um   802 x 268 um,
                                                                     pins inset
====================================== ============== ============== ==============
clk_eng setup WNS, placement (ps)      -219.5         -86.8          -221.2
clk_eng setup TNS, placement (ps)      -628           -335           -4,252
setup WNS after global route repair    -344.0         -240.5         --
global route overflow (tracks)         102            7              --
slice pins at the tree stage (ps)      469 to 478     453 to 460     --
====================================== ============== ============== ==============

The placement misses are the request buses into slice 3 in all three. The
second placement on the new outline differs from the first only by the channel
pins' half-micron inset, and its worst bus path came out 134 ps worse, so the
placer's spread on these buses is larger than anything the outline showed
here. The shorter spine does not yet show in their timing. The slice pins at the tree stage are
placement estimates of the same trunk (run A of kva_top 21 on the earlier
outline): the farthest tap is 808 um of trunk from the root against 852 um, and
the pins come 16 to 18 ps earlier. On the sign-off's extraction, where run A
put the pins at 470 to 491 ps, that makes about 453 to 474 ps, short of the
430 ps the trunk aims at.

Detailed route, stopped
-----------------------

The route stage on the early abstract did not converge: 415,267 violations in
the first iteration, 55,141 in the third, then 149,114, 240,791 and 247,239 in
the seventh, where run A of kva_top 21 fell to 2,305 by then. The abstract is read as written, with 58,130 obstruction
shapes and no opened pin windows, since no routed slice stands behind it. The
route was stopped, and no trunk figure on the sign-off's extraction exists yet
for this outline.

On the reshaped slice's routed views
------------------------------------

Once the reshaped slice was routed (run kva_slice 10, tree builder with the
macros buffered), its build was copied into this one and the top was taken
from synthesis through the final stage (``make place-top`` and ``make
final-top`` with four threads), on the abstract opened at the slice's pins as
the flow opens it. The floorplan check passes every item. The route stage left
2,218 violations and the final stage none. The top was then extracted as the
sign-off extracts it, and so was the slice.

====================================== ================ ================
Figure                                 run A of 21      this run
                                       (894 x 239 um)   (802 x 268 um)
====================================== ================ ================
clk_eng setup WNS, placement (ps)      -219.5 (main)    -150.2
setup WNS / TNS, final stage (ps)      -243 / -126,220  -116 / -29,637
router violations, final               0                0
functional / shift hold buffers        5,185 / --       4,414 / 3,425
slice pins, SS (ps)                    470.3 to 491.4   473.2 to 484.9
slice flops, SS (ps)                   660.8 to 755.2   683.6 to 754.1
skew within a slice, SS (ps)           72.8 to 75.5     58.7 to 60.0
skew across the hierarchy, SS (ps)     193.3            195.9
clk_cfg insertion, SS (ps)             777.8 to 811.7   778.6 to 811.9
clk_cfg to clk_eng setup, SS (ps)      -18.6            -36.4
gate enables, worst setup / hold (ps)  +265.0 / +314.7  +263.3 / +346.4
clk_mc insertion, skew, SS (ps)        210 to 234, 23   202 to 231, 28
FF skew across the hierarchy (ps)      124.5            117.4
====================================== ================ ================

The trunk is no faster on the new outline. Its farthest path is 44 um
shorter, but the spine from the corner to the midpoint took 169 ps for 382 um
against 166 ps for 406 um in run A: the route of the trunk varies by some 30
ps from build to build, as run 10 found, and that hides the gain. The slices'
tree of run kva_slice 10 (210 to 270 ps after the pin) puts their flops at 684
to 754 ps. Every figure at FF is met, and every gate enable meets setup and
hold at both corners. At SS the slices' flops, the skew across the hierarchy
(through the divider), clk_cfg and the clk_cfg to clk_eng setup into the idle
monitors' programmed delay still miss.

What is open
------------

* The trunk reaches the slice pins at 473 to 485 ps on the new outline against
  the 430 ps it aims at. A trunk that the router keeps straight is the
  remaining lever (run kva_top 21); it was not tried.
* No sign-off check ran on the routed top of the new outline.
* With the channel pin fix every item of the floorplan check passes on the new
  outline (``PASS: 0 checks failed``); the tree and global route were not run
  again on that placement.
* The top's data paths still miss at placement by 87 to 221 ps, on the
  request buses into slice 3, and by 116 ps at the final stage.
