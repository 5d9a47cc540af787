Checks 03: flat timing one corner a session
===========================================

Flat timing stands in for the sign-off on the channel ports, so it must time
them the way the sign-off does. Until now one session loaded SS and FF
together and judged setup at SS and hold at both corners. With both corners
loaded, a divided or generated clock takes the slow corner's latency up to its
divider at the fast corner too, and the port budgets' reference pins are
picked once for both. The sign-off reads the constraints once for each corner.

``make flat-timing`` now runs four sessions, func and shift at SS and at FF,
each with the libraries and the SPEF of its own corner only. The SS sessions
judge setup and hold at SS, the FF sessions hold at FF, and each writes its
reports under its mode and corner. A corner other than SS or FF fails as an
input (``FAIL inputs: corner XX is neither SS nor FF``).

The new check ran on the release build of 9e46268 (kva_top 34), with the
netlists and the sign-off's SPEF of both levels from the release run, in
3 minutes for the four sessions:

================================== ================ ================
Flat timing (ps)                   Both corners     One corner a
                                   in one session   session
================================== ================ ================
clk_eng setup, SS                  +7.3             +7.3
clk_eng hold, SS / FF              +28.1 / +12.1    +28.1 / +12.1
clk_cfg setup, SS                  +55.7            +55.7
clk_cxl setup, SS                  +0.7             +0.7
clk_mc setup, SS, worst of eight   +4.3             +4.3
clk_mc hold, FF, worst of eight    +14.3            +14.3
Top to slice, setup, worst slice   +25.2            +25.2
clk_scan hold, SS / FF             -10.3 / -31.2    -10.8 / -30.0
================================== ================ ================

Every functional figure is the same, so what flat timing says about the
channel ports' 'tool:' rows holds with one corner loaded. Only the shift-mode
hold at ``mc0_req_ready`` into ``u_slice0/u_mc_side.mc_req_last`` moved, by
half a picosecond at SS and a little over one at FF, and it still misses as
the pending row says.
