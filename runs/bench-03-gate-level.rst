bench 03: gate-level runs, mutant survivors and coverage
========================================================

The sign-off's gate-level check runs all eleven runs of the testbench on the
slice's synthesized and routed netlists, each from three random start states
and from all ones. The start states fill the flops, the memories and the
testbench's own variables that have no start value. Before this work every run
stopped in its first nanosecond. All runs below used four cores, on a machine
shared with other sign-off runs.

Why the runs stopped
--------------------

Two faults of the testbench stopped the runs, and neither is in the netlist.

The resets started high and fell at 6 ns, with the clocks already running. The
first clk_eng edge came at 0.416 ns, while each column stop's reset
synchronizer still held its start value. The column stops' response queues are
RTL around the netlist, and their assertions are disabled only while that
synchronized reset is low, so ``head_before_storage`` and its neighbours judged
a random queue. The sign-off's log prints that time as 0 ns. We reproduced the
stop in an RTL run from a random start, where the assertions fired at the same
edge from all ones as well.

The port models' start flags, the scoreboard's tag records and counters, and
the hash vectors had no start values. From a random start a CXL model could
begin judging the response lanes at once, which fits the stop at 1.75 ns that
the slice's sixth layout run saw.

The start-up pulse
------------------

Every variable of the testbench now has a start value, and the inputs that it
drives itself idle from time zero: clocks low, scan off and every reset
released. Each reset falls 1 ps in, before the first clock edge, so every
synchronizer clears at once from whatever state it started in, and no
assertion or register acts on a random reset.

A single reset at time zero is not enough in the simulator, which clears a flop
on a clock that is stopped in reset (clk_cfg, a closed channel gate) only on a
falling edge of its reset. A synchronizer that started low never falls, so the
register block behind it would keep its start values. The resets are therefore
released after 16 ns, long enough for every synchronizer to rise, and asserted
again 7 ns later as the power-up reset. That reset falls in every domain. It is
released at the same time as before (40 to 48 ns, in a random order), so it is
held for at least 17 ns. The port models, the scoreboard and the clk_cfg_out and
AXI-ready checks act on no reset edge before the power-up reset, and the ERROR
check after bring-up stays as it was.

========================================== ===================== =====================
Gate-level run, kva_slice                  Before                After
========================================== ===================== =====================
Synthesized netlist, 11 runs x 4 starts    0 of 11               11 of 11
Routed netlist, 11 runs x 4 starts         0 of 11               11 of 11
First failure                              0 ns, assertion       none
Check time                                 599 s                 2,023 s
========================================== ===================== =====================

