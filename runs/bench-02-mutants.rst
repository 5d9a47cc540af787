bench 02: mutants and coverage of the testbench
===============================================

The testbench of the top (``kva_tb``) serves both levels. The slice's sign-off
runs the same eleven runs and finds the slice as ``dut.u_slice0`` to
``dut.u_slice7``. We ran the sign-off's mutant check at both levels, gave each
surviving mutant a test where one could tell it apart at the ports, and then
measured line and branch coverage. Every run below used four cores, except the
first bench run, which we started without a core limit.

Reset fixes from main
---------------------

We reviewed the three bench fixes that made the failing runs pass.

The resets now start high and fall after 6 ns, so that every asynchronous
reset sees a falling edge. That is right, but the models of the CXL controller,
the channels and the AXI master were live during those 6 ns and would take or
judge whatever a random start state drove. A channel could have written a beat
into the memory image, and the response lanes and the clk_cfg_out check could
have failed the run. Each model now starts at the first falling edge of its
own reset.

The channel model's write hold refuses write beats only, so the fill read that
comes before an eviction's write-back still goes out. It is sound, and it is now
used on every slice instead of slices 5 to 7.

The bench never read ERROR after power-up, nor after a channel reset that
outlasts an engine reset, so the third fix was untested. Both are checked now.
With the engine control from before the fix, the reset_mc run fails::

    BENCH FAIL at 69.472 ns: ERROR reads 02 after the power-up resets

Mutants
-------

===================== ================ ================ ================ ================
Level                 All, before      All, after       Control, before  Control, after
===================== ================ ================ ================ ================
kva_top               21 of 30 (70%)   26 of 30 (87%)   13 of 20 (65%)   17 of 20 (85%)
kva_slice             not run          26 of 30 (87%)   not run          16 of 20 (80%)
===================== ================ ================ ================ ================

The bars are 85% of all mutants and 70% of the control mutants. At the slice
one more control mutant was proved equivalent and two were set aside by the
sign-off's rule for RAM pins and scan, and all three were redrawn.

The checks we added, and the top's mutants they caught:

================================================ ============ =====================================
Check                                            Run          Mutants caught
================================================ ============ =====================================
Fills abandoned by a channel reset, nine rounds  reset_mc     2 (fill-queue tag match), and 103
on every slice: operations waiting on the line                with a zero start
end in error, one on another line of the set
does not
AXI readies stay low while an access is open     every run    11 (read address ready)
At least 378 requests held with both response    backpressure 13 (egress read pointer), 18 (ingress
lanes stopped (128 egress entries and 125 of                  write count)
the 128 ingress pairs), at five pointer
positions
A response lane keeps the last response taken    every run    21 (egress response register)
while valid is low
Least-recently-used victim in all 128 sets of    misses       101, 107, 109 (LRU bits)
every slice
No write-back while nothing flushes or evicts    flush        102 (flush walk outside a flush)
ERROR zero after power-up and after channel      every run,   the earlier engine control
resets that outlast an engine reset              reset_mc
Owed write-back on every slice across a channel  reset_mc     none of the drawn ones, seen to fail
reset after a quiet spell: the gate stays open                on a slice whose idle_state ignores
and the write-back is resent without traffic                  its line port
================================================ ============ =====================================

The held-requests bound comes from the FIFO sizes in the specification
(Ingress and hash, Credits). The run holds 391 to
393 requests, and the two mutants brought it to 361 and 362. The hold check on
the response lanes tests what the response registers do between responses,
which the interface leaves open. We added it because the sign-off counts an
output in every cycle.

Survivors at the top, one by one:

=========== =====================================================================================
Mutant      Why it survives
=========== =====================================================================================
19          The slice's idle_state ignores its lanes and request queue. The top counts each
            request as outstanding from its wake to its response, which covers everything the
            lanes and the queue can hold, so the gate never closes early. Equivalent at the top.
23          The test enable of slice 0's channel clock gate, stuck low. It acts only with
            scan_mode high. Open until the scan bench runs with stitched chains.
24          ERROR's status register in the engine control, inverted. Every reader sees the true
            value at each rising edge of clk_cfg, since the register reloads its own inverse on
            the other clk_eng edge. Equivalent under the clock relation.
