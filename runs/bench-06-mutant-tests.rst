bench 06: tests for the surviving mutants
=========================================

The last full mutant runs caught 26 of 30 and 16 of 20 at the top and the same
at the slice. We took each survivor, worked out from the specification what it
breaks, and either wrote a test that fails on it or found why no output can
show it. The testbench gained one run, ``scan_mode``, and stronger checks in
four existing runs. Each test below was seen to fail on its mutant and to pass
on the RTL, with the mutant model of the last run (``+signoff_mutant=N``)
rebuilt against the new testbench.

Shift-mode run
--------------

No run had set scan_mode, so the scan muxes and bypasses were never tested.
The new run holds scan_mode high and scan_en low from time zero and runs the
design as a capture would, with every flop on clk_scan at 10 ns. The
functional clocks keep toggling at their own periods, so that any of them
reaching a flop shows, and the port models of the CXL side, the channels and
the AXI4-Lite master run on clk_scan, as the design does. The run sends 800
updates over two tables, resets channel 2 in mid-traffic, reads GATE after the
engine has idled, and ends with a flush and a compare of the whole memory
image. Resets are held for 13 clk_scan cycles, the count that the minimum
length gives clk_eng.

Checks that only this run exercises:

* clk_cfg_out rises at the first clk_scan edge after rst_eng_n ends, since the
  root reset synchronizer passes its input straight through, and then toggles
  at every edge,
* every channel output changes only at a rising clk_scan edge (or at a reset),
* ERROR reads zero after the power-up resets and 04 after the channel reset,
  and GATE reads FF with the engine idle.

The dispatch and column reset checks of ``make bench-probes`` count edges of
the same model clock, so they keep working in this run. On this branch they
passed all twelve runs, and in scan_mode they followed 800 requests to their
slices and judged 140 on latency.

Survivors at the top
--------------------

=========== ============================================ ==========================================================
Mutant      Change                                       Verdict
=========== ============================================ ==========================================================
26          slice 7's clk_mc mux takes an inverted       caught by scan_mode: ``BENCH FAIL at 1201.000 ns: mc7 port
            clk_eng in shift mode                        changed with clk_scan low in shift mode``
24          engine control's ERROR status bit 2          caught by scan_mode: ``BENCH FAIL at 406.000 ns: ERROR
            inverted                                     reads 04 after the power-up resets``. The inverted bit is
                                                         true only in alternate clk_eng cycles, the ones that the
                                                         register block samples in functional mode. In shift mode
                                                         clk_cfg is clk_scan itself and samples every cycle
104         slice 6's in-flight table never loads its    caught by reset_mc: ``BENCH FAIL at 8507.750 ns: slice 6:
            line match                                   operation on another line of the set, which joined the
                                                         abandoned fill, answered error``
23          test enable of stop 0's north response       stays. The gate's enable is that slice's rsp_valid, and the
            gate stuck low                               response register is read only in the cycle after a
                                                         rsp_valid, when it has loaded whether or not the gate is
                                                         forced open. So with scan_en low no output shows it, in
                                                         either mode. Only a shift through the stitched chains does,
                                                         and the chains exist only in the layout's netlist
97          column 2's queue flag ``stored`` stuck at 0  stays, equivalent in use. Column 3 sends at most one slot a
                                                         cycle, so column 2 always has a free slot and takes its fill
                                                         every cycle, and a slice answers at most once in two cycles.
                                                         The storage of columns 2 and 3 is then never written, and
                                                         ``stored`` is always 0
100         slice 1's lane loads its entry register      stays, equivalent. The register is read only in the cycle
            every cycle                                  after an issue decision, when both versions hold the value
                                                         loaded at that decision
106         slice 5's flush walk counts as active only   caught by flush: ``BENCH FAIL at 4276.896 ns: slice 5: 4
            while draining                               victim fills went out ahead of the flush write-back waiting
                                                         with them``
18          slice 7's idle_state ignores its lanes and   stays, equivalent at the top. The idle monitor holds the
            request queue                                gate open from each request's wake until its response
                                                         reaches the stop, and a flush forces it open, which covers
                                                         everything the lanes and the queue can hold
=========== ============================================ ==========================================================

Mutant 104 freezes the line match of slice 6's table at its start value, all
ones in the sign-off's run. A zero bit would keep an operation whose own fill
was abandoned out of error, and a one bit sends a miss on another line of the
set into error when it joins that fill. The reset_mc run now covers both: seven
misses in seven sets of every slice, each ending in error with its fill, and
two misses on two lines of one set sent back to back, so that the second still
waits for its victim step when the first one's fill starts and joins it. Only
the first may end in error.

Survivors at the slice
----------------------

=========== ============================================ ==========================================================
Mutant      Change                                       Verdict
=========== ============================================ ==========================================================
19          table entry 6 counts as parked while in      caught by misses: ``BENCH FAIL at 19229.750 ns: slice 0:
            flight                                       operations parked on one line replay up to 3.61 clk_eng
                                                         cycles apart, not 2``
90          the channel side takes reads at 48           caught by reset_eng: ``BENCH FAIL at 15159.832 ns: channel
            outstanding                                  1: read of line 02400030b taken with 48 reads outstanding,
                                                         above 48``
24          the lane's write-back valid has no reset     stays, equivalent under the minimum reset length. While the
                                                         engine reset is held the ring's pointers are clear, so the
                                                         ring never reads full and the lane hands its write-back
                                                         over, clearing the valid, at the first clk_eng edge. The
                                                         gates are forced open in reset, and 16 ns gives 13 edges
