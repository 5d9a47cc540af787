Paragonite-KVA specification
============================

The key-value atomic engine sits between the CXL.mem controller of the
memory-pooling expander and its eight DDR5-4800 channel controllers. Hosts send
it increment and insert-or-update requests on keys kept in hash tables in
expander memory. The engine hashes each key to a bucket of the host's table and
sends the request to the slice that serves the bucket's channel. That slice
runs the atomic on the 64-byte line in its bucket cache, fetching and writing
back lines over its line port, and returns one response with the value after
the operation.

Ports, request and response formats, the hash, the table format, ordering, the
register map and the effect of each reset are specified in *Paragonite-KVA
interface* and are not repeated here. The engine is built in ASAP7 and runs at
1.2 GHz.

Levels
------

There are two levels.

=========== ===== ===========================================================
Level       Count Contents
=========== ===== ===========================================================
kva_slice   8     Two update lanes with their bucket caches, the request
                  and response queues, the line port and its crossings to
                  clk_mc
kva_top     1     CXL ports and two-clock FIFOs, ingress and hash, dispatch,
                  the merge chain, the AXI4-Lite register block, the idle
                  monitors and the clock trunk
=========== ===== ===========================================================

The slices are the instances ``u_slice0`` to ``u_slice7``, and slice N serves
channel N. The sizing parameter ``LANES`` gives the update lanes per slice. It
is set to 1. At two lanes the first synthesis gave 78,713 cells a slice, about
667,000 in all, and at one lane 56,667, about 491,000 in all, which is the
nearest to the planned total. With clock gates inferred for the enabled
registers (run kva_slice 05) a one-lane slice has 38,477 cells and the total
is about 349,000 (see Sizes).

Targets
-------

These are the limits the design is signed off against. Where a figure is
derived later in this document, the derivation shows how much of it is used.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Limit
   * - Functional clock
     - clk_eng at 1.2 GHz (0.833 ns)
   * - Setup
     - SS, 0.63 V, 100 C, with 5% on-chip variation
   * - Hold
     - SS and FF (0.77 V, 0 C), with 5% on-chip variation
   * - Setup uncertainty
     - 25 ps on clk_eng and clk_mc, 30 ps on clk_cxl, 50 ps on clk_cfg and clk_scan
   * - Hold uncertainty
     - 8 ps on all clocks
   * - Port delays, input and output
     - 400 ps on CXL ports, 420 ps on channel ports, 900 ps on AXI4-Lite
       (against clk_cfg_out), 4.0 ns on all ports in shift mode
   * - Dispatch latency
     - At most 5 clk_eng cycles from the ingress FIFO read to a slice's
       request register
   * - Same-bucket follow-on
     - A second operation on a bucket may issue on its lane 2 cycles after
       the first
   * - Lane throughput
     - One update every 2 clk_eng cycles on a hit with the bucket free, and
       2 more cycles for each extra probe
   * - CXL throughput
     - 2 requests accepted per clk_cxl cycle, sustained, with both lanes
       offered every cycle
   * - clk_eng insertion and skew
     - At most 650 ps to each flop and macro, skew at most 60 ps within a
       slice and 120 ps across the hierarchy
   * - clk_cfg insertion
     - At most 770 ps
   * - clk_mc insertion and skew
     - At most 380 ps, skew at most 60 ps
   * - Gate enables
     - Setup and hold met at both corners
   * - Idle power
     - Standard-cell power with all regional gates closed at most 15% of
       the full-load figure
   * - Threshold voltage mix
     - SLVT at most 32% of the cells of each level, LVT unrestricted
   * - Utilization
     - 62% in the routed slice, top channels at most 12 um wide
   * - Static IR drop
     - At most 3% per rail over both levels, shared as 0.5% in a slice and
       2.5% at the top
   * - Routing layers
     - Slices to M6, top to M7, M8 and M9 for power
   * - Scan
     - 104 chains of at most 2,000 flops, each in one domain or joined by a
       lockup latch
   * - Size (estimate)
     - First planned at about 38,000 cells per slice and 30,000 at the top,
       334,000 in all, with 90 SRAM macros at two lanes. Corrected to the
       design as built with one lane: about 38,500 cells per slice and 41,400
       at the top, about 349,000 in all, with 50 SRAM macros (five per slice
       and ten at the top). See Sizes.

Clocks and modes
----------------

============ ========= ============================= =========================================
Clock        Frequency Source                        Clocks
============ ========= ============================= =========================================
clk_eng      1.2 GHz   core PLL, southwest corner    lanes, dispatch, hash, merge chain
clk_cfg      600 MHz   clk_eng divided by two        register block and AXI4-Lite
clk_cxl      1.0 GHz   CXL controller                CXL ports and the CXL side of the FIFOs
clk_mc0..7   1.2 GHz   channel controller N          line port of slice N (clk_mc in a slice)
clk_scan     100 MHz   test controller               all flops in shift mode
============ ========= ============================= =========================================

clk_eng runs at 1.2 GHz because a DDR5-4800 channel moves 64 bits at 4,800 MT/s,
which is 38.4 GB/s, and a 256-bit beat per 1.2 GHz cycle carries the same.
clk_cxl and the eight clk_mc clocks are asynchronous to clk_eng and to each
other. clk_cfg is synchronous to clk_eng. Paths between them are timed as
synchronous paths and need no synchronizer. The status that the register block
reads from clk_eng (channel resets, flush done and gate state) changes only on
the clk_eng edges where clk_cfg falls, so it is never sampled while it moves.

The divider for clk_cfg stands at the trunk root. It is one flop clocked by
clk_eng after the scan mux, and the generated clock is defined on the buffer
after it (``u_clock_root/u_cfg_buffer``). A divide-by-two may start on either
edge of clk_eng, and a fabric that sees only clk_eng could not tell which.
clk_cfg is therefore forwarded on ``clk_cfg_out`` beside the AXI4-Lite pins, the
fabric launches and captures on its edges, and the AXI4-Lite port delays are set
against it. The divider is held low by the synchronized engine reset, which
fixes its phase. Because that synchronizer releases after two edges, the first
rising edge of clk_cfg_out comes with the third clk_eng edge after rst_eng_n is
released.

The forwarded clock is taken at the buffer output, ahead of the scan mux and
the clk_cfg tree. The ECO stage adds six buffers before the port for its
shift-mode hold, so the pin's edge comes near the register block's flops, from
30 ps ahead to 115 ps after them at SS on kva_top 37. The top's constraints
count the AXI4-Lite budgets from that pin (see Timing).

There are two modes, ``func`` and ``shift``. In shift mode (``scan_mode`` high)
all flops run on clk_scan. clk_scan enters beside clk_eng, and a clock mux at
the trunk root puts it on the trunk, which carries it to the slices. Inside a
slice a clock mux puts the clk_mc domain on the clk_eng pin, and at the top the
clk_cxl and clk_cfg domains are muxed the same way. The clock gates are forced
open by their test enables, and the reset synchronizers pass their reset input
straight through, which puts resets under test control.

Data path
---------

Ingress and hash
~~~~~~~~~~~~~~~~

The CXL side writes each request beat into the ingress FIFO as one entry pair,
lane 0 and lane 1 at the same address. Each request lane has three
``fakeregfile_128x64`` macros side by side (192 bits for the 152-bit request
and its valid bit), so the FIFO holds 128 pairs. The engine side reads one pair
per clk_eng cycle. cxl_req_ready is formed from a registered copy of the
synchronized read pointer, which can only understate the room.

The hash takes two stages with at most one 64-bit add in each. Stage 1 forms
``x = key ^ seed`` and the add ``x + (x << 21)``, and selects the host's base,
size and enable. Stage 2 does the shift and XOR, masks the bucket and adds the
34-bit line base. Because the base is aligned to 8 KiB and a table has at least
128 buckets, line bits 6:0 equal the hash bits 6:0. The target slice (bits 5:3)
and lane (bit 6) are therefore known before the line add settles, which leaves
time in stage 2 for the target decode.

A request with a zero key, a reserved opcode or a disabled host is answered
from the west region with status error. It is not dispatched and sends no
wake.

Throughput at the CXL side works out as follows. Two requests arrive per ns,
one pair per clk_cxl cycle. The engine side reads a pair every 0.833 ns, but
when both requests of a pair go to one slice, lane 0's request goes first and
the pair takes two cycles. At random spread that happens to one pair in eight,
so a pair takes 1.125 cycles on average, and the engine side handles
1.2 / 1.125 = 1.07 pairs per ns against the 1.0 offered.

Dispatch
~~~~~~~~

Dispatch meets the five-cycle limit as below. Edge n is the clk_eng edge that
loads the register named beside it, counted from the read of the ingress FIFO.

===== ========================== ==========================================================
Edge  Place                      Register
===== ========================== ==========================================================
0     west region                read address of one entry pair into the ingress FIFO macros
1     west region                pair register, from the macro outputs
2     west region                hash stage 1, with the host's base, size and enable, and the
                                 request's opcode, ticket, key, operand and probe limit
3     west region, east edge     hash stage 2, the whole 187-bit slice request with its line,
                                 and the target slice and lane (the wake for the target slice
                                 leaves this register)
4     spine, on the route        request copies and the valids of each column (table below),
                                 and the gate enable flop at the target's tap
5     slice                      request register at the slice's inner edge
===== ========================== ==========================================================

Until run kva_top 17, edge 4 was one broadcast dispatch register in the west
region, and its two 187-bit buses ran the length of the spine to all eight
slices. That run missed setup at SS by 233 ps into slices 3 and 7 and by about
107 ps into slices 2 and 6. The launching flops sat on the west tree at about
800 ps, the slice pins' clock came at about 468 ps a period later, and the 600
to 700 um of repeated wire took 480 ps of the 447 ps left after the launch.

