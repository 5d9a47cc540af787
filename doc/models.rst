Protocol models
===============

A lane keeps a small cache of buckets, parks the operations that miss in its
in-flight table and talks to its channel controller through the line port,
across the clk_eng to clk_mc crossing. Two explicit-state models in Murphi
check that part of the slice before its RTL is written. The first works at the
level of the messages between the in-flight table, the clk_mc side of the line
port and the controller, with resets at any point. The second follows one lane
cycle by cycle through the six pipeline stages, with its tables and only the
stalls and bypasses that the plan gives it. Both are cut to the smallest size
at which requests collide, and both run in seconds.

``make model`` (the fragment ``model/model.mk``, which runs
``model/run_models.sh``) generates each checker with rumur, compiles it with
``-O2 -mcx16`` and runs it on two threads. Every model must pass as committed,
and every broken variant listed below must fail with its own message, which
shows that each check can fail. The target fails on any error, invariant,
deadlock, a run past five minutes, or a missing rumur. Fields that a state does
not use are undefined, so that they do not multiply the states.


Line port model
---------------

``model/line_port.m`` holds one cache set of one way, two buckets (X and Y) of
that set, up to five operations, two engine resets and two channel resets. The
engine side has the cache line, a two-entry in-flight table, one fill per set
and a buffer of unacknowledged write-backs. The crossings are three-entry and
two-entry queues, and acknowledgements cross as a count. The clk_mc side holds
write-back beats and counts outstanding reads, and the controller serves its
queue in order and commits a write-back when it takes the second beat.

=========================== ========================================================
Message                     Meaning in the model
=========================== ========================================================
fill read                   engine to clk_mc side to controller, one beat
fill data                   controller to engine, two beats, in read order
write-back                  engine to clk_mc side to controller, two beats
write-back acknowledgement  clk_mc side to engine once the controller took beat 1
fill error                  the engine ends every operation waiting on a fill that
                            a channel reset abandoned, with status error
engine reset                clears the engine side and both crossings, and reaches
                            the clk_mc side through its synchronizer
channel reset               clears the clk_mc side, both crossings and the
                            controller's queue, and reaches the engine the same way
=========================== ========================================================

Every receiver decodes its message against its own state, and any message that
the state does not expect stops the run with an error (a fill beat with no fill
outstanding, an acknowledgement with nothing to acknowledge, a read between the
two beats of a write-back, and so on).

===================================== ===================================================
Check                                 Meaning
===================================== ===================================================
every answered update is current      The current copy of each bucket holds the last
                                      answered value. The current copy is the cache line
                                      if it holds the bucket, else the newest write-back
                                      in flight, else memory. Only an engine reset may
                                      move the reference back.
a clean cached line matches memory    A clean line never owns data, so one current copy
                                      exists for each line.
fill returned stale data              A fill installs the last answered value, so a read
                                      after a write-back of the line sees its data.
same-key operations out of order      Operations on one key end in arrival order.
the lane drains                       From every state the lane can get back to empty
                                      (deadlock and livelock freedom).
===================================== ===================================================

The model leaves out the second way, which only changes which line is the
victim and is covered by the pipeline model. It has no flush. Both beats of a
line carry the same value, because only a torn or misplaced write-back matters
here, and it is caught by the controller's decode. The controller is assumed to
commit every write-back it has taken whole, even when rst_mc_n follows, and to
forget its reads.


Lane pipeline model
-------------------

``model/lane_pipeline.m`` holds two sets of two ways. Set 0 starts with X in
way 0 (least recently used) and Y in way 1, both clean or dirty in the four
start states, and a third bucket Z competes for it. Set 1 has one bucket W,
absent at the start. Up to five increments arrive, values run from 0 to 5, and
the in-flight table is cut from eight entries to two. Memory and the line port
are an ordered queue served at any time between lane cycles, because the line
port model already checks that part.

One rule fires per clk_eng cycle. New work issues on even cycles only, so the
data macros are read at R on even cycles and written at W on odd cycles.

===== ===== ================================================================
Stage Cycle Work in the model
===== ===== ================================================================
I     0     in-flight check against older entries of the bucket
T     1     tag compare against the tags and valid flops, hit way, or park
R     2     read of the slot, or of the victim line for write-back
C1    3     forward of the merged slot from an operation on the same bucket
            two cycles ahead (now in W)
C2    4     saturating increment
W     5     slot write, dirty and LRU set in place, response; a victim step
            queues its write-back and fill read; a fill install writes the
            line, its tag, valid, clean and LRU
