kva_top 28: the request copies back, with the scan wires off the spine
======================================================================

.. image:: kva_top-28.png

The picture is run B's repaired global route, drawn as in kva_top 27: the
fuller direction's wires over its tracks per gcell, dark for free, green at
half, yellow at 80%, red at 100%, with the held scan repeaters in cyan.

The routed top of kva_top 24 (run D) misses setup at SS by 132 ps on 799
endpoints, the request buses from the one dispatch register in the west region
into columns 2 and 3. The request copies along the spine (kva_top 18) had met
them on the old outline, but on the 3 to 1 outline with the reset and gate
changes the global route overflowed by 1,707 tracks, 803 of them at the spine's
west end. With the slices' scan wires of columns 1 to 3 out of the spine (run
kva_top 27, run B), this run brings the copies back: the RTL of commits 3e24dd8
and f206612 and the placement holds of 8f878fe and ae3178c, without the reset
and gate changes.

Checks
------

``make bench-probes`` passes 11 of 11 runs with the dispatch and column reset
checks, every request followed to its slice's request register::

    PASS  +test=workload: dispatch: 8688 requests followed to their slices' request registers, 2686 judged on latency
    bench probes: 11 passed, 0 failed

``make equiv-top`` proves the placed netlist of run A equal to the RTL with the
copies::

    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

Global route
------------

Run A took the copies and their holds as they stood in kva_top 18. Its
repaired global route overflowed by 1,348 tracks, 817 of them at the spine's
west end (x = 40 to 60 um) and 451 over column 0, and the west end's cut
carried 1,260 wires against 705 in run B of kva_top 27. Some 650 cells of the
hash logic stood past column 0's edge, in the spine's mouth, each with wires
back to hash stage 1 in the west region. The placement stage had left them
free: their neighbours were the west region and the stage-2 request, which now
has a box of its own, and a nameless cell joined a group only when all its
neighbours were of that group. Run B gives such cells to the west region, which
took the cells at the mouth from 651 to 233 after global placement (main's
RTL leaves a like number there) and the overflow to 9 tracks.

The overflow is the router's last iteration after repair, and the slacks are
the flow's clk_eng setup at SS on global routes after repair, grouped by
endpoint (``find_timing_paths`` on each saved database with the repair scope).

=================================== ============ ============ ============
Figure (ps, tracks)                 kva_top 27 B run A        run B
=================================== ============ ============ ============
overflow after repair               2            583          9
clk_eng WNS at placement            -317         -187         +8
clk_eng WNS, global routes          -160.3       -521.1       -181.2
request into slices 0 and 4         +168.5       --           +310.2
request into slices 1 and 5         +118.8       --           +352.4
request into slices 2 and 6         -50.1        --           +218.9
request into slices 3 and 7         -142.3       --           -24.7
valids into slices                  -160.3       --           -11.3
stage 2 into copy 0                 --           --           +117.7
stage 2 into copy 1                 --           --           -123.9
stage 2 into copy 2                 --           --           -181.2
hash stage 1 and pair (advance)     +35.3        --           +30.5
credit returns into dispatch        -92.2        --           -66.9
cells / area after repair (um2)     83,555 /     85,036 /     84,992 /
                                    10,606       10,785       10,791
=================================== ============ ============ ============

Run B's nine overflowing gcells carry one track too many each, seven in the
spine over column 1 at x = 347 and 357 um beside column 1's copy and two over
column 2. Wires across the worst cut of each stretch (``make
spine-tracks-top``)::

    stretch    x (um)        cut at          spine  bands    total of 900   scan
    west end     55 to 57      55.3   407 of 712      375      782    87%     35
    column 0     58 to 246    232.0   359 of 712      410      769    85%      0
    column 1    247 to 435    380.8   445 of 712      342      787    87%     19
    column 2    436 to 624    575.1   458 of 712      393      851    95%     22
    column 3    625 to 799    683.4   391 of 712      330      721    80%     24

The request paths into the slices now meet, except 25 ps into slices 3 and 7,
and the legs from the stage-2 request into the copies of columns 1 to 3 are
the worst paths::

    Startpoint: u_hash0.out_request[99]$_DFFE_PP_
    Endpoint: u_dispatch.copy_data[847]$_DFF_P_
      934.7 ^ u_hash0.out_request[99]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      143.7 1219.0 ^ rebuffer2100/Y (INVx1_ASAP7_75t_SL)     slew 273.6
      172.0 1391.0 ^ load_slew16040/Y (BUFx2_ASAP7_75t_R)    slew 207.0
      817.9 1650.9   clock network delay (propagated)
     -181.2   slack (VIOLATED)

The launching flop sits on the west tree at 935 ps and the copy flop's gated
clock comes at 818 ps, so the leg loses 117 ps to the trees before its wire,
which repair left on weak inverters and buffers at 170 to 270 ps of slew.
After the tree stage, on placement estimates, the same legs stood at -118 ps,
and before repair on global routes at -492 ps.

Routed top
----------

Run B went on through the route stage. The router started at 218,653
violations and reached none at its 7th optimization pass and after every round
of the trunk's balance, in 19 minutes from the import to the routed database.
On the router's own extraction clk_eng setup at SS is -110.0 ps, again on the
legs into the copies of columns 1 to 3 (``u_dispatch.copy_data[1027]``),
against -131.6 ps for run D of kva_top 24 and -145.3 ps for run B of
kva_top 27.

The sign-off's extraction of the routed layout, which the ECO stage reads
(``make parasitics-routed-top``), failed::

    FAIL  parasitics   0 of 6 items passed, 414 s
    fail SS: 1661 of 78010 loaded nets have no or partial parasitics (unrouted or open?): scan_route_1_in0_0, ...

