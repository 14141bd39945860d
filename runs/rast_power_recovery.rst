=================================================================
rast_power_recovery: power of the lane gating against release 1.1
=================================================================

.. sectnum::

Cause
=====

The breakdown of release 1.1 (``runs/rast_power_breakdown_ce2a236.rst``)
showed that every stage gate of the lane opened on the valid bit alone, so
stages 3 to 16 loaded every pixel, although a pixel that stage 2 finds
outside a hull edge or clipped leaves the lane as zero coverage whatever the
datapath holds. That was 23.5% of the tile run's lane pixels and 35.7% of
the workload's. Behind the gates of stages 3 to 16 the tile spent about
5.1 mW of its 8.93 mW. The top counts each tile with the power of the
tile's own run, so a tile saving counts 16 times at the top.

Change
======

Commit 6e7113f gives the lane a live chain beside its valid bit. A pixel is
live from stage 2 when it is valid, inside the three hull edges and kept by
the clip mask, and the live bit moves down the lane on the ungated clock
with a synchronous reset, as the valid bits did. The stage gates now open
as the following table gives.

====== ================================== ==================================
Stage  Release 1.1                        Release 1.2
====== ================================== ==================================
1      ``bc_valid``                       ``bc_valid``
2      valid bit of stage 1               valid bit of stage 1 and the lane's
                                          clip mask bit of ``bc_s1``
3-16   valid bit of the stage before      live bit of the stage before
====== ================================== ==================================

The output register loads coverage only when its pixel is live and has a
gradient, which is the same term as before, since a live pixel is a valid
pixel inside the hull. The inside delay line of 14 flops is replaced by the
live chain, and the valid chain beyond stage 1 goes, so the tile holds 15
flops fewer (3,408). Every enable comes from a register of the pipeline, so
latency stays 17 cycles in the tile and 22 at the top, and both locked
benches give every coverage word of the model.

Tile
====

The tile was built from the change and run through the whole sign-off
(``signoff run signoff/rast_tile.toml`` with its own output folder, run
``rast_tile_live``). Every check passed but ``record``, which compares with
the recorded figures of release 1.1. The following table gives the tile's
figures of both runs.

=============================== ============= ===========
Figure                          Release 1.1   Live chain
=============================== ============= ===========
``power_mw``                    8.933         7.509
internal, mW                    5.207         4.372
switching, mW                   3.691         3.098
leakage, mW                     0.035         0.038
sequential, mW                  3.284         2.699
clock, mW                       1.090         0.949
combinational, mW               4.559         3.861
gates of stages 3-16 open       0.444         0.340
gate of stage 2 open            0.445         0.409
setup at SS, ps                 +57.0         +56.8
hold at FF, ps                  +8.4          +8.4
utilization, %                  57.6          57.4
flops                           3,423         3,408
synthesized cells               24,996        24,960
clock latency at SS, ps         196.9         193.4
=============================== ============= ===========

The breakdown script on that run gives the saving by class: flops 3.284 to
2.699 mW, combinational cells 2.960 to 2.484 mW, data buffers and
inverters 1.200 to 1.063 mW, clock tree 1.071 to 0.930 mW and hold cells
0.399 to 0.314 mW. The tile's goal of 8.04 mW is met with 0.53 mW to
spare.

Mutants
=======

The tile's mutant draw caught 28 of 30 and all 20 control mutants. The two
survivors lie in unchanged code and survived in release 1.1 as well
(``rast_lane_rsqrt.sv`` line 67 and ``rast_lane_product.sv`` line 71).
Sign-off set aside three control mutants without proof and drew others in
their place: the stage 2 enable stuck at 1 (twice, by different operators)
and the clip mask term of that enable stuck at 1. Each only opens the stage
2 gate for a clipped pixel, which no output sees, so no bench can catch
them, and the locked bench was not changed.

Top
===

The top was built on the new tile from its placement (run
``rast_top_live_a``). Its ECO ended 5.6 ps short of setup on one path, from
``tri_valid`` to the enable of the triangle queue's head gate, which
sign-off read at -11.6 ps (release 1.1: +36.9 ps on the same path). The
tree came out later than in release 1.1 (mean register arrival 297.1
against 284.4 ps at FF after the tree), and the head gate hangs high on it,
241 ps at SS against 516 ps for the register that the port budgets count
from, so its enable lost that time. Setup repair could not buy it back:
each of its steps was taken back, and a higher area price in the repair
gave the same rows, so that setting was not kept.

