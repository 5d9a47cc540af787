kva_top 26: merged obstructions on the slice pins' ends (taken back)
====================================================================

.. image:: kva_top-26.png

The routed top of run kva_top 25 has no router violation, but the sign-off's
routing check still finds 16 end-of-line faults, two at mc_req_data[90] of
every slice. That pin's wire ends 0.023 um past its window, and the merged
abstract joins the end to metal 0.072 um away in one obstruction (27.744 to
27.840 um by 0.204 to 0.227 um) that lies on the pin's end and is not wholly
drawn metal. This run tried putting every merged obstruction that lies on the
end of a narrow pin shape, and is no wider than the pin's window, back in as
the drawn metal under it, the pin's part joining the pin (commit "Put a merged
obstruction on a slice pin's end back as the drawn metal under it", 537 pin
ends), with no hole filled within a spacing of a pin shape. The abstract still
covered every drawn shape of the slice. The top was built as in run 25, from
run D's placed DEF with ``make final-top`` and four threads.

The change made the check worse, and it was taken back (commit "Take back the
rebuild of merged obstructions on slice pin ends as drawn metal"). Each pin's
wire now ended on drawn metal 0.023 um further in, where other metal, 0.072 um
to the side, stands within the end's keep-out::

    OPEN  routing      4 of 6 items passed, 832 s
    fail rules/Lef58EolKeepOut/M5: 32 in .../so-route26/routing/violations.txt:
      inst:u_slice0 and net13951 at 82.848 261.403 um, ...
    fail rules/Rect_Only/M6: 3 in .../so-route26/routing/violations.txt:
      clk_trunk_west_half_net at 379.408 140.544 um, ...

================================== ============== ============== ==============
Figure                             kva_top 24 (D) kva_top 25     kva_top 26
================================== ============== ============== ==============
Overflow, first / repaired         18 / 38        170 / 224      161 / 49
Router violations, route stage     852            0              1
Router violations, final           736            0              1
Sign-off routing check, faults     1,147          16             35
clk_eng setup WNS, tree stage (ps) -88.2          -133.4         -84.5
clk_eng setup WNS, final (ps)      -86.9          -116.3         -268.6
clk_cfg setup WNS, final (ps)      +126.8         -13.8          -133.9
Setup at SS, ECO after repair (ps) -164.9 (3,061) -231.0 (3,485) -268.9 (5,301)
Hold at FF, ECO after repair (ps)  +16.0          +16.0          -2.5 (1)
Cells after route                  81,417         84,933         83,210
================================== ============== ============== ==============

The one router violation left is the trunk's M6, not the abstract: over slice
1's edge band the trunk's wide wire steps down to its taper at x = 379.3 um and
leaves a shape that is not a rectangle. The route stage, the ECO stage's
detailed route and the final check each report it (``1 violations are left
after 24 rounds``). Run D had 103 such trunk markers, and run 25 none.

Timing came out far worse than in run 25, on other paths. The worst clk_eng
paths end in the west region's merge and dispatch registers
(u_merge_west.error_entry[18] at -268.6 ps, u_dispatch.request_credit[29] at
-250.4 ps), and clk_cfg misses by 133.9 ps at u_axi_regs.flush_request. The
abstracts of runs 25 and 26 differ only at the pins' ends, and their tree
stages came out 49 ps apart and their final stages 152 ps apart. One run on a
changed abstract is therefore no measure of what the filled holes cost in
timing. That cost was not measured.

Not checked
-----------

No other sign-off check ran on this layout. The build folder holds this run's
layout. Run 25's reports, final DEF and abstract were kept beside it.
