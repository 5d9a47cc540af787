kva_top 33: the revision integrated on the 3 to 1 outline
=========================================================

.. image:: kva_top-33.png

This run brings together the work of runs kva_top 25 to 32 on the 802 by
268 um outline: the slice abstract with its closed holes filled (kva_top 25),
the slices' scan wires of columns 1 to 3 on held repeaters along the south
edge strip and the channels (kva_top 27), the request copies along the spine
(kva_top 28), the clock gates on the top's wide registers with column 2's
larger placement region (kva_top 29 and 30) and the ECO stage's session on
the slices' shift views (kva_top 31). The engine reset's release stages stay
out, and so does the channel pitch of kva_top 32, whose placement lost 74 ps
of setup.

Trials
------

Two merges were stopped at the route stage. With every change but the scan
wires, and the channel pitch of kva_top 32 beside them, the repaired global
route overflowed by about 50 tracks, but detailed routing rose again from
15,757 violations at its fourth pass to 68,903 at its sixth and was stopped.
Without the channel pitch and still without the scan wires, the repaired
global route overflowed by 1,098 tracks, where the gates alone on the earlier
abstract had left 128 (kva_top 29, run F). The filled holes of the new
abstract take tracks over the slices, and the scan wires in the spine then
tip it. That run was stopped too.

Runs A to D take every change together.

=================================== =========== =========== =========== ===========
Figure                              run A       run B       run C       run D
=================================== =========== =========== =========== ===========
Held scan repeaters                 BUFx4 RVT,  INVx6 SLVT, as B        as B
                                    60 um       40 um
Shift-view ECO session pads         every slice channel     channel     channel
                                    pin         inputs,     inputs,     reset
                                                channel     channel     alone
                                                reset       reset
ECO setup repair at SS              none        none        yes         yes
Overflow after repair (tracks)      2,021       30          as B        as B
Router violations, final            0           0           0           0
Setup at SS, sign-off (ps)          -517 (80)   -58 (13)    met         met
Recovery at SS (ps)                 -160 (847)  met         met         met
Slew, sign-off                      1 pin over  met         met         met
Shift hold, worst (ps)              met         -1.9 at BC  met         -31.5 at BC
                                                (1 end)                 (2,072)
Channel-input hold, SS / TT / FF    -25 / -36 / -13 / -30 / -13 / -30 / -124 / -102 /
(ps)                                -49         -48         -48         -99
Flat timing, clk_mc setup at SS     --          --          -148 to     -0.1 to
(ps)                                                        -183        -0.8
=================================== =========== =========== =========== ===========

Run A still had the held scan wires on RVT buffers 60 um apart, which miss
their functional budget by 517 ps at SS (``scan_in[91]`` to
``u_slice7/scan_in[7]``), as run C of kva_top 28 had shown. Its other
findings shaped run B:

* Recovery missed by 160 ps on 847 of the 2,286 flops that the root
  synchronizer's second stage clears (``u_hash1.seed_copy[53]``). Fifteen
  hold buffers stood on the release net between the stage and the scan
  bypass, eight of them from the ECO's shift-view session, which repaired
  hold at every slice pin. That session now leaves out the pins whose shift
  arcs the first session sees, since the first session also times the
  functional modes (review table, rows 32 and 33).
* The divider's delay chain took its anchor buffer at the divider, at the
  south edge 130 um below the spine, so the west region's trunk feed ran
  that far and gave the anchor's input 0.334 ns of slew at SS. The anchor of
  a root that far across from its tap now stands at the corner between them.

Run B met recovery and every slew. Setup at SS missed by 58 ps on 13
endpoints, the legs from the hash stage-2 request into the copies
(``u_hash0.out_request[41]`` to ``u_dispatch.copy_data[789]``), while TT and
FF met. The request buses into the slices, which missed by 132 ps in
kva_top 24, now meet. The ECO stage had repaired only slew and hold.

