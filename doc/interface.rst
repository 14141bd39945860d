==========================================
Denmarkstrait-RAST interface specification
==========================================

.. sectnum::

Overview
========

The rasterizer has a triangle input from the tessellator, a coverage output
to the blend unit with credit return, an APB3 register port on its own clock,
and scan ports. This document gives everything that is seen at these ports.
All triangle and coverage signals are sampled on the rising edge of ``clk``,
and all APB signals on the rising edge of ``pclk``.

Ports
=====

The following table lists the ports of ``rast_top``.

============== ===== ====== ======= ===================================================
Port           Dir   Width  Clock   Function
============== ===== ====== ======= ===================================================
clk            in    1              core clock, 1.0 GHz
rst_n          in    1              core reset, active low, asynchronous at the pin
tri_valid      in    1      clk     triangle valid
tri_data       in    336    clk     triangle word
tri_ready      out   1      clk     triangle ready, from a register
cov_valid      out   1      clk     coverage word valid, from a register
cov_data       out   148    clk     coverage word, from a register
cov_credit     in    1      clk     one credit returned by the blend unit
pclk           in    1              APB clock, 200 MHz, asynchronous to clk
presetn        in    1              APB reset, active low, asynchronous at the pin
apb_psel       in    1      pclk    APB select
apb_penable    in    1      pclk    APB enable
apb_pwrite     in    1      pclk    APB write
apb_paddr      in    12     pclk    APB byte address
apb_pwdata     in    32     pclk    APB write data
apb_prdata     out   32     pclk    APB read data
apb_pready     out   1      pclk    APB ready
apb_pslverr    out   1      pclk    APB slave error
scan_en        in    1              scan shift enable, 0 in functional operation
scan_in        in    304            scan chain inputs
scan_out       out   304            scan chain outputs
============== ===== ====== ======= ===================================================

Triangle input
==============

A triangle is transferred in a cycle in which ``tri_valid`` and ``tri_ready``
are both high. ``tri_data`` holds three vertices of 104 bits and 24 bits of
attributes, as the following table gives.

=============== ============ =====================================================
Field           Bits         Format
=============== ============ =====================================================
vertex v, x     104v+15:104v unsigned 12.4 pixels, v = 0, 1, 2
vertex v, y     104v+31:+16  unsigned 12.4 pixels
vertex v, k     104v+55:+32  24-bit two's complement, 20 fraction bits
vertex v, l     104v+79:+56  24-bit two's complement, 20 fraction bits
vertex v, m     104v+103:+80 24-bit two's complement, 20 fraction bits
half_width      319:312      stroke half-width, unsigned 4.4 pixels
kind            320          0 quadratic (f = k^2 - l), 1 cubic (f = k^3 - l*m)
reserved        335:321      must be zero, ignored
=============== ============ =====================================================

The vertices may be given in either winding. A triangle with collinear
vertices, a triangle whose clipped box holds no pixel centre, and a triangle
that starts while the enable bit is 0 produce no coverage word. Every
transferred triangle is counted in ``TRI_COUNT``.

``tri_ready`` is low while the core is in reset and until the queue has room.
The tessellator may hold ``tri_valid`` high with changing data while
``tri_ready`` is low.

Coverage output
===============

The block sends one word for each non-empty stamp, in the order given by the
specification's walk order, with triangles in arrival order. ``cov_valid`` is
high for one cycle for each word, and ``cov_data`` is zero whenever
``cov_valid`` is low. The word is laid out as the following table
gives.

=============== ============== ==============================================
Field           Bits           Content
=============== ============== ==============================================
stamp x         9:0            pixel x of the stamp's first pixel, divided by 4
stamp y         19:10          pixel y of the stamp's first pixel, divided by 4
coverage i      20+8i+7:20+8i  coverage of pixel (4*sx + i mod 4, 4*sy + i div 4)
=============== ============== ==============================================

Credits
-------

The block holds a credit count for the blend unit's input buffer. After
``rst_n`` it is 32, the size of that buffer. Each word sent uses one credit,
taken when the stamp is issued, 22 cycles before the word appears. The blend
unit returns a credit by holding ``cov_credit`` high for one cycle, at most one
credit per cycle. A credit that would raise the count above 32 leaves it at 32
and sets the sticky credit error bit of the ``CREDIT`` register. A credit
returned in the same cycle as an issue is counted. Credits returned while the
core is in reset are ignored.

``rst_n`` must also clear the blend unit's input buffer, and the blend unit
must return no credit for a word that the reset cleared. Words issued before
the reset and not yet sent are dropped inside the block.

Timing of a credit
------------------

``cov_credit`` is registered at the port. When the block holds a stamp and has
no credit, a credit returned in cycle ``t`` lets that stamp's word appear in
cycle ``t + 23``: one cycle of the credit register and 22 cycles from issue to
output. This is the fixed latency of every stamp and is how the testbench
measures it.

APB registers
=============

The APB port is an APB3 slave with a 12-bit byte address and 32-bit data.
Accesses are word aligned and address bits 1:0 are ignored. The following
table gives the register map.

======= ============= ====== ============ ===============================================
Address Name          Access Reset        Content
======= ============= ====== ============ ===============================================
0x000   ID            RO     0x5241_0100  identification
0x004   CTRL          RW     0x0000_0000  bit 0 enable
0x008   CLIP_X        RW     0x0FFF_0000  bits 11:0 x_min, bits 27:16 x_max (pixels, inclusive)
0x00C   CLIP_Y        RW     0x0FFF_0000  bits 11:0 y_min, bits 27:16 y_max (pixels, inclusive)
0x010   COMMIT        WO     none         a write commits CLIP_X and CLIP_Y, reads 0
0x014   STATUS        RO     see below    bit 0 configuration transfer in progress, bit 1 core in reset
0x020   TRI_COUNT     RO     0            triangles transferred, modulo 2^32
0x024   STAMP_COUNT   RO     0            stamps issued, modulo 2^32
0x028   CREDIT        RO     0x0000_0020  bits 5:0 credit count, bit 8 credit error
======= ============= ====== ============ ===============================================

