==========================================
rast_top chain ends, port registers, slew
==========================================

.. sectnum::

Failures
========

The second whole sign-off of the top (run ``rast_top_rebuild``) failed these
two items, among others:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 19 pins over; worst load_slew24825/A 0.4078 ns (at most 0.32)
   FAIL  clocks       fail port_skew/func/SS/clk: 0.07571 ns (at most 0.05), 11 of 869 port registers over

Diagnosis
=========

None of the 19 slew pins is on a net between a scan port and a tile. All
of them are on nets from the issue unit in the band into the broadcast
copies of groups C and D (17 pins) or on one scan link into a copy of group
C (2 pins). In each case a weak hold buffer (HB1 or HB3) was placed at the
band edge near x = 265 um and drives about 100 um of wire to a buffer at
group C's crossing near x = 363 um. The ECO stage placed these hold
buffers. They are not in the global-route database, so the slew check on
that database finds none of them.

.. code-block:: text

   hold49928/Y HB1xp67 (270,71) from u_issue.clip_mask_q[3] to u_broadcast.data_q[483] (363,72) and its copy of group D

The 11 port registers over the window were timed on the final database of
``rast_top_rebuild`` at SS with its SPEF. Two of them are chain ends
(``side_after[19]`` of chains 264 and 267) and nine are coverage output
registers (``u_collector.out_data_q``). All 11 are ungated flops at about
(363, 55) and (363, 156) um, in the channel between the tiles of group C,
and they hang on a 12-level branch of the tree. Gated registers on port
paths lay within 35 ps of the mean.

Changes
=======

``flow/top/scan_stitch.tcl`` makes every ``clk`` chain start and end on an
ungated flop of the logic band. Where a chain would end on another flop,
the nearest such flop is taken out of its own chain.
``flow/top/post_global_place.tcl`` moves each coverage output register that
lies outside the band and the strip to the nearest place in them to its pin
(48 registers), before the chains are stitched. It also cuts the nets into
the broadcast copies into pieces of at most 60 um with ``repair_design``,
with every other net held under dont_touch, and keeps the 6,025 repeaters
under dont_touch. Without that, setup repair after placement removed them
again (run ``rast_top_scan_1``, whose net lengths at global route matched
those of the baseline).

Results
=======

Every run below was made from commit b5d697f. ``rast_top_scan_head`` is
that commit unchanged and ``rast_top_scan`` has the changes. Both runs
needed a local guard in ``tile_clock.tcl`` (section 5). The following table
gives the sign-off figures (``--only electrical,clocks``) and the flow's own
final setup at SS.

====================== ================== ==================== ===============
Figure                 rast_top_rebuild   rast_top_scan_head   rast_top_scan
====================== ================== ==================== ===============
slew pins over at SS   19 (408 ps)        4 (341.9 ps)         3 (373.4 ps)
port skew clk, SS      75.7 ps (11 over)  45.2 ps (0 over)     28.3 ps (0 over)
port skew clk, TT      59.0 ps            34.3 ps              17.3 ps
setup, flow final, SS  -6.9 ps            -121.2 ps            -181.4 ps
global route overflow  923                653                  2,357
====================== ================== ==================== ===============

Port skew now passes at every corner with 21.7 ps to spare. Slew still
fails on three pins. One of them is a broadcast net whose remaining long
piece is driven by a flow repair buffer (``load_slew24714``, BUFx2, at x =
401 um). The other two are one scan link from ``u_setup.hold_vertex0[2][7]``
(194, 103) um to ``u_tri_queue.head_q[192]`` (100, 133) um in group A's
channel, behind the hold buffer ``hold52234``. ``make netsim`` passed on
``rast_top_scan`` (304 chains shifted, 84,512 bits compared, longest chain
214). The flow's scan and layout checks passed at placement and at the end.

Open items
==========

- Commit b5d697f ties 384 tile pins to TIELO cells, and
  ``tile_clock_copies`` in ``flow/top/tile_clock.tcl`` then stops the clock
  tree step with ``invalid command name "NULL"``. Both runs used a guard that
  ends the walk at a driver without an A pin. The guard is not part of this
  change.
- From commit b5d697f on, one span divider (``u_traverser.g_edge[1]``) is
  placed into group C's channel, and setup misses by 121 to 181 ps. That is
  the failure of run ``rast_top_cut``. The repeaters also raise the
  global-route overflow from 653 to 2,357.
- The pending rows on ``clocks:port_skew`` must be removed, and the slew
  row's text (scan ports to tiles) does not describe the nets that fail.
- Slack, IR and the whole sign-off were not run on ``rast_top_scan``.
