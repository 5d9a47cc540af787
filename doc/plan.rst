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
                  queue, the line port and its crossings to clk_mc
kva_top     1     CXL ports and two-clock FIFOs, ingress and hash, dispatch,
                  the merge chain, the AXI4-Lite register block, the idle
                  monitor and the clock trunk
=========== ===== ===========================================================

The slices are the instances ``u_slice0`` to ``u_slice7``, and slice N serves
channel N. The sizing parameter ``LANES`` gives the update lanes per slice. It
is planned at 2 and may be set to 1, which takes about a third off the total
cell count (about 230,000 cells instead of 334,000).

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
     - 72 chains of at most 2,000 flops, each in one domain or joined by a
       lockup latch
   * - Size (estimate)
     - About 38,000 cells per slice and 30,000 at the top, 334,000 in all,
       with 90 SRAM macros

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
synchronous paths and need no synchronizer.

The divider for clk_cfg stands at the trunk root, and the generated clock is
defined on the buffer after it. A divide-by-two may start on either edge of
clk_eng, and a fabric that sees only clk_eng could not tell which. clk_cfg is
therefore forwarded on ``clk_cfg_out`` beside the AXI4-Lite pins, the fabric
launches and captures on its edges, and the AXI4-Lite port delays are set
against it. The divider is held in reset while rst_eng_n is asserted, which
fixes its phase after the release. The forwarded clock is taken from the clk_cfg
tree at the latency of the AXI4-Lite flops, to avoid a latency difference
between the pin and the flops.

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
``fakeregfile_128x64`` macros side by side (192 bits for a 152-bit request), so
the FIFO holds 128 pairs. The engine side reads one pair per clk_eng cycle.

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

===== ==================== ================================================================
Edge  Place                Register
===== ==================== ================================================================
0     west region          read address of one entry pair into the ingress FIFO macros
1     west region          pair register, from the macro outputs
2     west region          hash stage 1, with the host's base, size and enable
3     west region          hash stage 2, with bucket, line, target slice and lane (the
                           wake for the target slice leaves this register)
4     west region and tap  dispatch register after 2-by-8 arbitration against credits,
                           and the gate enable flop at the target's tap
5     slice                request register at the slice's inner edge
===== ==================== ================================================================

Edge 4 to edge 5 is the longest single-cycle path of the design. The two
broadcast request buses leave the dispatch register at the east edge of the west
region and run the length of the spine, about 840 um to the far end of slice 3.
Of the 833 ps period, 25 ps go to uncertainty, up to 120 ps to skew between the
levels, about 55 ps to on-chip variation on the clock paths, which split near
the root, and about 90 ps to clock-to-output and setup. That leaves about 540
ps. The buses need repeated wire at about 65 ps per 100 um or better, with the
eight slice loads on the way.

Credits
~~~~~~~

All top-to-slice and slice-to-top signals are registered at both ends, and no
ready crosses the die in one cycle. Flow is controlled by credits instead.
Dispatch sends a request only when it holds all three of these:

================================ ======================== ===========================================
Credit                           Count                    Returned when
================================ ======================== ===========================================
request queue entry              16 per slice             the slice's rsp_valid reaches its stop
response queue entry             16 per column stop       the response leaves the stop's queue
egress FIFO entry                128, one per FIFO pair   the clk_cxl side reads the pair
================================ ======================== ===========================================

The 16 request queue entries cover the credit loop of a slice taking one request
per cycle. On a hit that loop is about 13 cycles: the request register at edge
5, the queue, stages I to W, the response register, the stop, and the credit's
way back to the west region. The same 16 match the eight in-flight entries of
each of its two lanes, and a slice can park all its waiting operations.

A column stop serves two slices and keeps one queue of 16 responses for both.
The queue is needed because the chain may pass the stop full, and the credit
makes it impossible to overfill. A column's two slices therefore share 16
outstanding requests. That binds only when misses keep many requests waiting
on memory, and the misses run measures the rate it gives. We chose a shared
queue over 16 entries per slice because the per-slice version adds about 5,600
flops to the top and takes its scan chains close to their limit.

