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