The after column is the run on the final testbench, with the two checks added
below. A first run with the start-up pulse alone also passed every run
(2,875 s on a busier machine). The gate-level check now fails only on its
pending row, which no longer covers a failure::

    FAIL  gatesim      22 of 23 items passed, 2023 s
            fail pending/*: nothing fails under the pending row kva_slice:gatesim:*: remove the row

A routed run took 58 s (errors) to 294 s (backpressure) of wall time in the
first run, at about 180 ns of simulated time a second. The top has no routed netlist in this build,
so its gate-level check was not run.

In RTL runs from a random start the lane's three assertions still stop a run:
they have no ``disable iff`` on the reset, so the first clock edge in reset
judges the lane's start state. The sign-off runs the RTL only from zeros and
from all ones, where they hold, and the netlists carry no assertions. We ran
the eleven runs from nine random starts with those three assertions taken out
of a copy of the RTL, and all passed.

Mutants
-------

Both levels draw the same thirty mutants as before. In the first run with the
start-up pulse the slice caught one more, line state mutant 4 (one way of one
set counts as installed at every edge), in the reset_mc run, whose traffic had
moved with the random numbers (see below).

We added two checks to the probes run:

===================================================== ==========================================
Check                                                 Mutant it tells apart
===================================================== ==========================================
Tables at byte address 0 and 0xFF_FFFE_0000, whose    A way of the line state that counts as
lines carry cache tags of all zeros and all ones, the installed from the start (slice 4, seen to
tag memories' likeliest start values. One key in      catch a copy of it from all ones)
every set of every slice must miss at first.
Both slices of every column answer in one cycle, for  9 at the top: the response queue's head
hosts 5 and 10, whose host fields differ in every     takes the north response's host bit 2
bit, 64 rounds                                        instead of the south's when both arrive
                                                      into an empty head
===================================================== ==========================================

Top mutant 9 changes one bit of the head's source, and the single-host traffic
of the other runs always gave both slices of a column the same host, so the
wrong bit was the right value.

================== ==================== ==================== ====================
Mutants caught     Recorded on main     Start-up pulse       With the new checks
================== ==================== ==================== ====================
kva_top, all       25 of 30 (83.3%)     25 of 30 (83.3%)     26 of 30 (86.7%)
kva_top, control   passed               16 of 20 (80%)       16 of 20 (80%)
kva_slice, all     25 of 30 (83.3%)     26 of 30 (86.7%)     26 of 30 (86.7%)
kva_slice, control passed               16 of 20 (80%)       16 of 20 (80%)
================== ==================== ==================== ====================

The bars are 85% of all mutants and 70% of the control mutants, so both levels
now pass. The last column comes from ``--only lock,design,bench,mutants`` at both
levels on the final testbench (908 s at the top, 789 s at the slice). Each fails
only on its pending row::

    FAIL  mutants      2 of 3 items passed, 908 s
            fail pending/all: nothing fails under the pending row kva_top:mutants:all: remove the row


Survivors and why they stay
---------------------------

At the top:

=========== =====================================================================================
Mutant      Why it survives
=========== =====================================================================================
18          Slice 7's idle_state without its lanes and request queue. The top counts each
            request as outstanding from its wake to its response, and IDLE_DELAY keeps the gate
            open for at least four cycles after it, while a write-back that the line port cannot
            take yet holds line_port_busy. Equivalent at the ports as far as we can see.
23, 26      The test enable of slice 0's channel clock gate, and the scan clock input of slice 7's
            channel clock mux. Both act only with scan_mode high, which no functional run drives.
            Open until a scan run is part of the sign-off's benches.
24          ERROR's status register, inverted. Every reader sees the true value at each rising
            edge of clk_cfg. Equivalent under the clock relation (bench 02).
97          Column 2's storage flag stuck at 0. Column 3 fills at most one of the two slots it
            passes on, so column 2 always has a free slot and its head leaves in every cycle it is
            valid. Storage is written only when both slices answer in two cycles in a row, and a
            slice's one lane answers at most every other cycle. Unreachable.
100         The lane loads its entry register every cycle. Equivalent (bench 02, mutant 99).
104         The in-flight table's line match never loads. From all ones, where the sign-off
            starts, every entry matches every line, which only makes ordering stricter. Open.
106         The flush walk reports inactive while scanning. Gates are forced open during a flush,
            and the walk's priority over victim reads then only slows a flush. Open.
=========== =====================================================================================

At the slice the survivors are those of bench 02 under their new numbers: 6
(the flush walk's priority, which only slows a flush), 18 (the channel clock
gate's enable stuck high, power only), 19 (in-flight entries counted as parked,
which keeps order), 24 (the lane's write-back valid without a reset, which after
an engine reset looks like a write-back handed over just before it), 90 (the
guard against the channel side's read counter wrapping, which no short run
reaches), 91 and 100 (flush walk flags read only while scanning) and 102 (the
fill number written into a free entry that nothing reads).

The sign-off has no way to mark a mutant as equivalent by hand: it replaces one
only when its own proof succeeds, and at the top it does not try, since the
design is too large. The arguments above are ours and not proofs.

Coverage
--------

============= ========================= =========================
Level         Lines                     Branches
============= ========================= =========================
kva_top       1,343 of 1,344 (99.9%)    616 of 617 (99.8%)
kva_slice     743 of 743 (100%)         348 of 348 (100%)
============= ========================= =========================

The one point left at the top is the response queue's fill-level case for no
push and two leaving (``{2'd0, 2'd2}``). It cannot be reached: two leave in one
cycle only when a take meets an empty head, which needs a push to take, and the
head then loads only when both pushes arrive. So two leaving always comes with
two pushes. No exclusion is used.

Bench figures
-------------

The rates with targets are unchanged. The others moved because the CXL model
now starts drawing random numbers at the power-up reset (23 ns) instead of
6 ns, which shifts the traffic that follows. The before figures come from our
own Verilator run of the testbench of main, the after figures from the
sign-off's bench check.

=========================== ================ ================
Figure                      Before           After
=========================== ================ ================
lane_cycles_per_update      1.999            1.999
extra_probe_cycles          2.001            2.001
cxl_requests_per_cycle      2.000            2.000
miss_ops_per_cycle          0.368            0.383
fills_per_operation         0.916            0.924
load_start_ns               7,934.75         8,008.75
=========================== ================ ================

==================================== ===================== =====================
Eleven runs, RTL in Verilator        Start-up pulse only   With the new checks
==================================== ===================== =====================
Simulated                            138 us                144 us
Simulator wall time, six at a time   21.7 s                29.1 s
probes run, simulated                8.3 us                13.4 us
==================================== ===================== =====================

We timed these from zeros in our own Verilator build with the sign-off's
options, on the shared machine.

Not checked
-----------

The top's gate-level runs, since the top has no routed netlist. The sign-off's
mutant check starts the RTL from all ones only, so the corner-tag check was
seen to catch its mutant from all ones in our own run, and is equivalent to a
plain miss from zeros, where the data memory is zero as well.
