kva_top 36: the slice tree without the detour to the shift clock mux, and the top's clock gates on branches of their own
=====================================================================================================================

.. image:: kva_top-36.png

Trial 5 below, which is not on main: the landing checks' equivalence run found
a defect in it (see "The defect" below), and main keeps kva_top 35 run D. Every
run here starts from main at ad1383d (kva_top 35 run D) on four threads, and
the flow changes are kept on a branch of their own until the defect is
mended. The slice is
built again from its clock tree stage. The top's synthesis, floorplan and
placement follow the slice's timing views, so each new slice gave a new
placement of the top (trials 1 and 5); trials 2 to 4 and 6 start from the
placement of the trial before them.

Cause: the slice tree
---------------------

The trunk report of run D put the slices' clk_eng flops at 656 to 721 ps at SS,
of which the slice tree took 245 to 287 ps from the clk_eng pin against the
plan's 200 ps. Followed stage by stage on the routed slice, the path to the
latest sink (the data memory of slot 1) runs::

    port clk_eng                    on the inner edge
    BUFx24  clkbuf_0_clk_eng        at  78.1, 120.3
    BUFx12f clkbuf_leaf_0_clk_eng   at  69.4,  35.2   drives the mux and the tree
    BUFx8   clkbuf_1_0_0_clk_eng    at 101.0,  63.6
    BUFx24  clkbuf_2_1_0_clk_eng    at  98.7,  94.1
    ...     four levels more, back at y = 85 to 103 um

The first buffer below the root stands 85 um south of the pin, and it drives
two loads: the tree and ``u_mc_clock_mux.u_mux``, the shift-mode clock mux at
the outer edge (37.2, 1.5), through which the clk_mc flops take clk_eng in shift
mode. The tree builder traced clk_eng through the mux to the 2,958 clk_mc
flops, all near the outer edge, and built them into the clk_eng tree (the
clk_mc net's own tree in kva_slice 11's tree stage log is one buffer of one
level). That pulled the tree's root toward the outer edge, and every flop and
memory of the slice paid about 110 um of wire down and back and a buffer
level: ten levels, 292 buffers.

The slice's tree stage now takes the mux's clk_eng input off the net before
the tree is built and puts it on the root buffer's output afterwards. clk_mc
then gets a tree of its own from the mux, as in the functional mode.

================================================ ================= =================
Slice figure                                     kva_slice 11      kva_top 36
================================================ ================= =================
clk_eng tree levels / buffers                    10 / 292          7 / 171
clk_eng insertion, tree stage estimate           277.0 to 293.1    206.7 to 226.2
clk_eng from the pin, SS (trunk-slice)           245.4 to 286.6    186.9 to 232.7
clk_eng from the pin, FF (trunk-slice)           161.2 to 186.1    125.1 to 152.9
clk_mc insertion, SS / FF (trunk-slice)          199.5 to 227.5 /  183.2 to 206.0 /
                                                 132.4 to 150.0    121.0 to 136.3
Sign-off slack / clocks / electrical             pass              pass (48, 13, 13)
Setup / hold slack at sign-off                   +5.7 / +10.3      +11.6 / +11.6
SLVT share (routed)                              3.9%              4.0%
================================================ ================= =================

The slice figures of kva_slice 11 are from its whole run in the release run
and from ``make trunk-slice`` on the sign-off's extraction of it; those of
kva_top 36 from ``signoff run --only slack,clocks,electrical`` and ``make
trunk-slice`` on its extraction, on the slice of trials 1 to 4. Trial 5's
slice differs only by its ECO's repair of the channel inputs, which touches no
clock net, and its slack, clocks and electrical checks gave the same figures.
The trunk report reads no on-chip variation derate.

Cause: the top's local trees
----------------------------

The top's tree stage aims each column's local tree at the slices' flops, so
with the faster slice its targets fell from about 700 to 635 to 642 ps on the
tree stage's estimate at SS. Trial 1 (the slice change alone) showed that the
columns could not follow: before any delay buffer, the columns' sinks came at
685, 646, 604 and 681 ps on average. Column 0's latest stop register took its
clock from the column's root at x = 139.5 um through five buffer levels east to
its queue gate at x = 239.4 um, and through the gate's three levels back west to
x = 135.8 um. A gate at a leaf of the local tree puts its registers a whole
tree later than the column's ungated flops. Column 3's four gates stood at the
column's west end, 100 to 124 um from the middle of their registers. The
request buses into slices 3 and 7, timed from column flops still at the old
latency into slice flops 60 ps earlier, then missed by 14 ps at SS.

