kva_top 22: the top on the 3 to 1 outline
=========================================

.. image:: kva_top-22.png

The slice is reshaped to 177.012 by 121.77 um, and its early abstract, written
from the placed slice, gives the top its new outline. This run takes the top
through synthesis, floorplan, placement, the tree and global route on that
abstract, with the routed slice's timing views of run kva_slice 09 standing in
for the new slice's, and the trunk of run kva_top 21. Every figure below rests
on that abstract and those views and is an estimate.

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

What is open
------------

* The trunk on the new outline is an estimate until the slice's full views
  exist and the top is routed on the opened abstract.
* With the channel pin fix every item of the floorplan check passes on the new
  outline (``PASS: 0 checks failed``); the tree and global route were not run
  again on that placement.
* The top's data paths still miss at placement by 87 to 221 ps, on the
  request buses into slice 3.
