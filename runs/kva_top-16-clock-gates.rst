kva_top 16: clock gates at the top
==================================

.. image:: kva_top-16.png

The design review expects synthesis to turn enabled groups of eight bits or
more into clock gates, and the column stops' response queues count on it.
On main's routed top (kva_top 12) the idle window drew 29.499 mW against
163.736 mW at full load, 18.0% against the limit of 15%. Of the 27.5 mW that
the top's own cells drew while idle, 17.5 mW was the internal power of its
11,934 flops, clocked every cycle, and 9.7 mW its clock tree. The top's
synthesis had built no gate at all: ``module kva_top: 0 clock gates for 0
bits``, although the 5,632 queue entries (``g_column[*].u_stop.u_queue.entry``)
are plain enabled registers.

Cause
-----

The slice runs the same synthesis script and gets 1,018 gates, and a column
stop synthesized alone gets 164. We cut the top down with scratch wrappers
and scratch copies of the RTL, which were not committed. The stop went
ungated only where two things met: its clock comes through the scan clock
mux in front of ``clk_eng_root``, and its asynchronous clear comes through the
scan bypass of the column's reset synchronizer, a gate fed by the reset port,
``scan_mode`` and the synchronizer's last flop. With either one removed in a
scratch copy, the whole top gained gates:

================================================ ============ ===========
Scratch synthesis of the top                     Clock gates  Gated bits
================================================ ============ ===========
RTL as it stands                                 0            0
synchronizers without the scan bypass            788          8,570
clock mux replaced by a wire                     730          8,032
bypass removed in the column synchronizers only  0            0
bypass removed in the two root synchronizers     180          1,946
================================================ ============ ===========

No setting of the synthesis script changed the first row. We tried the
constraints as written and without the case analysis on ``scan_mode``, the
reset and scan ports timed on virtual clocks (all port delays on virtual
clocks too), ideal networks on those ports, clocks defined on the mux outputs,
``set_reset_inputs``, the stop kept as a module (``-ports`` and ``-in_place``),
the synchronizers and the clock mux as black boxes, and several design rules.
Each gave 0 gates. A fix in the RTL would touch the scan bypass or the scan
clock mux, which the design review fixes for test, so none was made.

Fix
---

The synthesis of the top was changed to build the column stop apart first
(``tools/synth.sh`` of commit 859a808, which is kept in the history but not in
the flow, for the reasons at the end of this record; the main flow still
synthesizes the top in one piece). It reads the parameters that the top gives the four stops
(``QUEUE_DEPTH=17 COPIES=4``), synthesizes the stop alone with its ``clk`` and
``rst_n`` as ports, at the period of ``clk_eng`` and with 40% of it on the other
ports, and hands the stop's netlist to the top's synthesis in place of
``kva_column_stop.sv``. The registers keep their names inside the top, so the
power dump still finds all 11,934 of them. The stop's
gates come with their test enable tied low, and the floorplan connects all 656
to ``scan_en`` (``scan flops: 9640 swapped, 0 kept plain, 656 clock gates on
the scan enable``). The slice's netlist came out byte for byte as before. Its
stage stamps were brought up to date by hand in this build instead of
rebuilding it, because its inputs changed only in the synthesis scripts.

::

    Note: [SEQ-011] module kva_column_stop: 164 clock gates for 1800 bits, of which 0 keep a
    multiplexer; no gate for 0 bits in small sets and 16 with a late or untimed enable

The clock tree script already hands every net behind an inferred gate to the
tree builder, so each of the 656 gated nets got a tree without a change to
``cts.tcl``. Nearly all of them drive 10 or 11 flops through a single leaf
buffer. The tree builder reported 16.7 ps as the largest slew at a gated flop
and 1.5 ps as the largest skew within a gated net.

Results
-------

Main's column is kva_top 12 as copied into this build. The idle figures come
from ``make idle-power CHECK_TOP_DB=build/kva_top/final.odb
CHECK_SLICE_DB=build/kva_slice/final.odb``. Main's were reproduced at 18.0% by
the commands of that target, run by hand on a copy of main's ``final.odb``.
The cell counts come from one small script run on both databases, which
counts 24 cells fewer than kva_top 12 gives for main.

