kva_top 30: why the reset release stages brought column 2's hot spot
====================================================================

.. image:: kva_top-30-reset.png

.. image:: kva_top-30-region.png

Run C of kva_top 24, the engine reset's release stages (kva_top 19) without the
other RTL changes, overflowed by 609 tracks at global route, 510 of them at
column 2's pins (above, from its ``congestion_repaired.rpt``). The record left
the cause open. We read run C's global route database and then routed the same
RTL again with the placement stage of kva_top 29 (below), on a scratch branch
that carries the reset change and that stage alone.

Cause
-----

The release stages add one to four flops, an inverter and a multiplexer at each
column's synchronizer, all fixed in the spine at the slices' reset pins (x =
471 to 473 um for column 2), and two wires along the spine. None of that lies
in the hot stretch at x = 563 to 576 um. We traced every net of the overflowing
gcells there, before and after the repair, and found the same four groups as in
run E of kva_top 29: the request buses to slices 3 and 7, stop 2's west data
from its multiplexers near the pins to its flops 90 um west, the responses of
slices 2 and 6 into stop 2's response registers east of the pins, and the
slices' scan outputs. Run D carries the same wires, and its tightest gcell is
at the same x (573 um, 135% of what detailed routing can fill).

The reset change therefore does not bring the hot spot by its own wires. It
changes the netlist, so global placement lands a little differently, and column
2's region, a third smaller than those of columns 0 and 1, had no room to give:
about 470 tracks overflowed before any repair (run D: 19). The repair then made
it worse. Its buffering pass was kept in run C and added 4,149 buffers, and
the request data then carried 4,753 more buffers than in run D, 357 of them in
the hot stretch against 77, where run D's pass was taken back::

    run C:  4b | 358 | 14810 | 4132 | 0 | 16 | +0.3% | -405.449 | -280879.8 | 3745 | u_slice7/scan_in[7]
    run D: 4bx |   0 | 14785 |    0 | 0 | 36 | +0.3% | -436.414 | -325943.0 | 3927 | u_slice0/req_data1[72]

The rebuffered request nets keep to M6 and M7 by the placement hook, so each
of their buffers in the spine takes a via stack through M2 to M5 at the pins,
and M2 (309 tracks) and M6 (247) carry most of run C's overflow.

With column 2's larger region
-----------------------------

=============================================== ======== ======== ======== ========= ======
Run                                             Overflow Overflow At x 560 WNS (ps)  Cells
                                                before   after    to 580
=============================================== ======== ======== ======== ========= ======
D: no RTL change (kva_top 24)                   19       50       21       -333.1    81,411
C: reset stages alone (kva_top 24)              470      609      510      -486.3    85,757
G: reset stages alone, column 2's new region    15       12       0        -313.2    80,077
H: reset stages, gates, column 2's new region   201      806      1        -423.4    87,188
=============================================== ======== ======== ======== ========= ======

Run G is run C's RTL and constraints (commit f575f7b) with the placement
stage of kva_top 29. The hot spot is gone, the repair's buffering pass was
taken back (14 buffers), and the overflow left is at the pins of columns 0 and
1. The worst path is again the request bus into slice 3::

    1263     -313.2    u_dispatch -> (top)
                       u_dispatch.req_data0[146]$_DFFE_PP_/QN -> u_slice3/req_data0[146]

Its route stage was let run, and detailed routing converged to no violation
in eleven passes (96,610, 42,250, 15,574, 8,207, 5,316, 1,588, 299, 137, 49, 33
and 0). Run C itself was not routed in kva_top 24.


Both changes together
---------------------

.. image:: kva_top-30-both.png

Run H puts the clock gates of kva_top 29 beside the reset stages, again with the
new region, on the same scratch branch. Column 2 stays clear, but column 0's
pins overflow instead (614 of 806 tracks between x = 160 and 200 um, most of
the whole on M2 with 427 and M6 with 303), and the repair's buffering pass was
kept (5,985 buffers)::

    4b | 1232 | 25564 | 5971 | 0 | 42 | +0.3% | -372.403 | -333342.9 | 4008 | u_slice3/req_data0[45]

The nets there are the same four groups as at column 2 in runs C and E, now
column 0's: the request buses (426 of their buffers in column 0's stretch,
against 101 in run D), stop 0's west data and response data, and the scan
outputs. Column 0's stretch is the fullest of the spine by the specification's
count (Spine wiring, 92%), so once the repair's buffering pass stays, the spine
at a column's response pins overflows wherever it is fullest. The region fix
takes column 2 out of that, but the two RTL changes together still do not
route. Detailed routing of run H was stopped in its first pass.

What was not checked
--------------------

Run G was not taken past the route stage, so neither its sign-off nor its
recovery from rst_eng_n was measured. The RTL of runs G and H stands on the
scratch branch, not on this one. Apart from the region, runs C and G differ
only in main's commits since run D, which change the floorplan checks and no
stage of the flow.