The 1,661 nets are the outputs of the held scan repeaters, each of which had
the name of the repeater that drives it. The routed DEF has their wires, but
the SPEF's name map lists each name twice, once for the instance and once for
the net, and the nets' parasitics were not found. Run C names the nets apart
(``..._wire<n>``) and is otherwise run B.

Run C: final database and sign-off
----------------------------------

Run C is run B with the held nets named apart. Its placement, global route and
route stage repeat run B's figures exactly. The sign-off's extraction passes
(6 of 6 items), the ECO stage puts in 5,016 hold buffers (run D 5,478), and the
final database keeps no router violations, so ``make router-drc-top`` fails on
the pending row that still names 736::

    FAIL kva_top-router-drc: no violations, remove the pending row

``make equiv-routed-top`` proves the final netlist equal to the RTL with the
copies (``Verdict: EQUIVALENT (exit 0)``). The sign-off's check on the final
database (``signoff run signoff/kva_top.toml --only macros,grid,slack,electrical
--out build/so-28 -j 4``, 8 minutes)::

    PASS  grid         7 of 7 items passed, 112 s
    PASS  macros       11 of 11 items passed, 444 s
    PASS  electrical   13 of 13 items passed, 484 s
    FAIL  slack        40 of 49 items passed, 484 s
    fail setup/func/SS: -0.54923 ns (at least 0), scan_in[41] to u_slice3/scan_in[5]; 83 of 28835 endpoints miss
    fail setup/func/TT: -0.022119 ns (at least 0), scan_in[41] to u_slice3/scan_in[5]; 4 of 28835 endpoints miss
    fail pending/output_hold/shift/*: nothing fails under the pending row kva_top:slack:output_hold/shift/*: remove the row

=================================== ================== ==================
Figure                              kva_top 24 (run D) kva_top 28 (run C)
=================================== ================== ==================
Cells after route                   81,417             85,000
Hold buffers from the ECO stage     5,478              5,016
Router violations, route / final    852 / 736          0 / 0
Setup at SS, sign-off (ns)          -0.132 (799)       -0.549 (83)
  clk_eng paths alone (ns)          -0.132             -0.110
  held scan inputs (ns)             --                 -0.549
Setup at TT, sign-off (ns)          met                -0.022 (4)
Hold at SS, channel inputs (ns)     -0.140             -0.124
Shift hold TC / BC (ns)             -0.005 / -0.031    -0.015 / -0.034
clk_cfg_out shift hold (ns)         -0.005 TC          met
Output setup at SS, channels (ns)   -0.123             -0.104
Recovery, slew, electrical          met                met
=================================== ================== ==================

On clk_eng the request paths into the slices now meet at SS, and the worst
paths are legs from the stage-2 request into the copies of columns 1 to 3 (the
report's five worst -59 to -110 ps, ``u_hash1.out_request[92]`` to
``u_dispatch.copy_data[1027]``). How many of the 83 endpoints are such legs and
how many held scan inputs was not counted.
The worst endpoints of the check are the held scan inputs. The functional
constraints bound a scan input by two periods (1.666 ns) from the clock's mean
arrival at the registers plus the port budget (0.748 + 0.333 ns), which leaves
0.585 ns from the port to the slice pin. Column 3's inputs take 1.09 ns, 85 ps
for each of 13 BUFx4 (RVT) stages at SS::

    1.0812 ^ input external delay
    1.1694 ^ input13161/Y (BUFx2_ASAP7_75t_R)
    1.2580 ^ scan_route_3_in5_0/Y (BUFx4_ASAP7_75t_R)
    ...
    2.1861 ^ scan_route_3_in5_12/Y (BUFx4_ASAP7_75t_R)
    2.1882   data arrival time
   -0.5492   slack (VIOLATED)

The repair-built chains of run D had reached the same pins in 0.46 ns on SLVT
inverters 37 um apart. The held chains need repeaters of about 45 ps for each
60 um (stronger or SLVT buffers, or inverter pairs), which was not tried in this
run. The scan wires are idle in functional mode (scan_en is held low), but the
sign-off times them, and shift mode, at 10 ns, has no miss on them.

Run D: faster repeaters on the held scan wires
----------------------------------------------

Run D repeats the held scan wires with INVx6 (SLVT) inverters at most 40 um
apart, an even number on each wire (2,478 repeaters against 1,661), and is
otherwise run C. Port-to-pin delay of the held scan inputs, from the flow's own
timing with the functional constraints::

    run C, placement:       scan_in[41] -> u_slice3/scan_in[5]: port to pin 1061.3 ps
    run C, sign-off:                                             port to pin 1107.0 ps
    run D, placement:       scan_in[41] -> u_slice3/scan_in[5]: port to pin 469.4 ps
    run D, global routes:   scan_in[41] -> u_slice3/scan_in[5]: port to pin 525.8 ps

The placement estimate of run C came within 4% of the sign-off's, so run D's
inputs should take about 0.49 to 0.53 ns against the 0.585 ns bound. On global
routes run D overflows by 5 tracks after repair, clk_eng setup at SS is
-184.0 ps, again on the legs into the copies (-137.4 ps into copy 1, -184.0 ps
into copy 2), the request into slices 3 and 7 is at -31.1 ps and the credit
returns meet (+25.3 ps). Its route stage ends with no router violations, and
clk_eng setup at SS on the router's extraction is -92.9 ps (run C -110.0 ps).
Run D was not taken through the ECO and final stages or signed off in this
run.

Not run
-------

The sign-off's routing, drc, IR drop and whole run, the trunk report, flat
timing, idle power and the scan shift test were not run on run C. Runs A and B
were not signed off.
