==========================================
Run record: throughput on clipped hulls
==========================================

What was run
============

The datapath unit bench (``tb/units/tb_datapath.sv``: setup, traverser and
issue unit against the model's vectors, credits always free) on the cases
of ``tests/gen_datapath_vectors.py`` that stream clipped hulls, once with the
RTL before the change (commit b286840, three slots, two lines per cycle,
span FIFO of 8) and once with the RTL of commit 4e3d6db (four slots, four
lines per cycle, span FIFO of 20, strides of ``d*4^i`` lines). Both runs used
the bench of commit 4e3d6db, which counts the idle cycles between the first
stamp of a stream's second hull and its last stamp; for the run on the old
RTL the bench's slot count was set to 3. Verilator 5.046, 25 December 2026.

Cases
=====

============== ===========================================================
Case           Stream
============== ===========================================================
corner_far     one sliver 40 times; clip 1000 to 2999 in x and y; 64
               leading empty columns, then 8 stamps in two columns
corner_gap     one sliver 40 times, same clip; 12 columns with 10 stamps
               and two empty columns inside the walk
corner_near    one sliver 40 times, same clip; 73 leading empty columns,
               then 10 stamps in 8 columns
lattice_gap    one sliver of slope 1/44 40 times, clip x 2889 to 2952;
               8 stamps on 17 walked columns, 9 of them empty
slivers        400 slivers across a corner of the clip rectangle, 8 to 16
               stamps
adverse        200 hulls of 8 to 24 stamps, four times each, from a search
               of 12,000 random clipped slivers: the 100 with the most lines
               walked per stamp (up to 1.9) and the 100 with the most
               leading empty lines (up to 166)
============== ===========================================================

Results
=======

Idle cycles after the first hull (the bench fails on any), and stamps per
cycle over the whole stream, first hull included.

============== ======= ================== ================== ===============
Case           Stamps  b286840: idle      4e3d6db: idle      4e3d6db: px/cyc
============== ======= ================== ================== ===============
corner_far     320     78 (12.9 px/cyc)   0                  16.00
corner_gap     400     39 (14.5 px/cyc)   0                  16.00
corner_near    400     38 (14.6 px/cyc)   0                  16.00
lattice_gap    320     234 (9.1 px/cyc)   0                  15.95
slivers        4,337   48                 0                  16.00
adverse        12,348  1,523              0                  16.00
============== ======= ================== ================== ===============

On commit 4e3d6db the one idle cycle of ``lattice_gap`` (and one of
``adverse``) lies inside the stream's first hull, which starts with the
pipeline empty: its second stamp is eight lines after its first. The
first stamp of an idle pipeline was issued 30 cycles after setup took its
triangle on both RTL versions (``+first_stamp=30`` on case ``eight``).

Trials on the way
=================

Each was built from the same bench and cases; none was kept.

- Four slots and a span FIFO of 16 with two lines per cycle: ``adverse`` 4
  idle cycles, and ``lattice_gap`` about one a hull, since its walk needs 9
  cycles for 8 stamps.
- Four lines per cycle with a FIFO of 16 entries: ``lattice_gap`` 20 idle
  cycles after the first hull, as four groups in the dividers hold all 16
  entries.
- Three lines per cycle with a FIFO of 16, 20 or 24 entries: no idle cycle
  on the committed cases, but one to eight on a stream of 4,000 random
  clipped slivers (not committed), from a hull with 19 walked lines for 8
  stamps.
- Three slots with four lines per cycle and a FIFO of 32: ``corner_far``
  39 idle cycles, ``slivers`` 11.

Cost
====

Top synthesis (gatesyn, LVT at SS) went from 53,230 cells, 8,667 registers
and 7,499 um2 to 67,095 cells, 10,440 registers and 9,406 um2 on commit
4e3d6db. A span FIFO of 32 entries took 3,418 registers in the traverser and
did not fit the top's 47 clk scan chains of at most 250 flops; 20 entries in
four banks, the walk bit read from the slot and the tail margin formed from
the lead keep the chains at 249.
