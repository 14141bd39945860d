=====================================
rast_top first placement and routing
=====================================

.. sectnum::

Runs
====

The top was taken through synthesis, placement, clock tree and global route
with ``make top-grt``, twice. The first run used a copy of the tile's first
abstract (89.64 um square), given as ``TOP_TILE_VIEWS``. The second used the
abstract of the resized tile (87.48 um square) from its default place. Both
started from the netlist of ``make top-synth`` with 48 top scan chains
(46,955 cells, 7,585 registers). Timing is at SS and FF on the flow's own
parasitic estimates, in mode ``func`` unless noted. Detailed routing was not
started, because neither run meets setup or hold at global route and both
leave overflow.

Placement
=========

The second run's outline is 640.4 x 389.8 um with the notch from (213.5,
194.9) um. The clone step made 1,521 copies of 507 broadcast registers,
with 2,028 inverters and 4 clock gates, and no copy drives more than 4
tiles. The bump step placed 256 pads and wrote 1,128 VDD and 1,131 VSS feed
points. Every check of ``top-place`` passed.

.. code-block:: text

   check_floorplan: band and strip utilization 0.332, all top cells 8725.6 um2
   check_floorplan: PASS
   check: 48 chains, 9106 of 9106 scan flops, longest chain 194

Setup misses at SS inside the setup unit. The worst path runs from
``u_setup.phase[5]`` through the operand select (OA222) and a chain of full
adders to ``u_setup.plane_product_b``, about 37 cells deep and entirely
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
(``-sink_clustering_size 24 -sink_clustering_max_diameter 20``) keep the
gated copies of a group within 15 to 33 ps of one another. The trim runs
again on global route parasitics, where every edit is routed at once.

.. code-block:: text

   tile_clock: u_tile_8 offset +0.3 ps after later, later, later, later, later
   check_tile_clock: FAIL u_tile_2: its copies launch -18.4 ps from its first stage, outside +-15 ps

Results
=======

The following table gives the figures of each stage. The row of the stock
tree comes from an early trial on the first tile views, whose setup report
was not kept. The offset is the centre of a tile's copies against its
first-stage capture at FF.

=========================  ==========  ==========  ==========  ==========  ==============  ================
Stage                      WNS SS ps   TNS SS ns   hold SS ps  hold FF ps  offset FF ps    overflow tracks
=========================  ==========  ==========  ==========  ==========  ==============  ================
89.64 um, placement        -205.7      -21.3       +23.1       +5.8        (ideal clocks)
89.64 um, tree, stock      (not kept)  (not kept)  (not kept)  -36.6       -19.3 to +29.9
89.64 um, tree, trimmed    -206.0      -29.3       -38.5       -28.6       -6.7 to +4.3
89.64 um, global route     -229.0      -37.8       -79.1       -53.7       -11.1 to +20.6  1,722
87.48 um, placement        -127.7      -10.1       +22.5       +5.5        (ideal clocks)
87.48 um, tree, trimmed    -121.3      -3.8        +7.4        +1.1        -9.1 to +2.1
87.48 um, global route     -351.5      -22.0       -195.1      -175.0      -18.4 to +9.1   4,930
=========================  ==========  ==========  ==========  ==========  ==============  ================

Shift mode meets setup by 6.7 ns at every stage, and its hold figures equal
those of ``func``. Setup at FF is met at every stage.

On the resized tile the tree stage nearly closes hold, after 6,205 hold
buffers, and the global route then loses it. One clock net behind the
setup unit's operand gate (``u_setup.u_gate_plane_operand``) reads 221 ps
for a single buffer stage at FF once routed, which puts 553 registers about
170 ps behind the rest of the tree.

.. code-block:: text

   2   34.6   44.5  220.9  488.6 ^ clkbuf_2_0_0__007862_/Y (BUFx8_ASAP7_75t_L)
   top registers: 8997, arrival mean 362.0 ps, range 328.2 to 533.5 ps

The global route uses 18.9% of the tracks on M2 to M7. The overflow is
counted against the capacity less the platform's 25% adjustment, and no
gcell edge is short of real tracks. The densest spot is the horizontal
channel of the left group at (124.3, 100.3) um, at 122% of what detailed
routing can fill, where the triangle port's wires cross the clone channels.

.. code-block:: text

   Total         10896292       2057776           18.89%             9 /  8 / 4930
   [INFO GRT-9011] Tightest area (124.3, 100.3) (126.5, 102.6) um: 122% of what detailed routing can fill; 0.5% of the die is above 100%.

On the resized tile the steps took 1.8 minutes to placement, 1.9 minutes
for the tree and 13.5 minutes for global route with its repair and the
second trim, at 4 threads.

Open items
==========

- Setup at SS comes from the setup unit's logic depth and needs an RTL
  change. While it stands, hold repair refuses the fixes that cost setup
  (RSZ-9487).
- The clock net behind ``u_setup.u_gate_plane_operand`` detours at global
  route. Clock nets start on M4 (the platform's ``MIN_CLK_ROUTING_LAYER``),
  and the left group's channels are the most crowded part of the die.
- The tree is 18 levels deep, and even at the tree stage the top's
  registers spread over about 60 ps at FF. The registers on port paths lie
  further from the mean than sign-off allows (30 ps).
- At global route the trim reaches most tiles within 8 ps in its own
  session, but a fresh session on the saved database reads up to 20.6 ps
  (first run) and 18.4 ps (second run). The trim's incremental parasitics
  and the saved ones disagree, which is not yet explained.
- Detailed routing, DRC, extraction, the final views and the GDS merge were
  not run. No sign-off check was run on these layouts.
- The second run (tile views of the 87.48 um tile) was synthesized while a
  trial of ``rast_setup`` was in the working tree, which registered the
  plane products' operands a cycle ahead under the clock gate
  ``u_gate_plane_operand``. The trial kept the datapath bench bit-exact, but
  synthesis of ``rast_setup`` alone at 750 ps then missed by 98 ps on the
  edge dot product's operand select (against 91 ps on the reciprocal
  divider before), so the cut must cover the plane products, the edge dot
  products and the divider step together. The trial was withdrawn, so the
  committed RTL is that of the first run, and the second run's figures mix
  the trial with the new tile views. Its hold collapse at global route
  comes from the trial's gated clock net.
