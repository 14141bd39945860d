===============================================================
rast_signoff_f63cd67 and 76db317: sign-off from clean checkouts
===============================================================

.. sectnum::

Runs
====

Both runs are ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
one commit, with an empty build folder and the default of 4 threads. Each
builds the tile and the top from RTL to GDS and their hand-off views, runs
the project's checks on the final netlists (``top-tile-clock``,
``top-clones``, ``handoff``, ``netsim``, ``flat-timing``) and then the whole
sign-off of each level. The commits differ only in the routing step of the
top (section 3), so both runs share the RTL, the tile and every stage of the
top up to detailed routing.

===================== ======== ================================================
Run                   Commit   Content
===================== ======== ================================================
rast_signoff_f63cd67  f63cd67  the traverser's line skip (9b86da1), the ECO's
                               trim of early tile clock pins (e4b415e), the
                               96 nm notch strip (e016ed5) and the new
                               clipped-hull vectors
rast_signoff_76db317  76db317  the same, with the free tracks along the notch
                               pins closed before detailed routing
===================== ======== ================================================

Run rast_signoff_f63cd67
========================

The flow took 13 minutes for both levels, the project's checks 2, and
the sign-off 5 minutes for the tile and 48 for the top. The tile gives SIGNOFF PASS. The top ends in
SIGNOFF FAIL, with 27 checks passed, ``routing`` failed and ``rtl`` open on
its listed row::

    FAIL  routing      5 of 6 items passed, 803 s
            fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: cov_data[79] and obstruction
    OPEN  rtl          6 of 7 items passed, 988 s
            fail random: 5772 differences from the RTL in 64 random runs of 20000 cycles:
            u_tile_7/bc_data[0] in cycle 0, ...
    SIGNOFF FAIL rast_top (not signed off): 27 passed; failed: routing; open: rtl

The project's checks all passed: tile clock pins -7.7 to +9.2 ps against
the 15 ps window, 1,452 copies of 484 registers with no fault, the views of
both levels, 304 scan chains shifted, every reset probe, and flat timing
(setup +13.7 ps at SS, hold +2.5 ps at FF inside ``u_tile_8``).

Routing marker at the notch
===========================

Sign-off reads the notch as obstructed from its edge on every layer, and
holds other metal of a layer to the wide-metal spacing (72 nm on M4) from
it. The flow's obstruction leaves a strip of 96 nm of the notch free along
the coverage and credit pins, so that the router can reach the pin ends.
Between the pins the router may then bring metal up to the edge. In this run
``cov_data[79]`` went from its pin up to M5 and back down to M4 on a free
track between two pins, 240 nm above its own, and the via's M4 enclosure
ended 61 nm from the edge (marker 218.915 to 218.976 um, y 203.712 to
203.736 um). The router itself counted no marker, since its obstruction
started 96 nm further out.

The fix closes each free track of the strip's span before detailed routing
(``flow/top/notch_tracks.tcl``): a piece of obstruction one track wide from
the strip's outer side to 96 nm inside the core, 87 tracks on M4 along the
left notch edge and 69 on M5 along the lower one. The pieces take the
layer's own width as their width for spacing, so that the pins beside them
keep the minimum spacing rather than the wide-metal one. They are added only
before detailed routing, since the same pieces drawn with the floorplan
moved the placement (build ``notch``: setup at SS +36.8 ps at placement
against -21.6 ps, and -1.7 ps after the ECO against +13.7 ps). On the
run's own global route (build ``notch2``) the router again counted no
marker, the ECO ended at +13.7 ps setup at SS and +8.1 ps hold at FF, and
``signoff run --only routing`` passed (6 of 6 items).

The flow repeats itself: a placement of the same commit in another folder
gave the same -21.57 ps at SS, and the clock tree the same -24.66 ps.

Run rast_signoff_76db317
========================