Trial 2 drives each of the 25 inferred clock gates from its local net's root by
a buffer beside the gate, built after the local tree. Trial 3 also moves each
gate to the middle of its registers' clock pins (or 1 um outside the nearest
edge of a macro, where that middle lies on a slice) before the trees are built.
Trial 4 keeps trial 3's placement, tree and route, and changes the ECO stage:
the launch flop of each path that the setup repair leaves under zero at SS
goes to SLVT, same footprint, and the repair runs once more. Trial 5 adds a
margin to the slice's ECO (below), which gave new slice views and so a new
placement of the top. Trial 6 is trial 5 with every inferred gate on the
regional gates' strong SLVT cell (ICGx8DC) in place of synthesis's ICGx2 on
RVT.

========================================== ======= ======= ======= ======= ======= ======= =======
Figure (tree stage estimate at SS, ps)     run D   trial 1 trial 2 trial 3 trial 4 trial 5 trial 6
========================================== ======= ======= ======= ======= ======= ======= =======
Column targets                             694-702 634-642 633-642 633-642 as 3    634-641 634-641
Column 0 mean sink before padding          665     685     647     629     as 3    626     609
Column 1                                   690     646     648     625     as 3    629     609
Column 2                                   608     604     621     603     as 3    603     589
Column 3                                   632     681     702     644     as 3    638     629
Slice flops                                677-725 614-668 614-668 614-668 as 3    621-667 621-667
clk_eng setup at SS, ECO's final reading   +6.6    -14.4   --      -5.5    +13.7   +2.6    -5.9
clk_cxl setup at SS, ECO's final reading   +19.3   -4.6    --      +1.3    +20.6   --      --
========================================== ======= ======= ======= ======= ======= ======= =======

Trial 2 was stopped after its tree stage, since column 3 came out 20 ps later.
In trial 3 the route stage left column 1's west select into column 0's west
data at -130 ps (the gated flops no longer come a tree later), which the ECO's
repair mended, and the repair stopped a few ps short on three paths, each from
one launch flop into wide logic (``u_hash0.out_target[5]`` into the stage-1
base of both hash units, column 1's push select into its queue). In trial 4
the repair left two paths under zero, the one launch flop it could swap was
``u_dispatch.copy_data[1086]`` (to ``u_slice3/req_data1[151]``), and the second
repair reached +20.6 ps. The router left no violation at either level.

Flat timing of trial 4 (the procedure of checks 03, on the sign-off's
extraction of both levels) met every functional clock but clk_mc, which missed
setup at SS by 9.4 to 10.6 ps on ``mc*_rsp_valid`` into the slices' fill
register (``u_mc_side.fill_data[96]``). The slice's budget counts the channel
inputs from the mean clk_mc arrival at its registers, and the faster slice
tree brought those registers, among the earliest of the clk_mc tree, 15 to 20
ps earlier, while at the top the inputs come from the clk_mc port through its
port buffers. The slice's own timing met them. Trial 5 has the slice's ECO
repair the channel inputs as if they came 30 ps later; it repaired -11.9 ps
and left nothing, and the slice's sign-off slack, clocks and electrical checks
pass again (48, 13 and 13 items).

In trial 5 the ECO's first setup repair reached +7.3 ps on its own reading and
left no path under zero, so no launch flop was swapped; its final reading was
+2.6 ps.

Trial 6 came out of its ECO 5.9 ps short at SS on four endpoints, with shift
hold worse on the flow's own reading, and was not taken further.

Sign-off checks of trial 5
--------------------------

``signoff run --only slack,electrical,parasitics,clocks`` on the top, with the
trial's slice views (the two figures are the 'tool:' rows)::

    PASS  electrical   13 of 13 items passed, 534 s
    PASS  parasitics   6 of 6 items passed, 542 s
    OPEN  slack        44 of 48 items passed, 542 s
          fail output_setup/func/SS: -0.09418 ns (at least 0), u_slice4/mc_req_last to mc4_req_last; 111 of 2572 endpoints miss
          fail hold/func/SS: -0.12785 ns (at least 0), mc4_rsp_valid to u_slice4/mc_rsp_valid; 2072 of 28676 endpoints miss
          fail hold/func/TT: -0.10323 ns (at least 0), mc6_rsp_valid to u_slice6/mc_rsp_valid; 2072 of 28676 endpoints miss
          fail hold/func/FF: -0.09444 ns (at least 0), mc6_rsp_data[254] to u_slice6/mc_rsp_data[254]; 2072 of 28676 endpoints miss

Shift-mode hold read as met at every corner (trial 4 too), but that reading
does not stand: see "The defect" below. Functional setup and hold meet at every
corner but on the two channel-port 'tool:' rows, which read a little better
than on run D (output setup -94 ps on 111 endpoints against -105 ps on 1,911).

The clocks check of the same run passes (13 of 13 items, 62 minutes). The run's
figures give the clk_eng registers' mean arrival at 621.6 ps at SS (clk_cfg
741.9, clk_cxl 235.8)::

    PASS  clocks       13 of 13 items passed, 3705 s
    figures: period_ns=0.833 setup_slack_ns=-0.09418 hold_slack_ns=-0.12785

