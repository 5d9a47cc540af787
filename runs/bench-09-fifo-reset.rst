bench 09: write-side resets of the crossing FIFOs close to a write edge
=======================================================================

Every crossing FIFO writes its storage at the write pointer whenever its write
enable is high. In the present RTL the write side's reset clears the write
pointer through its asynchronous clear, and the flops behind the write enable
through theirs. Nothing times these clears against the write clock. So if the
reset falls a few tens of picoseconds before a write edge, the storage can see
the cleared address while the enable still has its old value. The word held at
the write port then lands at address 0, or at any address whose bits are a
subset of the old pointer's. The reader learns of the reset only through its
synchronizers and keeps taking the words it can already see for one or two
more edges, so it can take a changed word as good data. Such a reset is allowed
at any time (*Paragonite-KVA interface*, Resets), and the words taken then go
on as a fill beat to the engine, as half a write-back to memory or as a request
to be executed.

A zero-delay simulation clears every flop at the same instant, so the testbench
has to model the order in which the clears arrive. We added unit benches that do
that for the four places where the structure stands, and a make target that
runs them. The benches change no RTL.

The egress FIFO is the exception to the reader going on. Its write side is
reset by the engine reset, and the same reset clears the clk_cxl reader at once,
because the clk_cxl reset synchronizer takes rst_eng_n too and asserts
asynchronously (see The egress in the top below). The egress bench therefore
checks the FIFO's own rule, with the reader's reset held off, and not a fault
that the top can show.

Benches
-------

``tb/fifo_reset/kva_gray_fifo_reset_tb.sv`` drives ``kva_gray_fifo`` at the
slice's two sizes, and ``tb/fifo_reset/kva_ingress_reset_tb.sv`` drives
``kva_ingress`` with the register-file model from ``macros/`` and the clock
gate model from ``tb/power``. ``tb/fifo_reset/kva_egress_reset_tb.sv`` drives
``kva_merge_west``, which holds the egress write pointers, together with
``kva_egress``, which holds the macros and the two clk_cxl lanes, with the same
two models. It sends pairs from the first column stop, so each pair puts one
response into each lane. The lanes are the same generate loop in both modules
and hold the same pointers, so the bench checks both at once.

============ ============== ============================ ================== ============================
Run          Unit           Size                         Write / read       Enable held through the edge
============ ============== ============================ ================== ============================
request      kva_gray_fifo  291 bits, 8 words            clk_eng / clk_mc   ``write_enable`` input
fill         kva_gray_fifo  256 bits, 8 words            clk_mc / clk_eng   ``write_enable`` input
ingress      kva_ingress    two lanes of 153 bits, 128   clk_cxl / clk_eng  ``cxl_req_ready``, forced
                            entries
egress       kva_merge_west two lanes of 88 bits, 128    clk_eng / clk_cxl  ``west_valid``, forced, and
             and kva_egress entries                                         the ``cxl_blocked`` input
============ ============== ============================ ================== ============================

The clocks run at 833 ps (clk_eng, clk_mc) and 1,000 ps (clk_cxl), and the
read clock's phase is drawn from the seed. Each case starts from both sides in
reset, moves both pointers to a start position, writes some words and lets
them cross, and has the reader take some of them. The writer then presents one
more word (the held word) for the next write edge, and the write side's reset
falls at a set offset from that edge. The reader starts taking every word it
could see before the reset at its next edge, and the case fails if any of them
differs from what was written.

For a reset before the edge the bench models two clears:

- The write enable's clear comes either with the reset or after the edge. For
  the gray FIFO the enable and ``write_clear`` are inputs, so the bench holds
  them. For the ingress the enable is ``accept``, made inside from
  ``cxl_req_ready``, so the bench forces that register to its value before the
  reset until 50 ps past the edge. For the egress the enable is ``west_valid``
  gated by the ``cxl_blocked`` input. The bench forces ``west_valid``, which
  is made inside ``kva_merge_west``, in the same way and raises
  ``cxl_blocked`` with it, as the engine control does in the top.
- Each write pointer bit that the reset moved reaches the storage either at
  once or after the edge. The bench reads the pointer 1 ps after the reset and
  forces it to the mixed value until 50 ps past the edge. A bit the reset did
  not move is left alone, so a pointer without an asynchronous clear is never
  forced.

Each bench runs four fixed cases and then 1,000 random ones:

================================== ======================= =================================================
Case                               Reset                   What the edge does on the present RTL
================================== ======================= =================================================
enable late, pointer cleared       20 ps before the edge   pointer 10 (8 deep) or 130 (128 deep) cleared to 0
at once                                                    writes address 0, which the reader can see
enable late, pointer bits apart    20 ps before the edge   pointer 7 with bit 1 cleared writes address 5,
                                                           which the reader can see
enable early, pointer late         20 ps before the edge   nothing written
reset after the edge               20 ps after the edge    the held word written at the old pointer
random                             5 to 300 ps (400 for    start, counts, data, order and bits drawn
                                   128 deep) either way
================================== ======================= =================================================