26          The scan clock input of slice 7's channel clock mux. Scan only, as 23.
99          The lane loads its entry register every cycle instead of every other one. The value
            is read only in the cycle after a decision edge, which both versions agree on.
            Equivalent.
103         The in-flight table's line match never loads. From a zero start the abandoned-fill
            check catches it. The sign-off starts from all ones, where every entry matches every
            line, which only makes ordering stricter. Open.
105         The flush walk's priority over victim reads after an eviction. Without it the walk
            waits for gaps in the victim reads, which slows a flush under misses but breaks no
            rule of the interface. Open.
=========== =====================================================================================

Survivors at the slice:

=========== =====================================================================================
Mutant      Why it survives
=========== =====================================================================================
6           The same flush priority as 105 at the top. Open.
18          The channel clock gate's enable stuck high, so the clk_mc logic never stops. Power
            only. Equivalent at the ports.
19          The in-flight table counts an entry in flight as parked, so a younger operation on
            the same line waits for it to finish. Order is kept either way. Equivalent in
            function.
24          The lane's write-back valid has no reset. After an engine reset a write-back in hand-
            over can still go out, with the line's last data, which looks like one handed over
            just before the reset. Open.
90          The channel side's guard against its read counter wrapping after repeated engine
            resets. No short run reaches it. Open.
91          The flush walk's dirty flag has no reset. It reloads every cycle and is read only
            while scanning. Equivalent.
100         The flush walk reports inactive while draining. Gates are forced open during a
            flush, and the priority it sets only acts while scanning. Equivalent.
102         The in-flight table writes the fill number of its target entry every cycle. The
            target is free or in flight and joins no fill, so nothing reads it. Equivalent.
=========== =====================================================================================

Coverage
--------

============= ========================= =========================
Level         Lines                     Branches
============= ========================= =========================
kva_top       1,274 of 1,274 (100%)     599 of 599 (100%)
kva_slice     740 of 740 (100%)         348 of 348 (100%)
============= ========================= =========================

Before the probes run gained a table just below an 8 GiB boundary, the top
missed one branch: the carry from the low twenty bits of the table base into
the upper ones in the hash's line add (598 of 599). No exclusions are used.

Run times
---------

=================================== ================== =======================================
Run                                 Before             After
=================================== ================== =======================================
Eleven runs, simulated              123 us             155 us
Eleven runs, simulator wall time    15.1 s             12.1 to 17.0 s, with the machine's load
Mutant check, top                   689 s              653 to 768 s
Mutant check, slice                 not run            614 to 708 s
Coverage check, top and slice       --                 95 to 204 s and 166 to 247 s
=================================== ================== =======================================

The reset_eng run doubled because its write-back sweep now uses a fixed fill
latency, so that each pass sees the same timeline, and it takes 84 steps.
The bench target of the Makefile now runs the mutants of both levels. The whole
target took 21 minutes on four cores, of which the bench checks themselves took
175 s at the slice and 91 s at the top.

After merging main
------------------

The runs above used the RTL of main at the start of this work. Main then
reworked the column stops and response queues, which moved the draw. We ran
``make bench`` on the merge (22 min 41 s on four cores). All eleven runs pass at
both levels, and both levels catch 25 of 30 mutants over all modules (83%,
85% needed). The control draws pass.

=========== ========= =====================================================================
Level       Mutant    Change, not yet analysed
=========== ========= =====================================================================
kva_top     9         response queue head_valid stuck at 1 in ``!head_valid`` (new RTL)
kva_top     97        response queue ``stored`` stuck at 0 (control, new RTL)
kva_slice   4         line state: one way of one set counts as installed at every edge
=========== ========= =====================================================================

Slice mutant 4 probably needs a table at base zero, where a line's cache tag
can be zero and meet a way that was never filled. Top mutants 9 and 18 (the old
19) stay open, and the top's shortfall stands in ``tb/pending``.

Not checked
-----------

The lane's assertions have no ``disable iff`` on the reset, so a run from a
random start state stops in an assertion at time zero, before any reset. The
sign-off starts from zeros and from all ones and is not affected, so we could
not check the models' new start-up guard from a random start. Gate-level
simulation was not run.
