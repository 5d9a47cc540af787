bench 07: three surviving mutants looked at again
=================================================

Bench 06 left nine mutants alive. Six stay for reasons that bench 06 gives in
full. For three of them the reason was loose: slice mutants 102 and 100 and top
mutant 100. We rebuilt each of the three from the release run's mutated netlist
against the testbench of this branch, which holds bench 06's tests, and ran all
twelve runs on each model. We then followed each mutant's change through the RTL,
using scratch monitors bound into every lane of an RTL build (not committed).
None of the three can be told apart at the top's ports by any behaviour that the
specification defines, so we added no test. The bench and its list of runs are
unchanged.

=========== ============================================ ==========================================================
Mutant      Change                                       Verdict
=========== ============================================ ==========================================================
slice 102   in-flight table entry 1 loads its fill       stays, equivalent. It acts only while entry 1 is free or
            number and fill-line flag whenever it is     while stage T still holds the replay of entry 1. In that
            the target (``park`` stuck at 1 in           window a waiting entry 1 already holds the fill that the
            ``park && target[e]``), and in those cycles  lookup returns, and no join can occur
            cannot join a fill
slice 100   the flush walk counts as inactive while      stays. It differs only in the walk's last drain cycle.
            draining                                     The slice reports idle a cycle early while every gate is
                                                         forced open, and a victim step decided in that cycle does
                                                         not set the flush read's turn. An output can show the
                                                         turn at the start of the next flush, but the
                                                         specification does not define that order
top 100     slice 1's lane loads its entry register in   stays, equivalent. The register's value differs only in
            every cycle, not only at issue decisions     cycles where no issue is in stage I, and it is read only
                                                         in stage I
=========== ============================================ ==========================================================

Slice mutant 102
----------------

The draw takes each entry of the unrolled loop as a place of its own, as it did
for slice mutant 19 in entry 6. This mutant is in entry 1 alone. In the mutated
netlist the forced condition ``park && target[1]`` gates the loads of
``fill_q[1]`` and ``fill_line_q[1]``. Because it comes first, it also blocks the
join that would load them from ``fill_start_id`` and ``line_match``. So in
every cycle with ``target[1]`` set, entry 1 takes the fill queue's lookup of the
set in stage T, and a join of entry 1 in that cycle is lost. Bench 06 called it
"the target entry", which is right only for entry 1.

``target[1]`` is set in two cases:

* The operation in T is not a replay, and entry 1 is the lowest free entry.
  Entry 1 is then free. Every way out of the free state is a park, which loads
  both fields again, and only fetching or ready entries join a fill.
* The operation in T is a replay of entry 1. The T registers keep it until the
  next issue's stage I loads them, so the window runs from the replay's T to
  the next issue. In it entry 1 is either free, released by the replay, or
  parked again by the replay itself, which loaded the right values in T. If the
  entry went back to waiting, it is tied to the one fill that its set has
  outstanding, because a set has at most one record in the fill queue. That is
  also what the lookup gives in every later cycle of the window. No new record
  can start then, since a fill starts only in the T of a victim step. When the
  fill ends, the lookup leaves it out in the very cycle in which the entry turns
  ready, so the entry wakes on the number it already held. A join also needs a
  victim step in T, so none falls in the window.

Entry 0 would be different. With no entry free the allocation pointer falls
back to 0, so the same fault in entry 0 would act while the table is full. The
monitor counted the fault's write condition in every slice over all twelve runs
of the RTL:

======= ============== ====================== ========================== ===========
Entry   Cycles active  With the entry waiting With a different fill      Joins lost
======= ============== ====================== ========================== ===========
0       380,176        63,954                 58,120                     193
1       71,132         0                      0                          0
2 to 7  253,362        0                      0                          0
======= ============== ====================== ========================== ===========

The entry 0 mutant was not drawn. We put the same fault into entry 0 of a
scratch copy of the table, and the reset_mc run catches it with an operation
that is never answered, as an entry tied to a fill that does not come would
be::

    BENCH FAIL at 28688.750 ns: 1 responses missing and 0 requests not taken after 20000 ns

The other eleven runs pass on that copy. The runs never park a replay of entry 1
again as waiting, so the second case above rests on the reasoning alone. A
scratch property check of the lane with free macro outputs (sby with abc pdr)
gave no answer for entry 0 within ten minutes, where a failure needs a full
table, so we did not take that route further.

Slice mutant 100
----------------

``active`` is read in two places: by the lane's ``idle``, and by a victim step
setting the flush read's turn (``flush_first_q``). The drain ends at the first
cycle in which the lane owes no write-back. Before that the lane's idle is low
and no victim step can issue anyway, so the mutant acts only in that last drain
cycle. It has two effects there.

