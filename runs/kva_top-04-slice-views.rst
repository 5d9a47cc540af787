kva_top 04: slice views for the top
===================================

The abstract step writes the slice's LEF and one Liberty timing model for each
of SS, TT and FF from the placed slice, each corner in its own session, from a
copy of the slice's SDC without set_driving_cell.

The slice keeps its own wires off M6 over the 16 um spine band with a routing
obstruction. write_abstract_lef passed that obstruction on as an M6 OBS over the
whole band, which would have closed it to the top's spine buses. The step now
drops the block's M6 obstructions in its own session before writing the LEF.
In the written abstract of the 186.84 um slice the M6 OBS now ends at 169.5 um,
below the band, which starts at 170.8 um.

The models' late clock-to-output arcs are longer than the slice's own timing
on some outputs:

===================== ============= ============ ================================
Output                early arc, ps late arc, ps slice's own report, late, ps
===================== ============= ============ ================================
mc_req_addr[0]        105           488          216 (stand-in of this branch)
idle_state            54            248          not checked
mc_req_valid          140           251          not checked (flow branch stand-in)
===================== ============= ============ ================================

The outputs affected come from flops with an asynchronous reset or share a net
with one, so the model seems to count the reset's path to the output. This has
not been proved. Until it is, the top reads those outputs late by up to 380 ps.
A model written before the clock tree also takes its minimum pulse width from
the unbuffered clock net (1,690 ps on clk_mc). It passes the top's checks but
is meaningless, and it goes away once the views are written from the slice
after its clock tree.
