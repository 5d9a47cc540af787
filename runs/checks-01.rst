Checks 01: threshold mix, channels, flat timing, clock trunk and idle power
===========================================================================

These are the physical checks that the plan's targets call for beyond the
floorplan check. Each one reads a saved database, netlist or dump of another
stage, prints a PASS or FAIL line for every item and exits 1 when any item
fails, when an input is missing, when a line of its input is not understood or
when a report it reads lacks a section. Only placed databases exist so far, so
every figure below rests on placed parasitics and is an estimate until the
levels are routed. Each check was also run once on a spoiled input to see it
fail.

The checks run at two threads (``pnr_check`` in ``tools/tools.mk``) on copies
of the CI placements in ``build/``. They take the database, netlist and SPEF
paths from make variables (``CHECK_SLICE_DB``, ``CHECK_TOP_DB``,
``FLAT_SLICE_V``, ``FLAT_TOP_V``, ``FLAT_SLICE_SPEF_SLOW`` and the like), so
the routed databases and extracted SPEF files can be given as they land.

============== ================================ =====================================================
Target         Script                           What it checks
============== ================================ =====================================================
vt-slice,      ``flow/common/check_vt.tcl``     SLVT share of the standard cells of one level, by
vt-top                                          master name, on a database or a netlist (32%)
channels-top   ``check_floorplan.tcl`` with     Gap from each slice to its nearest neighbour across
               ``flow/kva_top/check.tcl``       and up (12 um)
flat-timing    ``flat_timing.tcl``              Worst setup (SS) and hold (SS, FF) per clock and per
                                                slice boundary, top with eight slice netlists, both
                                                modes
trunk-report,  ``trunk_report.tcl``             Clock insertion and skew against the plan, SS and FF,
trunk-slice                                     and clock slew where the constraints limit it
power-dump     ``power_dump.sh``                SAIF of the RTL in the workload's full-load and idle
                                                windows, in its own folder ``build/power_dump``
idle-power     ``window_power.tcl``,            Standard-cell power at TT in each window, idle over
               ``power_sum.tcl``                full load (15%)
============== ================================ =====================================================

Threshold voltage mix
---------------------

Taps, fill, macros and the slice blocks are left out of the count, so the
share is the same from a database and from the netlist written from it.

========= ========================== ======= ======= ======= ==========
Level     Input                      SLVT    LVT     RVT     SLVT share
========= ========================== ======= ======= ======= ==========
kva_slice placed database or netlist 3,924   7,100   51,137  6.3%
kva_top   placed database or netlist 10,045  14,100  33,454  17.4%
kva_slice synthesis netlist          1,623   2,718   52,321  2.9%
kva_top   synthesis netlist          587     2,430   34,410  1.6%
========= ========================== ======= ======= ======= ==========

Placement repair moved the top from 1.6% to 17.4% SLVT. The top's netlist with
every RVT cell renamed SLVT failed at 75.5%, a slice netlist with one line of
text that is not Verilog failed on that line, and a database that does not
exist failed as a missing input.

Utilization and channels
------------------------

The floorplan check already measured utilization as the plan defines it, the
placed cells with taps and buffers over the core area that the macros leave
free, so it was not duplicated. The top's channels had no check. The floorplan
check now has a ``channels`` item, and ``flow/kva_top/check.tcl`` gives the
top's targets and names that item as the only one that applies to the top.

::

    PASS channels: 8 blocks, widest channel 11.988 um across and 11.880 um up (limit 12.0 um), faults:

With ``u_slice6`` moved 4 um east in a copy of the placed top it failed with
``u_slice5 15.988 um across``. The slice's own check runs as before (56.0% of
18,488 um2 free core at placement).

Flat timing
-----------

The top's netlist is linked with the slice netlist under each of ``u_slice0``
to ``u_slice7``, and each level's SPEF is read with ``read_spef -path`` for
every instance. Until the levels are extracted, ``flat-estimates`` writes SPEF
files estimated from the placed databases, and every run prints that its
parasitics are estimates. The clocks are ideal, because neither level has a
tree. The top's constraints stop at the slice pins, so the slices' own
exceptions between clk_eng and clk_mc, and the one-period bound from their
reset pins, are restated at the top's clock names. A session of about 600,000
instances took 35 s and 3.4 GB.

Worst slack in functional mode, in ps:

============================== ============== ========= =========
Item                           Setup SS       Hold SS   Hold FF
============================== ============== ========= =========
clk_eng                        -318.7         53.8      -3.5
clk_cfg                        398.4          14.1      1.6
clk_cxl                        299.9          -22.3     -37.7
clk_mc0 to clk_mc7             -16.9 to -24.0 51.8      19.8
top-to-slice, worst slice      -252.8         114.7     52.5
slice-to-top, worst slice      -226.0         121.7     70.7
============================== ============== ========= =========

The worst top-to-slice paths run from ``u_dispatch.req_data0`` to the request
register of slices 3 and 7 at the far end of the spine, and the worst
slice-to-top paths from ``u_response_queue.rsp_valid`` or ``rsp_data`` to the
stop queues and ``west_data``. Slices 0, 1, 4 and 5 meet setup into the slice.
The clk_cxl and clk_eng hold misses end at the write pins of the ingress and
egress FIFO macros. In shift mode setup passes everywhere and hold fails only
at the same ingress macro pin (-37.7 ps at FF). 24 items fail in functional
mode and 2 in shift mode. The check failed as a missing input with one SPEF
path pointing nowhere, and stopped before its verdict, which the target
reports as a failure, on a top netlist whose ``u_slice3`` was renamed.

Clock trunk
-----------

Neither level has a clock tree yet, and a clock without a tree fails the
report: on the placed slice the net ``clk_eng`` drives 12,642 register clock
pins. To have trees to read, we ran ``clock_tree_synthesis`` with its defaults
and BUFx4, BUFx8 and BUFx12f on copies of the placed slice and top in
``build/trial/`` at two threads. These trees are trials and no flow stage.

The slice alone, against the plan's limits for a whole clk_eng path:

=================== ============ ======= ============ =======
Clock               SS insertion SS skew FF insertion FF skew
=================== ============ ======= ============ =======
clk_eng, slice tree 280.2-308.0  27.8    170.1-190.7  20.6
clk_mc              213.2-239.8  26.6    129.2-145.7  16.5
=================== ============ ======= ============ =======

The constraints set no clock-path slew limit, so slew is not judged. With a
copy of the slice's constraints that adds ``set_max_transition -clock_path
20``, the report failed with a worst clock-pin slew of 53.7 ps.

The flat report also ran end to end on the two trial trees together. Its
figures only show that the top's default tree does not serve: clk_eng reaches
the slice sinks in 730 to 833 ps at SS (limit 650) and the top's own sinks in
2,189 to 2,813 ps, while clk_mc stays within 230 to 258 ps. It has not run on a
designed trunk, on routed levels or on extracted parasitics.

Idle power
----------

``power-dump`` builds the testbench with a wrapper module of its own
(``tb/power/kva_power_tb.sv``) on top. The workload runs once to print its
windows, and then once for each window, with a SAIF dump opened at the
window's start and the run ended at its end. The testbench needed no change.

============ ====================== ========
Window       Time (ns)              Length
============ ====================== ========
full load    7,964.75 to 10,364.75  2,400 ns
idle         10,705.76 to 11,705.76 1,000 ns
============ ====================== ========

Every register of both levels is found in the dump by its RTL name (15,781 in
a slice, 9,906 at the top). The top runs with the slices as their TT views,
which carry no power, and each slice instance runs on the slice database with
its own activity. That leaves out only the wires inside the slices as the top
drives them: a slice's inputs are driven as its own constraints say, not by
the top's real drivers. In the idle window no slice sees a clk_eng edge, so
all eight regional gates stayed closed.

=============== ============ ============ ============ ==========
Level           Full load,   Idle, mW     Idle         Idle over
                mW                        leakage, mW  full load
=============== ============ ============ ============ ==========
kva_top         16.620       2.207        0.227
each slice      21.58-22.19  0.146-0.151  0.077
both levels     191.488      3.397        0.846        1.8%
=============== ============ ============ ============ ==========

The figure is an estimate on placed parasitics, at TT with the SRAMs' typical
models (the only ones they have), and it counts no clock tree, because the
levels have none. The trees matter most here, since the trunk and the top's
local trees keep running while the gates are closed. With the trial trees of
the trunk report the same windows give 25.7 mW idle over 314.0 mW, 8.2%, most
of it the top's untuned default tree (19.4 mW of internal power while idle).
The figure that decides needs the designed trunk and the routed levels.

A dump whose idle window was the full-load one failed both the gate check
(0 of 8 slices without clk_eng) and the limit (100%). A dump with one line
that is not SAIF failed on that line, and a run with no dump failed as a
missing input.

Not checked yet
---------------

* Routed databases and extracted SPEF files, for every check above.
* The trunk report on the designed trunk and slice trees, and clock slew,
  which no constraint limits yet.
* Power and timing with scan chains stitched.
