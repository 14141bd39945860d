==========================================
Denmarkstrait-RAST integration datasheet
==========================================

.. sectnum::

Block
=====

``rast_top`` is the stroke rasterizer of the vector graphics unit, built on
ASAP7 for 1.0 GHz. It contains 16 hardened instances of the pixel lane
``rast_tile`` (``u_tile_0`` to ``u_tile_15``) and 59,910 cells of top logic
after synthesis, in an L-shaped outline whose notch is left to the blend
unit. The ports and registers are specified in the interface specification,
and the inside of the block in the block specification.

Every figure names the run that made it. The figures come from run
``rast_signoff_ce2a236``, in which ``make signoff`` built both levels from a
clean checkout of one commit (release 1.1) and ran both through sign-off, the
top with the tile views of the same build. Its final layouts and sign-off
figures equal those of run ``rast_signoff_d7f9162`` (commit d7f9162), on
which the figures of this datasheet were first read. The following table
gives the run of each level.

============= ========================= =======
Level         Run                       Commit
============= ========================= =======
``rast_top``  ``rast_signoff_ce2a236``  ce2a236
``rast_tile`` ``rast_signoff_ce2a236``  ce2a236
============= ========================= =======

Sign-off passed every check that applies to the tile. It ended OPEN on the
top, whose only open check is the random comparison with the RTL, because
the random runs start the broadcast copies outside group C from a state of
their own. That limit of the checker is listed in ``signoff/pending``, and
``make top-clones`` stands in for it (section 10).

Outline
=======

The die is the L polygon itself, so no cell, wire or pin of the block lies
in the notch. The following table gives its corners in um, counter-clockwise
from the origin, as the final DEF of run ``rast_signoff_ce2a236`` gives them.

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
placements of run ``rast_signoff_ce2a236`` (origin of each instance in the
DEF). Every pin of each tile is listed with its edge, layer and R0
coordinates in ``doc/tile_pins.csv``, written by ``scripts/tile_pins.py``
(``make tile-pins``).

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
of run ``rast_signoff_ce2a236``.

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
``rast_signoff_ce2a236`` places 271 pads over the L. The sign-off drop
analysis feeds the block at 1,200 VDD and 1,185 VSS points on the M9 straps
under the pads (``signoff/rast_top_bumps.toml``, written by the top flow's
bump step).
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
Tile       0.5%   0.145% VDD, 0.237% VSS      ``rast_signoff_ce2a236``
Top        1.5%   0.849% VDD, 0.883% VSS      ``rast_signoff_ce2a236``
========== ====== =========================== ==========================

Both levels meet their shares on both rails, and the two drops add up to
0.994% on VDD and 1.120% on VSS. The worst points of the top lie at leaf
clock buffers in the channel between ``u_tile_10`` and ``u_tile_11``, on
VDD in the tree of the collector's gather clock gate and on VSS in that of
the group C copy of the broadcast clock gate.

Power
-----

On the sustained workload of the top testbench the block draws 138.9 mW at
1.0 GHz in mode func at the TT corner (sign-off power check, run
``rast_signoff_6773ac5``). This is 0.82 W/mm2 over the L. Sign-off counts
each tile with the 7.59 mW of the tile's own workload, so the 16 tiles
account for 121.4 mW and the top logic for 17.5 mW. The activity comes from
a simulation without cell delays, so glitch power is not included. The
other figures of this datasheet come from run ``rast_signoff_ce2a236`` of
release 1.1 unless a section names another run.

Clocks
======

The block has two clocks, asynchronous to each other. The following table
gives each clock port with its frequency and the insertion delay of the
block's own tree from the port to the registers, the mean arrival over the
registers at the rising edge (``make stage-margin`` on the final database, run
``rast_signoff_ce2a236``).

================= ===== ========= ========== ========== =============================
Port              Mode  Frequency Latency SS Latency FF Sinks
================= ===== ========= ========== ========== =============================
``clk``           func  1.0 GHz   454.5 ps   275.3 ps   9,923 top registers
``clk``           func  1.0 GHz   287.1 ps   180.7 ps   16 tile clock pins
``pclk``          func  200 MHz   78.8 ps    44.4 ps    193 registers of the APB side
``clk``, ``pclk`` shift 100 MHz   as above   as above   every chain
================= ===== ========= ========== ========== =============================

