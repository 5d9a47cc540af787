kva_top 18: the request bus in stages along the spine
=====================================================

.. image:: kva_top-18.png

The RTL is frozen, and this change has a reason from a report. The routed top
of kva_top 17 missed setup at SS on the broadcast request buses, whose single
dispatch register in the west region drove 600 to 700 um of repeated wire to
the far slices::

    Startpoint: u_dispatch.req_data0[154]$_DFFE_PP_
    Endpoint: u_slice7 (rising edge-triggered flip-flop clocked by clk_eng)
      0.8002 ^ u_dispatch.req_data0[154]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      1.4795   data arrival time
      1.2470   data required time
     -0.2325   slack (VIOLATED)

The same report gave -108.2 and -106.1 ps into slices 2 and 6 and -17.6 and
-22.8 ps into slices 0 and 4 (flat timing). The fix follows the plan's revision
after the first full pass (Dispatch) and the design review's row 14, and the
specification's Dispatch and Spine wiring sections now give the stages and the
track count of each stretch.

Change
------

Hash stage 2 (edge 3) stays in the west region and drives one request bus east.
At edge 4 the request is registered in three copies, one under the request pins
of column 0, one under those of column 1, and one at channel 1 for columns 2
and 3 (``u_dispatch.g_copy[0..2]``, ``copy_data``, 1,122 flops). Each lane of
each copy has its own clock gate, enabled by a new column register in hash
stage 2 (``out_column``) whenever its request is live and bound for the copy's
columns, granted or not. The valids (``req_valid``) still carry the grant, now
without a reset, and stand by their column's copy. Arbitration and credits
stay in the west region. The five-cycle limit and every port of the top are
unchanged. The placement stage holds the copies, the valids and the stage-2
request with the logic that only feeds it to their places for global placement,
and the request bus into the copies goes on M6 and M7.

Checks
------

The testbench passes 24 of 24 runs with the same figures as before (lane cycles
per update 1.999, extra probe cycles 2.001, 2.0 requests per clk_cxl cycle), by
``signoff run signoff/kva_top.toml --only lock,design,bench`` on commits
3e24dd8 (build/so-disp-1) and f206612 (build/so-disp-3).

Global route
------------

Every layout was built with four threads from synthesis to global routing in
this worktree, on today's outline (894 by 239 um) and main's slice views. The
figures are the flow's own timing at SS on the global routes after repair,
read from each run's saved database with the same script, and main's figures
come from main's build of kva_top 17 read the same way.

================================= ============= =========== =========== ===========
Figure (ps, tracks)               kva_top 17    run 3       run 6       run 7
================================= ============= =========== =========== ===========
overflow before / after repair    85 / 102      453 / 546   57 / 150    77 / 129
clk_eng WNS at placement          -219.5        -40.1       -21.5       -113.9
clk_eng WNS on global routes      -344.0        -273.0      -242.6      -418.6
request into slices 0 and 4       -73.8         +54.1       +99.4       +142.4
request into slices 1 and 5       -54.3         +99.0       +139.5      +120.1
request into slices 2 and 6       -191.3        +80.8       +59.1       +82.4
request into slices 3 and 7       -344.0        -74.5       -105.8      -71.9
valids, worst slice               -216.3 (7)    -8.2 (7)    +80.5 (7)   +119.8 (7)
stage 2 into copy 0                --            +48.8       -114.3      +110.5
stage 2 into copy 1                --            -18.4       -152.8      +28.7
stage 2 into copy 2                --            -89.7       -233.9      -53.6
advance into hash stage 1         +102.0        +118.1      +25.4       -398.6
credit returns into dispatch      -69.4         -46.8       -150.9      -220.6
================================= ============= =========== =========== ===========

Run 1 had the copies alone and left the stage-2 request in the whole west
region, where it drifted to the die's south edge and missed by 249 ps into the
shared copy. Run 2 routed the bus into the copies on M6 and M7, which changed
little. Run 3 moved the copies' enables off the arbitration (its target decode
had been drawn toward the copies, and the credit paths missed by 203 ps) and
took the valids' reset away (their release missed recovery by 150 ps at
channel 1). Runs 3 and 4 held the copies of columns 0 and 1 to the four rows
beside each slice edge, and run 4 also kept them off the response pins. Both
crowded those rows and overflowed at every column's response pins (546 and
1,231 tracks). Run 5 let each copy use the spine's whole height along its pins
(overflow 223). Run 6 added the stage-2 request's logic to its box, which
brought the advance path from -160 to +25 ps, and run 7 took the request pins
of columns 0 and 1 off M6 and M7, since their copies stand beside them.

