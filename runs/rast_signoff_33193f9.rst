==========================================================
rast_signoff_33193f9: four lines per cycle and four slots
==========================================================

.. sectnum::

Run
===

Both levels were built in the working tree on 25 December 2026 and signed
off with ``signoff run ... --record``, followed by the other steps of ``make
signoff``. No clean-checkout rebuild of this state was run.

============== ================================================================
Level          Build and sign-off
============== ================================================================
``rast_tile``  ``make tile-final tile-abstract`` at commit 74fba24 (hold repaired
               with 10 ps of margin); ``signoff run signoff/rast_tile.toml
               --record`` at commit f79b33a, 17:08 to 17:15 UTC
``rast_top``   ``make top-final`` at commit 949f028 (four slots, four lines per
               cycle, the queue gates from registers), then the ECO and final
               step again on its routed database at commit 4b866a6 (a gate
               raised for setup); ``signoff run signoff/rast_top.toml --record``
               at commit 33193f9, 17:35 to 18:28 UTC
============== ================================================================

The project's own steps of ``make signoff`` ran on the same build:
``make tile-vt top-vt top-tile-clock top-clones handoff netsim flat-timing``
and, after the top's sign-off, ``make handoff-timing``. The top's ECO and
final step were built once more from the same scripts after two trials
(section Trials after the sign-off): the final figures came out the same
(102,814 cells, 136,304.0 um2, setup +3.11 ps, hold +4.96 ps), the project's
checks gave the same lines, and the hand-off SPEF that ``make
handoff-timing`` compares is the extraction that sign-off timed at every
corner but for its date line.

Project checks
==============

Every project check passed on the final netlists but the copy window of
group A::

    cells 28804  LVT 27619  SLVT 1185  RVT 0  SLVT share 4.1%
    cells 102798  LVT 80684  SLVT 22114  RVT 0  SLVT share 21.5%
    check_tile_clock: FAIL u_tile_0: a copy launches +18.5 ps from its first stage, outside +-15 ps
    check_tile_clock: FAIL u_tile_1: a copy launches +27.6 ps from its first stage, outside +-15 ps
    check_tile_clock: FAIL u_tile_2: a copy launches +23.7 ps from its first stage, outside +-15 ps
    check_tile_clock: FAIL u_tile_3: a copy launches +24.6 ps from its first stage, outside +-15 ps
    check_clones: 1452 copies of 484 registers, 0 faults, 2 with rebuilt logic of the same function
    check: 16 chains shifted 490 cycles, 4432 bits compared, PASS
    check: 304 chains shifted 562 cycles, 95152 bits compared, PASS
    func   slow   setup WNS 3.11 ps   hold WNS 19.02 ps   (tiles: setup 43.35, hold 25.53)
    func   fast   setup WNS 230.99 ps hold WNS 4.96 ps    (tiles: setup 394.27, hold 6.82)
    check_flat_timing: PASS

Group A's copies came out late after the ECO's second round: the copy
balance put a delay buffer behind 15 of the group's 24 leaves, trialled on
placement estimates at -5.5 to +2.6 ps from the middle of the group's
captures, and on the extracted database the group's leaves lay from -8.2 to
+21.4 ps of it, while the other three groups' leaves lay within -7.9 to
+6.2 ps of theirs. Group A's clone region holds the tightest spot of the global route
(107% of what detailed routing can fill at (124.3, 92.3) um), so its leaf
nets took longer ways than the estimates. Flat timing, which times the
copies' paths into the tiles with each tile's SPEF, meets setup and hold.

Hand-off timing
===============

Every hand-off session agrees with sign-off within 0.31 ps, from the
hand-off netlist, SPEF, SDC and Liberty alone::

    rast_top   func   fast   hold          4.990        4.990     +0.000      10.125    2      106  ok
    rast_top   func   slow   setup         3.360        3.360     -0.000      18.404    2      106  ok
    rast_tile  shift  slow   setup      3771.535     3771.844     -0.309    3771.535    1       44  ok
    handoff-timing: PASS (8 sessions agree with sign-off within 2.0 ps)

Sign-off
========

The tile gives SIGNOFF PASS (27 checks; ``record`` wrote its figures):
power 7.590 mW against the goal of 8.04 mW, setup +57.2 ps at SS, hold
+11.9 ps at FF, utilization 57.9%, IR 0.22%, 24,960 synthesized cells.

The top gives SIGNOFF FAIL: 26 checks pass, ``clocks`` fails, and ``size``
and ``rtl`` stay open on their listed rows::

    OPEN  size         1 of 2 items passed, 67 s
            fail cells: 66986 cells (at most 60000), buffers and ties aside; 40000 planned
    PASS  slack        36 of 36 items passed, 693 s
    PASS  power        4 of 4 items passed, 958 s
    OPEN  rtl          6 of 7 items passed, 1447 s
            fail random: 5772 differences from the RTL in 64 random runs of 20000 cycles
    FAIL  clocks       13 of 16 items passed, 3162 s
            fail port_skew/func/SS/clk: 0.060145 ns (at most 0.05), u_tri_queue.tail_q[10]$_DFF_P_/CLK at 0.4708, mean 0.5309; 160 of 863 port registers over
            fail slew/func/TT: 88.266 ps (at most 60), u_broadcast.data_q[80]$_DFF_P_/CLK; 129 of 11889 pins over
            fail slew/shift/TT: 88.266 ps (at most 60), u_broadcast.data_q[80]$_DFF_P_/CLK; 129 of 11889 pins over
    PASS  goals        5 of 5 items passed, 0 s
    figures: synth_cells=67859 power_mw=139.93 setup_slack_ns=0.00336 hold_slack_ns=0.00499

Power on the workload is 139.9 mW against the goal of 143.4 mW: 16 tiles at
7.590 mW and 18.5 mW of top logic (16.4 mW in release 1.1, 15.9 mW in run
``rast_signoff_621f00d``).

The port skew comes from the tree: the lift of clock gates for hold after
the tree (``flow/top/gate_lift.tcl``) took the triangle queue's tail gate
two levels up for input hold, and that second lift has no limit on how far
before the mean the registers may come (-39.8 ps at FF after the ECO). The
slew comes from the copy balance: its trial of a delay buffer reads the
slew at a leaf's first copy on placement estimates, and behind group A's
``clkbuf_leaf_14`` a BUFx6f drives 19 copies over longer wires than
estimated.

Trials after the sign-off
=========================

Two variants of the ECO ran on the same routed database and were not
taken. One lowered clock gates whose registers came more than 25 ps before
the mean at FF (the tail gate from -39.8 to -15.5 ps, and two gates of
setup) and swapped copy-balance buffers whose copies saw more than 70 ps of
slew for the next stronger cell; the other lowered only gates of input
port registers (the tail gate alone). In both, the changed tree moved the
tile clock pins of ``u_tile_0`` and ``u_tile_2`` up in the second round,
after which the ECO ended at setup -39.1 ps and hold -23.7 ps (first) or
was stopped at setup -31.2 ps and hold -28.5 ps (second). The layout of the
sign-off above was then built again from its scripts. Limiting the lift for
hold after the tree, so that no port register comes more than about 25 ps
before the mean, needs a layout from the clock tree on and was not run.

Not run
=======

No clean-checkout rebuild, no ``signoff run --release`` (the top cannot
pass with open rows) and no further DRC draw beyond sign-off's sample.