The copies were first built and timed on the 894 um outline (run kva_top 18,
request paths from -233 to -28 ps at SS). On the 3 to 1 outline, together with
the top's clock gates and the reset release and with the slices' scan wires
still in the spine, the top's global route overflowed by 1,707 tracks, and the
copies were held back (run kva_top 24). With the scan wires of columns 1 to 3
out of the spine (see Spine wiring) they are back in the RTL (run kva_top 28).
The repaired global route overflows by 9 tracks, and the final top keeps no
router violations. At the sign-off's SS corner the request paths into the
slices meet, and the legs from the stage-2 request into the copies of columns 1
to 3 miss by up to 110 ps (against 132 ps on the broadcast buses of kva_top 24).
In those legs the launching flop's clock on the west tree comes about 117 ps
after the copy flops' gated clock, and repair left weak repeaters on the wire.

The placement stage holds the stage-2 request, with the logic that only feeds
it, to an 18 by 60 um box at the west region's east edge, 4 um short of column
0, and the hash logic that meets both stage 1 and the stage-2 request to the
west region. Left free, some 650 cells of that logic went into the spine's west
end, where the global route overflowed by 817 tracks (kva_top 28, run A).

The request leaves the hash stage-2 register as one bus and is registered
again at edge 4 in three copies along the spine, which no request crosses in one
leg. Columns 0 and 1 each take a copy placed under their own request pins, fed
by the bus as it passes. Columns 2 and 3 share a copy at channel 1, which
drives the second half of the spine. The arbitration and every credit counter
stay in the west region. Only the valids come from the arbitration, four per
column (two slices and two lanes), each column's in its own register beside its
copy.

============================ ===================== ==========================================
Register (in ``u_dispatch``) Place                 Loaded
============================ ===================== ==========================================
``g_copy[0]`` lane 0 and 1   column 0, under the   from the stage-2 request of its lane at
                             request pins          every edge where that request is live and
                                                   bound for column 0
``g_copy[1]`` lane 0 and 1   column 1, likewise    likewise, for column 1
``g_copy[2]`` lane 0 and 1   channel 1             likewise, for columns 2 and 3
``req_valid[s]``             beside its column's   at every edge, grant and target slice s
                             copy                  of each lane, without a reset
============================ ===================== ==========================================

A copy loads whenever its lane's stage-2 request is valid, not an error and
bound for the copy's columns, whether or not the request is granted in that
cycle. A stalled request loads the same value again, and the valid set at an
edge always finds its copy loaded from the request granted at that edge, so the
slices, which read the bus only when a valid is set, see exactly what the
single register gave them. The enable comes from a column register of its own
in hash stage 2 (``out_column``, loaded with the request and cleared when the
stage empties), so it has the whole cycle to reach the copy, and the
arbitration, whose late grant goes only into the valids, keeps to the west
region. Each lane of each copy has its own clock gate (``kva_clock_gate`` with
the scan mode as test enable), so an idle engine clocks none of the 1,122 copy
flops.

The valids have no reset. While the engine reset is asserted the hash valids
are clear, so every clock edge loads zeros, and the slices are held in their
own reset until well after the first edge. A reset on the valids would have to
be released from the west region's synchronizer across 400 um within a cycle.

Each leg is about 370 um on the 802 um outline: from the stage-2 register to the
far end of column 1's pins and to channel 1, and from the shared copy to the
far end of column 3's pins. On the earlier 894 um outline the same legs were
415 to 420 um. Run kva_top 17 measured about 60 ps per 100 um on the repeated M6 and M7
wire, so a leg needs about 250 ps of wire against the 447 ps that the worst
pair of trees leaves. The valid of column 3 crosses the arbitration and about
420 um to channel 1 in one cycle between top flops, and the remaining 340 um to
the slice's valid pins in the next.

Lane 0 of a pair goes first, and when both requests go to one slice, lane 1
follows a cycle later. Whenever any part of the pair must wait, for a credit or
for its turn, the whole pipeline holds from the stage-2 register back to the
pair register, and the ingress entry in flight is read again on the next edge.

Credits
~~~~~~~

All top-to-slice and slice-to-top signals are registered at both ends, and no
ready crosses the die in one cycle. Flow is controlled by credits instead.
Dispatch sends a request only when it holds the first three credits below. An
error answer needs an error queue entry in place of the first two.

================================ ========================== ==================================================
Credit                           Count                      Returned when
================================ ========================== ==================================================
request queue entry              16 per slice               the slice's rsp_valid reaches its stop
response queue entry             17 per column stop         the stop sends the response west, from its queue
                                                            or straight from its response register
egress FIFO entry                128 for both egress lanes  the clk_cxl side reads the entry
error queue entry                4                          the answer fills an empty slot at the west end
================================ ========================== ==================================================

The 16 request queue entries match the eight in-flight entries of each of the
slice's two lanes, so a slice can park all its waiting operations. On a hit the
credit loop is about 17 cycles by our count of the RTL: the request register at
edge 5, the queue and the lane's operation register, stages I to W, the
response queue and register, the stop's response register, and the credit's way
back to the west region. A slice fed one request every cycle would therefore
run dry of credits for one cycle in 17. Two lanes issue at most one update per
cycle between them, and the workload spreads requests over eight slices, so
this binds only on a run of hits to one slice.

A column stop serves two slices and keeps one queue for both. The stop
registers each slice's rsp_valid and rsp_data first, and every registered
response is written into the queue's storage of 16 entries, ahead of which the
oldest response waits in a head register. The queue is needed because the
chain may pass the stop full, and the credit makes it impossible to overfill.
The stop can hold 17 responses (the head register and the storage), so a
column has 17 response credits, one more than the 16 that a column had before
the response registers were added. The extra credit pays for the extra cycle
that the response register adds to the credit loop, so a busy column keeps its
rate. A column's two slices therefore share 17 outstanding requests. That binds
only when misses keep many requests waiting on memory, and the misses run
measures the rate it gives. We chose a shared queue over 16 entries per slice
because the per-slice version adds about 5,600 flops to the top and takes its
scan chains close to their limit.

An error answer from the west region reserves an egress entry like any request.
It sends no wake and takes no slice or stop credit. Because egress credits cover
all responses in flight, the merge chain cannot meet a full FIFO. When the CXL
response port holds off, requests wait in the ingress FIFO and cxl_req_ready
falls.

Lane pipeline
~~~~~~~~~~~~~

Each lane serves alternate bucket groups (line bit 6). Its cache has 128 sets of
two ways, 256 lines of 64 bytes. The set of a line is made of line bits 10:7 and
2:0, and its tag is bits 33:11 with bit 6 (24 bits). Bits 5:3 are the same for
every line of the slice. Bit 6 is the same for every line of a lane when a slice
has two lanes, but a one-lane slice serves both values, so the tag keeps it. The four ``fakeram_256x128`` data macros hold one 16-byte slot
each of all lines, addressed by set and way. The ``fakeram7_128x64`` tag macro
holds the tags of both ways of a set in one word. Valid, dirty and LRU bits are
flops beside it and are set in place, because a whole-word tag write would clear
a dirty bit that a neighbouring operation had just set. The tag macro is written
only when a fill installs a line.

A lane issues at most one operation every two cycles, and every issue slot
starts on an even cycle. The data macros are therefore read on even cycles (R)
and written on odd cycles (W), and each single-port macro sees one access per
cycle. The tag macro is read in I and written only by an install in its T.

===== ===== ======================================================================
Stage Cycle Work
===== ===== ======================================================================
I     0     issue pick, tag read, in-flight table compare, valid, dirty and LRU
            read, all registered for T
T     1     tag compare against the valid flops, hit way, park or go on
R     2     read of the four slots of the line
C1    3     four 64-bit key compares with the slot forwarded from W, empty-slot
            search, re-probe decision
C2    4     64-bit saturating add, slot merge
W     5     write of one slot, dirty and LRU update, response
===== ===== ======================================================================

There is no tag forward into T. A tag is written only by an install in its own T
cycle and read only in I, so every operation issued after the install reads the
new tag, and the way stays invalid until the install's W sets its valid bit.

An operation on the same bucket two cycles behind reads the macros at its R one
cycle before the one ahead writes at W, so its read is stale. In its C1 it takes
the slot that the one ahead is writing straight from the W register, in place of
the macro's copy. W forwards only the slot it writes, because nothing else in
the line changes. Forward select, compare, add and merge therefore form a loop
of two cycles from W through C1 and C2 back to W, which is what the two-cycle
same-bucket limit allows. An operation four cycles behind reads after the write
and needs no forward. The forwarded key is compared on registers, so only a
one-bit select sits behind the macro outputs. Each slot's key compare needs only
its macro, so the compares sit at their macros' pin edges and only the hit
slot's value and the slot flags cross the lane.

When C1 finds the bucket full and probes are left, the operation issues again
on the next line of its group as a re-probe, in the lane's next issue slot.

At each issue slot the lane takes, in this order: a re-probe, a fill install, a
replay of a parked operation, a flush read or a victim step, and last a new
operation from the request queue. Flush reads and victim steps take turns when
both wait. A victim step or flush read that may not issue yet (see Victim rule)
leaves the slot empty, so that its set drains.

Misses, fills and replay
~~~~~~~~~~~~~~~~~~~~~~~~

The slice's request queue holds 16 requests in one 16 x 187 payload array,
allocated from a free mask. Each lane keeps its own list of 16 entry numbers in
arrival order, so a stalled lane never holds up the other. A lane takes its next
request into an operation register, which frees the payload entry. The top's
credit still comes back only with the response, so a slice never holds more
than 16 unanswered requests. The responses of both lanes go into a 16 x 88
response queue with two write ports, which sends one response a cycle.

