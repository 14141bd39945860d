==========================
rast_tile resize
==========================

.. sectnum::

Run
===

The routed tile of ``rast_tile_route`` filled 54.6% of its core, against a
target of 58% within one point. The floorplan had sized the core for 12%
of growth over the scan netlist (3872.8 um2), while the routed cells and
taps grew by 7.9%. In ``rast_tile_resize`` the growth allowance was set to
8% (``TILE_GROWTH`` in ``flow/tile/config.mk``), and the tile was taken
again from placement to its abstract views with ``make tile-abstract`` and
through the whole sign-off with ``make tile-signoff``. The netlist and
every other setting are those of commit 0d8f057.

The floorplan now takes 81 steps of 1.08 um, so the die is 87.48 um square
and the core 85.32 um. The step count stays odd, so mirrored pins still
land on the top's tracks. The next odd count, 79, would put the same cells
at about 60.4%.

Results
=======

The following table compares the two sign-off runs, with figures from the
sign-off report of each.

=========================  ======================  ======================
Figure                     rast_tile_route         rast_tile_resize
=========================  ======================  ======================
Die (um)                   89.64                   87.48
Core (um)                  87.48                   85.32
Core area (um2)            7652.8                  7279.5
Placed cells               28214                   28629
Cell area (um2)            4143.9                  4160.6
Utilization (%)            54.6                    57.6
Setup slack, SS (ns)       0.0585                  0.0570
Hold slack, FF (ns)        0.0089                  0.0084
Drop on VDD (%)            0.14                    0.15
Drop on VSS (%)            0.32                    0.24
Router violations          0                       0
Wire length (um)           112037                  111247
Power at TT (mW)           8.99                    8.93
Clock skew (ps)            13.1                    18.5
Verdict                    PASS                    PASS
=========================  ======================  ======================

Global route ended without overflow, and the tightest area stays where it
was:

.. code-block:: text

   Total           738898        194682           26.35%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (44.5, 51.3) (46.7, 53.6) um: 80% of what detailed routing can fill; 0.0% of the die is above 100%.

The worst setup path at SS moved to the reciprocal square root
(``u_rsqrt.slope_s13[1]`` to ``rsqrt[12]``). Hold repair placed 1194, 337
and 419 cells after the tree, after global route and after extraction.
The first sign-off run failed only its record check, on the intended
change of size:

.. code-block:: text

   fail core_area_um2: 7279.5, recorded as 7652.8 (within 153)
   fail die_area_um2: 7652.8, recorded as 8035.3 (within 161)

The run with ``--record`` passed and wrote the new figures to
``signoff.csv``.

Supply feeds
============

One strap pair fewer fits the narrower core. The VSS straps lie at
x = 2.430 + 2.7k um (32 straps) and the VDD straps at x = 2.718 + 2.7k um
(31 straps), so the last VDD strap is 2.7 um from the core's right edge.
The feed points of ``signoff/rast_tile.toml`` were written again for these
straps, at the rows that an R0 copy in the lowest tile row sees.

The top's M8 straps are centred at y = 9.86 + 20k um (VDD) and
19.86 + 20k um (VSS) in its own coordinates, and its floorplan script
places the 87.48 um tiles on a 97.44 um pitch from y = 4.944 um. Each row
of tiles therefore sees its own phase of the feeds. The drop check was run
for each of these phases and for the assumed rows mirrored in y, with the
feed rows below in tile coordinates.

==============  ====================  ====================  ============  ============
Feeds           VDD rows (um)         VSS rows (um)         Drop VDD (%)  Drop VSS (%)
==============  ====================  ====================  ============  ============
Assumed, R0     5 + 20k               15 + 20k              0.145         0.237
Mirrored in y   2.48 + 20k            12.48 + 20k           0.166         0.302
Row 1, MX       20.004 + 20k          10.004 + 20k          0.269         0.370
Row 2, R0       10.036 + 20k          20.036 + 20k          0.462         0.261
Row 3, MX       14.884 + 20k          4.884 + 20k           0.312         0.145
==============  ====================  ====================  ============  ============

Every phase passes the 0.5% limit. Row 2 is the tightest, because its last
VDD feed lies 16.4 um below the end of the straps at the pin corner. The
worst cell there is an input buffer:

.. code-block:: text

   drop/VDD 0.46186 % (at most 0.5), 3.23 mV at input1765 (86.157, 86.13)

Row 0 sees the assumed rows within 0.1 um.

Open and unchecked
==================

The drop of the four phases was checked with the drop check alone, on the
routed tile of this run. The phases come from the top's floorplan script
run on the new abstract, while the top is still laid out on the 89.64 um
tile. A later change of the top's M8 offset or tile pitch moves them. The
DRC deck ran on 36 of the die's 81 windows, as sign-off draws them. Of the
RTL comparison, 1242 of 10277 points rest on random cycles and were not
proved. Flat timing of the tile inside the top was not checked.
