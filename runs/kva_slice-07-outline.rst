kva_slice 07: outline for 62%, scan ports, crossings and memory LEFs
====================================================================

.. image:: kva_slice-07.png

The outline of kva_slice 03 was sized for a slice of about 11,400 um2. Since
the clock gates of kva_slice 05 the routed slice holds 9,175 um2, which filled
only 49.6% of the free core. We kept the width, since the top's columns are
drawn to it, and took the height from the routed slice instead. At 62% the
9,175 um2 need 14,798 um2 of free core, and with the five macros (5,979 um2) a
core of 20,777 um2, which is 389 rows instead of 458. The outline is now
200.016 by 107.19 um. The data macros keep their band of 84 um in the middle,
with about 10 um of rows above and below, and the tag macro still stands at
the inner edge under the 16 um M6 band. ``make check-slice`` passes every
target on the placed slice (59.2% of 14,802 um2 before the tree).

The denser rows took about 100 um2 more of tree, repair and hold buffers, so
the routed slice reaches 62.7% rather than 62.0%. We did not iterate for the
0.7 points. The first global route ends without overflow. The one after
repair leaves one track over on one M2 gcell edge, and detailed routing closes
with no violation::

    Total          2119202        600478           28.34%             1 /  0 /  1
    [INFO GRT-9011] Tightest area (50.2, 45.6) (52.4, 47.9) um: 95% of what detailed routing can fill; 0.0% of the die is above 100%.
    [INFO DRT-0199]   Number of violations = 0.

Scan ports in functional mode
-----------------------------

The functional SDC gave the scan inputs the inner edge's 500 ps. Into the
clk_mc chains that path is a crossing, bounded to one period from the port,
and it missed by 135 ps at SS. The scan ports are wired straight to the top's
scan ports, which the top times against the test controller's 40% of the
period. The slice now gives its scan ports the same 333 ps, in the SDC and in
their own ``[[timing.port]]`` entry, and the crossing bound stays as it was.
The worst scan input path now meets by 30.6 ps (``scan_in[11]`` into a fill
FIFO word). No exception was added.

Crossings and the unread opcode bit
-----------------------------------

The configuration now lists the line port's crossings. The Gray pointers of
both FIFOs and the write-back count are synchronizers, as are the handshake
levels and the idle level. The FIFO words are qualified by the pointers, and
the two resets have their own entries in functional mode only, since shift
mode bypasses the synchronizers. The clk_mc chains end on fill FIFO words or
on the fill data register, whose outputs reach ``scan_out`` directly, and
that wire is listed as other.

Bit 149 of the slice request is the upper opcode bit. The top's hash stage
answers reserved opcodes itself and sends the slice only 0 or 1, so the bit is
always low, and it is listed under ``[[allow]]`` as an unread input.

Memory LEFs
-----------

The kit's abstracts of both memories start the M4 supply bars 24 nm from the
signal pins, under the 40 nm spacing, and sign-off draws the memories from
their LEF. ``flow/common/trim_macro_lef.py`` (``make lefs-slice``) writes copies
into the build folder with the bars' ends drawn back to 40 nm from the pins
(134 bar ends in the data macro and 52 in the tag macro). Every layout stage
of the slice reads the copies through ``MACRO_LEF_DIR``, and the configuration
names them under ``[[macro]]``. The M4.S.2 markers are gone.

The GDS merge took the copies by a relative path, which the reader counts from
the DEF's folder. It found no LEF, placed dummies of the wrong size, and put
the two mirrored data macros one macro width west of their place. The merge
now takes every LEF path whole and stops on a missing one.

Sign-off
--------

``signoff run signoff/kva_slice.toml --out build/signoff-slice-2`` ran once,
whole, on the routed slice, in 31 minutes. It gave SIGNOFF FAIL with 20
checks passed:

============ ======= ==================================================================
Check        Result  Figure and cause
============ ======= ==================================================================
slack        fail    every path meets (setup +11.3 ps at SS, hold +6.4 ps in shift mode
                     at FF), and the pending rows for the scan ports matched nothing
structure    fail    passes, and the pending row for the unread bit matched nothing
drc, lvs     fail    the GDS had the two mirrored data macros one width west of their
                     place (see Memory LEFs); no M4.S.2 marker is left
crossings    open    one chain end, ``u_mc_side.fill_data[151]`` to ``scan_out[10]``, had
                     no entry
gatesim      open    every test stops at 0 ns on the column stop's assertion
                     ``head_before_storage``, before any reset
mutants      open    24 of 30 caught, 80% against 85%
record       open    no row for the slice in runs/signoff.csv
============ ======= ==================================================================

Passed: lock, size, placement, design, grid, equiv, electrical, parasitics,
corners, coverage, macros, routing, bench, rtl, exceptions, constrained,
clocks, sdc, power (29.1 mW) and ir.

After the run we mended the GDS merge, streamed the GDS again from the same
final database, named the fill data register among the chain ends and took
the stale rows out of the pending list. ``--only crossings,lvs,drc`` on that
GDS (``build/signoff-slice-2-gds``) gave lvs PASS (7 of 7) and no marker in
drc or crossings. Both of those failed there only on the pending rows, which
that run still read, for the M4 spacing and the unlisted crossings::

    PASS  lvs          7 of 7 items passed, 138 s
    FAIL  drc          3 of 4 items passed, 283 s
            fail pending/rule/M4.S.2: nothing fails under the pending row kva_slice:drc:rule/M4.S.2: remove the row
    FAIL  crossings    10 of 11 items passed, 103 s
            fail pending/unlisted/func: nothing fails under the pending row kva_slice:crossings:unlisted/func: remove the row

Timing at SS and FF, in ps (``path`` is the group of the one-period crossing
bounds):

============ ============ ============ ============ ============
Clock        SS setup     SS hold      FF setup     FF hold
============ ============ ============ ============ ============
clk_eng      +11.3        +39.1        +148.5       +12.8
clk_mc       +56.4        +23.0        +199.4       +11.4
crossings    +30.6        --           +222.9       --
clk_scan     +4,572       +13.3        +5,224       +6.5
============ ============ ============ ============ ============

Before and after, for the routed slice and sign-off:

============================= ================ ================
Figure                        kva_slice 06     This run
============================= ================ ================
outline (um)                  200.016 x 125.82 200.016 x 107.19
core rows                     458              389
free core (um2)               18,488           14,802
routed cells                  49,660           50,634
routed cell area (um2)        9,175            9,281
free-core utilization         49.6%            62.7%
clk_eng worst setup, layout   +13.6            +14.8
clk_mc worst setup, layout    +42.7            +50.8
overflow after repair         0                1 track
router violations             0                0
sign-off setup, func SS       -134.7           +11.3
M4.S.2 markers                110              0
unlisted crossings            13               1
============================= ================ ================

With the pending list cut to the testbench's rows and the record,
``--only structure,crossings,slack`` (``build/signoff-slice-2-check``) passes
all three (7, 10 and 48 items).

The top's floorplan still stands slices of 125.82 um in its rows. With
107.19 um slices its die and the spine band's place must follow, and the
views of this run (``views/kva_slice.lef``) carry the new outline.

Not checked: flat timing with the top, the idle-power figure, and a whole
run with ``--record`` on the mended GDS, which did not fit in the time left.
The gate-level and mutant rows belong to the testbench and stay pending.
