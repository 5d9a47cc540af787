Views 03: hand-off views of kva_slice 11 and kva_top 34
=======================================================

``make views`` was run on the release build, a clean clone of 9e46268 whose
layouts are those of the release run (runs/kva_top-34-release.rst). It took 15
minutes on four threads beside the top's whole sign-off, most of it in the
sign-off's extraction of the top::

    PASS kva_slice: 15 views
    PASS kva_top: 15 views

Each Liberty view is written in a session with one corner loaded. The clock
to output of mc_req_valid, for example, reads 351, 259 and 210 ps at SS, TT
and FF in the slice's views and 372, 274 and 222 ps in the top's, so the fast
views carry fast delays and no slow figure hides a hold miss at the next
level.

The views carry the misses of their layouts, listed in the README's Open list
and in signoff/pending: the top's are views of a layout that is not signed
off. The top's Liberty and abstract were not tried in a chip-level session.
