Slice run 01: first synthesis and the choice of LANES
=====================================================

The first synthesis of the whole slice, with the real lane, slice and line-port
RTL at commit 3172a3a, gave far more cells than the plan's 38,000. We ran it at
both accepted values of ``LANES`` with the project's synthesis script and the
functional constraints, at the slow corner, before scan insertion.

======================== ============== ==============
Figure                   LANES = 2      LANES = 1
======================== ============== ==============
Cells                    78,790         56,583
Registers                19,913         15,781
Area, macros included    23,581 um2     14,614 um2
Worst slack (estimate)   -37 ps         -109 ps
Macros                   10             5
======================== ============== ==============

With the top at about 36,000 cells (trial synthesis with the slices as black
boxes), the engine totals about 666,000 cells at two lanes and 489,000 at one,
against the plan's 334,000. One lane per slice comes nearest, so ``LANES`` is
now 1 by default, and the top instantiates the slice without an override. The
engine then has 50 SRAM macros (8 x 5 in the slices and 10 FIFO macros at the
top) instead of 90. The specification's size table is corrected to these
figures.

One lane still gives each slice 0.6 updates per ns on hits, against 0.25 per ns
offered to a slice at the full CXL rate with random spread, so the throughput
targets are not at risk. A miss-heavy workload loses half of its outstanding
fills per slice.

The counts are high mainly for three reasons, none of them padding. Every
ASAP7 flop has only an inverted output, so about one inverter per register is
added. Wide registers are written through enable multiplexers, because
synthesis inferred only 17 clock gates. The request queue (16 x 187 bits with
two read ports) and the two crossing FIFOs of 8 x 292 and 8 x 257 bits are
large by function. Clock-gate inference is open work for the flow: the lane
alone fell from 17,600 to 14,000 cells when its enables became gates.

The estimated worst slack at one lane is on the tag macro's read data into the
in-flight table's state, about 110 ps over at the estimate of the layout. It is
judged again at placement.