Each lane has an in-flight table of eight entries. An operation parks there when
it misses, or when it meets an earlier parked operation on the same line. Hits
to other lines go on past it. An entry holds a copy of the operation (its line
and 152 bits of operand, key, ticket, opcode and probes left) together with its
age and its same-line relations to the other entries. A set has at most one fill
outstanding, and a later miss to the set waits for that fill. A new operation
issues only while the table has two free entries, or one and no operation in T
that could still park, so an operation in the pipeline always finds an entry
when it parks.

A miss parks and marks its entry as needing a victim. A later issue slot takes a
victim step for it (see Victim rule), which sends the fill request and, for a
dirty victim, reads the line for write-back. Each lane has one write-back
buffer, and a victim step issues only while that buffer is free, so a lane sends
a fill request only after its earlier write-backs were taken by the line port.
Compared with a victim picked at the miss itself, the separate step costs each
miss about four cycles.

The line port returns a fill in one 512-bit line register, which both lanes
share and which is held until the install's W, so a fill for the other lane
waits behind it. The install takes an issue slot, writes the tag word in its T, and in its W writes the line from that
register straight into all four data macros, sets valid, clears dirty and makes
the way most recently used. Every entry that waited on this fill then becomes
ready, including those on other lines of the set, which replay and fetch their
own lines. Ready entries replay oldest first, and each only once every older
entry on its line has left or is back in the pipeline. A replay that does not
park again frees its entry in T. One that parks again goes back to waiting in
the same entry, which keeps its age.

When a channel reset abandons a fill, the line port ends it with fill_error.
The install then writes nothing and the way stays invalid. The entries waiting
on the filled line end with status error, and they go ahead of the other ready
entries because they change nothing.

Operations with the same key take effect in request order, but their responses
can leave in another order. A later one is answered first when it gets an
error answer from the west region, or when it ends full, after the probe limit
was lowered, at a bucket that the earlier one has passed while the earlier one
waits on a fill further along the chain. Neither changes the table, so the
result is still that of the serial order.

A flush walks all sets of both lanes at once. The walk registers the dirty bits
of each set before it uses them, so a set takes at least two cycles and a clean
cache takes 256 cycles. At a set with a dirty line a flush read takes an issue
slot, writes back one dirty way and leaves it valid and clean, and the walk stays
on the set until it is clean. A lane is done when the walk has passed the last
set and its write-back buffer is empty. The slice raises ``idle_flush_done``
once both lanes are done and the line port holds no write-back that the channel
controller has not taken.

Victim rule
~~~~~~~~~~~

A victim step issues only when no operation on its set is in T or C1 at the
issue decision. Those are the older operations that would reach W after the step
reads the set's valid, dirty and LRU bits in its I. An operation in W at the
decision writes in that very cycle, before the read. In its T the step picks the
victim (an invalid way if there is one, else the LRU way), clears its valid bit,
records the fill in the lane's fill queue and raises the fill request. If the
victim is dirty, the step reads it at R and hands the line to the write-back
buffer after C1. Any later operation on the victim's line sees it invalid and
parks behind a fill of its own.

Without the rule, a miss could pick a line whose update was still in C2. The
write-back would carry the old line, and the update, already answered, would be
lost when the way is refilled. A flush read waits for its set in the same way,
because it also reads the dirty bits in I and the line at R.

Line port
~~~~~~~~~

Each slice's line port has an engine side on clk_eng and a clk_mc side on
clk_mc. Two 8-entry flop FIFOs with Gray pointers cross between them, enough
for one beat per cycle each way. The request FIFO carries 291-bit entries (write
flag, line and one beat) toward clk_mc, and the fill FIFO carries 256-bit beats
back.

The engine side keeps every write-back in a ring of two lines with allocate,
send and acknowledge pointers. The lanes' write-back buffers hand their lines to
the ring in turn whenever a slot is free. The send pointer writes the two beats
of each line into the request FIFO, and a line leaves the ring only when the
acknowledgement count from the clk_mc side shows that the controller took both
beats. No FIFO entries are reserved by the lanes. Fill requests, again taken
from the lanes in turn, enter the request FIFO only while no write-back waits to
be sent, so a write-back is always on the port ahead of every later fill. A
16-entry list records the lane of each fill sent. Fill beats are paired into a
512-bit line register and handed to that lane, which holds the register until
its install's W.

The clk_mc side moves request beats from the FIFO into an offer register toward
the controller, with one word behind it. A write-back is offered only when its
first beat is in the offer register and its second behind it, so the second
beat always follows the first. Both next states of the offer are formed from
registers, and mc_req_ready only selects between them. Fill beats pass an input
register into the fill FIFO. mc_rsp_ready is high only while a read is
outstanding and the FIFO has room for two more beats, because a beat taken now
is written a cycle later. The count of outstanding reads is six bits wide, and
no new read is taken from the request FIFO once 48 are counted. The count lags
the port by up to two reads, so at most 50 are outstanding, and the six bits
leave room for the reads that engine resets leave behind (see Resets and
crossings).

By our count a ring slot is held for about 13 cycles with an always-ready
controller, from the hand-over through both crossings to the acknowledgement.
Two slots therefore carry about one write-back every seven cycles per slice.
That bounds the rate of misses with dirty victims, and the misses run measures
it. The port keeps request order, and the controller returns reads in order and
completes a write before a later read of the same line (see *Paragonite-KVA
interface*, Channel line ports).

Merge chain and egress
~~~~~~~~~~~~~~~~~~~~~~

Responses return on a chain of four column stops in the spine. Column k holds
slice k in the north row and slice k + 4 in the south row. Each stop passes two
response slots a cycle westward and fills at most one slot that arrives empty.
The fill comes from the head of the stop's queue or, with the queue empty,
straight from the stop's response registers (north first), and a response that
does not pass stays queued. The west region acts as a fifth stop, where the
error queue fills up to both empty slots with error answers. The chain offers
2.4 slots per ns against at most 2.0 responses in the long run. On average at
least one slot in six passes each stop empty, and all queues drain.

A response passes these registers on its way to the egress FIFO. Every step is
one clk_eng cycle, and each register is loaded only from registers of its own
stop or of the stop east of it.

========================= ================= =============================================
Register                  Place             Loaded from
========================= ================= =============================================
response register         column stop       the slice's rsp_valid and rsp_data
head register             column stop       the queue storage, or the response registers
                                            while the queue is empty
west register             column stop       the slots from the east, or the fill
west register             each stop further the slots from the east, or that stop's fill
                          west
merge register            west region       the slots of column 0, or error answers
west register             west region       the merge register, steered onto a lane
egress FIFO entry         west region       the west register of its lane
========================= ================= =============================================

The response register at the stops and the merge register at the west end were
added to meet timing. Without them the fill select reached into the slices, and
the error fill and the steer onto the egress lanes shared one cycle. Each adds
one clk_eng cycle,
so a response reaches the CXL response port two clk_eng cycles (1.7 ns) later
than it would without them. With the queue empty a response goes west
straight from its response register, so the head register adds no cycle of its
own. In the testbench a hit with every queue empty is answered
at the CXL response port 25 ns after its request was taken.

A stop's queue pointers are one-hot and kept in four copies, one for each
quarter of the response bits, and the selects of the fill and of the west
registers are copied in the same way, so no single flop drives a select across
all 88 or 176 bits of a register that is spread along the spine.

The west register steers the merged slots onto two egress lanes. Two responses
go one to each lane, and a lone response goes to the lane whose FIFO is emptier,
by a registered compare of their occupancies. Each lane has its own FIFO of two
``fakeregfile_128x64`` macros (128 entries, 128 bits for an 88-bit response) with
its own pointers. Its clk_cxl side reads one entry per cycle into the response
port through an output register and a skid register. Each lane has its own
handshake and FIFO, and the two share the 128 egress credits below. While one
lane is held, the other keeps answering, at full rate until the held lane holds
127 responses and then with one request in flight at a time.

Dispatch holds 128 egress credits for both FIFOs together, so neither can
overflow. It counts the requests dispatched but not yet at the west register
and adds the entries in both FIFOs, taken from written and read totals. The read
totals lag, so the count can only err high.

The two read sides together drain 2.0 responses per ns, which equals the offered
request rate. Steering by lagging occupancies can send a short run of lone
responses to one lane while the other idles. This is the design's only
throughput figure without margin, and any steady imbalance shows up as a CXL
rate below 2.0 in the workload run.

Clock gating
------------

Idle monitor
~~~~~~~~~~~~

Each column stop registers the status outputs of its two slices, and beside it
an idle monitor for each slice drives the enable flop of the slice's regional
gate. A request counts as outstanding from its wake until the stop registers
the slice's rsp_valid for it, and each wake or response restarts the idle delay.
The enable flop is set by any of these: a forced opening, a wake, an
outstanding request, the slice reporting busy (``idle_state`` low as seen at the
stop), or the idle delay still running. Otherwise it is cleared, and the gate
closes. The delay counts from the stop's response register, ahead of the CXL
port (*Paragonite-KVA interface*, AXI4-Lite register block). A wake is sent
once per request, when the request enters the stage-2 register, even if
dispatch then holds it for credits, and the count stays above zero while it
waits.

The monitor stands beside its slice's gate and the gate's enable flop, and
takes its column's reset like the stop whose responses it counts. The wake sets
the enable flop directly, because it has a whole cycle to cross the spine. The
count and the delay take the wake one cycle later from a register beside them,
and that register holds the gate open in the cycle between, so the adder stays
out of the spine crossing.

IDLE_DELAY is at least four because the slice's ``idle_state`` reaches the
stop two registers late, and because no slice output may be frozen high by a
closing gate. After four quiet cycles the last rsp_valid has fallen and been
seen. The slice keeps ``idle_state`` low until the channel controller has
taken every write-back it made.

All gates are forced open in these cases:

* while rst_eng_n is asserted, and after its release while the delay, which
  starts at 16 (the reset value of IDLE_DELAY), runs out and until the slice
  reports idle, which gives each slice's own reset synchronizer the two edges
  it needs,
