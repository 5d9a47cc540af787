Views 04: hand-off views of kva_slice 13 and kva_top 38
=======================================================

``make views`` was run on the build of the whole runs of kva_top 38
(runs/kva_top-38-threshold-swap.rst), from the clone of 6c91c6c, after those
runs had ended. It took 24 minutes on four threads, most of it in the
sign-off's extraction of the top::

    PASS kva_slice: 15 views
    PASS kva_top: 15 views

Each Liberty view is written in a session with one corner loaded. The views
carry the misses of their layouts, listed in the README's Open list and in
signoff/pending: the top's are views of a layout whose whole sign-off is open
on slack and routing. The top's Liberty and abstract were not tried in a
chip-level session.
