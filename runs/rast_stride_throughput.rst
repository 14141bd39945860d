================================================
Run record: hulls that take every skip stride
================================================

What was run
============

The datapath unit bench (``tb/units/tb_datapath.sv``, credits always free)
on the four stride cases of ``tests/gen_datapath_vectors.py``, built with
Verilator 5.046 on 25 December 2026, once with the traverser of commit
6f88aa8 and once with each commit of this change. Each case is one hull of
eight stamps sent 48 times under its own clip rectangle. Its walk takes
lines 0 to 3, strides of 256, 64, 16 and 4 lines and three further groups,
so the line engine needs exactly eight cycles for the hull's eight stamps.

Cause
=====

A group of four lines went to the span dividers in every engine cycle, a
skip cycle included, and each group held four entries of the span FIFO of
20 until it left the dividers' four stages. A group launched in a skip
cycle lies inside the stride and gives no span. With four such groups in
the dividers, four entries were left for spans that waited for issue, so
the launch of the next hull's first groups stalled while the previous
hull's spans waited, and each stall cost an issue cycle. Commit b009a41
blocks the launch in a skip cycle.

Results
=======

Idle cycles between the first stamp of a stream's second hull and its last
stamp (384 stamps each), and stamps per cycle after the first hull.

=============== ================= ============================= ==============
Case            Stamps (lines)    6f88aa8                       b009a41 on
=============== ================= ============================= ==============
stride_cols     8 (345 to 352)    23 idle, 15.06 px/cycle       0
stride_rows     8 (351 to 356)    31 idle, 14.77 px/cycle       0
stride_wide     8 (410 to 417)    23 idle, 15.06 px/cycle       0
stride_late     8 (431 to 436)    23 idle, 15.06 px/cycle       0
=============== ================= ============================= ==============

Every other case of the bench keeps its words and cycle counts on commits
b009a41, da5f2f2 and 05a2bed (``lattice_gap`` and ``adverse`` one idle
cycle inside the first hull, none after it), and the locked top bench
passes on each (16 of 16, latency 22).

Streams that are not committed
==============================

The same bench ran on commit 05a2bed with streams written by the case
functions of ``tests/gen_datapath_vectors.py`` under other seeds, kept out
of the repository for their size: 12,000 clipped slivers of 8 to 16 stamps
(seeds 11 to 14, 130,202 stamps), the 300 hulls that each of three searches
of 12,000 random clipped slivers finds with the most lines walked per
stamp and the most leading lines, four times each (seeds 11 to 13, 57,268
stamps), and the 300 hulls with the most lines walked per stamp from each
of two searches of 40,000 (seeds 31 and 32, 71,624 stamps). None has an
idle cycle after its first hull. The rule of the specification's section
Issue is shown on these streams, not proven.

Trial not taken
===============

A span FIFO of 16 entries with the launch blocked in skip cycles: the
stride cases pass, but ``lattice_gap`` loses 20 cycles after its first
hull and ``adverse`` 5, since four groups in the dividers then hold every
entry.

Size of the top
===============

Top synthesis (LVT at SS, aim 0.9, as ``make top-synth``); the counted
cells leave out buffers and ties, as the sign-off size check does.

============ ======== ========= ========== =========================================
Commit       Cells    Counted   Registers  Synthesis estimate of the layout
============ ======== ========= ========== =========================================
6f88aa8      67,875   67,002    10,440     misses the clock by 17 ps (line engine)
da5f2f2      66,380   65,396    10,332     misses by 11 ps (line engine)
05a2bed      60,539   59,926    10,062     misses by 115 ps (setup's reciprocal divider)
============ ======== ========= ========== =========================================

Commit da5f2f2 derives the engine's step from beta and its alpha's sign
and tests the strides as comparisons of beta with the lead's complement.
Commit 05a2bed keeps N of a group's first line only and forms the other
three lines' numerators in the dividers' first stage. The drop of commit
05a2bed is larger than the logic that it takes out (270 numerator
registers and nine 30-bit adders). Its estimate misses the clock by 115 ps
on the setup's reciprocal divider, whose RTL did not change, where the
line engine's paths had been the worst before. Layout meets that path: the
placed top of commit 05a2bed reads setup +29.8 ps at SS on the placement
estimate, against -43.3 ps for the layout of run ``rast_signoff_33193f9``
at the same stage.

Two other forms were built and not taken. Synthesis for area (``-goal
area``) on commit da5f2f2 gave 64,745 cells, still over the limit. High
effort on commit 05a2bed gave 66,788 cells, meeting the estimate by 98 ps.