Run C adds setup repair at SS to the ECO stage, ahead of the hold pads. Its
first try changed nothing, because the repair goes by the worst end, and the
scan inputs, which the repair scope holds to 200 ps from their ports, and then
the channel outputs, whose budget counts from the clk_mc port, were out of
its reach. With both left out it resized 16 cells, and the sign-off then met
setup at every corner, and shift hold too::

    PASS  electrical   13 of 13 items passed, 532 s
    FAIL  slack        44 of 51 items passed, 533 s
    fail pending/setup/func/*: nothing fails under the pending row kva_top:slack:setup/func/*: remove the row
    fail pending/hold/shift/*: nothing fails under the pending row kva_top:slack:hold/shift/*: remove the row
    fail output_setup/func/SS: -0.10509 ns (at least 0), u_slice4/mc_req_last to mc4_req_last; 2280 of 2572 endpoints miss
    fail hold/func/FF: -0.048404 ns (at least 0), mc6_rsp_data[52] to u_slice6/mc_rsp_data[52]; 2072 of 28676 endpoints miss

Flat timing with the slices' netlists and the sign-off's SPEF of both levels
(``make flat-timing``) then showed what the shift-view session's 8,232 pads
on the channel inputs cost. clk_eng meets (+0.9 ps at SS, +12.1 ps hold at
FF) and every clk_mc hold meets (+14.3 ps at FF), but clk_mc setup at SS
misses by 148 to 183 ps on the same inputs into the slices' clk_mc registers::

    FAIL func clk_mc0 setup slow: -182.9 ps, mc0_req_ready -> u_slice0/u_mc_side.mc_req_data[4]$_DFFE_PP_/D
    FAIL func clk_mc5 setup slow: -163.3 ps, mc5_rsp_valid -> u_slice5/u_mc_side.fill_data[93]$_DFFE_PP_/D

On kva_top 24, without those pads, the same check missed by 0.9 to 2.5 ps.
The sign-off times these inputs from the clk_mc port and saw 64 ps to spare
after the pads (kva_top 31), so it does not show the loss. The channel
inputs' shift hold and their functional setup therefore conflict on this
slice: in shift mode its clock mux puts the clk_mc registers on the clk_eng
pin, 187 ps after it at FF. Run D takes the channel inputs out of the
shift-view session again, so that it pads only the slices' channel reset, and
leaves the channel inputs' shift hold in the pending list.

Run D is the layout on main. The sign-off's check finds only what the pending
list names: the channel ports' output setup ('tool:' row), their inputs' hold
in the functional modes, which flat timing meets, and their inputs' hold in
shift mode::

    PASS  electrical   13 of 13 items passed, 474 s
    OPEN  slack        41 of 48 items passed, 475 s
    fail output_setup/func/SS: -0.10506 ns (at least 0), u_slice4/mc_req_last to mc4_req_last; 2277 of 2572 endpoints miss
    fail hold/func/SS: -0.12402 ns (at least 0), mc4_rsp_valid to u_slice4/mc_rsp_valid; 2072 of 28676 endpoints miss
    fail hold/shift/BC: -0.031484 ns (at least 0), mc0_rsp_data[191] to u_slice0/mc_rsp_data[191]; 2072 of 39266 endpoints miss

Flat timing on run D meets clk_eng (setup +4.4 ps at SS, hold +12.1 ps at
FF), clk_cfg, clk_cxl (+0.7 ps) and every clk_mc hold (+14.3 ps at FF), and
misses clk_mc setup at SS by 0.1 and 0.8 ps on mc0_req_ready and
mc4_req_ready into the slices' request registers, as on kva_top 24. In shift
mode it reads the channel inputs' hold at -29.7 ps at FF, as the sign-off
does.

The trunk report on run D, from the sign-off's SPEF of both levels:

==================================== ============ ============ ==========
Figure                               SS           FF           Limit
==================================== ============ ============ ==========
Slice flops, clk_eng insertion (ps)  665 to 734   478 to 529   650
Skew inside a slice (ps)             57.3 to 58.9 39.5 to 40.9 60
Skew across the hierarchy (ps)       193.4        123.5        120
clk_cfg insertion (ps)               763 to 798   549 to 573   770
clk_cfg to clk_eng setup / hold (ps) +17.8 /      +310 / +131  0
                                     +252
clk_mc insertion / skew (ps)         232 / 28.0   152 / 17.6   380 / 60
Gate enables, setup / hold (ps)      +280 / +346  +477 / +212  0
==================================== ============ ============ ==========

The divider's clock pin is again the earliest clk_eng sink, at 540 ps at SS,
193 ps ahead of the latest slice macro. Skew inside each slice now meets, and
the slice flops and clk_cfg stay over by up to 84 and 28 ps.

Own checks
----------

On run D:

=================================== ==================================== =======
Check                               Result                               Limit
=================================== ==================================== =======
Idle power, final databases, TT     10.426 over 152.145 mW, 6.9%         15%
                                    (estimate, typical-only SRAM models)
Vt mix                              SLVT 16,007 of 79,438 cells, 20.2%   32%
Channels                            12.012 um across, 11.880 um up       12 um
Scan shift test, routed netlists    104 chains, 129,484 flops probed,    pass
                                    no mismatch
Router violations (final)           0                                    0
=================================== ==================================== =======

The channels stay 12 nm over, since the channel pitch of kva_top 32 was left
out. Idle power falls from 18.9% (kva_top 24) with the top's clock gates. The
sign-off's routing check (``--only routing``) finds the 16 end-of-line faults
on M5 at mc_req_data[90] of each slice that run kva_top 25 found, and no
other.

Coverage run
------------

The landing run on this RTL failed the slice's coverage check, on the
workload test of the coverage build alone::

    BENCH FAIL at 211.262 ns: line 000000000 on channel 2
    BENCH FAIL at 265.750 ns: response 0/0000000000000000 to tag 00000000 host 0 key 0000000000001078 ...

The same test passed in the bench's own build, and the coverage build failed
it with every seed, so it came from that build and not from a start state.
Monitors on the dispatch showed copy 2 loading the right requests while
``column_data[2]``, the bus to columns 2 and 3, stayed at zero. It was an
``always_comb`` loop that picked each column's copy through the function
``copy_of``, which the coverage build never evaluated again after the gated
copies changed. The pick is now a continuous assignment for each column in a
generate loop, after which the coverage build passes the test. Synthesis
gives a byte-identical netlist, so the layouts of this record stand. The
kva_slice 11 record lists a failure of the same test at 202.942 ns on the RTL
before the copies, which this does not explain.

IR drop
-------

The sign-off's power and IR checks on run D (``--only power,ir``, 20 minutes)
pass. The workload draws 331.6 mW at TT, with each slice counted at the
28.84 mW of its own run, and the static drop from the bump feed points is
2.07% on VDD and 1.84% on VSS, both worst at the FIFO macro
``u_ingress.g_lane1_ram[0]``, against 2.5%. Both are estimates, since the FIFO
macros' power is only what their typical Liberty gives.

Not run
-------

The drc, the levels and record checks and the top's whole sign-off were not
run on runs A to D. Flat timing ran on runs C and D, the trunk report
on run D.
