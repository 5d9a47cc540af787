kva_top 19: one engine reset synchronizer at the root
=====================================================

Recovery missed by 102 ps at SS on the routed top of kva_top 17, from the
``rst_eng_n`` port to column 3's reset synchronizer. Each column sampled the raw
reset in a synchronizer of its own at the far end of a 900 um wire, and the
functional constraints bound that wire to one clk_eng period, which it could
not meet. The RTL is frozen, and this change rests on that report line of
kva_top 17 and on row 16 of the design review.

Change
------

``rst_eng_n`` is now synchronized once, by the root synchronizer in the clock
root, and only that synchronizer's first stage samples the raw release. The
release reaches the west region and every column through exactly four more
clk_eng stages. Each column holds one stage on the spine, which feeds the next
column, and pads its own release to the same depth, and the west region has
four stages beside the root, so every column leaves reset in the same cycle.
Every stage is cleared by the port, so assertion stays asynchronous. The
stages are written in the top rather than in ``kva_reset_sync``, which the slice
shares, so that the slice's RTL and its passing sign-off stay as they are.

================ =============================================== =====
Release          Stages                                          Flops
================ =============================================== =====
west region      ``west_release_stage[0:3]``                     4
column c         ``g_column[c].u_reset_sync.release_stage[c:3]`` 4 - c
================ =============================================== =====

The column stages keep the ``g_column[c].u_reset_sync`` scope, so the floorplan
fixes them in the spine at their slices' reset pins as before (``column 0: 6
reset synchronizer cells fixed at x 101.68 um``), and the column resets still
leave by ``u_bypass_mux``, which puts the port through in scan mode. The stages
have an asynchronous clear and stay plain flops, so no chain holds them and
the stitch needed no change. The count is even, so the clk_cfg divider, which
still releases from the root synchronizer, is two whole clk_cfg periods ahead
of the engine control's ``cfg_phase``, which keeps following it.

The functional constraints bound the raw reset's wires to the release stages
to two periods instead of one. A stage's data input is the stage before it,
which holds 0 for at least two edges after the root's first stage samples the
release, so the raw release there only ends a clear whose value the stage loads
anyway. The shift constraints drop the stages' removal check, as they do for
the synchronizers. The sign-off's reset crossing lists the new stages.

Results
-------

Two layouts carry the change. Layout A is the reset change alone (commit
f575f7b), built by ``make routed-top`` in a second build with four threads
(synthesis to final in 31 minutes on a loaded machine). Layout B is this branch's
head with the clock gates of kva_top 20 as well (57d7546, 27 minutes). Timing
comes from ``signoff run signoff/kva_top.toml --only slack`` on each (``so-r-1``
and ``so-rg-3``):

=========================================== ============== ============== ==============
Item, func                                  kva_top 17     A: reset only  B: with gates
=========================================== ============== ============== ==============
recovery, SS                                -0.102 ns, 2   +0.006 ns      -0.080 ns, 56
rst_eng_n to column 3's release, SS         -0.102 ns      +0.165 ns      +0.230 ns
release stage paths, worst leg, SS          --             +0.259 ns      +0.137 ns
removal, SS                                 met            +0.134 ns      +0.136 ns
setup, SS                                   -0.233 ns      -0.276 ns      -0.590 ns
setup, TT                                   -0.006 ns      -0.028 ns      -0.135 ns
flow's own clk_eng setup, final             -225.8 ps      -228.3 ps      -577.5 ps
router violations, final                    1              12,444         55
=========================================== ============== ============== ==============

On layout A the recovery check passes at every corner, and sign-off asks for
the pending row to go::

    fail pending/recovery/func/*: nothing fails under the pending row kva_top:slack:recovery/func/*: remove the row

Its worst recovery path is now the west region's release into the engine
control (``west_release_stage[3]`` to ``u_engine_control.draining/SETN``, +6 ps),
on the west region's reset net, which the root synchronizer drove before. The
raw reset reaches column 3's last stage with 165 ps to spare against its two
periods, and the worst leg of the release, column 0 to column 1, has 259 ps (137 ps on layout B, root to column 0). Setup
elsewhere is unchanged in cause: the request buses into slices 3 and 7.
Layout B's recovery miss comes from the clock gates' tree depth, not from the
reset (kva_top 20).

Function was checked on layout B's RTL, which holds this change:
``signoff run --only lock,design,rtl,equiv,structure,crossings,bench --out
build/so-rg-2`` passed every check, with the reset crossing 12 of 12 over the
new stages::

    func  rst_eng_n  asynchronous  g_column[3].u_reset_sync.release_stage  clk_eng  reset/rst_eng_n
    func  rst_eng_n  asynchronous  west_release_stage[3]                   clk_eng  reset/rst_eng_n

The bench's reset tests (each reset alone in mid-traffic, an access in the first
cycle after it, the minimum lengths alone and together from a random start)
passed 24 of 24, and the gate-level runs 22 of 22 (``so-rg-4``). The scan shift
test of layout B passed through all 104 chains, with the release stages in
none of them.

What failed or was not checked
------------------------------

Layout A's detailed route did not close: the router stopped after eight
rounds with 24,989 violations, most of them M6 shorts along the spine, where
layout B, with the same reset change, routed to 903 and then 55. The spine is
crowded on M6 (kva_top 14), and nothing in this change touches it, so the
difference is taken as the router's, but it was not run again with another
seed. A's timing is read on that route, so its figures are estimates of a
closed layout. A's shift-mode hold at WC came out at -0.196 ns on 67 endpoints
(scan inputs into the clk_cxl chains), against -0.070 ns on layout B and
-0.068 ns in kva_top 17, which points at the same route. The testbench's
assertion that every column leaves reset in the same cycle belongs to the
testbench's own change and was not in the bench that ran here. Coverage,
mutants and the whole sign-off were not run.