===== ===== ================================================================

At each issue slot the lane takes, in this order: the install of a fill that
has arrived, a pending victim step, the oldest ready entry of the table, and
last a new operation, which needs a free table entry. The install and the
victim step travel down the pipeline like an operation, so the install's write
lands on an odd cycle with no W in it.

===================================================== ==========================================
Check                                                 Meaning
===================================================== ==========================================
every answered update is in the cache or memory       As in the line port model. A victim whose
                                                      valid bit is clear still owns its data
                                                      until its write-back is queued.
operation missed the previous update of its key       Each answer is the increment of the last
                                                      answered value of the key.
same-key operations out of order                      Operations on one key take effect in
                                                      arrival order.
a valid line that differs from memory is dirty        No dirty bit is ever lost.
fill returned stale data                              The installed line holds the last answered
                                                      value.
the lane drains                                       No deadlock or livelock.
===================================================== ==========================================

The model leaves out the slot layout (each bucket holds one key in one slot,
always found), insert, full and probe chains, the tag forward (the compare at
T sees every tag written so far, which is what the forward must give), the
second lane and the second issue of an extra probe.


Results
-------

================================= ============ ===============================================
Run                               States       Result
================================= ============ ===============================================
line port                         420,918      no error, lane always drains
line port, stale acknowledgement  n/a          acknowledgement with no write-back outstanding
line port, torn write-back        n/a          controller: read inside a write-back
line port, no resend              n/a          every answered update is current, failed
lane pipeline                     127,624      no error, lane always drains
lane pipeline, plan as written    n/a          answered update lost
lane pipeline, victim at the miss n/a          answered update lost
lane pipeline, victim stays valid n/a          answered update lost
lane pipeline, replay parks       n/a          lane does not drain
lane pipeline, no forward         n/a          operation missed the previous update
lane pipeline, dirty in tag word  n/a          valid line that differs from memory is dirty
================================= ============ ===============================================

Each run takes under ten seconds on two threads, and the whole target about
40 seconds.


Findings and counterexamples
----------------------------

Each counterexample below is a bench test. X, Y and Z are three keys whose
lines fall in one slice, one lane and one cache set, and W is a key of another
set of the same lane. Cycles count clk_eng edges at the lane from the issue of
the first operation, with operations issued two cycles apart. A bench drives
the same order at the CXL port and checks every response value and the memory
image after a flush.

Victim chosen at the miss
~~~~~~~~~~~~~~~~~~~~~~~~~

The plan picks the victim when the miss is seen in T. Set 0 holds X (clean,
least recently used) and Y. Operation A increments X and issues at cycle 0, so
it hits in T at cycle 1 and writes X at W in cycle 5. Operation B needs the
absent Z, issues at cycle 2 and misses in T at cycle 3. LRU still points at X
because A has not reached W, so X becomes the victim. B reads X for write-back
at cycle 4 and finds it clean, so no write-back is sent, and the read for Z
leaves at cycle 7. A has answered X = 1, but the fill of Z replaces the line
and memory still holds X = 0. The test then increments X once more and expects
2. This is the run with the pick at the miss and the valid bit cleared. The
plan as written, which also leaves the victim valid, loses updates the same
way and in the case below.

The fix picks the victim only when no older operation on that set is between T
and W. A victim step then takes an issue slot, picks the LRU way in its T,
clears that way's valid bit and reads the line at R for write-back. It queues
the write-back and the fill read at W.

Victim left valid until the fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the victim picked in time but left valid, B misses on Z at cycle 1 and
its victim step (issued at cycle 2) picks X at cycle 3 and queues the read for
Z at cycle 7. Increments of X issued at cycles 4 and 6 still hit and answer 1
and 2. The install of Z (issued at cycle 8 once the fill is back) overwrites
X at cycle 13, and both updates are lost. Clearing the valid bit at the pick
makes those increments miss and park, and they replay after a fill of their
own.

Replayed operation parks behind itself
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two increments of the absent Z issue back to back. The first misses, and the
second parks behind it in I. After the install both entries are ready and
replay two cycles apart. If the in-flight check of the second still counts the
first entry, which stays in the table until its W, the second parks again with
no fill outstanding and is never replayed. The lane must skip entries that are
being replayed ahead in the pipeline. Pipeline order already keeps them first,
and the C2-to-C1 forward gives the second the first one's result. The bench
test is two increments of one absent key, one issue slot apart, expecting 1
and 2.

C2-to-C1 forward
~~~~~~~~~~~~~~~~

