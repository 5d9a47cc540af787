Paragonite-KVA integration notes
================================

``kva_top`` is the key-value atomic engine as the chip places it: one hard
block with the CXL.mem controller abutting its west edge, the eight DDR5
channel controllers beyond its north and south edges, and the AXI4-Lite
configuration fabric at the south edge of its west end. Inside it the eight
``kva_slice`` instances stand in two rows of four, slices 0 to 3 in the north
row and 4 to 7 in the south row, with the spine between them. The block routes
signals on M1 to M7 and carries power on M8 and M9, and it runs at 1.2 GHz on
clk_eng.

What the ports do is specified in *Paragonite-KVA interface*, and why the block
is built as it is in *Paragonite-KVA specification*. These notes collect what
the chip needs in order to place, connect, power, time and test the block, and
they list what is still open. The open items, the timing and the clocks
follow the release layout, kva_top 34: the integrated top of run kva_top 33
(run D) with the channel ready inputs' port buffers on SLVT. It places the slice of
run kva_slice 10 on the 3 to 1 outline with the request copies along the
spine, the top's clock gates, the slices' scan wires of columns 1 to 3 on held
repeaters along the south edge strip, the slice abstract with its closed holes
filled and the ECO stage's session on the slices' shift views. The pins, the
power feed and the views are described as on kva_top 24, which has the same
outline and pins, and are marked so. The engine reset's release stages are
not built (see Resets). Since kva_top 35 main builds a layout with the columns
on whole M5 tracks, the clock root fixed beside the clock pins and the copy
legs' launch flops on SLVT. Only its sign-off slack check, flat timing and the
trunk report have run, so its clock arrivals, views and other figures are not
yet in these notes.
Every figure below names the run it comes from. The views of ``make views`` are
built from the final database of each level, and run views-03 built them on the
release layouts. A figure taken from the views of run views-01, on kva_slice 09
and kva_top 17, is of the old layouts and is marked so.

Outline and pins
----------------

The routed block is 802.062 by 267.84 um (2.99 to 1), and each slice of run
kva_slice 10 is 177.012 by 121.77 um. In the layout that main builds (kva_top
35, run D) the slices' west edges are at x = 55.008, 243.984, 432.960 and
621.936 um for columns 0 to 3, the channels between the columns are 11.964 um
wide and the east strip is 3.114 um wide. In the release layout (kva_top 34)
they were at 55.008, 244.032, 433.008 and 622.032 um, with channels of 12.012,
11.964 and 12.012 um and an east strip of 3.018 um. The slices' south edges
are at y = 139.86 um in the north row and 6.21 um in the south row. The spine
between the rows is 11.88 um high, and a strip of 6.21 um runs along the north
and south edges. The east strip holds no pin. The signal pins sit on the die edge, on M5 and M7 along the north and
south edges and on M4 and M6 along the west edge. The supply pins are the M9
straps, where the bumps land (see Power). The chip routes to each pin from
outside the outline, so the block's abstract leaves every pin open and keeps
the block's own metal near the pin as an obstruction.

