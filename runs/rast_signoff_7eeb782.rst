=====================================================================
rast_signoff_7eeb782: one numerator per edge, gate lift with a limit
=====================================================================

.. sectnum::

Run
===

A clean clone of commit 7eeb782 with an empty build folder, ``make -k
signoff SIGNOFF_ARGS=--record THREADS=8`` under an empty environment (PATH,
HOME, PYTHON_EXE and PDK_ROOT only), 25 December 2026 23:23 UTC to 26
December 00:38 UTC. Both levels were built from RTL. Outside the project
tree the clone has no lock folder, so sign-off's ``lock`` check is N/A in
this run; ``signoff lock`` passes in the working tree. The top's layout
equals the in-tree build of the same scripts on which the trials below
ran (setup +9.85 ps, hold +8.01 ps, 91,369 cells in both).

Project checks
==============

Every project check passed on the final netlists but the copy window of
group A::

    cells 28804  LVT 27619  SLVT 1185  RVT 0  SLVT share 4.1%
    cells 91353  LVT 71469  SLVT 19884  RVT 0  SLVT share 21.8%
    check_tile_clock: FAIL u_tile_0: its copies launch -25.1 ps from its first stage, outside +-15 ps
    check_tile_clock: FAIL u_tile_0: a copy launches -37.1 ps from its first stage, outside +-15 ps
    check_tile_clock: FAIL u_tile_1: a copy launches -17.4 ps from its first stage, outside +-15 ps
    check_tile_clock: FAIL u_tile_2: a copy launches +23.3 ps from its first stage, outside +-15 ps
    check_tile_clock: FAIL u_tile_3: a copy launches -20.7 ps from its first stage, outside +-15 ps
    check_clones: 1452 copies of 484 registers, 0 faults, 1 with rebuilt logic of the same function
    check: 48 chains, 11511 of 11511 scan flops, longest chain 241
    check: 16 chains shifted 490 cycles, 4432 bits compared, PASS
    check: 304 chains shifted 546 cycles, 92720 bits compared, PASS
    func   slow   setup WNS 9.85 ps   hold WNS 21.97 ps   (tiles: setup 43.35, hold 25.53)
    func   fast   setup WNS 271.20 ps hold WNS 6.82 ps    (tiles: setup 429.31, hold 6.82)
    check_flat_timing: PASS

The clock tree left group A's four tile clock pins within 3.1 ps of each
other (205.0 to 208.1 ps at FF). The ECO's pin trims, which set each tile's
pin against the latest copies of its group, moved them in rounds 1 to 3 to
205.1, 220.1, 223.9 and 239.9 ps, so the group's captures spread over 36
ps and no copy can lie within 15 ps of all four. After round 4 the copy
balance left 49 early leaves without an edit. Flat timing, which times the
copies' paths into the tiles with each tile's SPEF, meets setup and hold.

Hand-off timing
===============

Every hand-off session agrees with sign-off within 0.31 ps, from the
hand-off netlist, SPEF, SDC and Liberty alone::

    rast_top   func   fast   hold          7.999        7.999     +0.000      13.627    2       84  ok
    rast_top   func   slow   setup         9.926        9.926     +0.000      99.983    2       84  ok
    rast_tile  shift  slow   setup      3771.535     3771.844     -0.309    3771.535    1       44  ok
    handoff-timing: PASS (8 sessions agree with sign-off within 2.0 ps)

Sign-off
========

The tile gives SIGNOFF PASS (26 checks; ``record`` wrote its figures). Its
power is 7.590 mW, setup +57.2 ps, hold +11.9 ps and 24,960 synthesized
cells, as in run ``rast_signoff_33193f9``: the tile's RTL and scripts did
not change.

