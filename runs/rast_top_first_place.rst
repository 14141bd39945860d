=====================================
rast_top first placement and routing
=====================================

.. sectnum::

Run
===

The top was taken through synthesis, placement, clock tree and global route
with ``make top-grt``. The tile views were a copy of the routed tile's
abstract (89.64 um square, written at the tile's first full pass), given
as ``TOP_TILE_VIEWS``. The netlist came from ``make top-synth`` on the RTL
with 48 top scan chains (46,955 cells, 7,585 registers). Timing is at SS and
FF with the flow's own parasitic estimates, in mode ``func`` unless noted.
Detailed routing was not started, because setup is still about 230 ps short
at SS and the global route leaves overflow.

Placement
=========

The outline is 652.5 x 398.4 um with the notch from (217.1, 199.2) um. The
clone step made 1,521 copies of 507 broadcast registers, with 2,028
inverters and 4 clock gates, and no copy drives more than 4 tiles. The bump
step placed 272 pads and wrote 1,200 feed points on each rail. Every check
of ``top-place`` passed.

.. code-block:: text

   check_floorplan: band and strip utilization 0.325, all top cells 8556.0 um2
   check_floorplan: PASS
   check: 48 chains, 9106 of 9106 scan flops, longest chain 194
   cells 61867  LVT 50330  SLVT 11537  RVT 0  SLVT share 18.6%

Setup misses at SS inside the setup unit. The worst path runs from
``u_setup.phase[5]`` through the operand select (OA222) and a chain of full
adders to ``u_setup.plane_product_b[31]``, about 37 cells deep and entirely
SLVT after repair. Placement repair cannot mend it, and neither can the
later stages. It needs a pipeline cut in the RTL of the setup unit.

Clock tree and tile clock pins
==============================

The tree builder takes each tile clock pin as a sink with the insertion
delay of the tile's view (about 120 ps at FF), so the tiles are clocked
well ahead of the top's registers. Left alone it put the tiles' first
stages between 19 ps before and 30 ps after the copies that feed them at
FF. The copies of a group also spread by up to 40 ps, because the two
ungated copies of each group (``valid_q``, ``tile_rst_n_q``) arrive ahead
of the 505 gated ones.

The fix is a trim after the tree (``flow/top/tile_clock.tcl``). It first
delays each ungated copy to the middle of its group's gated copies, then
moves each tile pin one level up the tree if it is late and adds delay
buffers while it is early. Smaller leaf clusters
(``-sink_clustering_size 24 -sink_clustering_max_diameter 20``) brought
the spread of the gated copies down from about 25 to 15 to 33 ps. The
trim runs again on global route parasitics, where every edit is routed at
once.

.. code-block:: text

   tile_clock: u_tile_8 offset +0.3 ps after later, later, later, later, later
   check_tile_clock: FAIL u_tile_10: its copies launch +20.6 ps from its first stage, outside +-15 ps

Results
=======

The following table gives the figures of each stage of the last run. The
row of the stock tree comes from an earlier run on the first copy of the
tile views, whose setup report was not kept. The offset is the centre of a
tile's copies against its first-stage capture at FF.

===================  ==========  ==========  ==========  ==========  ==============  ================
Stage                WNS SS ps   TNS SS ns   hold SS ps  hold FF ps  offset FF ps    overflow tracks
===================  ==========  ==========  ==========  ==========  ==============  ================
placement            -205.7      -21.3       +23.1       +5.8        (ideal clocks)  (estimate only)
tree, stock          (not kept)  (not kept)  (not kept)  -36.6       -19.3 to +29.9
tree, trimmed        -206.0      -29.3       -38.5       -28.6       -6.7 to +4.3
global route         -229.0      -37.8       -79.1       -53.7       -11.1 to +20.6  1,722
===================  ==========  ==========  ==========  ==========  ==============  ================

Shift mode meets setup by 6.7 ns at every stage, and its hold figures equal
those of ``func``. Setup at FF is met at every stage (+139.7 ps at global
route).

The global route uses 18.7% of the tracks on M2 to M7. The overflow is
counted against the capacity less the platform's 25% adjustment, and no
gcell edge is short of real tracks. The densest spot is the horizontal
channel of the left group at (127.7, 100.3) um, at 113% of what detailed
routing can fill, where the triangle port's wires cross the clone channels.

.. code-block:: text

   Total         11205842       2096051           18.70%             6 /  4 / 1722
   [INFO GRT-9011] Tightest area (127.7, 99.2) (130.0, 101.5) um: 113% of what detailed routing can fill; 0.2% of the die is above 100%.

The steps took 1.5 minutes to placement, 2.7 minutes for the tree and
13.1 minutes for global route with its repair and the second trim, at 4
threads.

Open items
==========

- Setup at SS (-229 ps) comes from the setup unit's logic depth and needs
  an RTL change. Until then, hold repair refuses the fixes that cost setup
  (RSZ-9487), which leaves -54 ps of hold at FF, with 1,959 ends short of hold
  before the last repair.
- The tree is 18 levels deep with 1,102 buffers, and the top's registers
  arrive between 322 and 442 ps at FF after global route. The skew of 120
  ps drives most of the hold misses, and the registers on port paths lie
  further from the mean than sign-off allows (30 ps).
- At global route the trim reaches every tile within 8 ps in its own
  session, but a fresh session on the saved database reads tiles 0 and 10
  at +17.9 and +20.6 ps. The trim's incremental parasitics and the saved
  ones disagree, which is not yet explained.
- Detailed routing, DRC, extraction, the final views and the GDS merge were
  not run. No sign-off check was run on this layout.
- A trial that registered the plane products' operands a cycle ahead kept
  the datapath bench bit-exact, but synthesis of ``rast_setup`` alone at
  750 ps then missed by 98 ps on the edge dot product's operand select
  (against 91 ps on the reciprocal divider before), so the cut must cover
  the plane products, the edge dot products and the divider step together.
  The trial was not kept, and no layout was run with it.