Pin groups of run kva_top 24 as its final DEF places them, from the southwest
corner (x east, y north, in um, each pin's centre):

.. list-table::
   :header-rows: 1
   :widths: 28 10 14 10 38

   * - Ports
     - Edge
     - Layers
     - Pins
     - Place
   * - ``cxl_*`` (both request and both response lanes)
     - west
     - M4, M6
     - 487
     - y 57.104 to 205.548 (301 on M4, 186 on M6)
   * - ``clk_cxl``, ``rst_cxl_n``
     - west
     - M4, M6
     - 2
     - y 49.644 (M4) and 85.648 (M6)
   * - ``axi_*``
     - south
     - M5, M7
     - 106
     - x 25.068 to 53.004
   * - ``clk_cfg_out``
     - south
     - M7
     - 1
     - x 28.560, among the AXI pins
   * - ``clk_eng``, ``clk_scan``, ``rst_eng_n``
     - south
     - M7, M5, M7
     - 3
     - x 16.528, 16.812 and 14.608
   * - ``scan_in``, ``scan_out``, ``scan_mode``, ``scan_en``
     - south
     - M5, M7
     - 210
     - x 1.040 to 23.952
   * - ``mcN_*``, ``clk_mcN``, ``rst_mcN_n`` for N = 0 to 3
     - north
     - M5, M7
     - 555 a channel
     - above slice N, x 81.228 to 219.180, 270.252 to 408.204, 433.548 to
       597.228 and 648.208 to 786.192
   * - ``mcN_*``, ``clk_mcN``, ``rst_mcN_n`` for N = 4 to 7
     - south
     - M5, M7
     - 555 a channel
     - below slice N, the same spans as slice N - 4
   * - ``VDD``, ``VSS``
     - top face
     - M9
     - 200 straps
     - 1.6 um straps, each rail every 8 um, over the whole die

The layers of a channel's pins differ by column. Of each column's 555 pins, 147,
1, 242 and 419 are on M7 in columns 0 to 3, the rest on M5, and the south
channel of a column matches the north one. Each channel's clock pin is on M5 at
x 91.692, 280.716, 469.692 and 658.716 for columns 0 to 3, on the north edge for
slice k and on the south edge for slice 4 + k. The channel ports pass straight
through buffers in the 6.21 um strip between the slice and the die edge, so
every data and clock pin of a channel lies within 48 nm of the slice pin behind
it. The reset pins are the exception. They stand at x 87.440 and 277.008 on M7
and at 433.548 and 654.444 on M5, between 3.3 and 35.8 um west of the slice's
``rst_mc_n`` pin.

Clocks
------

All clocks are rising-edge and enter at their own pins. Insertion delays count
from the pin. The block's trunk, local trees and delay chains are balanced with
the clk_eng edge at the pin at time zero, driven by a ``BUFx2_ASAP7_75t_R`` (the
constraints' driving cell on every input). The chip must deliver clk_eng with
that edge rate or a sharper one. A slower edge adds to every insertion below.

.. list-table::
   :header-rows: 1
   :widths: 13 11 26 24 26

   * - Clock
     - Frequency
     - Entry
     - Clocks
     - Register arrival, SS / FF
   * - clk_eng
     - 1.2 GHz
     - south edge, x 16.528 (southwest corner)
     - lanes, dispatch, hash, merge chain
     - 543.6 to 727.8 / 425.0 to 542.9 ps at the top's own registers,
       672.9 to 740.2 / 493.9 to 541.6 ps in the slices
   * - clk_cfg
     - 600 MHz
     - made on the block, clk_eng divided by two at the trunk root
     - register block and AXI4-Lite
     - 768.2 to 806.3 / 566.5 to 592.6 ps
   * - clk_cxl
     - 1.0 GHz
     - west edge, y 49.644
     - CXL ports and the CXL side of the FIFOs
     - 170.4 to 218.5 / 111.7 to 146.2 ps
   * - clk_mc0 to clk_mc7
     - 1.2 GHz
     - north (0 to 3) and south (4 to 7) edges, above or below slice N
     - line port of slice N
     - none at the top, and 214.4 to 246.0 / 143.0 to 162.6 ps at the
       slices' registers
   * - clk_scan
     - 100 MHz
     - south edge, x 16.812, beside clk_eng
     - every flop in shift mode
     - not in the trunk report (see Port timing)

The arrivals are those of the trunk report of the release run, which reads
the sign-off's extraction of both levels (the top of kva_top 34 and the slice's
whole run of the same release run) without the 5% on-chip variation derate. On
those parasitics the trunk reaches the slices' latest flops at 667 to 737 ps at
SS against the 650 ps target, with 57.3 to 58.9 ps of skew inside a slice
(60 ps) and 195.8 ps across the hierarchy (120 ps). The divider's clock pin is
the earliest clk_eng sink at 540.8 ps, 196 ps ahead of the latest slice macro,
and it sets the skew across the hierarchy. clk_cfg reaches its registers at up
to 798 ps (770 ps), and its paths into clk_eng registers meet setup by 17.9 ps
at SS. At FF every figure is met but the skew across the hierarchy, 125.6 ps
(kva_top 34).

clk_cfg is clk_eng divided by two at the trunk root. Because a divide-by-two
can start on either clk_eng edge, the block forwards it on ``clk_cfg_out``
beside the AXI pins, and the fabric must launch and capture AXI4-Lite on that
clock, not on its own copy of clk_eng/2. The forwarded clock is taken at the
divider's buffer, ahead of the clk_cfg tree, and the ECO stage puts six buffers
between it and the port for shift-mode hold, where the port is data against
clk_scan. The block's AXI4-Lite budgets (900 ps in and out) count from the edge
at the ``clk_cfg_out`` pin, as the fabric sees it. On kva_top 37 that edge
reaches the pin at 760 to 869 ps (early and late) at SS and 525 to 598 ps at FF,
against the register block's flops at 754 to 788 ps and 552 to 575 ps, and flat
timing on the sign-off's extraction gives these margins:

=============== ============ ============ ============ ============
AXI4-Lite ports Setup, SS    Setup, FF    Hold, SS     Hold, FF
=============== ============ ============ ============ ============
Inputs          +13.1 ps     +408.8 ps    +242.9 ps    +85.2 ps
Outputs         +268.4 ps    +478.9 ps    +166.1 ps    +100.9 ps
=============== ============ ============ ============ ============

The divider is held low while the engine reset is asserted. Its first rising
edge comes with the third clk_eng edge after the release of rst_eng_n
(*Paragonite-KVA interface*, Clocks and resets).

clk_cxl and the channel clocks are asynchronous to clk_eng and to each other.
Every crossing is synchronized inside the block, so the chip needs no relation
between their phases.

Resets
------

Every reset is active low and may be asserted and released at any time,
asynchronously to every clock. Each one clears its own domains at once and
releases through a two-stage synchronizer in each. Each must be held for at
least 16 ns, which is 20 cycles of clk_eng and clk_mc, 16 of clk_cxl and 10 of
clk_cfg, enough for the synchronizers and handshakes of every domain it
reaches.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Pin
     - Effect when asserted alone
   * - rst_eng_n
     - south edge, x 14.608
     - Clears everything on clk_eng and clk_cfg, the caches and their dirty
       lines included, and resets the CXL side through its synchronizer, so
       the host sees a CXL reset and no response for any request taken
       before it. The slices' clk_mc sides are not reset. They drop the late
       beats of their outstanding reads and still send a write-back that they
       hold whole. The registers must be written again afterwards. It is also
       the reset of the AXI4-Lite port. The fabric must reset its master with
       it, and a transfer in progress gets no response.
   * - rst_cxl_n
     - west edge, y 85.648
     - Empties the ingress and egress FIFOs. Operations already in the engine
       complete and their responses are dropped, and cxl_req_ready stays low
       until the last of them has completed. Tables, caches and registers are
       kept.
   * - rst_mcN_n
     - beside the channel's ports
     - Clears slice N's clk_mc side. Its outstanding fills are abandoned and
       the operations waiting on them end with status error, ERROR bit N is
       set, and write-backs whose acceptance the engine had not yet seen are
       sent again after the reset, in order and ahead of new requests.
       Everything else is kept.

No port takes a transfer while the logic behind it is in reset:
cxl_req_ready is low while rst_cxl_n or rst_eng_n is asserted,
``mcN_rsp_ready`` while rst_mcN_n is, and the AXI4-Lite ready outputs while
rst_eng_n is. An access in the first cycle after a reset ends is allowed and is
taken once the port's ready rises. At power-up the resets may end in any order.
*Paragonite-KVA interface*, Resets, gives the rules for overlapping resets, for
the repeated write-back and for the channel controller's own reset.

Port timing
-----------

Every port budget counts from the mean arrival of its clock at the block's own
registers, not from the clock pin. An input delay of 400 ps on a CXL input
means that the data reaches the pin at most 400 ps after the clk_cxl edge
reaches the block's clk_cxl registers on average. The constraints name one
register near the mean as each budget's reference. In the sign-off's setup
reports of the release run (kva_top 34) the clk_cxl reference register is
reached 304.1 ps after the edge at the pin at SS, the sign-off's 5% late
derate included. The chip's
clock network must therefore clock the registers on the other side of each port
at the block's mean arrival, or take the difference out of the budget. The
sign-off's clocks check holds the port registers near that mean. It passed in
the release run. The reference arrivals in the table
are read from the same reports and include the same derate.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - Ports
     - Clock
     - Input, max / min
     - Output, max / min
     - Counted from
   * - ``cxl_*``
     - clk_cxl
     - 400 / 0 ps
     - 400 / 0 ps
     - mean clk_cxl arrival (reference register at 304.1 ps at SS)
   * - ``mcN_*``
     - clk_mcN
     - 420 / 0 ps
     - 420 / 0 ps
     - the clk_mcN pin at the top, and the mean clk_mc arrival in the slice
       (see below)
   * - ``axi_*``
     - clk_cfg_out
     - 900 / 0 ps
     - 900 / 0 ps
     - the edge at the ``clk_cfg_out`` pin (760 to 869 ps at SS on kva_top
       37)
   * - ``scan_in``, ``scan_out``, functional mode
     - clk_eng
     - 333 / 0 ps
     - 333 / 0 ps
     - mean clk_eng arrival (reference register at 743.1 ps at SS). The
       ports carry nothing in this mode.
   * - every port, shift mode
     - clk_scan
     - 4.0 / 0 ns
     - 4.0 / 0 ns
     - mean clk_scan arrival (reference register at 791.6 ps at WC)

An input's maximum is the outside's clock-to-output and wire, its minimum the
least of them. An output's maximum is what the outside needs for wire and
setup, its minimum its hold requirement. Each input is driven in timing by a
``BUFx2_ASAP7_75t_R`` and each output loaded with 5 fF, and every port that
switches has a buffer of its own inside the block.

Channel ports
~~~~~~~~~~~~~

The line ports run on each channel's own clk_mcN, which the block passes to the
slice without a register of its own. The slice's clk_mc tree puts its registers
202.3 to 231.8 ps after the clk_mcN pin at SS, with 28.0 ps of skew, and 133.7
to 151.9 ps after it at FF (trunk report of kva_top 34). The controller must
clock its own line port registers at that arrival, give the block its inputs at
most 420 ps after that edge and hold them until the edge, and take the block's
outputs with a setup and wire of at most 420 ps and a hold requirement of at
most 0 ps.

The sign-off times the channel ports from the clk_mcN pins instead, because
its budgets count from the mean arrival at the top's registers and clk_mc
reaches none of them. In the release run (kva_top 34) it then reads hold
misses of 0.132 ns at SS and 0.100 ns at FF on the 2,072 channel inputs and
output setup misses of 0.105 ns at SS on 2,277 of the 2,572 outputs, which are
not real. The pending list carries both as 'tool:' rows, tried again with
signoff 1.6d. Flat timing, which reads the slices' netlists and sees their
clk_mc registers, stands in for them. It times each corner in a session of
its own, as the sign-off does. On kva_top 34 it meets every channel (setup
+4.3 ps at SS, hold +14.3 ps at FF, runs/checks-03-flat-corners.rst). In shift
mode the same inputs miss hold (see Open items).

The controller must keep the ordering rules of the line port. It returns each
fill as two beats, slots 0 and 1 first, returns fills in the order of their
reads, and completes a write before any later read of the same line, so that a
read behind a write-back of that line returns the written data. It must also
accept a write-back a second time with the same data, which happens when a
channel reset falls between its acceptance and the engine's sight of it
(*Paragonite-KVA interface*, Channel line ports and Resets).

Power
-----

The block is fed as a flip-chip die. Its grid has M1 and M2 rails, M5 and M6
straps for the top's own cells, M7 straps of 0.544 um at 10.8 um pitch, M8
straps of 1.6 um at 10.8 um pitch and M9 straps of 1.6 um at 8 um pitch over the
whole die. The M9 straps are the supply pins. The slices' own grids end in M6
straps, which the top joins through M7 vias only.

The bump model of the sign-off has one bump array for each rail at 50 um pitch,
the two arrays offset by half a pitch, with 16 um pads: 80 VDD and 75 VSS bumps
on the die of run kva_top 24, written by its floorplan stage (90 and 68 on the
894 um die of kva_top 17). Each bump is modelled as feed points every 2 um
along the M9 straps of its rail that pass under its pad, at least two straps
per pad, because M9 is thin enough that the pad's width changes the drop. The
chip's bump plan must give every rail at least this density, or the drop must
be analysed again.

The static drop is limited to 3% per rail over both levels, shared as 0.5% in a
slice and 2.5% at the top, because the drops of the two levels add.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Level
     - Share
     - Measured static drop
     - Run
   * - kva_slice
     - 0.5%
     - VDD 0.46%, VSS 0.47%
     - kva_slice 10, whole sign-off
   * - kva_top
     - 2.5%
     - VDD 2.08%, VSS 1.84%, from the bump feed points (estimate, layout of
       kva_top 17)
     - kva_top 17, whole sign-off on 9fc150c

The top's IR drop was not rerun on kva_top 24. Its figure is that of the 894 um
layout of kva_top 17 with the old slice and 158 bumps, and it does not
describe the present outline or its 155 bumps. Both drops rest on the
SRAMs' power for IR analysis (3.5 mW per ``fakeram_256x128``, 1.5 mW per
``fakeram7_128x64`` and 2.0 mW per ``fakeregfile_128x64``), which comes from
typical-only SRAM models, so both are estimates. The slice's power in its whole
run of kva_slice 10 is 28.9 mW, and the top's idle-power check of kva_top 24
puts the block at 160.2 mW at full load and 30.2 mW idle (18.9%), all on the
same SRAM models and so estimates as well.