Inside each tile the clock reaches its registers 196.8 ps (SS) and 118.9 ps
(FF) after the tile's clock pin. At SS the arrival at the top registers
spreads from 384.8 ps (early) to 593.1 ps (late), and at FF from 230.3 ps to
350.3 ps. Sign-off reads a port skew on ``clk`` of 25.4 ps at SS in the top
and 10.2 ps in the tile, against a limit of 50 ps, and 0.9 ps on ``pclk``
against 250 ps.

The top's ECO step sets the clock pins of each group's four tiles together
against the group's broadcast copies, and then delays the leaf buffers of the early copies
towards the middle of the captures of the group's four tiles, so that every
single copy launches within 15 ps of the capture at the first stage of each
tile it feeds (block specification, top clock tree). The following table
gives the tile clock report of the final database at FF by group
(``build/top/final/tile_clock.txt``, run ``rast_signoff_6773ac5``). The
offset is the centre of the copies' launch less the tile's capture, and the
worst copy is the single copy that lies farthest from that capture.

===== ======= ================= ========= ================= ==========
Group Lanes   Clock pin arrival Spread    Offset            Worst copy
===== ======= ================= ========= ================= ==========
A     0 - 3   196.0 to 199.9 ps 15.0 ps   -1.7 to +4.1 ps   +11.6 ps
B     4 - 7   170.1 to 172.8 ps 16.4 ps   -0.5 to +2.1 ps   +10.3 ps
C     8 - 11  221.3 to 222.9 ps 10.3 ps   -4.5 to -2.6 ps   -9.7 ps
D     12 - 15 199.4 to 203.8 ps 13.0 ps   -4.3 to -1.0 ps   -10.7 ps
===== ======= ================= ========= ================= ==========

Every copy lies within the 15 ps window of every tile it feeds (-10.7 to
+11.6 ps), and ``make top-tile-clock`` checks each copy, not only the
centre. The margin is smallest on the late side of group A (3.4 ps at
``u_tile_1``). The timing
views of the tile carry its clock tree, so the paths from the copies into
the tiles are timed with their real launch. Every input of the tiles meets
setup by at least 168.9 ps at SS and hold by at least 27.9 ps at FF on the
final database, the worst of them at ``scan_in`` pins of the tiles
(section 11).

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

The constraints give each reset an input delay of zero against the clock of
its own domain (``rst_n`` on ``clk``, ``presetn`` on ``pclk``), so that the
timer starts a path at the pin and the first flop of each synchronizer is a
constrained endpoint. The path from the pin to that flop is bounded by one
``clk`` period (1.0 ns) without clock latency, and its hold check is
removed, because the synchronizer takes a reset that changes on either side
of the clock edge. At SS the reset paths meet that bound by 946.8 ps
(``rst_n``) and 945.0 ps (``presetn``), run ``rast_signoff_ce2a236``, and
the hand-off sessions read the same on its layout.

Scan
====

The block has 304 scan chains, each entering at its bit of ``scan_in`` and
leaving at its bit of ``scan_out``, all shifted at 100 MHz with ``scan_en``
high. The following table gives the chains of each level, as the scan
check of each final database and the chain trace of ``make netsim`` give
them (run ``rast_signoff_ce2a236``).

=========== ================== ============ ============= ======= ========
Chains      Place              Clock        Scan flops    Longest Shortest
=========== ================== ============ ============= ======= ========
0 to 255    16i to 16i+15 in   ``clk``      3,423 a tile  214     213
            tile ``u_tile_i``
256 to 303  top level          ``clk``,     10,116        214     173
                               ``pclk`` on
                               chain 303
=========== ================== ============ ============= ======= ========

The longest chains hold 214 flops, so one pattern is loaded in 214 shift
cycles (2.14 us at 100 MHz) while the previous one is unloaded. Chains may
hold at most 250 flops. ``make netsim`` shifted all 304 chains of the
final netlists with no mismatch (84,512 compared bits). Chain 303 holds the
flops of ``pclk`` and is shifted on the ``pclk`` edge, every other chain on
the ``clk`` edge. The scan flops have only an inverted output, so the data
invert at every flop of a chain.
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
``rst_n``                                            ``clk``  0 from the clock edge, then
                                                              at most 1.0 ns to the
                                                              synchronizer, no hold
