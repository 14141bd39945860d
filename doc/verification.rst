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
                         stamp test, stamp set and walk order of clipped corner slivers
                         against a test of all 16 pixel centres, packing, table accuracy,
                         review cases RC-1, RC-2, RC-5
``tb_datapath``          setup, traverser and issue: every stamp and broadcast word in
                         order, one stamp per cycle on streams of hulls of 8 or more
                         stamps, clipped or not, and the first stamp 30 cycles after
                         setup takes a triangle
``tb_apb_cdc``           register map, handshakes, 960 resets across transfers
``tb_tri_queue``,        queue, credit counter and collector
``tb_credit``,
``tb_collector``
``rast_tile_tb``         the lane against 1,904 model stamps over all 16 straps, latency 17
                         for every stamp with coverage
``rast_top_tb``          12 runs: every coverage word in order, latency 22 for every paced
                         stamp, throughput, credits, APB, resets at their minimum length,
                         clip changes
======================== ==================================================================

Latency
=======

The tile testbench times every stamp with nonzero coverage. Such stamps leave
the lane in the order they were driven, so each nonzero output is paired with
the oldest stamp still owed, and a reset in flight drops the stamps it
flushes. A stamp of zero coverage cannot be told from an empty cycle and is
checked only by the cycle-exact compare. The top testbench times a stamp at
the ports by pacing it, holding every credit back until the blend buffer is
full and then returning one credit while the stamp waits (interface
specification, section Timing of a credit). The latency run paces every stamp
after the first 32, which are issued against the credits held after reset
(209 of 241), and every other run paces 6 to 14. A timed stamp at any latency
other than 17 in the tile or 22 at the top fails the run. Each bench prints
``FIGURE`` lines for the lowest and highest latency and the number of stamps
timed.

Sign-off's ``gatesim`` check runs every bench run on the synthesized and on
the final netlist, from three random starts and from all ones, in Verilator.
Each run leaves its log, with its ``FIGURE`` lines, as
``gatesim/synth/run.NAME.START.log`` and ``gatesim/final/run.NAME.START.log``
in the sign-off output folder, where NAME is the run (``test=latency``, or
``default`` for the tile) and START is ``seed1`` to ``seed3`` or ``ones``.
Sign-off does not gather figures from these runs, so the following table is
read from the logs. The runs were made on the final netlists of 23 December
(tile routed at 01:41, top at 09:39).

===== ============================== =================== ============== ========
Level Simulation                     Run                 Stamps timed   Latency
===== ============================== =================== ============== ========
Tile  RTL, the simulator             ``h_reset/sim``     12,890         17 to 17
Tile  RTL, sign-off bench            ``h_reset/so_tile`` 12,890         17 to 17
Tile  synthesized and final netlist, ``h_reset/so_tile`` 12,890 in each 17 to 17
      four starts each
Top   RTL, the simulator, 12 runs    ``h_reset/sim``     293            22 to 22
Top   RTL, sign-off bench, 12 runs   ``h_reset/so_top2`` 293            22 to 22
Top   synthesized and final netlist, ``h_reset/so_top2`` 293 in each    22 to 22
      four starts each, 12 runs
===== ============================== =================== ============== ========

The table above comes from the runs named in it, before the traverser's
line skip. In the simulator on commit 76db317 (``make sim``, run
``sim_76db317``) every top run timed its stamps at 22 cycles (293 stamps
over the 12 runs, ``test=clip_hulls`` among them) and the tile bench 12,890
stamps at 17. The gate-level figures of the final netlists come from the
``gatesim`` check of the clean-checkout sign-off runs (run records
``rast_signoff_clean``).

The measurement was seen to fail. With one register added behind the lane's
output (a copy of ``rast_tile.sv``), the tile bench timed 12,889 stamps at 18
cycles and failed, and with one added behind the collector's output the top's
latency run timed 209 stamps at 23 cycles and failed.

Throughput
==========