* while a flush runs, from shortly after FLUSH is written until every slice
  has reported its flush done and dropped it again,
* while scan_mode is high, through the gates' test enables.

Regional gates and enable timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each regional gate stands at its column's tap and sees the tap's clock. Its
output feeds the slice tree, and the gate therefore works about 250 ps ahead of
the sinks around it. An enable flop on the tap net would be clocked that early
too, outside the 120 ps skew window. The enable flop therefore stands beside the
gate on a branch delayed to the common sink latency. Its path to the gate is
short and gets the period less the 250 ps, about 580 ps before uncertainty. Hold
at the gate is easy because the new enable leaves the flop well after the edge
at the gate.

The wake leaves the edge-3 register in the west region and has a full cycle to
cross the spine to the enable flop, up to about 740 um. The enable flop takes it
at edge 4 and the gate passes edge 5, which loads the slice's request register.

Channel clock gate
~~~~~~~~~~~~~~~~~~

Each slice gates its clk_mc logic at the outer edge. The gate's enable flop, the
synchronizers of the link request and of ``idle_state``, and the synchronizers
of the FIFO pointers run on the free clock. Everything else runs on the gated
clock, the count of outstanding reads included. The gate is open while any of
these holds:

* the link to the engine side is not up,
* the synchronized ``idle_state`` is low,
* the request FIFO holds an entry, as its synchronized write pointer shows,
* a request beat is held or offered, or a fill beat is in the input register,
* any read is outstanding, including reads whose beats are to be dropped.

It is also open while rst_mc_n is asserted and in shift mode. The rule matters
after an engine reset. The link drops at once, and the clk_mc side must still
drop the late beats of its outstanding reads and send a write-back it already
holds, which it can do only with its clock running. Like the regional gates, the
channel gate's enable flop sits at the common latency of the clk_mc tree.

Wide registers
~~~~~~~~~~~~~~

FIFO storage and the other wide registers are written under enables in the
RTL. In the slices, synthesis is set to turn enabled groups of eight bits or
more into clock gates. Where it does not, they stay enable multiplexers, which
costs area and keeps their clock pins running while the block idles (see Idle
power).

At the top, synthesis builds no clock gate at all, because every clock there
comes through the scan clock mux and every reset through a scan bypass
(kva_top 16). The top's wide registers are therefore gated in the RTL, each
group through a ``kva_clock_gate`` of its own with ``scan_mode`` on its test
enable, as the regional gates have, so that every gate is open in scan mode.

========================================= ====== ========== =====================================
Register group                            Bits   Gates      Gate enable
========================================= ====== ========== =====================================
stop queue: storage, head and pointers    1,650  one a stop a registered response or a valid head
stop response registers                   88     two a stop that slice's rsp_valid
stop west data                            176    one a stop a slot going west
merge data, west region                   176    one        a slot from column 0 or a waiting
                                                            error answer
west data, west region                    176    one        a merged response
ingress pair data                         300    one        a pending read of the ingress FIFO
========================================= ====== ========== =====================================

That gates 8,660 of the top's 11,940 flops. Each enable comes from registers
near its gate, or for the west data of a stop from its east neighbour's slot
valids, so it settles well ahead of the gate's latch. Nothing in a stop's queue
changes unless a response is pushed or the head is taken, and a take needs a
fill, whose source is a registered response or the head. The west and merge
data have no enable multiplexer, because an enable would have to reach all 176
flops in the cycle that the slot valids arrive. Behind a clock gate they need
the valids only at its enable pin, and they load in each cycle that moves a
slot. A slot that goes west empty carries data that nobody reads.

The request copies along the spine have their clock gates written into the RTL,
one for each lane of each copy, so that their 1,122 flops stop with the engine
idle (see Dispatch).

Resets and crossings
--------------------

Each domain has its own reset synchronizer, which asserts asynchronously and
releases after two edges. The clk_cxl synchronizer takes rst_cxl_n and
rst_eng_n together, so an engine reset looks like a CXL reset on the CXL side.
The minimum reset lengths are given in *Paragonite-KVA interface*, Resets.

On clk_eng the engine reset has five synchronizers. The one at the trunk root
(``u_clock_root.u_eng_reset_sync``) releases the west region, the register
block, the engine control and the clk_cfg divider. Each column has its own
(``g_column[c].u_reset_sync``) beside its stop, which samples the raw
rst_eng_n and releases the stop, the idle monitors of its two slices and the
slices themselves, which synchronize it again on their own gated clock. The
divider and the engine control leave reset on the same edge, so the engine
control's ``cfg_phase`` follows the divider.

==================== ================================ =====================================
Synchronizer         Samples                          Releases
==================== ================================ =====================================
trunk root           rst_eng_n at the southwest       west region, register block, engine
                     corner                           control, clk_cfg divider
column c             rst_eng_n at the end of up to    stop c, idle monitors of slices c and
                     about 840 um of wire             c + 4, slices c and c + 4
==================== ================================ =====================================

The raw release reaches the columns at different times, so a column can leave
reset one edge after the west region, and column 3 one edge after column 0.
Nothing depends on the same cycle. After its release the west region first
runs the CXL side's clear handshake, and a request then takes the five
dispatch stages before it reaches a column, so no column is asked for anything
in those edges. The regional gates stay forced open for at least 16 cycles
after the release (see Idle monitor), which covers the slices' own
synchronizers. The assertion ``column_quiet_in_reset`` in the top RTL checks
that no request or wake goes to a column while its reset is still held, and
the bench's reset runs (each reset alone in mid-traffic, the minimum length
alone and together from a random start) exercise it.

The raw wire to each column's synchronizer has one clk_eng period for
recovery at SS. On the 894 um outline it missed by 102 ps (kva_top 17). On the
3 to 1 outline the spine is 92 um shorter, and the integrated tops of kva_top
24 and 33 meet it. The root synchronizer's second stage clears about 2,290
flops of the west region and the register block within one period, through a
buffered tree behind the scan bypass. Hold pads on that net cost its recovery,
so the ECO stage pads it only in the session that also times the functional
modes (review table, row 32).

In scan mode every synchronizer's output comes from the port through a scan
bypass, so that no reset can assert during shift. The synchronizers' flops have
an asynchronous clear, stay plain flops and are in no scan chain.

The plan's revision put a single root synchronizer with four release stages
along the spine in place of the column synchronizers, so that every column
would leave reset in the same cycle (kva_top 19). On the 3 to 1 outline that
change tipped column 2's hot spot in the global route (kva_top 24 and 30), and
recovery was met without it, so it is not built.

Each reset clears only its own domain asynchronously. The other domains learn
of it through a synchronizer and clear what they share with it on their own
clock. The crossings keep these rules:

* FIFO storage, flops and macros alike, has no reset. It is written only under
  its write enable and read only through the pointers.
* The write pointer, which addresses the storage, has no asynchronous clear. It
  clears on its own clock while its side's reset is asserted or the link is
  down. A reset's clear can reach the write enable a little before or after a
  write edge, so that edge may still write, but only the word at the write
  pointer, which the reader cannot see yet. No word that the reader may still
  take changes. This holds for both line port FIFOs, the ingress FIFO and the
  egress FIFO.
* The read pointer and each side's control flops reset with that side's domain,
  and each side also holds its pointers clear on its own clock while the link
  between the sides is down.
* Pointer synchronizers have two stages. Where the other side's pointer can
  jump in a reset, one more register follows, so that the reset's handshake
  bit, which crosses in two stages, is always seen no later than the jump. This
  applies to the write pointer of each line port FIFO at its read side, to the
  write-back acknowledgement count at the engine side, and to the ingress write
  pointer at clk_eng.
* Transfers resume only after a handshake that shows both sides cleared.

The line port's handshake uses three bits. The engine side drives a request
bit. The clk_mc side drives an acknowledge bit and a fresh bit, which its reset
sets. The engine side raises its request only when it sees acknowledge and
fresh both low. The clk_mc side acknowledges a request that it sees while it is
not fresh, and its link is up while it acknowledges and sees the request. The
engine side's link is up once it sees the acknowledge. It drops the request and
its link when it sees fresh set, or the acknowledge fall while the link is up,
and the clk_mc side clears acknowledge and fresh when it sees the request low.
Each side's copy of the other's bits resets to the values that keep the link
down, so neither side starts before the other's real state has arrived.

The CXL side and the engine use a request and an acknowledge. The CXL side's
reset sets its request. The engine stops reading the ingress FIFO in the cycle
it sees the request, drains, clears its FIFO pointers and acknowledges. The CXL
side then drops the request and opens its ports only after it has seen the
acknowledge fall.

The effects at the ports are given in *Paragonite-KVA interface*, Resets. Each
is carried out as below.

CXL reset
   Both FIFOs are emptied. Requests already read from the ingress FIFO are
   dispatched as usual, without egress credits, and responses reaching the west
   end are dropped. When the ingress read, the pair register and both hash
   stages are empty and every dispatched request, error answers included, has
   reached the west end, the last operation from before the reset has
   completed. Only then does the engine clear its FIFO pointers and
   acknowledge, and cxl_req_ready may rise.

Engine reset
   Everything on clk_eng and clk_cfg is cleared, the CXL side with it, and each
   slice's write-back ring is lost. Each slice's clk_mc side sees its link drop
   at once. It copies its count of outstanding reads into a drop count and
   takes the late fill beats of those reads without passing them on, including
   a read that was on offer at the time. A write-back it holds whole still goes
   out, but its acknowledgement is not counted, because the new engine state
   owes nothing. One it holds in part is dropped. Reads left over in this way
   count against the 48 until their beats are dropped, so back-to-back engine
   resets cannot overflow the count.