Every stage of the top up to global routing gave the same figures as the
first run. The router counted no marker, and the ECO and the final report
read +13.7 ps setup at SS and +8.1 ps hold at FF. The project's checks all
passed, with the tile clock figures of the first run except in the first
group (worst copy of ``u_tile_3`` -15.7 ps against -17.1 ps). The tile
gives SIGNOFF PASS again. The top gives SIGNOFF OPEN, with ``routing``
passing and only the listed ``rtl`` row open::

    PASS  routing      6 of 6 items passed, 873 s
    OPEN  rtl          6 of 7 items passed, 1306 s
            fail random: 5772 differences from the RTL in 64 random runs of 20000 cycles:
            u_tile_7/bc_data[0] in cycle 0, ...
    PASS  drc          3 of 3 items passed
            note: the deck ran on 515 of the die's 2574 windows; --seed draws others
    SIGNOFF OPEN rast_top (not signed off): 28 passed; open: rtl

The run started at 18:59 UTC and ended at 20:27 UTC. Its figures were
recorded in ``runs/signoff.csv``.

``signoff run signoff/rast_tile.toml --release`` on the same build then
gave SIGNOFF PASS (28 passed, ``record`` 18 of 18 items against
``runs/signoff.csv``). The top's release run was not made, since its
``rtl`` row is open.

Figures
=======

The following table gives both runs' main figures. The sign-off figures
are those of ``runs/signoff.csv`` and the reports of each run.

=============================== ===================== =====================
Figure                          rast_signoff_f63cd67  rast_signoff_76db317
=============================== ===================== =====================
Top placement, setup at SS      -21.6 ps              -21.6 ps
Top clock tree, setup at SS     -24.7 ps              -24.7 ps
Top global route, setup at SS   -8.3 ps               -8.3 ps
Top global route overflow       58                    58
Top router markers              0                     0
Top flow final, setup at SS     +13.7 ps              +13.7 ps
Top flow final, hold at FF      +8.3 ps               +8.1 ps
Top sign-off setup at SS        +16.1 ps              +16.3 ps
Top sign-off hold at FF         +8.3 ps               +8.1 ps
Top static IR drop              1.02%                 1.02%
Top power, workload at TT       158.9 mW              158.9 mW
Top placed cells                79,617                79,617
Top clock skew, port skew       121.1 ps, 22.6 ps     121.1 ps, 22.6 ps
Tile clock pin offsets          -7.7 to +9.2 ps       -7.7 to +9.2 ps
Broadcast copies, worst         -17.1 to +16.5 ps     -15.7 to +16.5 ps
Flat timing, setup and hold     +13.7 ps, +2.5 ps     +13.7 ps, +2.5 ps
Tile sign-off setup, hold       +57.0 ps, +8.4 ps     +57.0 ps, +8.4 ps
Tile static IR drop             0.24%                 0.24%
Top sign-off                    FAIL (routing, rtl)   OPEN (rtl)
Tile sign-off                   PASS                  PASS
=============================== ===================== =====================

Open and unchecked
==================

- ``rtl`` fails its random runs at the broadcast copies in cycle 0 in both
  runs, as listed in ``signoff/pending`` (a ``tool:`` row, tried again with
  signoff 1.6d). Its proof leaves 853 of 39,028
  points to the random runs, all ``u_issue.edge_origin_q``.
- The broadcast copies of a group spread over 12.1 to 20.7 ps at FF, so
  single copies lie up to 15.7 ps before and 16.5 ps after their tile's
  capture in the second run, against the 15 ps window. The tile clock pins themselves lie
  within it.
- The DRC deck ran on 515 of the 2,574 windows that sign-off draws; the
  rest of the die was not checked in these runs.
- The ECO's estimate of an inserted clock buffer's delay was 15 to 40 ps
  off on another placement (build ``int7``: tile pins at -19.4 and +14.8 ps
  after the trim). The check after the trim catches such a miss.
