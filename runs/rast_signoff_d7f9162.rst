==================================================
rast_signoff_d7f9162: sign-off of the copy balance
==================================================

.. sectnum::

Run
===

The run is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
commit d7f9162, with an empty build folder and the default of 4 threads.
It builds the tile and the top from RTL to GDS and their hand-off views,
runs the project's checks on the final netlists and then the whole
sign-off of each level. The commit adds the copy balance to the top's ECO
stage and holds every broadcast copy to the 15 ps window in the final tile
clock check (``runs/rast_top_copy_balance.rst``). Every stage up to the ECO
is the same as in run ``rast_signoff_76db317``, and gave the same figures.
The run started at 00:23 UTC and ended at 02:36 UTC.

Results
=======

The ECO set the tile pins in two rounds and delayed 69 leaves of the
copies in the third, as on build ``top_balance8``, and ended at +13.7 ps
setup at SS and +8.3 ps hold at FF. The project's checks all passed::

    offsets: -6.1 to +6.9 ps, window +-15 ps for every copy
    check_tile_clock: PASS
    check_clones: 1452 copies of 484 registers, 0 faults
    check: 304 chains shifted 492 cycles, 84512 bits compared, PASS
    check_flat_timing: PASS

Flat timing reads +13.7 ps setup at SS and +2.5 ps hold at FF (inside
``u_tile_8``), as before. The clock skew that sign-off reads over the top's
registers rose from 121.1 to 141.6 ps, since the balance delays the early
copies' leaves by up to 24 ps, and the port skew from 22.6 to 25.4 ps
against its limit of 50 ps. The tile gives SIGNOFF PASS. The top gives
SIGNOFF OPEN, with 28 checks passed, none failed and only the listed
``rtl`` row open::

    PASS  ir           2 of 2 items passed, 1670 s
    OPEN  rtl          6 of 7 items passed, 1790 s
            fail random: 5772 differences from the RTL in 64 random runs of 20000 cycles:
            u_tile_7/bc_data[0] in cycle 0, ...
    PASS  clocks       16 of 16 items passed, 3300 s
    PASS  drc          3 of 3 items passed, 5108 s
            note: the deck ran on 515 of the die's 2574 windows; --seed draws others
    SIGNOFF OPEN rast_top (not signed off): 28 passed; open: rtl

Figures
=======

The following table gives the run's main figures against run
``rast_signoff_76db317``. The sign-off figures are those of
``runs/signoff.csv`` and the reports of each run.

=============================== ===================== =====================
Figure                          rast_signoff_76db317  rast_signoff_d7f9162
=============================== ===================== =====================
Top placement, setup at SS      -21.6 ps              -21.6 ps
Top global route overflow       58                    58
Top router markers              0                     0
Top flow final, setup at SS     +13.7 ps              +13.7 ps
Top flow final, hold at FF      +8.1 ps               +8.3 ps
Top sign-off setup at SS        +16.3 ps              +15.0 ps
Top sign-off hold at FF         +8.1 ps               +8.3 ps
Top static IR drop              1.02%                 0.88%
Top power, workload at TT       158.9 mW              159.3 mW
Top clock skew, port skew       121.1 ps, 22.6 ps     141.6 ps, 25.4 ps
Top placed cells                79,617                80,144
Top SLVT share                  12.0%                 11.9%
Tile clock pin offsets          -7.7 to +9.2 ps       -6.1 to +6.9 ps
Broadcast copies, worst         -15.7 to +16.5 ps     -11.6 to +13.7 ps
Copy spread by group            19.4, 17.8, 20.7,     13.6, 10.5, 13.7,
                                12.1 ps               10.9 ps
Flat timing, setup and hold     +13.7 ps, +2.5 ps     +13.7 ps, +2.5 ps
Tile sign-off setup, hold       +57.0 ps, +8.4 ps     +57.0 ps, +8.4 ps
Top sign-off                    OPEN (rtl)            OPEN (rtl)
Tile sign-off                   PASS                  PASS
=============================== ===================== =====================

Open and unchecked
==================

- ``rtl`` fails its random runs at the broadcast copies in cycle 0, as
  listed in ``signoff/pending`` (a ``tool:`` row). It was tried again on
  the build of commit cde22bb with ``signoff run --only rtl`` before this
  run, with the same 5,772 differences; its proof leaves 853 of 39,028
  points to the random runs, all ``u_issue.edge_origin_q``.
- The copies meet the window with 1.3 ps to spare on the late side
  (``u_tile_0``, +13.7 ps). The balance and the tile pins were shown to
  converge on this placement only.
- The tile pin trim still misjudges a delay buffer by 10 to 25 ps (build
  ``top_balance3``, ``u_tile_6``: judged 10 ps, gave 34 ps), and the
  check after the trim catches such a miss.
- The DRC deck ran on 515 of the 2,574 windows that sign-off draws; the
  rest of the die was not checked in this run.
