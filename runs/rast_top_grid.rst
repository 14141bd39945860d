======================
rast_top supply grid
======================

.. sectnum::

Misses
======

The second whole sign-off run of the top (run ``rast_top_rebuild``) failed
its drop and DRC checks on the supply grid:

.. code-block:: text

   FAIL  ir    fail drop/VDD: 2.0129 % (at most 1.5)   fail drop/VSS: 2.4187 % (at most 1.5)
   FAIL  drc   fail rule/M6.W.2: 1682   fail rule/V7.M7.EN.1: 638

Both drops peaked at clock buffers in the channel rows, 14.1 mV at
``clkbuf_leaf_6_u_broadcast_u_data_gate_u_icg_clone_B_gclk`` (95.04, 261.63)
um on VDD and 16.9 mV at ``clkbuf_0__008576_`` (366.6, 128.0) um on VSS.

Diagnosis
=========

The grid was judged by the router's own drop analysis on the routed
database of ``rast_top_rebuild``, with the grid drawn again for each trial,
the bump points of ``signoff/rast_top_bumps.toml`` as sources, every
instance at its power from the sign-off power check and each tile at
8.93 mW (run ``rast_top_grid``, trials). On the grid as built it read
2.19% on VDD and 2.49% on VSS at the same two cells, a little above the
sign-off figures.

Both worst cells sit at the end of a channel row next to a tile halo. A
channel row is about 6 um long between the halos, and at the 5.4 um pitch
it holds one M5 strap of each net. Across the row at (366.7, 128.5) um the
VSS drop rose from 12.5 mV at the strap to 17.4 mV at the row end, 4.6 um
away, so the rails alone took 5 mV. The rest lay on the 0.12 um strap
between the M8 stacks, 20 um apart per rail, under group C's clock root.
A finer M8 does not reach the rails: M8 at 10 um per rail read 1.99% and
1.67%. The trials in the following table changed one thing at a time.

===========================================  ========  ========
Grid (analysis on ``rast_top_rebuild``)       VDD (%)   VSS (%)
===========================================  ========  ========
As built, M5 every 5.4 um                    2.19      2.49
M8 every 10 um per rail                      1.99      1.67
M5 every 3.6 um                              1.01      1.02
M5 every 2.7 um                              1.02      0.99
M5 every 2.7 um, stacks of 7 rows            1.11      1.11
M5 every 2.7 um, stacks of 8 rows            1.10      1.10
===========================================  ========  ========

The 3.6 um pitch reads as well only because its straps happen to fall near
the ends of the worst rows. The 2.7 um pitch puts two straps of each net in
every channel row wherever the row lies.

The DRC markers are pdngen's stacks from M5 to the 1.6 um M8 straps. Each
stack held 20 or 21 rows of cuts, so its M6 pad was 1.536 um tall, where
rule M6.W.2 allows 0.64 um across M6's direction. Its V7 array had one row
more than its V6 array, and the M7 pad, which pdngen draws with no
enclosure across the strap, ended inside the outer V7 rows (V7.M7.EN.1).

Fix
===

The M5 straps of the top now run every 2.7 um per rail
(``TOP_M5_PITCH``), and every stack from M5 to M8, on the tiles and on the
top's own straps, holds 7 rows of cuts (``TOP_STACK_ROWS``, with
``add_pdn_connect -max_rows``). Its M6 and M7 pads are 0.522 um tall and
its V6 and V7 rows coincide. The stacks stay centred on the M8 straps,
whose pitch and offset are unchanged, so the tile's feed phases of run
``rast_tile_resize`` still hold. M6 and M7 carry no straps. The
specification's section on the top power grid derives the pitch.

Before the whole top was laid out again, the rule deck of the kit was run
on clipped windows of the new grid (a tile's upper edge, the band, group
C's crossing, the die corners and the notch). It found no M6.W.2 or
V7.M7.EN.1 marker there, and it found both on the same windows of the old
grid.

Results
=======

The top was laid out again from placement to the GDS (``make top-place``
to ``make top-final``) with the synthesized netlist of ``rast_top_rebuild``,
and sign-off ran its drop and DRC checks alone on the result
(``signoff run signoff/rast_top.toml --only ir`` and ``--only drc``). Both
checks pass, and each fails only on its pending rows, which nothing fills
any more:

.. code-block:: text

   pass drop/VDD 1.073 % (at most 1.5), 7.51 mV at clkbuf_leaf_8_u_broadcast_u_data_gate_u_icg_clone_B_gclk (99.738, 261.63)
   pass drop/VSS 0.87986 % (at most 1.5), 6.16 mV at clkbuf_12_3__f_clk (367.092, 129.6)
   fail pending/rule/M6.W.2: nothing fails under the pending row rast_top:drc:rule/M6.W.2: remove the row
   note: the deck ran on 515 of the die's 2574 windows; --seed draws others

In this build the drop check counted the tiles at 0 mW (15.9 mW in all),
because the power check found no sign-off run of the tile in the build
folder. The router's own analysis of the same final database, with the
tiles at 8.93 mW and 159 mW in all, read 1.18% on VDD and 0.93% on VSS at
the same two cells. On ``rast_top_rebuild`` that analysis read 0.07 to 0.18
points above sign-off. The following table compares the runs.

=================================  ======================  ======================
Figure                             rast_top_rebuild        rast_top_grid
=================================  ======================  ======================
Drop on VDD (%)                    2.013                   1.073, tiles at 0 mW
Drop on VSS (%)                    2.419                   0.880, tiles at 0 mW
M6.W.2 markers                     1682                    0
V7.M7.EN.1 markers                 638                     0
Global route overflow (tracks)     923                     666
Gcell edges short of tracks        0                       0
M5 routing resource (tracks)       1209619                 1131461
Router violations                  300                     300
Setup slack, flow, SS (ps)         -6.9                    -106.7
Hold slack, flow, FF (ps)          -2.9                    5.5
Placed cells                       73709                   73342
=================================  ======================  ======================

Open and unchecked
==================

The drop check of sign-off has not been run with the tiles' power on this
layout. The DRC ran on sign-off's sample of 515 windows. The rows
``rast_top:ir:drop/VDD``, ``rast_top:ir:drop/VSS``,
``rast_top:drc:rule/M6.W.2`` and ``rast_top:drc:rule/V7.M7.EN.1`` of
``signoff/pending`` must be removed.

Setup at SS is 100 ps worse than in ``rast_top_rebuild``, all of it on the
path from ``tri_valid`` to the enable of ``u_tri_queue.u_head_gate``. The
flow is deterministic, so the change comes from the grid: routability
placement sees fewer M5 tracks and moves cells, and the gate lift after
the clock tree then moved the triangle queue's two gates (321 registers
each, 21 ps late) one level up. The lifted gate's clock arrives 300 ps
before the mean, which leaves its port path at -107 ps in the final timing
of the flow. Other paths were not compared one by one. Slack, hold, LVS
and the other sign-off checks were not run on this layout.
