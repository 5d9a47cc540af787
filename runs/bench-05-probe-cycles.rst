bench 05: extra probe cycles, dispatch latency and column reset checks
======================================================================

The workload gave 2.001 extra clk_eng cycles per probe against the limit of
2.0 (bench 03 and 04). We traced the lane that runs the probe streams to find
the cycles behind the 0.001, and added two testbench checks: one follows every
request from its ingress FIFO read to its slice's request register against the
five-cycle dispatch limit, and one checks that every column leaves the engine
reset in the same cycle.

Extra probe cycles
------------------

The figure compares two streams of 480 updates on slice 5's lane, one whose
keys are found at the first probe and one whose keys sit behind three full
buckets, and divides the difference in cycles per update by three. We bound a
scratch monitor into the lane (not committed) and printed every issue slot of
the workload run. Slice 5's lane issued:

================================= ============== ============= ===============
Stream                            New operations Re-probes     Issue slots
================================= ============== ============= ===============
one probe, 2,249 to 3,046 ns      480            0             one every 2 edges, no gap
four probes, 3,072 to 6,265 ns    480            1,440         one every 2 edges, no gap
================================= ============== ============= ===============

Every four-probe update took exactly four issue slots (8 cycles) and every
one-probe update one slot (2 cycles). No fill, replay or install issued in
either stream, because the 32 warm-up updates before them had already brought
all 64 lines into the cache. So no probe took more than two extra cycles, in
none of the cases we looked for (start-up, a fill collision, a refresh of the
in-flight table, the first probe after reset): the count is zero.

The 0.001 came from the testbench's count. It took the rate of each stream from
the times of two single responses (numbers 96 and 416), and those times are
stamped at the CXL response port on clk_cxl edges, so their difference is a
whole number of nanoseconds. For the one-probe stream the true span is
320 x 2 x 0.832 = 532.48 ns and the count saw 532 ns, which gave 1.998 cycles
per update. The four-probe span of 2,129.92 ns was seen as 2,130 ns (8.0003),
and (8.0003 - 1.9982) / 3 = 2.0007 printed as 2.001.

The rate is now the least-squares slope of all response times in the window
against their order, which averages the rounding of every stamp. The window and
the figure's definition (clk_eng cycles added by each probe beyond the first)
are unchanged, and lane_cycles_per_update uses the same count.

=========================== ==================== ====================
Workload run, seed 1        Before (bench 04)    After
=========================== ==================== ====================
one-probe stream            1.998                1.9999
four-probe stream           8.000                8.0000
extra_probe_cycles          2.001                2.000
lane_cycles_per_update      1.999                2.000
cxl_requests_per_cycle      2.000                2.000
=========================== ==================== ====================

The other figures (miss_ops_per_cycle 0.383, fills_per_operation 0.924,
load_start_ns 8,008.75) do not use this count and are unchanged.

Dispatch latency check
----------------------

The check is in ``tb/kva_tb_probes.sv``. The top's netlists keep few names, so
it uses probes bound into three modules that keep their names and ports in the
RTL and in the top's netlists: the FIFO macro model (the ingress macros that
hold the top word of each request lane, for tag, host, opcode and valid), the
slice's request queue (its request register ``request_valid`` and
``request_data``) and the slice (its ``rst_eng_n`` pin). Each probe reports on
its falling clock edge, with the number of the clk_eng edge before it, and the
checks, bound into the testbench module, work one cycle behind.

The sign-off's bench may not reach inside the design, and its design check
counts every bind statement as doing so. With the file in the bench's lists the
top's design check failed::

    FAIL  design       13 of 14 items passed, 5 s
            fail bench/inside: 3 places where the bench reaches inside the design: tb/kva_tb_probes.sv:82 bind fakeregfile_128x64, tb/kva_tb_probes.sv:89 bind kva_slice_request_queue, tb/kva_tb_probes.sv:95 bind kva_slice

So the file stays out of the bench's lists, and ``make bench-probes``
(``flow/common/bench_probes.sh``) builds the testbench with it and runs every
run of the top's bench, on the RTL or on a flattened netlist with its cell
models. It is part of ``make check`` and took 3 minutes 44 seconds on two
cores. The sign-off's own bench runs the testbench without the checks.

The read that counts is the last read of an entry, because a held pipeline reads
the entry in flight again on the next edge. A request then loads its register
five edges after that read, unless the pipeline held it. Holds come from a pair
in hash stage 2 that waits for a credit or for its turn, and they are not
visible at the probes. So the check judges a request on latency only when the
probes prove that nothing held it:

* The two edges that move it into hash stage 2 are shown to advance, either by
  the ingress reading its next entry at that edge or by every pair ahead of it
  having left stage 2 by then.
* A lane-1 request whose lane-0 partner went to a slice is allowed to follow
  it in the same cycle, or one cycle later when both go to one slice. One
  behind an error answer is not judged.
* The bench's own counts leave the slice at most 12 requests in flight (of 16
  credits), the column at most 13 (of 17) and the egress FIFOs at most 116
  (of 128). These count from dispatch to the answer at the CXL port, so they
  err high.