Test
----

Shift mode is entered with ``scan_mode`` high, which puts clk_scan on every
tree through the clock muxes at the trunk root and in each slice, opens every
clock gate through its test enable and bypasses the reset synchronizers.
``scan_en`` high shifts, and low captures. The tester holds every clk_mcN low
while it shifts. Because the reset pins then reach the flops directly, it must
also hold every reset deasserted. In functional mode both ``scan_mode`` and
``scan_en`` must be held low.

There are 104 chains. Bits 0 to 95 run through the slices, bit 12s + i through
chain i of slice s, and bits 96 to 103 are the top's own. Each chain stays in one
clock domain, so no chain has a lockup latch. The kit's scan flop has only an
inverted output, so every link of a chain inverts, and a chain's output shows
its input inverted once per flop.

.. list-table::
   :header-rows: 1
   :widths: 20 16 24 20 20

   * - Bits
     - Level
     - Domain before shift mode
     - Chains
     - Flops a chain
   * - 12s to 12s + 8
     - slice s
     - clk_eng
     - 9 a slice
     - 1,333 or 1,334
   * - 12s + 9 to 12s + 11
     - slice s
     - clk_mc
     - 3 a slice
     - 961 or 962
   * - 96
     - top
     - clk_cfg
     - 1
     - 52
   * - 97
     - top
     - clk_cxl
     - 1
     - 176
   * - 98 to 103
     - top
     - clk_eng
     - 6
     - 1,568 or 1,569

