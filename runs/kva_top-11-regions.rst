kva_top 11: column regions and the second routed top
=====================================================

The top was placed and routed again against the routed slice of run kva_slice
07, whose outline is 200.016 by 107.19 um. The floorplan code derives the die
from the slice, so the die is now 894.078 by 238.68 um and the spine, channels
and edge strips keep their widths. Run 08 had left the four column stops around
channels 0 and 1, and the spine and those channels full from edge to edge. This
run holds each stop to its own column and fixes the tool settings that the
placed DEF lost on its way into the later stages.

Causes and fixes
----------------

============================================ ============================================== ==============================================
Cause                                        Fix                                            Effect
============================================ ============================================== ==============================================
The column stops' queues were placed around  Each stop gets a region for global placement:  The stops stand at their columns (picture);
channels 0 and 1                             the spine from 40 um into its column to the    global route of the placed design before the
                                             slices' east edge and the channel east of it.  trees: 61 gcell edges over, against 1,169 in
                                             Columns 2 and 3 share channel 2, north and     run 08
                                             south. Four rows on each side of the spine and
                                             the spine's first 40 um in each column stay
                                             free for the trunk and the bus repeaters
The stops' logic has no module names after   A nameless cell joins a column when every      About 6,800 cells and 1,290 um2 a column go
synthesis                                    named cell it shares a net with belongs to it  with their stop
Kept through legalisation, the regions sent  The regions and groups are removed right       Placement WNS from -2,077 to -395 ps
every buffer that joined no group out of     after global placement
them, up to 167 um, into the edge strips
With the stops at their columns, dispatch's  The west region's logic and dispatch get       Hash to dispatch from -1,868 ps to met
credit counters were drawn east along the    regions too, dispatch within 60 um of the
spine                                        spine, both ending at the first column
West logic east of the first column hangs on Same regions, ending at the first column       Hold buffers at the tree stage from 6,438 to
column 0's tree, whose skew to the west tree                                                 4,314
took hold buffers
Idle monitors in the west region, enable     The monitors take their column's reset (RTL)   Recovery to the enable flops no longer
flops at the gates, and the release from the and a small region beside the gates; logic     crosses the die; the monitors' paths met at
root's synchronizer (recovery -573 ps)       that drives a monitor joins it                 the tree stage except the programmed delay
The wake crossed 740 um into the monitor's   The count and the delay take the wake from a   Wake paths from -140 ps to met at the tree
adder                                        register beside them, the enable flop still    stage
                                             takes it direct (RTL)
Scan inputs into the slices' scan pins timed The same one-period bound as the top's own     No longer among the failing paths
against both levels' 40% port budgets        scan flops, with its reason in the constraints
No shift-mode hold repair                    shift_hold.tcl after the tree stage, with the  See the table below
                                             shift constraints
Repair sharpened nets into and over the      The tool's noise cures are off for the top     Repair buffers at global route from 27,433
slices against switching neighbours                                                         to 788
The placed DEF drops the tool's settings:    The import reads the placement hook again,     The far bus is priced on M6 and M7 again
upper layers of the buses, noise setting     which now gives the whole repeater trees M6
                                             and M7
Timing-driven global placement buffered scan Scan nets are kept untouched through global    The stitch runs
nets, and the chain stitch stopped at them   placement
============================================ ============================================== ==============================================

Runs
----

Three layouts were made from the final placement, each from the import through
routing, with the make stages and four threads. Run A used the trunk of run 08.
Its global route after repair had 2,384 gcell edges over capacity and the
detailed route grew to 149,932 violations by its third iteration, so it was
stopped. Run B took the rebuilt trunk of the tree stage (taps at about
454 ps, slice pins at 473 ps, placement estimate) and was routed, finished and
timed. Run C is run B with the shift-mode repair kept to scan inputs and
synchronizers (see Shift mode).

============================== ============= ============= =============
Figure                         run 08        run B         run C
============================== ============= ============= =============
placement, clk_eng WNS (ps)    +18 (run 06)  -53           -53
global route, over capacity    1,169 edges   82 edges      56 edges
  after repair                 2,672         234           855
detailed route violations      21,564        12,359        14,127
after the final stage          --            9,717         11,666
cells, routed, no fill         102,022       90,917        90,013
  hold buffers                 4,610 (GR)    21,899        21,081
flat setup clk_eng (ps)        -706.5        -933.4        -637.3
flat top-to-slice setup (ps)   -498.8        -826.7        -570.1
flat hold clk_eng, SS / FF     +18.2 / +7.1  +37.7 / +8.9  +24.4 / -10.2
flat hold clk_cfg, SS / FF     +55.0 / +21.0 -70.8 / +5.0  +7.6 / +19.0
flat clk_mc setup / hold FF    +39 / +13.7   +50 / +14     +50 / +14
flat shift hold, SS / FF       -593.5/-385.8 -352.6/-297.1 -389.4/-334.7
============================== ============= ============= =============

The flat figures come from ``make flat-timing`` with the routed netlists of both
levels and their extracted parasitics (the slice's extracted again from its
final database, since its build keeps no SPEF). The worst shift-mode hold is now
at the CXL output ports, which the repair leaves alone.

The quick sign-off (``signoff run signoff/kva_top.toml --only slack,electrical``)
fails both checks on runs B and C, in about 9 minutes each:

======================= ============ ============ ==========================================
Item                    Run B (ns)   Run C (ns)   Worst path in run C
======================= ============ ============ ==========================================
setup, func SS          -1.848       -1.854       scan_in[85] to u_slice7/scan_in[1]
hold, func SS           -0.176       -0.176       mc5_rsp_valid to u_slice5 (channel inputs)
recovery, func SS       -0.092       -0.417       column 1's reset to its stop's queue
output setup, func SS   -0.143       -0.144       u_slice5/mc_rsp_ready to mc5_rsp_ready
hold, shift SS          -0.190       -0.339       u_axi_regs.host_base to u_hash1.s1_base
output hold, shift SS   -0.288       -0.308       CXL response outputs (221 of 301)
electrical              4,424 ports  4,424 ports  channel ports without a buffer; 6 and 65
                                                  pins over the slew limit
======================= ============ ============ ==========================================

Recovery at the gates' enable flops is gone from the list, but in run C the
release from column 1's synchronizer misses at its own stop's queue pointers,
which stretch over the spine and the channel. The scan input paths still
lead it: the sign-off counts their input delay from the reference register's
clock arrival (about 780 ps) even under the one-period bound, and repair never
buffers them, since the repair scope of the tree and route stages leaves the
scan ports out.

Where timing is lost
--------------------

The global routes and the detailed route now close nearly (12,359 violations
against 21,564, and 6,787 of the 9,717 left after the final stage sit on M5 at
the slices' outer edges, y = 4 and 232.4 um, where the channel port wires meet
the slice abstract's obstructions next to its channel pins). Timing went the
other way, and the cause is hold repair. At the fast corner the west tree,
whose delay is a chain of small buffers, comes some 150 ps ahead of the column
trees and the slice pins, whose delay is mostly trunk wire. Every path from the
west region into the columns and slices then needs padding at FF that it cannot
afford at SS. Run B's routed top carries 21,899 hold buffers, against 4,610 in
run 08, and the far request buses and the monitors' programmed delay carry
chains of 7 to 16 of them, several in a row::

    u_dispatch.req_data1[65] -> u_slice2/req_data1[65]   three chains, 23 hold buffers, -826.7 ps
    u_axi_regs.idle_delay[0] -> g_idle[7] delay[0]        two chains of 16 and more, -933.4 ps

Keeping the shift-mode repair to the scan inputs (run C) took 800 of those
buffers out and flat setup to -637 ps, and the request buses still carry their
chains. The skew across corners has to come out of the trees, with delay cells
in the column branches or wire in the west branch, in the tree stage. A hold
margin alone does not mend it.

Shift mode
----------

The top had no shift-mode hold repair. ``flow/kva_top/shift_hold.tcl`` now
runs after the tree stage with the shift constraints. Repairing every endpoint
took 5,665 buffers in run B and padded capture paths between the clk_cfg tree,
the west tree and the column trees, whose shift-mode skew is several hundred ps.
Run C keeps the repair to the flops' scan inputs and the synchronizers' first
stages (76 endpoints, 1,768 buffers), which carry no functional timing, and
leaves the capture paths' shift-mode hold open. The CXL outputs and clk_cfg_out
are left out in both, because they would need about 470 ps that their
functional budgets do not have. They need the clk_cxl and clk_cfg roots to take
clk_scan from the trunk in shift mode, a change of the clock root.

Channel ports
-------------

In flat timing every clk_mc meets (setup +50 ps, hold +14 ps at FF), so the
line ports' budgets hold once the slices' clk_mc registers are seen. The
sign-off times the top over the slices' Liberty views. Port budgets count from
the mean clock arrival at the registers, its helper leaves macros out, and
clk_mc reaches no register of the top, so each channel budget counts from the
clk_mc port, some 250 ps ahead of the slice's own tree. The output misses (the
slice's clock-to-output is 518 ps on mc_rsp_ready against the 388 ps left) and
the input hold misses on all 2,072 channel inputs come from that. Between port
and slice pin the top has a wire of 1 to 2 ps, and the inputs have 4.5 ps of
setup in hand, so neither port buffers nor hold buffers can mend them. The
constraints were left as they are.

Cell count
----------

The size check counts the synthesised netlist against 1.5 times the planned
60,000 cells, so 90,000. The top's synthesised netlist has 41,493 cells.
Run 08's 102,022 was the routed netlist without fill, which the check does not
count: about 12,300 tap and end cells, the trees, and the repair and hold
buffers. Run B's 90,917 are 42,190 logic cells, 12,326 taps, 21,899 hold
buffers, about 13,300 repair buffers, 800 clock cells and 803 port buffers.

What failed or was not checked
------------------------------

* The route does not close: 11,666 violations and 41 wiring faults in run C,
  9,717 and 25 in run B. Of run C's, 6,776 are on M5 at the slices' outer edges,
  1,936 in the spine and 1,236 over the slices' bands.
* Functional setup misses by 637 ps flat in run C (933 ps in run B, 1.85 ns at
  the sign-off); the cause above is not mended here. Hold at FF misses by 10 ps
  on one scan input inside column 2's stop.
* Shift-mode hold on the capture paths between trees is not repaired in run C.
  The sign-off finds 269 such endpoints, missing by up to 339 ps (register
  block into the hash), besides 221 CXL outputs by up to 308 ps.
* Routability-driven global placement was tried once. It put a buffer on a scan
  input before the chain stitch, which then stopped, and it was not tried again
  after the scan nets were protected.
* No whole sign-off was run, and DRC, LVS, equivalence and the bench on the
  routed netlist were not run on these layouts. The bench passed on the RTL
  changes (``--only lock,design,bench``).
* The GDS of runs B and C was streamed (build/kva_top/final.gds, 894.078 by
  238.68 um) after the slice's GDS was streamed again in this build; it was
  not checked.

Run C is the state of the flow as committed. Picture: kva_top-11.png (run C),
with each stop in its column's spine and channel.