6           flush read priority after a victim step      caught by flush: ``BENCH FAIL at 4276.896 ns: slice 5: 4
            never set                                    victim fills went out ahead of the flush write-back waiting
                                                         with them``
100         flush walk counts as inactive while          stays, equivalent in function. Draining waits on the
            draining                                     write-back buffer, which keeps the lane busy anyway, and the
                                                         priority that an eviction sets in the drain only changes
                                                         which of two waiting steps goes first in the next flush
91          the flush walk's dirty flag has no reset     stays, equivalent. It loads at every edge and is read only
                                                         while scanning, which starts an edge after reset at least
102         the table writes the fill number of its      stays; we found no input that shows it. The target entry
            target entry in every cycle                  is free, in flight, or a replay that parked again, whose
                                                         fill number is written again from the same lookup
18          the channel clock gate's enable stuck high   stays, power only. The gate may close in any idle cycle, so
                                                         nothing behind it changes while it would be closed, and a
                                                         clock that keeps running changes no output
=========== ============================================ ==========================================================

Flush reads and victim steps take turns when both wait (Lane pipeline). Top
mutant 106 and slice mutant 6 both lose the flush read's turn, so the victim
steps always go first. The flush run now sets that up on slice 5: three dirty
evictions behind a channel that refuses writes hold the lane's write-back
buffer, a dirty line waits in set 0, where the walk begins, four misses wait
for their victim steps, and FLUSH is written. Once the channel takes writes
again both wait at every issue slot. A scratch monitor in the lane (not
committed) showed the RTL's decisions alternate from the first slot, victim
step first. The victim step decided right after the flush read raises its fill
request at T, before the flush read's write-back has passed R and C1 into the
ring, so two fills reach the channel ahead of it. The check allows two, and both
mutants let all four through.

Slice mutant 19 acts on entry 6 alone, since the mutant is drawn in one entry of
the unrolled loop. Our first version parked six operations on one line, which
used entries 0 to 5, and sent them back to back, so each one's stage I came
before the previous one had its entry and no same-line tie was made. The run
now sends eight operations apart (12 clk_eng cycles), which fills the table and
ties each to the one ahead. The RTL answers them 1.89 to 2.06 cycles apart, at
most 2.40 as stamped on clk_cxl edges, against the 3.0 the check allows.

The reset_eng run also gained a check that kills none of the drawn mutants:
with three dirty lines of slice 5 evicted while its channel refuses writes,
two fill the write-back ring and the third waits in the lane, and after an
engine reset the channel sees only the write-back its side held whole. A
scratch monitor bound into the lane (not committed) showed the third
write-back in the lane at the reset. The reads check needs eight engine resets
with slice 1's fills held, seven misses each, and the RTL stops at exactly 48
outstanding reads.

Mutant counts
-------------

=========== ================== ================== ================== ==================
Level       All, before        All, after         Control, before    Control, after
=========== ================== ================== ================== ==================
kva_top     26 of 30           28 of 30 (not run) 16 of 20           18 of 20 (not run)
kva_slice   26 of 30           28 of 30 (93%)     16 of 20           17 of 20 (85%)
=========== ================== ================== ================== ==================

The top's mutant check takes about 110 minutes and was not run. Its figures
after are what the survivors' own runs give, with each mutant selected on the
mutant model of the last full run rebuilt with this testbench (top mutants 24
and 26 on scan_mode, 104 on reset_mc, 106 on flush), on a draw that does not
move since no RTL changed. The slice's figures are from the sign-off's mutant
check on this branch (428 s on four cores), which caught 6, 19 and 90 on the
runs named above and left 18, 24, 91, 100 and 102. It proved one control mutant
equivalent and set two aside by its rule for RAM pins and scan, and redrew
all three.

Run times
---------

=================================== ======================== ========================
Bench                               Before (11 runs)         After (12 runs)
=================================== ======================== ========================
Simulated, all runs                 144 us                   171 us
Simulator wall time, all runs       11.4 s (slice, CI)       12.9 s (top), 13.0 s (slice)
scan_mode run                       --                       20 us, 1.0 s
=================================== ======================== ========================

The other runs grew by 1 us (misses, flush, reset_mc) and 4 us (reset_eng,
with its eight engine resets and the held write-backs). The sign-off's bench
check took 92 s at the top and 89 s at the slice, build included. Wall times
depend on the machine's load, so the simulated time is the better figure.

Coverage
--------

The sign-off's coverage check on this branch, against the landing run's
figures:

============= ========================= =========================
Level         Lines                     Branches
============= ========================= =========================
kva_top       1,353 of 1,354 (99.9%)    617 of 618 (99.8%)
kva_slice     743 of 743 (100%)         348 of 348 (100%)
============= ========================= =========================

Neither figure fell. The top still misses one case of the stop queue's fill
level, the storage losing two responses in one cycle.

Not checked
-----------

The gate-level runs (the sign-off's gatesim check) were not run with the new
run or checks. In shift mode the synthesized slices' own clock gates keep
their enables, which changes nothing that the run judges, but this was not
seen. The top's mutant check was not run (see above), so the 26 mutants it
caught before were not run again with this testbench. Top mutants 23, 97,
100 and 18 and slice mutants 24, 100, 91, 102 and 18 stay, for the reasons in
the tables, and none of these was proved by a tool.
