kva_top 09: shift-mode views of the slice
=========================================

The slice's timing views were written in functional mode only. There its three
clk_mc chains end on clk_mc flops, so the view gives ``scan_out[9]`` to
``scan_out[11]`` arcs from the clk_mc pin. In shift mode the top holds the
channel clocks low, and the slice's clock mux moves those flops onto clk_eng,
which the functional view cannot show. The early run of the top therefore left
24 scan outputs of the slices untimed in shift mode::

    OPEN  constrained  18 of 19 items passed, 248 s
            fail endpoints/shift: 24 endpoints are unconstrained: scan_out[10], scan_out[11], scan_out[21], scan_out[22], scan_out[23] and 19 more

The abstract step now takes a mode (``VIEWS_MODE``). ``make views-slice`` runs
it for the functional views as before and then, as a stage of its own, once for
each of SS, TT and FF from ``constraints/kva_slice.shift.sdc`` without its
``set_driving_cell`` line, each corner in its own session. The shift views are
``kva_slice_shift_SS.lib`` and so on beside the functional ones, and the LEF
is written only once, by the functional SS session. The functional views came
out byte for byte as before, and the top's flow reads only those, so a change
to the slice's shift SDC does not rebuild the top. In the shift views all 1,047
arcs of the slice hang on ``clk_eng``, where the functional view has 561 on
``clk_mc``.

Sign-off picks a block's Liberty by corner name or role, and each mode can
have corners of its own. ``signoff/kva_top.toml`` therefore lists six corners
and times shift mode at WC, TC and BC, the kit's other names for SS, TT and FF,
where the slice is given its shift views. The run's shift sessions read the SS
cell libraries with ``kva_slice_shift_SS.lib`` at WC and the FF ones with
``kva_slice_shift_FF.lib`` at BC. Setting a variable per mode in the path did
not serve, because macro paths take the configuration's ``[vars]`` only.

``signoff run signoff/kva_top.toml --early build/kva_top/placed.def --out
build/so-early-top``, on the placed top of this build:

===================== ========================= =========================
Figure                Functional views only     With the shift views
===================== ========================= =========================
constrained           open, 24 shift endpoints  passes but for the row
timed endpoints       69,551                    74,039
exceptions, sdc       pass                      pass
verdict               PARTIAL                   FAIL on the stale row
===================== ========================= =========================

The 4,488 added endpoints are the slices' clk_mc arcs, now timed against
clk_scan in shift mode. The only failure left is sign-off's request to drop
the row::

    FAIL  constrained  19 of 20 items passed, 243 s
            fail pending/endpoints/shift: nothing fails under the pending row early/kva_top:constrained:endpoints/shift: remove the row

The row ``early/kva_top:constrained:endpoints/shift`` can therefore go. The
comment in the top's shift SDC on the slices' clk_mc pins describes the
functional view and is now out of date.

Not run: a whole run of the top on these corners, so the corners, power and
record checks have not yet seen the six-corner list.
