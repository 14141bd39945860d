==========================================================
top_balance1 to top_balance8: broadcast copies and tiles
==========================================================

.. sectnum::

The open item
=============

Run ``rast_signoff_76db317`` left one design row in ``signoff/pending``,
``broadcast_copy_spread``. Every tile clock pin lay within the 15 ps
window against the centre of its copies (-7.7 to +9.2 ps at FF), but the
copies of one group spread over 12.1 to 20.7 ps, so single copies launched
up to 15.7 ps before (``u_tile_3``) and 16.5 ps after (``u_tile_11``) their
tile's first-stage capture. The tile's SDC allows 5 ps of minimum input
delay on the broadcast pins, derived from 27 ps of hold at FF less the
15 ps window and 6 ps for flat timing (block specification, port budgets),
so the window binds every copy, not only the centre.

This session rebuilt both levels from commit cde22bb (the same figures as
run ``rast_signoff_76db317``: placement -21.6 ps, final setup +13.7 ps at
SS and hold +8.1 ps at FF in the flow's report, the same tile clock table)
and tried the ECO stage alone on the routed database of that build, in
scratch folders. Each ``top_balance`` build below is that ECO on the same
routed database, followed by ``report_tile_clock.tcl`` and
``check_tile_clock.py --every-copy`` on its output and extracted SPEF.

Where the spread comes from
===========================

The copies of a group hang on 23 to 30 clock buffers ("leaves") under the
group's clock gate copy. On the final database of the rebuild, the copies
of one leaf lie within 0.2 to 2.5 ps of each other, and the leaves of a
group spread over 16 to 21 ps: in group A the leaves under one branch of
the gate's subtree arrive at 275 to 278 ps and those under another at 290
to 292 ps; in group C four small leaves on a late branch arrive at 318 to
321 ps against 300 to 308 ps for the rest. The tree builder balances a
gated subtree only coarsely, and the leaves that carry the copies were
never compared with each other.

The check
=========

``scripts/check_tile_clock.py`` held only the centre of each tile's copies
to the window. It now takes ``--every-copy``, which fails a tile on any
single copy outside the window, and ``make top-tile-clock`` (the check on
the final database) passes it; the checks after the clock tree and global
route keep the centre, since the copies are balanced in the ECO. On the
final database of the rebuild (the same as run ``rast_signoff_76db317``) it
fails as it should::

    check_tile_clock: FAIL u_tile_3: a copy launches -15.7 ps from its first stage, outside +-15 ps
    check_tile_clock: FAIL u_tile_4: a copy launches +15.8 ps from its first stage, outside +-15 ps
    ...
    check_tile_clock: FAIL u_tile_11: a copy launches +16.5 ps from its first stage, outside +-15 ps
    check_tile_clock: FAIL u_tile_15: a copy launches +15.3 ps from its first stage, outside +-15 ps

Builds
======

============= ============================================== ============= ============ =================
Build         ECO form                                       Spread by     Worst copy   Setup SS / hold
                                                             group (ps)    (ps)         FF (ps)
============= ============================================== ============= ============ =================
rebuild       tile pins against the centre of the copies     19.4, 17.8,   -15.7, +16.5 +13.7 / +8.1
              (as run rast_signoff_76db317)                  20.7, 12.1
top_balance1  a delay buffer in front of an early leaf's     not settled   (stopped in  -26.0 hold in
              input, a late leaf moved up onto its                         round 5)     round 3
              driver's input net, towards the group's median
top_balance2  delay buffers in front of early leaves only,   16.5, 9.9,    -14.9, +19.7 +11.1 / +7.8
              towards the latest leaf; then the tile pins    15.1, 7.1     (centre of
              against the centre                                           u_tile_15
                                                                           +16.1)
