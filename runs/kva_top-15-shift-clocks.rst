kva_top 15: clk_cxl and clk_cfg level with the trunk in shift mode
===================================================================

In shift mode the three muxes of the clock root pass clk_scan. The 10,755
clk_eng registers of the top see it at the end of the trunk, while the 469
clk_cxl and 710 clk_cfg registers took it straight from their muxes, some 400
to 520 ps earlier. The shift constraints count every port from the mean
register arrival, which the clk_eng registers set. The CXL responses therefore
left the block far too early (output hold -253 ps at WC, -308 ps at BC), and
the register block on clk_cfg launched into the idle monitors and the hash long
before those captured (hold -393 ps at WC). Padding either would have cost the
functional setup of the same paths.

Fix
---

Each of u_cxl_mux and u_cfg_mux now takes clk_scan on its clk_test pin through a
chain of BUFx4 SLVT buffers, between the clk_scan input buffer and the mux. That
pin carries a clock in shift mode only, so functional timing never sees the
chains, and the RTL is unchanged. ``flow/kva_top/shift_clocks.tcl`` builds them
in the tree stage once the local trees stand. It times clk_scan in the
functional session for a while (scan_mode at 1 and a clock on the clk_scan
port, both taken back afterwards), measures the mean arrival of each tree's
registers at SS and FF, and lengthens each chain until its tree is level with
the clk_eng registers at FF. The chains are held FIRM and dont_touch.

No length matches both corners. A buffer's delay grows by 1.57 times from FF to
SS, the trunk's, which is mostly wire, by about 1.40 times. We chose to match at
FF and let the two trees come out late at SS. Late costs hold on the CXL and
AXI inputs, the crossings' first stages and the paths into the two trees, which
all have functional slack (at least 120 ps on the cxl_rsp_ready paths and
311 ps on the CXL outputs at SS in run A's sign-off). Early would cost hold on
the register block's paths into the clk_eng logic, which are among the worst
functional setup paths. The first layout (run A below) balanced the chains
between SS and FF instead, and left the CXL outputs 16 ps short at BC and the
cxl_rsp_ready inputs 27 ps short at WC.

The shift-mode hold repair (``flow/kva_top/shift_hold.tcl``) now pads the
ports and every path into the clk_cxl and clk_cfg flops, besides the scan
inputs and the first stages. It still leaves alone the paths between registers
into clk_eng flops, and clk_cfg_out.

Constraints
-----------

In shift mode the reset synchronizers' outputs are bypassed and their flops
are in no chain, so removal at those flops has no effect there. The shift
constraints drop it from rst_eng_n and rst_cxl_n to the ``reset_stage`` flops,
as the functional ones do. The notes on the slices' clk_mc pins now describe
the shift views, which time the clk_mc chains on clk_eng.

clk_cfg_out was tried as a generated clock on its port (clk_scan divided by two,
as the divider runs on clk_scan in this mode). The sign-off's constraint check
refuses it, because the locked limits give no period for it in shift mode::

    fail period/shift clk_cfg_out: 20 ns (at most 10, its master's, where no [[timing.clock]] gives its period_ns)

It therefore stays a data output against the clk_scan budget. The divider's
branch sits ahead of the clk_eng registers, so it misses hold by 56 to 127 ps,
and a pad on it would move the forwarded clock against the AXI pins in
functional mode.

Runs
----

Three layouts were built from main's placement with ``make routed-top`` (four
threads), and each had a quick sign-off, ``signoff run signoff/kva_top.toml
--only slack --out build/so-shift... -j 4``. Run A has the chains balanced
between SS and FF and the old repair scope. Run B has the chains level at FF
and the new repair. Run C is run B with the removal exception, and is the state
of this branch.

Mean register arrival of each tree against the clk_eng registers, from the
sign-off's tables (ps):

===================== ================== ================== ==================
Tree against clk_eng  WC                 TC                 BC
===================== ================== ================== ==================
clk_cxl, main         -470               -406               -372
clk_cfg, main         -524               -442               -400
clk_cxl, run A        +9                 -35                -62
clk_cxl, run B        +90                +29                -8
clk_cxl, run C        +52                -6                 -42
clk_cfg, run C        +48                -6                 -39
===================== ================== ================== ==================

Runs B and C have the same chains (26 buffers on clk_cxl, 28 on clk_cfg). The
clk_eng registers came out 38 ps later at WC in run C after the route stage set
the local trees again.

Sign-off items, worst slack in ps and failing endpoints:

======================= ====================== ================== ==================
Item                    main (kva_top 12)      run B              run C
======================= ====================== ================== ==================
hold/shift/WC           -392.9 (2,377)         -63.1 (1,094)      -73.6 (1,978)
hold/shift/TC           -353.9 (2,385)         -57.3 (2,080)      -73.1 (2,080)
hold/shift/BC           -339.9 (2,435)         -73.5 (2,083)      -65.7 (2,099)
output_hold/shift/WC    -253.0 (179)           -46.9 (1)          -56.4 (1)
output_hold/shift/TC    -309.2 (221)           -84.3 (1)          -91.2 (1)
output_hold/shift/BC    -308.2 (221)           -94.1 (1)          -126.6 (1)
removal/shift/WC        -28.2 (2)              +10.5              +106.9
removal/shift/TC        +10.2                  +17.5              +41.8
removal/shift/BC        -5.0 (2)               -13.7 (4)          +19.2
setup/func/SS           -1,768.7 (967)         -1,757.9 (1,203)   -1,830.2 (1,412)
setup/func/TT           -1,103.7 (104)         -1,081.5 (104)     -1,156.1 (108)
setup/func/FF           -735.9 (104)           -697.0 (104)       -775.9 (104)
hold/func/SS            -175.7 (2,072)         -175.8 (2,072)     -175.8 (2,072)
hold/func/FF            -115.8 (2,106)         -115.8 (2,073)     -115.9 (2,091)
output_setup/func/SS    -143.4 (243)           -143.5 (244)       -143.5 (247)
output_hold/func/FF     +51.2                  +98.9              +99.9
recovery/func/SS        -5.4 (1)               -22.2 (2)          +0.7
======================= ====================== ================== ==================

The register block's paths into the monitors and the hash, and every CXL and AXI
output, now meet shift-mode hold. What is left of hold/shift are the channel
inputs into the slices (``mc5_rsp_valid`` to ``u_slice5/mc_rsp_valid`` and the
like, -74 ps at WC), which miss for the same reason as in functional mode: the
budget counts from the top's mean and the slice's flops sit behind its own
tree. output_hold/shift is clk_cfg_out alone. Run A ended at -72 to -91 ps of
shift hold, with the CXL outputs 16.5 ps short at BC and removal at -31 ps at TC.

Run C's routed netlist passes the scan shift test (``make scan-routed-top``,
104 chains, 13 patterns, no mismatch) and the equivalence check against the
RTL (``make equiv-routed-top``, EQUIVALENT). The early run of the shift
constraints on run B's placed DEF passes its sdc, constrained and exceptions
checks.

