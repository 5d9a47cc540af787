Paragonite-KVA interface
========================

The engine has two levels. ``kva_top`` is what chip integration connects: the
CXL.mem controller on the west edge, eight DDR5 channel controllers on the north
and south edges, and the AXI4-Lite configuration fabric on the south edge.
``kva_slice`` is the hardened slice, placed eight times inside the top, and its
ports are listed for the integration of the slice abstract. Everything a test
needs to predict the outputs from the inputs is given here.

All buses are little-endian packed vectors. Every valid/ready channel transfers
a beat on a rising clock edge at which both valid and ready are high. A source
never withdraws valid or changes the payload before the beat is taken, and a
sink may hold ready low for any number of cycles.


Top-level ports
---------------

Clocks and resets
~~~~~~~~~~~~~~~~~

============== ===== ===== ==========================================================
Port           Dir   Width Description
============== ===== ===== ==========================================================
clk_eng        in    1     Engine clock, 1.2 GHz (0.833 ns), southwest corner
clk_cxl        in    1     CXL controller clock, 1.0 GHz, asynchronous to the others
clk_mc0..7     in    1     Channel controller clocks, 1.2 GHz, each asynchronous
clk_scan       in    1     Scan shift clock, 100 MHz
clk_cfg_out    out   1     clk_cfg (clk_eng divided by two), forwarded beside the AXI pins
rst_eng_n      in    1     Engine reset, active low
rst_cxl_n      in    1     CXL side reset, active low
rst_mc0_n..7   in    1     Channel reset of slice 0 to 7, active low
============== ===== ===== ==========================================================

clk_cfg is made on the block by a divide-by-two of clk_eng and clocks the
AXI4-Lite interface. It is forwarded on ``clk_cfg_out`` so that the fabric
launches and captures on the same edges as the block. The divider is held in
reset while rst_eng_n is asserted, so ``clk_cfg_out`` stays low. Its first
rising edge comes with the third rising edge of clk_eng after the release, and
it then toggles on every rising edge of clk_eng.

CXL request port (west edge, clk_cxl)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ==========================================
Port            Dir   Width Description
=============== ===== ===== ==========================================
cxl_req_ready   out   1     Both request lanes may transfer
cxl_req0_valid  in    1     Lane 0 holds a request
cxl_req0_data   in    152   Lane 0 request
cxl_req1_valid  in    1     Lane 1 holds a request
cxl_req1_data   in    152   Lane 1 request
=============== ===== ===== ==========================================

One ready serves both lanes. A beat is taken on a clk_cxl edge where
cxl_req_ready is high and at least one valid is high, and it carries one or two
requests. Requests are ordered by the beat that carried them, and lane 0 comes
before lane 1 within a beat.

CXL response port (west edge, clk_cxl)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ==========================================
Port            Dir   Width Description
=============== ===== ===== ==========================================
cxl_rsp0_valid  out   1     Lane 0 holds a response
cxl_rsp0_ready  in    1     Controller takes lane 0
cxl_rsp0_data   out   88    Lane 0 response
cxl_rsp1_valid  out   1     Lane 1 holds a response
cxl_rsp1_ready  in    1     Controller takes lane 1
cxl_rsp1_data   out   88    Lane 1 response
=============== ===== ===== ==========================================

Each lane has its own handshake and FIFO, and the two share 128 entries of
egress space. While one lane is held, the other keeps answering, at full rate
until the held lane holds 127 responses and then with one request in flight at
a time. Which lane carries a response, and the order of responses, is free.
Every accepted request gets exactly one response, unless a reset intervenes as
described below.

Channel line ports (north edge for slices 0 to 3, south edge for 4 to 7, clk_mcN)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice N has its own port with the prefix ``mcN_``, clocked by clk_mcN.

================ ===== ===== ==================================================
Port             Dir   Width Description
================ ===== ===== ==================================================
mcN_req_valid    out   1     A request beat is offered
mcN_req_ready    in    1     The controller takes it
mcN_req_write    out   1     1 for a write-back beat, 0 for a fill read
mcN_req_last     out   1     Last beat of the request
mcN_req_addr     out   34    Line address (byte address bits 39:6)
mcN_req_data     out   256   Write data, zero on a read
mcN_rsp_valid    in    1     A fill data beat is offered
mcN_rsp_ready    out   1     The slice takes it
mcN_rsp_data     in    256   Fill data
mcN_rsp_last     in    1     Last beat of the fill
================ ===== ===== ==================================================

