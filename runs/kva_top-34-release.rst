kva_top 34: ready inputs on SLVT and the release run
====================================================

.. image:: kva_top-33.png

The layout is that of kva_top 33 (run D) with one change in the ECO stage, so
the picture above is unchanged. Flat timing of run D missed clk_mc setup by
0.1 and 0.8 ps on ``mc0_req_ready`` and ``mc4_req_ready`` and by less than a
picosecond of margin on the other six. Each of these pins loads the enables of
its slice's 200-bit request register, and the slice's own path from the pin
leaves no room. The top's share of the path is its port buffer, a BUFx2 in
RVT, so the ECO stage now swaps the eight ready buffers to the SLVT BUFx2 of
the same footprint before its setup repair (9e46268). The rest of the ECO is
unchanged: 5,213 cells new or resized against 5,205 in run D, and the same
5,114 hold buffers.

================================== ================= =================
Flat timing, SS / FF               kva_top 33 run D  kva_top 34
================================== ================= =================
clk_mc setup, worst of eight       -0.8 ps           +4.3 ps
clk_mc hold at FF                  +14.3 ps          +14.3 ps
clk_eng setup                      +4.4 ps           +7.3 ps
clk_cxl setup                      +0.7 ps           +0.7 ps
clk_scan hold, slow / fast         -1.3 / -29.7 ps   -10.3 / -31.2 ps
================================== ================= =================

The price is in shift mode. The faster ready buffers take 9 ps off the shift
hold of the same inputs, which the sign-off reads as -10.0 ps at WC where run D
gave -1.5 ps. Both are in the pending row of the channel inputs' shift hold,
which the next section explains.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran once on a clean clone of 9e46268
with its build folder outside the checkout. Every stage of both levels was up
to date but the top's ECO, final and GDS stages, which the new ECO script
reran. It took 160 minutes on four threads: about 12 for those stages, 56 for
the slice's whole sign-off, 85 for the top's and 8 for the project's own
checks.

============================= ===================================
Step                          Verdict
============================= ===================================
kva_slice, whole sign-off     SIGNOFF PASS, 28 passed
kva_top, whole sign-off       SIGNOFF FAIL (see below)
Vt mix                        PASS, slice 3.9%, top 20.2% SLVT
Channels                      FAIL, 12.012 um across (12 um)
Flat timing                   FAIL, shift hold only (table above)
Trunk report                  FAIL at SS, see doc/plan.rst
Activity dump and idle power  PASS, 6.9% (estimate)
Scan shift, slice and top     PASS, 12 and 104 chains
Protocol models               PASS
============================= ===================================

