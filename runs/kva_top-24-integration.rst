kva_top 24: integration of the revision on the 3 to 1 outline
==============================================================

.. image:: kva_top-24.png

The reshaped slice (run kva_slice 10), the 3 to 1 top with its trunk balanced
on the sign-off's extraction (runs kva_top 21 and 22), the ECO stage, the slice
abstract with every pin open and the FIFO macros' LEF copy (run kva_top 23)
were merged with three RTL changes made against the top of run kva_top 17: the
request copies along the spine (kva_top 18), the engine reset's root
synchronizer with four release stages (kva_top 19) and the clock gates on the
top's wide registers (kva_top 20). Each RTL change had routed on the 894 um
outline with the old slice. Together on the new outline they did not.

Global route
------------

All four runs below use the same slice, floorplan scripts, trunk and ECO stage,
and differ only in the RTL. Overflow is after the repair at global route, WNS is
the flow's clk_eng setup at SS on global routes after that repair.

===================================== ======== ========== ====== ========================
RTL                                   Overflow WNS (ps)   Cells  Detailed route
===================================== ======== ========== ====== ========================
A: copies, reset stages, clock gates  1,707    -300.1     87,604 6,543 after 12 passes,
                                                                 stopped
B: reset stages, clock gates          460      -261.8     87,424 5,361 after 12 passes,
                                                                 stopped
C: reset stages alone                 609      -486.3     85,757 not run
D: none of the three                  50       -333.1     81,411 see below
===================================== ======== ========== ====== ========================

In run A, 827 of the overflow lay at column 2's pins (x = 560 to 580 um) and
803 at the west end of the spine (x = 40 to 60 um), where the slices' scan
wires enter it (doc/plan.rst, Spine wiring). Run B's hot spot was column 2
alone, on the stop's west data and response data, whose paths the repair had
strung with long rebuffer chains. Run C shows the same hot spot (510 of 609
tracks) without the gates, so the reset change, not the gates, brings it, and
the copies add the west end. Run kva_top 19 had already seen the reset change
alone fail to route on the old outline (24,989 violations after routing). The
cause in the release stages was not found in this run.

Detailed routing of runs A and B went up and down between 3,700 and 9,600
violations from the fifth pass on, so both were stopped. Run D is the flow as
it landed: the RTL of kva_top 17 with everything else of the revision.

The three RTL changes therefore stay out of main's RTL, each in the history
with its record, and the misses they cured stay open: setup at SS on the
request buses, recovery from rst_eng_n and idle power.

Run D
-----

Run D was taken to the final database and GDS (commit 89abd7a, the picture
at the head of this record). Its route converged to 852 violations after the route stage, and
the router named their cause: wires over the slices' pins and metal that do
not move, most over u_slice2. The final database keeps 736. The top of run
kva_top 22 on this outline, routed with the earlier opened abstract and
without the ECO stage, had left none. A trial of run D with the earlier
abstract (without each pin's own wire) placed differently, overflowed by 37
tracks and was still at 25,320 violations after eleven passes, so it was
stopped.

=================================== ================== ==================
Figure                              kva_top 17         kva_top 24 (run D)
=================================== ================== ==================
Die                                 894.078 x 238.68   802.062 x 267.84
Cells after route                   70,103             81,417
Hold buffers from the ECO stage     --                 5,478
Router violations, final            1                  736
Setup at SS, sign-off (ns)          -0.233 (1,297)     -0.132 (799)
Setup at TT, sign-off (ns)          -0.006             met
Recovery at SS, sign-off (ns)       -0.102             met
Slew, sign-off                      3 pins over        met
Shift hold WC / TC / BC (ns)        -0.068 / -0.050 /  met / -0.005 /
                                    -0.108             -0.031
clk_cfg_out shift hold (ns)         -0.006 WC          -0.005 TC
=================================== ================== ==================

The sign-off's check (``--only macros,grid,slack,electrical``, 11 minutes)::

    PASS  macros       11 of 11 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        40 of 48 items passed
    fail setup/func/SS: -0.13192 ns, u_dispatch.req_data0[1]$_DFFE_PP_/QN to u_slice3/req_data0[1]; 799 of 27309 endpoints miss
    fail hold/func/SS: -0.13987 ns, mc3_rsp_valid to u_slice3/mc_rsp_valid; 2072 of 27131 endpoints miss
    fail hold/shift/BC: -0.031059 ns, mc0_rsp_data[191] to u_slice0/mc_rsp_data[191]; 2078 of 36957 endpoints miss
    fail output_hold/shift/TC: -0.004692 ns, u_clock_root.cfg_divider$_DFF_PN0_/QN to clk_cfg_out

The worst setup path is still the request bus into slice 3, 101 ps better
than on the 894 um outline, since the spine is shorter. clk_cfg_out's shift
hold, which the ECO stage had met on kva_top 23, misses by 5 ps at TC here.

The trunk report on the sign-off's extraction of both levels (``make
trunk-report`` with the slice's whole run of kva_slice 11 and this top's
SPEF):