``presetn``                                          ``pclk`` as ``rst_n``
==================================================== ======== ============================= =============================

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output carries
5 fF. Paths between ``clk`` and ``pclk`` end on synchronizers or on data
held by a four-phase handshake and are bounded by one ``clk`` period with no
hold check. The project's constraints name the mode through
``SIGNOFF_MODE`` (``func`` or ``shift``) and source the SDC helper of the
sign-off installation, which picks the reference register at the mean
arrival. The hand-off SDC of each mode (section 9) holds the same budgets
with the reference register named, and needs neither.

The margins at the ports on run ``rast_signoff_ce2a236`` are given in
section 11.

Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff``.
The current set was written by run ``rast_signoff_ce2a236`` (commit
ce2a236, release 1.1), both levels from the same build. The following table gives every
file, how it was made and what it is for.

================================== ================================================ ==========================================
File                               Made by                                          Use
================================== ================================================ ==========================================
``rast_tile/rast_tile.gds``        the layout flow's final step, merged with the    chip assembly, DRC and LVS
                                   cell layouts
``rast_tile/rast_tile.v``          the final netlist of the tile layout             flat timing and gate simulation of the
                                                                                    top with each tile's netlist
``rast_tile/rast_tile.spef``       extraction of the final tile                     with the tile netlist, as above
``rast_tile/rast_tile_func.sdc``   ``write_sdc`` on the final tile database, one    timing the tile alone in each mode
``rast_tile/rast_tile_shift.sdc``  mode a session (see below)
``rast_tile/rast_tile.lef``        ``write_abstract_lef`` in the SS session         placement of the tiles in the top
``rast_tile/rast_tile_*.lib``      ``write_timing_model``, one corner a session     timing of the top with the tiles as
                                   (``flow/scripts/write_views.tcl``)               blocks
``rast_top/rast_top.gds``          the top's final step, merged with the tile GDS   chip assembly, DRC and LVS
``rast_top/rast_top.v``            the final netlist of the top layout              flat timing and gate simulation
``rast_top/rast_top.spef``         extraction of the final top                      with the top netlist, as above
``rast_top/rast_top_func.sdc``     ``write_sdc`` on the final top database, one     the budgets of section 8, re-timing the
``rast_top/rast_top_shift.sdc``    mode a session (see below)                       block in each mode
``rast_top/rast_top.lef``          ``write_abstract_lef`` in the SS session         chip floorplan and routing (see section 2)
``rast_top/rast_top_*.lib``        ``write_timing_model`` with the tile views of    chip-level timing, one corner a file
                                   the same corner, one corner a session