Without the forward, increments of X at cycles 0 and 2 both read X = 0 at R
(cycles 2 and 4) and both answer 1. The bench test expects 1 and 2.

Dirty bits in the tag word
~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the failing case of the design review in pipeline form. With the
dirty bits in the tag word, an increment of X at cycle 0 sets X dirty at cycle
5, and an increment of Y at cycle 2, which read the tag word at cycle 2,
writes it back at cycle 7 and clears X's dirty bit. Dirty flops set in place
pass. The bench test increments X and Y one slot apart, which leaves X least
recently used, then touches Z so that X is evicted, and reads X back through a
miss, expecting 1.

Acknowledgement of a write-back held across an engine reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan has the clk_mc side drop late fill beats after an engine reset, but
not the acknowledgement of a write-back. Increment X (miss, fill, X dirty),
then touch Y, whose miss evicts X. Both beats of the write-back reach the
clk_mc side, and rst_eng_n is asserted before the controller takes them. The
clk_mc side sends the write-back, as it must, and its acknowledgement reaches
the new engine state, which has nothing outstanding. Had a new write-back been
outstanding, the stale acknowledgement would retire it early, and a channel
reset would then lose it. The clk_mc side must count the write-back it holds
whole when it sees the engine reset and drop that acknowledgement. The bench
test holds mc_req_ready low on that write-back and asserts and releases
rst_eng_n. After the registers are written again it increments X and touches Y
once more, so that a new write-back of X queues behind the old one. It then
raises ready for exactly the two beats of the old write-back, asserts rst_mc_n,
and after a flush expects the new value of X in memory.

Write-back torn by an engine reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With beats forwarded one at a time, the same sequence with rst_eng_n asserted
after the first beat leaves the controller holding half a write-back, and the
next fill read lands inside it. Holding both beats before the first is offered
passes. The bench asserts rst_eng_n in each cycle of a write-back transfer.

Write-backs dropped at a channel reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Increment X, then touch Y so that X's write-back is queued, and assert
rst_mc_n before the controller takes it. Without the resend, X = 1 is lost.
The bench checks X in memory after the reset and a flush.


Rules for the lane
------------------

The fixed models pass with these rules, and the lane RTL must follow them.

1. A miss parks and records that its set needs a victim. The victim is picked
   by a victim step only when no older operation on that set is between T and
   W. The step clears the victim's valid bit when it picks it, then reads the
   line for write-back, and queues the write-back ahead of the fill read.
2. A hit on a way whose valid bit is clear is a miss, so it parks and replays
   after a fill.
3. The in-flight check in I parks an operation behind an older entry of the
   same bucket that is waiting or ready, and never behind one that is being
   replayed.
4. A replayed operation keeps its table entry until it passes W. If it parks
   again, the entry returns to waiting in its place, so arrival order and the
   table's room are kept.
5. At each issue slot the lane takes, in order: a fill install, a victim step,
   the oldest ready entry, then a new operation. A new operation issues only
   while the table has a free entry.
6. A fill install takes an issue slot and writes the line at its W, on an odd
   cycle with no operation in W. It writes the tag, sets valid, clears dirty,
   makes the way most recently used and marks every waiting entry of the set
   ready, not only those of the filled bucket.
7. The C2-to-C1 forward is required for a same-bucket operation two cycles
   behind. Valid, dirty and LRU stay in flops set in place.
8. The clk_mc side offers a write-back only when it holds both beats. On an
   engine reset it drops a half-held write-back, keeps one held whole and
   drops that write-back's acknowledgement, and drops the fill beats of every
   read outstanding at the time.
9. The clk_mc side takes a fill read from the crossing only while its count of
   outstanding reads has room. Reads left by an engine reset count until their
   beats are dropped, so back-to-back engine resets cannot overflow it.
10. The acknowledgement of a write-back is the controller taking its second
    beat. The engine keeps each write-back until then. After a channel reset it
    sends every unacknowledged write-back again, in the original order, before
    any fill read.
11. A channel reset ends with status error only the operations waiting on the
    abandoned fill. Other parked operations of the set stay, and a fill whose
    read had not yet entered the crossing is kept and sent after the clear.


Open points
-----------

A write-back that the clk_mc side holds whole from before an engine reset is
lost if a channel reset comes before the controller takes it, because the
engine no longer has a copy. The model accepts this as part of the engine
reset's loss, and the Resets section of the interface should say so. The
models also assume that the controller commits every write-back it has taken
whole even across rst_mc_n, and forgets its reads. Both points need the
controller's owner to confirm.