Two runs of the top testbench measure throughput with prompt credits, from
the first coverage word of the stream to its last, and fail below 16 pixels
per cycle. The run ``test=workload`` streams unclipped hulls, slivers and
hulls cut by a narrow clip band. The run ``test=clip_hulls`` streams 120
long slivers that each cross one corner of the clip rectangle (1024, 1024)
to (3071, 3071), with 8 to 40 non-empty stamps and a clipped box of at least
eight times as many stamps, half of them walked by rows and half by
columns. A fifth of them (24) are moved across their lines until their
first line of stamps is tight on an edge with an odd line step, past the
fourth line: a line step read one short then skips that line's stamps (top
mutant 29, which this group kills). The following table gives the figures
in RTL.

============================== ======================= ========================= ============= ==================
Run                            Traverser               Stamps in cycles          px_per_cycle  Run
============================== ======================= ========================= ============= ==================
``test=workload``              line skip (9b86da1)     8,891 in 8,891            16.000        ``sim_76db317``
``test=clip_hulls``            line skip (9b86da1)     3,355 in 3,355            16.000        ``sim_76db317``
``test=clip_hulls``, 96 hulls  before the line skip    2,654 in 3,972            10.691        ``h_trav/sim``
============================== ======================= ========================= ============= ==================

Run ``sim_76db317`` is ``make sim`` on commit 76db317 in the project's
simulator; the sign-off bench's Verilator build gives the same figures
(``bench`` check of the clean-checkout runs). The last row is the figure
before the traverser skipped empty end lines, on the first 96 slivers of
the run; the change is described in the run record ``rast_top_clip_hulls``.

The datapath unit bench measures the sustained rate on streams with
credits always free and fails on any idle cycle between the first stamp of
a stream's second hull and its last stamp; the first hull starts with the
pipeline empty and is left out. Its cases ``corner_far``, ``corner_gap``,
``corner_near`` and ``lattice_gap`` send one clipped sliver 40 times each,
``slivers`` 400 slivers across a corner of a clip rectangle, ``adverse``
the 200 hulls of a search of 12,000 random clipped slivers with the most
lines walked per stamp and the most leading empty lines, four times each,
and ``stride_cols``, ``stride_rows``, ``stride_wide`` and ``stride_late`` one
hull of eight stamps 48 times each, whose walk takes all four skips and
needs exactly eight engine cycles. On the RTL before four lines per cycle
and four slots (commit b286840) the first six cases fail with 38 to 1,523
idle cycles (run record ``rast_clip_throughput``), and on the RTL whose skip
cycles still sent a group to the dividers the four stride cases fail with
23 to 31 (run record ``rast_stride_throughput``). The rule of the
specification (section Issue) is checked on these streams and on the
uncommitted streams of that run record; it is not proven. A case whose
vector files are missing fails.

Netlist checks
==============

The gate netlists of both levels are checked in the simulator with the
kit's cell models and no timing (``make netsim``). The following table gives
each check.

=================== ===================================================================
Check               What it does
=================== ===================================================================
``scan-shift-tile`` shifts a random pattern through the 16 chains of the routed tile
                    and compares every bit with the chains traced from the netlist
``scan-shift-top``  the same for all 304 chains of the top, the 256 tile chains
                    through the routed tile netlist in each of the 16 instances
``reset-x-tile``    every flop starts at X and ``rst_n`` is held for its minimum of
                    20 ns. ``px_cov`` must be known afterwards, also with unknown
                    inputs, and every flop with reset logic must hold its reset value
                    after each edge at which its reset is asserted
``reset-x-top``     the same for ``tri_ready``, ``cov_valid``, ``apb_pready`` and
                    ``apb_pslverr``, and ``cov_data`` whenever ``cov_valid`` is 1, with
                    both resets held for 30 ns, in six runs
=================== ===================================================================

