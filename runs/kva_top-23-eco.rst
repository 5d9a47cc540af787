kva_top 23: the ECO stage, the FIFO macros' M4 and the opened slice abstract
============================================================================

.. image:: kva_top-23.png

This run takes the routed top of kva_top 17 through three changes. The slice
abstract that every stage reads is now cut back from the slice's pins, the FIFO
macros are drawn from a copy of their LEF that meets the M4 rules, and a new
ECO stage between the routed and the final database repairs slew and
shift-mode hold on the sign-off's parasitics. The layout was built in this
branch's build with four threads, from the views stage on, by ``make
routed-top`` and ``make gds-top``. Its floorplan and placement read the new
abstract and LEF copy, so the placement differs from run 17 (71,494 against
71,433 components), and the routed top came out 41 ps worse at SS before any
ECO.

Slice abstract
--------------

The views stage writes the slice's merged abstract beside its metal as drawn,
and ``open_slice_pins.py`` cuts the merged obstructions back from every pin,
as the router's run-time copy of run 14 did. That file is now
``kva_slice.lef`` itself, so the top's stages, the GDS merge, the sign-off and
the hand-off read one abstract. Written from the slice of this build, it was
byte for byte the copy that run 17 had been routed with.

The sign-off's routing check of run 17's layout against it (``--only
routing``, 903 s) found only the trunk's three M7 findings, where the merged
abstract had given 1,114 more. On the ECO layout below (first round) every item of
the check passed.

That abstract still left out each pin's own wire between the pin and the cut
obstruction. The last commit of this run puts that metal back as more of the
pin. Against it, the routing check of the final layout below finds two shorts
of top nets over the slices' pin wires, which the abstract without it hid::

    fail shorts: 2 shorts: net16824 to net5259 on V5 at 217.644 125.441 um,
      net15084 to net6997 on M5 at 659.244 232.303 um

(``u_slice0/scan_out[8]`` and ``u_slice2/mc_req_data[174]``). The same run's
rules item did not finish, because one tile's checker was killed for memory.
The top has not been routed again with this abstract.

FIFO macros' M4
---------------

The 516 M4.S.2 and 130 M4.W.5 markers of run 17's whole sign-off stand at the
FIFO macros' pin edges (x = 17.33 to 17.38 um and 35.69 to 35.74 um). The top
streamed the macros' GDS from the kit's own abstract. The sign-off reads the
pin shapes (datatype 251) as metal, and there the M4 supply bars end 24 nm
from the signal pins, under the 40 nm spacing. ``stream_gds.py`` drew the bars
back on the drawing datatype only. Each signal pin is also 24 nm long, and an
unloaded read-data output (162 of them on four macros) keeps that stub alone,
under the 44 nm width. The slice's memories had shown the first fault and read
copies with the bars drawn back since then.

Every stage of the top, the GDS and the sign-off now read one copy of
``fakeregfile_128x64.lef`` in which ``lengthen_macro_pins.py`` draws each
signal pin 48 nm into the macro and ``trim_macro_lef.py`` draws the bars' ends
back to 40 nm from it (0.088 um from the pin edge). The M4 shapes of the GDS,
with the drawing and pin datatypes merged as the sign-off reads them, were
read with KLayout at every marker of run 17 and along every pin track of the
ten macros:

================================================ ============== ==============
M4 at the FIFO macros                            kva_top 17     kva_top 23
================================================ ============== ==============
M4.S.2 markers with a gap under 40 nm there      516 of 516     0 of 516
M4.W.5 markers with M4 under 44 nm there         130 of 130     0 of 130
pin tracks with a gap under 40 nm                640 of 2,540   0
pin tracks with M4 under 44 nm wide              170 of 2,540   0
================================================ ============== ==============

The sign-off's drc check was not run on this layout. It takes most of two
hours at the top, and the build's disk had 16 GB free, under the 20 GB that it
needs.

ECO stage
---------

The route stage now sets the trunk's local delay chains on extracted wires,
which the final stage did before, so the trees stand as they will. ``make
parasitics-routed-top`` runs the sign-off's extraction on the routed DEF
(``-D layout=routed --only parasitics``, 576 s), and ``eco.tcl`` reads that
SPEF before the constraints, as the sign-off does. On run 17's final layout
the router's own extraction read the shift trees far from the sign-off:

============================= ============ ============ ============
Worst slack, run 17 (ps)      router RC    sign-off RC  sign-off
============================= ============ ============ ============
setup, func, SS               -225.8       -232.2       -233
hold, func, FF                -104.8       -104.8       -105
hold, shift, SS (WC)          -137.5       -71.0        -68
hold, shift, FF (BC)          -39.0        -107.4       -108
============================= ============ ============ ============

Each mode is timed at SS, TT and FF as a mode of its own. The port budgets are
set against the mean clock arrival when the constraints are read, and read once
for both corners they missed the sign-off's channel-input hold by up to 35 ps.
Slew is repaired with the case analysis of scan_en and scan_mode lifted,
because the timer gives a constant net no slew, while the sign-off judged the
test-enable net of two clock gates at 0.380 ns (``rebuffer8/A``). Hold is
repaired in every mode with a 10 ps margin, and the functional modes hold
setup at SS. clk_cfg_out is a forwarded clock in the functional mode, which
hold repair leaves alone, so one RVT buffer goes ahead of its port buffer.
The timer reads that port about 80 ps worse than the sign-off.

Three rounds were built. Round 1 timed SS and FF in one mode each, left the
register block's shift paths into clk_eng flops alone and aimed at 5 ps. Round 2
added TT and repaired shift mode whole, and was not signed off. Round 3, the
committed stage, reads each corner as a mode of its own:

============================= ================ ================ ================
Sign-off                      kva_top 17       round 1          round 3
============================= ================ ================ ================
setup, func, SS               -0.233 ns, 1,297 -0.275 ns, 1,703 -0.277 ns, 1,779
setup, func, TT               -0.006 ns, 9     -0.062 ns, 77    -0.064 ns, 83
hold, func, SS / FF           -0.152 / -0.105  -0.152 / -0.105  -0.152 / -0.105
recovery, func, SS            -0.102 ns, 2     met              met
hold, shift, WC               -0.068 ns, 19    -0.038 ns, 12    -0.034 ns, 12
hold, shift, TC               -0.050 ns, 1,265 -0.044 ns, 1,136 -0.034 ns, 576
hold, shift, BC               -0.108 ns, 2,358 -0.083 ns, 2,310 -0.050 ns, 2,082
output hold, shift, WC        -0.006 ns        +0.076 ns        +0.078 ns
electrical                    3 pins over      met              met
hold buffers of the ECO       --               4,117            6,660
router violations, final      1                0                0
============================= ================ ================ ================

Round 3 is ``signoff run signoff/kva_top.toml --only slack,electrical,clocks
--out build/so-eco-3 -j 4`` (1,456 s), round 1 the same into build/so-eco-1.
The setup loss against run 17 comes from the new placement: the ECO stage read
-274 ps at SS before its repair and -253 ps after it, on its own extraction.
The shift-mode hold left is the channel inputs into the slices
(``mc0_rsp_valid`` to ``u_slice0/mc_rsp_valid``, all 2,048 ``mc*_rsp_data``
bits at BC, ``rst_mc*_n``) and two scan inputs at BC by 8 ps. Their pads stop
at the functional setup of the same inputs, and the register block's paths into
the hash, which missed by 83 ps at BC in round 1, now meet. The route stage
leaves 12 non-rectangular trunk shapes on M6, and the ECO's detailed route
clears them.

Run times with four threads: views 1 minute, synthesis to the tree stage 4,
route 17 (with the chains on extracted wires), the sign-off's extraction 10,
ECO 7 (13 GB at its peak with six modes, 4.7 GB with two), final and GDS 3.

Not checked
-----------

The sign-off's drc, lvs and the other checks of a whole run were not run on
this layout. The clocks check of round 3 had not ended at the time of writing.

The build was then made again from the views stage with the last commit's
abstract (``make routed-top``, 37 minutes). Its placement differs once more
(71,660 components), the route and the ECO's detailed route leave no router
violation, and the ECO stage read setup at SS at -425 ps before its repair and
-427 ps after it, on the sign-off's extraction, against -274 and -253 ps on
the first layout of this record. Shift hold there read -52, -55 and -55 ps at
SS, TT and FF after the repair. That layout has had no sign-off check, and the setup loss of its
placement is not yet understood.