Channel reset
   Slice N's clk_mc side is cleared. The engine side sees the link drop,
   returns its send pointer to the acknowledge pointer and ends every fill it
   still owes with fill_error, oldest first, before it takes a new fill. The
   lanes end the operations waiting on the filled lines with status error (see
   Misses, fills and replay), and fill requests not yet taken from the lanes
   wait. Once the link is up again, the unacknowledged write-backs go out
   first, in their order. A write-back whose acknowledgement was still crossing
   when the reset came is written twice, with the same data. The top sets ERROR
   bit N from a synchronizer of its own on rst_mcN_n.

Clock tree
----------

clk_eng enters at the southwest corner. The root holds the scan mux and the
clk_cfg divider. A planned trunk runs north through the west region to the
spine, east along the spine to its midpoint, and then splits as a two-level
H-tree to the four column taps. Each tap drives the two regional gates of its
column and the column stop's local tree. The west region, the FIFO macros and
the divider take their branch at the west branch point and run back along the
spine, so that they share the trunk with the columns up to there. Horizontal
runs use M6 at 0.16 um and vertical runs M7 at the least width, both at double
spacing, and a BUFx24 drives each stage of about 100 um.

The sign-off extracts with the kit's rules, which hold one width per layer, the
least. Every trunk wire is therefore priced at about 12 ohm/um on M6 and M7
whatever its width, and each cut at 8.2 ohm, so a wider wire gains nothing at
sign-off. A stage of 200 um on this wire ends with a slew of 200 to 290 ps, and
the next BUFx24 then takes 43 to 47 ps. At about 100 um the slews stay at 50 to
90 ps and the buffers take 30 to 35 ps, for the same delay in the wire (run
kva_top 21). The final stage sets the local trees' delay chains on this same
extraction.

===================================================== =======
Budget at SS                                          ps
===================================================== =======
trunk and regional gate to the slice's clk_eng pin    430
slice tree, from the clk_eng pin to every register    200
and macro clock pin
total, against the 650 ps limit                       630
===================================================== =======

On the 3 to 1 outline the farthest tap is about 810 um of trunk from the root
(143 um north to the spine, 382 um east to its midpoint, then 189 um and 95 um
for the two H-tree levels), against 850 um on the earlier outline. On the
sign-off's extraction the trunk of run kva_top 21 took about 0.47 ps/um with its
buffers, plus some 75 ps for the root's mux and buffer and 20 ps for the gate,
which puts the slice pins at about 470 ps; the routed top of run kva_top 22
reached them at 473 to 485 ps. The 430 ps asks for 40 to 55 ps more. The
router steps the trunk between M6 and M7 round other wires, and each step costs
two cuts. The same stages on a straight wire would take about 0.40 ps/um, some
50 ps less over the path, so the trunk has to be drawn before the other nets
and kept whole by the router.

The slice tree spans about 88 + 122 = 210 um from the pin at the middle of
the inner edge to a far corner. Measured on the sign-off's extraction of the
177.012 by 121.77 um slice (run kva_slice 10), the tree builder's tree comes
to 245 to 287 ps at SS with 41 ps of skew, macros included, and a tree drawn
by hand from the one pin (root, centre, four mids, 64 taps over the clock
gates) to 197 to 252 ps, about 200 ps at the median. The drawn tree also
spread the registers wider in the flow's estimates, and the hold padding of
the scan chains took the routed slice to 67%. The pin, its root and the
long wires to the mids take about 65 ps before the first mid. One clk_eng pin
therefore cannot give 200 ps, and the slice reaches it only with clk_eng pins
along the inner edge, each fed from the column's gate and driving its own
part of the tree. Until then the slice takes 287 ps, and with the trunk at
its 430 ps the total comes to about 720 ps.

Skew is held to 60 ps inside a slice and 120 ps across the hierarchy. The top's
local trees are built to the slices' measured latency, not to their own
minimum, because most top flops talk to slices. The 20 ps left under the 650 ps
limit is the margin for extraction and on-chip variation.

clk_cfg sinks sit in the west region and are built to the latency of the
clk_eng sinks they talk to, against their 770 ps limit. The divider is itself a
clk_eng register, so its clock pin must lie within the 120 ps skew window of the
latest clk_eng sink. From that pin clk_cfg takes 233 ps at SS to its latest
register: 59 ps in the divider's flop, 52 ps through the inverter, buffer and
scan mux, 24 ps in the root buffer and up to 98 ps of tree. Both bounds hold
only while the latest clk_eng sink comes by about 655 ps, and the stages aim the
divider at the middle of the two.

Each slice builds its clk_mc tree from clk_mc at its outer edge, with at most
380 ps insertion and 60 ps skew. The channel outputs bind it more tightly (see
Timing), and the tree aims at about 300 ps. On the new outline it measures 200
to 228 ps at SS with 28 ps of skew (run kva_slice 10). clk_cxl clocks only the CXL ports
and the CXL side of the FIFOs in the west region and stays short.

The trunk report reads both levels with extracted parasitics at SS and FF and
gives each slice's clk_eng insertion and skew, the skew across the hierarchy,
clk_cfg and clk_mc insertion and skew, the divider against the latest clk_eng
sink, setup and hold between clk_cfg and clk_eng both ways, and the setup and
hold slack of the eight gate enables, which must be met at both corners. It
fails on any figure over its limit and on any section that it cannot measure.

On the final layouts of the release run (kva_slice 11 and kva_top 34), with
the sign-off's extraction of both levels, the report gives:

==================================== ============ ============ ==========
Figure                               SS           FF           Limit
==================================== ============ ============ ==========
Slice flops, clk_eng insertion (ps)  667 to 737   480 to 531   650
Skew inside a slice (ps)             57.3 to 58.9 39.4 to 40.8 60
Skew across the hierarchy (ps)       195.8        125.6        120
clk_cfg insertion (ps)               763 to 798   549 to 573   770
clk_cfg to clk_eng setup (ps)        +17.9        +312.0       0
clk_cfg to clk_eng hold (ps)         +252.1       +130.8       0
clk_mc insertion (ps)                232          152          380
clk_mc skew (ps)                     28.0         17.6         60
Gate enables, setup / hold (ps)      +280 / +346  +477 / +212  0
==================================== ============ ============ ==========

At SS the slice's one-pin tree (245 to 287 ps) and the divider's clock pin,
the earliest clk_eng sink at 541 ps, set the misses. At FF only the skew
across the hierarchy misses, by 5.6 ps, again from the divider. On kva_top 33
(run D) the same report gave 665 to 734 ps and 193 ps across the hierarchy,
and on kva_top 24 673 to 740 ps, 197 ps and clk_cfg at 768 to 806 ps.

Timing
------

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C),
with 5% on-chip variation and the uncertainties of the targets. Flat timing
across the hierarchy, with the slices' parasitics read in, checks the paths
that cross the slice boundary, one corner a session as the sign-off reads
them.

The port delays leave this much of each period inside the design:

============= ======== ======== =========== =======
Ports         Period   Delay    Uncertainty Inside
============= ======== ======== =========== =======
CXL           1000 ps  400 ps   30 ps       570 ps
channel       833 ps   420 ps   25 ps       388 ps
AXI4-Lite     1667 ps  900 ps   50 ps       717 ps
============= ======== ======== =========== =======

The channel outputs are the tight case. Their flops sit near the mean of the
clk_mc tree, and after about 60 ps of clock-to-output and about 30 ps for the
edge-strip buffer, a clk_mc latency of about 300 ps uses up the 388 ps. Inputs
gain the clock latency and are easy. The CXL outputs leave room for a clk_cxl
tree of several hundred ps.

The register block sits at the AXI4-Lite pins, so those paths are short, but
clk_cfg_out leaves at the divider's buffer, not at the register block's flops.
The top's constraints therefore time the AXI4-Lite ports against clk_cfg_out,
the generated clock on the port, whose latency the timer follows to the pin.
An output loses whatever the flops' edge trails the pin's, out of its 717 ps,
and an input gains it.

Cross-level paths are registered at both ends. Besides the request buses (see
Dispatch), the merge chain hops about 212 um per cycle between stops and the
wake crosses up to 740 um in a cycle. Hold needs care on the short paths between
a stop and its two slices, where the skew between the levels can reach 120 ps.

Threshold voltage mix
~~~~~~~~~~~~~~~~~~~~~

Synthesis maps to LVT, and timing repair moves cells to SLVT only on failing
paths. The expected users are the C1 and C2 loop, the SRAM read into C1, the
hash adders and the cross-die buses. SLVT is held to 32% of the cells of each
level. SLVT also leaks most, and leakage counts against the idle-power limit, so
the share should stay well below the limit.

Floorplan
---------

The die is 802.062 by 267.84 um, 2.99 to 1, against the 3 to 1 of the
statement of work (2.8 to 3.2 is accepted) and within the 216,000 um2 goal at
214,824 um2. The one-lane slices are 177.012 by 121.77 um and stand in two rows
of four, with 12 um channels between the columns and a 12 um spine between the
rows. A slice has its spine pins on the north edge of its own outline, so the
south row stands R0 and the north row is mirrored about the x axis (MX). The
channels are cut down to whole sites of 0.054 um and the spine to whole rows of
0.27 um, while the edge strips and the die are rounded up.

Across, a 52 um west region, four slices and three channels of 11.988 um take
52 + 4 x 177.012 + 3 x 11.988 = 796.01 um. With a 3 um margin on each side, the
first column starts at 55.026 um, the last ends at 799.038 um, and the die edge,
rounded up to whole sites, lies at 802.062 um. Up, two slices and the spine of
11.88 um take 2 x 121.77 + 11.88 = 255.42 um, and a strip of 6 um along the
south and north edges, 6.21 um at whole rows, makes 6.21 + 255.42 + 6.21 =
267.84 um. These are the figures of the top's floorplan stage on the reshaped
slice's early abstract (run kva_top 22). The floorplan check holds the die to
this width within 2 um, to 2.8 to 3.2 to 1 and to the area goal.