The chain counts are those of the stitched layouts of kva_slice 10 and kva_top
24, the same as on kva_slice 09 and kva_top 17. Flops with an asynchronous
reset are left out of the chains (896 in each slice, 2,294 at the top), as are
the synchronizers' stages. The longest chain needs 1,569 shift cycles. Shift
mode is timed at 10 ns with 4.0 ns budgets on every port. The scan shift test
of the final netlists of kva_top 24 passes on all 104 chains, with 128,720
flops probed.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 14 10 24 28

   * - Macro
     - Level
     - Count
     - Use
     - Abstract the layout reads
   * - ``fakeram_256x128``
     - kva_slice
     - 4 a slice
     - bucket cache data
     - a changed copy, bar ends drawn back
   * - ``fakeram7_128x64``
     - kva_slice
     - 1 a slice
     - bucket cache tags
     - a changed copy, bar ends drawn back
   * - ``fakeregfile_128x64``
     - kva_top
     - 10
     - CXL ingress (6) and egress (4) FIFOs
     - a changed copy, signal pins drawn 48 nm in and bar ends drawn back

The kit's memory abstracts start their M4 supply bars 24 nm from the signal pins,
under the 40 nm spacing of M4, so a layout built on them breaks the spacing
rule inside each macro. The slice therefore reads copies in which every such bar
end is drawn back to 40 nm from the pins, written at build time by
``flow/common/trim_macro_lef.py`` (``make lefs-slice``: 134 bar ends in
``fakeram_256x128`` and 52 in ``fakeram7_128x64``). The pins themselves are
unchanged, and the GDS of each memory is drawn from the same copy. The sign-off
reads the copies as the memories' LEF. Any chip-level check of the block must
take these copies, not the kit's files, which the block's GDS does not match.