An error answer from the west region reserves an egress entry like any request.
Because egress credits cover all responses in flight, the merge chain cannot
meet a full FIFO. When the CXL response port holds off, requests wait in the
ingress FIFO and cxl_req_ready falls.

Lane pipeline
~~~~~~~~~~~~~

Each lane serves alternate bucket groups (line bit 6). Its cache has 128 sets of
two ways, 256 lines of 64 bytes. The four ``fakeram_256x128`` data macros hold
one 16-byte slot each of all lines, addressed by set and way. The
``fakeram7_128x64`` tag macro holds the 23-bit tags of both ways of a set in
one word. Valid, dirty and LRU bits are flops beside it and are set in place,
because a whole-word tag write would clear a dirty bit that a neighbouring
operation had just set. The tag macro is written only when a fill installs a
line.

A lane issues one operation every two cycles. The data macros are read on even
cycles and written on odd cycles, and each single-port macro sees one access per
cycle.

===== ===== ======================================================================
Stage Cycle Work
===== ===== ======================================================================
I     0     in-flight check, tag read
T     1     tag compare with forwarded tag updates, hit way, miss
R     2     read of the four slots of the line
C1    3     forward mux, four 64-bit key compares, empty-slot search
C2    4     64-bit saturating add, slot merge
W     5     write of one slot, dirty and LRU update, response
===== ===== ======================================================================

An operation on the same bucket two cycles behind reads the macros at its R
while the one ahead is still in C2, so its read is stale. It takes the line from
C2 in its C1 instead. Forward mux, compare, add and merge therefore form a loop
of two cycles, which is what the two-cycle same-bucket limit allows. An
operation four cycles behind reads after the write and needs no forward. Each
slot's key compare needs only its macro. The compares therefore sit at their
macros' pin edges and only the hit slot's value and the slot flags cross the
lane. Each extra probe takes the lane's next issue slot, two cycles later.

Misses, fills and replay
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has an in-flight table of eight entries. An operation parks there when
it misses, or when it meets an earlier operation on the same bucket that is
parked. Hits to other buckets go on past it. The table keeps each operation's
place in the request queue, not a copy of it, because the queue keeps the
request until its response anyway. A set has at most one fill outstanding, and a
second miss to the set parks behind the first. When the table is full, the lane
takes no new request.

A miss writes back its victim if the victim is dirty, sends one read request
for the line, and waits for the fill's two beats. The fill enters the pipeline
at I like an operation and is forwarded like one. It writes all four data
macros in the write cycle of its W, writes the tag word and sets the valid
bit. The parked operations of that line then replay in arrival order, ahead of
new requests, and hit.

A flush walks all sets of both lanes, writes back each dirty line and leaves it
valid and clean. It uses the lanes' issue slots and finishes when the channel
controller has accepted the last write-back, which is when the slice raises
``idle_flush_done``.

Victim rule
~~~~~~~~~~~

A victim is chosen only when no older operation on that set is between T and
W. The miss makes this check at its T, where all operations ahead of it in the
pipeline are older. If one of them is on the same set, the miss parks and
issues again once that operation has passed W. When the set is clear, the
victim (an invalid way if there is one, else the LRU way) has its valid bit
cleared in that cycle, and only then is its line read for write-back, in the
miss's R. Any later operation on that line sees it invalid at T and parks
behind the fill.

Without the rule, a miss could pick a line whose update was still in C2. The
write-back would carry the old line, and the update, already answered, would be
lost when the way is refilled.

Line port
~~~~~~~~~

Each slice's line port runs on clk_mc. Two 8-entry flop FIFOs with Gray pointers
cross between clk_eng and clk_mc, one in each direction, enough for one 256-bit
beat per cycle each way. A write-back takes two entries and a read request one,
and a lane reserves what its miss needs (three entries with a dirty victim, one
with a clean one) before it starts.

