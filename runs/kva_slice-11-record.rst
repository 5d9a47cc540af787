kva_slice 11: whole sign-off of the reshaped slice, recorded
============================================================

The reshaped slice of run kva_slice 10 (177.012 by 121.77 um, the tree
builder's clk_eng tree with each macro behind a buffer of its own, the ECO
stage) was signed off whole with ``signoff run signoff/kva_slice.toml -j 4
--out build/signoff/kva_slice --record`` on main's build of commit 89abd7a,
in the folder where the top's levels check looks for it. The run's figures
replace the slice's rows in runs/signoff.csv, which kva_slice 10's whole run
had failed against by 2.3% of wire length.

It took 70 minutes beside the top's flow and the landing run::

    PASS  slack        48 of 48 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS kva_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================== ================ ================
Figure                         kva_slice 09     kva_slice 11
============================== ================ ================
Die (um2)                      21,439.7         21,554.8
Cell area (um2)                9,190.1          9,180.9
Setup at SS (ns)               +0.011           +0.006
Hold at FF (ns)                +0.006           +0.010
IR drop                        0.44%            0.47%
Wire length (um)               346,959          339,145
clk_eng latency / skew (ns)    --               0.262 / 0.024
============================== ================ ================

The sign-off's clk_eng latency counts only the slice's registers, not the
macros' clock pins, so its 24 ps of skew is below the 41 ps that run
kva_slice 10 measured over every flop and macro pin. The first attempt at this
run, earlier the same day, failed its coverage check on one run of the
workload test (``BENCH FAIL at 202.942 ns: line 000000000 on channel 2``,
then answers to tags with no request outstanding), while the same check run
alone passed 3 of 3. It was stopped and run again, and the second whole run
passed coverage. The cause of the failed run was not found, so it stays
listed here as an open weakness of the testbench or of the slice's start-up.
