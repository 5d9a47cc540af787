bench 08: the testbench in four states
======================================

The testbench checks the top's control outputs for unknown values once the
power-up reset is over, but the sign-off runs it in Verilator, in two states,
where those checks can never fail. ``make xcheck`` now runs the same testbench
on the RTL in the four-state simulator: the xcheck test on seeds 1 to 8, then
each of the twelve runs of ``designs/kva_top.json`` once on seed 1. A run
passes only when the simulator exits with 0 within the bench's 40 s, its last
bench line is ``BENCH PASS`` and no line says ``BENCH FAIL``. The target is part
of ``make check`` and of the checks that ``make signoff`` runs after the whole
sign-off. The slice's bench in ``designs/kva_slice.json`` is the same top-level
testbench with the same twelve runs and no xcheck run, so there is no slice
target.

Results
-------

``make xcheck`` on e1b8c14 passed every run, in 29 s of wall time on a shared
machine (load about 10 on 15 cores), 63 s of CPU and 0.57 GB at most::

    PASS  xcheck seed 1: 0.6 s, ended at 937.248 ns
    PASS  misses seed 1: 3.0 s, ended at 22220.640 ns
    four-state runs: 20 passed, 0 failed

========================= ========== ================ =====================
Runs                      Passed     Time per run     Simulated
========================= ========== ================ =====================
xcheck, seeds 1 to 8      8 of 8     0.5 to 0.6 s     876 to 978 ns
bench runs, seed 1        12 of 12   0.9 to 3.0 s     3.6 to 28.1 us
========================= ========== ================ =====================

The RTL needed no change. The only trouble was the timescale. The testbench
sets none and its clocks' half periods are fractions of a ns, so the simulator
stopped at time 0 on a zero-delay loop until it was given 1 ns/1 ps
(tools/README.rst, Four-state runs).

A control output without its reset
----------------------------------

In a copy of the tree under ``build/`` we took ``axi_bresp <= RESP_OKAY`` out
of the reset branch in ``kva_axi_regs.sv``, so that the write response status
stays unknown until the first write is answered. ``make xcheck`` in the copy
failed every run, first at the clk_cfg_out edge after the checks are enabled
(62.8 to 70.3 ns on the eight seeds), and exited with 2::

    FAIL  xcheck seed 1: BENCH FAIL at 69.472 ns: AXI output unknown: awready 1 wready 1 arready 1 bvalid 0 rvalid 0 bresp xx rresp 00
    four-state runs: 0 passed, 20 failed

The two-state bench probes (``flow/common/bench_probes.sh``, Verilator with
``--x-initial unique``) passed all twelve runs on the same copy in 4 minutes.
The copy was not committed.

The other ways a run can fail were each shown once in the same way, with
``XCHECK_SEEDS=1``:

=========================================== ===========================================================
Bad input                                   What the target printed
=========================================== ===========================================================
simulator not on PATH                       ``FAIL  xcheck seed 1: no BENCH PASS, exit 127``, then the
                                            shell's "not found" line, 0 of 13 passed
xcheck test waits forever, watchdog off     ``FAIL  xcheck seed 1: no end after 40 s``, 12 of 13 passed
pass line printed as ``BENCH END``          ``FAIL  xcheck seed 1: no BENCH PASS, exit 0: BENCH END``,
                                            0 of 13 passed
=========================================== ===========================================================

What the unknown-value checks cover
-----------------------------------

The port models and the testbench module check these outputs at each edge of
their clock. The checks start when the bring-up has seen ``cxl_req_ready``
high after the power-up reset and eight more clk_eng cycles, and they stay on
through the resets of the later runs. In a scratch copy that printed both
times, the checks came on 16.2 to 18.1 ns after the last reset release in the
functional runs and 192 ns after it in the shift-mode run.

========================================== ================================================
Outputs                                    Checked while
========================================== ================================================
``cxl_req_ready``, ``cxl_rsp0_valid``,     ``rst_cxl_n`` and ``rst_eng_n`` are released
``cxl_rsp1_valid``
``mcN_req_valid``, ``mcN_req_write``,      that channel's ``rst_mcN_n`` is released
``mcN_req_last``, ``mcN_rsp_ready``
``axi_awready``, ``axi_wready``,           ``rst_eng_n`` is released
``axi_arready``, ``axi_bvalid``,
``axi_rvalid``, ``axi_bresp``,
``axi_rresp``
``clk_cfg_out``, ``scan_out``              ``rst_eng_n`` is released
========================================== ================================================

The status, host and tag fields of ``cxl_rsp0_data`` and ``cxl_rsp1_data``
(bits 64 to 87) are not in the unknown-value checks. In a copy in which the
status of lane 0 was forced unknown, the scoreboard failed all 13 runs of
seed 1, each on a table response (``response X/0000000000000342 to tag
00000002 ...``), because it compares the status with the model's. By our
reading of the scoreboard, though, an error answer's status and every
response's host are compared with ``!=``, which an unknown value passes, and
an unknown tag reads as 0. We did not run those cases. The data buses (``mcN_req_addr``,
``mcN_req_data``, the value field and ``axi_rdata``) are not checked either.

Not checked
-----------

An output that is unknown only between the power-up release and the start of
the checks is not seen. The twelve bench runs were run on seed 1 alone.

The RTL of 98c16ea, which clears the FIFO write pointers on their clock while
the reset is held, also passed all 20 runs (30 s) in a copy of the tree. That
change is not on this branch, so the figure holds for that commit's RTL alone.
