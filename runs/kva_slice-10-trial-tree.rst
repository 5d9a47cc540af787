kva_slice 10: 3 to 1 outline and a trial of the clk_eng tree
============================================================

.. image:: kva_slice-10.png

The slice is reshaped from 200.016 by 107.19 um to 177.012 by 121.77 um
(3,238 sites by 443 rows), so that the top of four columns comes to 802.062 by
267.84 um, 2.99 to 1 (see Utilization and outline in the specification).
clk_eng now sits at the middle of the inner edge (x = 88.524 um), above the tag
macro. It stood at x = 78.8 um on the old outline. The macros keep their
places relative to the lane column, and ``make check-slice`` passes every
target on the placed slice (58.7% of 14,935 um2 before the tree). A LEF of the
placed slice went to the top's floorplan before the tree work started.

The slice's clk_eng tree was 217 to 312 ps with 74 to 78 ps of skew in the
flat timing of the top, and the plan now wants about 200 ps with at most 50 ps
over every register and macro clock pin. We timed every tree below on the
sign-off's own extraction. The parasitics check of ``signoff run --only
parasitics`` extracts the final layout with the kit's ``rcx_patterns.rules``
(one set for all corners) and its own via resistances, and writes
``parasitics/SS.spef``. The latency of each clk_eng sink is read from that SPEF
at SS without the 5% derates, as in the trunk report. The flow's own extraction
(``extract_parasitics`` with the same rules) gave the same figures within 2 ps
on the trial tree, so variants in between were judged on it.

Stock tree on the new outline
-----------------------------

main's tree stage on the new outline gives 239.1 to 297.0 ps with 57.9 ps of
skew. The tree builder stacks eight levels above the clock gates, most of them
with a fanout of two, about 28 ps each. The data macros come earliest, because
the stage hangs each macro on the nearest leaf that drives a clock pin, and most
leaves drive the 1,018 clock gates, 40 to 55 ps ahead of the gated registers::

    clkbuf_0 24.8  leaf_0 30.7  1_0_0 25.4  2_1_0 26.3  3_2 32.8  leaf_6 31.9
    leaf_74 33.1   clockgate 39.5   at the register 297.0 ps

Trial: a tree drawn by hand
---------------------------

The trial (commit 6d55973, ``flow/kva_slice/cts.tcl`` there) draws clk_eng
in strong SLVT buffers: a root at the pin, a centre buffer, four mids over the
quarters, and 64 taps over equal groups of 16 clock gates, found by halving
the gates along the longer side. The 1,071 registers without a gate take a
buffer of their own on a tap, as a gate would, and the builder builds clk_mc
alone. Its delays on the extraction, in ps at SS:

======================== ======= =========================================
Level                    Delay   Note
======================== ======= =========================================
port (BUFx2 driver)      13
root, BUFx24             26      one wire of 57 um to the centre, 7 ps
centre, BUFx24           29      four wires to the mids, 10 ps
mid, BUFx24, 16 taps     37      wires to the taps, 10 to 20 ps
tap, BUFx24, 16 gates    48      input slew 51 to 75 ps
gate or plain buffer     20-30
======================== ======= =========================================

========================== ========== ======== =============== ====== =====
Tree                       Extraction Read     clk_eng (ps)    Median Skew
========================== ========== ======== =============== ====== =====
stock, this outline        sign-off   trunk    239.1 - 297.0   --     57.9
drawn, with centre (m7)    sign-off   late     197.4 - 251.9   213.4  54.5
drawn, no centre (v3)      flow       late     175.6 - 251.4   202.7  75.8
builder, macros buffered   flow       late     262.0 - 286.9   270.4  24.9
builder, macros buffered   sign-off   trunk    245.4 - 286.6   --     41.2
========================== ========== ======== =============== ====== =====

"trunk" is the trunk report (earliest early to latest late arrival), "late"
the late arrival at every pin. Variant v3 is the trial without the centre
buffer, with plain registers behind BUFx16f in groups of at most 30 um and up
to eight such buffers on a tap. Its script was a copy of the trial's and is
not committed.

Without the centre the root drives four wires of up to 130 um, and the far
mids see 96 ps of slew. Wide wires (0.12 um on M5, 0.16 um on M6) on the root
and mid nets did not help: the slews at the mids stayed at 65 to 103 ps,
because the wide wire carries more capacitance. The median reaches about
200 ps, but the latest registers do not, and the groups of plain registers at
the lane's line state (``valid_q``, ``dirty_q``) come last.

The drawn tree failed for a second reason. Hold repair at the tree stage padded
5,900 scan inputs with 7,700 to 7,900 buffers, twice the 3,749 of the stock
tree, and the routed slice came to 66.6 to 67.5% against 62%. The flow's
estimates of the drawn tree spread the registers over 50 ps and more, which
is what the scan chains see. The drawn tree is therefore not in the flow.

In the flow: builder with buffered macros
-----------------------------------------

The tree stage keeps the builder and changes the macros alone. A macro on a
leaf that feeds clock gates now gets a BUFx12f at its pin, which takes about a
gate's delay, and a macro on a leaf that drives registers directly stays on
it. On the final layout the slice tree is 262.0 to 286.9 ps at SS with 24.9 ps
of skew on the flow's extraction, and the macros lie at 269.5 to 286.9 ps,
inside the registers' range.

