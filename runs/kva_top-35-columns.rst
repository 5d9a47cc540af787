kva_top 35: the slice columns on whole M5 tracks
================================================

.. image:: kva_top-35-final.png

The layout of run D, which main builds since this record. Runs A and B:

.. image:: kva_top-35.png

.. image:: kva_top-35-root.png

The channels of the release layout (kva_top 34) are 12.012 um across against
the 12 um limit, because the columns stand 3937.5 M5 tracks apart and the import
moves each slice onto its nearest track. Kva_top 32 put the columns 3937 tracks
apart (188.976 um) and met the channels, but lost setup at SS on a placement
that spread worse, which one placement could not tell apart from chance. All
four runs here take the same floorplan change (commit 4ea22ba, put back on a branch
of 3e2b30a) with everything that came after kva_top 32, the ECO stage's setup
repair and the SLVT ready buffers among them. The top was built again from the
floorplan (``make place-top`` then ``make final-top``) on four threads, with the
release run's slice, and each final database went through the sign-off's
slack check. Runs C and D change only the ECO stage of run B.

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

Runs C and D keep run B's placement and route and change its ECO stage. Run B's
misses were the legs from the hash stage-2 request into the request copies,
about 700 ps of buffered wire from the west region into the spine, which the
ECO's repair took to -10.9 ps on its own reading and no further. Run C puts
the legs' 374 launch flops (``u_hash0`` and ``u_hash1.out_request``) on the
SLVT scan flop of the same footprint, which is about 40 ps faster from clock to
output at SS. The repair then reached +4.8 ps, but the hold pads and the route
after it took 15 ps back, and the sign-off read -4.2 ps on three legs. Run D
also aims the repair 20 ps past zero. It reached +19.9 ps, the ECO's final
reading was +6.6 ps, and the sign-off meets setup at every corner (+7.4 ps at
SS on ``u_hash1.out_request[124]`` to ``u_dispatch.copy_data[1059]``).

The channel check passes on every final database::

    PASS channels: 8 blocks, widest channel 11.964 um across and 11.880 um up (limit 12.0 um), faults:

==================================== ============ ============ ============ ============ ============
Figure                               kva_top 34   run A        run B        run C        run D
==================================== ============ ============ ============ ============ ============
Channels across (um)                 12.012       11.964       11.964       11.964       11.964
Clock root mux at x (um)             55.35        108.81       23.976       23.976       23.976
clk_eng setup, placement (ps)        +30.1        -48.6        -20.6        as B         as B
clk_eng setup, tree stage (ps)       -95.3        -184.0       -97.5        as B         as B
Overflow left after repair (tracks)  23           43           14           as B         as B
clk_eng setup, route stage (ps)      -54.3        -14.4        -102.8       as B         as B
Flow's setup at SS after the ECO     -6.1 (10)    -13.1 (26)   -10.9 (23)   -10.1 (20)   +6.6
Router violations, final             0            0            0            0            0
Hold buffers of the ECO              5,114        4,970        4,727        4,755        4,710
Sign-off setup, func SS (ps)         met          -2.7 (1)     -21.4 (23)   -4.2 (3)     +7.4
Channel outputs' setup, SS (ps)      -105.1       -105.2       -105.1       --           -105.1
Channel inputs' hold, SS / FF (ps)   -132 / -100  -132 / -100  -132 / -100  --           -132 / -100
Shift hold, WC (ps)                  -10.0        -36.5        -8.7         -7.9         -7.5
Shift hold, TC (ps)                  -21.8        -42.6        -20.7        -19.8        -19.3
Shift hold, BC (ps)                  -33.4        -51.8        -29.1        -31.8        -31.9
Electrical, sign-off                 13 of 13     13 of 13     13 of 13     --           --
==================================== ============ ============ ============ ============ ============

Run A's one setup miss is 2.7 ps on ``scan_in[91]`` into ``u_slice7/scan_in[7]``,
the held scan wire to column 3, which the ECO's setup repair leaves out of its
scope. The channel ports read as in the release run in every run.

Run D meets every slack item that kva_top 34 meets (setup at SS +7.4 ps
against +4.7, recovery at SS +85.7 ps against +5.1, removal at FF +42.4 ps
against +48.7), reads the pending rows' items the same or a few ps better,
meets the channels and has a trunk 17 ps shorter, so main builds it from this
record on: the floorplan puts the columns on whole M5
tracks and fixes the root mux (3eb9b4f, 18b2a9c), and the ECO stage puts the
copy legs' launch flops on SLVT and aims its setup repair 20 ps past zero
(78d2b75). Its Vt mix is 19.5% SLVT (15,415 of 79,056 cells) against 20.2% in
kva_top 34. The release stays kva_top 34 at 9e46268, and no whole sign-off
run has been made on run D yet.

Flat timing and the trunk report ran on run D with the sign-off's extraction
of its routed top (a run of the parasitics check of its own) and the release
run's slice:

==================================== ================= =================
Figure                               kva_top 34        run D
==================================== ================= =================
Flat clk_mc setup, SS, worst of 8    +4.3 ps           +4.3 ps
Flat clk_mc hold, FF                 +14.3 ps          +14.3 ps
Flat clk_eng setup, SS               +7.3 ps           +7.4 ps
Flat clk_scan hold, SS / FF          -10.8 / -30.0 ps  -10.4 / -30.6 ps
Slice flops, clk_eng, SS             667 to 737 ps     656 to 721 ps
Skew across the hierarchy, SS / FF   195.8 / 125.6 ps  182.0 / 132.5 ps
clk_cfg insertion, SS                763 to 798 ps     762 to 795 ps
Gate enables, setup / hold, SS       +280 / +346 ps    +249 / +342 ps
==================================== ================= =================

The shorter trunk brings the slices' flops 11 to 16 ps earlier at SS, and the
skew across the hierarchy at SS 14 ps down, still over both limits. At FF the
top's latest flop (a column 0 stop register) came 7 ps later, so the skew
across the hierarchy there rose to 132.5 ps against 120.

Not run
-------

On run D the sign-off's slack check ran, with flat timing, the trunk report
and the project's channel and Vt checks. Its whole sign-off, the drc and
routing checks, idle power, the scan shift test and the views were not run,
so the release run's figures (kva_top 34) stand for those. Runs A to C had only
the slack check (and electrical on A and B). Run A's sign-off run also had the
clocks check, which was stopped unfinished when run B started.
