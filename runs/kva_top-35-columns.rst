kva_top 35: the slice columns on whole M5 tracks, placed again
==============================================================

.. image:: kva_top-35.png

Run A, above. Run B, with the clock root fixed:

.. image:: kva_top-35-root.png

The channels of the release layout (kva_top 34) are 12.012 um across against
the 12 um limit, because the columns stand 3937.5 M5 tracks apart and the import
moves each slice onto its nearest track. Kva_top 32 put the columns 3937 tracks
apart (188.976 um) and met the channels, but lost setup at SS on a placement
that spread worse, which one placement could not tell apart from chance. Both
runs here take the same floorplan change (commit 4ea22ba, put back on a branch
of 3e2b30a) with everything that came after kva_top 32, the ECO stage's setup
repair and the SLVT ready buffers among them. The top was built again from the
floorplan (``make place-top`` then ``make final-top``) on four threads, with the
release run's slice, and each final database went through the sign-off's
``--only slack,electrical``. The branch is not merged.

Run A moved nothing else. The placer put the clk_eng root mux 54 um further
east than in kva_top 34, so the trunk took a feed buffer more on its way to the
west edge, and the clk_eng pins of slices 0 and 4 came 92 ps later at BC (482
ps against 390). The top's local trees followed the slices' latency (the trunk
stage aimed them at about 820 ps at SS on the router's estimate, against about
740 in kva_top 34), and the top's reference register for the shift budget came
at 557 ps against 483. The two moved by different amounts, which left the
channel inputs' shift hold 19 ps worse at BC.

Run B therefore also fixes the root mux in the south row at the end of the
clock pins' span (x = 23.976 um), between the pins and the trunk's feed. The
trunk then reached the corner of the west region at 126 ps and column 0's
branch at 397 ps on the tree stage's estimate at SS, 17 to 18 ps ahead of
kva_top 34 (143 and 414 ps), and shift hold came out a few ps better than in
the release run.

The channel check passes on both final databases::

    PASS channels: 8 blocks, widest channel 11.964 um across and 11.880 um up (limit 12.0 um), faults:

==================================== ================= ================= =================
Figure                               kva_top 34        run A             run B
==================================== ================= ================= =================
Channels across / up (um)            12.012 / 11.880   11.964 / 11.880   11.964 / 11.880
Clock root mux at x (um)             55.35             108.81            23.976 (fixed)
clk_eng setup, placement (ps)        +30.1             -48.6             -20.6
clk_eng setup, tree stage (ps)       -95.3             -184.0            -97.5
clk_eng setup, repaired global (ps)  -173.4            -153.4            -176.5
Overflow left after repair (tracks)  23                43                14
clk_eng setup, route stage (ps)      -54.3             -14.4             -102.8
Flow's setup at SS after the ECO     -6.1 (10)         -13.1 (26)        -10.9 (23)
Router violations, final             0                 0                 0
Hold buffers of the ECO              5,114             4,970             4,727
Sign-off setup, func SS (ps)         met               -2.7 (1)          -21.4 (23)
Channel outputs' setup, SS (ps)      -105.1            -105.2            -105.1
Channel inputs' hold, SS / TT / FF   -132 / -108 /     -132 / -108 /     -132 / -108 /
(ps)                                 -100              -100              -100
Shift hold, WC / TC / BC (ps)        -10 / -22 / -33   -36 / -43 / -52   -9 / -21 / -29
Electrical, sign-off                 13 of 13          13 of 13          13 of 13
==================================== ================= ================= =================

Run A's one setup miss is 2.7 ps on ``scan_in[91]`` into ``u_slice7/scan_in[7]``,
the held scan wire to column 3, which the ECO's setup repair leaves out of its
scope. Run B's are the legs from the hash stage-2 request into the request
copies (``u_hash0.out_request[12]`` to ``u_dispatch.copy_data[760]``, -21.4 ps),
about 700 ps of buffered wire from the west region into the spine, which the
ECO's repair took to -10.9 ps on its own reading and no further. The channel
ports read as in the release run.

Kva_top 32 and these two runs are three placements of the whole-track columns.
Each meets the channels, and each lost setup at SS somewhere else, on paths
that the columns' moves of 0.018 to 0.090 um do not reach: the request buses
into column 3 in kva_top 32, a scan input in run A and the copy legs in run B.
Those paths meet in kva_top 34 with a few ps to spare, and they move by tens of
ps with every new placement of the top. We keep kva_top 34 as the layout on
main, and the channels stay open at 12.012 um with this as their cause. The
fixed root mux is kept on the branch with the columns, since it makes the
trunk 17 ps shorter, but it also means a new placement.

Not run
-------

Flat timing, the trunk report, the routing and drc checks, the clocks check
and the scan shift test were not run on either layout. Run A's sign-off run
also had the clocks check, which was stopped unfinished when run B started.