The clk_mc side starts a write-back only when it holds both beats in its own
buffer, so the second beat always follows the first. The engine side keeps a
write-back in its FIFO entries until the clk_mc side reports that the controller
took the last beat. Entries are therefore freed by an acknowledgement pointer
rather than by the read pointer. This costs some rate on write-back traffic,
because the loop through both synchronizers is about ten cycles for eight
entries, and the misses run measures it. The port keeps request order, and the
controller returns reads in order and completes a write before a later read of
the same line (see *Paragonite-KVA interface*, Channel line ports).

Merge chain and egress
~~~~~~~~~~~~~~~~~~~~~~

Responses return on a chain of four column stops in the spine. Each stop
forwards two response slots a cycle westward and fills empty slots from its
queue. The west region acts as a fifth stop for error answers. The chain offers
2.4 responses per ns against at most 2.0 in the long run. On average at least
one slot in six passes each stop empty, and all queues drain.

The egress FIFO has two ``fakeregfile_128x64`` macros per response lane (128
bits for an 88-bit response), and the west end writes both lanes at one address
as a pair. The clk_cxl side reads one pair per cycle, which is 2.0 responses per
ns, and can offer either response of a pair on either lane. One stalled lane
therefore does not stop the other.

That read rate equals the offered request rate, and under load the pairs must be
full. A response that reaches the west end alone waits there for the next one.
It is written alone only when the egress FIFO is empty as seen from clk_eng, to
avoid holding back a last response. One egress credit is reserved per request
because in the worst case each response travels alone. When two responses share
a pair, one reservation comes back at the write.

This is the design's only throughput figure without margin. Any steady loss of
pairing at the west end shows up as a CXL rate below 2.0 in the workload run.

Clock gating
------------

Idle monitor
~~~~~~~~~~~~

Each column stop holds the idle logic of its two slices. A request counts as
outstanding from its wake until its response passes the stop, and each wake or
response restarts the idle delay. A slice's regional gate closes only when its
count is zero, its ``idle_state`` is high and IDLE_DELAY cycles have run since
the last wake or response. A wake is sent once per request, when the request
enters the stage-2 register, even if dispatch then holds it for credits, and
the count stays above zero while it waits.

IDLE_DELAY is at least four because the slice's ``idle_state`` reaches the
stop two registers late, and because no slice output may be frozen high by a
closing gate. After four quiet cycles the last rsp_valid has fallen and been
seen. The slice keeps ``idle_state`` low while it owes a write-back.

All gates are forced open in these cases:

* while rst_eng_n is asserted, and for the idle delay after its release, which
  gives each slice 16 edges (the reset value of IDLE_DELAY) where its reset
  synchronizer needs two,
* while a flush runs, until all slices report their flush done,
* while scan_mode is high.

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

Each slice gates its clk_mc logic at the outer edge, from a synchronized copy of
the idle state. The gate closes only when the free-running clk_mc logic shows
no buffered beat, no transfer offered and no read outstanding or to be dropped.
The pointer synchronizers, the outstanding-read count, the wake logic and the
gate's enable flop run on the free clock. The gate opens again as soon as the
synchronized write pointer shows a beat waiting or the idle state falls, and it
is open while rst_mc_n is asserted and in shift mode.

The rule matters after an engine reset. The engine side then looks idle at once,
but the clk_mc side must still drop the late beats of its outstanding reads and
send a write-back it already holds, and it can do neither with its clock
stopped. Like the regional gates, the channel gate's enable flop sits at the
common latency of the clk_mc tree.

FIFO storage and other wide registers, the stop queues included, are clocked
through local gates driven by their write enables.

Resets and crossings
--------------------

Each domain has its own reset synchronizer, which asserts asynchronously and
releases after two edges. The clk_cxl synchronizer takes rst_cxl_n and
rst_eng_n together, so an engine reset looks like a CXL reset on the CXL side.
The minimum reset lengths are given in *Paragonite-KVA interface*, Resets.

Each reset clears only its own domain asynchronously. The other domains learn
of it through a synchronizer and clear what they share with it on their own
clock. The crossing FIFOs keep these rules:

* FIFO storage, flops and macros alike, has no reset. It is written only under
  its write enable and read only through the pointers.