On the sign-off's SPEF the trunk report (``make trunk-slice``, which takes the
earliest early and the latest late arrival) gives::

    PASS SS clk_eng slice: 12828 sinks, insertion 245.4 to 286.6 ps, skew 41.2 ps
    PASS SS clk_mc slice: 2958 sinks, insertion 199.5 to 227.5 ps, skew 28.0 ps
    PASS FF clk_eng slice: 12828 sinks, insertion 161.2 to 186.1 ps, skew 24.9 ps
    PASS FF clk_mc slice: 2958 sinks, insertion 132.4 to 150.0 ps, skew 17.6 ps

The routed slice holds 9,275 um2 (62.1%), the router leaves no violation, and
``signoff run signoff/kva_slice.toml --only slack,electrical,macros,grid,routing
--out build/so-slice-tree`` passes all five checks::

    PASS  grid         7 of 7 items passed, 37 s
    PASS  routing      5 of 5 items passed, 497 s
    PASS  macros       11 of 11 items passed, 498 s
    PASS  electrical   13 of 13 items passed, 552 s
    PASS  slack        48 of 48 items passed, 553 s
    figures: wire_length_um=3.3915e+05 period_ns=0.833 setup_slack_ns=0.005665 hold_slack_ns=0.010251

Setup is +5.7 ps at SS, +100.4 ps at TT and +139.9 ps at FF, hold +10.3 ps at FF
in functional mode and +11.6 ps in shift mode.

ECO stage
---------

``flow/kva_slice/eco.tcl`` runs between route and final, once per mode. It
extracts the routed database, counts slew, capacitance and fanout violations,
hold misses at both corners and, in functional mode, setup misses, and passes
a database with none on unchanged (written before the extraction, which drops
the router's patches). Otherwise it runs ``repair_routed_timing`` and routes
once more before saving. On this build both modes passed unchanged::

    eco func: nothing misses, the database goes on unchanged
    eco shift: nothing misses, the database goes on unchanged

On the routed database of variant v3 it found a hold miss of 2.2 ps,
inserted buffers, routed them with no violation and left nothing::

    eco func: repairing hold -2.2 ps
    [INFO DRT-0199]   Number of violations = 0.
    eco func: left nothing

Whole sign-off
--------------

``signoff run signoff/kva_slice.toml -j 4`` ran on this layout with the
default folder, beside other engineers' runs. It took 91 minutes and ended::

    FAIL  record       23 of 24 items passed, 0 s
            fail wire_length_um: 3.3915e+05, recorded as 3.4696e+05 (within 6.94e+03)
    SIGNOFF FAIL kva_slice (not signed off): 27 passed; failed: crossings, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every layout, timing, testbench and goal check passed, among them drc, lvs,
equiv, gatesim (22 of 22), mutants, slack, clocks and goals
(``die_area_um2`` 21,555 against 21,700). The static drop is 0.46% on VDD and
0.47% on VSS against 0.5%, and power 28.9 mW (estimate: typical-only SRAM
models). The record check fails because the new outline shortens the wire by
2.3%, more than the 2% that runs/signoff.csv allows against the figures of
kva_slice 09. It passes once a whole run with ``--record`` writes the new
figures.

Its crossings check failed on one item. The scan stitcher orders the flops by
place, and on the new outline the third clk_mc chain ends on
``u_mc_side.next_data[27]`` instead of the fill data register, which the
configuration named among the chain ends wired to ``scan_out``::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_mc_side.next_data[27] (clk_mc) to scan_out[11] (clk_eng)
    fail other/u_fill_fifo.storage: u_mc_side.fill_data: matches no crossing that an earlier entry has not taken

The entry now names ``u_mc_side.next_data`` in place of ``u_mc_side.fill_data``,
and ``--only crossings --out build/so-slice-cross`` passes (10 of 10 items).

Before and after
----------------

============================= ================ ================
Figure                        kva_slice 09     This run
============================= ================ ================
outline (um)                  200.016 x 107.19 177.012 x 121.77
top die (um)                  894.078 x 238.68 802.062 x 267.84
top aspect ratio              3.75             2.99
free core (um2)               14,802           14,935
routed cell area (um2)        9,281            9,275
routed utilization            62.7%            62.1%
clk_eng latency, SS (ps)      219.2 - 275.0    245.4 - 286.6
clk_eng skew, SS (ps)         55.7             41.2
clk_mc latency, SS (ps)       206.9 - 230.4    199.5 - 227.5
sign-off setup, SS (ps)       +11.3            +5.7
sign-off hold, FF (ps)        +6.4             +10.3
router violations             0                0
============================= ================ ================

The latencies of kva_slice 09 are its sign-off SPEF read by the same trunk
report.

Open
----

The slice tree stays above 200 ps with one clk_eng pin. From the trial's
delays, the pin, the root and the long wires to the mids cost about 65 ps
before the first mid, and clk_eng pins along the inner edge, each fed from the
column's gate at the top and driving its own mids, would take most of that
out. That is an estimate from the trial and was not built. The crossings fix
was checked with ``--only crossings`` alone, after the whole run, and the
figures are not yet recorded with ``--record``. The drawn tree's
extra hold padding on the scan chains was not traced further. The top was not
floorplanned on the new abstract here, so its size is the arithmetic of its
floorplan stage, not a run.
