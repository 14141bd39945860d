=====================================
rast_top_clip_hulls: clipped slivers
=====================================

The specification listed as a weakness that a hull cut by the clip
rectangle, so that its clipped box is much larger than its clipped area,
can cost empty lines. The requirement is 16 pixels per cycle on every hull
of eight or more non-empty stamps, clipped or not, so the top bench got a
run of such hulls: ``test=clip_hulls`` (vectors from
``tests/gen_top_vectors.py``), long diagonal slivers that cross only a corner
of the clip rectangle, 8 to 40 non-empty stamps each, back to back, followed
by a probe group as in the workload run.

Result on the committed traverser
=================================

The span engine walks every line of the clipped box at two lines a cycle,
and empty lines produce no span but take their share of those cycles. The
run fails on the throughput check in the gate-level runs of sign-off on the
netlists of run ``rast_top_rebuild`` (report of the bench helper's sign-off
run, ``gatesim`` items ``synth/test=clip_hulls`` and ``final/test=clip_hulls``)::

    ERROR 4296.000 ns: throughput 10.691 px/cycle is below 16

The RTL gives the same figure in the simulator and in the sign-off bench's
Verilator build (run ``h_trav/sim``)::

    clip_hulls: 2654 stamps in 3972 cycles
    FIGURE px_per_cycle 10.691

Of the 4,048 lines in the 96 clipped boxes, 3,482 hold no stamp. The span
engine spends about 1,741 cycles on them, in long runs at one end of each
box, while the issue stage has nothing to take.

The run stays in the bench and is listed in ``signoff/pending``.

Candidate fix, not merged
=========================

A change of the traverser's line engine was written and run in RTL: each
edge keeps its margin ``m_j(l) = floor(K/64) + max(alpha, 0) * run_max +
beta * l`` at the lines around the next pair. An edge with ``beta > 0``
empties every line before some line and one with ``beta <= 0`` every line
after one, so the engine skips strides of up to 2^9 empty leading lines in
one cycle and ends a hull at its first empty trailing line. With it every
top bench run passed in RTL, ``clip_hulls`` included, and every unit bench
passed (datapath unit bench: random, directed, stream, minimum, eight and
the reset case). It was not merged, for two reasons found when it was laid
out:

- The added logic does not fit the frozen outline at the band's target
  utilization: the floorplan generator asked for a band of 78.48 um against
  the 72.288 um that the outline leaves (the check of commit 5d03b52 stops
  the floorplan there).
- Its timing was not run past synthesis, and the traverser holds the top's
  worst register paths.

The following table gives the figures of ``test=clip_hulls`` in RTL, in the
simulator and in Verilator (run ``h_trav/sim``).

==================================== ================= =============
Traverser                            Stamps in cycles  px_per_cycle
==================================== ================= =============
Committed                            2,654 in 3,972    10.691
Line skip, not merged                2,654 in 2,654    16.000
==================================== ================= =============

The model test ``test_clipped_corner_sliver`` checks two such slivers, one
walked by rows with its leading lines empty and one by columns with its
trailing lines empty, against a stamp test on all 16 pixel centres and a
walk order taken from the box's own shape. It was seen to fail on a model
that dropped a stamp and on one that walked a column case by rows.

The change is kept outside the repository for the next session.

Merged
======

The line skip was merged in commit 9b86da1, with the top's band
utilization raised from 0.45 to 0.50 for the larger traverser (top logic
7,527 to 8,378 um2 after synthesis). On that commit and after it the run
``test=clip_hulls`` gives 16.000 px/cycle in RTL. Commit f63cd67 added 24
slivers whose first line of stamps is tight on an odd-step edge (3,355
stamps in 3,355 cycles, run ``sim_76db317``; see the verification plan,
section Throughput). The layout with the merged traverser met timing in
the clean-checkout runs, and its sign-off left only the listed ``rtl`` row
open (record ``rast_signoff_clean``).