The lane reports idle one cycle early when it is otherwise empty, and the
slice's ``idle_state`` then rises a cycle before its flush done. At the top that
signal reaches the column stop's idle monitor and the channel clock gate. Every
regional gate is forced open from shortly after FLUSH is written until every
slice has reported its flush done and dropped it again (Idle monitor), so the
monitor's enable does not change. The channel gate can close one clk_mc cycle
sooner, but only when the ring is empty, the request FIFO is empty and no read is
outstanding. As with slice mutant 18 of bench 06, that saves power and changes
no output. Over the twelve runs the slice's ``idle_state`` would have risen
early 99 times, each time with the gates forced open.

A victim step decided in that last drain cycle sets the flush read's turn in
the RTL and leaves it clear in the mutant. The turn then stays as it is until
the next flush read, or the next victim step during a walk. So the two differ
only if the next flush begins with both a flush read and a victim step waiting.
The RTL then issues the flush read first and the mutant the victim step. This
happened once in the twelve runs, in the flush run on slice 7 with the victim
step decided at 5410.9 ns. The next flush began with a flush read alone, which
clears the turn in both. In a scratch copy of the flush run that repeats the
turns setup of bench 06 on slice 7 after that point, the flush write-back of set
0 went out with none of the four waiting fills ahead of it on the RTL::

    [6881.056 ns] slice 7: flush write-back of set 0 went out with 0 of four waiting fills ahead of it

and with one on the mutant::

    [6881.056 ns] slice 7: flush write-back of set 0 went out with 1 of four waiting fills ahead of it

So the channel port can show the change. The specification does not define
it, though. "Flush reads and victim steps take turns when both wait" (Lane
pipeline) does not say which of the two goes first when a flush begins, and in
the RTL that order depends on a single cycle. A victim step decided one cycle
later, in the walk's first done cycle, leaves the turn clear just as the mutant
does. Issue decisions come only in odd cycles, so the last drain cycle is a
decision cycle or not depending on the walk's parity. A test that required the
RTL's order would pin that accident, so we wrote none.

Top mutant 100
--------------

``pick_q`` is loaded only at an issue decision, in odd cycles, and is cleared at
the next edge. So an issue is in stage I only in the even cycle after a
decision. ``pick_entry_q`` is read only in stage I. It loads ``tr_entry_q``
when an issue is there, it drives the table's read port, whose results reach
registers that load only on an issue, and the lane's stage I select takes the
table's line and payload only for a replay, an error answer or a victim step.
The mutant also loads the register at the end of each even cycle. Its value then
differs in the odd cycle that follows, where no issue is in stage I. The tag
macro's address in such a cycle comes from the request port, not from the table,
and the macro is not enabled unless an install writes a tag. At the next
decision both versions load the same value. The monitor saw no issue in an odd
cycle in the twelve runs. The mutant's value differed from the RTL's in 224
cycles of slice 1 (1,662 over all slices), and never in a cycle in which it is
read.

Runs
----

Each mutant was selected with ``+signoff_mutant=N`` on its model, rebuilt from
the release run's mutated netlist with this branch's RTL, macros and testbench.
All twelve runs pass on each of the three. On the same models, slice mutant 19
still fails the misses run and top mutant 106 the flush run, with the lines that
bench 06 records, which shows that the models were built with the new runs.

============================== ============================== ====================
Model                          Runs passed                    Slowest run
============================== ============================== ====================
slice, mutant 102              12 of 12                       misses, 4.2 s
slice, mutant 100              12 of 12                       misses, 3.9 s
top, mutant 100                12 of 12                       misses, 3.5 s
============================== ============================== ====================

The sign-off's checks on this branch:

================================== ============================== ====================
Check                              Result                         Time
================================== ============================== ====================
kva_slice lock, design, bench      pass, 16 of 16 bench items     104 s (bench)
kva_top lock, design, bench        pass, 25 of 25 bench items     106 s (bench)
kva_slice coverage                 743 of 743 lines, 348 of 348   126 s
                                   branches (100%)
kva_top coverage                   1,353 of 1,354 lines (99.9%),  132 s
                                   617 of 618 branches (99.8%)
================================== ============================== ====================

Coverage is the same as in bench 06. No run was added or changed, so the
bench's run times are also those of bench 06.

Not checked
-----------

No tool proved any of the three equivalent. The mutant counts stay as bench 06
gives them, and neither level's mutant check was run. The scratch monitors and
the scratch variant of the flush run are not in the repository.
