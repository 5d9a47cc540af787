kva_slice 03: one lane, synthesis, outline and placement
========================================================

.. image:: kva_slice-03.png

The slice now has one lane (``LANES`` = 1), so the outline of kva_slice 01 and
the two-lane floorplan of kva_slice 02 no longer apply. This run redoes the
synthesis, sets the outline from it and places the slice at full size
(``make place-slice``). The netlist is ``build/kva_slice/synth.v`` and the
placed design ``build/kva_slice/placed.def`` (and ``placed.odb``).

Synthesis
---------

================================ ======================== ========
Figure                           Two lanes (kva_slice 01) One lane
================================ ======================== ========
cells                            78,713                   56,667
registers                        19,899                   15,781
flops to become scan flops       18,281                   14,885
flops with an asynchronous reset 1,618                    896
standard-cell area (um2)         11,899                   8,779
SLVT share of cells              3.3%                     2.9%
macros                           10                       5
================================ ======================== ========

By module, the build that keeps modules apart has the request queue at
12,145 cells, the two crossing FIFOs at 8,301 and 7,304, the line port at
5,599, the response queue at 5,383 and the clk_mc side at 2,976. The lane has
about 17,700 cells with its in-flight table (6,973), line state (3,411), fill
queue (1,350), key compare (684), adder (326) and flush walk (56).

Outline
-------

============================================ ======
Step                                         um2
============================================ ======
synthesized standard cells                   8,779
scan flops, 14,885 x 0.0729 more than DFFHQN 1,085
tree, repair and hold buffers, 16%           1,578
placed cells at the routed stage             11,442
free core at 62%                             18,455
macros, 4 x 16.72 x 84 + 16.72 x 21.6        5,979
core                                         24,434
============================================ ======

At a core width of 3,664 sites (197.856 um) that is 458 rows, a core of
123.66 um. With 1.08 um margins the slice is 200.016 x 125.820 um, a little
under the plan's 200 x 136 um.

Floorplan
---------

The lane owns the whole width. Its data macros stand at the west and east
edges of the slice as two facing pairs (MY on the west, R0 on the east), so the
column between them spans the middle of the slice. The band of data macros is
centred in height, with rows above it along the inner edge and below it along
the outer edge, and the tag macro sits at the top of the column by the inner
edge. The request queue, the lane and the line port then lie in one block of
rows from the inner edge to the outer edge.

Placement
---------

=============================== =========== ======
Figure                          Target      Placed
=============================== =========== ======
cells (taps and buffers in)                 65,637
cell area (um2)                             10,353
free-core utilization           62% routed  56.0%
SLVT share                      at most 32% 6.0%
scan flops                                  14,885
plain flops, asynchronous reset             896
global placement overflow                   0.100
clk_eng worst setup slack (ps)  -42 or more -32.0
clk_mc worst setup slack (ps)   -42 or more +2.0
total negative slack (ps)                   -352
failing endpoints, clk_eng                  32
failing endpoints, clk_mc                   0
=============================== =========== ======

Timing is at SS with 5% derates, 10% on the SRAM macros, the uncertainties of
the specification, ideal clocks and wires estimated from placement. Both
clocks are within 5% of the period, so no RTL change is asked for at this
stage. The failing endpoints are these:

========= ======== ==========================================================
Endpoints Worst ps Path (start to end)
========= ======== ==========================================================
10        -32.0    data macro slot 3 ``rd_out`` to ``k_value_q``
17        -20.1    data macro slot 3 ``rd_out`` to ``u_table.state_q``
1         -16.3    data macro slot 3 ``rd_out`` to ``u_flush_walk.reading_q``
3         -25.6    ``pick_entry_q`` to ``u_line_state.read_valid``
1         -17.8    ``u_fill_queue.head_q`` to ``u_line_state.read_dirty``
========= ======== ==========================================================

Most of the miss is the read of the data macro at the east edge into the
compare logic, about 90 um away in the middle of the column. The SRAM's
clock-to-output takes 242 ps with its 10% derate. The floorplan check passes
on every target with the scan chains still open. ``signoff run --early`` on
``placed.def`` gave SIGNOFF PARTIAL with lock, placement (taps), exceptions,
constrained and sdc passed, with a configuration that adds the port entries
below. The configuration now on main has no port entries, so there the sdc
check fails on every port (no input_ns, output_ns, driver or load_ff given)
until these are added::

    [[timing.port]]
    name = ["req_*", "rsp_*", "idle_*", "scan_in*", "scan_out*"]
    modes = ["func"]
    input_ns = [0.0, 0.500]
    output_ns = [0.0, 0.500]

    [[timing.port]]
    name = ["mc_*"]
    modes = ["func"]
    input_ns = [0.0, 0.420]
    output_ns = [0.0, 0.420]

    [[timing.port]]
    name = ["*"]
    modes = ["shift"]
    input_ns = [0.0, 4.0]
    output_ns = [0.0, 4.0]

    [[timing.port]]
    name = ["*"]
    driver = "BUFx2_ASAP7_75t_R"
    load_ff = 5.0

Clock gating
------------

Synthesis inferred 16 clock gates for only 186 bits and left 2,467 enabled
bits with their multiplexers, which it counts as late or untimed enables. We
tried, each alone: gates that the reset shuts, free trees behind the gates,
no gate cell named and sets from two bits, no kept registers, a 1.2 ns period,
the constraints without the reset and crossing bounds, and no rule on unknown
values. None changed the count, so the cause is still open. The wide queue and
FIFO storage therefore keeps its multiplexers, which costs area and the idle
power that the plan meant to save with write-enable gates.

Not checked
-----------

Hold, clock tree, routing, IR drop and power are not reached. The 896 flops
with an asynchronous reset stay plain flops, because ASAP7's scan flop has no
reset, and the scan chains are not stitched.