The top's whole run gave::

    OPEN  slack        41 of 48 items passed
    OPEN  drc          2 of 3 items passed
            error run: deck.drc stopped early: no output
    OPEN  routing      4 of 5 items passed
            error rules: cannot read the rule checker's report .../routing/tile21.rpt
    ERROR mutants      0 of 1 items passed
            error run: signoff itself failed (OSError(28, 'No space left on device'))
    FAIL  levels       1 of 2 items passed
            fail pending/*: nothing fails under the pending row kva_top:levels:*: remove the row
    PASS  goals        4 of 4 items passed
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row kva_top:record:*: remove the row
    SIGNOFF FAIL kva_top (not signed off): 24 passed; failed: mutants, levels, record;
      open: routing, drc, slack

The machine's disk filled 80 minutes into the run, with the build folders of
earlier trials beside it, so drc, routing and mutants stopped on errors that
say nothing of the design. Those folders were removed and the three checks
were run again on the same checkout and build, in a folder of their own
(below). The levels check passes: the slice's whole run of this release run
stands where it looks, on the same GDS and RTL. The record check passes its
own item and wrote the top's 22 figures into runs/signoff.csv. Both rows were
taken out of the pending list. Everything else passes: gate-level runs 22 of
22 on the integrated netlist, bench 24 of 24, coverage, equivalence, the RTL
match, crossings, power, IR, LVS, electrical, clocks and constraints.

Slack is open under three pending rows, all on the channel ports:

============================== ========= ========= =========
Sign-off slack (ns)            SS / WC   TT / TC   FF / BC
============================== ========= ========= =========
Setup, every mode              met       met       met
Channel outputs, setup         -0.105    met       met
Channel inputs, hold (func)    -0.132    -0.108    -0.100
Channel inputs, hold (shift)   -0.010    -0.022    -0.033
Everything else, hold          met       met       met
============================== ========= ========= =========

The two functional rows time the channel ports from the clk_mc port, because
clk_mc reaches no register of the top and the port budgets leave blocks' flops
out of the mean arrival. Flat timing with the slices' netlists now meets every
clk_mc setup and hold on the same layout, so both stand as 'tool:' rows.

The shift-mode row is a real miss. Its budget counts from a top register's
clk_scan arrival, 483 ps at BC, while the slices' clock mux puts their clk_mc
flops on the clk_eng pin, which the trunk reaches at 390 ps, and the flops take
their edge about 187 ps after that. The miss is therefore the skew across the
hierarchy in shift mode. Pads on the inputs cost the same paths' functional
setup (kva_top 31, kva_top 33 run C), so it closes with the trunk, not at the
ports.

Rerun of drc, routing and mutants
---------------------------------

``signoff run --only drc,routing,mutants`` ran on the same clean clone and
build of 9e46268, into a folder of its own, with 56 GB of disk free::

    OPEN  routing      4 of 5 items passed, 1207 s
            fail rules/Lef58EolKeepOut/M5: 16 in .../routing/violations.txt:
              inst:u_slice0 and net14538 at 82.752 261.426 um, ... and 13 more
    PASS  mutants      2 of 2 items passed, 2755 s
    FAIL  drc          3 of 4 items passed, 5556 s
            fail pending/*: nothing fails under the pending row kva_top:drc:*: remove the row
            note: the deck ran on 438 of the die's 2187 windows; --seed draws others

The routing check finds the same 16 end-of-line faults as on kva_top 33, two at
``mc_req_data[90]`` of each slice, under their pending row. The mutants check
catches 26 of 30 and 16 of 20 with the testbench of 9e46268, the same
survivors as before; with bench 06's tests the landing run on 35c60e8 catches
28 of 30 and 18 of 20. The drc check passes: its one failing item is the
pending row, which is now taken out. This is the first whole drc run of the top
since kva_top 17, whose 516 M4.S.2, 130 M4.W.5 and 2 M7.AUX.3 markers are gone
with the FIFO macros' LEF copy (kva_top 23) and the trunk's M7 drawn at least
width (kva_top 21). The deck reads 438 of the die's 2,187 windows, as the
sign-off draws them.

Release bars
------------

The release bars compare a run's figures with the record, so they cannot run
in the recording run. ``signoff run --release`` on the slice ran afterwards on
the same clone, with the figures that the release run recorded, and took 59
minutes::

    PASS  mutants      2 of 2 items passed, 3508 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS kva_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --release`` on the top ran later on the same clone and build,
into a folder of its own, and took 146 minutes::

    FAIL  slack        41 of 48 items passed, 1423 s
    FAIL  routing      4 of 5 items passed, 5704 s
    PASS  mutants      2 of 2 items passed, 6136 s
    FAIL  drc          3 of 4 items passed, 8737 s
            fail pending/*: nothing fails under the pending row kva_top:drc:*: remove the row
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row kva_top:levels:*: remove the row
    FAIL  record       24 of 25 items passed, 0 s
            fail pending/*: nothing fails under the pending row kva_top:record:*: remove the row
    SIGNOFF FAIL kva_top (not signed off): 25 passed; failed: routing, drc, slack,
      levels, record; not applicable: frozen, antenna, rebuilt, faults

The top fails the release bars, as expected. Slack fails on the three pending
rows of the channel ports and routing on its row of 16 end-of-line faults,
with the same figures as the release run (channel outputs' setup -105 ps at
SS, channel inputs' hold -132 / -108 / -100 ps, shift hold -10 / -22 / -33 ps
at WC / TC / BC), since the release bars allow no pending row. Drc, levels and
record fail only on rows of the release commit's pending list that the release
run had shown to pass and that were taken out after the tag: drc passes its
deck on 438 windows, levels finds the slice's passing run, and the record
check finds 24 of the top's figures within their release bars. Every other
check passes, gate-level runs (22 of 22), mutants, coverage, power, IR, LVS
and clocks among them.

Not run or open
---------------

The top is not signed off. The trunk report misses at SS on the slices'
flops (667 to 737 ps against 650), the skew across the hierarchy (196 ps against
120, and 126 ps at FF) and clk_cfg (763 to 798 ps against 770), as in run D.
The channels are 12 nm over. Idle power comes from the placed netlists, so its
6.9% is that of run D. Gate-level runs with the testbench's shift-mode run
(bench 06), which came after 9e46268, passed 24 of 24 at the top and 24 of 24
at the slice on this layout, in runs of their own.