top_balance3  tile pins first, against the latest copy;      13.6, 10.5,   -13.1, +15.4 +13.1 / +8.2
              then delay buffers after early leaves (the     14.9, 12.1
              leaf's own net split beside it), towards the
              capture of one tile less 5 ps (a fault: the
              group's other three tiles were not read)
top_balance4  as 3, the group's four tiles read, late pins   17.8, 13.6,   -15.0, +13.6 +13.7 / +8.3
              move up only beyond -10 ps, target the         13.0, 12.7
              latest capture less 8 ps, trials aim 3 ps
              short
top_balance5  as 4, target the latest capture less 5 ps      13.4, 12.4,   -11.4, +15.0 +13.7 / +7.7
                                                             15.2, 8.7
top_balance6  as 5, and a leaf that came out after the       12.1, 12.4,   -11.4, +17.5 +13.7 / +7.2
              latest capture loses or swaps its last buffer  17.6, 8.7
top_balance7  as 4, target the middle of the group's         14.1, 10.5,   -9.7, +17.3  +13.2 / +8.1
              captures                                       17.1, 8.7
top_balance8  as 7, and an edit is taken only if its copies, 13.6, 10.5,   -11.6, +13.7 +13.7 / +8.3
              6 ps after its trial, still meet the window    13.7, 10.9
              of the group's first capture
============= ============================================== ============= ============ =================

Setup and hold are the ECO's last report (both corners, extracted
parasitics); the worst copy is the table of ``check_tile_clock.py``.

top_balance1 and top_balance2
-----------------------------

Both edited the net above the leaf. The trunk net that drove the leaf
changed pins, lost its wires and was routed again, and leaves that were not
edited moved between rounds: in top_balance1 the leaves of group C spread
over 300.7 to 331.3 ps in round 3, against 296.5 to 317.8 ps before the
first round, and hold fell to -26.0 ps; in
top_balance2 the latest leaf of group C, never edited, moved from 317.8 to
344.7 and 353.9 ps over two rounds. The tile pins set afterwards loaded
the same trunk nets again. Both forms were withdrawn.

top_balance3
------------

The delay buffer now goes between the leaf and its copies, at the leaf's
place, so that only the leaf's own net is split and the trunk keeps its
wires. Two leaves of group A that were not edited arrived at 285.4 and
285.3 ps in the rebuild and at 285.5 and 285.4 ps here. The routed
buffers added more than their trials on placement estimates: 2.8 ps on
average for BUFx6f (18 leaves, up to 9.0 ps), 3.0 ps for BUFx12f (31, up to
8.7 ps) and 4.0 ps for BUFx3 (3). The trials therefore aim 3 ps short
from top_balance4 on. The tile pins still move by about 20 ps an edit and
their trials misjudge that by as much (a BUFx4 judged at 10 ps gave 34 ps
on ``u_tile_6``), so a pin that the first edit put late now moves up only
beyond -10 ps, and the copy balance delays the copies towards it.

top_balance4 to top_balance8
----------------------------

With the four tiles of a group read, the target decides which side binds.
Aimed 8 ps before the latest capture (top_balance4), the early side binds:
leaves 3 to 6.5 ps before the target cannot take the smallest step (9 to
12 ps once routed) without passing it further, so they stay, and
``u_tile_12`` met the window at -15.0 ps. Aimed 5 ps before it
(top_balance5), the late side binds: one leaf of group C landed 9 ps after
its trial and ``u_tile_8`` reads +15.0 ps. Taking such a leaf's last buffer
out or swapping it (top_balance6) was misjudged by its trials and moved
the latest copy 2.5 ps later still; that form was withdrawn. Aimed at the
middle of the group's captures (top_balance7), the centre of the band in
which a copy meets the window of all four tiles, the early side held
(-9.7 ps at worst), but in group C ``clkbuf_leaf_14__008796_`` took a
BUFx12f judged to land 5.6 ps after the target; it landed about 11 ps
after it, and ``u_tile_8`` reads +17.3 ps. The overshoot of a routed
buffer over its trial, less the 3 ps aimed for, reached 6 ps in
top_balance3, so from top_balance8 on an edit is taken only if its copies,
6 ps later than the trial says, still launch within the window of the
group's first capture.

On top_balance8 the ECO set the pins in two rounds, edited 69 of 93 early
leaves in the third (one or two of BUFx3, BUFx6f and BUFx12f after each),
found nothing more to take in the fourth and ended at +13.7 ps setup at SS
and +8.3 ps hold at FF. Every copy lies within the window: from -11.6 ps
(``u_tile_12``) to +13.7 ps (``u_tile_0``), and every tile's centre within
-6.1 to +6.9 ps::

    tile          pin ps  slew ps  inside ps  first stage  copies  spread ps  offset ps  worst copy ps
    u_tile_0       171.0     14.2      117.9        289.0     483       13.6       +6.9          +13.7
    u_tile_8       195.6     36.7      120.6        316.2     483       13.7       +5.5          +12.4
    u_tile_12      182.2     21.8      119.0        301.3     483       10.9       -6.1          -11.6
    offsets: -6.1 to +6.9 ps, window +-15 ps for every copy
    check_tile_clock: PASS

The margin is thin on the late side (1.3 ps at ``u_tile_0``): the copies of
group A still spread over 13.6 ps, because leaves within 3 ps of the target
take no edit and the tile pins move in steps of about 20 ps.

Run ``rast_signoff_d7f9162``, a clean checkout of the commit that holds
this form, gave the same ECO and tile clock figures as top_balance8. Its
sign-off is recorded in ``runs/rast_signoff_d7f9162.rst``.