The FIFO macros at the top showed the same fault and a second one. Each
signal pin of the kit's ``fakeregfile_128x64`` is 24 nm long, and an unloaded
read-data output keeps that stub alone, under the 44 nm width of M4. The 516
M4.S.2 and 130 M4.W.5 markers of the top's whole sign-off of kva_top 17 all lay
at the pin edges of the two columns of FIFO macros. Since run kva_top 23 every
stage of the top, its GDS and its sign-off read one copy of the macro's LEF in
which ``flow/common/lengthen_macro_pins.py`` draws each signal pin 48 nm into
the macro and ``trim_macro_lef.py`` draws the bar ends back to 40 nm beyond it
(``make lefs-top``). Read with KLayout at every marker of kva_top 17 and along
every pin track of the ten macros, the GDS of kva_top 23 has no M4 gap under
40 nm and no M4 under 44 nm wide there. The sign-off's drc check has not been
run on kva_top 23 or kva_top 24, so this is not yet signed off. In kva_top 24
the macros stand in two columns at x = 9.018 and 27.378 um.

Every memory has a typical view only. Its timing takes a derate of 10% each way
in place of the 5% of the cells, at every corner.

Views
-----

``make views`` builds every view of both levels from each level's final
database into ``build/views/kva_slice`` and ``build/views/kva_top``. None of it
is committed. The target ends with a check that every file is there, is not
empty, is of its format and names its level, and that no abstract pin lies under
an obstruction of its own layer. The last views measured whole are those of run
views-01, built on the final databases of kva_slice 09 and kva_top 17. They
were not rebuilt on kva_slice 10 and kva_top 24, so the views-01 figures below
are of the old layouts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File (LEVEL is kva_slice or kva_top)
     - Content
   * - ``LEVEL.gds``
     - The level's GDS as the flow merges it: the slice with its memories'
       layouts, the top with the slices' GDS and the FIFO macros' layouts
   * - ``LEVEL.lef``
     - The slice abstract that the top's flow, GDS merge and sign-off read,
       with its obstructions cut back from every pin and each pin's own wire
       drawn as part of the pin (kva_top 23), and the top's abstract for the
       chip with its pins opened
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing views in functional mode, one corner each
   * - ``LEVEL_shift_SS.lib`` and the same for TT and FF
     - Timing views in shift mode, where every flop runs on clk_scan at the
       clk_eng pin
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - The final netlist without and with supply connections, without taps
       and fillers
   * - ``LEVEL_SS.spef`` and the same for TT and FF
     - Parasitics from the sign-off's own extraction of the final layout
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - The constraints of each mode as the final layout resolves them, with
       the port references found at SS