Commit 9dfc755 moves such a gate one buffer down its branch in the ECO's
first round, when the placement estimate shows its enable gaining and its
registers keeping setup. On the routed database of ``rast_top_live_a`` it
moved the head gate alone, for 32.8 ps on the enable, and hold repair
padded the triangle inputs of its 321 registers, which had 25 ps of hold to
give (run ``rast_top_live_b``, the ECO and final step again on the same
routed database). A clean clone of commit 621f00d repeated that layout
exactly (run ``rast_signoff_621f00d``, ``runs/rast_signoff_621f00d.rst``).
The following table gives the top's figures.

=============================== ============= ============= =============
Figure                          Release 1.1   live_a        621f00d
=============================== ============= ============= =============
``power_mw``                    159.34        136.07        136.0
tiles (macro), mW               142.93        120.14        120.14
top logic, mW                   16.41         15.93         15.90
setup at SS, flow report, ps    +13.7         -10.6         +9.8
hold at FF, flow report, ps     +8.3          +8.2          +8.1
setup at SS, sign-off, ps       +15.0         -11.6         +9.3
hold at FF, sign-off, ps        +8.3          +8.2          +8.1
=============================== ============= ============= =============

Both power goals are met: the tile by 0.53 mW and the top by
7.4 mW.

Copy window and flat hold
=========================

Two project checks and one sign-off check fail on the layout of commit
621f00d, so it is no release. The broadcast copies of group A (``u_tile_0`` to ``u_tile_3``)
spread over 26.1 ps, and single copies launch up to 21.6 ps before their
tile's first-stage capture, against the 15 ps window; ``u_tile_5`` has a
copy 16.5 ps after its capture. On the final database two leaves of group
A, which lay 6.0 and 6.5 ps early, had each taken a buffer trialled at
+5.9 and +5.2 ps and came out at +17.4 and +16.1 ps, and the pin trim of
``u_tile_5`` put a buffer trialled at +0.0 ps that came out at -11.9 ps.
Commit 98da4ef takes a balance buffer only when its trial gains more than
the 6 ps spare. The ECO and final step with it on the same routed database
(run ``rast_top_balance_spare``) left those two leaves alone: group A then
spreads over 20.0 ps, its worst copy is +15.5 ps (``u_tile_3``), and
``u_tile_5`` is unchanged at -16.4 ps, so the check still fails on two
tiles by 0.5 and 1.4 ps. A pin round after the balance, on extracted
parasitics, is the next step.

Sign-off's ``clocks`` check fails on two items of the same layout. The port
skew of ``clk`` is 51.6 ps against 50 ps: the head gate that the ECO moved
down put the triangle queue's head registers at 534.6 ps against a mean of
483.1 ps at SS. The gate lowering of the ECO checks the enable and the
registers' setup, but not the port skew that the post-tree lowering holds
within 30 ps of the mean, which is the next fix. The clock slew at TT
reaches 81.9 ps against 60 ps on 265 clock pins, the copies of group A
behind the balance's delay buffers (``u_broadcast.data_q[448]`` copy A
first), which drive whole leaves with BUFx2 and BUFx3 cells.

Flat timing reads hold at FF of -2.98 ps inside ``u_tile_8``, from
``u_gradient.u_l_term_y.partial_q[2][28]`` to ``product[29]`` (release
1.1: +2.5 ps inside the same tile). That tile's clock pin has the slowest
slew of the 16 (38.1 ps at FF), and the tile's own hold repair keeps only
6 ps of margin for the difference between the tile alone and the top.

Attempts not taken
==================

Scan flops of the tile in RVT were built and signed off in a scratch tree
(run ``rast_tile_rvt``). The kit's TT tables give RVT flops 15% less clock
pin energy at a sharp slew, but at the tile's clock slew of about 20 ps the
difference is 4%. Power went from 7.509 to 7.441 mW (0.9%), setup at SS
from +56.8 to +40.0 ps, and the flow needed RVT fill, a dont-use list in
the post-route hold repair and the clock inverters in the scan trace. It
was not taken. Leakage is 0.4% of either level's power, so the threshold
mix is no lever for leakage.

The clip mask term could also gate the plane fields of ``bc_s1`` from the
port, but no pixel of the workload is clipped, and on the tile's run it
would save about 0.04 mW. The top's clock tree and its copy-balance delay
cells (3.9 and 0.9 mW) were not changed, because the copies meet the 15 ps
window against their tiles with little to spare, and both goals are met
without them.

Left unchecked
==============

- The saving rests on the tile's bench run, in which the stage gates were
  open in 0.44 of cycles. On the workload, which issues a stamp in 0.90 of
  cycles and has 35.7% of its pixels outside the hull, the tiles' own power
  was not computed, since sign-off counts each tile with its own run.
- Glitch power is outside every figure, as in sign-off.