* Each side's pointers and control flops reset with that side's domain.
* Each side has a clear request flop that its reset sets and that stays set
  until the other side acknowledges. The other side sees the request through a
  two-stage synchronizer, stops transfers, clears its pointers on its clock and
  acknowledges. Transfers resume when both flags have dropped, and no port
  accepts a transfer before that.
* A Gray pointer that resets jumps to zero in one step, which the other side
  can sample as any value. The pointer synchronizers therefore have three
  stages, one more than the clear request's, so the other side always sees the
  request no later than the bad pointer and ignores it.

The effects at the ports are given in *Paragonite-KVA interface*, Resets. Each
is carried out as below.

CXL reset
   Both FIFOs are emptied. Requests already read from the ingress FIFO are
   dispatched as usual. The engine side enters a discard mode in which
   responses reaching the west end are dropped and their credits returned.
   When the hash stages are empty and all egress credits are back, the last
   operation from before the reset has completed. Only then is the clear
   acknowledged and cxl_req_ready allowed to rise.

Engine reset
   Everything on clk_eng and clk_cfg is cleared, and the CXL side with it. Each
   slice's clk_mc side copies its outstanding read count into a drop count and
   takes the late fill beats of those reads without passing them on. A
   write-back it holds whole still goes out, and one it holds in part is
   dropped, since the engine side is gone.

Channel reset
   Slice N's clk_mc side is cleared. The engine side learns of it, ends the
   operations parked on fills of channel N with status error, and keeps the
   write-backs the channel has not acknowledged. During the clear handshake it
   passes its acknowledgement pointer to the clk_mc side, held steady while the
   request is up so that it crosses without a Gray code. The clk_mc side starts
   from there, sends the kept write-backs again, skips the read requests among
   them, and then takes new requests. The top sets ERROR bit N from a
   synchronizer of its own on rst_mcN_n.

Clock tree
----------

clk_eng enters at the southwest corner. The root holds the scan mux and the
clk_cfg divider. A planned trunk runs north through the west region to the
spine, east along the spine to its midpoint, and then splits as a two-level
H-tree to the four column taps. Each tap drives the two regional gates of its
column and the column stop's local tree. Horizontal runs use M6 and vertical
runs M7, at double width and spacing. The west region's tree taps the trunk
where its delay matches the taps.

===================================================== =======
Budget at SS                                          ps
===================================================== =======
root, feed and H-tree to the farthest tap             300
regional gate                                         40
slice tree, a short H-tree from the clk_eng pin       250
total, against the 650 ps limit                       590
===================================================== =======

Each tap is about 940 um of trunk from the corner (148 um north to the spine,
473 um east to its midpoint, then 212 um and 106 um for the two H-tree levels),
so the 300 ps asks for about 30 ps per 100 um including the root. The slice tree
covers at most 100 + 136 = 236 um from the pin at the middle of the inner edge
to a far corner. A stock tree of this size on this kit comes out at 260 to 300
ps, which would take the total past 650 ps. The slice tree is therefore designed
and not left to defaults.

Skew is held to 60 ps inside a slice and 120 ps across the hierarchy. The top's
local trees are built to the slices' measured latency, not to their own
minimum, because most top flops talk to slices. The 60 ps left under the 650 ps
limit is the margin for extraction and on-chip variation.

clk_cfg sinks sit in the west region and are built to the latency of the
clk_eng sinks they talk to, about 590 ps, against their 770 ps limit. The 180 ps
between covers the divider and its buffer.

Each slice builds its clk_mc tree from clk_mc at its outer edge, with at most
380 ps insertion and 60 ps skew. The channel outputs bind it more tightly (see
Timing), and the tree aims at about 300 ps. clk_cxl clocks only the CXL ports
and the CXL side of the FIFOs in the west region and stays short.

The trunk report gives each slice's insertion delay and the clk_eng skew within
and across the levels, from extracted parasitics at SS and FF.

