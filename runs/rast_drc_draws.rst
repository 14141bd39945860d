========================================
rast_drc_draws: further DRC window draws
========================================

.. sectnum::

Runs
====

Sign-off's ``drc`` runs the flow's KLayout deck on a sample of each die's
10 um windows: 36 of the tile's 81 and 515 of the top's 2,574 (sign-off's
layout help: 36 windows or a fifth of the die, whichever is more). Each
further draw is ``signoff run signoff/LEVEL.toml --only drc --seed N -j J
--out build/signoff/LEVEL.drc_N`` (``make drc-draws``) on the final GDS of
the build of run ``rast_signoff_d7f9162``, a clean clone of commit d7f9162.

The final GDS of that build and of the release run ``rast_signoff_ce2a236``
(a clean clone of commit ce2a236) are the same layout: ``make gds-same
GDS_OTHER=...`` (``scripts/gds_same.py``), run on 24 December 2026, found
both levels' streams equal record for record but for the dates of BGNLIB
and BGNSTR (tile 3,679,436 records in 139 cells, top 18,074,254 records in
230 cells). The draws therefore hold for the release's layout.
``make gds-same-negative`` shows the comparison finding a copy of the
tile's GDS with one coordinate changed different and refusing a copy cut
in half (both, same day).

The draws of the first session (tile seeds 1 to 15) ran side by side, each
on 2 cores and most at a low priority beside other runs, so their times are
no measure of the deck alone. In the second session, on 24 December 2026
from 14:10 UTC, the top's seeds 1 and 2 ran one after the other on 14 cores
with nothing else but tile seeds 16 and 17, which ran on the fifteenth
core. In the third session, on 24 December 2026 from 17:33 UTC, the top's
seeds 3 to 5 ran side by side, 5 cores each (15 in all), then seed 6 on 14
cores (from 20:24 UTC, beside the end of seeds 3 and 5 and one run of the
summary), and tile seeds 18 to 20 ran on one core at the lowest scheduling
priority, on what the top draws left idle; their times are no measure of
the deck either. Seed 7 of the top and seed 21 of the tile were stopped
unfinished at 22:28 UTC for the session's landing; they wrote no report,
their folders were deleted, and they are not counted. In the fourth
session, on 24 and 25 December 2026, the top's seeds 7 and 8 were drawn
from the start, one after the other on 14 cores with nothing else running
(23:41 to 00:53 and 00:53 to 01:56 UTC), after a 12-minute run of
sign-off's ``rtl`` alone on the same build; no tile draw ran.

``make drc-draws-summary`` (``scripts/drc_draws.py``) reads each draw's
report and window files. ``runs/drc_draws.csv`` is its output for these
draws, generated and copied here unchanged (last run on all 30 finished
draws on 25 December 2026 at 02:00 UTC, ``DRC_WORKERS=14``, 8.7 minutes). A window is told apart from
another by its shapes, and a window cut from an empty part of the die,
which holds only the die boundary and one stray cell, is counted as empty.
On the tile, which has no empty window, one file of each distinct window is
also placed on the 10 um grid. ``runs/drc_windows_rast_tile.csv`` and
``runs/drc_windows_rast_top.csv``, also the summary's output copied
unchanged, list each filled window of each draw
with the digest of its shapes (KLayout 0.30.12), so that later draws can be
counted against these without their folders (``DRC_KNOWN``).
``make drc-draws-negative`` shows the summary failing on a copy of a tile
draw whose report counts one marker, on a copy without one of its window
files, and on two files of known windows, one with a row cut short and one
that names another KLayout version (all four refused, run 24 December
2026).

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
16      36      0    80      0       21,495 2,384
17      36      0    80      0       22,277 2,536
18      36      0    80      0       22,200 8,498
19      36      0    80      0       21,617 4,656
20      36      0    80      0       21,336 3,204
======= ======= ==== ======= ======= ====== ========

No draw found a judged marker. The 21 draws covered 80 of the tile's 81
windows. The one never drawn is the grid cell (8, 4), x 80 to 87.48 um and
y 40 to 50 um, on the tile's right edge. Twenty-one uniform draws of 36
would miss a given window with a chance of about 1 in 230,000, so
sign-off's sampling is not uniform over the windows; how it chooses was not
read, and that window stays unchecked by the deck. Seeds 13 to 15 ran after
the others, beside the release runs; seeds 16 and 17 ran on one core each.

Top
===

The following table gives each top draw as the tile's table does, with the
windows cut from empty parts of the die (the notch of the L) apart. The
first row is the whole run's own draw.

======= ======= ====== ===== ==== ======= ======= ======= ========
Seed    Windows Filled Empty New  Covered Markers Stock   Time (s)
======= ======= ====== ===== ==== ======= ======= ======= ========
default 515     450    65    450  450     0       314,123 5,108
1       515     449    66    161  611     0       314,506 3,768
2       515     442    73    127  738     0       312,980 3,920
3       515     448    67    96   834     0       314,390 10,484
4       515     438    77    98   932     0       305,706 10,249
5       515     465    50    91   1,023   0       325,688 10,843
6       515     465    50    72   1,095   0       324,699 5,199
7       515     447    68    66   1,161   0       313,853 4,260
8       515     446    69    46   1,207   0       314,265 3,819
======= ======= ====== ===== ==== ======= ======= ======= ========

No draw found a judged marker. The nine draws covered 1,207 distinct
windows with shapes of the die's 2,574; how many of the 2,574 hold shapes
was not counted. Seeds 1 and 2 took 63 and 65 minutes on 14 cores (the
check's times; 14:10 to 15:13 and 15:13 to 16:20 UTC), of which about 12
minutes went before the deck ran on its first window. Seeds 3 to 5, side by
side on 5 cores each, took 2.8 to 3.0 hours (17:33 to about 20:34 UTC): 14
to 15 core-hours a draw, as seeds 1 and 2 took on 14 cores, so running
draws side by side gained nothing over running them one after another. Seed
6 took 87 minutes on 14 cores, beside the end of seeds 3 and 5 and a
summary run. Seeds 7 and 8 took 71 and 64 minutes on 14 cores alone.
Each new draw adds fewer of its filled windows to those covered (96, 98,
91, 72, 66 and 46 for seeds 3 to 8, a tenth of seed 8's). Draws of the
same size overlap far more than uniform draws would: seed 1 repeated 288
of the whole run's 450 filled windows, so sign-off's sampling favours
some windows, as the tile's window (8, 4) also shows.

The eight further top draws that were planned (seeds 1 to 8) are complete.
A draw costs about one hour of the whole machine. Two draws that an
earlier session started beside the release run's sign-off of the top did
not end: the machine ran out of memory at about 07:20 UTC that day, and the
kernel stopped that sign-off. Their folders were deleted, and their seeds
were drawn again here; so were seed 7, stopped for a landing, as above.
The deck has not run on the top's other windows: how many of the 2,574
windows beyond the 1,207 covered hold shapes was not counted, and those
that do stay unchecked by the deck. Later draws count against
``runs/drc_windows_rast_top.csv`` with ``DRC_KNOWN``.