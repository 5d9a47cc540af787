kva_top 05: shorter clk_eng paths in the top RTL
================================================

Run 03 placed the top with the slice views and missed clk_eng by 360 ps. Most
of the failing paths came from the RTL rather than from the placement. We
changed four things in the top RTL, then synthesized and placed it again with
the same scripts, the same floorplan and new slice views. The views were
written again because the slice changed on main (its reset synchronizer bypass
is now made of kit cells). On the new views the unchanged RTL misses by 537 ps,
so that run is the "before" column below, with run 03 alongside it.

The changes:

* Each column stop registers its slices' rsp_valid and rsp_data first. The
  stop's queue keeps its oldest response in a head register, and the stop
  fills a slot only from that head or from the response registers. The
  west_data select then sees registers of the stop and the east valids only.
  Every registered response is written into storage whether or not it stays,
  so the storage write enables no longer wait for the fill decision. A column
  now has 17 response credits, because the extra register makes the credit
  loop one cycle longer. That is one register more than the 16 responses its
  slices can hold. The storage has 16 entries behind the head register.
* The west end of the chain fills empty slots with error answers into a new
  merge register, with the error count decoded into flags a cycle ahead. The
  steer onto the egress lanes then selects on registers only.
* Each hash lane keeps its own registered copy of the seed in front of the
  stage-1 add.
* Each column has its own reset synchronizer, fed by the raw rst_eng_n, for
  its stop, its two idle monitors and its two slices.

A response now reaches the egress FIFO two clk_eng cycles later than before.
The shortest CXL port-to-port time in the testbench went from 22 ns to 24 ns.

======================= ============= ============== ===============
Figure                  run 03        before (this   after (this
                                      run's views)   run)
======================= ============= ============== ===============
clk_eng WNS (ps)        -360          -537           -328
clk_eng TNS (ns)        -84           -130           -15.8
clk_cfg WNS (ps)        +440          +389           +459
clk_cxl WNS (ps)        +263          +301           +305
clk_mc0 to 7 WNS (ps)   -13 to -15    +81 to +86     +73 to +88
recovery WNS (ps)       -188          -424           -371
slice reset pins (ps)   not given     -161           -227
placed cells            74,886        76,681         80,197
scan flops              8,408         8,408          9,640
slew violations         2             19             16
======================= ============= ============== ===============

What fails on clk_eng after the change, grouped by the RTL instances that the
paths run between::

    endpoints worst_ps  from -> to
    13        -327.9    g_column[3].u_stop.u_queue -> same         (read_index -> head_data)
    27        -196.8    g_column[2].u_stop -> same                 (response_valid -> west_data)
    32        -133.5    g_column[1].u_stop.u_queue -> same         (stored -> head_data)
    133       -129.7    u_dispatch -> (top)                        (req_data0 -> u_slice7)
    4         -128.7    g_column[0].u_stop -> same                 (response_data -> west_data)
    37        -60.4     u_merge_west -> same                       (merge_valid -> west_data)
    2         -58.5     g_column[3].u_stop -> g_idle[3].u_idle     (response_valid -> outstanding)

The paths from the slices, from the neighbouring stop and from error_count are
gone. What is left in the stops is the storage read into the head register,
a 16-to-1 select of 88 bits whose entries spread along the spine, and the
fill select from the response registers, which still takes two long wire
hops of about 150 ps each to reach all 176 west_data flops. Both now start
and end at registers of one stop, so a one-hot read pointer and duplicated
select registers are the next step.

The recovery misses now end at the stops' req_flush flops, which are placed
far from their column's synchronizer. We believe placement pulls each
synchronizer toward the rst_eng_n port to meet the one-period bound on the raw
reset, so its output still travels far. The slice reset pins, bounded to one
period from the synchronizer, got worse for the same reason.

Dispatch to the far column was measured but not changed. On this placement the
path from hash stage 2 to the dispatch register has 166 ps of slack, and the
path from the pair register into hash stage 1 has none (0.2 ps). A copy of the
dispatch register at each column would put up to 840 um of wire, about 550 ps
at 65 ps per 100 um, into the edge 3 to 4 path, and hashing straight from the
ingress macros would add their 0.24 ns clock-to-output to a stage with no
room. Neither fits the five-cycle budget. The far bus misses by 130 ps (slices
3 and 7), and slices 2 and 6 pass with about 100 ps.

Not checked here: hold, routed timing, and equivalence of the new netlist. The
placed DEF is build/kva_top/placed.def.