A fill read is one request beat with write 0 and last 1. A write-back is two
beats with write 1 and the same address, the first with slots 0 and 1 of the
line (last 0) and the second with slots 2 and 3 (last 1). No other beat comes
between the two beats of a write-back. The slice offers a write-back only when
it holds both beats, so the second beat follows the first without waiting on
the engine.

The controller returns each fill as two response beats, slots 0 and 1 first,
and returns fills in the order of their read requests. It must complete a
write before any later read of the same line, so a read that follows a
write-back of the same line on the port returns the written data.

CXL request and response format
-------------------------------

============ ========= =============================================
Field        Bits      Meaning
============ ========= =============================================
operand      63:0      Increment amount or new value
key          127:64    Key; zero is not a valid key
tag          143:128   Returned unchanged in the response. The engine
                       never reads it, so a tag reused while
                       outstanding comes back with each response.
host         147:144   Host number, selects the host's table
opcode       149:148   0 increment, 1 insert-or-update, 2 and 3 reserved
reserved     151:150   Ignored
============ ========= =============================================

============ ========= =============================================
Field        Bits      Meaning
============ ========= =============================================
value        63:0      Value after the operation, zero for full and error
status       67:64     Outcome, below
host         71:68     Host of the request
tag          87:72     Tag of the request
============ ========= =============================================

====== ========= ================================================================
Status Name      Meaning
====== ========= ================================================================
0      updated   The key was found and its value replaced
1      inserted  The key was absent and was written into an empty slot
2      full      Every probed bucket was full, the table is unchanged
3      error     Zero key, reserved opcode, disabled host table, or channel reset
====== ========= ================================================================

Table format and operations
---------------------------

Each host has a table of 2^S buckets (S from 7 to 27) at a base byte address
aligned to 8 KiB. A bucket is a 64-byte line of four 16-byte slots. Slot i
occupies line bytes 16i to 16i+15, with the key in its upper eight bytes
(line bits 128i+127 to 128i+64) and the value in its lower eight (bits
128i+63 to 128i). A slot with key zero is empty.

The bucket of a key is found by a keyed hash, with all arithmetic modulo 2^64::

    x      = key ^ seed
    s1     = x + (x << 21)
    s2     = s1 ^ (s1 >> 29)
    bucket = s2 mod 2^S
    line   = (base >> 6) + bucket        (34 bits, modulo 2^34)

Buckets form groups of eight aligned buckets. Probe p (p = 0 to L-1, where L is
the probe limit from 1 to 8) visits the line with the same upper bits 33:3 and
with bits 2:0 equal to (line + p) mod 8, so probes wrap within the group. Line
address bits 5:3 select the slice and bit 6 the lane inside the slice.

At each probed bucket, in order:

1. If a slot holds the key (the lowest such slot), the operation updates it and
   stops. Increment writes the unsigned saturating sum of the old value and the
   operand (2^64-1 where the sum overflows). Insert-or-update writes the
   operand. The status is updated.
2. Otherwise, if a slot is empty, the lowest empty slot gets the key and the
   operand as its value, and the status is inserted.
3. Otherwise the bucket is full and the next probe follows. After L full
   buckets the status is full.

A request with key zero, a reserved opcode or a host whose table is disabled
gets status error with value zero and touches no memory. The response value is
the slot's value after the operation.

Ordering
~~~~~~~~

Because no slot is ever emptied, a full bucket stays full, and every operation
takes effect atomically at the last bucket it probes.

* Operations with the same host and key take effect in request order (beat
  order, lane 0 first within a beat). This covers the same key in both lanes of
  one beat and back-to-back operations on one bucket. Their responses need not
  leave in that order. A later one that changes nothing can be answered first,
  for example an error answer, or a full status after the probe limit was
  lowered.
* Operations on different buckets, including probe chains that cross each
  other, may take effect in any order. The outcome is always that of some
  serial order that keeps same-key operations in request order.
* Responses may return in any order.
* A miss to a set that already has a fill outstanding waits for that fill, and
  the result is the same as if the miss had come later.
* Configuration writes during traffic take effect for requests that reach the
  hash after the write's response. Requests already past the hash keep the old
  values. Software changes a table's base or size only while its host has no
  requests outstanding.

AXI4-Lite register block (south edge, clk_cfg)
----------------------------------------------