The project's own checks on trial 5's final databases::

    PASS vt_mix: SLVT 1897 of 47522 cells, 4.0% (limit 32.0%); LVT 2093, RVT 43532
    PASS vt_mix: SLVT 13010 of 78422 cells, 16.6% (limit 32.0%); LVT 4906, RVT 60506
    PASS channels: 8 blocks, widest channel 11.964 um across and 11.880 um up (limit 12.0 um), faults:
    PASS kva_slice-router-drc: no router violations
    PASS kva_top-router-drc: no router violations

Flat timing and the trunk report on trial 5, with the sign-off's extraction of
both levels (``--only`` runs above):

==================================== ================= =================
Figure                               run D             trial 5
==================================== ================= =================
Flat clk_mc setup, SS, worst of 8    +4.3 ps           +8.3 ps
Flat clk_mc hold, FF                 +14.3 ps          +13.2 ps
Flat clk_eng setup, SS               +7.4 ps           +14.2 ps
Flat clk_cxl setup, SS               --                +6.8 ps
Flat clk_scan hold, SS / FF          -10.4 / -30.6 ps  void (see below)
Slice flops, clk_eng, SS             656 to 721 ps     581 to 669 ps
Skew inside a slice, SS              58.5 to 59.8 ps   62.0 to 64.3 ps
Top's clk_eng sinks, SS              542 to 724 ps     513 to 710 ps
Skew across the hierarchy, SS        182.0 ps          197.1 ps
clk_cfg insertion, SS                762 to 795 ps     722 to 755 ps
Gate enables, setup / hold, SS       +249 / +342 ps    +358 / +268 ps
Slice flops, clk_eng, FF             481 to 528 ps     430 to 497 ps
Skew inside a slice, FF              41 to 42 ps       43 to 45 ps
Skew across the hierarchy, FF        132.5 ps          145.5 ps
clk_mc insertion, slice 0, SS        203 to 231 ps     187 to 210 ps
==================================== ================= =================

What this layout gains and what it loses
----------------------------------------

Against run D, trial 5 meets clk_cfg's 770 ps at SS, brings the slices' flops of columns 2
and 3 within 650 ps at SS (643 to 649 ps; columns 0 and 1 at 657 to 669 ps),
and leaves every functional clock more margin in flat timing. It loses on two
figures of the trunk report. The skew inside each slice, which met at 58.5 to
59.8 ps, is now 62.0 to 64.3 ps against 60: the slice alone reads 45.9 ps from
its pin (186.9 to 232.7 ps, the data memories latest), and the memories' clock
buffers, which balanced them against the old, deeper tree, now put them last.
The skew across the hierarchy grows from 182.0 to 197.1 ps: the divider's
clock pin came 29 ps earlier (513 ps) with the slices, while the latest top
sink, a column 0 west data register behind the west gate, whose 176 registers
reach from the spine up the channel to the north edge, came only 14 ps
earlier (710 ps). Both stay open in the README, with their causes.

The defect: an open shift-clock input
-------------------------------------

The landing checks (``make -j3 check`` from a clean clone of the merge) ran
the equivalence checker on the routed slice, and it refused the netlist::

    Verdict: REJECTED (exit 3): candidate-undriven-net equiv/netlist.v:156036: instance
    clone_1_u_mc_clock_mux_u_mux (AO22x2_ASAP7_75t_SL), open pin B1 has no source and is compared

The tree builder cloned the shift-mode clock mux while its clk_eng input was
off the net, and the clone drives the clk_mc side's clock gate
(``u_mc_side.u_clock_gate.u_icg``). The tree stage puts clk_eng back on the
original mux only, so in shift mode the registers behind that gate take no
clock. The sign-off checks run here (slack, clocks, electrical, parasitics)
do not look for an undriven input, and with those registers unclocked in shift
mode the shift-mode hold figures of trials 4 and 5 and flat timing's clk_scan
figures are void. The functional figures stand, since the mux selects clk_mc
there and its clk_eng input is not used. The tree stage must put clk_eng on
every copy of the mux the tree builder leaves, and check that none is open,
before this layout can be taken; that and a new run are left to the next
stop.

Not run
-------

The whole sign-off, drc, idle power, the scan shift test and the views have
not been run on this layout. A routing check of trial 5 alone found 32 M5
end-of-line keep-out faults against the slice abstract (16 on run D), at other
places (the first at 92.556, 261.426 um on slice 0's north edge), not yet
looked at. The whole run of run D (make signoff
on a clean clone of ad1383d) was stopped when this layout was chosen: its slice
run gave SIGNOFF PASS with 28 checks passed (kva_slice 11 again), and its top
run had passed every check it reached (lock to ir, slack open on the pending
rows only) when it was stopped in the drc check.