Corners of the views:

========= ======= =========== ============================================
Corner    Supply  Temperature Used for
========= ======= =========== ============================================
SS        0.63 V  100 C       setup, and hold in functional mode
TT        0.70 V  25 C        power and typical timing
FF        0.77 V  0 C         hold
========= ======= =========== ============================================

In shift mode the top's sign-off names the same three corners WC, TC and BC,
and the shift views are those corners.

Each Liberty file is written in a session that loads only its own corner,
because with several corners loaded the fast view takes the slow
clock-to-output and hides hold misses above it. Each is written from a copy of
the level's SDC without ``set_driving_cell``, because the model writer counts a
port's driver into every arc and the level above adds its own. The writer leaves
out path exceptions with ``-through`` or ``-to``, so a model can be tighter than
the block. The slice's views come from the flow's own extraction of the routed
slice, as the top's flow and sign-off read them, and the top's views from the
sign-off's extraction. Written from the sign-off's extraction, the slice's
arcs differ from the delivered ones by at most 11 ps at SS and 7 ps at FF at
the first point of each table (run views-01, slice of kva_slice 09).

Each view gives the smallest clock period that the level meets at its corner.
In run views-01 the top's functional views of kva_top 17 give 1,065 ps for
clk_eng at SS (833 ps required, the setup miss of kva_top 17), 840 ps at TT and
732 ps at FF, and 866 ps for clk_cxl at SS (1,000 ps required). The views of
kva_top 24 have not been written, and its sign-off gives the slack instead
(Open items).

