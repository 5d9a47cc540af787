kva_top 32: slice columns on whole M5 tracks
============================================

.. image:: kva_top-32.png

The channel check of kva_top 24 read 12.012 um across against the 12 um limit.
The slices' first pins lie on M5, and the import moves each slice onto its
nearest M5 track (0.048 um pitch) so that the router can reach them. The
floorplan had set the columns 189.000 um apart, which is 3937.5 tracks, so the
pins of neighbouring columns sat half a track apart. Columns 0 and 2 moved by
-0.018 um and columns 1 and 3 by +0.006 um, which left channels of 12.012 and
11.964 um in turn. Shifting every slice the same way (always to the track at
or below its pin) does not cure this, because the two residues still alternate:
it gives 11.964 and 12.012 um as well. Moving the columns of the placed top to
one pitch of whole tracks in the import would take column 3 0.042 um west, to
0.498 um from the fixed tap cells beside it, inside the 0.5 um halo.

The floorplan now finds the slices' first pin and its track grid, puts the
first column's pins on the nearest track and sets the columns 3937 tracks
apart (188.976 um). The die keeps its planned width, so the outline stays
802.062 by 267.84 um (214,824 um2) and the east margin grows from 3.024 to
3.114 um. The import then moves no slice::

    columns at 55.008 243.984 432.960 621.936 um, 3937 M5 tracks apart
    block u_slice0 moved by 0.000 um along x onto the M5 tracks

The top was built again from the floorplan with the ECO stage of kva_top 31
(``make routed-top``). The route left one net partly open (``net26496``, a
wide net at x = 496 um in the spine), so the sign-off's extraction of the
routed layout failed its own check, and the ECO stage was run with that SPEF
given by its full path (``TOP_ECO_SPEF``).

Results
-------

The channel check and the floorplan check on the final database::

    PASS channels: 8 blocks, widest channel 11.964 um across and 11.880 um up (limit 12.0 um), faults:
    PASS channel_widths: 7 gaps of 11.880 11.964 um, wanted 11.5 to 12.0, outside:
    PASS keepout: 0 cells within 0.5 um of a slice

On the placed database every item of ``check-top`` passes. On the final
database utilization reads 91.8% against the placement's 62% ceiling, as it
did for kva_top 24, since that item is meant for the placed top.

The sign-off's slack check (``--only slack``, both modes)::

    fail setup/func/SS: -0.20579 ns (at least 0), u_dispatch.req_valid[6]$_DFF_PN0_/QN to u_slice3/req_valid[0]; 1116 of 27309 endpoints miss
    pass hold/shift/BC: 0.001471 ns (at least 0), scan_in[98] to u_ingress.pair_data1[144]$_DFFE_PP_/SI
    pass output_hold/shift/BC: 0.044589 ns (at least 0), u_clock_root.cfg_divider$_DFF_PN0_/QN to clk_cfg_out

============================================ ================== =================
Figure (sign-off unless named)               kva_top 24 (run D) kva_top 32
============================================ ================== =================
Channels across / up (channel check)         12.012 / 11.880 um 11.964 / 11.880 um
Die, area                                    802.062 x 267.84,  802.062 x 267.84,
                                             214,824 um2        214,824 um2
Global route overflow after repair           50                 214
Router violations, after route / final       852 / 736          1,282 / 868
Flow's setup at SS after route               -163.9 ps          -204.4 ps
Functional setup at SS, every end            -131.9 ps (799)    -205.8 ps (1,116)
Shift hold at the channel pins, WC / TC / BC +2.8 / -5.2 /      +117.1 / +63.8 /
                                             -31.1 ps           +30.4 ps
clk_cfg_out shift hold, WC / TC / BC         +2.2 / -4.7 /      +81.3 / +59.7 /
                                             +1.9 ps            +44.6 ps
Functional hold at the channel pins,         -139.9 / -115.0 /  -39.6 / -49.4 /
SS / TT / FF (pending 'tool' row)            -110.7 ps          -60.3 ps
clk_cfg_out pads / channel hold buffers      1 / --             4 / 9,032
Cells and area without fillers               86,902, 11,083 um2 100,043, 11,937 um2
============================================ ================== =================

The channels and every shift-mode hold are met, but the new placement is
worse on the request buses. Setup at SS misses by 206 ps on 1,116 ends, on the
same paths from the dispatch register into column 3 as before, where run D
missed by 132 ps. The global route overflowed by 214 tracks, most at column
2's pins in the spine (x = 573 to 577 um), where run D had 50, and the flow's
own setup after the route stage was 40 ps worse. The floorplan change moves the columns by 0.018 to
0.090 um, so we take this gap for the placement's spread between two nearly
equal starts rather than an effect of the channels, but it has not been shown
by a second placement.

Not run
-------

The sign-off's electrical check passed on this layout (``--only electrical``,
13 of 13 items, 490 s), so the hold buffers of both ECO sessions keep slew and
capacitance within their limits. The routing and drc checks, flat timing, the trunk report, idle
power, the scan shift test and the GDS were not run on this layout. The open
on ``net26496`` was not traced. The floorplan took 4 s, placement a minute,
the tree and route stages 30 minutes, the sign-off's extraction 8 minutes,
the ECO 5 and the final stage one.