Timing
------

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C),
with 5% on-chip variation and the uncertainties of the targets. Flat timing
across the hierarchy, with the slices' parasitics read in, checks the paths
that cross the slice boundary.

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
tree of several hundred ps, and the AXI4-Lite paths are short because the
register block sits at its pins and clk_cfg_out is taken at the flops' latency.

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

The die is about 894 by 296 um, close to 3 to 1. The slices are about 200 by
136 um and stand in two rows of four, the south row mirrored about the x axis,
with 12 um channels between the columns and a 12 um spine between the rows.
Across, a 52 um west region, four slices and three channels take
52 + 4 x 200 + 3 x 12 = 888 um, and a 3 um margin on each side makes 894 um.
Up, two slices and the spine take 2 x 136 + 12 = 284 um, and a 6 um strip along
the north and south edges makes 296 um.

Planned regions, from the southwest corner (x east, y north, in um):

.. list-table::
   :header-rows: 1
   :widths: 18 20 18 44

   * - Region
     - x
     - y
     - Holds
   * - west region
     - 3 to 55
     - 6 to 290
     - CXL ports (west edge), the ten FIFO macros, ingress, hash, dispatch,
       the register block (south) and the trunk root (southwest corner)
   * - slice column k (0 to 3)
     - 55 + 212k to 255 + 212k
     - 6 to 142 and 154 to 290
     - slice 4+k in the south row (mirrored) and slice k in the north row
   * - channels (k = 0 to 2)
     - 255 + 212k to 267 + 212k
     - 6 to 290
     - spacing between columns, trunk branches
   * - spine
     - 55 to 891
     - 142 to 154
     - column stops, request and response buses, clock taps
   * - edge strips
     - 55 to 891
     - 0 to 6 and 290 to 296
     - buffers of the channel ports above and below each slice

The CXL ports are on the west edge, where the controller abuts. The channel
ports of slices 0 to 3 are on the north edge and those of slices 4 to 7 on the
south edge, each above or below its slice. AXI4-Lite and the scan ports are on
the south edge of the west region, the scan ports beside the clk_eng corner.
Each slice has its channel pins on its outer edge and its spine pins on its
inner edge, on M5 along those horizontal edges.

The ten FIFO macros (8.36 by 33.6 um) stand in two columns of five in the west
region, 168 um tall, mirrored so that their pins face east toward the engine
logic and centred on the spine.

Spine wiring
~~~~~~~~~~~~

The spine has to carry the two broadcast request buses (374 wires and two valid
bits per slice), the two response slots (2 x 89 = 178 wires), about 50 control
wires (wakes, credits, flush and gate status) and, at its west end, the 128 scan
wires of the slices. That is about 740 wires at the west end.

In 12 um the spine has about 266 M2 tracks (six per 0.27 um row), 250 on M4 and
187 on M6, about 700 in all, of which about 500 are usable after rails, straps
and the pin access of the stops. That is not enough. Each slice therefore keeps
M6 free in a 16 um band along its inner edge, and the top routes the spine buses
on M6 over the bands as well. Each band adds 250 M6 tracks, and two bands give
about 400 usable. The corridor then has about 900 usable tracks for 740 wires.
The slices' M6 power straps stop at the band's edge.

Inside a slice
~~~~~~~~~~~~~~

Lane 0 takes the west half of the slice and lane 1 the east half. Each lane's
four data macros (16.72 by 84 um, pins on one long side) stand as two facing
pairs with their pin edges toward the compare and merge logic between them. The
tag macro (16.72 by 21.6 um) sits nearest the request entry at the inner edge.
The request and response registers and the request queue lie along the inner
edge, and the line port and its crossings along the outer edge.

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

Our estimate is about 14,250 scan flops at about 0.36 um2 and 23,750 other
cells at about 0.1 um2, which is 7,600 um2. With 16% added that places at about
58%, so the planned outline has a few percent in hand. The first synthesis
replaces these figures.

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
about 50 um pitch, the two rails offset by half a pitch, which is about 18 by 6,
or about 100 bumps per rail. Each bump is modelled as feed points along the M9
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
* the top's control flops on clk_eng, clk_cfg and clk_cxl (pointers,
  synchronizers, credits, idle monitors, enable flops), about 2,000,
