views 02: hand-off views of kva_slice 11 and kva_top 24
=======================================================

``make views`` was run on main's build after the integrated top of run
kva_top 24 and the slice of run kva_slice 11 had reached their final
databases (commit 89abd7a's flow files). It took 21 minutes on two threads
beside the landing run, most of it in the sign-off's extraction of each level::

    PASS kva_slice: 15 views
    PASS kva_top: 15 views

The slice abstract is now the one with every pin open (run kva_top 23), so the
check that failed views 01 on 1,051 covered pins passes. The views carry the
misses of their layouts, listed in the README's Open list and in
signoff/pending: they are views of a top that is not signed off. The top's
Liberty and abstract were not tried in a chip-level session.
