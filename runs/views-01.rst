Views 01: hand-off views of both levels by make
===============================================

``make views`` now builds the hand-off views of both levels from each level's
final database. We developed it on a copy of main's build at 18997e2, which holds
the signed-off slice of run kva_slice 09 and the routed top of run kva_top 17,
with two threads for every view session and the sign-off. The GDS and the slice
abstract and timing views are the flow's own results, copied. The netlists, the
resolved SDC, the top's abstract and the top's Liberty are written by
``flow/common/final_views.tcl`` and ``flow/common/timing_view.tcl``, and the
SPEF comes from ``signoff run ... --only parasitics``. The target ends with
``flow/common/check_views.py`` on all 30 files.

What we found
-------------

The sign-off extracts each level once, because the kit has one set of RC rules,
and writes the same SPEF under every corner's name. The six SPEF files of the
top's run have one sha256, as do the slice's three, and kva_top 17's report
already gave the same wire capacitance (213.2 pF) at all six corners. The views
keep one file a corner so that the chip's scripts need no change if the kit
gains corners. The top's parasitics run took 825 s and passed its 6 items, since
it also times every mode and corner to see that each loaded net is annotated.
The 208 drivers without parasitics at the top are the eight unread AXI inputs,
38 tie cells and 162 unused FIFO macro outputs, none of which drives a load.

The abstract writer merges each layer's metal into obstructions that cover the
pins on that layer. On the top that covered 5,243 of its 5,251 pins, so the
chip's router could not reach them. The top's abstract is therefore written
twice, merged and as drawn, and ``flow/kva_top/open_slice_pins.py``, which does
the same for the slice abstract in the top's flow, cuts the obstructions back
from every pin and puts the other nets' metal back into the cuts (1,315
obstructions cut, 460 shapes put back). The check then finds no covered pin.
The slice abstract that make writes today covers 1,051 of its 1,053 pins, so
``make views`` fails on that one file until the slice abstract that leaves every
pin reachable lands. Every other view of both levels passes.

Each port budget counts from the mean arrival of its clock at the level's own
registers. The top's timing sessions print that mean for each clock, which the
integration notes give to the chip team:

================ ========= ========= =========
Clock, top       SS (ps)   TT (ps)   FF (ps)
================ ========= ========= =========
clk_eng          708.0     610.5     560.6
clk_cfg          828.3     707.5     644.4
clk_cxl          202.1     156.4     131.8
clk_mc0 to 7     none      none      none
clk_scan, shift  754.2     634.2     571.6
================ ========= ========= =========

The rising edge of ``clk_cfg_out`` reaches its pin at 667.4 to 762.9 ps at SS
and 529.5 to 603.5 ps at FF, ahead of the register block's mean. clk_mc reaches
no register of the top, which is the cause of the pending 'tool:' row on the
channel ports. The top's functional views give a smallest clk_eng period of
1,065.2 ps at SS, 839.6 ps at TT and 731.7 ps at FF, in line with the setup
misses of kva_top 17 (-233 ps at SS, -6 ps at TT).

The slice's delivered Liberty comes from the flow's extraction, as the top's
flow and sign-off read it. Written again from the sign-off's SPEF with
``timing_view.tcl``, its 3,396 arcs moved by -11.1 to +10.0 ps at SS (mean -0.1)
and -5.1 to +7.3 ps at FF at the first point of each table, the largest on the
scan inputs, and its smallest clk_eng period from 800.1 to 793.4 ps at SS.

While gathering the memories' facts for the integration notes we found where
the top's M4 DRC markers of kva_top 17 come from. All 516 M4.S.2 and 130 M4.W.5
markers lie at x = 17.3 and 35.6 to 35.7 um, within y 30 to 205 um, which are
the pin edges of the two columns of FIFO macros (9.018 + 8.36 and 27.378 +
8.36 um). The top reads the kit's own ``fakeregfile_128x64`` abstract, in which
``flow/common/trim_macro_lef.py`` finds 79 M4 supply bar ends closer than
40 nm to a signal pin (105 pairs, 24 and 34 nm apart), the fault that the
slice's memory copies were made to cure. Laid over the ten placed macros (FN),
the abstract's M4 shapes meet the markers as below:

============ ======= =============================================
Rule         Markers Touching, within 30 nm
============ ======= =============================================
M4.S.2       248     a VDD bar and a signal pin
M4.S.2       268     a VSS bar and a signal pin
M4.W.5       99      a signal pin only
M4.W.5       31      a signal pin and a supply bar
============ ======= =============================================

A trimmed copy should cure the spacing markers. The width markers sit on the
signal pins, where the top's wires join them, and may need more. We have not
built the top with a trimmed copy.

Times
-----

================================================ ==========
Step                                             Minutes
================================================ ==========
make views from no views, both levels            24.2
of which the top's sign-off parasitics run       14.8
of which the slice's sign-off parasitics run     6.5
make views with every stage unchanged            0.5
================================================ ==========

Each of the top's six Liberty sessions took about 25 s and 1.3 GB, and each
netlist and SDC session well under a minute. The stages after the top's
placement run the slice-pin copy of the top's flow each time (about 10 s), as
``make routed-top`` does.

The check seen to fail
----------------------

``check_views.py`` was given these bad views of the top, all in one call, and
failed on each with exit 1:

=============================================== ==========================================
Bad view                                        Result
=============================================== ==========================================
empty netlist                                   empty
Liberty file not there                          missing
Liberty cut after 500 kB                        no cell kva_top
text in place of the GDS                        no GDS header or no structure
the slice's SPEF under the top's name           not the SPEF of kva_top
SDC without its create_clock lines              no clock
netlist with the kit's cell names changed       no kit cell
the top's merged abstract                       5243 of 5251 pins under an obstruction
=============================================== ==========================================

With one shift-mode Liberty of the top emptied in the build, ``make views``
left every stage as it was and failed on that file, because a stage counts an
empty output as present. Called without files, the check prints its usage and
exits 1.

Each written SDC was read back at SS on the sign-off's SPEF, beside the
committed SDC of the same mode, in one session each. Both give the same worst
slack, and at the top the same figures as the sign-off's run of kva_top 17:

================ ========================= =========================
Level and mode   written SDC, setup / hold committed SDC, setup / hold
================ ========================= =========================
kva_top, func    -232.2 / -151.7 ps        -232.2 / -151.7 ps
kva_top, shift   +2,664.8 / -67.3 ps       +2,664.8 / -67.3 ps
kva_slice, func  +10.9 / +23.8 ps          +10.9 / +23.8 ps
kva_slice, shift +4,571.3 / +13.5 ps       +4,571.3 / +13.5 ps
================ ========================= =========================

The first build ran as two make calls. We then removed every view and ran
``make views`` once more from nothing. All 30 files came out byte for byte as
before but for the date line of the SPEF files. The netlists without supplies
also equal the final stage's own ``final.v`` of each level.

What was not checked
--------------------

The top's abstract has not been read by a router or compared with the GDS, and
its Liberty has not been timed in a chip-level session against the sign-off's
own figures. The written SDC was read back only at SS. The GDS files
are the flow's, unchanged, and were not checked again. The top has not been
built with a trimmed copy of the FIFO macros' abstract.
