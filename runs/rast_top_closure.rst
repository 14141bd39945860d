====================================
rast_top timing closure to the GDS
====================================

.. sectnum::

Runs
====

The top was taken from the RTL with the pipeline cuts of commit 9ca5641
through placement four times, and the last of them (run
``rast_top_closure``) through the clock tree, global and detailed route,
the ECO stage and the final step to the GDS. Every run used the abstract of
the routed 87.48 um tile. Timing is at SS for setup and FF for hold, in mode
``func`` unless noted, on the flow's estimates up to global route and on
extracted parasitics from detailed route on.

Placement
=========

On the committed RTL of the last session (run ``rast_top_base``) placement
missed setup by 177.5 ps in the setup unit. Synthesis had missed the clock
by its own estimate, so it relaxed the whole clock, and the repair step
after detailed placement, which sets no ``dont_use`` list of its own, sized
18,080 cells down to the weak ``xp33`` and ``xp5`` variants that every other
stage bars.

The pipeline cuts of commit 9ca5641 register both product units' operands a
cycle ahead in the setup unit, give the gradient products a sum stage,
register each span's slot constants in the issue unit, and register the
last step of the span divider. With the repair step held to the flow's
``dont_use`` list and synthesis aiming at 90% of the period, synthesis met
the clock with 94 ps to spare by its estimate. Placement then missed by
438.7 ps (run ``rast_top_cut``), because the band at 55% left too little room
and the placer strung one span divider along a 10 um channel between the
right tiles:

.. code-block:: text

   u_traverser.g_edge[0].u_divider.g_point[9].remainder_after[20]  -2590.12 (before repair)
   registers of that divider at x 349 to 406 um, y 49 to 175 um

With the band sized for 45% (run ``rast_top_band``) placement met setup by
47.6 ps. A region for the control units' registers was tried and withdrawn:
the placer then kept every other cell out of the band, and setup missed by
3 ns. Soft blockages over the left channels changed nothing. The clock tree
of run ``rast_top_band`` missed hold by 62.7 ps (TNS 13.4 ns) at FF, from the
triangle inputs into ``u_tri_queue.tail_q``. Those registers lay along the
left groups' channels, where hold repair found no room (RSZ-9481), and sat
behind a gated branch 60 ps later than the port reference.

Run ``rast_top_closure`` keeps global placement out of the left groups'
channels beyond the clone regions and out of the channel between the two
left groups, and lifts those blockages before detailed placement. After the
tree, late gated branches are moved up the tree a level at a time
(``flow/top/gate_lift.tcl``).

Stages
======

The following table gives the figures of run ``rast_top_closure`` at each
stage. The offset is the centre of a tile's broadcast copies against its
first-stage capture at FF.

=================  ==========  ==========  ==========  ==========  ================  ============
Stage              WNS SS ps   TNS SS ps   hold FF ps  TNS FF ps   tile offset ps    router marks
=================  ==========  ==========  ==========  ==========  ================  ============
placement          +32.3       0           +11.7       0           (ideal clocks)
clock tree         -34.9       -57.9       -5.7        -21.7       -7.9 to +5.3
global route       -16.1       -142.9      -55.1       -1,980      -2.9 to +10.9
detailed route     -29.1       -110.8      -81.5       -1,625      down to -29.1     300
final (after ECO)  +0.1        0           +5.8        0           -2.9 to +9.0      300
=================  ==========  ==========  ==========  ==========  ================  ============

The detailed-route row is the ECO stage's first extraction, in the flow's
constraint mode with ``scan_en`` free and both corners loaded. The final row
is the report of the final step on its own extraction, per mode; mode
``shift`` reads the same hold figures and meets setup by 6.8 ns.

Global route used 17.4% of the tracks on M2 to M7 and overflowed the
adjusted capacity by 984 tracks on 879 gcell edges, with no edge short of
real tracks. The tightest spot is the crossing of group A's channels at
(124.3, 100.3) um, at 112% of what detailed routing can fill. Detailed
routing took 40 s at 8 threads and left 300 markers, all at the coverage and
credit pins on the notch edges, which touch the flow's obstruction over the
notch (150 shorts and 150 end-of-line spacings against it). Global route
took 14 minutes, most of it in hold repair (4,983 buffers).

ECO stage
=========

The ECO stage (``make top-eco``, ``flow/top/eco.tcl``) starts from the saved
routed database and extracts it. In each round it moves the clock pin of
every tile whose copies launch more than 5 ps early one level up the tree,
repairs setup and hold with the HB hold cells allowed, destroys the wires of
every net whose pins changed or moved, and routes them again. The routed
clock wires had left groups A and C 20 to 30 ps late:

.. code-block:: text

   eco: routed setup -29.1 ps (TNS -110.8) hold -81.5 ps (TNS -1624.6)
   eco: round 1 setup -0.2 ps (TNS -0.2) hold 5.0 ps (TNS 0.0)
   eco: round 2 setup 0.1 ps (TNS 0.0) hold 5.7 ps (TNS 0.0)
   eco: round 3 setup 0.1 ps (TNS 0.0) hold 5.8 ps (TNS 0.0)

The rounds inserted 1,988 hold buffers. ``check_wiring`` found no open on the
routed database before and after the ECO.

Open items
==========

- The copies of groups A and C spread over 48 and 62 ps at FF, so single
  copies lie up to 36 ps from their tile's capture although each tile's
  centre is within the window. The ungated copies and the gated ones of a
  group are not balanced closely enough.
- The 300 router markers at the notch-edge pins are not mended. The pins
  end exactly on the notch edge, where the flow's obstruction over the notch
  begins.
- The triangle queue still lies partly in group A's clone region rather
  than in the band, as the architecture plans.

Second build
============

The fixes of the first sign-off run (chain 303 on ``pclk``, chain ends off
the broadcast copies) changed the constraints and the stitching, so the top
was built again from synthesis (run ``rast_top_rebuild``). Its global route
stopped on congestion (GRT-0232, 99% of the tracks in use): with room in the
rows, the router's repair after global route buffered against crosstalk
between the tiles and inserted 95,346 buffers, where the first build's
repair had been taken back for want of room. Repair after global route is
now left to the ECO stage (``SKIP_INCREMENTAL_REPAIR``), which then also
does the hold repair that global route did before.

The following table gives the figures of the second build.

=================  ==========  ==========  ==========  ==========  ================
Stage              WNS SS ps   TNS SS ps   hold FF ps  TNS FF ps   tile offset ps
=================  ==========  ==========  ==========  ==========  ================
placement          +9.0        0           +11.5       0           (ideal clocks)
clock tree         -66.0       -153.4      -11.4       -11.4       -5.1 to +4.5
global route       -67.2       -2,539      -39.8       -5,252      -4.6 to +5.6
detailed route     -11.1       -103.0      -47.9       -616.8
final (after ECO)  -6.9        -32.6       -2.9        -4.3        +1.0 to +14.1
=================  ==========  ==========  ==========  ==========  ================

Three ECO variants were run on this routed database: three rounds with no
setup margin (-7.2 ps, hold -2.9 ps), a fourth round without pin moves
(-11.6 ps), and a setup margin of 10 ps with the fourth round (-6.9 ps,
committed). The rounds after the first move few cells but lose setup on the
rerouted nets, so the last few picoseconds are not closed. The worst paths
end in the traverser's span queue (``u_traverser.g_fifo[7].entry[15]``) and
its pending counts.
