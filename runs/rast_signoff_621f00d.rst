================================================================
rast_signoff_621f00d: the lane gating from a clean checkout
================================================================

.. sectnum::

Run
===

The run is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on a fresh clone
of commit 621f00d with an empty build folder, started on 25 December 2026
at 05:39 UTC. The commit holds the lane's live chain (6e7113f), the ECO's
clock gate lowering (9dfc755), the reset input delays (29f453f) and the
stage reports on the corrected Liberty copies (621f00d). The clone lay
outside the project's usual parent folder, so sign-off found no lock
folder and judged ``lock`` not applicable; ``signoff lock`` in the working
checkout passed on the same files. Beside the top's sign-off,
``signoff run signoff/rast_tile.toml --release`` ran on the same build
(06:43 to 07:13 UTC), and ``make release-records`` wrote the clone record,
tile pins and margin per stage into the clone, which are not committed,
since the layout is no release. Both levels' layouts came out the same as
the working builds of runs ``rast_tile_live`` and ``rast_top_live_b``
(same figures at every stage).

Project checks
==============

Three of the project's checks failed on the final netlists, two of them on
this layout and one by design of the check::

    offsets: -12.1 to +8.6 ps, window +-15 ps for every copy
    check_tile_clock: FAIL u_tile_0: a copy launches +20.7 ps from its first stage, outside +-15 ps
    check_tile_clock: FAIL u_tile_1: a copy launches +21.4 ps from its first stage, outside +-15 ps
    check_tile_clock: FAIL u_tile_2: a copy launches +16.8 ps from its first stage, outside +-15 ps
    check_tile_clock: FAIL u_tile_3: a copy launches +21.6 ps from its first stage, outside +-15 ps
    check_tile_clock: FAIL u_tile_5: a copy launches -16.5 ps from its first stage, outside +-15 ps
    check_clones: 1452 copies of 484 registers, 0 faults
    check: 16 chains shifted 490 cycles, 4432 bits compared, PASS
    check: 304 chains shifted 492 cycles, 84512 bits compared, PASS
    FAULT func fast: hold WNS -2.98 ps, TNS -2.98 ps
    check_flat_timing: FAIL

The copy window and the flat hold are described with their causes in
``runs/rast_power_recovery.rst`` (section Copy window and flat hold). The
four-state reset probes passed on both levels (24 tile flops and 890 top
flops right after every reset edge).

Sign-off
========

The tile gives SIGNOFF PASS (26 checks; ``record`` wrote its figures), and
its release run gives SIGNOFF PASS (27 checks, ``record`` 18 of 18). The
tile's figures are those of run ``rast_tile_live``: power 7.509 mW, setup
+56.8 ps at SS, hold +8.4 ps at FF, utilization 57.4%, IR 0.20%.

The top's sign-off gives SIGNOFF FAIL: 26 checks pass, ``clocks`` fails
and ``rtl`` stays open on its listed row (25 December 2026, 06:42 to 08:33
UTC)::

    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    OPEN  rtl          6 of 7 items passed
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.051596 ns (at most 0.05),
                 u_tri_queue.head_q[297]$_DFF_P_/CLK at 0.5346, mean 0.4831; 11 of 859 port registers over
            fail slew/func/TT: 81.94 ps (at most 60), u_broadcast.data_q[448]$_DFF_P__clone_A/CLK; 265 of 10116 pins over
            fail slew/shift/TT: 81.94 ps (at most 60), ...
    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n

``drc`` passed on sign-off's sample of windows, ``goals`` passed all five
(``power_mw`` among them), and ``record`` wrote the figures.

Setup is +9.3 ps at SS and hold +8.1 ps at FF (the flow's final report:
+9.8 and +8.1 ps). Power on the workload is 136.0 mW: the 16 tiles at
120.1 mW and the top's logic at 15.90 mW. The mutants, equivalence,
gate-level runs, IR drop, routing and LVS passed. The run's figures went
into the clone's ``runs/signoff.csv`` and are not committed, since the
layout is no release; ``runs/signoff.csv`` keeps those of release 1.1.

Hand-off timing
===============

``make handoff-timing`` then passed: all eight sessions agree with
sign-off within 0.33 ps, every hand-off SPEF is the extraction that
sign-off timed, and every session of the top reports no input without a
delay and no unconstrained endpoint, with no exemption::

    rast_top   func   fast   hold          8.050        8.050     +0.000      13.224    2       94  ok
    rast_top   func   slow   setup         9.676        9.345     +0.331       9.676    2       94  ok
    handoff-timing: PASS (8 sessions agree with sign-off within 2.0 ps)

The whole ``make signoff`` took 184 minutes and ended with a failure,
from the copy window and flat timing checks and the top's sign-off.

Open and unchecked
==================

- The copy window fails on five tiles and flat hold on one path inside
  ``u_tile_8``, so this layout is no release.
- ``rtl`` stays open on its listed ``tool:`` row.
- The top's DRC ran on sign-off's sample of windows only; the draws of
  release 1.1 covered the layout of release 1.1, not this one.
- ``signoff run --release`` was not run on the top, since its record run
  had to finish first and the top cannot pass a release with an open row.
