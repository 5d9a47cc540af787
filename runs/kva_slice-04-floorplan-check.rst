kva_slice 04: the floorplan check on a spoiled slice
====================================================

The floorplan check (``flow/common/check_floorplan.tcl`` with the slice's
targets in ``flow/kva_slice/check.tcl``) holds a placed slice to its outline
width, utilization, macro keep-outs, the M6 spine band, pin sides and layers,
supply pins, macro orientation, routing layers and scan flops. To see it fail,
we took the placed one-lane slice of kva_slice 03 and, in a scratch session,
turned the west outer data macro from MY to R0, moved ``req_flush`` to the
south edge and removed the M6 blockage over the spine band.

============================ ========= =========
Check                         Placed    Spoiled
============================ ========= =========
outline                       pass      pass
utilization                   pass      pass
keepout                       pass      fail
spine_band                    pass      fail
pin_sides                     pass      fail
supply_pins                   pass      pass
macro_orientation             pass      fail
routing_layers                pass      pass
scan_flops                    pass      pass
scan_chains                   open      open
exit code                     0         1
============================ ========= =========

Lines from the spoiled run::

    FAIL keepout: 682 cells within 1.0 um of a macro _061944_ _061946_ ...
    FAIL spine_band: blockage over the band: no, 0 supply wires or pins on M6 inside it
    FAIL pin_sides: 1051 pin shapes, 1 off their edge or layer {req_flush (south, M5)}
    FAIL macro_orientation: 5 macros in 1 lanes, faults: {lane 0: 1 facing east, 3 facing west}
    FAIL: 4 checks failed

The turned macro moved over its neighbours' rows, which the keep-out check
caught as well. Each check that cannot run (a missing object, an error in
the script) counts as a failure. The scan chain check stays open until the
chains are stitched, and then counts open scan inputs.