Between runs with the same structure the bus legs moved by 100 to 200 ps. The
worst of them were chains of weak inverters (INVx1 and INVx2 in L and R) at 120
to 200 ps slew, or the copies' gated clock, which reaches the copy flops about
150 ps after the column tree's leaves (an ICGx2 and two buffer levels). In run 7
hold repair put 13 hold buffers on the advance net, because flops of hash stage
1 at the west region's east edge (``u_hash0.s1_sum[29]`` at x = 54.7 um) joined
column 0's tree, and the advance path then missed by 419 ps.

Routed top
----------

Run 7 went on through detailed routing (751 router violations after the route
stage against kva_top 17's 820, 18 after the final stage against 1) and was
checked with ``signoff run signoff/kva_top.toml --only
lock,design,rtl,equiv,structure,crossings,slack --out build/so-disp-4 -j 4``.
Lock, design, structure (7 of 7), equiv (6 of 6), rtl (6 of 6) and crossings
(12 of 12) pass. The slack check fails (38 of 49 items), with setup at SS
-479 ps on 672 endpoints. By endpoint group:

=================================== ================ ================ ================
Endpoints at SS (ps)                kva_top 17       run 7            run 7, missing
=================================== ================ ================ ================
request into slices 0 and 4         -22.7            +203.7           0 (2 before)
request into slices 1 and 5         +59.0            +174.9           0
request into slices 2 and 6         -108.3           +93.8            0 (539 before)
request into slices 3 and 7         -232.5           -27.6            44 (744 before)
stage 2 into copy 0                 --               +120.9           0
stage 2 into copy 1                 --               +163.4           0
stage 2 into copy 2                 --               +81.2            0
valids into slices                  -142.3           +66.4            0 (6 before)
hash stage 1 and pair (advance)     +56.3            -479.4           524 of 2,404
other paths into dispatch           +12.2            -364.6           20
recovery from the engine reset      -102.1           -121.7           186 (2 before)
=================================== ================ ================ ================

The kva_top 17 figures are read from its whole sign-off on 9fc150c with the
same grouping. The request paths now miss by 28 ps, on 22 bits of each of
slices 3 and 7 from the shared copy (``u_dispatch.copy_data[790]`` to
``u_slice3/req_data0[42]``), against 233 ps. The west region got worse: hold
repair put 13 buffers on the advance net, because flops of hash stage 1 at the
west region's east edge (``u_hash0.s1_sum[29]`` at x = 54.7 um) joined column
0's tree, and the reset release into the same region misses recovery by
122 ps.

Open
----

- The request paths into slices 3 and 7 miss by 28 ps at SS on the routed top.
  Each leg is about 420 um on today's outline and about 370 um on the 802 um
  outline. The copies' gated clock, which the tree stage hangs below a leaf of
  the column's tree, costs those legs about 150 ps on global routes.
- The west region's stall and credit paths and its reset release miss in run 7
  (-479, -365 and -122 ps), through hold buffers on the advance net after flops
  of hash stage 1 landed on column 0's tree. Run 8 ended the west region's box
  4 um short of column 0 to keep them off it, and overflowed by 2,496 tracks in
  column 0's spine on global routes (hold repair inserted 3,009 buffers). It
  was stopped at global routing and not kept. Run 9, which is committed, moves
  the 48 west flops that legalisation leaves at column 0's edge 4 um west and
  legalises again. On global routes the advance path went from -398.6 to
  -12.1 ps, the credit returns from -220.6 to -92.1 ps and the recovery from
  the root synchronizer from -78.9 to +6.7 ps, with an overflow of 185 tracks.
  Run 9 was not routed or signed off.
- Hold repair at FF buffers the stage-2 bus before it branches, because the
  short branch into column 0's copy crosses from the west tree to column 0's.
  In run 9 twelve hold buffers on one bit took the leg into the shared copy to
  -310 ps on global routes, and the request into slices 3 and 7 stands at
  -101 ps there. Run 7's routed top met every leg into the copies at sign-off
  with the same mechanism present, so global routes overstate these legs, but
  the hold buffers belong on the column 0 branch alone.
- Overflow on global routes is 129 tracks against kva_top 17's 102, not zero,
  at each column's response pins.
- The router leaves 18 violations in the final stage against kva_top 17's one.
- Not run on this layout: the whole sign-off, flat timing, the trunk report,
  idle power and the scan shift test. The build folder holds run 9's stages up
  to global routing and run 7's routed and final layouts.