A reset that would fall within 10 ps of a read edge is drawn again (gray FIFO)
or moved to a later write edge (ingress, egress), because there the reader's
start and the read edge share a time step and the bench would race itself. The
egress bench also keeps the write edge itself 10 ps clear of the read edges, so
that the macro model never reads and writes one address in the same time step.

In the egress the reader's output and skid registers take two responses ahead
of the host. Those two were read before the reset and cannot change, so a
changed response can only come from the words still in the macros (in the first
fixed case addresses 0 and 1, behind 126 and 127 in the registers).

``make fifo-reset`` runs the four benches in the four-state simulator through
``flow/common/fifo_reset.sh`` with seed 1 (``FIFO_RESET_SEED``), on this
checkout's ``rtl/`` or on the ``rtl/`` of the folder given as
``FIFO_RESET_SOURCE``. A run passes only when the simulator exits with 0 and the
bench's last line is its pass line. A run is ended after 60 s. The four take
1.7 to 2.5 s together, so the target is part of ``make check``.

Present RTL
-----------

On this branch (the RTL of 8671b04) ``make fifo-reset`` fails, and every
bench fails its two late-enable cases:

.. code-block:: text

    FAIL  request: exit 1, FIFO RESET FAIL request: 82 of 1004 cases, see build/fifo_reset/request.log
          request enable late, pointer cleared at once: 3 words taken after the reset, 1 changed, write pointer 10 cleared to 0 at the reset, 0 at the edge
          request enable late, pointer bits apart: 5 words taken after the reset, 1 changed, write pointer 7 cleared to 0 at the reset, 5 at the edge
          request enable early, pointer late: 3 words taken after the reset, 0 changed, write pointer 10 cleared to 0 at the reset, 10 at the edge
          request reset 20 ps after the edge: 3 words taken after the reset, 0 changed
          request random: 80 of 1000 trials changed a word the reader could see
    FAIL  fill: exit 1, FIFO RESET FAIL fill: 63 of 1004 cases, see build/fifo_reset/fill.log
          fill random: 61 of 1000 trials changed a word the reader could see
    FAIL  ingress: exit 1, FIFO RESET FAIL ingress: 18 of 1004 cases, see build/fifo_reset/ingress.log
          ingress random: 16 of 1000 trials changed an entry the engine could see
    FAIL  egress: exit 1, FIFO RESET FAIL egress: 14 of 1004 cases, see build/fifo_reset/egress.log
          egress enable late, pointer cleared at once: 4 responses taken on each lane after the reset, 2 changed, write pointer 130 cleared to 0 at the reset, 0 at the edge
          egress enable late, pointer bits apart: 5 responses taken on each lane after the reset, 2 changed, write pointer 7 cleared to 0 at the reset, 5 at the edge
          egress enable early, pointer late: 4 responses taken on each lane after the reset, 0 changed, write pointer 130 cleared to 0 at the reset, 130 at the edge
          egress reset 20 ps after the edge: 4 responses taken on each lane after the reset, 0 changed
          egress random: 12 of 1000 trials changed a response the host could see
    fifo reset: 0 passed, 4 failed

The fill and ingress benches print the same four case lines as the request
bench. The egress counts a changed response on each lane, so a failing egress
case shows 2 changed. The first error of each failing case names the address
and says whether the word read is the held one, for example:

.. code-block:: text

    fill enable late, pointer cleared at once: word at address 0 read after the reset differs from what was written (it is the word held at the reset)
    ingress enable late, pointer cleared at once: entry at address 0 taken after the reset differs from what was accepted (it is the beat held at the reset)
    egress enable late, pointer cleared at once: lane 0 response at address 0 taken after the reset differs from what was written (it is the word held at the reset)

Mended RTL
----------

The RTL of commit 98c16ea clears the write pointers of ``kva_gray_fifo`` on
the write clock only (through ``write_clear``), and those of ``kva_ingress`` and
of the egress in ``kva_merge_west`` with a synchronous reset. Its ``rtl/`` is unchanged at 3207cba. With that ``rtl/``
copied into the build folder, ``make fifo-reset`` passes:

.. code-block:: text

    PASS  request
          request enable late, pointer cleared at once: 3 words taken after the reset, 0 changed, write pointer 10 kept at 10 at the reset, 10 at the edge
          request enable late, pointer bits apart: 5 words taken after the reset, 0 changed, write pointer 7 kept at 7 at the reset, 7 at the edge
          request random: 0 of 1000 trials changed a word the reader could see
    PASS  fill
    PASS  ingress
    PASS  egress
          egress enable late, pointer cleared at once: 4 responses taken on each lane after the reset, 0 changed, write pointer 130 kept at 130 at the reset, 130 at the edge
          egress random: 0 of 1000 trials changed a response the host could see
    fifo reset: 4 passed, 0 failed

The pointer no longer moves at the reset, so the late enable writes the held
word at the old pointer, which the reader cannot see yet.

Results
-------

Random trials that changed a word the reader could see, of 1,000 for each bench
and seed, over seeds 1 to 16 of ``make fifo-reset FIFO_RESET_SEED=N``:

=========================== ====================== ==================
Figure                      Present RTL (8671b04)  Mended (98c16ea)
=========================== ====================== ==================
request, random trials      45 to 82               0
fill, random trials         55 to 91               0
ingress, random trials      16 to 31               0
egress, random trials       11 to 23               0
fixed cases failed, each    2 of 4                 0 of 4
bench
``make fifo-reset``         fails on 16 seeds      passes on 16 seeds
=========================== ====================== ==================

Every changed word in these runs was the held word, and no word differed
before the reset. The ingress has fewer failing trials because a clear lands
on one of its few visible entries out of 128 less often. The egress has fewer
still, because its two prefetched responses are safe and only the visible
words left in the macros count. In every failing egress case both lanes
changed, one response each, and both were the held pair's (counted with a
scratch copy of the bench that printed every error, seeds 1 to 16, 271 failing
cases).

The runner was seen to fail on bad input as well. A syntax error in a copy of
``kva_gray_fifo.sv`` gave ``exit 1 and no pass line`` for both gray FIFO runs,
a simulator command that exits 0 without output gave ``exit 0 and no pass
line``, a command that does not exist gave ``exit 127``, a source folder
without ``rtl/`` stopped the runner with ``no rtl/kva_gray_fifo.sv``, and a
command that sleeps gave ``no end after 60 s`` for every run. For the egress, a
copy of the mended ``rtl/`` without ``kva_egress.sv`` stopped the runner with
``no rtl/kva_egress.sv``, a syntax error in a copy of ``kva_merge_west.sv``
gave ``exit 1 and no pass line`` for the egress run alone, and the mended
``rtl/`` with the present ``kva_merge_west.sv`` failed the egress run (14 of
1004 cases, seed 1) and passed the other three.

The egress in the top
---------------------

The egress bench holds the reader's reset off, which the top never does. In
``kva_clock_root`` the clk_cxl reset synchronizer takes ``rst_cxl_n &
rst_eng_n``, and its flops have asynchronous clears, so an engine reset clears
the egress lanes' registers at the same time as the west region's. The
synchronizer delays only the release (*Paragonite-KVA specification*, Resets
and crossings). Where *Paragonite-KVA interface*, Resets, says that under
rst_eng_n the CXL side is reset through its synchronizer, it means this path
and not a delay of two clk_cxl edges.

To see how late the reader's reset would have to be, the bench takes
``+reader_lag=N``, which lowers ``rst_cxl_n`` N ps after ``rst_eng_n``. The
host then takes only what it can before that. Run through
``tools/unit_sim.sh`` with the egress files of ``make fifo-reset``, seeds 1 to
4:

=================== ================================ =================
Reader reset after  Present RTL (8671b04)            Mended (98c16ea)
rst_eng_n
=================== ================================ =================
0, 500, 1,000,      passes                           passes at 0
1,500 and 2,000 ps
2,250 ps            fails on 2 of 4 seeds, 0 to 2    --
2,500 ps            fails on 4 seeds, 0 to 2         passes
3,000 ps            fails, 2 to 3                    passes
4,000 ps            fails, 4 to 7, both fixed cases  --
6,000 ps            fails, 7 to 10                   passes
10,000 ps           fails, 11 to 14                  --
never (default)     fails, 11 to 23 (seeds 1 to 16)  passes
=================== ================================ =================

The figures after "fails" are random trials of 1,000. At a lag of 0 the host
takes nothing after the reset, which is what happens in the top. A changed
response leaves the port only when the reader's reset is more than about two
clk_cxl periods late, since the reader must read the changed address after the
write edge, load it behind the two registered responses and hand it over. We
expect the two reset trees to differ by far less, but their delays were not
checked against this figure. Unless they differ by that much, the egress on
main's RTL has no fault that the ports can show, and its bench fails there
only because it checks the FIFO alone.

Limits
------

- The benches model the order of two clears, the enable's and the write
  pointer's. Other asynchronous clears near the storage (for example one
  folded into the enable's logic) are not modelled, and the write data is
  held through the edge.
- The reader takes all the words it could see after the reset, which is more
  than the one or two edges the slice's and the top's readers take. A changed
  word is therefore caught even where the real reader would stop before it.
- The benches read ``write_pointer`` and the ingress's ``capture``, and force
  ``write_pointer``, ``cxl_req_ready`` and the egress's ``west_valid``. A
  renamed signal stops the compile, which fails the run.
- The egress bench sends pairs only. The steer of a lone response to the
  emptier lane and the error answers are not exercised, and the two lanes
  always hold the same pointers.
- The egress bench checks the FIFO with its reader out of reset, which the
  top does not allow (see The egress in the top). Its failure on the present
  RTL is a broken FIFO rule, not a fault at the CXL port.
- The benches run in the four-state simulator only. They add nothing to the
  sign-off's testbench or to its line coverage, and no gate-level run was made.
- Until the mend is merged, ``make check`` on this branch fails at
  ``fifo-reset``.
