kva_top 12: the routed top as main builds it
============================================

This is the top that ``make check`` builds from a clean checkout once the
column regions of run 11 and the trunk of run 10 stand together, with the
slice rebuilt after the lane's assertions took their reset. It is the layout
the landing run judges, and the one the pending list describes. It was built
with four threads in one make run, and the sign-off's routed checks ran on it
with the pending list of that time.

Layout
------

============================================= ===============
Figure                                        Value
============================================= ===============
cells, routed, no fill                        81,089
cell area                                     10,626 um2, 29.0% of the free core
Vt mix, routed                                19.8% LVT, 11.2% SLVT, 68.9% RVT
scan flops                                    9,640
detailed route, violations by round           85,559, 46,113, 29,649, 21,743, 12,707
violations after the final stage              9,449
clk_eng setup, the top's own view, routed     -478.6 ps
clk_eng setup, the top's own view, final      -232.3 ps
clk_mc setup at the channel ports, final      -143 ps (see the pending row on port budgets)
============================================= ===============

Of the 9,449 violations left, 5,252 are metal spacing on M5, 1,203 end-of-line
spacing on M5, 734 end-of-line keep-outs and 487 shorts on M6, and 311 cut
spacing on V6. The M5 faults lie where the channel port wires meet the slice
abstract's obstructions at the slices' outer edges, as in run 11.

Sign-off's routed checks
------------------------

``signoff run signoff/kva_top.toml --only sdc,constrained,exceptions,macros,grid,routing,slack``:
grid (7 of 7) and macros (11 of 11) pass. Slack fails 16 of 48 items, each now
a pending row::

    fail setup/func/SS: -1.7687 ns, scan_in[85] to u_slice7/scan_in[1]; 967 of 27309 endpoints miss
    fail output_setup/func/SS: -0.14342 ns, u_slice4/mc_rsp_ready to mc4_rsp_ready; 243 of 2572 endpoints miss
    fail hold/func/SS: -0.17573 ns, mc0_rsp_valid to u_slice0/mc_rsp_valid; 2072 of 27131 endpoints miss
    fail recovery/func/SS: -0.005411 ns, column 1's reset synchronizer to its stop's queue
    fail removal/shift/WC: -0.028202 ns, rst_eng_n to column 0's reset synchronizer
    fail hold/shift/WC: -0.3929 ns, u_axi_regs.idle_delay[0] to g_idle[1].u_idle.delay[0]; 2377 of 36957 endpoints miss
    fail output_hold/shift/WC: -0.25303 ns, CXL response outputs; 179 of 2677 endpoints miss

Sorted from the timing tables, the setup misses at SS are 104 scan-input paths
(down to -1.769 ns) and 863 others (down to -0.186 ns, column 3's stop into
dispatch's credits and the request buses into slices 3 and 7). The hold misses
at FF are the 2,072 channel inputs and 34 others (down to -0.039 ns).

The sdc, constrained and exceptions checks and the routing check had not
ended after 37 minutes and were stopped. The routing check reads the layout in
tiles, and its first tile already listed the router's spacing faults. The
landing run therefore judges the constraints on the placed levels (the early
runs), leaves the routing check out at the top, and holds the router's own
count against the pending list (``flow/common/router_drc.py``). That script
was seen to fail on this layout without its pending row, on a missing report
and on a report with a line it cannot place.

Picture: kva_top-12.png.

Not run
-------

No whole sign-off of the top, no DRC or LVS of its GDS, no flat timing or
trunk report on this build (those figures come from runs 10 and 11), and no
gate-level run of the routed top.