``rast_top/*.log``                 the log of each view session                     the warnings of each view
================================== ================================================ ==========================================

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

Parasitics
----------

The kit has one RC set (``rcx_patterns.rules``, one process corner), and
sign-off times that one set at SS, TT and FF alike. The SPEF of each level
is therefore one file for every corner. It is made by
``flow/scripts/extract_spef.tcl``: OpenROAD's ``extract_parasitics`` on the
final DEF with those rules and the platform's cut resistances (V1 to V9).
These are the parasitics that sign-off timed: ``make handoff-timing``
compares each hand-off SPEF with sign-off's own extraction of the same
database at each of its three corners, and on run ``rast_signoff_ce2a236`` both
levels' files equal sign-off's at every corner line for line, but for the
``*DATE`` line.

Constraints of each mode
------------------------

``make handoff`` writes one SDC for each mode of each level
(``flow/scripts/write_handoff_sdc.tcl``, ``flow/handoff.mk``). An OpenROAD
session reads the final DEF with its SPEF and the Liberty files of SS, TT
and FF together, reads the project's constraints with the mode set as
sign-off sets it (``SIGNOFF_MODE``), with the clock tree built and the
clocks propagated, and then writes what the timer holds with
``write_sdc``: clocks, uncertainty, propagated clocks, derates, the case
analysis on ``scan_en``, drivers, loads, every port delay with its
reference register (``-reference_pin``), and the maximum-delay and
false-path exceptions. The files need neither the SDC helper of the
sign-off installation nor ``SIGNOFF_MODE``. Times are in ps and
capacitances in fF, the units of the kit's Liberty files.

A chip team's timer needs three settings that an SDC does not carry, and
that sign-off uses: on-chip variation analysis, recovery and removal
checks, and clock gating checks (in OpenSTA ``set_operating_conditions
-analysis_type on_chip_variation``, ``sta_recovery_removal_checks_enabled``
and ``sta_gated_clock_checks_enabled``). The kit's sequential Liberty files
give the clock gates' CLK to GCLK arcs the condition ``(ENA) + (!ENA *
SE)``, and under the case analysis of either mode OpenSTA then disables
those arcs, so the clock stops at the clock gates: with the kit's own files
the session above reached 1,373 of the top's 9,923 ``clk`` registers in the
func mode. Sign-off times with that condition removed, and so do the
project's sessions, on copies that ``scripts/icg_liberty.py`` writes into
the build folder. A chip team that reads the kit's files must do the same.

The port budgets count from the register nearest the mean clock arrival.
The session resolves it with all three corners loaded, so one register
serves every corner; sign-off times one corner a session and may name
another register at each. The following table gives the register of each
level and clock and its distance from the mean arrival at each corner, on
run ``rast_signoff_ce2a236``. A port path's slack can therefore differ from
sign-off's by at most about twice that distance.

============= ======== ========================================= ========= ======== ======== ========
Level         Clock    Reference register                        Registers SS       TT       FF
============= ======== ========================================= ========= ======== ======== ========
``rast_tile`` ``clk``  ``u_value.k_factor_s3[16]$_DFF_P_/CLK``   3,423     -0.09 ps +0.05 ps -0.06 ps
``rast_top``  ``clk``  ``u_collector.out_data_q[7]$_DFF_P_/CLK`` 9,923     +0.09 ps +0.07 ps -0.07 ps
``rast_top``  ``pclk`` ``u_cdc.config_hold_q[46]$_DFFE_PP_/CLK`` 193       -0.11 ps +0.02 ps +0.10 ps
============= ======== ========================================= ========= ======== ======== ========

Both modes of a level name the same registers. The registers column gives
how many registers the mean is taken over; clock gates and the tiles are
not counted as registers.

``make handoff-timing`` reads each hand-off SDC into a fresh OpenSTA
session (``flow/scripts/handoff_timing.tcl``) with only the hand-off
netlist and SPEF of its level and the Liberty files of one corner (for the
top, the tile's hand-off views), times setup at SS and hold at FF, and
holds each figure to sign-off's of the same build within 2 ps
(``scripts/check_handoff_sdc.py``). Each session also fails on an input
without an input delay, an unconstrained endpoint, or a driver with loads
that lacks parasitics. The following table gives its figures on run
``rast_signoff_ce2a236`` beside sign-off's; the worst port column gives the worst
slack of a path that starts or ends at a port.

============= ===== =========== ============= ============= ========== =============
Level         Mode  Check       Hand-off      Sign-off      Difference Worst port
============= ===== =========== ============= ============= ========== =============
``rast_tile`` func  setup at SS +56.981 ps    +56.981 ps    0.000 ps   +204.434 ps
``rast_tile`` func  hold at FF  +8.373 ps     +8.373 ps     0.000 ps   +10.379 ps
``rast_tile`` shift setup at SS +3,804.434 ps +3,804.530 ps -0.096 ps  +3,804.434 ps
``rast_tile`` shift hold at FF  +8.373 ps     +8.373 ps     0.000 ps   +10.379 ps
``rast_top``  func  setup at SS +15.009 ps    +15.009 ps    0.000 ps   +36.633 ps
``rast_top``  func  hold at FF  +8.295 ps     +8.295 ps     0.000 ps   +11.051 ps
``rast_top``  shift setup at SS +6,702.920 ps +6,702.810 ps +0.110 ps  +6,702.920 ps
``rast_top``  shift hold at FF  +8.295 ps     +8.295 ps     0.000 ps   +11.051 ps
============= ===== =========== ============= ============= ========== =============

The differences of 0.1 ps or less lie on port paths and are the distance of
the reference register from sign-off's at that corner. The check exempts
no input and no endpoint. The reset inputs carry an input delay of zero
against the clock of their domain, so the first flops of the two reset
synchronizers (``u_cdc.u_apb_reset.meta_q`` and
``u_cdc.u_core_reset.meta_q``) are timed against the 1.0 ns bound of
section 6 in every session. ``make handoff-timing-negative``
shows the check failing on a copy of the tile's func SDC without the two
input delays of ``bc_data[7]`` (one input without delay, one unconstrained
endpoint) and on a copy of the tile's SPEF with one net's capacitance
changed.

Broadcast cloning
=================

Every broadcast register drives the 16 tiles through one copy per group, so
that no register or copy drives more than the four tiles of its group.
``scripts/clone_record.py`` (``make clone-record``) lists every copy of the
final netlist with its group, place and tile pins in
``doc/clone_record.csv``. The following table gives its figures for run
``rast_signoff_ce2a236``.

================================================ ===========
Figure                                           Value
================================================ ===========
Registers cloned                                 483
Of them ``bc_data`` bits                         481
Of them ``bc_valid`` and the tile reset          2
Copies, one per group (A to D)                   1,932
Most tiles on a register or copy                 4
Registers whose input is tied 0                  0
Tile pins tied instead of driven                 384
Clock gates copied, one per group                1
================================================ ===========

The copy in group C keeps the register's own name, and the other three take
the suffix ``_clone_A``, ``_clone_B`` or ``_clone_D``. Each copy lies in its
group's clone region, the channel
crossing and 25 um of each channel arm. The low four bits of each edge step
get no register and are tied at the tile pins, 24 pins on each tile.
``make top-clones`` holds every copy of the final netlist to its register's
data and clock gate (``build/top/final/clones.txt``, 1,452 suffixed copies
of 483 registers and one clock gate, no fault, run ``rast_signoff_ce2a236``).

The copies of a group hang on 23 to 30 clock buffers, and the ECO step
balances them against their tiles. Their spread at FF and the distance of
single copies from their tile's capture are given in section 5.

Margin per stage
================

``make stage-margin`` times the final database of each level with its SPEF,
one mode and corner a session, and reports the worst setup slack at SS and
hold slack at FF of the paths that end in each pipeline stage of the tile,
in each unit of the top and at each port group. The full tables are in
``doc/stage_margin.rst``. The following table gives the tile's stages
(run ``rast_signoff_ce2a236``), mode func.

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
at SS lies under 170 ps, run ``rast_signoff_ce2a236``, mode func.

==================== ============ =========== ===========
Endpoints            Setup SS     Hold FF     Fails at
==================== ============ =========== ===========
``u_setup``          13.7 ps      12.2 ps     1.1 GHz
``u_traverser``      15.8 ps      12.4 ps     1.1 GHz
``u_issue``          16.4 ps      13.4 ps     1.1 GHz
``u_tri_queue``      36.7 ps      11.1 ps     1.1 GHz
triangle inputs      36.7 ps      11.1 ps     1.1 GHz
``u_broadcast``      68.0 ps      8.3 ps      1.1 GHz
coverage outputs     149.2 ps     31.9 ps     1.2 GHz
``rast_tile`` pins   168.9 ps     27.9 ps
scan inputs          168.9 ps     22.2 ps
==================== ============ =========== ===========

The last column gives the lowest grade of 1.0, 1.1 and 1.2 GHz at which the
setup slack turns negative with every budget and uncertainty held in ps.
Every group meets 1.0 GHz. A grade of 1.1 GHz needs 90.9 ps of slack, so it
is limited in the tile by stages 2 to 8 and 14 to 16, and in the top by
setup, the traverser, the issue unit, the triangle queue with its input
port and the broadcast copies. A grade of 1.2 GHz needs 166.7 ps and adds
stages 12 and 13 and the coverage outputs. The tile's port budgets are
shares of the period and would shrink with it, so its port groups give no
firm figure for a faster grade.

The top's figures read the SPEF of the layout flow and agree with the
flow's final report (``build/top/final/timing_func.txt``), which reads a
setup slack of +13.7 ps at SS in ``u_setup`` and a hold slack of +8.3 ps at
FF on a scan path between two ``u_broadcast`` registers. Sign-off reads
the same parasitics (section 9) with its own timing session and reads a
setup slack of +15.0 ps at SS in ``u_setup``, at ``delta1[2][23]``, and
the same hold slack of +8.3 ps at FF. Flat timing, in the layout tool's
timer, reads +14.8 ps at ``delta1[2][23]`` and its worst, +13.7 ps, at
``product_high[54]``, which sign-off reads above +15.0 ps. The hand-off
check in plain OpenSTA reads sign-off's figures to within 0.11 ps on the
same SPEF, so the 1.3 ps lies between the timers, not in the parasitics. For the tile it reads a setup slack
of +57.0 ps at SS, where the flow reads +56.7 ps, and a hold slack of +8.4
ps at FF. The sign-off figures are the ones that count for the release.
``make flat-timing``, which times the top with each tile's own netlist and
SPEF in place of its timing views, passed on the same build with a setup
slack of +13.7 ps at SS and a hold slack of +2.5 ps at FF, the latter on a
path inside ``u_tile_8``.
