kva_top 20: clock gates on the top's wide registers
===================================================

.. image:: kva_top-20.png

The routed top of kva_top 17 drew 30.061 mW idle against 164.266 mW at full
load, 18.3% against the limit of 15%, because the top's synthesis builds no
clock gate behind the scan clock mux (kva_top 16) and the top's 11,934 flops
were clocked in every cycle with the regional gates closed. The RTL is frozen,
and this change rests on those report lines of kva_top 17 and 16.

Change
------

The wide registers are now gated in the RTL, each group through a
``kva_clock_gate`` of its own with ``scan_mode`` on the test enable, as the
regional gates have. The dispatch copies are left to their own change.

====================================== ======= ========= ===================================
Group                                  Flops   Gates     Enable
====================================== ======= ========= ===================================
stop queue (storage, head, pointers)   1,650   4         ``fill_valid``
stop response registers                88      8         the slice's ``rsp_valid``
stop west data                         176     4         a slot going west
merge data, west region                176     1         a slot from column 0 or an error answer
west data, west region                 176     1         a merged response
ingress pair data                      300     1         a pending read
====================================== ======= ========= ===================================

That puts 8,660 of the top's 11,940 flops behind 19 gates (the tree builder's
sink counts). Synthesis keeps every instantiated gate, ``module kva_top: 0 clock
gates`` of its own as before. The queue enable is exact: with no registered
response and no valid head, neither a push nor a take can happen, so nothing in
the queue changes. The west and merge data no longer load in cycles that move
no slot, which changes only data that nobody reads.

The layout was built by ``make routed-top`` in this build with four threads,
on commit 57d7546 (synthesis to final in 27 minutes). It carries the reset
change of kva_top 19 as well.

Function and equivalence
------------------------

``signoff run signoff/kva_top.toml --only lock,design,rtl,equiv,structure,crossings,bench
--out build/so-rg-2 -j 4`` on the routed top passed every check: lock 2 of 2,
design 14 of 14, structure 7 of 7, equiv 6 of 6, crossings 12 of 12, rtl 6 of 6
and bench 24 of 24, reset tests included. ``make equiv-routed-top`` passed::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

``make scan-routed-top`` passed::

    scan shift: 21966 cycles, 104 chains, 128720 probed flops, 0 stream and 0 probe mismatches

Idle power
----------

``make power-dump`` and then ``make idle-power CHECK_TOP_DB=build/kva_top/final.odb
CHECK_SLICE_DB=build/kva_slice/final.odb`` at TT, with the SRAMs' typical models
and macros left out, so the figures are estimates:

=============================== ============== ==============
Figure                          kva_top 17     kva_top 20
=============================== ============== ==============
top cells, full load (mW)       46.101         41.523
top cells, idle (mW)            28.017         8.555
both levels, full load (mW)     164.266        159.587
both levels, idle (mW)          30.061         10.591
idle over full load (15%)       18.3% (FAIL)   6.6% (PASS)
=============================== ============== ==============

::

    PASS idle_power: idle 10.591 mW over full load 159.587 mW is 6.6% (limit 15%)
    NOTE leakage: 1.071 mW of the 10.591 mW idle figure (10%)

Timing
------

``signoff run signoff/kva_top.toml --only slack --out build/so-rg-3 -j 4`` on
the routed top, against the whole sign-off of kva_top 17:

=============================== ============================ ============================
Item                            kva_top 17                   kva_top 20
=============================== ============================ ============================
setup, func, SS                 -0.233 ns, 1,297 endpoints   -0.590 ns, 1,743
setup, func, TT                 -0.006 ns, 9                 -0.135 ns, 32
hold, func, SS / FF             -0.152 / -0.105 ns           -0.152 / -0.105 ns (channel inputs only)
recovery, func, SS              -0.102 ns, 2                 -0.080 ns, 56
hold, shift, WC / TC / BC       -0.068 / -0.050 / -0.108 ns  -0.070 / -0.085 / -0.107 ns
output hold, shift, WC          -0.006 ns                    -0.018 ns, clk_cfg_out only
router violations, final        1                            55, non-rectangular M6 shapes in the spine
=============================== ============================ ============================

The recovery miss is no longer the raw reset, which now meets (+0.230 ns at
column 3's release stage, kva_top 19), but the release of column 3 into its
stop's select flops, ``g_column[3].u_reset_sync.release_stage`` to
``g_column[3].u_stop.push_select[1]/RESETN``, whose wire carries eight hold
buffers for the reason below.

The gates cost timing. The tree builder builds each gated net as a tree of its
own, from 67 to 124 ps deep, below a gate that is itself a leaf of its column's
tree, and it does not balance that depth against the column's other sinks: a
column net now holds 67 to 95 sinks at 82 to 118 ps, and the flops behind its
gates arrive some 100 to 170 ps later. The hold repair then pads
every path from the column's own flops into the gated ones (5,524 hold buffers
at the tree stage against 3,371 in kva_top 17), and those padded paths miss
setup at SS, worst from the east stop's slot selects into a stop's west data::

    g_column[2].u_stop.west_select[0] -> g_column[1].u_stop.west_data[18]   -577.5 ps (flow's own timing)
    g_column[1].u_stop.west_valid[1]  -> g_column[0].u_stop.u_queue.head_data[31]   -282.3 ps
    g_column[0].u_stop.west_select[7] -> u_merge_west.merge_data[158]   -167.3 ps

Listing the gated nets ahead of the column nets in the tree builder's call, in
a scratch copy of the tree stage outside the repository, gave the same column
latencies, so the order does not help. Building in two calls does: first the
19 gated nets, then the column, west and other local nets, which the builder
then follows through the gates (``Clock net "clk_local0_net" has 2093 sinks``,
against 95) and balances the depth behind them (``Latency 162.5 - 176.1 ps, skew
13.6 ps``). The rest of the stages ran unchanged on that tree, in the same
scratch folder and on the same placement:

=========================================== ============== ============== ==============
Figure, flow's own timing at final          kva_top 17     kva_top 20     two-call trees
=========================================== ============== ============== ==============
clk_eng setup, SS                           -225.8 ps      -577.5 ps      -288.0 ps
hold buffers, all stages                    9,205          15,350         11,171
endpoints missing recovery                  --             242            0
router violations, final                    1              55             101
=========================================== ============== ============== ==============

With the two-call trees the worst paths are the request buses into slices 3
and 7 again (``u_slice3/req_data1``, -288 ps), followed by 25 bits of the stops'
west data (-122 ps) and the idle monitors' delay counters (-115 ps). That
change belongs to the tree stage, which this change leaves as it is, and its
layout was not put through sign-off.

What failed or was not checked
------------------------------

Setup, recovery and shift-mode hold at sign-off miss as the timing table
shows, for the reason above. The whole sign-off, coverage, mutants and the
routing, DRC and LVS checks were not run on this layout. ``signoff run
signoff/kva_top.toml --only gatesim --out build/so-rg-4 -j 4`` passed 22 of 22
(the synthesized and the routed netlist, each run from three random starts and
from all ones, 20 minutes). The 55 router violations are not in the pending
list, so ``make router-drc`` would fail on this layout.
