kva_slice 09: whole sign-off passes
===================================

The slice was rebuilt from main at e1cb95a, after the testbench's start from any power-up
state and the lane's assertions taking their reset, and the whole sign-off ran
on it with ``--record`` and four cores (``signoff run signoff/kva_slice.toml
--record``), while other runs shared the machine. It took about 70 minutes, most
of it in the gate-level runs, DRC and mutants. The verdict::

    PASS  drc          3 of 3 items passed, 3765 s
    PASS  gatesim      22 of 22 items passed, 3806 s
    PASS  mutants      2 of 2 items passed, 4174 s
    SIGNOFF PASS kva_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==================== ===========
Figure               Value
==================== ===========
setup slack, SS      +11.3 ps
hold slack, FF       +6.4 ps
synthesized cells    38,472
cell area            9,190 um2
core area            20,781 um2
power                29.1 mW (estimate: typical-only SRAM models)
==================== ===========

runs/signoff.csv holds the 22 figures as this run wrote them. The slice is
signed off at this level. The top, which holds the eight slices, is not.
