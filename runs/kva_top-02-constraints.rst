kva_top 02: constraints against the early sign-off check
========================================================

The functional and shift constraints were brought to a passing early check
(``signoff run ... --early``) in four rounds, first on a stand-in of the top
and then on the top RTL with the slice's timing views.

========================================== ======================================= =========================================
Finding                                    Cause                                   Change
========================================== ======================================= =========================================
exceptions: 2 without a reason             set_case_analysis under a bare label    a reason right above each
constrained: 64 inputs without a delay     scan_in reaches the slices in func      clk_eng delays of 40% of the period, and
                                                                                   a func entry for scan_in and scan_out in
                                                                                   the project's sign-off configuration
rst_eng_n to every flop, -267 ps           a bound from the reset ports with no    bound only into the synchronizers, the
                                           end ran through the scan bypass         stage flops and the first stages' D pins
note: false paths inside one clock         crossing bounds ended on whole cells,   crossing bounds end on sync_stage1 D pins
                                           so they took the synchronizers' own
                                           recovery checks
shift: 8 clock pins without a clock        the slice view shows clk_mc as a clock  clk_mc ports held low in shift mode
========================================== ======================================= =========================================

With the real slice views and the top RTL, the early check now reads::

    PASS  exceptions   3 of 3 items passed
    PASS  sdc          30 of 30 items passed
    PASS  constrained  19 of 19 items passed
    SIGNOFF PARTIAL kva_top (not signed off): 4 passed

That run used a scratch sign-off configuration, since the project's
signoff/kva_top.toml is not written yet. It needs the func budget of the scan
ports, which the locked limits give only in shift mode. On the flow branch's
stand-in slice, whose mc_rsp_ready is tied high, constrained also failed on
eight unconstrained mcN_rsp_ready outputs. The real slice does not show this.
