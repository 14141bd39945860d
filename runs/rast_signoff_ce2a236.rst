===========================================================
rast_signoff_ce2a236: release 1.1, hand-off constraints
===========================================================

.. sectnum::

Run
===

The run is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on a fresh clone
of commit ce2a236 (release 1.1), with an empty build folder, started at
06:22 UTC. It builds the tile and the top from RTL to GDS and their
hand-off views, now with the SDC of each mode, runs the project's checks on
the final netlists, the whole sign-off of each level, and then the new
hand-off timing check. The commit changes no RTL, constraint or layout
script against d7f9162; the final DEF and netlists of both levels equal
those of run ``rast_signoff_d7f9162`` line for line but for the date.

The tile's sign-off ended at 07:13 with SIGNOFF PASS. The top's sign-off
started then, beside a run of ``signoff run --release`` on the tile, two
further DRC draws of the top and four of the tile. At about 07:20 the
machine ran out of memory and the kernel stopped the top's sign-off
(``Killed``, 6.9 GB resident); ``make signoff`` then ran the hand-off
timing check without the top's report. The draws and the tile's release
run made no progress after that and were ended at 08:01. The top's
sign-off was run again on the same build with the same command,
``signoff run signoff/rast_top.toml --record``, from 08:03 to 09:21
UTC, with only the tile's release run and two tile DRC draws at low
priority beside it, and ``make handoff-timing`` after it. The layout
steps, the project's checks and the tile's sign-off were not repeated.

Results
=======

Every project check passed on the final netlists, with the same figures as
run ``rast_signoff_d7f9162``::

    offsets: -6.1 to +6.9 ps, window +-15 ps for every copy
    check_tile_clock: PASS
    check_clones: 1452 copies of 484 registers, 0 faults
    check: 304 chains shifted 492 cycles, 84512 bits compared, PASS
    check_flat_timing: PASS

Flat timing now reads the sequential Liberty copies whose clock gate arcs
hold under the modes' case analysis, and reads the same +13.7 ps setup at
SS and +2.5 ps hold at FF (inside ``u_tile_8``). ``make handoff`` wrote
the SDC of each mode of both levels; the reference registers are given in
the integration datasheet (section Hand-off views). The tile gives SIGNOFF
PASS (27 checks; ``record`` wrote its figures, the same as before). The
top's sign-off, run again alone, gives SIGNOFF OPEN, with 28 checks
passed, none failed and only the listed ``rtl`` row open::

    PASS  ir           2 of 2 items passed, 1495 s
    OPEN  rtl          6 of 7 items passed, 1780 s
            fail random: 5772 differences from the RTL in 64 random runs of 20000 cycles:
            u_tile_7/bc_data[0] in cycle 0, ...
            note: not a full proof: 853 of 39028 compare points rest on 20000 random cycles
    PASS  clocks       16 of 16 items passed, 3436 s
    PASS  drc          3 of 3 items passed, 4654 s
            note: the deck ran on 515 of the die's 2574 windows; --seed draws others
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rast_top (not signed off): 28 passed; open: rtl

Both sign-off reports hold the same figures as those of run
``rast_signoff_d7f9162`` (92 of the tile's and 104 of the top's), but for
the time of the RTL simulation; ``runs/signoff.csv`` came out unchanged.

``make handoff-timing`` then gave::

    level      mode   corner check   hand-off ps  sign-off ps difference  worst port
    rast_tile  func   fast   hold          8.373        8.373     -0.000      10.379
    rast_tile  func   slow   setup        56.981       56.981     +0.000     204.434
    rast_tile  shift  fast   hold          8.373        8.373     -0.000      10.379
    rast_tile  shift  slow   setup      3804.434     3804.530     -0.096    3804.434
    rast_top   func   fast   hold          8.295        8.295     +0.000      11.051
    rast_top   func   slow   setup        15.009       15.009     +0.000      36.633
    rast_top   shift  fast   hold          8.295        8.295     +0.000      11.051
    rast_top   shift  slow   setup      6702.920     6702.810     +0.110    6702.920
    handoff-timing: PASS (8 sessions agree with sign-off within 2.0 ps)
    spef same    build/handoff/rast_tile/rast_tile.spef build/signoff/rast_tile/parasitics/SS.spef
    (and the same for TT and FF, and for the top)

``make release-records`` on the same build wrote the clone record, the tile
pin table and the margin per stage (``doc/``) with the same contents as
before but for the run named in their headers; the margin per stage now
also reads the Liberty copies, with the same figures.

Release runs
============

``signoff run signoff/rast_tile.toml --release --out
build/signoff/rast_tile.release`` on the same build, 08:02 to 08:16 UTC,
gave SIGNOFF PASS: 28 checks passed, ``record`` 18 of 18 items within the
bars of ``runs/signoff.csv``. Its DRC drew the same 36 windows as the
whole run, shape for shape.

``signoff run signoff/rast_top.toml --release --out
build/signoff/rast_top.release`` on the same build, 09:30 to 10:38 UTC,
gave SIGNOFF FAIL: 29 checks passed, ``record`` 21 of 21 items within the
bars of ``runs/signoff.csv``, and ``rtl`` failed on the same 5,772
differences, since a release allows no open row. Its DRC ran on
515 of the 2,574 windows (not compared with the whole run's draw).

A run with both ``--record`` and ``--release`` is refused by sign-off
("CI and releases compare figures with the record; write it in a run of
your own"), so the top's record and release runs are two runs.

Open and unchecked
==================

- ``rtl`` fails its random runs at the broadcast copies in cycle 0, as
  listed in ``signoff/pending`` (a ``tool:`` row), with the same 5,772
  differences and 853 undecided points, all ``u_issue.edge_origin_q``.
- The top's DRC ran on sign-off's sample of 515 of the 2,574 windows; no
  further top draw had completed by this run. The tile's window (8, 4)
  was drawn by none of 16 draws. Eight top and five tile draws followed
  on the same layout (``runs/rast_drc_draws.rst``).
- The copies meet the window with 1.3 ps to spare on the late side
  (``u_tile_0``, +13.7 ps), shown on this placement only. The tile pin
  trim still misjudges a delay buffer by 10 to 25 ps.
- The reset inputs ``rst_n`` and ``presetn`` are bounded only by a maximum
  delay from the pin, with no input delay. In every hand-off session the
  timer starts no timed path at them toward the first flops of
  ``u_cdc.u_apb_reset`` and ``u_cdc.u_core_reset``, which it reports as
  unconstrained, so the 1.0 ns bound is not timed on those two paths;
  sign-off notes the two inputs as timed by ``set_max_delay`` alone.
- The layout flow's own per-mode timing reports (``timing_func.txt`` and
  ``timing_shift.txt`` of each stage) still read the kit's sequential
  Liberty, whose clock gate arcs lose the clock under the modes' case
  analysis. The stages close timing in the layout mode, where ``scan_en``
  is free and the arcs hold, but the per-mode reports leave out registers
  behind clock gates.
- The flow's final report and flat timing, in the layout tool's timer,
  read the top's setup 1.3 ps lower than sign-off and the plain OpenSTA
  session on the same SPEF; the cause in the timer was not found.

