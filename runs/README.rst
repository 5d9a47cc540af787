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
T06   kva_top      placement  -192     -13,871 --        --         --    9,442        kva_top-06-placed-paths.rst (before)
T06   kva_top      placement  18       0       --        0.100      --    9,103        kva_top-06-placed-paths.rst (after)
T06   kva_top      check      --       --      --        --         --    --           kva_top-06-placed-paths.rst (check-top)
B02   both         bench      --       --      --        --         --    --           bench-02-mutants.rst
B03   both         gate-level --       --      --        --         --    --           bench-03-gate-level.rst
T07   kva_top      trees      -63      -24084  5         --         --    9,789        kva_top-07-clock-trunk.rst
T08   kva_top      route      -492     -371243 --        1,416      19074 11,874       kva_top-08-route.rst (0.064 um trunk)
T08   kva_top      final      -707     -745641 7         2,672      21564 12,411       kva_top-08-route.rst (0.16 um trunk, flat)
S08   kva_slice    sign-off   +11      0       +6        --         0     9,190        kva_slice-08-record.rst (whole run, --record)
T09   kva_top      early      --       --      --        --         --    --           kva_top-09-shift-views.rst (shift-mode slice views)
C02   both         check      +11      0       +6        --         0     --           checks-02-routed-ci.rst (routed slice only; the top did not route)
T10   kva_top      final      -1,401   --      --        --         --    12,961       kva_top-10-trunk.rst (trunk to 643 ps, skew 125 ps)
T11   kva_top      placement  -53      --      --        --         --    8,905        kva_top-11-regions.rst (column regions)
T11   kva_top      global     -596     --      --        234        --    11,331       kva_top-11-regions.rst (run B)
T11   kva_top      final      -933     --      9         --         9717  --           kva_top-11-regions.rst (run B, flat)
T11   kva_top      global     -580     --      --        855        --    11,302       kva_top-11-regions.rst (run C)
T11   kva_top      final      -637     --      -10       --         11666 --           kva_top-11-regions.rst (run C, flat)
T12   kva_top      final      -232     --      --        --         9449  10,626       kva_top-12-integrated.rst (main's build; sign-off SS -1,769)
S09   kva_slice    sign-off   +11      0       +6        --         0     9,190        kva_slice-09-signoff-pass.rst (whole run, SIGNOFF PASS)
T13   kva_top      sign-off   -711     -179740 -116      --         9172  --           kva_top-13-closure.rst (run C, slack only; -201 without the scan inputs)
T14   kva_top      global     -363     -150565 --        128        --    10,425       kva_top-14-router.rst (run B)
T14   kva_top      final      -264     -232128 --        --         42    10,425       kva_top-14-router.rst (run B; run A left 61)
T15   kva_top      sign-off   -1,830   --      -116      --         9759  11,328       kva_top-15-shift-clocks.rst (run C; shift hold WC -74, was -393)
T16   kva_top      final      -958     --      -116      --         9911  11,116       kva_top-16-clock-gates.rst (stops built apart, not in the flow; idle 10.1%)
B04   both         gate-level --       --      --        --         --    --           bench-04-start-up.rst
T17   kva_top      final      -226     --      --        --         1     10,310       kva_top-17-integrated.rst (runs 13 to 15 with port buffers; flow's own timing)
T17   kva_top      sign-off   -233     -126100 -105      --         1     10,310       kva_top-17-integrated.rst (whole run on 9fc150c; hold is the channel inputs)
T22   kva_top      check      --       --      --        --         --    --           kva_top-22-eco.rst (routing of run 17 against the opened abstract: 3 trunk findings)
T22   kva_top      final      -253     --      --        --         0     10,761       kva_top-22-eco.rst (ECO stage, round 3; ECO's own timing)
T22   kva_top      sign-off   -277     -199700 -105      --         0     10,761       kva_top-22-eco.rst (slack, electrical; shift hold -34/-34/-50 ps; electrical met)
===== ============ ========== ======== ======= ========= ========== ===== ============ ===================================