Functional timing
-----------------

The chains are not timed in functional mode, but the layout after the tree
stage is not main's, and the route stage takes it differently. Its estimate of
the trunk on global routes reaches slice 0's pin at 646.6 ps on main's tree
database and at 759.8 ps on run C's (first global route, SS), and the first
spine buffer at 264.5 against 359.5 ps after repair. The route stage then sets
the local trees and the divider for a trunk some 100 ps slower than the
extracted one, and its hold repair pads the register block's paths into the
clk_eng logic and the column stops' queues (12,150 hold buffers in run C's route
stage against 5,977 in main's), which lose their setup on extracted wire. The
route stage repeats exactly: main's tree database routed again in this build
gave the same 5,977 hold buffers and 264.5 ps. Moving one cell in the east by a
site did not change the estimate, the chains alone on main's database moved the
slice pin by 20 ps, and the rest comes with the other tree-stage changes,
among them the shift pads (3,935 against 1,824). The functional figures above
therefore move with small changes before routing, in both directions (run B
gained 11 ps of worst setup and run C lost 62 ps).

Layout of run C against main's build: 89,378 cells without fill (81,065),
11,328 um2 (10,623), 20,347 hold buffers (12,082), 54 chain buffers and 9,759
router violations after the final stage (9,449). Picture: kva_top-15.png.

Not run
-------

No whole sign-off, no flat timing or trunk report, no DRC or LVS of the GDS
(the GDS was not streamed again). The chains are sized once, in the tree stage
on placement estimates, and the route and final stages do not set them again.
