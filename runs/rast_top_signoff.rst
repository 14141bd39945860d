======================
rast_top sign-off runs
======================

.. sectnum::

First whole run
===============

The first whole sign-off run of the top (``signoff run signoff/rast_top.toml``)
read the routed top of run ``rast_top_closure`` (commit 8e857de) with the
routed tile of run ``rast_tile_resize``. It took 40 minutes, 30 of them in
DRC, and ended in SIGNOFF FAIL with 21 checks passed. The following table
gives each failed check, what it reported and what was done.

============  ===========================================================  ====================================
Check         Report                                                       Action
============  ===========================================================  ====================================
structure     25 unread inputs (``apb_paddr[1:0]``, 8 ``apb_pwdata`` bits,  allowed with the specification's
              ``tri_data[335:321]``)                                       reasons
crossings     the shift-mode reset entry matched nothing; the pclk chain's  entry removed; chain 303 timed on
              last flop ``u_cdc.config_hold_q`` reached ``scan_out[303]``,  pclk, asserted by the stitching
              timed on clk
clocks        port skew 94.6 ps at SS (limit 50): 13 chain ends on          chains start and end off the copies
              broadcast copies of group A
electrical    16 tile scan inputs over the slew limit at SS (worst          not mended, see below
              415 ps against 320)
ir            feed points at y = 4.0 um lay beyond the M9 straps' ends      bump step puts them on the straps
drc           M6.W.2 (1,694) and V7.M7.EN.1 (650)                          open
equiv         288 tile pins behind copies of constant broadcast registers   open
rtl           random runs differ at the copies' tile pins in cycle 0        open
record        no row in ``runs/signoff.csv``                               the next run records
============  ===========================================================  ====================================

Slack, gatesim (the bench on the final netlist), LVS, routing, power,
coverage, mutants and levels passed. The power check read 159.7 mW on the
workload at 1.0 GHz.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 220 s
   PASS  gatesim      22 of 22 items passed, 397 s
   PASS  lvs          7 of 7 items passed, 806 s
   FAIL  drc          3 of 5 items passed, 2420 s
         fail rule/M6.W.2: 1694 of 'Max. vertical width of M6 : 640nm' at (291.03, 89.86) in rast_top
         fail rule/V7.M7.EN.1: 650 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   figures: power_mw=159.67 setup_slack_ns=0.008093 hold_slack_ns=0.005573

With the bump points moved onto the straps, the IR check alone (output
``build/signoff/ir_try``) read 1.654% on VDD and 2.301% on VSS, against
1.5%.

The DRC markers lie on the top's supply stacks: the M6 shapes at a 2.7 um
step along the tiles' top edges are the landing pads of the via stacks from
the M8 straps onto the tiles' M5 straps, which are wider than M6 allows, and
the V7 markers are the same stacks' M7 pads.

Slew repair after global route was tried in the second build (below) and
withdrawn, because the router's repair then buffered against crosstalk
between the tiles (95,346 buffers) and global route overflowed.

Second whole run
================

The second whole run (``signoff run signoff/rast_top.toml --record``) read
the top of run ``rast_top_rebuild`` (commit b0d814d) and ended in SIGNOFF
FAIL with 22 checks passed. Structure and crossings now pass, and the bump
points lie on the straps. Every check that still fails has a row in
``signoff/pending`` with its figure, so a run on this layout reads OPEN.

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 19 pins over; worst load_slew24825/A 0.4078 ns (at most 0.32)
   FAIL  slack        fail hold/func/FF: -0.005475 ns (at least 0), tri_data[102] to u_tri_queue.tail_q[102]
   FAIL  ir           fail drop/VDD: 2.0129 % (at most 1.5)   fail drop/VSS: 2.4187 % (at most 1.5)
   FAIL  equiv        fail macros: 288 of 8464 macro inputs differ from the synthesised netlist
   FAIL  rtl          fail random: 6060 differences from the RTL in 64 random runs of 20000 cycles
   FAIL  clocks       fail port_skew/func/SS/clk: 0.07571 ns (at most 0.05), 11 of 869 port registers over
   FAIL  drc          fail rule/M6.W.2: 1682   fail rule/V7.M7.EN.1: 638
   PASS  crossings, structure, lvs, routing, gatesim, power, coverage, mutants, levels, sdc, constrained
   figures: power_mw=158.71 setup_slack_ns=0.006789 hold_slack_ns=-0.005475 wire_length_um=1.1326e+06

Setup is met in both modes at every corner (+6.8 ps). The flow's own
report reads -6.9 ps on the same database because it times the flow's
constraint mode, with ``scan_en`` free and both corners loaded in one
session.

The equiv and rtl misses come from the broadcast copies. Copies of every
broadcast bit are proved against the synthesized netlist except those of
the 18 bits whose register input is tied to 0, and the random runs of rtl
start each copy outside group C (whose copy keeps the register's name) from
a state of its own, so the copies differ from the RTL in cycle 0, before
their first load. The rows are marked as limits of the checker, and
``make top-clones`` (``scripts/check_clones.py``) holds every copy of the
final netlist to its register's data and clock gate in their place.

Alongside the run, on the same database: ``make netsim`` passed (304 chains
shifted, every control output known after reset), ``make top-clones``
passed (1,524 copies of 508 registers), and ``make flat-timing`` failed only
in func at SS (setup -10.7 ps on the triangle port into the queue's gate
enables and -6.9 ps inside the traverser; hold met at every corner).