The kit has one set of RC rules, so the sign-off extracts once and the three
SPEF files of a level are the same file under three names. Their corners differ
only in the Liberty that reads them. The written SDC keeps the reference pin that
the level's SDC found at SS for each port budget. The committed constraints find
it again at every corner, and the chip should read those where it times the
block at another corner.

Exceptions in the constraints
-----------------------------

Every exception of ``constraints/*.sdc``, with the reason that stands beside
it there. The sign-off's exceptions check found a comment at each of them in
kva_top 17 and kva_slice 09. The constraints have not changed since, and the
top's exceptions check was not run on kva_top 24.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - File
     - Exception
     - Reason
   * - kva_top.func
     - ``set_case_analysis 0`` on ``scan_mode``
     - In functional mode the clock muxes pass the functional clocks and the
       reset synchronizers their outputs.
   * - kva_top.func
     - ``set_case_analysis 0`` on ``scan_en``
     - Shift is off in functional mode, so every scan flop loads its data
       input.
   * - kva_top.func
     - generated clock ``clk_cfg`` on the divider's buffer, and
       ``clk_cfg_out`` on its port
     - clk_cfg is clk_eng divided by two on the block, forwarded beside the
       AXI pins so that the fabric uses the same edges. The AXI4-Lite port
       delays name clk_cfg_out, so they count from its edge at the pin.
   * - kva_top.func
     - ``set_max_delay -ignore_clock_latency`` of two clk_eng periods and
       ``set_false_path -hold`` from ``scan_in*`` to every SI pin and the
       slices' ``scan_in`` pins
     - With scan_en at 0 no scan flop loads SI, so these paths carry nothing.
       Their input delay counts from the registers' mean arrival (751.9 ps
       at SS in kva_top 24), which the bound keeps, so one period would leave the wire
       nothing. Shift mode times them, and the equivalence check proves each
       netlist equal to its RTL with scan_en at 0.
   * - kva_top.func
     - ``set_false_path -to scan_out*``
     - The chain ends carry nothing while scan_en is 0. Shift mode times
       them, and the equivalence check covers scan_en at 0.
   * - kva_top.func
     - ``set_max_delay -ignore_clock_latency`` of one clk_eng period and
       ``set_false_path -hold`` from clk_cxl and from clk_eng to the first
       stages of the synchronizers
     - Every path between the two clocks ends on a two-stage synchronizer
       (Gray pointers and the CXL reset handshake). The bound keeps a
       pointer's bits within one clk_eng period, and hold has no meaning
       between unrelated edges.
   * - kva_top.func
     - ``set_max_delay -ignore_clock_latency`` of one period and
       ``set_false_path -hold`` from the reset pins to the reset
       synchronizers and the first stages
     - Resets assert asynchronously and release through a synchronizer in
       each domain, which samples the release again.
   * - kva_top.func
     - ``set_max_delay -ignore_clock_latency`` of one period from clk_eng to
       ``u_slice*/rst_eng_n``, and to ``u_slice*/rst_mc_n``
     - Each slice releases both resets through its own synchronizers, so the
       wires to its reset pins are bounded instead of timed to an edge. The
       engine reset keeps its hold check.
   * - kva_top.func
     - derate of 10% on ``fakeregfile_128x64``
     - The FIFO macros have a typical view only.
   * - kva_top.shift
     - ``set_case_analysis 1`` on ``scan_mode``
     - In shift mode the clock muxes select clk_scan and the reset
       synchronizers pass their inputs.
   * - kva_top.shift
     - ``set_case_analysis 0`` on ``clk_mc*``
     - The tester holds the channel clocks low, and the slices' shift views
       time their clk_mc flops on clk_eng.
   * - kva_top.shift
     - ``set_false_path -hold`` from ``rst_eng_n`` and ``rst_cxl_n`` to the
       reset synchronizers
     - In shift mode the synchronizers' outputs are bypassed and their flops
       are in no chain, so the release they see has no effect.
   * - kva_slice.func
     - ``set_case_analysis 0`` on ``scan_mode`` and on ``scan_en``
     - In functional mode the clock muxes pass the functional clocks and
       every scan flop holds its data input.
   * - kva_slice.func
     - ``set_max_delay -ignore_clock_latency`` of one period and
       ``set_false_path -hold`` from ``rst_eng_n`` and ``rst_mc_n``
     - Both resets assert asynchronously and release through a synchronizer
       in each domain.
   * - kva_slice.func
     - ``set_max_delay -ignore_clock_latency`` of one period and
       ``set_false_path -hold`` between clk_eng and clk_mc, both ways
     - The line port's FIFOs pass Gray pointers through two-stage
       synchronizers and read storage only after the pointer has crossed.
       The bound keeps the pointer bits within one cycle, and the clocks are
       asynchronous.
   * - kva_slice.func, kva_slice.shift
     - derate of 10% on ``fakeram_256x128`` and ``fakeram7_128x64``
     - The SRAM macros have a typical view only.
   * - kva_slice.shift
     - ``set_case_analysis 1`` on ``scan_mode``
     - In shift mode the clock mux puts the clk_mc flops on clk_scan at the
       clk_eng pin and the reset synchronizers pass the reset pins through.

