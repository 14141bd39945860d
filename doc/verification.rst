======================================
Denmarkstrait-RAST verification record
======================================

.. sectnum::

Testbenches
===========

The block is verified against the Python model at three levels. The following
table gives each testbench and what it compares.

======================== ==================================================================
Testbench                Checks
======================== ==================================================================
``tests/test_model.py``  model against double precision, span computation against the
                         stamp test, packing, table accuracy, review cases RC-1, RC-2, RC-5
``tb_datapath``          setup, traverser and issue: every stamp and broadcast word in
                         order, one stamp per cycle on streams of 8-stamp hulls
``tb_apb_cdc``           register map, handshakes, 960 resets across transfers
``tb_tri_queue``,        queue, credit counter and collector
``tb_credit``,
``tb_collector``
``rast_tile_tb``         the lane against 1,904 model stamps over all 16 straps, latency 17
``rast_top_tb``          11 runs: every coverage word in order, latency 22, throughput,
                         credits, APB, resets, clip changes
======================== ==================================================================

Netlist checks
==============

The gate netlists of both levels are checked in the simulator with the
kit's cell models and no timing (``make netsim``). The following table gives
each check.

===================== =================================================================
Check                 What it does
===================== =================================================================
``scan-shift-tile``   shifts a random pattern through the 16 chains of the routed tile
                      and compares every bit with the chains traced from the netlist
``scan-shift-top``    the same for all 304 chains of the top, the 256 tile chains
                      through the routed tile netlist in each of the 16 instances
``reset-x-tile``      every flop starts at X, the reset is held for its minimum, and
                      ``px_cov`` must be known afterwards, also with unknown inputs
``reset-x-top``       the same for ``tri_ready``, ``cov_valid``, ``apb_pready`` and
                      ``apb_pslverr``, and ``cov_data`` whenever ``cov_valid`` is 1
===================== =================================================================

``tests/test_netlist_checks.py`` shows each check failing on a broken copy
(a shortened chain, a cut chain, a cut reset). Three of its tests use a small
netlist built from kit cells and run in CI. The four tests on the layout
netlists need the routed netlists, which a clean checkout does not have, so
pytest lists them as skipped there. ``make netsim-negative`` runs them.

The reset check does not find every missing reset. Of 65 register groups
of the top whose reset was cut one at a time, the run with known data found
25. Most of the others are overwritten before they are read or are flushed
while the reset is held. Some handshake registers of ``u_cdc`` were among the
misses, which was not examined further. A reset of 15 ns (three APB edges)
leaves ``apb_pready`` and ``apb_pslverr`` unknown, so the specified minimum of
20 ns has no margin in the APB domain.

Flat timing
===========

``make flat-timing`` times the top's final netlist with each tile linked to
the routed tile netlist and annotated with the tile's SPEF, in modes ``func``
and ``shift`` at SS and FF, one mode and corner per session. It fails on any
negative slack and on any net without parasitics. In the flat run the
constraints take their port reference from every register, the tiles'
included, so port paths read about 25 ps tighter there than at the top level
alone. ``tests/test_flat_timing.py`` tests the report check, and
``make flat-timing-negative`` shows the check failing on a tightened clock
and on a tile SPEF for another netlist.

Mutants
=======

The mutant draws of both levels pass their bars in CI. Each survivor was
examined, and the following table gives the reason it stays.

========== =============================================== =========================================
Level      Survivor                                        Reason
========== =============================================== =========================================
tile, top  a constant bit in the low part of a radix-4     the bit is dropped by the floor that
           partial sum (``rast_lane_product``)             follows, so no output changes (netlist
                                                           structure shows no load on it)
tile       one row of the interpolation fraction's         the fraction's low bits come from a sum
           recoding (``rast_lane_rsqrt``)                  of two squares, which is never 3 or 7
                                                           modulo 8 (all 2^22 input pairs evaluated)
top        the collector's cycle-21 valid without reset    the register reloads from a register that
                                                           the same reset clears, and the output
                                                           register is held in reset meanwhile, so
                                                           the ports differ only for a reset of
                                                           about one cycle, far under the minimum
========== =============================================== =========================================