The top gives SIGNOFF FAIL: 26 checks pass, ``clocks`` fails, and ``rtl``
is open on its listed row::

    PASS  size         2 of 2 items passed, 37 s
    PASS  slack        36 of 36 items passed, 233 s
    PASS  power        4 of 4 items passed, 468 s
    PASS  mutants      2 of 2 items passed, 734 s
            note: survivor 25 (all): rtl/top/rast_traverser.sv:200: '~stride_take[i+1][1]' stuck at 1, in the logic of u_traverser.advance
    OPEN  rtl          6 of 7 items passed, 928 s
    FAIL  clocks       14 of 16 items passed, 1734 s
            fail slew/func/TT: 75.019 ps (at most 60), u_broadcast.data_q[21]$_DFF_P_/CLK; 14 of 11511 pins over
            fail slew/shift/TT: 75.019 ps (at most 60), u_broadcast.data_q[21]$_DFF_P_/CLK; 14 of 11511 pins over
    figures: synth_cells=60523 power_mw=139.11 setup_slack_ns=0.009926 hold_slack_ns=0.007999

The size check reads 59,910 cells without buffers and ties against 60,000.
The port skew of ``clk`` passes at every corner (27.9 ps at SS, at
``u_tri_queue.tail_q[266]``, 0 of 863 port registers over 50 ps). The 14
pins over the slew limit are the copies of one leaf of group A, behind a
BUFx12f at the end of a delay chain (``clkbuf_leaf_10__010191__eco4_*``),
whose wire to its copies in the crowded clone region came out longer than
its trial's estimate. Power on the workload is 139.1 mW against the goal of
143.4 mW: 16 tiles at 7.590 mW and 17.7 mW of top logic.

Survivor 25 of the mutant draw is an equivalent mutant: the move of a skip
cycle takes the widest taken stride, because the loop that forms it lets
the last matching digit win, so a narrower stride marked as well changes
no register. No test can kill it; it is listed here, and the draw passes.

Trials on the way
=================

Each trial ran on the in-tree build of the RTL of commit 05a2bed, from the
clock tree stage or from the ECO, 25 December 2026. The figures of port
skew and slew come from a script that measures them as sign-off's
``clocks`` check does (it read 60.2 ps and 88.3 ps on the layout of run
``rast_signoff_33193f9``, where sign-off read 60.1 ps and 88.3 ps); the
copies come from ``make top-tile-clock``. None of these layouts was signed
off.

===== =============================================== ========= ========= ================ ============
Build Gate lift and copy balance                      Skew SS   Slew TT   Copies           Setup / hold
===== =============================================== ========= ========= ================ ============
A     as at commit 05a2bed                            84.1 ps   81.0 ps   -19.0 to +18.3   +10.8 / +8.0
B     lift limit; slew at every copy, 60/1.5 only     27.1 ps   68.5 ps   -60.6 to +3.7    +13.6 / +8.1
C     as B, chains ending in a BUFx12f                27.2 ps   70.0 ps   -62.1 to +3.7    +10.6 / +6.4
D     lift limit; copy balance as at commit 05a2bed   27.8 ps   114.4 ps  -37.3 to +20.4   +13.5 / +8.0
E     as C, or within the leaf's slew without it      27.8 ps   75.0 ps   -37.1 to +23.3   +9.9 / +8.0
===== =============================================== ========= ========= ================ ============

Build E is commit 15f0012 and the layout of this run. In build A the hold
lift took the triangle queue's tail gate two levels up, as in run
``rast_signoff_33193f9``. With the slew limit alone (B, C) the copy balance
refused every edit of group A's early leaves, which estimate high in the
crowded region. A trial of the copy balance that legalized its buffers
inside an undoable trial was built in a separate worktree on the layout of
run ``rast_signoff_33193f9`` and not taken: it needs a layout command that
OpenROAD lacks, and group A's copies still came out -41.7 ps from their
captures. Unchecked: the spread of group A's tile pins that the ECO's pin
trims make; a fix there needs changes to ``tile_clock.tcl`` and a run of
its own.
