kva_top 27: the slices' scan wires of columns 1 to 3 out of the spine
=====================================================================

.. image:: kva_top-27.png

The picture is run B's repaired global route, one pixel a gcell: the fuller
direction's wires over its tracks, dark for free, green at half, yellow at 80%,
red at 100%, with the slices outlined in grey and the held scan repeaters in
cyan (``make spine-tracks-top`` counts, ``route_map.tcl`` and ``route_map.py``
draw).

On main's RTL (the broadcast dispatch register, run D of kva_top 24) the
slices' scan outputs of columns 1 to 3 ran west along the whole spine to the
ports beside the clk_eng corner, and repair put the scan inputs into the south
edge strip or the spine wherever it chose. The specification's Spine wiring
section counted 94% of the spine's usable tracks at its west end and planned to
move these 144 wires out. This run builds that plan in the placement stage and
judges it at global route against run D.

Change
------

``flow/kva_top/scan_routes.tcl``, sourced by the placement stage after the port
buffers, splits each scan net of slices 1 to 3 and 5 to 7 into a chain of
BUFx4 (RVT) repeaters. An input runs from its port buffer east along the south
edge strip, up the channel west of its column and into the spine beside its
pins, which stand 2 to 3 um east of that channel. An output starts beside its
pin in the spine rows along its slice, runs west over its own column to the same
channel, down it and back along the strip. Repeaters stand at every corner and
at most 60 um apart, the wires are dealt out over 17 strip rows and ten
positions across the channel, and each repeater is placed on free sites, fixed
(FIRM) and, with its nets, dont_touch. The tool hook marks them dont_touch again
when the placed DEF is read, so the tree, route and ECO stages leave them as
placed. Column 0's 48 wires stay in the spine and are repaired as before.

Run A stopped there. Its held input chains missed the 200 ps that the repair
scope gives a scan input by some 880 ps, which repair cannot mend, and setup
repair after the tree stage, which goes by the worst end, took the whole design
for out of reach and stopped early::

    [INFO LPN-0116] The worst path runs from scan_in[91] to u_slice7/scan_in[7], with slack -880.883.

It left the request buses at -378 ps after the tree stage (run D -88 ps) and
-508 ps on global routes, with hold buffers strung through the west region. Run
B adds a false setup path through the held repeaters to the repair scope alone.
The sign-off still times them, against the two periods of the functional
constraints and in shift mode.

Global route
------------

Both runs and run D use main's RTL, slice views and every other stage. The
overflow is the router's last iteration after repair (run D's final congestion
report gives 38), and WNS is the flow's clk_eng setup at SS on global routes
after repair.

==================================== ============= ============= =============
Figure                               kva_top 24 D  run A         run B
==================================== ============= ============= =============
held scan wires / repeaters          --            144 / 1,661   144 / 1,661
overflow after repair (tracks)       50            3             2
clk_eng WNS, global routes (ps)      -333.1        -507.7        -160.3
clk_cfg WNS, global routes (ps)      +89.2         -122.9        +57.9
cells / area after repair (um2)      81,411 /      84,268 /      83,555 /
                                     10,635        10,481        10,606
router violations after route stage  852           stopped       0
==================================== ============= ============= =============

Run B's two overflowing gcells lie in the spine over columns 1 and 2, against
run D's 10 tracks over column 0, 3 over column 1 and 12 over column 2 and 13
elsewhere (from each run's congestion report). Its worst clk_eng paths are the
valids into slice 2 (-160 ps), an engine control flop fed across column 0's
edge (-148 ps) and the request buses into slices 3 and 7 (-142 ps).

Wires across the worst cut of each spine stretch (``make spine-tracks-top``,
counted from the route guides over the spine and the 16 um M6 bands beside it,
with the cut taken over the slices; the scan column counts every net between a
slice's scan pin and its port)::

    stretch    x (um)        cut at          spine  bands    total of 900   scan
    run D
    west end     55 to 57      55.3   336 of 712      370      706    78%     79
    column 0     58 to 246    188.1   448 of 712      410      858    95%     88
    column 1    247 to 435    377.9   446 of 712      420      866    96%     65
    column 2    436 to 624    571.7   447 of 712      412      859    95%     39
    column 3    625 to 799    683.4   387 of 712      332      719    80%     24
    run B
    west end     55 to 57      55.3   355 of 712      350      705    78%     36
    column 0     58 to 246    188.1   439 of 712      345      784    87%     20
    column 1    247 to 435    377.9   434 of 712      392      826    92%     20
    column 2    436 to 624    571.7   446 of 712      408      854    95%     20
    column 3    625 to 799    684.0   378 of 712      334      712    79%     24

The scan wires in the spine fall from 79 to 36 at the west end and from 88 to
20 over column 0, which takes 74 wires off that stretch. The west end's total
stays at 705 because other nets take the room. The south edge strip carries 189
wires at column 0's west end, 144 of them scan, against the 200 that the
specification takes as usable, and channels 0 to 2 carry 48 to 59 scan wires
each in their south halves.

Detailed routing
----------------

Run B went on through the route stage. The router started at 143,230
violations (run D 94,434), came down more slowly, and reached none at its 8th
optimization pass and after every round of the trunk's balance (run D: 852).
The first detailed route took 18.6 minutes against run D's 2.7, and the whole
route stage took 26 minutes. Setup at SS on the router's extraction is -145.3 ps (run D
-131.6 ps), on the same request buses as before.

Not run
-------

Run B was not taken through the ECO and final stages or signed off, since the
request copies (run kva_top 28) build on it. Shift-mode timing of the held
wires, the scan shift test and equivalence were not run on it.
