kva_slice 02: floorplan and placement at full size
==================================================

.. image:: kva_slice-02.png

This run takes the two-lane synthesis (kva_slice 01) through the floorplan and
placement. The slice has had one lane since, and kva_slice 03 places that; the
long paths below are still those of the lane and the request queue. The outline is 200.016 x 187.920 um. Each
lane's four data macros stand as two facing pairs around its compare column,
the tag macros sit in the north strip at the inner edge, M6 is blocked in a
16 um band along the inner edge, spine ports are on the north edge and channel
ports on the south edge, all on M5. After the grid, 18,281 flops became SDFH
scan flops with their scan enable on ``scan_en``, and the 16 inferred clock
gates take their test enable from ``scan_en`` too. Global placement is timing
driven, followed by port buffers, design repair, legalization and detailed
improvement. The placed design is ``build/kva_slice/placed.def`` (and
``placed.odb``).

Results
-------

================================ ============ ============
Figure                            Target       Placed
================================ ============ ============
cells (taps and buffers in)                    95,436
cell area (um2)                                14,144
free-core utilization             62% routed   57.0%
SLVT share                        at most 32%  6.6%
scan flops                                     18,281
plain flops, asynchronous reset                1,618
global placement overflow                      0.098
clk_eng worst setup slack (ps)    -42 or more  -91.7
clk_mc worst setup slack (ps)     -42 or more  -14.3
total negative slack (ps)                      -10,652
failing endpoints, clk_eng                     389
failing endpoints, clk_mc                      18
================================ ============ ============

Timing is at SS with 5% derates, 10% on the SRAM macros, the uncertainties
of the specification, ideal clocks and wires estimated from placement. The
floorplan check (``make check-slice``) passes on every target, with the scan
chains still open. ``signoff run --early`` on ``placed.def`` gave SIGNOFF
PARTIAL with lock, placement (taps), exceptions, constrained and sdc passed.
The integrator's configuration was not on main yet, so that run used a
scratch configuration with the port budgets of the constraints.

Long paths
----------

clk_eng misses the 5% mark by about 50 ps. The failing endpoints group by
the instances that their paths run between:

========= ======== =============================================================
Endpoints Worst ps Path (start to end)
========= ======== =============================================================
74        -91.7    lane 1: ``pick_entry_q`` to ``tr_data_q`` (in-flight entry
                   select into the table read register)
166       -69.3    request queue: ``read_pointer`` to ``op_data`` (16-entry read
                   multiplexer)
96        -55.0    lane 1: tag macro ``rd_out`` to ``u_table.data_q``
24        -46.3    lane 1: ``c_line_q`` to ``u_table.state_q``
9         -34.9    both lanes: ``u_fill_queue.head_q`` or ``pick_entry_q`` to
                   ``u_line_state.read_*``
12        -11.5    lane 0: data macro ``rd_out`` to ``k_value_q``
18        -14.3    clk_mc: ``mc_req_ready`` to ``u_mc_side.mc_req_data``
========= ======== =============================================================

The worst path is a wide select: ``pick_entry_q`` decodes through an OR3 with a
fanout of 18 and a chain of inverters to an OA332x1 that drives 10.7 fF in
178 ps, then three gates to the register. The request queue's read
multiplexer has the same shape, a pointer that fans out to 187 bits of 16
entries. The channel miss is ``mc_req_ready`` selecting the offer data inside
the 420 ps budget.

We did not relax anything. To tell RTL depth from cell sizing, a scratch
session ran setup repair on the same placement: clk_eng came to +30.7 ps and
clk_mc to +49.2 ps, with SLVT at 7.0% and utilization at 56.9%. The paths above
are therefore within reach of sizing and buffering, which the flow does after
the clock tree. They are still the ones to shorten in the RTL if the tree or
routing costs more than the plan's budget: the in-flight entry select and the
request queue's read pointer would gain most from a register copy or a
one-hot select.

Not checked
-----------

Hold, clock tree, routing, IR drop and power are not reached. The scan chains
are not stitched, so the chain lengths and the scan inputs are open.
