bench 10: the channel reset's error window
==========================================

*Paragonite-KVA interface*, Resets, says how long after rst_mcN_n is asserted
an operation that reaches slice N can still end with status error, because the
slice still ends its abandoned fills then. We first derived 58 clk_eng cycles
from the RTL: a one-lane slice owes at most eight fills (its fill queue has
eight records), the engine sees the link drop about four edges after the
assertion, and it then ends one fill every 8 cycles. A report from outside the
project had seen errors up to 122 cycles after the assertion with "16 fills
owed", so we measured it.

The bench's ``reset_window`` passes hold eight fills of one slice on its channel
(the channel model keeps their data back), queue more operations on those
lines and on other lines of the same sets, keep sending to the slice across the
assertion (hits, misses, keys that re-probe seven times through full cached
buckets, singly and in pairs, and one late operation on the youngest fill's
line) and hold the reset for 16 ns or up to 216 ns. They check that only
operations on abandoned lines end in error, that every operation whose own fill
was abandoned does, and that every error reached the slice before the last
abandoned fill ended. Probes in ``tb/kva_tb_probes.sv`` (RTL only) give the edge
at which each operation reaches its slice, the line port's count of owed fills
and the edges at which fills end in error. ``reset_mc`` ends with eight such
passes, since the design check allows twelve runs; longer searches run the test
by name.

Results
-------

40,700 passes over 1,300 runs on the RTL in Verilator, on the branch that
added the test (83716e6, 7726cd4), all passing.

=================================================== ==============================
Case                                                Latest error arrival (clk_eng
                                                    cycles after the assertion)
=================================================== ==============================
Fills owed at the assertion                         8 in every pass
No re-probes (hits, misses, single re-probes)       57 (38 after a 16 ns release)
After an engine reset left 16 reads on the channel  57, still 8 fills owed
Pairs of re-probing operations                      168, with 56 installs put off
=================================================== ==============================

The 16 "fills" of the outside report match the channel's count of open reads
after an engine reset, whose beats the slice drops without an error. Figures
near 122 come only from re-probes. Each re-probe that takes the lane's issue
slot from an ending fill puts the next fill off by 2 cycles, and the latest
arrival stayed within 58 plus 2 for each such slot in every pass. The worst case
at a probe limit of 8 is two new operations that enter right after an install
and re-probe seven times each ahead of installs 4 to 7, which gives
57 + 4 x 28 = 169. The interface now gives M as 58 plus 2 a re-probe, at most
170. The four-state simulator gave 57 without re-probes over 60 seeds and 167
with 56 installs put off over 200 seeds, on the code just before a tidying
commit that changed no behaviour. The maximum reruns with ``+test=reset_window
+seed=141 +window_passes=30 +window_mix=4 +window_late_from=120
+window_late_to=140 +window_gap_from=35 +window_gap_to=37`` (pass 20) in the
bench-probes build.

Each of the three checks was seen to fail once in a scratch copy: a table that
ends other lines' waiters in error, a line port that never raises
``fill_error``, and the probe's last failed-fill edge moved 10 cycles earlier.

Not done
--------

The window is measured only in the bench-probes build on the RTL. In the
sign-off's bench and on netlists the passes check statuses only. The bench's
other reset runs allow errors until 100 ns after a release, while with
re-probes an operation accepted up to about 113 ns after a 16 ns release can
still end in error. Those runs could fail under re-probe traffic that they do
not send today. The passes widen the allowance for themselves only.
