====================================================================
rast_power_breakdown_ce2a236: power of release 1.1 by unit and class
====================================================================

.. sectnum::

Build and figures
=================

The breakdown reads the sign-off outputs of a clean build of release 1.1
(commit ce2a236, run ``rast_signoff_ce2a236``), in that run's build
folder. Sign-off computes the power at TT in mode
``func`` on the extracted parasitics, with the activity of one bench run a
level and without glitch power, since the runs have no cell delays. The
tile's activity comes from its bench on ``tests/cases/tile/lane_stamps.hex``
(69,116 ns), and the top's from the top bench run ``test=workload``
(10,284 ns). In the top, each of the 16 tile macros counts with the
8.933 mW of the tile's own run.

The following table gives the sign-off figures of each level
(``report.json``, in mW).

============== ========= =========
Figure         rast_tile rast_top
============== ========= =========
power          8.933     159.341
internal       5.207     10.008
switching      3.691     6.208
leakage        0.035     0.198
clock          1.090     4.916
sequential     3.284     5.913
combinational  4.559     5.585
macro          0         142.927
run energy     617.4 nJ  1,638.7 nJ
============== ========= =========

Commands
========

The tables below come from ``scripts/power_breakdown.py``, run once a level
from the project root::

    python3 scripts/power_breakdown.py build/signoff/rast_tile \
        --stamps tests/cases/tile/lane_stamps.hex --output runs/power_breakdown_ce2a236_rast_tile
    python3 scripts/power_breakdown.py build/signoff/rast_top \
        --macro build/signoff/rast_tile --case tests/cases/top/workload \
        --output runs/power_breakdown_ce2a236_rast_top

Each writes four tables, ``_classes``, ``_units``, ``_gates`` and
``_decided``, as CSV files under ``runs/``. They take 10 s and 26 s. The
script reads ``report.json``, ``power/instances.tsv``,
``activity/activity.tcl`` and the netlist ``layout/final.v`` of the
sign-off folder, with the kit's cell models for pin directions. It fails
unless every netlist instance has a row in ``instances.tsv`` and the rows
and macros add up to the report's power within 0.1%.

Attribution
===========

Each instance goes into the first of the following cell classes that it
matches.

============================ ==============================================
Class                        Instances
============================ ==============================================
tile macros                  ``rast_tile`` in the top
fill and taps                DECAP, FILLER and TAPCELL cells
hold and delay cells         every HB and DLY cell, ``holdN`` from hold
                             repair, the copy-balance buffers
                             (``LEAF_ecoN_M``) and the tile clock delay
                             buffers (``u_tile_N_clock_delay``,
                             ``copy_clock_delay``, ``u_tile_N_clock_ecoN``)
broadcast copies             names ending in ``_clone_X`` or
                             ``_clone_X_inv``, with the three clock gate
                             copies
clock gates                  ICG cells
flops                        DFF, SDF and ASYNC cells
clock tree                   ``clkbuf``, ``clkinv`` and ``clkload`` names,
                             and any other cell that drives a clock net
data buffers and inverters   BUF and INV cells
combinational                the rest, tie cells included
============================ ==============================================

A clock net is one that reaches a flop, clock gate or tile clock pin
through repeaters and clock gates. The delay cells of copy balance and of
the tile clock pins lie on clock nets but are counted with the hold cells.

An instance named from the RTL (``u_gradient.u_slope_x.partial_q[3]``, or
``bc_s1[61]$_DFF_P_`` at the top of the tile) belongs to the first part of
its name, and the broadcast copies to ``u_broadcast copies``. Every other
cell takes the unit that holds most of the named instances its output
reaches first, searched breadth first through unnamed cells. A tie goes to
the unit that the same search finds upstream (the named instances that
drive the cell first) when that unit is among the tied, and otherwise to
the first unit by name. A cell whose output reaches no named instance
takes the upstream unit. Tile macros end both searches, so the repeaters
between the copies and the tile pins go upstream to the copies. Cells
between ports and tile pins alone are listed as ``(ports and tile pins
only)``. The gate table uses the same rule, with each flop keyed by the
clock gate in front of its clock pin and each clock gate by the gate in
front of its own clock. In both levels no gate stands in front of another,
so the clock gates and the trunk of the tree fall under ``(ungated
clock)``.

Cell classes
============

The following table gives the tile's classes
(``runs/power_breakdown_ce2a236_rast_tile_classes.csv``, first command).

========================== ====== ======== ========= ======= ======= ======
Class                      Count  Internal Switching Leakage Total   Share
                                  mW       mW        mW      mW      %