The port is AXI4-Lite with 12-bit addresses and 32-bit data, with the usual
channels and signal names under the prefix ``axi_`` (``axi_awvalid``,
``axi_awready``, ``axi_awaddr``, ``axi_wvalid``, ``axi_wready``,
``axi_wdata``, ``axi_wstrb``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp``,
``axi_arvalid``, ``axi_arready``, ``axi_araddr``, ``axi_rvalid``,
``axi_rready``, ``axi_rdata``, ``axi_rresp``). Address bits 1:0 are ignored, so
every access is to the whole word at its address. Write strobes are ignored and
every write replaces the whole register. Legality is judged on the register's
own bits only, and bits outside them are ignored. A write of an illegal value
returns SLVERR and changes nothing. A write to GATE, which is read only,
returns OKAY and changes nothing. An address outside the map returns DECERR,
and a read there returns zero. The block takes one write and one read at a
time. A read that overlaps a write of the same register returns the old or the
new value.

=========== ============= ===== ======= ===============================================
Address     Name          Bits  Reset   Description
=========== ============= ===== ======= ===============================================
0x000       SEED_LO       31:0  0       Hash seed bits 31:0
0x004       SEED_HI       31:0  0       Hash seed bits 63:32
0x008       PROBE_LIMIT   3:0   8       Probe limit L, 1 to 8, else SLVERR
0x00C       IDLE_DELAY    7:0   16      Cycles of clk_eng after the slice's last wake or response, as its
                                        column stop sees them, after which the gate of a slice that reports
                                        idle and has no request outstanding closes, 4 to 255, else SLVERR
0x010       FLUSH         0     0       Write 1 to start a flush; reads 1 from the write's response until
                                        the flush has ended
0x014       ERROR         7:0   0       Sticky channel-reset error of each slice; write 1 to clear
0x018       GATE          7:0   0       Regional clock gate of each slice, 1 = open (read only)
0x100+16h   BASE_LO[h]    31:13 0       Table base of host h, byte address bits 31:13
0x104+16h   BASE_HI[h]    7:0   0       Table base of host h, byte address bits 39:32
0x108+16h   SIZE[h]       4:0   7       log2 of the bucket count S, 7 to 27, else SLVERR
0x10C+16h   ENABLE[h]     0     0       Table of host h enabled
=========== ============= ===== ======= ===============================================

Unused register bits read as zero. An ERROR bit is set by a channel reset that
is asserted while the engine runs. ERROR bit N stays set while rst_mcN_n is
asserted, so a write of 1 clears it only after the reset has ended. A channel
reset that is still asserted when rst_eng_n ends (as at power-up, where the
resets may end in any order) sets no bit, because the engine reset has already
ended every operation. A flush writes back every dirty line of every slice and
leaves the lines valid and clean. FLUSH reads 0 again once every such
write-back has been accepted by its channel controller. Every update
whose response left the CXL port before the FLUSH write is then in memory. A
write of 1 while a flush runs is ignored. Lines dirtied by later operations may
or may not be written back by that flush.

GATE reads 0 for a slice whose regional clock gate is closed. The idle delay
counts from the column stop's response register, which a response passes up to
13 clk_eng cycles before it can leave the CXL port. All gates are
open while rst_eng_n is asserted, then for at least 16 cycles of clk_eng after
its release and until every slice has left reset, while a flush runs, and while
scan_mode is high.

Resets
------

All resets are active low and may be asserted at any time, asynchronously. Each
reset clears only the logic of its own clock domains at once. The other domains
learn of it through a synchronizer, clear what they share with it on their own
clock, and accept no transfer across that boundary until the clear is complete.
No port accepts a transfer while the logic behind it is in reset: cxl_req_ready
is low while either rst_cxl_n or rst_eng_n is asserted, mcN_rsp_ready is low
while rst_mcN_n is asserted, and axi_awready, axi_wready and axi_arready are low
while rst_eng_n is asserted.

Each reset must be held for at least 16 ns. That is 20 cycles of clk_eng and
clk_mc, 16 of clk_cxl and 10 of clk_cfg, which covers the two synchronizer
stages and the handshake of every domain the reset must reach. A release
shorter than 16 ns may not be seen, and the two assertions then act as one
reset.

================ ===============================================================================
Reset            Effect when asserted alone
================ ===============================================================================
rst_cxl_n        The ingress and egress FIFOs are emptied and their contents dropped.
                 Operations already in the engine complete, and their responses are
                 discarded. cxl_req_ready stays low until the last of them has completed,
                 so no old response can meet a new request that reuses its tag. The
                 tables in memory, the caches and the registers are kept.
rst_eng_n        Everything on clk_eng and clk_cfg is cleared: the caches, dirty lines
                 included, the registers, the in-flight operations and the credits. The
                 CXL side is reset through its synchronizer, so the host sees a CXL reset,
                 and no response is given for any request accepted before it. Each slice's
                 clk_mc side is not reset. It keeps counting its outstanding fill reads and
                 drops their late beats, and sends a write-back that it already holds
                 whole. It is also the reset of the AXI4-Lite port. The fabric must reset
                 its master with it, and a transfer in progress gets no response.
