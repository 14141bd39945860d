==========================
rast_tile first route
==========================

.. sectnum::

Run
===

The rebalanced tile (RTL of commit 3ac217a, unchanged at 49c9b23) was taken
from placement through clock tree, repair, global and detailed route, fill,
extraction and the GDS merge to its abstract views, with four threads. The
stages are made by ``make tile-cts``, ``tile-grt``, ``tile-route``,
``tile-final`` and ``tile-abstract``, and the whole sign-off by
``make tile-signoff``. Two complete runs are recorded in ``runs.csv``:
``rast_tile_first_route`` with the placement flow's grid, and
``rast_tile_route`` after the fixes below. Runs named ``rast_tile_strap_*``
and ``rast_tile_hold_cells`` were trials, judged from the flow's own
extracted report and the drop check alone.

The clock tree of ``rast_tile_route`` has 196 LVT buffers, with clock wires
estimated on M5:

.. code-block:: text

   [INFO CTS-0901]  Latency 215.6 - 227.0 ps, skew 11.4 ps, largest slew at a register 32.4 ps, wire 6290 um

Global route ended without overflow and with setup met before detailed
routing (41 ps at SS, 7.7 ps of hold at FF on the route's estimate):

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 937 tracks on 585 gcell edges, 51 edges short of tracks.
   Total           782099        196053           25.07%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (44.5, 52.4) (46.7, 54.7) um: 85% of what detailed routing can fill; 0.0% of the die is above 100%.

Detailed routing left no violation. The worst setup path at SS stays inside
the y gradient's cross-term multiplier (``u_gradient.u_m_term_y.single[10]``
to ``partial_q[2][26]``), with 58.5 ps to spare at sign-off.

Results
=======

The following table compares the two complete runs, with figures from the
sign-off run of each.

=========================  ======================  ======================
Figure                     rast_tile_first_route   rast_tile_route
=========================  ======================  ======================
M5 straps                  0.12 um every 5.4 um    0.216 um every 2.7 um
Setup slack, SS (ns)       0.067                   0.059
Hold slack, FF (ns)        0.0003                  0.0089
Drop on VDD (%)            0.76                    0.14
Drop on VSS (%)            1.68                    0.32
Hold cells                 2479                    1841
Placed cells               29174                   28214
Cell area (um2)            4241.5                  4143.9
Utilization (%)            55.9                    54.6
Power at TT (mW)           9.03                    8.99
Clock skew (ps)            9.6                     13.1
Verdict                    FAIL (ir)               PASS
=========================  ======================  ======================

Supply drop at the pin corner
=============================

The first run failed the drop check at the tile's limit of 0.5%:

.. code-block:: text

   fail drop/VDD: 0.76471 % (at most 0.5), 5.35 mV at hold2186 (88.263, 52.65)
   fail drop/VSS: 1.6763 % (at most 0.5), 11.7 mV at clkbuf_0_clk (87.966, 88.56)

The top feeds each M5 strap only where one of its M8 straps crosses, which
is every 20 um for each rail. The feeds were placed as an R0 copy in the
lowest tile row sees them, VDD at y = 5 + 20k um and VSS at y = 15 + 20k um.
A 0.12 um strap has about 5 ohm/um, so the drop grows with the square of
the distance to the nearest feed. It was worst at the upper right corner,
where the pins, the input registers, the clock root and 880 of the 2479
hold buffers lie, and where the last VSS feed is 13.5 um below the strap's
end. The trials below were made on the same netlist, and the strap trials
repaired hold with a 10 ps margin.

======================  ================================  ============  ============
Run                     Change                            Drop VDD (%)  Drop VSS (%)
======================  ================================  ============  ============
rast_tile_first_route   none                              0.76          1.68
rast_tile_hold_cells    HB cells for hold                 0.64          1.36
rast_tile_strap_312     0.312 um straps, HB cells         not read      0.60
rast_tile_strap_408     0.408 um straps, HB cells         below 0.5     0.59
rast_tile_strap_504     0.504 um straps, HB cells         below 0.5     0.42
rast_tile_strap_216     0.216 um every 2.7 um, HB cells   0.14          0.33
======================  ================================  ============  ============

The 2.7 um pitch was kept. Its straps cover 19% of M5, slightly less than
the 0.504 um straps, and bring a strap within about 2 um of the core's
right edge. The 0.312 um trial placed the VDD feeds beside the
straps, which moved with the width, so its VDD figure was not read.

Freeing the HB delay cells for hold repair (the platform bars every
``*xp*`` cell) replaced 2479 hold buffers by 1841 cells, 1494 of them HB.

Hold after routing
==================

The fast-corner hold slack fell by 2 to 10 ps between the global-route
estimate and extraction, on the scan inputs and the reset's fanout. The
first run passed sign-off by 0.3 ps on ``scan_in[1]``, and the 0.312 um
trial missed by 0.9 ps. Hold is now repaired once more after detailed
routing, on extracted parasitics with the same 6 ps margin, and the touched
nets are routed again. That step added 428 cells, and the final hold slack
at FF is 8.9 ps.

Port buffer on rst_n
====================

With the HB cells free, timing repair after the tree moved one load of the
``rst_n`` buffer to the port itself, and the electrical check failed:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The input port nets are now frozen before the repair after the tree, and
every input of the final netlist drives exactly one buffer.

Utilization
===========

The routed tile fills 54.6% of its core, against a target of 58% within one
point. The floorplan sizes the core for 12% of growth over the scan netlist
(3872.8 um2), while the routed cells and taps (4177.1 um2) grew by 7.9%.
With a growth of 8% the floorplan gives 81 grid steps, a die of 87.48 um
and a core of 85.32 um square, which puts the same cells at 57.4%. On that
die one strap pair fewer fits, so the feed points of the sign-off
configuration need to be written again.

Open and unchecked
==================

The drop was judged for one phase of the top's M8 grid. Mirrored copies in
the upper rows see another phase, which was not run. The DRC deck ran on 36 of the die's
81 windows, as sign-off draws them. Of the RTL comparison, 1237 of 10277
points rest on random cycles and were not proved. Flat timing of the tile
inside the top and the top's use of the new views were not checked here.
