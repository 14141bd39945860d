==========================================
Denmarkstrait-RAST integration datasheet
==========================================

.. sectnum::

Block
=====

``rast_top`` is the stroke rasterizer of the vector graphics unit, built on
ASAP7 for 1.0 GHz. It contains 16 hardened instances of the pixel lane
``rast_tile`` (``u_tile_0`` to ``u_tile_15``) and about 50,000 cells of top
logic, in an L-shaped outline whose notch is left to the blend unit. The
ports and registers are specified in the interface specification, and the
inside of the block in the block specification.

Every figure names the run that made it. The final sign-off run has not
been made yet, so the figures come from the runs in the following table and
will be replaced by those of the final run.

============= ===================== =========================================
Level         Run                   Commit
============= ===================== =========================================
``rast_top``  ``rast_top_rebuild``  b0d814d
``rast_tile`` ``rast_tile_resize``  0d8f057 with the growth allowance of 8%
                                    uncommitted (``runs/runs.csv``)
============= ===================== =========================================

Outline
=======

The die is the L polygon itself, so no cell, wire or pin of the block lies
in the notch. The following table gives its corners in um, counter-clockwise
from the origin, as the final DEF of run ``rast_top_rebuild`` gives them.

====== ========= =========
Corner x (um)    y (um)
====== ========= =========
1      0.000     0.000
2      656.928   0.000
3      656.928   194.880
4      218.976   194.880
5      218.976   389.760
6      0.000     389.760
====== ========= =========

The bounding rectangle is 656.928 x 389.760 um (256,044 um2) and the L
covers 170,696 um2. The notch is the rectangle from (218.976, 194.880) um to
the upper-right corner, 437.952 x 194.880 um, which is exactly one third of
the bounding rectangle. The derivation of these sizes from the tile pitch
and the logic band is given in the block specification, section Top
floorplan.

The abstract LEF of the hand-off (section 9) keeps the bounding rectangle as
its size and obstructs only the L on every layer from M1 to M9. The
obstructions are redrawn from the routed DEF by ``scripts/lef_outline.py``
when ``make handoff`` writes the view, so the notch is free for the blend
unit's cells and wires.

The tiles stand in four groups of 2 x 2, each turned so that the pin corner
of every tile faces the channel crossing at the group's centre, where the
group's broadcast copies are placed. The following table gives the
placements of run ``rast_top_rebuild`` (origin of each instance in the DEF).
Every pin of each tile is listed with its edge, layer and R0 coordinates in
``doc/tile_pins.csv``, written by ``scripts/tile_pins.py`` (``make
tile-pins``).

===== ======= =========================== ============================ ===================
Group Lanes   Origins x (um)              Origins y (um)               Crossing (um)
===== ======= =========================== ============================ ===================
A     0 - 3   4.944, 102.384              4.944, 102.384               (97.404, 97.404)
B     4 - 7   4.944, 102.384              199.824, 297.264             (97.404, 292.284)
C     8 - 11  272.112, 369.552            4.944, 102.384               (364.572, 97.404)
D     12 - 15 466.992, 564.432            4.944, 102.384               (559.452, 97.404)
===== ======= =========================== ============================ ===================

Inside a group the tiles are lower-left R0, lower-right MY, upper-left MX
and upper-right R180.

Pins
====

Every signal pin of the block lies on the outline of the L. The following
table gives the edge, layer and extent of each port group in the final DEF
of run ``rast_top_rebuild``.

==================================================== ======================= ===== ==================
Ports                                                Edge                    Layer Extent (um)
==================================================== ======================= ===== ==================
``tri_valid``, ``tri_ready``, ``tri_data[335:0]``    left                    M6    y 13.65 to 186.19
``cov_data[83:0]``                                   notch, vertical         M4    y 195.90 to 203.87
``cov_valid``, ``cov_credit``, ``cov_data[147:84]``  notch, horizontal       M5    x 220.00 to 226.24
APB ports, ``clk``, ``pclk``, ``rst_n``, ``presetn`` bottom, under the band  M5    x 196.72 to 265.26
``scan_en``                                          bottom                  M5    x 273.61
``scan_in[303:0]``, ``scan_out[303:0]``              bottom, the chains of   M5    x 9.04 to 648.97
                                                     tile i under its column
``VDD``, ``VSS``                                     straps under the bumps  M9    over the whole L
==================================================== ======================= ===== ==================

Signals are routed on M2 to M7 inside the block. M8 and M9 carry only the
supply mesh.

Supply
======

Bumps
-----

