kva_top 01: floorplan and power grid
====================================

The first floorplans of the top were built from the plan's regions, first on a
stand-in slice abstract of 200 x 136 um and then on the abstract that our
abstract step writes from the placed slice (200.016 x 186.84 um at the time of
this run). Every size is derived in the floorplan script from the slice's LEF
and the plan's margins, so the die follows the slice outline: 894.08 x 397.98 um
with the current slice, against the plan's 894 x 296.

Three things had to change after the first run:

* Rounding the column pitch and the spine up to whole sites and rows made the
  channels 12.042 um and the spine 12.15 um wide, over the 12 um limit. Both
  are now rounded down.
* With M9 straps every 10.8 um some bump pads covered only one strap of their
  rail. The pitch is now 8 um, so two straps of each rail pass under every
  16 um pad, and the bump script stops when a pad covers fewer than two.
* Plain OpenROAD's check_power_grid failed on VSS (37 taps of the bottom row
  unconnected) because the core reached the die edge, and on VDD because the
  grid had no terminals. The core now stops 1.08 um inside the die and the M9
  straps are the top's supply pins. Both grids pass in the layout tool and OpenROAD.

The slice abstract has its spine pins on its north edge, while the plan puts
the inner edge at the south of the slice's outline (north row R0, south row
MX). The script reads the pin side and turns the rows the other way round
(north row MX, south row R0), with a note in the log.

========================================== ================ ================
Item                                       first run        this run
========================================== ================ ================
column channel, spine (um)                 12.042, 12.15    11.988, 11.88
M9 straps of a rail under a pad (least)    1                2
bump pads VDD / VSS                        108 / 85         144 / 119
feed points VDD / VSS                      1288 / 1080      2304 / 1904
check_power_grid (OpenROAD)                fails            passes
========================================== ================ ================

The bump check was seen to fail on a bad input: with the VSS M9 straps
removed in a scratch session it stopped with "the VSS bump at 50.0 50.0 um has
no M9 strap of its net under its pad". pdngen still warns 44 times (PDN-0110)
where M7 straps graze the slices' west edges; the drop itself is unchecked
until sign-off's ir check runs with build/kva_top/power_sources.toml.
