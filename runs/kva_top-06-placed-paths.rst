kva_top 06: closing clk_eng and recovery at placement
=====================================================

Run 05 left the placed top 328 ps short on clk_eng. Since then the slice was
laid out again for one lane, so its views are smaller (200 by 126 um) and the
die is now 894 by 276 um. With those views and the run 05 RTL unchanged, the
top placed at -192 ps on clk_eng. That run is the "before" column below. The
failing paths were the far request buses to slices 3 and 7, the stop's fill
select into west_data, the merge register's steer and the stop queue's reads,
and the column reset synchronizers had been pulled toward the reset port, so
recovery at the stops missed by 131 ps and the release at the far slices' reset
pins by 239 ps.

We changed the RTL and the layout scripts in four runs, each one placed with the
same floorplan and four threads:

A. The stop queue reads through one-hot pointers, kept in four copies that each
   serve 22 of the 88 response bits, so the head register's source is an AND-OR
   of registers. The stop's fill select takes its own copies of the head and
   north valids, and the west registers of the stops and the west end load every
   cycle, so no enable reaches their 176 flops. The merge register decodes the
   egress lanes' data selects a cycle ahead. In the floorplan each column's reset
   synchronizer is fixed in the spine at its slices' reset pins, and the idle
   monitors, which stand in the west region, take the west region's reset. The
   request buses, flush lines and raw engine reset go on M6 and M7, and the
   channel ports lose their port buffers.
C. The stop hands the queue copies of its response valids for the storage write
   enables and the first-push select, the queue keeps copies of its storage
   flag, and its fill level became a thermometer code in place of a five-bit
   count. (Run B also priced area at 20% per percent of period in repair. Repair
   then built a chain of 40 small repeaters on req_valid and clk_eng fell to
   -487 ps, so that setting was dropped.)
D. The four column reset nets go on M6 and M7 too.
E. Each stop sends four copies of its west valids, which the next stop and the
   merge register use as their data selects, and the merge register loads every
   cycle.

=========================== ========== ========== ======== ======== ======== ========
Figure                      run 05     before     A        C        D        E (after)
=========================== ========== ========== ======== ======== ======== ========
clk_eng WNS (ps)            -328       -192       -56      -36      -72      +18
clk_eng TNS (ns)            -15.8      -13.9      -1.55    -0.07    -0.25    0
clk_eng failing endpoints   --         321        42       2        8        0
clk_cfg WNS (ps)            +459       +417       +444     +447     +462     +371
clk_cxl WNS (ps)            +305       +318       +288     +257     +298     +289
clk_mc0 to 7 WNS (ps)       +73        -24        -3.5     -3.5     -3.5     -3.5
recovery WNS (ps)           -371       -131       -117     -18      +63      +54
slice reset pins (ps)       -227       -239       +575     +592     +624     +415
slew violations             16         0          1        2        2        0
placed cells                80,197     75,016     68,404   70,042   69,555   68,302
cell area (um2)             9,636      9,442      9,032    9,336    9,261    9,103
=========================== ========== ========== ======== ======== ======== ========

Run 05 had the two-lane slice views, and its figures come from its record.

On the request buses the layers did most of the work. On the "before" placement,
the same repeaters on M6 and M7 took the far req_valid path from 741 to 638 ps.
In run E the worst request bus bits reach slices 3 and 7 with 18 ps in hand, so
neither column copies of the dispatch register nor a change to the five-cycle
dispatch budget was needed. The worst paths left on clk_eng::

    u_slice7/req_data0[126] (kva_slice)   708.56  690.36   18.20 (MET)
    u_slice3/req_data0[126] (kva_slice)   708.57  690.18   18.39 (MET)
    g_column[1].u_stop.west_data[93]$_DFF_P_/D     740.89  722.18   18.71 (MET)
    g_column[1].u_stop.west_data[5]$_DFF_P_/D      741.84  720.06   21.78 (MET)
    u_slice3/req_valid[0] (kva_slice)     564.03  535.24   28.79 (MET)