The slices' pins lie on M5 tracks of 0.048 um, and 189 um is 3937.5 of them, so
the import had to move every other column half a track and left channels of
12.012 and 11.964 um. The floorplan therefore sets the columns 3937 tracks
apart (188.976 um) from a first column whose pins lie on a track. The columns
start at 55.008, 243.984, 432.960 and 621.936 um, every channel is 11.964 um,
the east margin is 3.114 um and the die keeps its width (run kva_top 35).

The earlier slice of 200.016 by 107.19 um made a die of 894.078 by 238.68 um,
3.75 to 1, which the check now fails. The reshaped slice has the same area, and
the spine is 92 um shorter.

Regions, from the southwest corner (x east, y north, in um):

.. list-table::
   :header-rows: 1
   :widths: 18 24 18 40

   * - Region
     - x
     - y
     - Holds
   * - west region
     - 3 to 55.01
     - 6.21 to 261.63
     - CXL ports (west edge), the ten FIFO macros, ingress, hash, dispatch,
       the register block (south) and the trunk root (southwest corner)
   * - slice column k (0 to 3)
     - 55.008 + 188.976k to 232.020 + 188.976k
     - 6.21 to 127.98 and 139.86 to 261.63
     - slice 4+k in the south row and slice k in the north row (mirrored)
   * - channels (k = 0 to 2)
     - 232.020 + 188.976k to 243.984 + 188.976k
     - 6.21 to 261.63
     - spacing between columns, trunk branches
   * - spine
     - 55.03 to 799.04
     - 127.98 to 139.86
     - column stops, request and response buses, clock taps
   * - edge strips
     - 55.03 to 799.04
     - 0 to 6.21 and 261.63 to 267.84
     - buffers of the channel ports above and below each slice

The CXL ports are on the west edge, where the controller abuts. The channel
ports of slices 0 to 3 are on the north edge and those of slices 4 to 7 on the
south edge, each above or below its slice. AXI4-Lite and the scan ports are on
the south edge of the west region, the scan ports beside the clk_eng corner.
Each slice has its channel pins on its outer edge and its spine pins on its
inner edge, on M5 along those horizontal edges.

The ten FIFO macros (8.36 by 33.6 um) stand in two columns of five in the west
region, at x 9.018 and 27.378 um, mirrored so that their pins face east toward
the engine logic. At a pitch of 34.83 um (the macro and a 1.08 um gap, rounded
up to whole rows) each column is 172.92 um tall, from y 47.52 to 220.44 um, and
centred on the spine.

Spine wiring
~~~~~~~~~~~~

The spine carries one request bus (two lanes of 187 bits, 374 wires), the
valids (four per column), the two response slots (2 x 89 = 178 wires), about 64
control wires, the scan wires of column 0's slices and of the top, the engine
reset and the scan enables, and the runs of the clock trunk. Each slice has
twelve chains through its inner edge, so it has twelve scan_in and twelve
scan_out pins, and the eight slices need 192 wires from the scan ports beside
the clk_eng corner. A slice's scan inputs sit at the west end of its inner edge
(2 to 3 um from its corner) and its outputs at 76 um (two) and 143 to 145 um
(ten). Column 0's 48 wires run in the spine. Those of columns 1 to 3 leave it,
as described below.

Its capacity follows from the floorplan and the grid. In 11.88 um the spine has
264 M2 tracks (six per 0.27 um row, one of them under the rail), 247 on M4
(0.048 um pitch) and 185 on M6 (0.064 um pitch). The top's M6 straps (two of
0.288 um at a pitch of 5.4 um) take about 26 of the M6 tracks, and M2 is mostly
the cells' own pin layer. Of about 700 tracks, about 500 are usable after rails,
straps and the pin access of the stops. Each slice keeps M6 free in a 16 um band
along its inner edge, where its own M6 straps stop and the top's grid does not
reach, and the top routes the spine buses on M6 over the bands as well. Each
band adds 250 M6 tracks, and the two give about 400 usable. The corridor
therefore has about 900 usable tracks. The outline does not change this,
because the spine stays 11.88 um and the bands 16 um, and only the spine's
length differs (744 um on the 802 um outline, 836 um on the earlier 894 um
one).

The request bus leaves the hash stage-2 register at the west region's east edge
and runs east to the copy at channel 1. The copies of columns 0 and 1 stand in
the spine under their own request pins, which lie at the same x in both rows.
Each copy flop takes its bit from the bus as it passes and drops to the two
pins above and below it, so it adds no horizontal run. At the shared copy each
incoming bit ends at its flop and the outgoing bit starts there, so a cut
through the copy still meets one wire per bit. Every stretch therefore carries
exactly one request bus.

The other groups are counted as follows. The valids of columns 0 and 1 end at
their copies, and those of columns 2 and 3 are registered at channel 1 and run
on to their pins. Each column takes twelve control wires to its stop and idle
monitors (four wakes, two request credits, a response credit, a flush, two idle
states and two flush-done flags), and two copy enables end at each copy. Ten
more, the idle delay's eight bits, the gate forcing and the flush request, run
to column 3. The top's own eight chains are stitched by location, and the
stitch of the integrated top's placement crosses each cut of the spine 5 to 11
times, which is counted as 10. The engine reset takes two wires (the release
chain from stage to stage and the port reset that clears each stage), and
scan_mode and scan_en one each, as far as column 3's reset pins. The trunk is
drawn 0.16 um wide on M6 at twice the least spacing, so each run blocks five M6
tracks (its own and two each side on the 0.064 um pitch). The tree stage of the
integrated top runs the spine feed east from the corner to the midpoint, the
west region's feed back from the H-tree branch at channel 0, the west half of
the H-tree back from the midpoint to channel 0, and each branch out to its tap.
The spine therefore carries two runs from the west end to column 0's tap, three
from there to column 1's tap, two on to the midpoint and over the east half of
column 2, and one elsewhere.

Slices' scan wires of columns 1 to 3
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With all 192 slice scan wires in it, the spine carried 848 of its 900 usable
tracks (94%) at its west end and 824 (92%) over column 0 by our count, which
leaves too little for the stops' pin access and the repair buffers. The 144
wires of columns 1 to 3 therefore take another way, which the placement stage
builds (run kva_top 27). Each input runs from its port buffer east along the
south edge strip, up the channel west of its column and into the spine 2 to
15 um from its pins. Each output starts beside its pin in the spine rows along
its slice, runs west over its own column to the same channel, down it and back
west along the strip. Shift runs at 10 ns, so the longer wires cost no margin
in shift mode.

The placement stage splits each of these nets into INVx6 (SLVT) repeaters at
every corner and at most 40 um apart, an even number on each wire, 2,478 in
all. The wires are dealt out over the strip's 17 rows and ten positions across
each channel, each repeater is put on free sites and fixed, and the repeaters
and their nets are dont_touch, so the tree, route and ECO stages leave them as
placed and the route does not depend on where repair would put them. Repair
also leaves their setup alone. Against its own 200 ps bound on a scan input
they cannot meet, and setup repair, which goes by the worst end, then stopped
early for the whole design (run kva_top 27, run A).

The sign-off times these wires against the two periods of the functional
constraints and in shift mode. In functional mode at SS the bound leaves
0.585 ns from the port to the slice pin after the port budget. The first
build, BUFx4 (RVT) repeaters 60 um apart, took 1.09 ns to column 3's inputs and
failed the sign-off's setup check by up to 549 ps (kva_top 28, run C). The
inverters take 526 ps on global routes (run D), which has not yet been signed
off.

The table gives the planned count of each stretch's worst cut on the 802 um
outline, with the pins of the 177 by 122 um slice (run kva_slice 10). A
stretch runs from one column's scan inputs to the next column's. The strip
column counts the scan wires along the south edge strip beside each stretch.

========== ========== ======= ====== ========= ======= ===== ===== ====== ===== ===== ======= =====
Stretch    x (um)     request valids responses control slice top   resets trunk total of 900   strip
                                                       scan  scan
========== ========== ======= ====== ========= ======= ===== ===== ====== ===== ===== ======= =====
west end   55 to 57   374     16     178       64      48    10    4      10    704   78%     144
column 0   58 to 246  374     16     178       64      24    10    4      10    680   76%     144
column 1   247 to 435 374     12     178       50      24    10    4      15    667   74%     96
column 2   436 to 624 374     8      178       34      24    10    4      5     637   71%     48
column 3   625 to 799 374     4      178       22      24    10    4      5     621   69%     --
========== ========== ======= ====== ========= ======= ===== ===== ====== ===== ===== ======= =====

The resets column holds the engine reset's two wires and the two scan enables.
Past the last stop the response slots are still the chain between stops 2 and
3, so they are counted to the east end. The figures are our count of the RTL's
ports and the slice abstract's pins, with the trunk's runs from the tree
stage's log and the top's chains from the placement's stitch. They are counts
of wires, not of routed tracks.

The repaired global route gives the measured counts (``make
spine-tracks-top``). It counts the wires of the top's nets across each
boundary of the router's grid from the route guides, over the spine and the
16 um bands, and takes each stretch's worst cut over the slices, since the
channels hold the stops' own wiring across the whole corridor.

========== ============ ============ ============ ============
Stretch    kva_top 24 D kva_top 27 B kva_top 28 B of 900 (28 B)
========== ============ ============ ============ ============
west end   706          705          782          87%
column 0   858          784          769          85%
column 1   866          826          787          87%
column 2   859          854          851          95%
column 3   719          712          721          80%
========== ============ ============ ============ ============

