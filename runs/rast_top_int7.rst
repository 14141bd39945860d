==================================================
rast_top_int3 to int7: closure of the top by class
==================================================

.. sectnum::

Runs
====

All runs lay out the top from the RTL of commit b5d697f (the tied broadcast
bits without registers) on the tile views of the tile's routed database,
re-extracted in OpenROAD. Run ``rast_top_int7`` is the layout of record: the
flow of commit 5c0e9d1 from the clock tree on, on the placement of run
``rast_top_int3`` (the placement stage's files are the same). Run
``rast_top_int3`` is the same placement with the first form of
``gate_lower``, and ``rast_top_int5`` is int3 again from detailed route
with the ECO's slew repair aimed at 290 ps. The builds live in the build
folder and are not committed. This record takes the closure classes in
order.

Changes by class
================

Constant broadcast registers
----------------------------

The failing points of ``equiv:macros`` were the copies of the 24 broadcast
bits whose input is tied 0. ``rast_broadcast`` now registers none of them,
and the bits are tied at the tile pins (8,423 registers, 8,447 before).
``equiv`` passes (6 of 6 items, run ``rast_top_s3``). ``rtl`` still fails
in its random runs, in cycle 0 only, on tile pins that the copies drive:
each copy starts from a random state of its own. Its proof leaves 871
points undecided, all ``u_issue.edge_origin_q``, none a copy. That row stays
as a checker limit.

Extraction and the flow's view of timing
----------------------------------------

The layout tool's own extraction read about 10% more wire capacitance than
sign-off's (sum over 78,295 nets 188.0 pF against 174.3 pF on the routed
database of ``rast_top_rebuild``). On the same database the flow read setup
-6.9 ps and hold at FF -2.9 ps where sign-off read +6.8 ps and -5.5 ps.
With sign-off's SPEF the flow's report script read +5.4 ps and -6.6 ps.
The ECO and the final SPEF of both levels now extract in OpenROAD from the
DEF, which gives a SPEF equal to sign-off's, and the ECO reads the
constraints after the first extraction. The ECO's last report and the final
report then agree: +4.7 ps setup at SS and +8.0 ps hold at FF in both.

Flat timing
-----------

The port budgets count from the register nearest the mean clock arrival.
Sign-off leaves the tiles' registers out of that mean, as macro contents,
and the flat run did not, which moved its reference about 25 ps later. The
flat session now picks the reference among the top's own registers and
names it in its report. ``make flat-timing`` passes on ``rast_top_int3``:
setup +7.2 ps at SS, hold +2.5 ps at FF (inside a tile).

Floorplan
---------

Without the tied registers the band came out one step narrower, and with
the right groups' channels open the placer spread the traverser's span
dividers over them (placement at SS -195 ps, then -987 ps). The outline
width is now frozen at 656.928 um and the right groups' channels are
closed to global placement like the left ones: +38.8 ps at SS at
placement.

Triangle enable and the clock tree
----------------------------------

After the tree the worst path runs from ``tri_valid`` into the enable of a
triangle queue gate. The tree balances the gate's branch by hanging the gate
about 270 ps ahead of the mean arrival, and ``gate_lift`` had moved it a
further level up for its late registers. A lift must now keep setup on the
enable and the registers. ``gate_lower`` moves a gate whose enable misses
setup down its branch, but only while its registers stay within 30 ps after
the mean. In run int3, without that bound, it hung the tail gate three
levels lower and 321 of 874 port registers then missed the port skew
window; in int7 it moves no gate.

============================ ============ ============ ============
Step                         rebuild      int3         int7
============================ ============ ============ ============
Placement, setup at SS       +9.0 ps      +38.8 ps     +38.8 ps
Clock tree, setup at SS      -66.0 ps     -68.2 ps     -77.4 ps
Global route, setup at SS    -67.2 ps     -31.1 ps     -41.5 ps
Global route overflow        923          538          538
After the ECO, setup at SS   -6.9 ps      +4.7 ps      +10.6 ps
After the ECO, hold at FF    +5.2 ps      +8.0 ps      +8.0 ps
============================ ============ ============ ============

The ECO figures of rebuild are on the layout tool's extraction, those of
int3 and int7 on OpenROAD's. Splitting each queue entry's gate into four
(an RTL trial, build ``top_s4``, and again in build ``int6``) left the
gates about 280 ps ahead of the mean after the tree (-117 ps at SS), since
each slice's registers follow the triangle pins along the left edge; it was
withdrawn. An ICG copy option of the tree builder changed nothing (build
``top_x``). The tree itself was not redesigned: gated branches still come
late, and the broadcast copies of a group spread over up to 31.6 ps at FF.

Supply grid, scan and slew
--------------------------

The grid (``runs/rast_top_grid.rst``) and the scan chain ends
(``runs/rast_top_scan.rst``) are in this run. The ECO's slew repair now
works on the violating nets alone, with every other net held; before, it
added about 5,000 crosstalk buffers a round and was taken back.

Notch pins
----------

The obstruction over the notch now leaves a 48 nm strip on M4 and M5 along
the coverage and credit pins. The 150 shorts and 150 end-of-line markers
are gone, but the router leaves 154 wide-metal spacing markers, since the
obstruction asks 72 nm. A 96 nm strip left no marker (run
``rast_top_int4``), but that run's placement moved and its ECO ended at
-40.8 ps at SS, so it was not kept.

Sign-off, partial
=================

``signoff run signoff/rast_top.toml --only slack,electrical,clocks,ir,power,equiv``
on run ``rast_top_int7`` (figures: setup +11.0 ps, hold +8.0 ps):

============ ================================================================
Check        Result
============ ================================================================
slack        passes in both modes at every corner (36 of 36 items)
electrical   passes; the slew rows of ``signoff/pending`` fail as stale
clocks       passes; the port skew rows fail as stale
ir           passes; the tiles' power comes from their Liberty only in this
             build folder (power 15.5 mW in all), so the drop is an
             estimate; the router's analysis of the same grid with each tile
             at 8.93 mW read 1.18% and 0.93% (``runs/rast_top_grid.rst``)
power        passes, with the tiles at their Liberty power only
equiv        passes (6 of 6 items)
============ ================================================================

On run ``rast_top_int3`` the same checks gave: slack passes, one slew pin at
321 ps, 321 of 874 port registers outside the skew window (``gate_lower``
without its bound), ``structure`` passes. In run ``rast_top_s3`` ``rtl``
failed only in its random runs at the copies, cycle 0.

The project's checks on ``rast_top_int7``: ``make top-clones`` passes
(1,452 copies of 484 registers), ``make netsim`` passes (304 chains, every
reset probe), ``make flat-timing`` passes (setup +10.6 ps at SS, hold +2.5
ps at FF inside a tile), ``make top-tile-clock`` fails on three tiles at
+16.1 to +16.8 ps against the 15 ps window (the ECO trims late pins only).

Not run on ``rast_top_int7``: the whole sign-off (``rtl``, ``crossings``,
``routing``, ``lvs``, ``drc`` and the project checks of sign-off among
them). ``--only drc`` ran on the GDS of ``rast_top_int3``, which has the same grid
(80 minutes, 515 of 2,574 windows): it passes, and neither M6.W.2 nor
V7.M7.EN.1 is found.
