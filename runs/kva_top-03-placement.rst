kva_top 03: placement with the slices' placed timing views
==========================================================

The top RTL on main (with its lanes and slice) was placed with the slices as
their placed timing views at SS, on the floorplan of run 01. Global placement is
timing driven at a density of 0.6, followed by port buffers, design repair,
setup repair and legalisation. Timing is read at SS with 5% OCV on placement
estimates and ideal clocks.

Without a setup repair the placed top missed clk_eng by 631 ps on a stand-in
slice view. Most of that was long wires driven through small slew buffers, so
the place stage now runs repair_timing -setup after design repair. What is
left comes from the RTL's structure and from the cross-die buses.

============================ ========================= ========================= ==========================
Clock (setup WNS, ps)        stand-in slice, no        stand-in slice, with      real slice view, with
                             setup repair              setup repair              setup repair (this run)
============================ ========================= ========================= ==========================
clk_eng                      -631                      -267                      -360
clk_cfg                      +396                      +406                      +440
clk_cxl                      +257                      +283                      +263
clk_mc0 to clk_mc7           +14 to +15                +7 to +15                 -13 to -15
============================ ========================= ========================= ==========================

The target is about -42 ps on clk_eng, and TNS is -84 ns. The failing clk_eng
endpoints, grouped by the RTL instances that the paths run between::

    endpoints worst_ps  from -> to
    168       -359.8    g_column[2].u_stop.u_queue -> g_column[2].u_stop   (count -> west_data)
    159       -303.9    g_column[1].u_stop.u_queue -> g_column[1].u_stop   (count -> west_data)
    30        -213.6    (top) -> g_column[3].u_stop                        (u_slice7/rsp_data -> west_data)
    30        -182.1    (top) -> g_column[1].u_stop.u_queue                (u_slice1/rsp_valid -> entry)
    172       -143.7    (top) -> g_column[2].u_stop.u_queue                (u_slice2/rsp_valid -> entry)
    23        -133.4    g_column[3].u_stop.u_queue -> g_column[3].u_stop   (read_index -> west_data)
    6         -129.6    g_column[3].u_stop -> g_column[2].u_stop           (west_valid -> west_data)
    26        -75.6     u_dispatch -> (top)                                (req_data1 -> u_slice7)

These are RTL paths to shorten:

* In each column stop the slice's rsp_valid decodes the queue's write enable
  and selects the stop's west_data in the same cycle, and the queue's count and
  read_index drive a 180-bit select of west_data. The queue of 16 entries takes
  about 1,400 flops, which spread along the 12 um spine and a channel, so these
  selects cross up to 200 um. Registering the slice response at the stop
  before it is written or forwarded, and deciding the forward-or-queue select
  one cycle ahead, removes both.
* The dispatch register drives the broadcast buses to the far column alone in
  one cycle (edge 4 to 5). On an earlier placement a global route put the paths
  to slices 3 and 7 at -197 ps, so the plan's 540 ps for 840 um is not met with
  repair buffers. A copy of the dispatch register for each column, or register
  copies placed along the spine, would halve the wire.
* Earlier runs also showed the hash taking the seed from the register block
  straight into its 64-bit add (up to -55 ps), and the merge's error_count and
  prefer_lane1 selects of west_data (up to -230 ps).

The clk_mc misses are at the slices' channel inputs (mcN_req_ready in an
earlier view, with 410 ps of setup). The slice uses the whole 420 ps input
budget and leaves nothing for the top's 20 ps port buffer. It has to close its
channel inputs and outputs with about 30 ps in hand, the plan's figure for the
edge strip.

The path delay group misses by 659 ps at u_slice1/rst_eng_n. The slice view
asks about 650 ps of setup there, because timing follows the raw reset
through the scan bypass of the slice's reset synchronizer to every flop: synthesis folds
the bypass of kva_reset_sync into an OA222 with the synchronizer's output, and
case analysis on scan_mode no longer cuts it. The bypass has to be a kept mux
cell, as in kva_clock_mux.

The asynchronous group misses by 188 ps: the release of rst_eng_sync_n reaches
the far column stops about 1,000 ps after the root's synchronizer. That needs
a buffered reset tree (or a synchronizer per column) before the clock tree.

Other figures: 74,886 placed cells (about 14,000 of them taps and endcaps,
5,053 port buffers and the rest repair buffers), 19.0% SLVT, 8,408 scan flops
and 1,498 flops with an asynchronous reset left plain, final overflow 0.099.
Two slew violations remain after the last design repair; in an earlier run
they were on the column stops' west_data select, up to 535 ps against 320.
Hold is not looked at before the clock tree. On an earlier RTL the same
scripts in plain OpenROAD read clk_eng at -58 ps, but left the reset nets of
the egress unbuffered with 1,500 slew violations, so that figure is not
comparable.

Picture: kva_top-03.png. The placed DEF is build/kva_top/placed.def.
