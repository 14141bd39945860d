.. Written by scripts/stage_margin.py from flow/scripts/stage_margin.tcl (make stage-margin).

=======================================
Denmarkstrait-RAST margin per stage
=======================================

.. sectnum::

rast_top (run rast_signoff_ce2a236 at commit ce2a236)
=====================================================

The following table gives the worst slack in ps of the paths that end in each
group, read from ``build/top/results/asap7/rast_top/base/6_final.odb`` with
``build/top/final/rast_top.spef``, one mode and corner a session. An input
group's slack is that of its worst path into a register, and an output group's
that of its worst path from one. The last column gives the lowest of the speed
grades 1.0, 1.1, 1.2 GHz at which the functional setup slack at SS would be
negative, with every budget and uncertainty held in ps.

==================  =====  =============  ==============  ============  =============  ========
Endpoints           Count  Setup SS func  Setup SS shift  Hold FF func  Hold FF shift  Fails at
==================  =====  =============  ==============  ============  =============  ========
``u_apb_regs``      264    747.4          6702.7          12.3          12.3           -
``u_broadcast``     3868   68.0           9068.0          8.3           8.3            1.1 GHz
``u_cdc``           518    174.0          6821.9          12.4          12.4           -
``u_collector``     1670   191.5          7662.6          12.5          12.5           -
``u_credit``        16     366.8          9366.8          15.6          15.6           -
``u_issue``         1512   16.4           9016.4          13.4          13.4           1.1 GHz
``u_setup``         7728   13.7           7667.4          12.2          12.2           1.1 GHz
``u_traverser``     3454   15.8           7682.9          12.4          12.4           1.1 GHz
``u_tri_queue``     1292   36.7           9036.7          11.1          11.1           1.1 GHz
``rast_tile`` pins  15968  168.9          7368.9          27.9          27.9           -
apb inputs          37     1702.7         6702.7          12.7          12.7           -
cov_credit inputs   1      366.8          9366.8          33.9          33.9           -
presetn inputs      1      945.0          9945.0          -             -              -
rst_n inputs        1      946.8          9946.8          -             -              -
scan inputs         304    168.9          7368.9          22.2          22.2           -
tri inputs          322    36.7           9036.7          11.1          11.1           1.1 GHz
apb outputs         34     2182.7         7182.6          43.4          43.4           -
cov outputs         149    149.2          9149.2          31.9          31.9           1.2 GHz
scan_out outputs    304    213.8          7413.8          28.9          28.9           -
tri_ready outputs   1      188.1          9188.1          119.9         119.9          -
==================  =====  =============  ==============  ============  =============  ========

The following table gives the insertion delay in ps of each clock from its
port to the clock pins of the registers and of the hardened blocks, rising
edge, in mode func. Early and late include the 5% derates, and the mean is
taken midway between them.

========  ================  =====  ========  =======  =======  ========  =======  =======
Clock     Sinks             Count  SS early  SS mean  SS late  FF early  FF mean  FF late
========  ================  =====  ========  =======  =======  ========  =======  =======
``clk``   registers         9923   384.8     454.5    593.1    230.3     275.3    350.3
``clk``   block clock pins  16     231.8     287.1    360.9    152.2     180.7    219.9
``pclk``  registers         193    71.2      78.8     86.2     40.2      44.4     48.6
========  ================  =====  ========  =======  =======  ========  =======  =======

rast_tile (run rast_signoff_ce2a236)
====================================

The following table gives the worst slack in ps of the paths that end in each
group, read from ``build/tile/results/asap7/rast_tile/base/6_final.odb`` with
``build/tile/final/rast_tile.spef``, one mode and corner a session. An input
group's slack is that of its worst path into a register, and an output group's
that of its worst path from one. The last column gives the lowest of the speed
grades 1.0, 1.1, 1.2 GHz at which the functional setup slack at SS would be
negative, with every budget and uncertainty held in ps.

================  =====  =============  ==============  ============  =============  ========
Endpoints         Count  Setup SS func  Setup SS shift  Hold FF func  Hold FF shift  Fails at
================  =====  =============  ==============  ============  =============  ========
stage 1           1020   293.9          4793.9          9.7           9.7            -
stage 2           710    70.8           5751.4          9.6           9.6            1.1 GHz
stage 3           1460   62.5           4804.1          9.9           9.9            1.1 GHz
stage 4           620    62.4           5748.3          8.4           8.4            1.1 GHz
stage 5           652    64.6           4780.2          9.8           9.8            1.1 GHz
stage 6           742    63.1           4768.7          9.8           9.8            1.1 GHz
stage 7           358    57.0           4788.5          10.5          10.5           1.1 GHz
stage 8           220    61.3           4752.6          9.9           9.9            1.1 GHz
stage 9           234    192.4          4811.4          9.6           9.6            -
stage 10          110    315.4          5744.6          10.1          10.1           -
stage 11          100    196.9          5744.3          10.0          10.0           -
stage 12          100    106.0          4801.1          10.4          10.4           1.2 GHz
stage 13          164    102.2          4800.0          8.4           8.4            1.2 GHz
stage 14          111    56.7           5744.1          9.2           9.2            1.1 GHz
stage 15          168    84.9           5744.6          8.7           8.7            1.1 GHz
stage 16          58     90.0           5744.7          10.3          10.3           1.1 GHz
stage 17          16     234.0          5634.0          11.7          11.7           -
clock gates       16     326.9          5726.9          59.4          59.4           -
bc inputs         506    326.9          5726.9          12.1          12.1           -
lane_id inputs    4      374.9          5774.9          15.5          15.5           -
rst_n inputs      1      234.0          5634.0          42.7          42.7           -
scan inputs       16     252.6          4752.6          10.2          10.2           -
px_cov outputs    8      180.7          3780.7          45.9          45.9           -
scan_out outputs  16     232.5          4732.5          34.8          34.8           -
================  =====  =============  ==============  ============  =============  ========

The following table gives the insertion delay in ps of each clock from its
port to the clock pins of the registers and of the hardened blocks, rising
edge, in mode func. Early and late include the 5% derates, and the mean is
taken midway between them.

=======  =========  =====  ========  =======  =======  ========  =======  =======
Clock    Sinks      Count  SS early  SS mean  SS late  FF early  FF mean  FF late
=======  =========  =====  ========  =======  =======  ========  =======  =======
``clk``  registers  3423   172.4     196.8    225.4    104.2     118.9    137.8
=======  =========  =====  ========  =======  =======  ========  =======  =======
