kva_slice 12: the LRU bits under the rtl check
==============================================

The line state keeps one LRU bit for each of the 128 sets in an unpacked
array (``logic lru_q [SETS]``), reset as a whole in a loop. Synthesis names the
flop of set s ``lru_q[s]``. The rtl check reads the RTL through Yosys, which
turns the array into one 128-bit vector with set 0 in its top bit, so the
check's ``lru_q[s]`` is the bit of set 127 - s. The check pairs registers by
name first, so every LRU flop met the bit of its mirror set and all 128
differed. ``read_lru`` differed with them, because it reads them through the
set multiplexer. The slice has one lane (LANES = 1), which is why only
``gen_lane[0]`` shows up.

Synthesis moves nothing here. We evaluated the netlist's cone of ``lru_q[5]``
over all 4,096 values of its 12 inputs (``w_set_q``, ``w_way_q``,
``w_write_q``, ``w_install_q``, ``w_fill_error_q`` and the bit itself), and it
equals the RTL's next state of set 5. In a simulation of ``kva_line_state`` as
Yosys reads it for the check, a write to set 5 sets bit 122. The valid and
dirty bits are words of two bits, named ``valid_q[s][w]`` in the netlist and
``valid_q[2*(127-s)+w]`` in the check's reading. No name matches, so the check
pairs them by other means and proves them. The fill queue's ``way_q`` is
written at a run-time index, so the check's reading keeps it as a memory
rather than a reversed vector, and it passes.

The ``[[retimed]]`` entry of the slice now lists ``lru_q`` alone, with the
naming as its reason. The 256 valid bits, the 256 dirty bits and the five read
registers are back in the register-by-register comparison.

Runs
----

All runs are ``signoff run ... -j 4 --only rtl`` on commit 8671b04 with this
change, in this worktree's build folder. The check reads only ``files.def``, so
for the synthesized netlist a copy of the configuration named a DEF that the
layout tool wrote from ``synth.v`` on an empty floorplan of the slice's
outline. The placed and final layouts come from ``make final-slice`` in the
same folder, and the final rows use the committed configuration (or a copy
without the entry).

============================ ===================== ====== ==================================
Netlist                      ``[[retimed]]``       rtl    registers item
============================ ===================== ====== ==================================
synthesized                  none                  fail   129 of 15,781 differ
synthesized                  ``u_line_state.*``    pass   15,781 of 15,781 proved
synthesized                  ``lru_q``             pass   15,781 of 15,781 proved
placed                       none                  fail   129 of 15,781 differ
placed                       ``lru_q``             pass   15,781 of 15,781 proved
final                        none                  fail   129 of 15,781 differ
final                        ``lru_q``             pass   15,781 of 15,781 proved
synthesized, set 5 stuck     ``lru_q``             fail   random runs, ``read_lru`` differs
============================ ===================== ====== ==================================

Without the entry the 129 are the 128 LRU bits and ``read_lru``::

    fail registers: 129 of 15781 registers' next states differ from the RTL:
    gen_lane[0].u_lane.u_line_state.lru_q[0], gen_lane[0].u_lane.u_line_state.lru_q[100], ...

The equiv check (final against synthesized netlist) passes without the entry,
since both netlists name the bits alike.

To see that the entry hides no fault in the LRU bits, we tied the data pin of
``lru_q[5]`` in a copy of the synthesized netlist to its own output, so that
set 5 never changes. The check failed on it::

    fail random: 1 differences from the RTL in 64 random runs of 20000 cycles:
    gen_lane[0].u_lane.u_line_state.read_lru in cycle 56

``make equiv-slice`` passes on the placed slice (equivalent, exit 0). The
synthesized netlist is the same as before, since only the sign-off
configuration changed.

Other ways out
--------------

Synthesis can be told to name the bits of unpacked arrays as Yosys does. A
trial synthesis of the slice that way gave the same 38,477 cells and area, and
the LRU, valid and dirty bits all paired by name. It joined the rows of the
in-flight table's ``fill_q`` and ``state_q`` differently from Yosys, though,
and the rtl check failed on six of their registers with three more left
without a partner. It also renamed 1,174 of the slice's registers (the
write-back data, the synchronizers' last stages and others), which would move
the layout of the slice and of the top, whose synthesis runs the same script.
We left synthesis as it is. A packed vector for ``lru_q`` in the RTL would
remove the entry, but the RTL is frozen.

Not run: a whole sign-off of the slice, the top, and the rtl check with the
trial naming on any netlist but the synthesized one.
