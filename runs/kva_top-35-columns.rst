kva_top 35: the slice columns on whole M5 tracks, a second placement
=====================================================================

.. image:: kva_top-35.png

The channels of the release layout (kva_top 34) are 12.012 um across against
the 12 um limit, because the columns stand 3937.5 M5 tracks apart and the import
moves each slice onto its nearest track. Kva_top 32 put the columns 3937 tracks
apart (188.976 um) and met the channels, but lost setup at SS on a placement
that spread worse, which one placement could not tell apart from chance. This
run takes the same floorplan change (commit 4ea22ba, put back on a branch of
3e2b30a) with everything that came after kva_top 32, the ECO stage's setup
repair and the SLVT ready buffers among them. The top was built again from the
floorplan (``make place-top`` then ``make final-top``) on four threads, with the
release run's slice. The branch is not merged.

The channel check passes on the final database::

    PASS channels: 8 blocks, widest channel 11.964 um across and 11.880 um up (limit 12.0 um), faults:

==================================== ================= =================
Figure                               kva_top 34        kva_top 35
==================================== ================= =================
Channels across / up (um)            12.012 / 11.880   11.964 / 11.880
Clock root buffer placed at (um)     55.83, 1.22       109.29, 1.75
clk_eng setup, placement (ps)        +30.1             -48.6
clk_eng setup, tree stage (ps)       -95.3             -184.0
clk_eng setup, repaired global (ps)  -173.4            -153.4
Overflow left after repair (tracks)  23                43
clk_eng setup, route stage (ps)      -54.3             -14.4
Flow's setup at SS after the ECO     -6.1 (10)         -13.1 (26)
Router violations, final             0                 0
Hold buffers of the ECO              5,114             4,970
Sign-off setup, func SS (ps)         met               -2.7 (1)
Channel outputs' setup, SS (ps)      -105.1            -105.2
Channel inputs' hold, SS / TT / FF   -132 / -108 /     -132 / -108 /
(ps)                                 -100              -100
Shift hold, WC / TC / BC (ps)        -10 / -22 / -33   -36 / -43 / -52
Electrical, sign-off                 13 of 13          13 of 13
==================================== ================= =================

The sign-off's slack check (``--only slack,clocks,electrical``) finds one new
setup miss at SS, 2.7 ps on ``scan_in[91]`` into ``u_slice7/scan_in[7]``, the
held scan wire to column 3, which the ECO's setup repair leaves out of its
scope. The channel ports read as in the release run.

Shift-mode hold at the channel inputs is 19 ps worse at BC, and the clock
trunk is the cause. The placer put the clock root's buffer 54 um further east
than in kva_top 34, so the trunk took a feed buffer more on its way to the
west edge, and the clk_eng pins of slices 0 and 4 came 92 ps later at BC
(482 ps against 390). The top's local trees followed the slices' latency (the
trunk stage aimed them at about 820 ps at SS on the router's estimate, against
about 740 in kva_top 34), and the top's reference register for the shift
budget came at 557 ps against 483. The two moved by different amounts, which
left the inputs 19 ps worse. The trunk report was not run, but by the trunk
stage's estimate the slices' flops sit about 80 ps later at SS as well.

The whole-track columns meet the channels in both placements, and neither
placement shows a cost that the 0.018 to 0.090 um moves of the columns can
explain. What this run lost comes from where the placer put the clock root,
which nothing in the flow holds. We therefore keep kva_top 34 as the layout
on main and leave the channels in the Open list. Fixing the root's buffer at
the clk_eng corner in the floorplan comes first in the next try of the columns.

Not run
-------

Flat timing, the trunk report, the routing and drc checks and the scan shift
test were not run on this layout. The clocks check of the same sign-off run
had not ended when this record was written.
