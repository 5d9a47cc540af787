Views 05: hand-off views of kva_slice 13 and kva_top 39
=======================================================

``make views`` was run on four threads in the working tree of 7a3f4bd with the
pending rows of kva_top 39, on the build in which kva_top 39 was first made,
before the tree stage's comments were reworded (the whole sign-off read a copy
of that build). The changed script made the make build the top again from its
tree stage, and the tree stage's DEF, the routed DEF and the final DEF came out
byte for byte as those that the whole sign-off read. The run took 35 minutes with that rebuild::

    PASS kva_slice: 15 views
    PASS kva_top: 15 views

Each Liberty view is written in a session with one corner loaded. The views
carry the misses of their layouts, listed in the README's Open list and in
signoff/pending: the top's are views of a layout whose whole sign-off is open
on its pending rows. The top's Liberty and abstract were not tried in a
chip-level session.