The supply enters through flip-chip bumps on M9. The pads are 16 um square
on a lattice of 25 um, VDD and VSS alternating in both directions, so each
rail repeats every 50 um and the two rails are staggered. Run
``rast_top_rebuild`` places 271 pads over the L. The sign-off drop analysis
feeds the block at 1,200 VDD and 1,185 VSS points on the M9 straps under the
pads (``signoff/rast_top_bumps.toml``, written by the top flow's bump step).
The chip's bump plan must land its pads on this lattice.

Grid
----

The block owns every metal layer inside the L. The following table gives
the supply layers of both levels.

===== ========= ============= ================ =====================================
Layer Width     Pitch a rail  Direction        Where
===== ========= ============= ================ =====================================
M1    0.018 um  row           horizontal       cell rails, top and tiles
M2    0.018 um  row           horizontal       cell rails, top and tiles
M5    0.12 um   5.4 um        vertical         top band, coverage strip, channels
M5    0.216 um  2.7 um a pair vertical         inside each tile (its supply pins)
M8    1.6 um    20 um         horizontal       whole L, via stacks onto the tiles
M9    1.6 um    6.25 um       vertical         whole L, under the bumps
===== ========= ============= ================ =====================================

Static drop
-----------

The static drop is limited to 2% of the supply on each rail, shared between
the levels because their drops add. The following table gives each level's
share and the drop measured on the workload.

========== ====== =========================== ==========================
Level      Share  Measured                    Run
========== ====== =========================== ==========================
Tile       0.5%   0.462% (VDD, worst phase)   ``rast_tile_resize``
Top        1.5%   2.01% VDD, 2.42% VSS        ``rast_top_rebuild``
========== ====== =========================== ==========================

The top misses its share on both rails, at clock buffers in the clone
regions and in the channels between the tiles. The miss stands in
``signoff/pending`` and is open.

Power
-----

On the sustained workload of the top testbench the block draws 158.7 mW at
1.0 GHz in mode func at the TT corner, of which the 16 tiles draw 142.9 mW
(sign-off power check, run ``rast_top_rebuild``). This is 0.93 W/mm2 over
the L. The activity comes from a simulation without cell delays, so glitch
power is not included.

Clocks
======

The block has two clocks, asynchronous to each other. The following table
gives each clock port with its frequency and the insertion delay of the
block's own tree from the port to the registers, the mean of early and late
arrival at the rising edge (``make stage-margin``, run ``rast_top_rebuild``).

================= ===== ========= ========== ========== =============================
Port              Mode  Frequency Latency SS Latency FF Sinks
================= ===== ========= ========== ========== =============================
``clk``           func  1.0 GHz   431.8 ps   269.6 ps   9,775 top registers
``clk``           func  1.0 GHz   254.1 ps   166.7 ps   16 tile clock pins
``pclk``          func  200 MHz   73.9 ps    42.2 ps    193 registers of the APB side
``clk``, ``pclk`` shift 100 MHz   as above   as above   every chain
================= ===== ========= ========== ========== =============================

Inside each tile the clock reaches its registers 196.8 ps (SS) and 118.9 ps
(FF) after the tile's clock pin (run ``rast_tile_resize``). The top sets
each tile's clock pin so that the tile's registers capture within 15 ps of
the broadcast copies that feed them. At SS the arrival at the top registers
spreads from 354.1 ps (early) to 548.2 ps (late).

The port budgets of section 8 count from the mean clock arrival of the
block's registers, not from the clock port. The Liberty views count from
the clock port and include the insertion delay above. The constraints
assume a clock uncertainty of 30 ps for setup and 8 ps for hold on ``clk``,
150 ps and 8 ps on ``pclk``, and on-chip variation of 5% early and late.

Resets
======

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low
and asynchronous at their pins. Each is synchronized by two flops in its own
domain and in the other domain, and every flop of the block then uses a
synchronous reset. Either reset may be asserted alone or with the other, in
any cycle.

``rst_n`` must be asserted for at least 20 ns (4 ``pclk`` periods) and
``presetn`` for at least 30 ns (6 ``pclk`` periods), 40 ns and 60 ns in scan
shift. The block specification derives these minima, with two ``pclk``
periods in reserve, in its section on the minimum reset length, and the
interface specification gives the entry and exit cycles and the state of
the outputs during reset.

The constraints bound the path from each reset pin to its synchronizers by
one ``clk`` period (1.0 ns) and remove its hold check. At SS the reset paths
meet that bound by 950.4 ps (``rst_n``) and 948.9 ps (``presetn``).

Scan
====

The block has 304 scan chains, each entering at its bit of ``scan_in`` and
leaving at its bit of ``scan_out``, all shifted at 100 MHz with ``scan_en``
high. The following table gives the chains of each level.

=========== ================== ============ ============= ======= =====================
Chains      Place              Clock        Scan flops    Longest Run
=========== ================== ============ ============= ======= =====================
0 to 255    16i to 16i+15 in   ``clk``      3,423 a tile  214     ``rast_tile_resize``
            tile ``u_tile_i``
256 to 303  top level          ``clk``,     9,968         208     ``rast_top_rebuild``
                               ``pclk`` on
                               chain 303
=========== ================== ============ ============= ======= =====================

The longest chain holds 214 flops, so one pattern is loaded in 214 shift
cycles (2.14 us at 100 MHz) while the previous one is unloaded. Chains may
hold at most 250 flops. Chain 303 holds the flops of ``pclk`` and is shifted
on the ``pclk`` edge, every other chain on the ``clk`` edge. The scan flops
have only an inverted output, so the data invert at every flop of a chain.
``scan_out`` carries each chain's last flop also in functional operation,
where it must be ignored.

Port constraints
================

The chip must meet the budgets of ``constraints/rast_top.sdc``, which the
sign-off configuration ``signoff/rast_top.toml`` repeats for both modes. The
following table gives each port group's input or output delay, counted from
the mean clock arrival of the block's registers on the named clock.

==================================================== ======== ============================= =============================
Ports                                                Clock    Input delay max / min         Output delay max / min
==================================================== ======== ============================= =============================
``tri_valid``, ``tri_data``                          ``clk``  450 ps / 0
``tri_ready``                                        ``clk``                                450 ps / 0
``cov_credit``                                       ``clk``  350 ps / 0
``cov_valid``, ``cov_data``                          ``clk``                                350 ps / 0
APB inputs                                           ``pclk`` 2,500 ps / 0
APB outputs                                          ``pclk``                               2,500 ps / 0
``scan_en``, ``scan_in[302:0]``, ``scan_out[302:0]`` ``clk``  20% of the ``clk`` period / 0 20% of the ``clk`` period / 0
                                                              (200 ps func, 2 ns shift)
``scan_in[303]``, ``scan_out[303]``                  ``pclk`` as the other chains           as the other chains
``rst_n``, ``presetn``                               none     at most 1.0 ns to the
                                                              synchronizers, no hold
==================================================== ======== ============================= =============================

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output carries
5 fF. Paths between ``clk`` and ``pclk`` end on synchronizers or on data
held by a four-phase handshake and are bounded by one ``clk`` period with no
hold check. The constraints name the mode through ``SIGNOFF_MODE`` (``func``
or ``shift``) and source the SDC helper of the sign-off installation, which
picks the reference register at the mean arrival.

The margins at the ports on run ``rast_top_rebuild`` are given in section 11.

Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff``.
The current set was written from run ``rast_top_rebuild`` (commit b0d814d)
with the tile of run ``rast_tile_resize``. The following table gives every
file, how it was made and what it is for.

================================ ================================================ ==========================================
File                             Made by                                          Use
================================ ================================================ ==========================================
``rast_tile/rast_tile.gds``      the layout flow's final step, merged with the    chip assembly, DRC and LVS
                                 cell layouts
``rast_tile/rast_tile.v``        the final netlist of the tile layout             flat timing and gate simulation of the
                                                                                  top with each tile's netlist
``rast_tile/rast_tile.spef``     extraction of the final tile                     with the tile netlist, as above
``rast_tile/rast_tile.sdc``      copy of ``constraints/rast_tile.sdc``            timing the tile alone
``rast_tile/rast_tile.lef``      ``write_abstract_lef`` in the SS session         placement of the tiles in the top
``rast_tile/rast_tile_*.lib``    ``write_timing_model``, one corner a session     timing of the top with the tiles as
                                 (``flow/scripts/write_views.tcl``)               blocks
``rast_top/rast_top.gds``        the top's final step, merged with the tile GDS   chip assembly, DRC and LVS
``rast_top/rast_top.v``          the final netlist of the top layout              flat timing and gate simulation
``rast_top/rast_top.spef``       extraction of the final top                      with the top netlist, as above
``rast_top/rast_top.sdc``        copy of ``constraints/rast_top.sdc``             the budgets of section 8, re-timing the
                                                                                  block
``rast_top/rast_top.lef``        ``write_abstract_lef`` in the SS session         chip floorplan and routing (see section 2)
``rast_top/rast_top_*.lib``      ``write_timing_model`` with the tile views of    chip-level timing, one corner a file
                                 the same corner, one corner a session
``rast_top/*.log``               the log of each view session                     the warnings of each view
================================ ================================================ ==========================================

The Liberty views are written for SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
FF (0.77 V, 0 C), each in a session that loads only that corner, because a
session with several corners gives the fast view the slow corner's
clock-to-output. They are timed on the final database with its SPEF and a
propagated clock, in the layout mode of the constraints (functional periods,
``scan_en`` free), with the clock ports undriven and a source latency of 0.
The tile's Liberty models the tile alone and includes no paths inside the
top. The top's Liberty includes the paths through the tiles as the tile
views model them. Note that ``write_timing_model`` leaves out exceptions
with ``-through`` or ``-to`` (a warning in each top view's log), so the top
views can be tighter than the block's own timing.

The SPEF of the current set comes from the layout flow's extraction. On the
same database sign-off extracts its own parasitics and reads +6.8 ps of
setup slack at SS, where the flow's SPEF reads -6.9 ps (section 11).

Broadcast cloning
=================

Every broadcast register drives the 16 tiles through one copy per group, so
that no register or copy drives more than the four tiles of its group.
``scripts/clone_record.py`` (``make clone-record``) lists every copy of the
final netlist with its group, place and tile pins in
``doc/clone_record.csv``. The following table gives its figures for run
``rast_top_rebuild``.

================================================ ===========
Figure                                           Value
================================================ ===========
Registers cloned                                 507
Of them ``bc_data`` bits                         505
Of them ``bc_valid`` and the tile reset          2
Copies, one per group (A to D)                   2,028
Most tiles on a register or copy                 4
Registers whose input is tied 0                  24
Clock gates copied, one per group                1
================================================ ===========

The copy in group C keeps the register's own name, and the other three take
the suffix ``_clone_A``, ``_clone_B`` or ``_clone_D``. Each copy drives its
tiles through one inverter and lies in its group's clone region, the channel
crossing and 25 um of each channel arm. The 24 registers with a tied input
hold the low four bits of each edge step. From commit b5d697f on these bits
get no register and are tied at the tile pins instead. ``make top-clones``
holds every copy of the final netlist to its register's data and clock gate
(1,524 suffixed copies of 508 registers and gates, no fault, run
``rast_top_rebuild``).

Margin per stage
================

``make stage-margin`` times the final database of each level with its SPEF,
one mode and corner a session, and reports the worst setup slack at SS and
hold slack at FF of the paths that end in each pipeline stage of the tile,
in each unit of the top and at each port group. The full tables are in
``doc/stage_margin.rst``. The following table gives the tile's stages
(run ``rast_tile_resize``), mode func.

========== ===================== ============ =========== ===========
Stages     Contents              Setup SS     Hold FF     Fails at
========== ===================== ============ =========== ===========
1          input registers       293.9 ps     9.7 ps
2 to 8     interpolation, value  57.0 ps      8.4 ps      1.1 GHz
           and gradient
           products
9 to 11    normalization         192.4 ps     9.6 ps
12, 13     root table lookup     102.2 ps     8.4 ps      1.2 GHz
14 to 16   root result and       56.7 ps      8.7 ps      1.1 GHz
           distance product
17         coverage output       234.0 ps     11.7 ps
========== ===================== ============ =========== ===========

The following table gives the top's units and port groups whose setup slack
at SS lies under 170 ps, run ``rast_top_rebuild``, mode func.

================== ============ =========== ===========
Endpoints          Setup SS     Hold FF     Fails at
================== ============ =========== ===========
``u_traverser``    -6.9 ps      5.2 ps      1.0 GHz
``u_issue``        0.7 ps       11.0 ps     1.1 GHz
``u_tri_queue``    6.4 ps       -2.5 ps     1.1 GHz
triangle inputs    6.4 ps       -2.5 ps     1.1 GHz
``u_setup``        14.2 ps      10.8 ps     1.1 GHz
``u_broadcast``    54.7 ps      5.2 ps      1.1 GHz
``u_cdc``          126.9 ps     10.5 ps     1.2 GHz
``tri_ready``      155.7 ps     119.3 ps    1.2 GHz
================== ============ =========== ===========

The last column gives the lowest grade of 1.0, 1.1 and 1.2 GHz at which the
setup slack turns negative with every budget and uncertainty held in ps. A
grade of 1.1 GHz needs 90.9 ps of slack, so it is limited in the tile by
stages 2 to 8 and 14 to 16, and in the top by the traverser, the issue
unit, the triangle queue with its input port, setup and the broadcast
copies. A grade of 1.2 GHz needs 166.7 ps and adds stages 12 and 13,
``u_cdc`` and ``tri_ready``. The tile's port budgets are shares
of the period and would shrink with it, so its port groups give no firm
figure for a faster grade.

The top's figures read the SPEF of the layout flow, which gives -6.9 ps of
setup in the traverser and -2.5 ps of hold on two triangle-port endpoints
into the queue. Sign-off, with its own extraction, reads +6.8 ps of setup
and -5.5 ps of hold on three such endpoints (``runs/rast_top_signoff.rst``), and
its figures are the ones that count for the release.
