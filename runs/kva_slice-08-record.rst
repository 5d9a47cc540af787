kva_slice 08: whole sign-off with the record
============================================

The whole run of kva_slice 07 read a GDS with two misplaced data macros, so the
slice had no row in ``runs/signoff.csv`` yet. We streamed the GDS again from
the same final database with the mended merge (``make gds-slice``) and ran
``signoff run signoff/kva_slice.toml --record --out build/so-slice-whole -j 4``
once, whole, on the routed slice. It took 43 minutes, with the machine shared.

The run wrote 22 figures to ``runs/signoff.csv``, which is committed as the
command wrote it. Its verdict is SIGNOFF FAIL with 25 checks passed, and the
one failure is the record row itself, which sign-off now wants removed::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/run: nothing fails under the pending row kva_slice:record:run: remove the row
            note: 22 figures were written to runs/signoff.csv, not compared

Without that row the verdict is SIGNOFF OPEN, on the testbench's two rows:

============ ======= ===================================================================
Check        Result  Figure and cause
============ ======= ===================================================================
gatesim      open    0 of 22: every test stops on ``head_before_storage`` in the column
                     stop's response queue, before the first reset
mutants      open    25 of 30 caught (83.3%, 85% needed), control mutants 80%
record       fail    only the stale row; the figures are now recorded
============ ======= ===================================================================

Passed: lock, placement, size, structure, grid, design, equiv, lvs, crossings,
macros, rtl, routing, coverage, bench, parasitics, electrical, slack, corners,
power, ir, drc, exceptions, constrained, clocks and sdc. Not applicable: frozen,
antenna, rebuilt, levels, goals and faults.

================================ ==================== ====================
Figure                           kva_slice 07         This run
================================ ==================== ====================
setup, func SS (ps)              +11.3                +11.3
hold, shift FF (ps)              +6.4                 +6.4
drc markers                      M4.S.2 on the old    0
                                 GDS
lvs                              failed, old GDS      7 of 7
power (mW)                       29.1                 29.2
static drop                      passes               0.44% (3.05 mV)
cells placed, area (um2)         --                   47,521, 9,190
mutants caught                   24 of 30             25 of 30
================================ ==================== ====================

The pending row for the mutants still gives 24 of 30 (80%) and six survivors.
This run caught 25, and the five survivors of the main set are two in the line
state and the lane's flush pick (mutants 4 and 6), the channel gate's enable
(18), the in-flight table's parked test (19) and the write-back valid's reset
(24).