Run D of kva_top 24 has main's RTL of that time with every scan wire in the
spine, run B of kva_top 27 the same RTL with the scan wires of columns 1 to 3
moved, and run B of kva_top 28 adds the request copies (see Dispatch). The
measured counts include the local wiring of the stops and the copies, which
our count leaves out, and they take the worst boundary, so they lie above it.
Moving the scan wires took the slices' scan wires across the cut over column 0
from 88 to 20 and the repaired route's overflow from 50 tracks to 2. With the
copies the overflow is 9 tracks, in the spine over columns 1 and 2, against
1,707 when the copies last came in with the scan wires still in the spine
(kva_top 24, run A).

Column 2 had a hot spot of its own, at its response pins between x 560 and 580
um, which runs kva_top 29 and 30 explained. Columns 2 and 3 share channel 2,
and with one side of it each, column 2's placement region had a third less room
than those of columns 0 and 1. Its stop then filled the spine at its own pins,
where its west data runs 90 um west from the multiplexers to their flops and
the responses of slices 2 and 6 run east to the response registers, beside the
request bus to column 3. Run D of kva_top 24 fell just under the limit there,
while the clock gates or the reset release stages tipped it over. The placement
stage now gives column 2 the whole north side of channel 2 and the first 50 um
of its south side, and column 3 the rest. Each of the two RTL changes alone
then passes global route without the hot spot. Together they still overflow, at
column 0's pins, where the spine is fullest, once the repair buffers the
request bus there (kva_top 30).

The south edge strip is 6.21 um high and has 129 horizontal tracks on M4 and
97 on M6, less one M6 strap, of which we take 200 as usable. The channel ports'
wires cross it on the vertical layers. In run B of kva_top 28 its worst cut
carries 211 wires in the west region and 174 under column 0, 139 and 144 of
them scan, so other top nets must keep out of it. The channels take 48 to 57
scan wires each in their south halves against about 250 M5 tracks, and 240 to
314 wires in all at their worst cut.

Two alternatives were rejected by the same count. Copies of the whole request
register per column, each fed from the west region, would put four request
buses into the first stretch (1,496 wires and about 1,970 in all). One copy for
columns 0 and 1 at channel 0 would run its output back over column 0 and on
over column 1 beside the bus to channel 1, which makes about 1,200 wires (133%)
over column 0 and 1,140 (126%) over column 1. Stage placement that keeps one
bus per stretch is therefore part of the design, and the top's placement stage
holds each copy to its stretch.

Inside a slice
~~~~~~~~~~~~~~

With one lane, the lane owns the whole width of the slice (177.012 by
121.77 um). Its four data macros (16.72 by 84 um, pins on one long side) stand
upright at the west and east edges as two facing pairs (MY on the west, R0 on
the east), with their pin edges toward the compare and merge logic in the
column between them, which is about 99 um wide. The band of data macros is
centred in height, with about 17.8 um of rows above and below it. The tag macro
(16.72 by 21.6 um) sits at the top of the column, nearest the request entry at
the inner edge. clk_eng enters at the middle of the inner edge, above the tag
macro, and clk_mc at the outer edge. The request and
response registers and the request queue lie along the inner edge, and the line
port and its crossings along the outer edge. With two lanes (``LANES`` = 2),
lane 0 would take the west half and lane 1 the east half.

Utilization and outline
~~~~~~~~~~~~~~~~~~~~~~~

Utilization is the placed standard-cell area, taps and buffers included, over
the core area that the macro outlines leave free. Macro halos count as free area
although no cell can stand in them. The rows outside the halos therefore run
denser than the figure. The slice outline is set at the first synthesis so that
the routed slice reaches 62%, taking the synthesized area with scan flops and
adding about 16% for the clock tree, repair and hold buffers.

For the planned outline the arithmetic is:

* outline 200 x 136 = 27,200 um2,
* macros 8 x 16.72 x 84 + 2 x 16.72 x 21.6 = 11,960 um2 (44%),
* free area 15,240 um2, which at 62% holds 9,450 um2 of placed cells,
* so the synthesized area with scan flops may be up to 9,450 / 1.16 = 8,150 um2.

Our estimate before any RTL was about 14,250 scan flops at about 0.36 um2 and
23,750 other cells at about 0.1 um2, which is 7,600 um2, and the planned
outline had a few percent in hand. At the trial figures (see Sizes) it does not
hold. About 19,900 scan flops take about 7,200 um2 alone, and with about 38,000
other cells the slice comes to about 11,000 um2 against the 8,150 um2 allowed.
An outline for 62% would need about 11,000 x 1.16 / 0.62 = 20,600 um2 of free
area, or about 32,500 um2 with the macros, some 20% more than 200 x 136. The
first synthesis sets the outline, and the die size follows from it.

At one lane the first synthesis (run kva_slice 03) gave 8,779 um2 of cells.
With 1,085 um2 for the scan flops and 16% for the tree, repair and hold buffers
that made about 11,442 um2, and the first outline had 458 rows. The clock gates
that synthesis infers since run kva_slice 05 took the slice down to 38,477
cells, and the routed slice of run kva_slice 06 filled only 49.6% of that core.

The outline was then sized from that routed slice, which holds 9,175 um2 of
cells with taps and buffers. At 62% it needs 14,798 um2 of free core, and with
the five macros (5,979 um2) a core of 20,777 um2. At a core width of 197.856 um
(3,664 sites) that made 389 rows and an outline of 200.016 by 107.19 um, on
which the routed slice of run kva_slice 07 holds 9,281 um2. The top of four such
columns is 894 by 239 um, 3.7 to 1, against the 3 to 1 of the statement of work.

The slice is therefore reshaped to about the same area. The top's width is the
52 um west region, four slices, three channels of 11.988 um and two 3 um
margins, and its height two slices, the 11.88 um spine and two edge strips of
6.21 um (see Floorplan). For a top of 3 to 1,

    (55.026 + 4w + 35.964 + 3) / (24.09 + 2h) = 3, with w x h fixed,

which with the area of run kva_slice 07 gives w of about 177 um and h of about
121 um. Rows and sites stay whole, so the core is 3,238 sites (174.852 um) by
443 rows (119.61 um), and with the 1.08 um margins the outline is 177.012 by
121.77 um (21,555 um2, under the 21,700 um2 of the outline goal). The free
core is 20,914 - 5,979 = 14,935 um2, and the 9,281 um2 of run kva_slice 07
would fill 62.1% of it. We took 443 rows rather than 441, which would have kept
the area exactly, because 441 rows leave the same cells at 62.5%. On this
outline the routed slice of run kva_slice 10 holds 9,275 um2, 62.1%.

The top then comes to

=============== =========================================== ============
Figure          Arithmetic                                  um
=============== =========================================== ============
width           55.026 + 4 x 177.012 + 3 x 11.988 + 3,      802.062
                rounded up to whole sites
height          6.21 + 2 x 121.77 + 11.88 + 6.0, rounded up 267.84
                to whole rows
area            802.062 x 267.84                            214,824 um2
aspect ratio    802.062 / 267.84                            2.99 to 1
=============== =========================================== ============

which is inside the 216,000 um2 of the top's outline goal and the 2.8 to 3.2
band around the required 3 to 1. These are the top floorplan stage's own rules
(columns from x = 55.026 um at a pitch of the slice width plus 11.988 um, rows
from y = 6.21 um with an 11.88 um spine), applied to the new abstract.

The data macros keep their band of 84 um in the middle of the height, which now
leaves about 17.8 um of rows above and below it, and the lane's column between
the two macro pairs is about 99 um wide instead of 122 um.

Power
-----

Layers and grid
~~~~~~~~~~~~~~~

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only. A
slice's grid uses the M1 and M2 rails with M5 and M6 straps, and its power pins
are its M6 straps outside the band. The top adds M8 and M9 straps over the whole
die and drops to the slices' M6 pins through M7 vias only.

IR drop
~~~~~~~

The static drop is limited to 3% per rail over both levels, since their drops
add. It is shared as 0.5% in a slice and 2.5% at the top, which at the 0.7 V of
the power corner is 3.5 mV and 17.5 mV. The slice gets the small share because
its current runs only from the nearest M7 drop through the slice's straps and
rails. The top carries the whole die's current sideways from the bumps.

The top is fed as a flip-chip block would be. Each rail has a bump array at
50 um pitch, the two rails offset by half a pitch. On the 894.078 by 238.68 um
die that is 18 by 5 bumps (90) for VDD and 17 by 4 (68) for VSS, as the top's
floorplan stage places them. Each bump is modelled as feed points along the M9
straps of its rail that pass under its 16 um pad, and the M9 straps are pitched
so that at least two of each rail pass under each pad. One feed point per bump
would overstate the drop around the bumps.

SRAM power for IR analysis, per instance:

==================== ======= ===== ======
Macro                mW      Count Level
==================== ======= ===== ======
fakeram_256x128      3.5     64    slice
fakeram7_128x64      1.5     16    slice
fakeregfile_128x64   2.0     10    top
==================== ======= ===== ======

That is 31 mW per slice and 20 mW at the top.

Idle power
~~~~~~~~~~

The idle-power figure is the standard-cell power of both levels with all
regional gates closed, divided by the standard-cell power under the sustained
workload, both at the typical corner with the workload's activity. It must be
at most 15%.

With the gates closed these still toggle:

* the trunk and the taps up to the regional gates, and the top's local trees,
* the top's flops outside its gated wide registers, on clk_eng, clk_cfg and
  clk_cxl (the hash and dispatch pipelines, pointers, synchronizers, credits,
  idle monitors, enable flops), about 3,300,
