==========================================================================
rast_signoff_6773ac5: the pins of each group trimmed together in the ECO
==========================================================================

.. sectnum::

Run
===

A clean clone of commit 6773ac5 with an empty build folder, ``make -k
signoff SIGNOFF_ARGS=--record THREADS=8`` under an empty environment (PATH,
HOME, PYTHON_EXE and PDK_ROOT only), 26 December 2026 03:02 to 04:42 UTC.
Both levels were built from RTL. Outside the project tree the clone has no
lock folder, so sign-off's ``lock`` check is N/A in this run; ``signoff
lock`` passes in the working tree. The RTL and every step up to the routed
top are those of run ``rast_signoff_7eeb782``; only the ECO stage changed,
and its log equals that of trial g7 below line for line.

Cause
=====

In run ``rast_signoff_7eeb782`` the copies of group A launched -37.1 to
+23.3 ps from their tiles' captures at FF, against 15 ps. On the routed
database, before the ECO, group A's captures lay within 8 ps (313.1 to
321.0 ps) and its latest copy at 326.5 ps. The ECO's pin trim set each tile
against the latest copy alone and tried its delay buffers at the spot
beside the pin. That spot is taken by group A's copies, so once placed the
buffers landed 25 to 36 um away and added 20 to 35 ps where their trials
read 7 to 12 ps::

    diag: routed u_tile_0 pin 203.1 inside 116.2 capture 319.3 copies 290.7..326.5
    eco: round 1, u_tile_0 clock pin behind BUFx6f_ASAP7_75t_L from offset +7.2 to +0.0 ps
    diag: r1 u_tile_0 pin 238.4 inside 119.0 capture 357.5 copies 290.9..327.0

Two rounds later the four pins stood 36 ps apart (205.1 to 239.9 ps).

Fix
===

Commit 6773ac5 changes the ECO stage only:

- The four pins of a group are set together (``tile_clock_group_trim``).
  A group whose latest copy comes more than 12 ps after its first
  capture, or whose captures lie too far apart for the copy balance, takes
  the set of edits that leaves its worst copy smallest: a delay buffer or
  a move one level up for each pin, another size for a buffer that drives
  only the group's pins, and, where these cannot serve, a stronger driver
  of the copies' leaves.
- Every trial of the pin trim and of the copy balance is legalized before
  it is read, and the displaced cells are put back after it.
- No edit may raise a tile pin's clock slew over 40 ps on its trial.
- The buffers and gates of the clock tree are held in place through the
  stage's legalizations.
- The trial slew repair calls the layout tool's trial commands through
  ``tools/layout_hooks.tcl``.

In round 1 group A's leaf driver went from a BUFx8 to a BUFx12f, and
``u_tile_0`` and ``u_tile_2`` moved one level up; group D took four delay
buffers and three edits more in round 2. After the pin rounds every
group's captures lay within 6 ps.

Trials on the way
=================