``scripts/reset_xcheck.py`` finds the flops with reset logic in the netlist.
Each reset port, each synchronizer flop and each registered copy of a reset
is the root of a tree of buffers and inverters. A flop has reset logic when
one asserted tree forces its D input to a constant, whatever the rest of its
input cone holds. The cone is evaluated over 12 levels of logic with the
primitives of the kit's cell models, which are also what the simulator runs.
The script writes a probe module that samples each flop's reset on every
falling edge of its clock and compares the flop with its reset value on the
next falling edge. The final netlists hold 505 such flops in 77 registers at
the top, with 14 reset stages, and 24 flops in 2 registers in the tile
(valid bits and ``px_cov``). The top's runs probe 889 flops, those of the
sixteen tiles included. The check fails when fewer are found (variables
``RESET_TILE_MIN_PROBES`` and ``RESET_TOP_MIN_PROBES``), when one never sees
its reset, or when one is unknown or wrong after a reset edge.

The following table gives the runs of ``reset-x-top``. Several handshake
flops are cleared by either reset, so two runs hold one reset alone while the
other domain is still unknown.

=================== ================================= =========================== ===================
Run                 Resets                            Inputs in reset             First ``pclk`` edge
=================== ================================= =========================== ===================
``known_early``     together                          known                       0.1 ns
``known_late``      together                          known                       4.9 ns
``core_first``      ``rst_n`` alone for 30 ns first   known                       2.5 ns
``apb_first``       ``presetn`` alone for 30 ns first known                       2.5 ns
``unknown_data``    together                          data unknown                2.5 ns
``unknown_control`` together                          data and handshakes unknown 4.9 ns
=================== ================================= =========================== ===================

Every run of both checks passed on the final netlists (run ``h_reset/netsim``),
with 23,898 to 46,702 probe checks in each top run and 504 in each tile run.

``tests/test_netlist_checks.py`` shows each check failing on a broken copy
(a shortened chain, a cut chain, a cut reset). Five of its tests use a small
netlist built from kit cells and run in CI, one of them a cut reset that only
the probes see. The ten tests on the layout netlists need the routed
netlists, which a clean checkout does not have, so pytest lists them as
skipped there. ``make netsim-negative`` runs them. Five of them cut resets
that the output checks alone missed (a handshake end of each domain, a
counter, a valid bit of the collector's delay line and one copy of the
broadcast tile reset).

``make netsim-reset-sweep`` cuts, in turn, the reset of the first flop of
every register with reset logic in the top's final netlist, once for each tree
that clears it, and runs ``reset-x-top`` on each copy with the probes taken
from the intact netlist. Of the 85 copies, 84 failed, each on a probe (run
``h_reset/netsim``). The 65 register groups of the earlier search, cut as they
were then, gave 61 failures where the output checks had found 25 on the
netlist of that search. Of the other four, ``u_cdc.config_hold_q`` has no
reset (its data are held while the request is up). Copy A of
``u_broadcast.valid_q`` and ``u_collector.out_data_q`` have their reset more
than three levels of logic from the flop, and both fail when cut deeper (four
levels for the copy, and in the sweep for ``out_data_q``). The last is the one
in the following table.

===================== ========== ========================================================
Register              Reset cut  Why no run can show it
===================== ========== ========================================================
``u_cdc.tri_event_q`` core reset it loads ``tri_valid & tri_ready``, and ``tri_ready`` is
                                 cleared by the early core reset one edge before, so
                                 the flop loads 0 with or without its own reset
===================== ========== ========================================================

The probes are found in a reference netlist, which ``make netsim`` takes to
be the netlist under test. A flop whose reset logic synthesis had removed
entirely would therefore not be probed. It would show only in the output
checks or as a drop in the number of flops found.

Reset length
============

The minimum lengths were derived anew (block specification, section Minimum
reset length). The top testbench now holds ``rst_n`` for four ``pclk``
periods and ``presetn`` for six in every reset of minimum length, which are
20.12 ns and 30.18 ns with the bench's ``pclk`` of 5.03 ns, and holds both for
30.18 ns at power-up and whenever they are asserted together. All 12 runs
passed in RTL (runs ``h_reset/sim`` and ``h_reset/so_top2``), and every reset
run passed on the synthesized and final netlists (run ``h_reset/so_top2``). ``reset-x-top``
holds both resets for 30 ns and ``reset-x-tile`` holds ``rst_n`` for 20 ns.