Every request, judged or not, is followed: it must reach a register of the
slice that its line selects, in FIFO order with lane 0 first, with its key,
operand, opcode, ticket and line, and no request may be answered at the CXL
port without having reached one. After an engine reset the check starts again,
and after a CXL reset the entries read before it may be lost with the FIFO.

================ ========== ========== ================
Run (RTL)        Followed   Judged     Column releases
================ ========== ========== ================
workload         8,688      2,686      1
misses           7,988      1,699      1
probes           4,718      1,120      1
errors           1,361      312        1
backpressure     7,224      440        1
flush            3,316      623        1
reset_cxl        2,462      369        1
reset_eng        1,858      311        35
reset_mc         3,292      644        2
resets_min       3,334      887        18
gating           561        415        3
================ ========== ========== ================

These come from ``make bench-probes`` on the RTL from zeros, where all eleven
runs passed. They passed the same from all ones and from a random start (seed
3). We also built the bench around the top's routed netlist as the sign-off's
gate-level check does (its flattened netlist of main's build, slices from
their RTL), and all eleven runs passed from all ones and from a random start
(seed 1), with the same counts as in the RTL. That build took 8 minutes on two
cores, and each run 3 to 7 seconds. ``flow/common/bench_probes.sh`` given the same
flattened netlist and cell models (the sign-off's gatesim/final folder) passed
all eleven runs from a random start too, after a build of 22 minutes. Around the
slice's routed netlist (main's build, the top from its RTL) all eleven runs
passed from a random start (seed 1) in 19 to 162 seconds each. There the
dispatch check prints that it is off, since the netlist has no request queue,
and the column reset check saw every release together.

To see the check fail, we forced one extra register stage on the dispatch
register's outputs in a scratch copy of ``kva_dispatch.sv`` (not committed) and
ran ``flow/common/bench_probes.sh`` on it. All eleven runs failed at their first
request, while the plain testbench passed all eleven on the same copy::

    FAIL  +test=probes: BENCH FAIL at 142.688 ns: ticket 30000 reached slice 5's request register 6 clk_eng cycles after its ingress read, with nothing holding it
    FAIL  +test=workload: BENCH FAIL at 198.432 ns: ticket 00000 reached slice 2's request register 6 clk_eng cycles after its ingress read, with nothing holding it
    bench probes: 0 passed, 11 failed

Column reset check
------------------

At every falling clk_eng edge from the power-up reset on, the eight slice reset
pins must all be high or all low, and all low while rst_eng_n is asserted. The
testbench also counts the edges from the release of rst_eng_n to the columns'
release, which is 2 in every run of the present design (the columns' own
two-stage synchronizers). In a scratch copy of ``kva_top.sv`` (not committed)
we released column 3 one edge after the others, and all eleven runs failed at
the power-up reset::

    FAIL  +test=resets_min: BENCH FAIL at 49.920 ns: columns leave reset apart: slice reset pins 01110111 (slice 7 to 0)
    bench probes: 0 passed, 11 failed

Sign-off's bench
----------------

With the checks outside its file lists, the sign-off's design and bench checks
pass at both levels on the changed testbench (``--only design,bench``, two
cores)::

    kva_top    PASS  design  14 of 14 items passed, 5 s
               PASS  bench   24 of 24 items passed, 244 s
    kva_slice  PASS  design  14 of 14 items passed, 4 s
               PASS  bench   15 of 15 items passed, 206 s

Both report bench_extra_probe_cycles=2 and bench_lane_cycles_per_update=2, with
the other figures as before.

Reset tests
-----------

The reset tests of the specification (each reset alone in mid-traffic in
reset_cxl, reset_eng and reset_mc, an access in the first cycle after each reset
ends, and the minimum lengths alone and together from a random start in
resets_min) pass with both checks in place, in every start state above.

Not checked
-----------

Requests not judged on latency are those behind an error answer or a held pair,
and those sent while credits were tight, which is most of the full-load phase
and of the backpressure run. A forced extra cycle fails at the first request of
every run, so this leaves the limit checked, but a delay that struck only under
load would be found by the following alone (order and fields), not by latency.
The checks name the FIFO macro instances ``ingress.g_lane0_ram[2]`` and
``ingress.g_lane1_ram[2]``, the slices ``u_slice0`` to ``u_slice7``, and the
request queue's ``request_valid`` and ``request_data``. A run fails when it
finds some of these and not all, but a build with no request queue probe at all
only prints that the dispatch check is off. That is the case in the slice's
gate-level runs, where the slice is a netlist without its request queue, so a
renamed request queue would turn the check off in the same way. The reset check
runs in every build.

The sign-off's gate-level and mutant checks run the plain testbench, so they do
not include these checks, and ``make bench-probes`` runs the RTL alone. The
gate-level runs above and the RTL runs from all ones and from a random start
were made by hand, the slice's netlist and the RTL start states with the checks
as first committed (instantiated in the testbench module), whose logic is the
one now bound into it. No mutant run was made with the checks.

The specification's Resets and crossings section still lets the columns release
an edge or two apart from the west region, and says nothing of the columns among
themselves. The present RTL releases them together in simulation, since their
synchronizers share clk_eng and rst_eng_n. The new check holds the reworked
engine reset to a common release, and that section is left to its owners.
