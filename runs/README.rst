Runs
====

One row for each run that decided something. WNS and TNS are setup figures at
the slow corner in ps, hold at the fast corner. A dash means the run did not
reach that figure.

===== ============ ========== ======== ======= ========= ========== ===== ============ ===================================
Run   Level        Stage      WNS      TNS     Hold WNS  Overflow   DRC   Area (um2)   Record
===== ============ ========== ======== ======= ========= ========== ===== ============ ===================================
S01   kva_slice    synthesis  -37      -501    --        --         --    23,581       kva_slice-01-lanes-choice.rst (LANES = 2)
S01   kva_slice    synthesis  -109     -6,475  --        --         --    14,614       kva_slice-01-lanes-choice.rst (LANES = 1)
S02   kva_slice    placement  -92      -10,652 --        0.098      --    14,144       kva_slice-02-placement.rst
S03   kva_slice    synthesis  -3       --      --        --         --    14,626       kva_slice-03-one-lane.rst
S03   kva_slice    placement  -32      -352    --        0.100      --    10,353       kva_slice-03-one-lane.rst
S04   kva_slice    check      --       --      --        --         --    --           kva_slice-04-floorplan-check.rst
S05   kva_slice    synthesis  -20      --      --        --         --    13,111       kva_slice-05-clock-gating.rst
S05   kva_slice    placement  -10      -25     --        0.099      --    8,763        kva_slice-05-clock-gating.rst
S06   kva_slice    tree       0        0       --        --         --    9,118        kva_slice-06-route.rst
S06   kva_slice    global     +1       0       --        0          --    9,175        kva_slice-06-route.rst
S06   kva_slice    routed     +14      0       --        --         0     9,175        kva_slice-06-route.rst
S06   kva_slice    sign-off   -40      -75     -40       --         110   9,149        kva_slice-06-route.rst (whole run)
S06   kva_slice    sign-off   -135     -396    +13       --         110   9,074        kva_slice-06-route.rst (final layout)
S07   kva_slice    placement  +19      --      --        --         --    8,767        kva_slice-07-outline.rst
S07   kva_slice    global     +7       0       --        1          --    9,281        kva_slice-07-outline.rst
S07   kva_slice    routed     +15      0       --        --         0     9,281        kva_slice-07-outline.rst
S07   kva_slice    sign-off   +11      0       +6        --         0     9,190        kva_slice-07-outline.rst (whole run, DRC on the mended GDS)
S08   kva_slice    sign-off   +11      0       +6        --         0     9,190        kva_slice-08-record.rst (whole run, --record)
S09   kva_slice    sign-off   +11      0       +6        --         0     9,190        kva_slice-09-signoff-pass.rst (whole run, SIGNOFF PASS)
S10   kva_slice    placement  +42      --      --        --         --    8,769        kva_slice-10-trial-tree.rst (177 x 122 um outline)
S10   kva_slice    routed     +13      --      --        --         0     10,087       kva_slice-10-trial-tree.rst (clk_eng tree drawn by hand, 67.5%)
S10   kva_slice    routed     +13      --      --        --         0     9,275        kva_slice-10-trial-tree.rst (tree builder, macros buffered, 62.1%)
S10   kva_slice    sign-off   +6       0       +10       --         0     9,275        kva_slice-10-trial-tree.rst (slack, electrical, macros, grid, routing)
S10   kva_slice    sign-off   +6       0       +10       --         0     9,181        kva_slice-10-trial-tree.rst (whole run: crossings, mended after, and record fail)
S11   kva_slice    sign-off   +6       0       +10       --         0     9,181        kva_slice-11-record.rst (whole run, --record, SIGNOFF PASS)
S12   kva_slice    check      --       --      --        --         --    --           kva_slice-12-lru-names.rst (rtl check on the synthesized, placed and final netlists; LRU bits named from opposite ends, [[retimed]] narrowed to lru_q)
S13   kva_slice    sign-off   +9       0       +9        --         0     9,176        kva_top-37-reset-pointers.rst (kva_slice 13: FIFO write pointers on their clock; whole run, --record, SIGNOFF PASS)
S13   kva_slice    sign-off   +9       0       +9        --         0     9,176        kva_top-38-threshold-swap.rst (kva_slice 13's GDS streamed again by the mended merge; whole run, --record, SIGNOFF PASS)
S13   kva_slice    sign-off   +9       0       +9        --         0     9,176        kva_top-39-clock-gates.rst (kva_slice 13 signed off again beside kva_top 39; whole run on 24853d2, --record, SIGNOFF PASS)
T06   kva_top      placement  -192     -13,871 --        --         --    9,442        kva_top-06-placed-paths.rst (before)
T06   kva_top      placement  18       0       --        0.100      --    9,103        kva_top-06-placed-paths.rst (after)
T06   kva_top      check      --       --      --        --         --    --           kva_top-06-placed-paths.rst (check-top)
T07   kva_top      trees      -63      -24084  5         --         --    9,789        kva_top-07-clock-trunk.rst
T08   kva_top      route      -492     -371243 --        1,416      19074 11,874       kva_top-08-route.rst (0.064 um trunk)
T08   kva_top      final      -707     -745641 7         2,672      21564 12,411       kva_top-08-route.rst (0.16 um trunk, flat)
T09   kva_top      early      --       --      --        --         --    --           kva_top-09-shift-views.rst (shift-mode slice views)
T10   kva_top      final      -1,401   --      --        --         --    12,961       kva_top-10-trunk.rst (trunk to 643 ps, skew 125 ps)
T11   kva_top      placement  -53      --      --        --         --    8,905        kva_top-11-regions.rst (column regions)
T11   kva_top      global     -596     --      --        234        --    11,331       kva_top-11-regions.rst (run B)
T11   kva_top      final      -933     --      9         --         9717  --           kva_top-11-regions.rst (run B, flat)
T11   kva_top      global     -580     --      --        855        --    11,302       kva_top-11-regions.rst (run C)
T11   kva_top      final      -637     --      -10       --         11666 --           kva_top-11-regions.rst (run C, flat)
T12   kva_top      final      -232     --      --        --         9449  10,626       kva_top-12-integrated.rst (main's build; sign-off SS -1,769)
T13   kva_top      sign-off   -711     -179740 -116      --         9172  --           kva_top-13-closure.rst (run C, slack only; -201 without the scan inputs)
T14   kva_top      global     -363     -150565 --        128        --    10,425       kva_top-14-router.rst (run B)
T14   kva_top      final      -264     -232128 --        --         42    10,425       kva_top-14-router.rst (run B; run A left 61)
T15   kva_top      sign-off   -1,830   --      -116      --         9759  11,328       kva_top-15-shift-clocks.rst (run C; shift hold WC -74, was -393)
T16   kva_top      final      -958     --      -116      --         9911  11,116       kva_top-16-clock-gates.rst (stops built apart, not in the flow; idle 10.1%)
T17   kva_top      final      -226     --      --        --         1     10,310       kva_top-17-integrated.rst (runs 13 to 15 with port buffers; flow's own timing)
T17   kva_top      sign-off   -233     -126100 -105      --         1     10,310       kva_top-17-integrated.rst (whole run on 9fc150c; hold is the channel inputs)
T18   kva_top      global     -419     --      --        129        --    11,254       kva_top-18-dispatch.rst (run 7, request copies; request paths -72)
T18   kva_top      sign-off   -479     --      -105      --         18    11,254       kva_top-18-dispatch.rst (run 7, slack only; request paths -28, stall paths -479)
T18   kva_top      global     -310     --      --        185        --    11,604       kva_top-18-dispatch.rst (run 9, west flops off column 0's tree; not routed)
T19   kva_top      final      -228     --      --        --         12444 10,566       kva_top-19-reset.rst (reset alone, layout A; the route did not close)
T19   kva_top      sign-off   -276     -201900 -105      --         12444 10,566       kva_top-19-reset.rst (layout A, slack only; recovery met)
T20   kva_top      final      -578     --      --        --         55    10,820       kva_top-20-gates.rst (gates and reset; flow's own timing)
T20   kva_top      sign-off   -590     -173800 -105      --         55    10,820       kva_top-20-gates.rst (slack only; idle power 6.6%)
T20   kva_top      final      -288     --      --        --         101   10,715       kva_top-20-gates.rst (two-call trees, scratch copy of the tree stage)
T21   kva_top      final      -243     -126220 --        --         0     10,317       kva_top-21-trunk-extraction.rst (run A; slice pins 470 to 491 ps on the sign-off's extraction)
T21   kva_top      sign-off   -295     -165400 -105      --         --    10,317       kva_top-21-trunk-extraction.rst (run A, slack only; recovery met)
T21   kva_top      final      -165     -88279  --        --         232   10,267       kva_top-21-trunk-extraction.rst (run B, spine on M6 alone; not kept)
T22   kva_top      check      --       --      --        --         --    --           kva_top-22-outline-3to1.rst (802 x 268 um, 2.99 to 1; the 894 um die fails at 3.75)
T22   kva_top      placement  -87      -335    --        --         --    9,187        kva_top-22-outline-3to1.rst (early slice abstract; main's outline -220 / -628)
T22   kva_top      placement  -221     -4,252  --        --         --    9,199        kva_top-22-outline-3to1.rst (channel pins inset; floorplan check passes)
T22   kva_top      global     -241     --      --        7          --    --           kva_top-22-outline-3to1.rst (detailed route stopped, not converging on the early abstract)
T22   kva_top      placement  -150     -414    --        --         --    9,183        kva_top-22-outline-3to1.rst (slice views of kva_slice 10)
T22   kva_top      final      -116     -29,637 --        --         0     10,107       kva_top-22-outline-3to1.rst (slice views of kva_slice 10; slice pins 473 to 485 ps)
T23   kva_top      check      --       --      --        --         --    --           kva_top-23-eco.rst (routing of run 17 against the opened abstract: 3 trunk findings)
T23   kva_top      final      -253     --      --        --         0     10,761       kva_top-23-eco.rst (ECO stage, round 3; ECO's own timing)
T23   kva_top      sign-off   -277     -199700 -105      --         0     10,761       kva_top-23-eco.rst (slack, electrical; shift hold -34/-34/-50 ps; electrical met)
T24   kva_top      global     -300     --      --        1707       --    11,007       kva_top-24-integration.rst (run A: copies, reset stages, gates; detailed route stopped at 6,543)
T24   kva_top      global     -262     --      --        460        --    10,911       kva_top-24-integration.rst (run B: reset stages, gates; detailed route stopped at 5,361)
T24   kva_top      global     -486     --      --        609        --    10,745       kva_top-24-integration.rst (run C: reset stages alone)
T24   kva_top      final      -87      --      --        50         736   10,635       kva_top-24-integration.rst (run D: RTL of kva_top 17 on the 3 to 1 outline; flow's own timing)
T24   kva_top      sign-off   -132     --      -111      --         736   10,635       kva_top-24-integration.rst (run D, macros, grid, slack, electrical; hold is the channel inputs)
T25   kva_top      global     -219     -190517 --        224        --    10,914       kva_top-25-abstract-holes.rst (slice abstract with its closed holes filled; run D's placement)
T25   kva_top      final      -116     -99076  --        --         0     10,916       kva_top-25-abstract-holes.rst (flow's own timing; the sign-off's routing check finds 16 faults at one pin a slice)
T25   kva_top      sign-off   -152     -52430  -111      --         0     10,916       kva_top-25-abstract-holes.rst (routing and slack only: 16 routing faults at one pin a slice, recovery -40)
T26   kva_top      final      -269     -347352 --        49         1     10,768       kva_top-26-pin-ends.rst (pin ends rebuilt as drawn metal; routing check 35 faults, taken back)
T27   kva_top      global     -508     --      --        3          --    10,481       kva_top-27-scan-routes.rst (run A: scan wires of columns 1 to 3 held off the spine; repair stopped early)
T27   kva_top      global     -160     --      --        2          --    10,606       kva_top-27-scan-routes.rst (run B: repair leaves the held wires alone; main's RTL)
T27   kva_top      routed     -145     --      --        --         0     10,607       kva_top-27-scan-routes.rst (run B, route stage; router's own timing)
T28   kva_top      global     -521     --      --        583        --    10,785       kva_top-28-copies.rst (run A: request copies back on kva_top 27 B; hash logic in the spine's mouth)
T28   kva_top      global     -181     --      --        9          --    10,791       kva_top-28-copies.rst (run B: hash logic held to the west region)
T28   kva_top      routed     -110     --      --        --         0     10,792       kva_top-28-copies.rst (run B, route stage; router's own timing; sign-off extraction failed on the held nets' names)
T28   kva_top      final      -72      --      --        --         0     10,792       kva_top-28-copies.rst (run C: held nets named apart; flow's own timing)
T28   kva_top      sign-off   -549     --      -99       --         0     10,792       kva_top-28-copies.rst (run C, macros, grid, slack, electrical; clk_eng -110, the rest held scan inputs)
T28   kva_top      global     -184     --      --        5          --    10,891       kva_top-28-copies.rst (run D: held scan wires on SLVT inverters 40 um apart; not signed off)
T28   kva_top      routed     -93      --      --        --         0     10,892       kva_top-28-copies.rst (run D, route stage; router's own timing)
T29   kva_top      global     -248     --      --        572        --    10,729       kva_top-29-gates-alone.rst (run E: clock gates alone; column 2's hot spot returns)
T29   kva_top      global     -270     --      --        128        --    10,687       kva_top-29-gates-alone.rst (run F: clock gates alone, column 2's larger region)
T29   kva_top      final      -104     --      --        --         1     10,688       kva_top-29-gates-alone.rst (run F; flow's own timing)
T29   kva_top      sign-off   -138     --      -100      --         1     10,688       kva_top-29-gates-alone.rst (run F, macros, grid, slack, electrical; idle power 7.2%, estimate)
T30   kva_top      global     -313     --      --        12         --    10,432       kva_top-30-reset-hotspot.rst (run G: reset stages alone, column 2's larger region)
T30   kva_top      global     -423     --      --        806        --    10,826       kva_top-30-reset-hotspot.rst (run H: reset stages and clock gates, column 2's larger region; column 0's pins overflow)
T31   kva_top      sign-off   -132     -44,050 -54       --         593   11,833       kva_top-31-shift-hold.rst (ECO with a session on the shift views; shift hold met, clk_cfg_out +45 ps at BC)
T32   kva_top      routed     -204     -153258 --        214        1282  10,715       kva_top-32-channels.rst (columns on whole M5 tracks, placed again; flow's own timing)
T32   kva_top      sign-off   -206     -95,060 -60       --         868   11,937       kva_top-32-channels.rst (channels 11.964 um across; shift hold met; setup worse with the new placement)
T33   kva_top      global     -173     --      --        30         --    11,186       kva_top-33-integration.rst (run B: every change of runs 25 to 31 but the channel pitch; held scan wires on SLVT inverters)
T33   kva_top      sign-off   -517     --      -49       --         0     11,186       kva_top-33-integration.rst (run A: held scan wires on RVT buffers; recovery -160 ps from the shift-view session's pads)
T33   kva_top      sign-off   -58      --      -48       --         0     11,186       kva_top-33-integration.rst (run B: recovery and slew met; the legs into the copies)
T33   kva_top      sign-off   -105     --      -48       --         0     11,186       kva_top-33-integration.rst (run C: ECO setup repair, setup met; -105 is the channel outputs' 'tool:' row; flat clk_mc setup -183)
T33   kva_top      sign-off   -105     --      -99       --         0     11,186       kva_top-33-integration.rst (run D: channel inputs out of the shift-view session; power and IR pass, VDD 2.07%)
T34   kva_top      sign-off   -105     --      -100      --         0     11,229       kva_top-34-release.rst (release run on 9e46268: ready buffers on SLVT, flat clk_mc setup +4.3; whole runs, drc, routing and mutants rerun after a full disk; --release on the top fails on the pending rows)
T35   kva_top      sign-off   -105     --      -100      43         0     --           kva_top-35-columns.rst (run A: columns on whole M5 tracks again, channels 11.964 um; setup -2.7 ps on one scan input, shift hold -52 ps at BC from a clock root placed 54 um east; not adopted)
T35   kva_top      sign-off   -105     --      -100      14         0     --           kva_top-35-columns.rst (run B: the same with the root mux fixed, trunk 17 ps shorter, shift hold -29 ps at BC; setup -21 ps on the copy legs; not adopted)
T35   kva_top      sign-off   -4       --      -100      14         0     --           kva_top-35-columns.rst (run C: run B's ECO with the copy legs' launch flops on SLVT; setup -4.2 ps on three legs)
T35   kva_top      sign-off   -105     --      -100      14         0     --           kva_top-35-columns.rst (run D: the ECO's setup repair aimed 20 ps past zero; setup met, +7.4 ps at SS, shift hold -32 ps at BC; main's layout)
T36   kva_top      final      -14      --      --        --         0     --           kva_top-36-trees.rst (trial 1: slice tree without the detour to the shift clock mux; the columns' trees cannot follow the slices' earlier targets; ECO's reading)
T37   kva_top      final      -101     --      --        --         0     --           kva_top-37-reset-pointers.rst (main's ECO stage; sign-off slack check; AXI4-Lite inputs)
T37   kva_top      final      -3       -6      -85       --         0     --           kva_top-37-reset-pointers.rst (fifth ECO run, main's layout; hold is the channel inputs)
T37   kva_top      sign-off   -3       -6      -85       --         0     --           kva_top-37-reset-pointers.rst (whole run on 51d2ba2: lvs failed on the GDS merge, mended in c132e59; slack and routing open on their pending rows; drc not ended)
T38   kva_top      sign-off   -91      --      -85       --         0     11,372       kva_top-38-threshold-swap.rst (threshold swap after the ECO, 53 cells to SLVT; setup +3.6 ps at SS where -91 is the channel outputs' 'tool:' row; whole run SIGNOFF OPEN on slack and routing, --record)
T38   kva_top      sign-off   -91      --      -85       --         0     --           kva_top-38-threshold-swap.rst (run B: slice pins' wire ends joined in the abstract, new placement; routing check clean; shift hold -20.8 ps at BC; not adopted)
T39   kva_top      sign-off   -95      --      -85       --         0     10,881       kva_top-39-clock-gates.rst (clock gates among their registers, bands of the edge-strip gates on trees of their own; latest clk_eng sink 699.3 ps, across the hierarchy 163.6 / 109.8 ps at SS / FF; setup +3.6 ps at SS where -95 is the channel outputs' 'tool:' row; shift hold -33.8 ps at BC; whole run SIGNOFF OPEN on slack and routing, --record)
T36   kva_top      final      -6       --      --        --         0     --           kva_top-36-trees.rst (trial 3: clock gates among their registers, fed from the local roots; ECO's reading)
T36   kva_top      sign-off   -92      --      -94       --         0     --           kva_top-36-trees.rst (trial 4: launch flops of the short paths on SLVT; functional setup met; flat clk_mc setup -10.6 ps)
T36   kva_top      sign-off   -94      --      -94       --         0     --           kva_top-36-trees.rst (trial 5: slice ECO repairs the channel inputs 30 ps past budget; flat clk_mc +8.3 ps, clk_cfg 755 ps; not adopted: a clone of the shift clock mux left with an open clk_eng input, so its shift-mode figures are void)
T36   kva_top      final      -6       --      --        --         0     --           kva_top-36-trees.rst (trial 6: inferred gates on ICGx8DC SLVT; ECO's reading; not adopted)
B02   both         bench      --       --      --        --         --    --           bench-02-mutants.rst
B03   both         gate-level --       --      --        --         --    --           bench-03-gate-level.rst
B04   both         gate-level --       --      --        --         --    --           bench-04-start-up.rst
B05   both         bench      --       --      --        --         --    --           bench-05-probe-cycles.rst (extra_probe_cycles 2.000; dispatch and column reset checks)
B06   both         bench      --       --      --        --         --    --           bench-06-mutant-tests.rst (shift-mode run; tests for the surviving mutants)
B07   both         bench      --       --      --        --         --    --           bench-07-mutant-tests.rst (slice mutants 102 and 100 and top mutant 100 looked at again; all three stay, no test added)
B08   kva_top      bench      --       --      --        --         --    --           bench-08-four-state.rst (make xcheck: the bench in four states on the RTL, 20 of 20 runs in 29 s; a reset taken off axi_bresp fails every run)
B09   both         bench      --       --      --        --         --    --           bench-09-fifo-reset.rst (FIFO write-side resets near a write edge, four FIFOs with the egress; fails on 8671b04, passes on the RTL of 98c16ea; the egress fails only with its reader's reset held off, which the top does not do)
B10   kva_top      bench      --       --      --        --         --    --           bench-10-reset-window.rst (channel reset's error window: 57 cycles without re-probes, 168 with them; 8 fills owed at most)
C02   both         check      +11      0       +6        --         0     --           checks-02-routed-ci.rst (routed slice only; the top did not route)
C03   both         check      +4       --      +14       --         --    --           checks-03-flat-corners.rst (flat timing one corner a session on the release build; WNS and hold are clk_mc's)
V01   both         views      --       --      --        --         --    --           views-01.rst (make views on kva_slice 09 and kva_top 17; fails on the slice abstract's covered pins)
V02   both         views      --       --      --        --         --    --           views-02.rst (make views on kva_slice 11 and kva_top 24; 15 views a level pass)
V03   both         views      --       --      --        --         --    --           views-03.rst (make views on the release layouts; 15 views a level pass)
V04   both         views      --       --      --        --         --    --           views-04.rst (make views on kva_slice 13 and kva_top 38; 15 views a level pass)
V05   both         views      --       --      --        --         --    --           views-05.rst (make views on kva_slice 13 and kva_top 39; 15 views a level pass)
===== ============ ========== ======== ======= ========= ========== ===== ============ ===================================