How the layers are treated was measured on the way. The placement estimate
takes the platform's one average value per um for every signal net (about
32 ohm and 0.17 fF), which set_wire_rc gives and set_routing_layers does not
change. Only a layer range given to a net changes its estimate, to the values of
those layers, and that is what moved the far req_valid path by 103 ps. Global
routing is a different matter. We routed run E globally in a trial session, once
with the layer ranges given again to every net of the bus repeater chains and
once without. The nets that reach slice 3's req_data0 pins got nearly the same
guides both times, about 14,000 um of guide on M6 and M7 against 8,600 um on M2
and M4. Global routing does not follow the range, and it puts most of the long
wire up on its own. Congestion was no problem (5.9% of the
tracks used, one gcell edge over). But the hops between bus repeaters step down
from the spine to the slices' M6 bands and back, and on the global routes their
wire capacitance is about twice the placement estimate (20 fF against 9 fF for a
55 um hop). Estimated from the global routes, the far bus misses by 300 ps and
recovery at column 3 by 158 ps::

    u_slice3/req_data1[90] (kva_slice)    706.37 1006.46 -300.09 (VIOLATED)
    g_column[3].u_stop.u_queue.read_slot[48]$_DFFE_PN1P_/SETN   804.37  963.27 -158.90 (VIOLATED)

One pass of repair_timing on the global routes took the bus to -52 ps and
recovery to +69 ps, and left column 3's response registers 295 ps short, 21
endpoints, because they sit about 300 um west of slices 3 and 7::

    21       -295.5    (top) -> g_column[3].u_stop
                       u_slice3/rsp_data[75] -> g_column[3].u_stop.response_data[75]$_DFFE_PP_/D
    17       -52.4     u_dispatch -> (top)
    1        -19.9     u_axi_regs -> g_column[3].u_stop

Two tries to hold the stops at their columns failed at placement, and both were
dropped. Fixing each stop's 178 response register flops in the spine rows at
its slices' response pins tore column 3's stop in two (-212 ps, the fill select
between the fixed registers and the rest). A placement region for each stop,
the spine beside its slices and the channel east of them, squeezed column 3's
stop into a strip 11 um tall and 208 um long (-693 ps, 99,635 cells after
repair). The stops do not fit into the 12 um spine at their own columns, and
the single-cycle returns of the response credit and of response_arrived to the
idle monitors pull them west as well.

A third try fixed each stop's response registers at its slices' pins and its
west registers in four spine rows at the west end of its column, so that the
rest of the stop lay between them. That held every stop at its column and met
timing inside the stops, but the placement missed elsewhere: dispatch's
request_return_r registers were drawn east toward the columns and missed
recovery by 305 ps, the wake register of hash lane 1 missed setup by 169 ps,
and the raw reset reached column 3's synchronizer 22 ps late. On the trial
global routes and one repair pass the stops then met, and the far request bus
missed by 131 ps on 411 endpoints, against 52 ps on 17 in run E. It was not
kept. Which of the two placements is the better start for routing is still
open. On the global routes run E leaves column 3's responses 295 ps short, and
this one the far bus 131 ps.

Two smaller RTL tries on run E were dropped as well. With response_arrived
taken from a register of its own rather than from the stop's response valids,
the placement met clk_eng (+12 ps) and, on the trial global routes after one
repair pass, left only the far bus (-85 ps) and column 3's responses (-64 ps)
short, far better than run E there. But recovery at column 3's queue pointers
missed by 35 ps at placement. A second synchronizer per column for the stop
alone, left to the placer, made recovery worse (-81 ps at column 1) and clk_eng
-14 ps. The own register for response_arrived is worth taking up again together
with a fix for the stop's recovery.

The channel ports miss by 3.5 ps on every clk_mc. These paths run from the port
straight into the slice, which asks for 383.5 ps of the period after the 420 ps
channel budget, so 4.5 ps are left for the top's wire and the port's driver. The
top cannot shorten them further, and the slice's channel inputs need that much
more room in its own budget.

The raw engine reset reaches the far column's synchronizer 143 ps inside its
one-period bound, and the column releases reach every slice's reset pin with
415 ps to spare. The worst recovery check, +54 ps, ends at the queue pointers
of column 3's stop, which the placer put some 300 um west of its column.

The picture (kva_top-06.png) shows where the stops went. The placer draws all
four toward channels 0 and 1, and column 3's queue storage lies between x = 256
and 719 um while its slices' response pins are near x = 780 um. The spine east
of column 3 stays almost empty, and the channels next to slices 0, 1, 4 and 5
are full from edge to edge.

The copies add about 640 flops with an asynchronous reset, which the kit's scan
flops cannot replace, so the top has 2,278 flops outside the scan chains
against 1,638 before. make check-top passes on run E. The testbench passes all
24 runs with the RTL of run E, and the placed netlist of run E is proven equal
to the RTL.

Not checked here: hold, the clock tree and routed timing. The global routes
above were a trial outside the flow. The placed DEF is
build/kva_top/placed.def.