Each trial ran the ECO stage alone on the routed database of the in-tree
build, which equals that of run ``rast_signoff_7eeb782`` (its ECO log
repeats the run's line for line), 26 December 2026. The copies come from
``flow/scripts/report_tile_clock.tcl`` and ``scripts/check_tile_clock.py
--every-copy`` on the ECO's own database and extraction, and skew and slew
from a script that measures them as sign-off's ``clocks`` check does.

===== ================================================= ================= ========= ========= ============
Build ECO clock edits                                   Copies at FF      Slew TT   Skew SS   Setup / hold
===== ================================================= ================= ========= ========= ============
run   pins one by one against the latest copy (7eeb782) -37.1 to +23.3    75.0 ps   27.9 ps   +9.9 / +8.0
g2    pins of a group together, legalized trials        +28.4 (A, late)   --        --        +13.1 / +7.2
g3    as g2, tree held, driver sizes                    -10.4 to +10.3    42.5 ps   41.7 ps   +11.3 / +8.1
g4    as g3, tile pin slew within 40 ps on the trial    -9.8 to +14.5     41.5 ps   26.9 ps   +10.9 / +8.1
g5    as g3, tile pin slew within 60 ps on the trial    stopped, round 3  --        --        --
g6    as g4, a stronger leaf driver in every group      -19.5 (D, early)  --        --        +11.6 / +7.5
g7    as g4, a stronger leaf driver where pins fail     -10.7 to +11.6    41.1 ps   41.1 ps   +7.0 / +8.0
===== ================================================= ================= ========= ========= ============

Build g7 is commit 6773ac5. In g2 the copy balance's legalization moved
leaf buffers of group A, its trunk net was routed again, and its leaves
that took no edit came out 8 to 15 ps later; the figure is the ECO's own
report of the latest copy against the first capture. In g3 group A's
leaf ``clkbuf_leaf_2_clk`` went from a BUFx12f to a BUFx2, which put 84 ps
at SS and 59 ps at TT on the clock pins of ``u_tile_1`` and ``u_tile_3``.
Sign-off judges register pins only, but such a slew is not taken. In g4
the late side of ``u_tile_1`` kept only 0.5 ps. In g6 group D's leaf
driver became a BUFx24 and it took eleven edits in three rounds, and its captures came
out 326 to 330 ps against copies from 310 ps, out of the copy balance's
reach. g5 stopped on a pin that moved up while its own driver was resized
in the same set; commit a2f6da6 leaves such sets out.

Project checks
==============

Every project check passed on the final netlists, among them the copy
window of every copy::

    cells 28804  LVT 27619  SLVT 1185  RVT 0  SLVT share 4.1%
    cells 91800  LVT 71909  SLVT 19891  RVT 0  SLVT share 21.7%
    offsets: -4.5 to +4.1 ps, window +-15 ps for every copy
    check_tile_clock: PASS
    check_clones: 1452 copies of 484 registers, 0 faults, 1 with rebuilt logic of the same function
    trace: rast_top, 304 chains, 11511 own scan flops in 48 chains (longest 241), ...
    check: 304 chains shifted 546 cycles, 92720 bits compared, PASS
    func   slow    7.02  0.00  23.20  0.00   43.35  25.53
    func   fast  271.37  0.00   6.82  0.00  436.65   6.82
    check_flat_timing: PASS

The worst copies by group are +11.6 ps (A, at ``u_tile_1``), +10.3 ps (B),
-9.7 ps (C) and -10.7 ps (D). The tiles' clock pins read at most 39.3 ps of
slew at TT and 44.9 ps at SS (this session's script on the in-tree build of
the same layout). Hand-off timing agrees with sign-off within 0.31 ps in all
eight sessions.

Sign-off
========

The tile gives SIGNOFF PASS (26 checks), unchanged: power 7.590 mW, setup
+57.2 ps, hold +11.9 ps. The top gives SIGNOFF OPEN: 27 checks pass, none
fails, and ``rtl`` is open on its listed row with the same 5,772 cycle-0
differences at the broadcast copies::

    PASS  power        4 of 4 items passed, 692 s
    PASS  mutants      2 of 2 items passed, 890 s
    OPEN  rtl          6 of 7 items passed, 1215 s
    PASS  clocks       16 of 16 items passed, 2434 s
    port_skew/func/SS/clk  0.041099 ns (at most 0.05), u_tri_queue.head_q[5]$_DFF_P_/CLK at 0.4376, mean 0.4787; 0 of 863 port registers over
    slew/func/TT           41.105 ps (at most 60), u_broadcast.data_q[15]$_DFF_P__clone_C/CLK; 0 of 11511 pins over
    figures: ... power_mw=138.92 ... setup_slack_ns=0.007025 hold_slack_ns=0.00804 ...
    SIGNOFF OPEN rast_top (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, faults, record

Power on the workload is 138.9 mW against the goal of 143.4 mW: 16 tiles at
7.590 mW and 17.5 mW of top logic. The mutant draw of the top left
survivors 25, 29 and 93 and the tile's 5 and 27, the same as in run
``rast_signoff_7eeb782``; the verification plan's table of survivors gives
the reason each stays.

Open
====

- ``rtl`` on its ``tool:`` row, as before.
- The trim judges a group's edits on trials of each pin alone. Pins that
  share a leaf (``u_tile_13`` and ``u_tile_15``) came out 6 to 8 ps from
  their trials once both took a buffer, and group D needed a second pin
  round.
- The port skew rose from 27.9 ps to 41.1 ps at SS by the script's reading,
  within its limit of 50 ps. Its worst register, ``u_tri_queue.head_q[5]``,
  sits behind the head gate that the ECO took one level up in round 4; the
  cause was not traced further.