==================================== ============ ============ ==========
Figure                               SS           FF           Limit
==================================== ============ ============ ==========
Slice flops, clk_eng insertion (ps)  673 to 740   494 to 542   650
Skew inside a slice (ps)             61.2 to 62.1 42.1 to 42.7 60
Skew across the hierarchy (ps)       196.6        118.0        120
clk_cfg insertion (ps)               768 to 806   met          770
clk_cfg to clk_eng setup (ps)        -28.9        +185.3       0
clk_mc insertion / skew (ps)         246 / 28.6   163 / 18.0   380 / 60
Gate enables, setup / hold (ps)      +264 / +341  met          0
==================================== ============ ============ ==========

The divider's clock pin is the earliest clk_eng sink at 543.6 ps, 197 ps
ahead of the latest slice macro, which sets the skew across the hierarchy at
SS. Every FF figure is met.

Flat timing (``make flat-timing`` on the same netlists and SPEF, both modes
at SS and FF) agrees with the sign-off on clk_eng (setup -130.8 ps at SS into
slice 3, hold +12.1 ps at FF) and gives the channel ports, which the sign-off
times from the clk_mc port. Every clk_mc hold is met (+14.3 ps at FF), but
clk_mc setup at SS misses by 0.9 to 2.5 ps on the mc*_req_ready inputs into
u_mc_side.mc_req_data of each slice, and clk_cxl setup by 1.4 ps on a CXL
input into an ingress FIFO macro. In shift mode it reads clk_cfg_out's hold at
-50.4 ps (SS) and -40.6 ps (FF), against the sign-off's -5 ps at TC. The two
count the port's budget from different clock references, and the gap was not
settled in this run.

The other own checks on the final database: Vt mix 13.7% SLVT (PASS), the
scan shift test through all 104 chains with 128,720 flops probed (PASS), and
the channels at 12.012 um across, 12 nm over the limit (FAIL), because the
import step moves each slice by up to a track pitch onto the tracks and
neighbouring slices move apart. Idle power on the final databases of both
levels is 30.203 mW over 160.169 mW, 18.9% (FAIL, estimate on typical-only
SRAM models). Run on the placed databases, which ``make idle-power`` reads by
default, the same script gave 4.0%, since placed databases carry no clock
tree; only the figure on the final databases counts.

Not run
-------

The sign-off's routing check of run D (``--only routing``, 12 minutes)
against the slice abstract with every pin open::

    OPEN  routing      3 of 40 items passed, 711 s

It lists 1,147 faults (end-of-line spacing on M6, cut spacing on V3 to V6,
corner spacing and cut shorts), 550 of them against the slices' own shapes.

Runs A to C were not signed off. Run D's whole sign-off, its drc and IR drop
were not run.