* in each slice the free-running clk_mc logic, a few dozen flops (the
  pointer, link and idle synchronizers and the gate's enable flop),
* leakage everywhere.

That is about 3,600 clocked flops out of about 169,000, a few percent of the
flop clock power, provided that the wide registers are gated (see Wide
registers). Without the top's gates in the RTL all 11,940 of its flops were
clocked, and the routed top drew 18.3% of full load (kva_top 17). With them the
top's cells draw 8.6 mW idle against 28.0 mW, and both levels 6.6% of full load
(kva_top 20, an estimate on typical-only SRAM models). Leakage is the largest
unknown, because it does not fall when the gates close, and the idle-power
script reports it apart (1.07 mW, 10% of the idle figure, in kva_top 20).

The figures on the final databases of the signed-off slice and of the
integrated top are:

=================================== =========== =========== ======
Layouts                             Idle (mW)   Full (mW)   Share
=================================== =========== =========== ======
kva_slice 11 and kva_top 24 (run D) 30.203      160.169     18.9%
kva_slice 11 and kva_top 29 (run F) 11.011      153.677     7.2%
kva_slice 11 and kva_top 33 (run D) 10.426      152.145     6.9%
kva_slice 11 and kva_top 34         10.426      152.145     6.9%
=================================== =========== =========== ======

Both figures are at TT with the workload's activity and are estimates, since
the SRAM models are typical only. Run D has no gates on the top's wide
registers and misses the 15% limit. Runs F and D have them, without the reset
release stages, and meet it. Run D is the integrated top with the request
copies. The script reads the placed netlists, which the release run's ECO
change does not touch, so kva_top 34 gives the same figures.

Sizes
-----

The cell estimates per unit, made before any RTL, were these:

=========================================== =======
Unit                                        Cells
=========================================== =======
lane, each, with its in-flight table        13,000
line port and crossings                     7,000
slice inner-edge logic                      5,000
slice, two lanes                            38,000
ingress, FIFOs and egress                   6,000
hash, two lanes                             5,000
dispatch and column stops                   9,000
register block, idle logic, clocks          10,000
top                                         30,000
=========================================== =======

The planned total was about 8 x 38,000 + 30,000 = 334,000 cells at two lanes
and about 230,000 at one.

Trial synthesis of the RTL, before scan insertion, gives the counts below. They
are trial figures, and the flow's first synthesis gives the counts that are
recorded (see Figures from the implementation).

=========================================== ========= ===========================
Unit                                        Planned   Trial synthesis
=========================================== ========= ===========================
lane, each, with its in-flight table        13,000    about 17,600, or 14,000
                                                      with inferred clock gates
slice without its lanes                     12,000    about 30,000
slice, two lanes                            38,000    about 58,000
top, with the slices as black boxes         30,000    about 36,000
eight slices and the top                    334,000   about 500,000
=========================================== ========= ===========================

The design as built exceeds the planned total of 334,000 cells by about half.
With one lane a slice held 56,667 cells at first (run kva_slice 03). Once
synthesis turned the enabled registers into clock gates (1,018 gates for
11,752 bits), a slice holds 38,477 cells (run kva_slice 05) and the top
41,429 with the slices as views, after the column-stop rework of run
kva_top 06. That is about 349,000 cells in all, 4.6% over the planned
334,000, and 50 SRAM macros instead of 90: four data macros and one tag macro
in each slice, and the six ingress and four egress FIFO macros at the top.
These are the corrected sizes of the plan. At 62% routed utilization the
one-lane slice is 177.012 by 121.77 um and the top 802.062 by 267.84 um (see
Utilization and outline).
The slice logic outside the lanes has grown most, because its request and
response queues, crossing FIFOs and write-back ring are flops with wide read
multiplexers.

Flops set the scan chain length. The plan's estimate for a slice and our count
from the RTL are these:

============================================= ======== ========
Group                                         Planned  RTL
============================================= ======== ========
request register, queue and operation regs    2,992    3,720
line port FIFOs, 8 x 291 and 8 x 256          4,096    4,450
write-back ring, fill line and fill order     none     1,670
clk_mc side buffers and port registers        1,060    870
pipeline registers and buffers, two lanes     4,000    2,470
in-flight tables, two lanes                   320      3,410
fill queues, two lanes                        none     520
valid, dirty and LRU, two lanes               1,280    1,290
responses, control and synchronizers          500      1,510
total                                         14,250   19,910
============================================= ======== ========

The in-flight tables hold a copy of each parked operation, 186 bits an entry,
where the plan kept an index into the request queue. The top has about 9,800
flops, more than half of them in the four stop queues, and our count of its RTL
agrees.

Scan
----

Scan flops replace all flops except the synchronizers' first stages and the
reset synchronizers. Each chain holds at most 2,000 flops, stays in one domain
or crosses with a lockup latch, and ends on no synchronizer's first stage.
There are 104 chains. Each slice has twelve, through its inner-edge scan
ports, and the top has eight more, so a slice may hold 24,000 scan flops and
the top 16,000. The top's 9,800 flops need chains of about 1,230, and a slice's
19,900 (trial synthesis) chains of about 1,660, which leaves a sixth of the
limit for the flops that repair and scan insertion add. The first plan had
eight chains per slice, which at 16,000 flops could not hold the slice as
built, so the ports were widened rather than the function cut. Scan ports
stand in the RTL and are tied off until the chains are stitched.

Shift mode runs at 10 ns with 4.0 ns port budgets. The clk_mc domain reaches its
flops through a different tree from clk_eng even in shift mode, which is why
chains that cross between them need a lockup latch.

Protocol models
---------------

Two small Murphi models checked the protocol before the lane RTL was written,
at the smallest size at which requests collide. One models the messages between
a lane, the line port crossings and the channel controller, with engine and
channel resets at any point, and treats a message that a state does not expect
as an error. The other models one lane cycle by cycle with the in-flight table,
the forward into C1 and the victim rule. Both check the data of each answered
update, same-key order, and that the lane always drains. They are described
with their counterexamples in *Protocol models*, and ``model/run_models.sh``
runs them outside CI. Each broken variant there must fail with its own message,
which shows that each check can fail.

============================================== ========= ====================================
Model                                          States    Result
============================================== ========= ====================================
line port messages                             420,918   no error, the lane always drains
lane pipeline with in-flight table             127,624   no error, the lane always drains
three broken line port variants                          each fails with its expected message
six broken lane pipeline variants                        each fails with its expected message
============================================== ========= ====================================

The models found these rules, which the plan lacked and the RTL has:

* The victim is picked by a victim step of its own, only when no older
  operation on its set is between T and W, and its valid bit is cleared when it
  is picked. The plan picked it at the miss's T and left it valid, and both
  lose an answered update.
* The clk_mc side drops the acknowledgement of a write-back that it held whole
  across an engine reset. The new engine state owes nothing, and a stale
  acknowledgement could retire a later write-back before the controller took
  it.
* The in-flight check of a replay skips entries that are being replayed ahead
  of it. Otherwise the second of two replays on one line parks with no fill to
  wake it.
* The clk_mc side takes no fill read while its count of outstanding reads is
  full, and reads left over from an engine reset count until their beats are
  dropped.

The line port model has one way of one set, no flush, and the same value in
both beats of a line. It assumes that the controller commits every write-back
it has taken whole, even across rst_mc_n, and forgets its reads. The pipeline
model keeps each key in one slot of its bucket, so insert, full, probe chains
and re-probes are left out, and it has one lane, no tag forward, a table of two
entries and memory as an ordered queue. The request and response queues, the
top and the CXL reset are left to the bench.

The RTL follows the rules for the clk_mc side and for channel resets. In the
lane it departs from them in four places. We expect none of them to matter, but
the models have not been run with them.

* The victim step raises its fill request in T and hands its write-back over
  after C1, so the fill read can reach the port before the victim's
  write-back, where the model queues the write-back first. The two lines
  differ, and a later read of the victim's line still follows its write-back,
  because the next victim step waits for the lane's write-back buffer and the
  ring sends every write-back ahead of later fills.
* A replay that does not park again frees its entry in T, not after W.
  Same-key order is then kept by pipeline order, and a re-probe takes a new
  entry.
* The I-stage check of a replay counts every older entry of its line, those in
  flight included. It still never parks behind a replay ahead of it, because a
  replay settles its entry in T, before the next issue slot's I.
* The issue order puts re-probes first and replays ahead of victim steps and
  flush reads, where the model takes the victim step before replays. An
  install writes its tag in T rather than W, while the way is still invalid.

Each counterexample of the models becomes a bench case.

Figures from the implementation
-------------------------------

These figures come from the first synthesis, placement and routing and will be
filled in as the runs land.

======================================== =============== =====================================================
Figure                                   Limit           Measured
======================================== =============== =====================================================
cells per slice, synthesized             38,500 (1 lane) 38,477 (kva_slice 05)
cells at the top, synthesized            41,400          41,429 (synthesis of the merged RTL, no record yet)
flops per slice                          16,000          15,781 (kva_slice 03)
flops at the top                         16,000          11,918 (same synthesis)
slice outline (um)                       about 200x136   200.016 x 107.19 (kva_slice 07)
routed slice utilization                 62%             62.7% (kva_slice 07)
SLVT share, slice and top                32%             4.0% (kva_slice 06), 19.6% (kva_top 08)
clk_eng insertion, worst slice, SS       650 ps          748 ps, open (kva_top 08)
clk_eng skew within a slice              60 ps           29 ps alone (kva_slice 06), 76.5 ps flat (kva_top 08)
clk_eng skew across the hierarchy        120 ps          705 ps, open (kva_top 08)
clk_cfg insertion                        770 ps          711 ps (kva_top 08)
clk_mc insertion and skew                380 / 60 ps     232 / 29 ps (kva_top 08)
worst setup slack, flat, SS              0 ps            -706 ps, open (kva_top 08)
worst hold slack, flat, SS and FF        0 ps            +7 ps func, -594 ps shift, open (kva_top 08)
static IR drop, slice                    0.5%            passes (kva_slice 07 whole sign-off)
static IR drop, top                      2.5%            not yet measured
idle power over full load                15%             1.8% estimate, placed, no trees (checks-01)
CXL requests per clk_cxl cycle           2.0             2.0 (testbench workload)
======================================== =============== =====================================================