========================== ====== ======== ========= ======= ======= ======
flops                      3,423  2.8008   0.4737    0.0096  3.2841  36.8
combinational              17,207 1.5588   1.3832    0.0177  2.9597  33.1
data buffers and inverters 5,472  0.2087   0.9850    0.0060  1.1998  13.4
clock tree                 162    0.4230   0.6469    0.0007  1.0707  12.0
hold and delay cells       2,349  0.2004   0.1979    0.0008  0.3991  4.5
clock gates                16     0.0156   0.0039    0.0000  0.0195  0.2
fill and taps              32,327 0        0         0       0       0
total                      60,956 5.2074   3.6906    0.0349  8.9329  100
========================== ====== ======== ========= ======= ======= ======

The totals are the report's. The flops give its sequential 3.284 mW, and
the clock tree with the clock gates its clock 1.090 mW. The following table gives the top's
classes (``runs/power_breakdown_ce2a236_rast_top_classes.csv``, second
command).

========================== ======= ======== ========= ======= ======== ======
Class                      Count   Internal Switching Leakage Total    Share
                                   mW       mW        mW      mW       %
========================== ======= ======== ========= ======= ======== ======
tile macros                16      83.3189  59.0492   0.5588  142.9269 89.70
flops                      8,667   3.9241   0.1647    0.0245  4.1132   2.58
clock tree                 1,255   1.9879   1.9515    0.0038  3.9432   2.47
data buffers and inverters 23,470  1.1582   2.3049    0.1038  3.5669   2.24
broadcast copies           2,901   1.7415   0.3998    0.0047  2.1460   1.35
combinational              34,171  0.7273   0.7230    0.0563  1.5066   0.95
hold and delay cells       9,577   0.4167   0.6499    0.0048  1.0714   0.67
clock gates                87      0.0523   0.0143    0.0002  0.0668   0.04
fill and taps              124,432 0        0         0       0        0
total                      204,576 93.3270  65.2572   0.7568  159.3409 100
========================== ======= ======== ========= ======= ======== ======

The copies hold 1,449 flops (1.800 mW), which with the 8,667 other flops
give the report's sequential 5.913 mW. The cells on clock nets add up to
4.910 mW against the report's clock 4.916 mW: the tree 3.937 mW, the clock
gates 0.067 mW, the copy-balance and tile clock delay cells 0.897 mW and
the gate copies 0.009 mW.

Units
=====

The following table gives the tile's units
(``runs/power_breakdown_ce2a236_rast_tile_units.csv``, first command).
``bc_s1``, ``valid`` and ``lane`` are the tile's own registers, and
``g_gate`` its 16 stage clock gates with the trunk of the tree.

================== ====== ======== ========= ======= ====== =====
Unit               Count  Internal Switching Leakage Total  Share
                          mW       mW        mW      mW     %
================== ====== ======== ========= ======= ====== =====
u_gradient         15,315 2.5654   1.9897    0.0184  4.5735 51.20
u_value            5,682  0.8819   0.6775    0.0072  1.5666 17.54
bc_s1              1,731  0.6526   0.3598    0.0019  1.0143 11.35
u_rsqrt            1,247  0.1864   0.1647    0.0013  0.3525 3.95
u_coverage         1,135  0.2035   0.1446    0.0013  0.3495 3.91
u_normalize        1,069  0.2204   0.1152    0.0012  0.3369 3.77
u_interp           1,804  0.1996   0.1281    0.0026  0.3302 3.70
u_half_width_delay 395    0.1177   0.0229    0.0005  0.1410 1.58
g_gate             53     0.0843   0.0558    0.0002  0.1403 1.57
u_value_delay      81     0.0342   0.0117    0.0001  0.0460 0.51
valid              43     0.0336   0.0107    0.0001  0.0443 0.50
lane               19     0.0126   0.0079    0.0000  0.0205 0.23
u_inside_delay     44     0.0122   0.0021    0.0000  0.0144 0.16
u_zero_delay       11     0.0029   0.0000    0.0000  0.0030 0.03
================== ====== ======== ========= ======= ====== =====

The following table gives the top's units
(``runs/power_breakdown_ce2a236_rast_top_units.csv``, second command). The
CSV file lists each tile macro on a row of its own.

========================== ====== ======== ========= ======= ======== =====
Unit                       Count  Internal Switching Leakage Total    Share
                                  mW       mW        mW      mW       %
