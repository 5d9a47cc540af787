bench 04: design assertions at start-up in the top's gate-level runs
=====================================================================

The sign-off's gate-level check of the top runs the eleven runs of the
testbench on the top's synthesized and routed netlists, each from three random
start states and from all ones. In the synthesized netlist the slices are
simulated from their RTL, assertions included, inside the top's cells. Every
run on the routed netlist passed, but every run on the synthesized netlist
failed from the first random start, at time zero::

    fail synth/test=misses: fails from seed1: %Error: kva_lane.sv:795: Assertion failed in kva_tb.dut.u_u_slice5.gen_lane[0].u_lane: 'assert' failed.

Cause
-----

The testbench starts every clock low and every reset released, and drops the
resets 1 ps in (the start-up pulse of bench 03), so no clock edge from the
testbench comes before it. The slices' clock does not come straight from the
testbench, though. It leaves the top through the regional clock gate and the
clock mux cells, which start in a random state, so the slice clock can rise at
time zero. The slice's synchronized reset also starts in a random state, here
released, and the lane's assertions are disabled only while that reset is low.
With seed 1 the install check of slice 5's lane (``decide && pick ==
PICK_INSTALL |-> fill_head_valid``) then judged a random pipeline state and
stopped the run. Nothing in the netlist is wrong. The testbench's own checks
wait for the power-up reset, but the design's assertions did not.

Fix
---

The testbench module turns the design's assertions off at time zero and on
again at the power-up reset, the second reset of the bring-up (23 ns), which is
also where the port models and the scoreboard start. From there on every
assertion is judged as before. While the reset is held the lane's assertions
are disabled by their own ``disable iff``, and the two without one (the
in-flight table's and the fill queue's) are judged in reset. The
resets change only at odd picoseconds and the clocks at even ones, so the
assertions come back on with no clock edge in the same time step.

The control sits in an ``initial`` block of ``kva_tb``, which waits for the
testbench's level event. Verilator rejects ``$assertoff`` and ``$asserton`` in
a class ("Unsupported: assertcontrols in classes or interfaces"), so they
cannot go into the bring-up task itself. No RTL was changed, and the
comment at the start-up pulse now says that the pulse protects the registers
and the assertion control protects the assertions.

Results
-------

================================================ ===================== =====================
Run                                              Before                After
================================================ ===================== =====================
kva_top gatesim, synthesized netlist (11 runs)   0 of 11               11 of 11
kva_top gatesim, routed netlist (11 runs)        11 of 11              11 of 11
kva_top gatesim, first failure                   0 ns, seed 1          none
kva_top gatesim, check time                      --                    850 s
kva_top bench                                    passed (bench 03)     24 of 24, 741 s
kva_slice bench                                  passed (bench 03)     15 of 15, 378 s
kva_slice gatesim                                passed (bench 03)     22 of 22, 5,811 s
================================================ ===================== =====================

The before column at the top is the whole sign-off run of the top on the same
netlists with the earlier testbench. The after column comes from ``signoff run ... --only gatesim`` and ``--only
bench`` at each level on the changed testbench, on a shared machine. The top's
gate-level check ran alone on four cores, the others on two cores each, side by
side. The gate-level check at the top reports::

    PASS  gatesim      22 of 22 items passed, 850 s

The slice's check took 5,811 s because it ran two runs at a time on a loaded
machine (bench 03 took 2,023 s on four cores).

The bench figures are those of bench 03, unchanged to the last digit at both
levels (lane_cycles_per_update 1.999, extra_probe_cycles 2.001,
miss_ops_per_cycle 0.383, fills_per_operation 0.924, load_start_ns 8,008.8),
because the assertion control changes no random draw and no stimulus.

A late assertion still fails
----------------------------

To see that the control hides nothing after the power-up reset, we added one
assertion to the lane in a scratch copy of the sources that fails at the first
install decision after reset (``disable iff (!rst_n) !(decide && pick ==
PICK_INSTALL)``), and ran the top's bench check on that copy. Every run failed,
at 184 to 1,112 ns, which is after the reset release at 40 to 48 ns::

    FAIL  bench        0 of 11 items passed, 520 s
            fail run/test=misses: %Error: kva_lane.sv:797: Assertion failed in kva_tb.dut.u_slice0.gen_lane[0].u_lane: 'assert' failed.

We also rebuilt the synthesized netlist's gate-level bench of the top on the
same copy, with the sign-off's own command lines, and repeated the misses run
from seed 1, the start state that stopped at time zero before. It ran through
the bring-up and stopped at the new assertion at 196 ns, with exit code 1.

Not checked
-----------

The top's other start states are the sign-off's three seeds and all ones; no
further seeds were run. The scratch copy was not committed.