============================================= ============= =============
Figure                                        kva_top 12    This run
============================================= ============= =============
inferred clock gates at the top               0             656
gated register bits at the top                0             7,200
cells after synthesis                         41,493        36,746
top cells idle (mW)                           27.455        13.396
of which sequential                           17.467        6.614
of which clock                                9.659         6.447
top cells at full load (mW)                   45.570        35.147
idle over full load, both levels              18.0% (FAIL)  10.1% (PASS)
routed cells without fill                     81,065        87,507
routed cell area without fill (um2)           10,624        11,116
hold buffers inserted by the route stage      5,977         15,636
detailed route, first and last round          170,880,      254,561,
                                              12,707        12,309
violations after the final stage              9,449         9,911
============================================= ============= =============

::

    PASS idle_power: idle 15.440 mW over full load 153.312 mW is 10.1% (limit 15%)

Timing at sign-off (``signoff run signoff/kva_top.toml --only slack --out
build/so-gating -j 4``), against the figures that the pending list gives for
kva_top 12:

=============================== ========================= =========================
Check                           kva_top 12                This run
=============================== ========================= =========================
setup, func, SS                 -1.769 ns, 967 endpoints  -0.958 ns, 2,849 endpoints
hold, func, SS                  -0.176 ns, 2,072          -0.176 ns, 2,074
output setup, func, SS          -0.143 ns, 243            -0.144 ns, 256
recovery, func, SS              -0.005 ns, 1              -0.188 ns, 456
removal, shift, WC              -0.028 ns, 2              -0.108 ns, 4
hold, shift, WC                 -0.393 ns, 2,377          -0.516 ns, 2,286
output hold, shift, WC          -0.253 ns, 179            -0.445 ns, 214
=============================== ========================= =========================

The worst setup paths still start at the scan inputs (``scan_in[41]`` to
``u_slice3/scan_in[5]``), and at TT and FF they now end at the new scan order
in the stops' queues (``scan_in[101]`` to ``g_column[1].u_stop.u_queue.entry[405]``,
-0.648 ns at TT). Away from the scan inputs the worst setup path is -0.554 ns,
from the register block on ``clk_cfg`` into the idle monitors
(``u_axi_regs.idle_delay[1]`` to ``g_idle[2].u_idle.delay[1]``), where kva_top 12
reached -0.186 ns. The recovery misses run from ``rst_eng_n`` into the
column synchronizers and the stops behind them, 456 endpoints where there was
one. Setup, recovery, removal and both shift-mode holds are worse than in
kva_top 12, so this layout does not replace it as it stands.

What failed or was not checked
------------------------------

The gates cost hold buffers. The gated flops sit one gate and one leaf buffer
below the column trees, so the tree balancing moved the target of every local
tree about 45 ps later, and the slices' clock pins with it (519 ps against
474 ps). The hold repair then padded the request buses into the slices and
the ingress FIFO inputs, 15,636 buffers against 5,977, and the route's worst
repair path, dispatch into ``u_slice6/req_data0``, fell from -324 ps to
-626 ps. A tree without the leaf buffer behind the small gated nets, or gated
flops left out of the column trees' targets, would be the first thing to try
in ``cts.tcl``. That was not tried here.

``make equiv-routed-top`` failed. The equivalence checker gave no answer (exit 2) after 15
minutes, because it finds no partner for the stops' 656 gates: they come from
the stop's own build, which writes no stages, and the top's stages hold no
hints for them. It found no trace in which an output differs either::

    diagnosis: registers without partner (clock gates): candidate g_column[0].u_stop.clockgate$_1, ...
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

So the new netlist is not yet proved equal to the RTL, and the change stays out of
the flow until the stop's build hands its stages to the check and the tree cost
above is cured. The stop's build would
have to hand its stages to the check as well. Not run: the scan shift test,
the whole sign-off and the routed sign-off checks other than slack. The 978 enabled bits that the top's own synthesis still reports with a late or
untimed enable were left as they are.