* in each slice the free-running clk_mc logic of a few hundred flops
  (synchronizers, wake logic, the outstanding-read count, the gate's enable),
* leakage everywhere.

That is about 4,500 clocked flops out of about 124,000, a few percent of the
flop clock power. Leakage is the largest unknown, because it does not fall when
the gates close, and the idle-power script is to report it apart.

Sizes
-----

The cell estimates per unit are:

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

The total is about 8 x 38,000 + 30,000 = 334,000 cells at two lanes and about
230,000 at one. These are estimates made before any RTL. The 16-entry stop
queues alone are about 5,600 flops, and the line for dispatch and column stops
is likely low. The table will be corrected from the first synthesis.

Our flop estimate for a slice, which sets the scan chain length:

============================================= ======
Group                                         Flops
============================================= ======
request queue, 16 x 187                       2,992
line port FIFOs, 2 x 8 x 256                  4,096
clk_mc side buffers and port registers        1,060
pipeline registers, two lanes                 4,000
in-flight tables, two lanes                   320
valid, dirty and LRU, two lanes               1,280
responses, control and synchronizers          500
total                                         14,250
============================================= ======

The top has about 9,800 flops, more than half of them in the four stop queues.

Scan
----

Scan flops replace all flops except the synchronizers' first stages and the
reset synchronizers. Each chain holds at most 2,000 flops, stays in one domain
or crosses with a lockup latch, and ends on no synchronizer's first stage.
There are 72 chains. Each slice has eight, through its inner-edge scan ports,
and the top has eight more. With about 14,250 flops a slice needs chains of
about 1,780, and the top's 9,800 need about 1,230. That leaves the slices only
11% below the limit. If the first synthesis shows more than 16,000 flops in a slice,
the flop count must come down, since the scan ports are fixed. Scan ports stand
in the RTL and are tied off until the chains are stitched.

Shift mode runs at 10 ns with 4.0 ns port budgets. The clk_mc domain reaches its
flops through a different tree from clk_eng even in shift mode, which is why
chains that cross between them need a lockup latch.

Protocol models
---------------

Two small Murphi models check the protocol before the lane RTL is written, at
the smallest size at which requests collide. One models the messages between a
lane, the line port crossings and the channel controller, and treats a message
that a state does not expect as an error. The other models the lane pipeline
cycle by cycle with the in-flight table, the forward from C2 and the victim
rule, and only the stalls and bypasses given here. Both check ownership of each
line, the data of each answered update, same-key order and deadlock. ``make
model`` runs them outside CI.

============================================== ==================
Model                                          Result
============================================== ==================
line port messages                             not yet run
lane pipeline with in-flight table             not yet run
============================================== ==================

What the models find, what their writer had to decide and what they leave out
will be written here, and each counterexample becomes a bench case.

Figures from the implementation
-------------------------------

These figures come from the first synthesis, placement and routing and will be
filled in as the runs land.

======================================== ============== ==================
Figure                                   Limit          Measured
======================================== ============== ==================
cells per slice, synthesized             about 38,000   not yet measured
cells at the top, synthesized            about 30,000   not yet measured
flops per slice                          16,000         not yet measured
flops at the top                         16,000         not yet measured
slice outline (um)                       about 200x136  not yet measured
routed slice utilization                 62%            not yet measured
SLVT share, slice and top                32%            not yet measured
clk_eng insertion, worst slice, SS       650 ps         not yet measured
clk_eng skew within a slice              60 ps          not yet measured
clk_eng skew across the hierarchy        120 ps         not yet measured
clk_cfg insertion                        770 ps         not yet measured
clk_mc insertion and skew                380 / 60 ps    not yet measured
worst setup slack, flat, SS              0 ps           not yet measured
worst hold slack, flat, SS and FF        0 ps           not yet measured
static IR drop, slice                    0.5%           not yet measured
static IR drop, top                      2.5%           not yet measured
idle power over full load                15%            not yet measured
CXL requests per clk_cxl cycle           2.0            not yet measured
======================================== ============== ==================
