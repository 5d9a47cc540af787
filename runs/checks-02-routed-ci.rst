Checks 02: landing checks through routing, and the whole sign-off target
========================================================================

CI ran the flow at full size through the slice's routing and the top's
placement, and proved each placed level equal to its RTL. It now takes both
levels through detailed routing and judges the routed layouts with sign-off's
own checks, under the pending list:

===================== ========================================================
Requirement           Sign-off check run on the routed level
===================== ========================================================
unconstrained end     constrained
constraint that       sdc (names), exceptions (paths)
matches nothing
illegal macro         macros
unconnected supply    grid
unrouted net          routing (opens, shorts)
router DRC violation  routing (the router's checker afresh, rules/RULE/LAYER)
negative slack        slack, every mode and corner
===================== ========================================================

``make check-routed-slice`` and ``make check-routed-top`` run ``signoff run
--only sdc,constrained,exceptions,macros,grid,routing,slack`` on the level's
routed DEF, each into its own folder (``build/LEVEL/signoff_routed``). ``make
equiv-routed-slice`` and ``make equiv-routed-top`` prove the routed netlist
(``final.v``) equal to the RTL. ``make check`` now runs both pairs after the
early sign-off and no longer runs the placed equivalence, which stays as
``make equiv``. ``make routed-top`` makes the top's placement and both modes'
slice views before the top's stages after placement, which have no
prerequisites of their own.

Runs
----

On the routed slice, with the machine shared (load 12 to 15 on 15 cores):

======================= =========================================== =========
Target                  Result                                      Wall time
======================= =========================================== =========
check-routed-slice      PARTIAL, 7 checks pass (sdc 21, constrained 26 min
                        19, exceptions 3, macros 11, grid 7,
                        routing 5, slack 48 items)
equiv-routed-slice      equivalent (exit 0)                         25 s
scan-routed-slice       pass, 12 chains, 14,885 probed flops        about 1 min
vt-slice on final.odb   pass, SLVT 4.1%                             seconds
======================= =========================================== =========

Grid, macros, routing and slack were done after 401 s. The constraint checks
(sdc, constrained, exceptions) took the rest, until 1,544 s.

The top did not reach a routed layout in this build. On the stage rules as
they stand, ``cts-top`` stitches the scan chains into the imported placement
again, and the stitch stops because the place stage has already stitched
them::

    Error: stitch_placed.tcl, 24 scan: scan_out[96] is driven by u_axi_regs.write_value\[25\]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R), not by a tie

With two changes to the top's tree stage that are not merged yet (trees from
the imported placement, and the FIFO clocks and enable flops found by the new
net names), applied to a scratch copy and not committed, the tree stage passed and the route stage stopped at its clock
balancing, 269 s after the start::

    [ERROR ODB-0372] Attempt to disconnect iterm clk_local1_delay1/A of dont_touch net clk_tap1_net
    Error: route.tcl, 69 ODB-0372

``check-routed-top`` and ``equiv-routed-top`` therefore have not run, and
``make check`` fails at the top's stages until they route. The added CI time
is measured for the slice only: about 26 minutes for its checks on a shared
machine. For the top, kva_top 08 gives about 11 minutes for ``--only
slack,electrical`` and over 40 minutes for the routing and constraint checks
on four cores, so the top is likely to add more than the slice.

Whole sign-off target
---------------------

``make signoff`` runs outside CI. It builds both levels to GDS, runs the whole
sign-off of the slice and then of the top, one at a time, into
``build/signoff/LEVEL`` (where the top's levels check looks for the slice's
run), and then the project's own checks on the routed levels: Vt mix of each
level, the top's channels, flat timing and the trunk report on the netlists
and SPEF of the two sign-off runs, the activity dump and idle power, the scan
shift test of each routed netlist, and the protocol models (``make model``,
80 s). Every step runs whatever the one before gave, and the target fails if
any failed. The scan tests of the routed netlists (``scan-routed-slice``,
``scan-routed-top``) take the chain lists of the place stages, since those
stages stitch the chains and ``stitch-slice`` and ``stitch-top`` stop on a
placement that is already stitched.

``make signoff`` has not run whole, because the top does not route yet. Of its
steps, the slice's whole sign-off (kva_slice 08), its scan test, its Vt mix
and the models ran on their own.