Open items
----------

The block is not signed off at the top. The release run, ``make signoff`` on a
clean clone of 9e46268 (runs/kva_top-34-release.rst), signs off the slice
(SIGNOFF PASS). The top's whole run passes every check but slack, which is
open only under pending rows, and routing, drc and mutants, which stopped on a
full disk and were run again on the same build: drc and mutants pass, and
routing finds the 16 faults of its pending row. Each item below is a row of
the pending list, except the channel widths, the clocks and flat timing, which
are the project's own checks. The top's static drop in the release run is
2.07% on VDD and 1.84% on VSS against 2.5% at 331.3 mW (an estimate), where
the Power section's figures are of kva_top 17.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - Item
     - Figure
     - Run
   * - Channel ports timed from the clk_mc pins (two 'tool:' rows)
     - input hold -132 ps at SS and -100 ps at FF on 2,072 inputs, output
       setup -105 ps at SS on 2,277 outputs; flat timing meets every clk_mc
       setup (+4.3 ps at SS) and hold (+14.3 ps at FF)
     - kva_top 34
   * - Shift-mode hold on the channel inputs into the slices' shift views
     - -10 ps at WC, -22 ps at TC and -33 ps at BC on up to 2,072 endpoints
       (``mc0_req_ready`` to ``u_slice0``). The budget counts from a top
       register at 483 ps at BC, and the slices' clk_mc flops take their edge
       about 90 ps later in shift mode, so the miss is the skew across the
       hierarchy. Pads that met it cost the same inputs' functional setup 150
       to 180 ps at SS in flat timing
     - kva_top 33 run C, kva_top 34
   * - Trunk and slice tree on the sign-off's parasitics
     - slice flops at 667 to 737 ps (650), skew 196 ps across the hierarchy
       (120), clk_cfg at 763 to 798 ps (770), all at SS; skew inside a slice
       meets (57 to 59 ps). FF misses only the skew across the hierarchy
       (126 ps)
     - kva_top 34, trunk report
   * - The sign-off's routing check against the slice abstract
     - 16 end-of-line faults on M5, two at ``mc_req_data[90]`` of each slice,
       where the slice's wire from the pin ends in a via whose M5 pad the
       merged obstruction joins to metal 0.072 um away. The router leaves no
       violation
     - kva_top 25, 33 and 34
   * - Channel widths (the project's channel check), release layout only
     - 12.012 um across, 12 nm over, because the import step moved each slice
       onto the tracks by up to a track pitch. The layout that main builds
       puts the columns on whole M5 tracks, at 11.964 um
     - kva_top 34 and 35

Setup at every corner, recovery from ``rst_eng_n``, the slew limit, shift-mode
hold but at the channel inputs, ``clk_cfg_out``'s shift hold, the router's
count and the top's levels and record checks are met in the release run. Idle
power is 6.9% of full load (an estimate on typical-only SRAM models). The
extra cycles per probe are 2.000 against 2.0 since the testbench counts them
on every response time (bench 05).