========================== ====== ======== ========= ======= ======== =====
u_tile_0 to u_tile_15      16     83.3189  59.0492   0.5588  142.9269 89.70
u_broadcast copies         7,702  3.1233   2.2037    0.0408  5.3678   3.37
u_collector                3,893  1.5726   0.8497    0.0103  2.4326   1.53
u_traverser                21,874 1.6289   0.6248    0.0396  2.2933   1.44
u_setup                    25,541 1.2042   0.8117    0.0464  2.0623   1.29
u_broadcast                3,681  1.0946   0.8443    0.0179  1.9569   1.23
u_issue                    9,763  0.8468   0.6488    0.0167  1.5123   0.95
u_cdc                      1,051  0.3280   0.0791    0.0019  0.4090   0.26
(ports and tile pins only) 2,059  0.1007   0.0925    0.0107  0.2039   0.13
u_tri_queue                3,850  0.0547   0.0427    0.0121  0.1095   0.07
u_apb_regs                 674    0.0443   0.0106    0.0015  0.0564   0.04
u_credit                   40     0.0100   0.0001    0.0001  0.0101   0.01
========================== ====== ======== ========= ======= ======== =====

The top's own 16.41 mW go first to the broadcast. The copies with the
repeaters that carry them to the tiles take 5.37 mW, and the original
registers 1.96 mW. The row ``(ports and tile pins only)`` holds the tie
cells of the constant broadcast bits and lane straps, the repeaters of the
scan chains between the ports and the tiles, and the clock buffers and
delay cells in front of the tile clock pins.

Clock gates
===========

The open fraction of a gate is the transitions of its GCLK over those of
its CLK in ``activity.tcl``, and the power behind it follows the rule of
the attribution section. The following table gives the tile's stage gates
``g_gate[s].u_gate.u_icg`` (``runs/power_breakdown_ce2a236_rast_tile_gates.csv``,
first command).

=============== ====== ====== ===== ======= ==============
Gate            Open   ENA    Flops Behind  Flops and tree
                                    mW      mW
=============== ====== ====== ===== ======= ==============
(ungated clock)               28    0.2463  0.2088
g_gate[1]       0.4451 0.4451 505   1.0143  0.6689
g_gate[2]       0.4450 0.4450 354   0.6674  0.4260
g_gate[3]       0.4449 0.4449 729   2.7174  0.8494
g_gate[4]       0.4448 0.4448 309   0.5958  0.4100
g_gate[5]       0.4447 0.4447 325   0.7403  0.3913
g_gate[6]       0.4446 0.4446 370   1.2609  0.4345
g_gate[7]       0.4445 0.4445 178   0.3268  0.2355
g_gate[8]       0.4444 0.4444 109   0.2342  0.1227
g_gate[9]       0.4443 0.4443 116   0.1498  0.1288
g_gate[10]      0.4442 0.4442 54    0.1453  0.0667
g_gate[11]      0.4441 0.4441 49    0.0747  0.0648
g_gate[12]      0.4440 0.4440 49    0.1262  0.0607
g_gate[13]      0.4439 0.4439 82    0.1662  0.1036
g_gate[14]      0.4438 0.4438 55    0.1739  0.0672
g_gate[15]      0.4437 0.4437 83    0.2410  0.1024
g_gate[16]      0.4436 0.4436 28    0.0524  0.0332
=============== ====== ====== ===== ======= ==============

Every stage gate opens for exactly the stamps that pass it, so its open
fraction equals its ENA duty. Stage 1 takes 30,764 stamps in 69,115
cycles, and the later stages a few less, since the bench's resets drop
stamps in flight. Stage 3, where the products of the gradient and value
units start, holds 30% of the tile. The following table gives the gates of the issue unit and the broadcast
gate in the top (``runs/power_breakdown_ce2a236_rast_top_gates.csv``,
second command, which lists all 90 gates).

============================= ====== ====== ===== ====== ==============
Gate                          Open   ENA    Flops Behind Flops and tree
                                                  mW     mW
============================= ====== ====== ===== ====== ==============
u_issue.u_gate_stamp.u_icg    0.8990 0.8990 218   1.3407 0.4827
u_issue.u_gate_span.u_icg     0.1114 0.1114 536   0.1492 0.1213
u_broadcast.u_data_gate.u_icg 0.8990 0.8990 481   1.8407 0.8126
============================= ====== ====== ===== ====== ==============

The issue unit's stamp gate is open in 0.899 of cycles, one stamp each
(9,245 in 10,283 cycles), and its span gate in 0.111. The gates of setup
are open in 0.004 to 0.25 of cycles, and those of the traverser's span FIFO
in 0.014.