Unused bits read as zero and are ignored on writes. Register accesses and
error responses complete without wait states. A write takes effect in the
cycle that completes it. Any write to CTRL sends the configuration, whatever
the value written.

Configuration
-------------

The configuration of the core is the enable bit and the committed clip
rectangle. CLIP_X and CLIP_Y are shadow registers. A write to COMMIT copies
them into the committed rectangle and sends the configuration to the core. A
write to CTRL sends the configuration with the new enable bit and the committed
rectangle. The configuration crosses in one transfer, so the core never holds
a mixed rectangle.

A write while a transfer is in progress is accepted at once. The newest
configuration is sent when the transfer in progress completes, so the last
write wins and no configuration in between is seen by the core.

The core applies a configuration 3 to 4 ``clk`` edges after the ``pclk`` edge
that completes the write. STATUS bit 0 is high from that write until the core
has acknowledged the transfer, so a read of 0 means that the core holds the
configuration of the registers.

Setup takes the configuration once per triangle, when it accepts the triangle.
A triangle uses the enable bit and the rectangle in force at that time for its
box and for the clip mask of every stamp. A change therefore applies from the
next triangle that setup starts.

Counter snapshots
-----------------

TRI_COUNT, STAMP_COUNT and CREDIT live in the core domain. A read of one of
them requests a snapshot of all three through the handshake and holds
``apb_pready`` low until the snapshot returns, 3 or 4 wait states. The values
are those of one core cycle, taken when the request reaches ``clk``.
TRI_COUNT counts a triangle one cycle after its transfer at the ports, also
one that setup discards. STAMP_COUNT counts a stamp one cycle after its
issue, which is 22 cycles before its coverage word. Both
counters wrap and are cleared only by ``rst_n``. A read while the core is in reset, or during which the core enters
reset, ends at once with ``apb_pslverr`` high and read data 0.

Errors
------

A read or write of an address not in the table, and a write to a read-only
register, ends with ``apb_pslverr`` high, has no effect and reads 0.

Resets
======

The two resets can be asserted alone or together and in any cycle. Each must
be held for at least the length that the following table gives. The lengths
are derived in the block specification (section Minimum reset length).

=========== =================== ==================== ==========
Reset       Periods of ``pclk`` Functional operation Scan shift
=========== =================== ==================== ==========
``rst_n``   4                   20 ns                40 ns
``presetn`` 6                   30 ns                60 ns
=========== =================== ==================== ==========

Entry and exit
--------------

The core enters reset at the third ``clk`` edge after ``rst_n`` falls (the
entry edge) and leaves it at the third edge after ``rst_n`` rises (the exit
edge; the fourth if the first synchronizer flop resolves late). A triangle
transferred at the entry edge is taken and then dropped with the work in
flight. ``tri_ready`` and ``cov_valid`` are low when sampled at every later
edge up to and including the exit edge, and ``tri_ready`` rises in the cycle
after the exit edge. A credit sampled at any edge from the entry edge to the
exit edge is ignored.

The APB side enters reset at the third ``pclk`` edge after ``presetn`` falls
and leaves it at the third ``pclk`` edge after ``presetn`` rises.
``apb_pready`` is low in every cycle in which the APB side is in reset, and an
access that is waiting when ``presetn`` is released completes at the fifth
``pclk`` edge after the release. The port registers of both sides take the
synchronized reset one edge ahead of the rest of the logic. Each domain sees
the other's reset as it was applied there, through two more synchronizer
flops, so STATUS bit 1 follows the core reset 2 to 3 ``pclk`` edges late.

rst_n alone
-----------

The core reset clears the triangle queue, setup, the traverser, the lanes'
valid bits, the collector, the counters, the credit count (to 32) and the
credit error. ``tri_ready`` and ``cov_valid`` are low during the reset. Work in
flight is dropped and no word is sent for it. The core holds no configuration
after the reset. The APB side sees the core leave reset and sends the
committed configuration again, and setup starts no triangle until it has
arrived. Triangles transferred right after the reset are queued and then use
the committed configuration. A counter read during the reset ends with
``apb_pslverr``.

presetn alone
-------------

The APB reset clears the APB registers to their reset values and the APB side
of both handshakes. The core side of both handshakes is cleared through the
synchronized reset, and the core holds no configuration until the APB side has
sent its reset configuration (enable 0, full clip rectangle). Triangles that
setup has already started are finished and their words are sent. During the
reset ``apb_pready`` is low and no transfer completes.

Both resets
-----------

All state returns to its reset value. After both resets have ended, the
configuration is sent once and the core starts no triangle before it arrives.

First cycle after a reset
-------------------------

A triangle may be presented in the first cycle after ``rst_n`` is released.
It is accepted once ``tri_ready`` rises, after the reset synchronizer. An APB
access may start in the first cycle after ``presetn`` is released and
completes normally once the synchronized reset has ended.

Scan
====

``scan_en`` selects the shift mode. The block has 304 scan chains: chains
16i to 16i+15 run through tile ``u_tile_i``, and chains 256 to 303 through the
top level. Each chain holds at most 250 flops of one clock. Chain 303 holds
the flops of ``pclk`` and is shifted on the ``pclk`` edge; every other chain is
shifted on the ``clk`` edge. In shift mode both clocks run at 10 ns.
The chains are stitched in layout, so ``scan_out`` is tied to 0 in the RTL
and carries each chain's last flop in the netlist, also in functional
operation, where it must be ignored.