rst_mcN_n        Slice N's clk_mc side is cleared. Fills outstanding on channel N are
                 abandoned, and every operation waiting on the data of an abandoned fill
                 ends with status error. Operations parked behind it on another line of
                 the same set fetch their own line later. ERROR bit N is set. Write-backs
                 whose acceptance the engine side had not yet seen are kept there and sent
                 again, in order and before any new request, once the reset ends. A
                 write-back the channel took just before the reset can therefore arrive
                 twice with the same data, and the controller must accept the repeat.
                 The reset also clears channel N's controller, which returns no beat of a
                 read taken before it and drops a write-back of which it had taken only
                 the first beat. An operation that reaches slice N within M clk_eng
                 cycles after the assertion, while the slice still ends the abandoned
                 fills, and waits on one of them ends with status error too. M is 58
                 for the eight fills of a one-lane slice and 122 for the sixteen of a
                 two-lane slice, which it ends one every 8 cycles, plus 2 for each
                 re-probe that takes a lane's issue slot from an ending fill, so at
                 most 170 and 346 at a probe limit of 8. The caches and the other
                 slices keep their state. Dispatch keeps request order, so once slice N
                 holds 16 operations that wait on its channel, no slice receives a
                 request until the reset ends.
================ ===============================================================================

When several resets overlap, each has its own effect, and the port stays
closed until the last one ends. After rst_eng_n the tables in memory are
unchanged apart from the write-backs that completed. Software must then rewrite
the registers before traffic resumes.

An access in the first cycle after a reset ends is allowed on every port. It is
taken once the port's ready rises. cxl_req_ready rises within 64 clk_cxl
cycles after the last reset ends, or after the last operation from before a CXL
reset has completed if that is later. Those operations complete at the lane
rates, with their probes and fills.

Slice ports
-----------

Inner edge, toward the spine (clk_eng, gated at the top)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== ====================================================================
Port             Dir   Width Description
================ ===== ===== ====================================================================
clk_eng          in    1     Regionally gated clk_eng; clk_scan in shift mode
rst_eng_n        in    1     Engine reset, active low, from its column's synchronizer at the top.
                             req_valid stays low at the first two clk_eng edges after rst_eng_n
                             rises.
req_valid        in    2     Request on broadcast bus 0 or 1 is for this slice (at most one high)
req_data0        in    187   Broadcast request bus 0
req_data1        in    187   Broadcast request bus 1
req_flush        in    1     Flush request, held high until idle_flush_done rises
rsp_valid        out   1     A response is offered; the top always takes it
rsp_data         out   88    Response, in the CXL response format
idle_state       out   1     The slice holds no operation, and the channel controller has taken
                             every write-back it made
idle_flush_done  out   1     The flush has finished; low again once req_flush falls
scan_mode        in    1     Shift mode: clocks and resets under test control
scan_en          in    1     Scan shift enable
scan_in          in    12    Scan chain inputs
scan_out         out   12    Scan chain outputs
================ ===== ===== ====================================================================

A slice request bus carries these fields:

============ ========= =============================================
Field        Bits      Meaning
============ ========= =============================================
operand      63:0      From the request
key          127:64    From the request
ticket       147:128   Host and tag, {host, tag}, returned in the response
opcode       149:148   0 increment, 1 insert-or-update
probe        152:150   Probe limit minus one
line         186:153   Line address of probe 0
============ ========= =============================================

A slice holds up to 16 requests that it has not yet answered. The top keeps one
credit per request and gets it back when it sees rsp_valid, so it never sends a
seventeenth. All slice outputs are
levels or values taken from registers, and none of them may be a pulse that a
closed clock gate freezes high: the top closes a slice's gate only after
IDLE_DELAY cycles in which the slice sent no response.

Outer edge, toward the channel (clk_mc)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's ``clk_mc``, ``rst_mc_n`` and ``mc_*`` ports are the top's
``clk_mcN``, ``rst_mcN_n`` and ``mcN_*`` ports of its slice, unchanged.

Scan ports
----------

=========== ===== ===== =====================================================
Port        Dir   Width Description
=========== ===== ===== =====================================================
scan_mode   in    1     Shift mode: every flop on clk_scan, resets bypassed
scan_en     in    1     Shift enable
scan_in     in    104   Chains 12s to 12s+11 run through slice s, 96 to 103 through the top
scan_out    out   104   Chain outputs
=========== ===== ===== =====================================================

In functional mode scan_mode and scan_en are low. Until the chains are
stitched scan_out is driven low.
