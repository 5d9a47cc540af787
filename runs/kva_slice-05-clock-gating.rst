kva_slice 05: clock gates from synthesis
========================================

.. image:: kva_slice-05.png

kva_slice 03 left the cause of the missing clock gates open. Synthesis inferred
16 gates for 186 bits and reported 2,467 more enabled bits with "a late or
untimed enable", while the FIFO storage, the request and response queues and
the in-flight table kept their enable multiplexers. Cutting the design down
showed the cause. The response queue alone, with its reset straight from a
port, got 136 gates for 1,501 bits. Behind the reset synchronizer it got none,
and the same happened with the synchronizer written as a plain two-flop chain
plus the scan bypass. The bypass puts ``scan_mode`` and the reset port on the
clear of every register with a reset. With ``scan_mode`` under case analysis
and the reset ports under their set_max_delay bounds, synthesis counts that
clear as untimed, and it keeps the enable of every register behind such a
clear as a multiplexer. Timing both ports as plain inputs brought the 136
gates back, and either one alone did not.

The synthesis script now lifts the case analysis and the exceptions of
``scan_mode`` and the reset ports after reading the constraints, and times them
as inputs at 0 ps on their own clock. Layout and sign-off still read the
constraints as written. The gate is ``ICGx2_ASAP7_75t_R``, the cell the clock
gate wrapper uses, and the floorplan stage ties its test enable to
``scan_en`` like the regional and channel gates.

============================== =============== ===============
Figure                         kva_slice 03    This run
============================== =============== ===============
clock gates (inferred)         16              1,018
gated register bits            186             11,752
enabled bits left with a mux   2,467           969
cells after synthesis          56,667          38,477
registers                      15,781          15,781
area with the macros (um2)     14,626          13,111
placed cells                   65,637          45,720
placed cell area (um2)         10,353          8,763
free-core utilization          56.0%           47.4%
clk_eng worst setup (ps)       -32.0           -9.7
clk_mc worst setup (ps)        +2.0            +42.2
============================== =============== ===============

The placement column is the stage after the scan chains were stitched (see
kva_slice 06), at eight threads. Every register keeps its name and its
netlist tag, so the rtl check pairs them as before. ``make equiv-slice`` proved
the placed netlist equal to the RTL in 12 seconds:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
    mode replace, with registers free (not paired one to one), assuming inputs
    held at constants: scan_en=0

The 969 bits that keep a multiplexer are in sets that synthesis judges too
small to pay for a gate. The memories built from registers (the two crossing
FIFOs, the write-back ring and the queues) now sit behind gates, which is what
the idle-power budget counts on. The slice is now well below the 62% that its
outline was sized for. The outline was left as it is, because the top's
columns are drawn to it.

Not checked here: the idle-power figure itself, and the top's synthesis, which
runs the same script and will gain gates in the same way once it is rerun.