To see the requirement of more than three ``pclk`` periods, both resets were
held for shorter times on the top's final netlist from an unknown start, with
known inputs. The following table gives the outcome for three phases of the
first ``pclk`` edge after the assertion (run ``h_reset/netsim``). Every
failure is ``apb_pready`` still unknown at the release, and the probes found
no flop wrong at any length.

=========== ====== ====== ======
Both resets 0.1 ns 2.5 ns 4.9 ns
=========== ====== ====== ======
10 ns       fail   fail   fail
12 ns       pass   fail   fail
15 ns       pass   pass   fail
17 ns       pass   pass   pass
20 to 30 ns pass   pass   pass
=========== ====== ====== ======

The simulation has no metastability and runs ``pclk`` at exactly 5 ns, so
it shows the need without any reserve. The former minimum of 20 ns was one
``pclk`` period over it, and 30 ns leaves two. ``rst_n`` alone below 20 ns was
not simulated, and the requirement that ``pclk`` see it (more than 6 ns)
rests on the derivation alone.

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
and on a tile SPEF for another netlist. Since release 1.1 the sessions read
copies of the kit's sequential Liberty whose clock gate arcs keep the clock
under the modes' case analysis (``scripts/icg_liberty.py``); the worst
slacks on the layout of commit d7f9162 were the same as with the kit's own
files.

The layout flow's per-mode stage reports (``timing_func.txt`` and
``timing_shift.txt`` of each stage) read the same copies and give the
number of register inputs with a setup check. On the final databases of
release 1.1 they time 6,843 of the tile's 10,269 register inputs and
28,216 of the top's 38,796 in each mode, with the same slacks as before.
The layout tool's timer gives the same counts with the kit's own files,
while OpenSTA with those files times 33 of the tile's register inputs in
the shift mode.

Hand-off timing
===============

``make handoff-timing`` reads each level's hand-off SDC of each mode into a
fresh OpenSTA session with only the hand-off netlist, SPEF and Liberty, and
holds setup at SS and hold at FF to sign-off's figures of the same build
within 2 ps; it also fails on an input without an input delay, an
unconstrained endpoint, a driver with loads and no parasitics, and a
hand-off SPEF that differs from the parasitics sign-off timed. No input or
endpoint is exempt, the reset inputs and the first flops of their
synchronizers included. ``tests/test_check_handoff_sdc.py`` tests the
report check. On the layout of release 1.1 the check refuses the top's
func SDC of that release, whose resets carry no input delay, at SS with
two inputs without a delay (``presetn``, ``rst_n``) and two unconstrained
endpoints (the first flops of ``u_cdc.u_apb_reset`` and
``u_cdc.u_core_reset``). ``make handoff-timing-negative``
shows the check failing on a copy of the tile's func SDC without the two
input delays of ``bc_data[7]`` and on a copy of the tile's SPEF with one
net's capacitance changed (run on a build with the layout of run
``rast_signoff_d7f9162``, 24 December 2026: both refused).

DRC draws
=========

``make drc-draws-summary`` (``scripts/drc_draws.py``) counts the windows,
markers and time of each sign-off DRC draw and the distinct windows they
covered, also against the windows of earlier draws listed in ``runs/``;
``make drc-draws-negative`` shows it failing on a copy of a tile draw whose
report counts one marker, on a copy without one window file, and on a file
of known windows with a row cut short or from another KLayout version (all
four refused, 24 December 2026). ``make gds-same`` (``scripts/gds_same.py``)
compares each level's final GDS with another build's, leaving out only the
dates; ``make gds-same-negative`` shows it finding a copy of the tile's GDS
with one coordinate changed different and refusing a copy cut in half
(both, same day). The draws are recorded in ``runs/rast_drc_draws.rst``.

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
top        a stride digit of a skip cycle stuck at 1       the move takes the widest stride that is
           (``rast_traverser``, ``stride_take``)           taken, since the loop that forms it lets
                                                           the last matching digit win, so a
                                                           narrower stride marked as well changes
                                                           no register
========== =============================================== =========================================
