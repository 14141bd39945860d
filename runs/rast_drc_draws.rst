========================================
rast_drc_draws: further DRC window draws
========================================

.. sectnum::

Runs
====

Sign-off's ``drc`` runs the flow's KLayout deck on a sample of each die's
10 um windows: 36 of the tile's 81 and 515 of the top's 2,574. Each further
draw is ``signoff run signoff/LEVEL.toml --only drc --seed N -j 2 --out
build/signoff/LEVEL.drc_N`` (``make drc-draws``) on the final GDS of the
build of run ``rast_signoff_d7f9162``, a clean clone of commit d7f9162. The
final DEF and netlists of the release run ``rast_signoff_ce2a236`` are the
same as that build's, line for line but for the date, so the draws hold for
the release's layout too. The draws ran side by side on 24 December 2026,
each on 2 cores and most at a low priority beside other runs, so their
times are no measure of the deck alone.

``make drc-draws-summary`` (``scripts/drc_draws.py``) reads each draw's
report and window files. ``runs/drc_draws.csv`` is its output for these
draws, generated and copied here unchanged. A window is told apart from
another by its shapes, and a window cut from an empty part of the die,
which holds only the die boundary and one stray cell, is counted as empty.
On the tile, which has no empty window, one file of each distinct window is
also placed on the 10 um grid. ``make drc-draws-negative`` shows the
summary failing on a copy of a tile draw whose report counts one marker
and on a copy without one of its window files (both refused, run on the
same draws).

Tile
====

The following table gives each tile draw: its windows, the windows that
no earlier draw in the table held, the windows covered so far, the judged
markers, the stock markers that sign-off sets apart, and the check's time.
The first row is the whole run's own draw.

======= ======= ==== ======= ======= ====== ========
Seed    Windows New  Covered Markers Stock  Time (s)
======= ======= ==== ======= ======= ====== ========
default 36      36   36      0       21,577 632
1       36      22   58      0       21,778 1,396
2       36      8    66      0       21,277 1,472
3       36      4    70      0       21,684 1,460
4       36      1    71      0       21,796 1,503
5       36      5    76      0       21,692 1,531
6       36      0    76      0       21,512 1,418
7       36      2    78      0       21,302 1,440
8       36      2    80      0       21,665 1,521
9       36      0    80      0       21,724 1,465
10      36      0    80      0       21,146 1,597
11      36      0    80      0       22,420 1,617
12      36      0    80      0       21,917 1,623
13      36      0    80      0       21,551 1,144
14      36      0    80      0       22,139 1,177
15      36      0    80      0       21,550 1,174
======= ======= ==== ======= ======= ====== ========

No draw found a judged marker. The 16 draws covered 80 of the tile's 81
windows. The one never drawn is the grid cell (8, 4), x 80 to 87.48 um and
y 40 to 50 um, on the tile's right edge. Sixteen uniform draws of 36 would
miss a given window with a chance of about 1 in 12,000, so sign-off's
sampling is not uniform over the windows; its rule was not read, and that
window stays unchecked by the deck. Seeds 13 to 15 ran after the others,
beside the release runs.

Top
===

The whole run's own draw (seed ``default``) ran the deck on 515 windows:
450 distinct windows with shapes of their own and 65 empty ones, with no
judged marker and 314,123 stock markers, in 5,108 s.

No further draw of the top completed. A top window took about 110 to
125 s of one core here (seed 1: 33 windows on 3 cores in its first 23
minutes), so one draw of 515 windows costs about 15 to 18 core-hours, and
the eight draws that were planned about 130 core-hours, more than the
machine gives in a session beside the release run. Two draws were started
and did not end: the machine ran out of memory at about 07:20 UTC, when
these draws, four more tile draws and the release run's sign-off of the
top ran together, and the kernel stopped that sign-off. The draws made no
progress after that (seed 1 had run 223 windows, seed 2 39) and were ended;
the sign-off was run again alone (``runs/rast_signoff_ce2a236.rst``). A stopped draw writes no report, so its windows are not counted.
The top's DRC evidence is therefore sign-off's own sample of 515 of 2,574
windows, and the eight further draws stay open.
