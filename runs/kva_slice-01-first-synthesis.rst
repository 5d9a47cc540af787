kva_slice 01: first synthesis at two lanes
==========================================

This is the first synthesis of the slice RTL with both lanes (``make
synth-slice``, then ``make counts-slice`` for the count by module). Its size is one reason
the slice went to one lane, and kva_slice 03 replaces the outline set here.
Synthesis maps at SS on LVT, SLVT and RVT cells with the functional
constraints, keeps every register and infers clock gates.

Size
----

================================ ============ ===============
Figure                           Planned      First synthesis
================================ ============ ===============
cells                            38,000       78,713
registers                        14,250       19,899
flops to become scan flops       about 14,000 18,281
flops with an asynchronous reset none given   1,618
standard-cell area (um2)         about 7,600  11,899
SLVT share of cells              at most 32%  3.3%
================================ ============ ===============

The slice has about twice the planned cells, mostly in the request queue and
the crossings. The build that keeps modules apart (80,826 cells, a little more
than the flat one) counts them as follows, each module with the cells of its
own level only.

================================ ====== ========== ======================
Module                           Cells  Area (um2) Note
================================ ====== ========== ======================
kva_slice_request_queue          14,383 2,142      16 entries of 187 bits
kva_gray_fifo (fill, 8 x 256)    8,291  1,241
kva_gray_fifo (request, 8 x 291) 7,306  1,088
kva_line_port                    6,294  916
kva_slice_response_queue         5,469  901
kva_mc_side                      2,974  455
kva_inflight_table, each lane    7,030  1,005
kva_lane, each lane, own level   4,940  702
kva_line_state, each lane        3,540  531
kva_fill_queue, each lane        1,327  182
kva_key_compare, each lane       750    97
kva_saturating_add, each lane    325    35
kva_flush_walk, each lane        73     10
synchronizers, resets, gate, mux 120    21
================================ ====== ========== ======================

A lane with its table and macros comes to about 18,000 cells against the
planned 13,000.

Outline
-------

The outline is set from these figures so that the routed slice reaches 62%.
Utilization is the placed standard-cell area, taps and buffers included, over
the core area that the macros leave free.

============================================ ======
Step                                         um2
============================================ ======
synthesized standard cells                   11,899
scan flops, 18,281 x 0.0729 more than DFFHQN 1,333
tree, repair and hold buffers, 16%           2,116
placed cells at the routed stage             15,348
free core at 62%                             24,756
macros, 8 x 16.72 x 84 + 2 x 16.72 x 21.6    11,958
core                                         36,714
============================================ ======

At a core width of 3,664 sites (197.856 um) that is 688 rows of 0.27 um, a
core of 185.76 um. With 1.08 um margins the slice is 200.016 x 187.920 um,
against the plan's 200 x 136 um. The top's die grows by about 2 x 52 um in
height unless the RTL shrinks. The row count is written in the floorplan
script and stays fixed until the next decision on the outline.

Open points
-----------

* Clock gating took only 16 gates for 186 bits. Synthesis left 5,056 enabled
  bits with their multiplexers because it found their enables late or
  untimed. The queue and FIFO storage therefore keeps its
  multiplexers, which costs area and the idle power that the plan meant to
  save.
* The 1,618 flops with an asynchronous reset have no scan twin in ASAP7 and
  stay plain flops (see kva_slice 02).
* Synthesis estimated clk_eng 21 ps short at the lane's write-back value
  (``c_data_q`` to ``w_value_q``).