Lane pixels decided early
=========================

Each lane pixel of the bench input is sorted by the reference model
(``lane_detail`` in ``model/rast_model.py``), not by simulation. The tile
run counts the 1,904 records of ``lane_stamps.hex`` on each of the 16
lanes, as the bench's main loop drives them. The bench then repeats up to
300 of them on lane 9 with resets in flight, which are not counted. The
workload counts every stamp of its four groups, each triangle set up under
its group's configuration. The script fails unless the model gives the
bench's expected coverage for every record and every coverage word. A
pixel goes into the first of the following classes that it matches, and
the stage is the tile stage whose register first holds the decision
(``pixel_inside`` at stage 2, ``zero_gradient`` at stage 11, the distance
at stage 16).

====================== ===== ================== =================
Class                  Stage Tile run           Workload
====================== ===== ================== =================
clipped                2     2,487 (8.16%)      0 (0.00%)
outside a hull edge    2     4,663 (15.31%)     52,780 (35.68%)
zero gradient          11    484 (1.59%)        0 (0.00%)
coverage 0 by distance 16    10,019 (32.89%)    72,508 (49.02%)
coverage 255           16    8,434 (27.69%)     11,820 (7.99%)
partial                16    4,377 (14.37%)     10,812 (7.31%)
lane pixels                  30,464             147,920
====================== ===== ================== =================

The tables are ``runs/power_breakdown_ce2a236_rast_tile_decided.csv``
(first command) and ``runs/power_breakdown_ce2a236_rast_top_decided.csv``
(second command). A quarter of the tile run's lane pixels (23.5%) and over
a third of the workload's (35.7%) are known to be zero at stage 2. The
workload's clip band covers whole stamp rows (y 2048 to 2055), so none of
its walked pixels is clipped.

Power that can go
=================

The largest power that the tables show can be removed without a change of
function is that of lane stages 3 to 16 working on pixels already known at
stage 2 to be clipped or outside the hull. Every stage gate opens on the
valid bit, so these stages load every pixel, though ``px_cov`` of such a
pixel is zero whatever the datapath holds (the ``visible`` term of
``u_coverage``). Behind the gates of stages 4 to 16 the tile's run spends
4.27 mW of dynamic power, and the flops and tree behind the stage 3 gate
0.85 mW more. The logic in front of stage 3 runs from the stage 2
registers, which must load to decide, so it stays. If that power scales
with the pixels that pass, gating stages 3 to 16 with valid and inside
(the inside bit kept on its own valid chain) saves about 23.5% of
5.12 mW, 1.2 mW a tile (13.5% of 8.93 mW) and 19 mW of the top's
159.3 mW. At the workload's 35.7% the same arithmetic gives 1.8 mW a tile
and 29 mW for the top. These are estimates from the tables, not a run.

The other large classes cannot go without a change of function or timing.
The flops and the clock tree carry the pipeline. The hold and delay cells
(0.40 mW a tile, 1.07 mW in the top, of which 0.90 mW are the copy-balance
and tile clock delay cells) are there for hold and for the copies' clock
window, and the broadcast copies with their repeaters (5.37 mW) carry the
broadcast to the 16 tiles within the cycle.

Note that the top counts each tile at its own run, in which the stage
gates are open in 0.445 of cycles, while the workload issues a stamp in
0.899 of cycles. The macros' 142.9 mW therefore understate the tiles on
that workload, and both estimates above rest on the tile's run.

Checks and limits
=================

The rows of ``instances.tsv`` with the macros give each level's
``power_mw`` within rounding (8.9329 and 159.3409 mW). The script was
run once on a bad input, a copy of the tile's sign-off folder whose
``instances.tsv`` holds only its first 40,000 lines::

    python3 scripts/power_breakdown.py /tmp/truncated \
        --output /tmp/truncated/out
    power_breakdown: FAIL, instances.tsv lacks 20957 instances of the netlist, _36492_ first
    (exit 1)

It failed in the same way on a file cut inside a line (``line 44093: 3
fields, 6 expected``), on a renamed column (``no column leakage_w``), on a
missing ``instances.tsv`` (``no such file``) and on an ``activity.tcl``
line with one value (``line 5000: cannot read``).

Left unchecked:

- the unit and gate tables rest on the connectivity rule above, which is
  not a measured split of the combinational power between stages
- the removable power is an estimate, not a run of a gated netlist
- glitch power is outside every figure, as in sign-off
- the tile run's reset phase (up to 300 stamps on lane 9) is not in the
  pixel count
