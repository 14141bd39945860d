======================================
Denmarkstrait-RAST block specification
======================================

.. sectnum::

Design
======

Denmarkstrait-RAST is the stroke rasterizer of the vector graphics unit. It
receives hull triangles from the tessellator, each bounding one quadratic or
cubic curve segment, walks the 4x4 pixel stamps that the hull touches, and
returns one coverage word per non-empty stamp to the blend unit. The coverage
of a pixel comes from the approximate distance ``f/|grad f|`` of its centre to
the curve, where ``f = k^2 - l`` for a quadratic and ``f = k^3 - l*m`` for a
cubic segment, and from the stroke half-width of the triangle.

The block is built on ASAP7 at 1.0 GHz as a top level ``rast_top`` with 16
instances of the hardened tile ``rast_tile`` (``u_tile_0`` to ``u_tile_15``).
Each tile is one pixel lane, so the block produces 16 pixels per cycle. The top
level holds the triangle queue, setup, the traverser, the issue unit, the
coverage collector, the APB registers and the clock domain crossings.

The following table lists the units of the top level.

================== ===========================================================
Unit               Function
================== ===========================================================
``rast_tri_queue`` Two-entry triangle queue in flops, ``tri_ready`` from a register
``rast_setup``     Edge functions, plane equations for k, l and m with one area
                   reciprocal, clipped stamp box, one triangle every 8 cycles
``rast_traverser`` Exact span of every line of the box, four lines per cycle,
                   and issue of one stamp per cycle against credits
``rast_issue``     Broadcast word of each stamp: plane and edge values at the
                   stamp origin, steps, clip mask, kind and half-width
``rast_broadcast`` Broadcast register, cloned in the layout near each tile group
``rast_collector`` Stamp position delay line matched to the lanes, coverage word
                   assembly and output register
``rast_credit``    Credit counter of the coverage port
``rast_apb_regs``  APB3 registers in the ``pclk`` domain
``rast_cdc``       Reset synchronizers and the two four-phase handshakes
================== ===========================================================

Interfaces
==========

The ports, the bit order of ``tri_data`` and ``cov_data``, the credit rules,
the register map and the reset behaviour seen at the ports are specified in
the interface specification (doc/interface.rst). The rest of this document
describes the inside of the block.

Arithmetic
==========

The Python model ``model/rast_model.py`` is the bit-exact reference. This
section gives every rounding point of the model. All values are integers,
``>>`` is an arithmetic shift that rounds toward minus infinity, and
``wrap24`` keeps the low 24 bits as a two's complement value.

Formats
-------

The formats below are used at the ports and in the broadcast word.

======================== ===================================================
Quantity                 Format
======================== ===================================================
Vertex position          unsigned 12.4 (units of 1/16 pixel)
k, l, m                  24-bit two's complement, 20 fraction bits
Plane step per pixel     28-bit two's complement, 20 fraction bits, saturated
Edge function value      36-bit two's complement integer (1/256 pixel squared)
Edge step per pixel      22-bit two's complement integer
Stroke half-width        unsigned 4.4 pixels
Coverage                 unsigned 8 bits, 255 is full coverage
======================== ===================================================

Triangle setup
--------------

With the vertex positions ``(X_v, Y_v)`` in units of 1/16 pixel, setup forms
``det = dX1*dY2 - dX2*dY1`` with ``dXv = X_v - X_0`` and ``dYv = Y_v - Y_0``.
A triangle is discarded, with no stamp, when the enable bit in force at its
start is 0, when ``det`` is 0, or when its clipped box holds no pixel centre.
Otherwise ``s`` is the sign of ``det``.

Edge ``j`` runs from vertex ``j`` to vertex ``j+1`` (modulo 3) and has the
coefficients ``a_j = -s*(Y_{j+1} - Y_j)``, ``b_j = s*(X_{j+1} - X_j)`` and
``c_j = -(a_j*X_j + b_j*Y_j)``. The edge function
``E_j(X, Y) = a_j*X + b_j*Y + c_j`` is non-negative inside the triangle.

The area reciprocal is normalized. With ``n`` the bit length of ``|det|``,
``dn = |det| << (35 - n)`` lies in [2^34, 2^35) and
``R = floor((2^66 - 1) / dn)`` has 32 bits. For each of k, l and m with
vertex values ``V_v``, setup forms the numerators
``na = s*(dV1*dY2 - dV2*dY1)`` and ``nb = s*(dV2*dX1 - dV1*dX2)`` and the
guard-bit coefficients ``Ga = (na*R) >> (19 + n)`` and ``Gb = (nb*R) >> (19 + n)``.
These hold the plane slope per 1/16 pixel in units of 2^-32, which is the
per-pixel step with 8 guard bits below the 24-bit format. The broadcast steps
are ``sat28((Ga + 128) >> 8)`` and ``sat28((Gb + 128) >> 8)``. The value at the
centre of pixel (0, 0) is ``C16 = V_0*2^12 + Ga*(8 - X_0) + Gb*(8 - Y_0)``.

Stamp origin values
-------------------

For the stamp at ``(sx, sy)`` the plane value at the centre of its first pixel
is ``W = C16 + 64*Ga*sx + 64*Gb*sy`` and the broadcast value is
``wrap24((W + 2^11) >> 12)``. Only the broadcast value and the steps are
rounded, so the error of a value does not grow with the distance from the
first vertex. Origin values wrap modulo 2^24, and so does the lane's
interpolation, so values at pixels inside the hull are exact even where the
stamp origin lies outside the format's range. The edge values at the stamp
origin are ``E_j(64*sx + 8, 64*sy + 8)`` and the edge steps per pixel are
``16*a_j`` and ``16*b_j``.

The steps keep 4 bits above the 24-bit format, saturated, because the lane's
gradient products use the step itself. A narrow hull can have a plane step of
16 per pixel or more, which wraps to a wrong value in 24 bits although the
interpolated values are exact. Interpolation uses the low 24 bits of the steps.

Lane
----

Lane ``i`` works on the pixel ``(dx, dy) = (i mod 4, i div 4)`` of the stamp.
The multiples 1, 2 and 3 of each step are shift-add terms with the shared
sub-expression ``3a = a + 2a``, selected by the strap ``lane_id``:

* ``k = wrap24(k0 + dx*ak + dy*bk)``, likewise l and m, with the low 24 bits of the steps
* ``e_j = e0_j + dx*ea_j + dy*eb_j``, exact
* inside when every ``e_j >= 0`` and clip mask bit ``i`` is set

The function and its gradient are formed with the factor of three as a
shift-add term:

* ``sq = (k*k) >> 20``
* quadratic: ``f = sq - l``, ``gx = ((2k*ak) >> 20) - al``, ``gy = ((2k*bk) >> 20) - bl``
* cubic: ``f = ((sq*k) >> 20) - ((l*m) >> 20)``,
  ``gx = ((3sq*ak) >> 20) - ((l*am) >> 20) - ((m*al) >> 20)``, and ``gy`` likewise with ``bk``, ``bm`` and ``bl``

Block shift. The gradient scales with the inverse of the hull size, from
about 2^-2 to 2^-13 per pixel. f, gx and gy share one shift, chosen from
``M = max(|gx|, |gy|)`` at full width. The products are floored to 20
fraction bits before the shift, so where the gradient is small, near the
cubic vertex of a large hull, it keeps only a few bits (section Accuracy).
With ``r`` the bit length of ``M`` less 10, the values
are rounded to nearest even by ``2^r`` (or shifted left by ``-r``). The
gradient then lies within 12 signed bits with ``max(|gx'|, |gy'|)`` at least
2^9. The shifted ``f`` is saturated to 18 signed bits. Without the saturation
a pixel far from the curve on a large hull would wrap to ``f = 0`` and draw a
false stroke. A zero gradient gives zero coverage.

Reciprocal square root. ``x = gx'^2 + gy'^2`` lies in [2^18, 2^21]. It is
normalized by a shift of 0 or 2 bits to ``t`` in [2^20, 2^22). The 64-entry
table has 32 segments of width 1/32 on [1, 2) and 32 of width 1/16 on [2, 4).
Each entry holds the value ``round(2^16/sqrt(s))`` at the segment start and the
drop across the segment, and the result is interpolated linearly with a
16-bit fraction. The table is generated from the model by
``model/gen_rsqrt_table.py``.

Distance and coverage. ``dq = (|f'| * rsqrt) >> 17`` when the shift was 2,
else ``>> 18``, saturated to 16 bits, is the distance in pixels with 8
fraction bits. With ``c = 16*half_width + 128 - dq`` clamped to [0, 256], the
coverage is ``(255*c + 128) >> 8``. It is 0 for a pixel outside an edge or
outside the clip rectangle.

Accuracy
--------

``scripts/accuracy_sample.py`` compares the model's coverage with a
double-precision evaluation (``model.exact_coverage``) on every pixel inside
the hull that has coverage in either, in up to 2,500 stamps of each of 64
random hulls per kind and size. The following table gives the differences in
coverage codes that its run ``accuracy_sample --hulls 64`` found (seed 1,
``runs/accuracy_sample_hulls64.txt``).

======= ========= ============= ============
Kind    Size, px  99th pct.     Largest
======= ========= ============= ============
quad.   64        1.4           2.0
quad.   256       1.4           2.5
quad.   1,024     1.5           2.8
quad.   2,048     1.7           6.3
quad.   4,095     4.1           32.1
cubic   64        1.4           1.9
cubic   256       1.8           5.0
cubic   1,024     11.2          99.1
cubic   2,048     15.6          100.6
cubic   4,095     12.1          255.0
======= ========= ============= ============

A larger sample finds larger differences on the large hulls. The largest
lie near the vertex where k, l and m are all zero: the products are floored
to 20 fraction bits before the block shift, and the gradient there keeps
few significant bits, 2 or 3 on a cubic hull, so the distance and the
coverage are coarse (pixel (895, 1991) of the cubic hull with vertices
(14296, 31735), (10956, 44815), (24490, 44459) in 1/16 pixel: 44 against
143.1). The test
``tests/test_model.py`` checks a smaller sample (6 hulls and 40 stamps per
size) against 3 codes.

Stamps and traversal
====================

Stamp test
----------

The clipped box contains the pixels whose centres lie within the vertices'
bounding box and inside the clip rectangle in force at the triangle's start.
A stamp of that box is non-empty when every edge function is non-negative at
the stamp's most inside pixel centre, the corner pixel in the direction of
``(a_j, b_j)``. The traverser issues exactly these stamps, each once.

Walk order
----------

When the box is at least as wide as it is tall, in stamps, the lines are rows
taken with ``sy`` rising, and each row with ``sx`` rising. Otherwise the lines
are columns, ``sx`` rising, and each column with ``sy`` rising. Triangles are
processed in arrival order. The order is part of the model and is checked.

Walking a tall hull by columns keeps the number of lines at the smaller side
of the box. A near-vertical sliver then has no long run of empty rows (for
example the hull (62, 0), (66, 400), (66.0625, 400), whose rows 38 to 60 hold
no stamp).

Setup timing
------------

Setup works in a fixed frame of 8 cycles. It takes the triangle at the head of
the queue in frame cycle 0 when the core holds a configuration, and samples the
enable bit and the clip rectangle in that cycle. The triangle leaves the queue
in frame cycle 7, so the queue's second entry is free for the next triangle.
The reciprocal divider produces 4 quotient bits per cycle. Both product units
of setup (the edge dot products and the plane numerators) take their operands
from registers loaded a cycle ahead, and the gradient products are summed in a
stage of their own before the shift. The results go into one of 4 triangle
slots of 594 bits, taken in frame cycle 14 and filled at the end of cycle 21.
Setup stalls only when no slot is free. A discarded triangle takes no slot
and passes setup also while every slot is held. With the pipeline idle, the
first stamp of a triangle with a stamp on lines 0 to 3 of its walk is issued
30 cycles after setup takes it, and its word follows 22 cycles after the
issue; the datapath unit bench checks the 30 cycles on the first triangle of
its case ``eight``.

Slots are used and freed in order. A slot is freed when its last line has left
the span dividers and its last stamp has passed the issue pipeline register.
A slot is thus held from frame cycle 14 for at least 16 cycles before its
first stamp and then for each of its stamps, so a hull of eight stamps holds
it for at least 24 cycles, three setup frames. The fourth slot leaves a
frame for the cycles that the span engine spends on a hull before its first
span, such as skipped leading lines and lines without a stamp.

Span computation
----------------

Each line's span is computed without search. For a row, each edge bounds the
running coordinate from below or above by a ceiling or floor of a linear
function of the row index divided by ``64*|a_j|``. A pipelined divider per edge
computes the bound, saturated to the box, with a 10-step restoring division
in four register stages for a group of four lines per cycle into a span FIFO
of 20 entries. The engine keeps the numerator of a group's first line, and
each divider's first stage adds the other lines' offsets ahead of two
restoring steps. The FIFO keeps four entries for each group in the dividers and
gets back those that the group does not fill when it leaves them, so that
four groups can be in the dividers while four spans wait for issue. A cycle
that skips leading lines sends no group to the dividers. Empty
lines produce no span, and the span engine moves to the next triangle without
a gap cycle. A hull whose first stamps lie far from its top vertex, for
example beyond a clip edge, costs no search cycles.

Empty lines at the ends of a box are skipped. The best stamp test of an edge
on line ``l`` of the walk is a linear function of ``l``, its line margin, so an
edge whose margin rises along the walk empties every line before some line,
and one whose margin falls empties every line after one. The engine keeps
each edge's margin at the line before its next group. From the second cycle
of a hull on, it tests in each cycle the strides of ``d*4^i`` lines (``d`` 1 to
3, ``i`` 1 to 4, that is 4 to 768 lines) against the rising edges and moves by
the widest stride whose last line is still empty, and it ends the box at the
first line that a falling edge empties. Leading empty lines of any number up
to 1,023 thus cost at most four cycles, and trailing lines that a falling
edge empties cost none.

Issue
-----

The issue stage takes one stamp per cycle from the span FIFO and moves to the
next span and to the next triangle without a bubble. When a span is loaded,
the constants of its slot (gradients, plane and edge start values, box and
clip masks) are registered in the issue unit, so that the stamp's origin
products start from registers. It issues only while a credit is free.

While credits are free, a running stream of hulls with 8 or more stamps is
issued at one stamp per cycle (requirement 4). The line engine spends one
cycle on lines 0 to 3, one cycle on each skip of leading empty lines (at
most four), and one cycle on each further group of four lines up to the
group whose next line a falling edge empties or that holds the last line of
the box. Lines 0 to 3 end the walk only when the box has no further line. A
hull of eight stamps whose walk takes all four skips and three further
groups thus needs exactly eight cycles.

Setup takes one triangle per frame of 8 cycles, and a stamp can be issued at
the earliest 30 cycles after setup takes its hull, plus the engine cycles
spent on the hull before the group of lines that holds the stamp. The start
lead of a hull is the largest of these engine cycles over its stamps, each
less the number of the hull's stamps ahead of it. It is 5 for the hull of
``stride_cols``, whose first stamp follows four skips, and 1 for the hull of
``lattice_gap``, whose second stamp lies two groups after its first.

After an idle pipeline a hull can have a start lead up to a margin without
holding up the issue. The margin starts as the first hull's engine cycles
before its first stamp, and each hull widens it by at least the number of its
stamps beyond both 8 and its engine cycles. A hull whose start lead exceeds
the margin waits for the difference, wherever it lies in the stream, and the
margin grows by that wait. Where setup waits for a free slot the margin is cut
back, but never below a frame, which the fourth slot keeps (section Setup
timing). The start of a stream thus costs in all at most the largest start
lead of its hulls less the first hull's engine cycles before its first stamp,
provided that no start lead exceeds a frame. The largest start lead found on
hulls of 8 or more stamps is 5. Requirement 4 sets no figure for this cost. On
the datapath bench's cases the start costs at most one cycle, inside the first
hull of ``lattice_gap`` and of ``adverse``, whose start lead is 1.

The datapath unit bench checks one stamp per cycle from the first stamp of
each stream's second hull, with credits always free, on streams of hulls
with 8 or more stamps, clipped or not: ``corner_far``, ``corner_gap``,
``corner_near`` and ``lattice_gap`` (one clipped sliver 40 times each),
``stride_cols``, ``stride_rows``, ``stride_wide`` and ``stride_late`` (hulls of
eight stamps whose walk takes all four skips, 48 times each), ``slivers``
(400 slivers across a corner of a clip rectangle), ``adverse`` (the 200
hulls, four times each, that a search of 12,000 random clipped slivers finds
with the most lines walked per stamp, up to 1.9, and the most leading empty
lines, up to 166), ``eight``, ``minimum`` and ``stream``.

Pipeline and latency
====================

The latency from stamp issue to the coverage word is 22 cycles for every
stamp. The following table gives the register stages.

======= ==========================================================
Cycle   Register
======= ==========================================================
0       issue register (traverser)
1       issue pipeline register (origin products)
2       broadcast register, cloned near each tile group
3 - 19  tile stages 1 to 17 (1 is the input register, 17 is ``px_cov``)
20, 21  collector registers
22      output register (``cov_valid``, ``cov_data``)
======= ==========================================================

The lanes never stall. The input register of a lane is clock gated by
``bc_valid``. From stage 2 on, a pixel is live when it is valid, inside the
three hull edges and kept by the clip mask, and the data registers of each
stage are clock gated by the live bit of the stage before, so a pixel that is
known at stage 2 to be zero is not carried through the datapath. Stage 2
itself, which decides the edges, loads every valid pixel that the clip mask
keeps. The valid and live bits are never gated and are reset synchronously,
and the lane's output register is ungated and loads zero unless its pixel is
live and has a gradient.

Clocks and resets
=================

The block has two clocks. ``clk`` runs the core at 1.0 GHz and ``pclk`` runs
the APB registers at 200 MHz. They are asynchronous to each other. In the
scan shift mode both run at 100 MHz.

Each reset is asynchronous at its pin and is synchronized by two flops in its
own domain and in the other domain. Every flop then uses a synchronous reset,
because no ASAP7 scan flop has an asynchronous reset. The tile takes the
synchronized core reset from the top as a registered, cloned signal.

Two handshakes cross between the domains. The configuration (enable and the
committed clip rectangle) goes from ``pclk`` to ``clk`` and counter snapshots
go from ``clk`` to ``pclk``, each as a four-phase handshake whose data are held
while the request is up. Both ends of both handshakes are cleared by either
reset, so that no handshake waits on a domain in reset. The reset behaviour at
the ports is given in the interface specification, and the minimum length of
each reset is derived below.

Minimum reset length
--------------------

A reset must be held until every register that it clears has seen it, in its
own domain and in the other one. Each synchronizer adds edges of its clock on
the way in and the same number on the way out, so a reset that reaches a
register is also held there for about its length at the pin. What sets the
minimum is therefore the slowest path by which the reset is seen at all. The
first synchronizer flop may miss an edge that falls within its setup and hold
window of the pin change, so one edge of the receiving clock is counted as
lost each time a reset is sampled. The following table gives each path, with
``Tc`` the ``clk`` period (1 ns) and ``Tp`` the ``pclk`` period (5 ns).

=========== =========================================== ================================== =========
Reset       Path that must see the reset                Edges of the receiving clock       Length
=========== =========================================== ================================== =========
``rst_n``   every core register, and the lanes through  one lost, one seen                 > Tc
            the broadcast tile reset register
``rst_n``   ``tri_ready`` and ``cov_valid`` at their    one lost, two in the synchronizer, > 3 Tc
            reset value before the pin is released      one in the port register
``rst_n``   the ``pclk`` ends of both handshakes,       the core reset, up to Tc shorter   > Tp + Tc
            STATUS bit 1 and the abort of a counter     than the pin's, spans a clean
            read                                        ``pclk`` edge
``presetn`` every APB register                          one lost, one seen                 > Tp
``presetn`` ``apb_pready`` and ``apb_pslverr`` at their one lost, two in the synchronizer, > 3 Tp
            reset value before the pin is released      one in the port register
``presetn`` the ``clk`` ends of both handshakes         the APB reset, up to Tp shorter    > Tp + Tc
                                                        than the pin's, spans a clean
                                                        ``clk`` edge
=========== =========================================== ================================== =========

The handshakes need no more than this. Either end can be cleared at any point
of a transfer, and the ``pclk`` end then sends the configuration again once
both domains are out of reset. The synchronizers of the handshakes' own
signals carry no reset. After power-up they hold known values once the ``clk``
ends have been cleared, about 4 Tc after the resets are asserted together,
which is long before the APB side leaves reset.

The paths above need more than 6 ns for ``rst_n`` and more than 15 ns for
``presetn``. The minimum adds two ``pclk`` periods to each, so that a slow or
jittering ``pclk`` still leaves an edge in reserve, and is rounded up to whole
``pclk`` periods, as the following table gives. When both resets are asserted
together, each is held for its own minimum.

=========== ========= ============ =============
Reset       Needed    Minimum      In scan shift
=========== ========= ============ =============
``rst_n``   > Tp + Tc 4 Tp (20 ns) 40 ns
``presetn`` > 3 Tp    6 Tp (30 ns) 60 ns
=========== ========= ============ =============

Scan shift runs both clocks at 10 ns, so the same numbers of periods give
the lengths in the last column.

Physical design
===============

Sizes
-----

The lane count is 16, as planned, because the first synthesis of the tile
came to 22,142 cells, under the limit of 24,500 that would have called for
fewer lanes. Rebalancing the lane's stages for timing then added 12% (radix-4
partial products formed a stage early), which the table includes. The top
level came to three times its planned 20,000 cells, because exact span
computation at four lines per cycle, four triangle slots and time-shared
setup multipliers cost more than the plan allowed. The planned sizes are
corrected as the following table gives. The tile's figure comes from its synthesis
after rebalancing, and the top's from its synthesis at an aim of 90% of the
period after the pipeline cuts of the setup, issue and span units, both with
LVT cells at SS.

============= ============ ============== ======================================
Level         Planned      Synthesized    Main contents
============= ============ ============== ======================================
Tile (one)    24,000       24,996         17 stages, 3,423 flops, 16 clock gates
Top logic     20,000       59,910         10,062 registers
Block         400,000      about 459,800  16 tiles and the top logic
============= ============ ============== ======================================

The synthesized counts are those of sign-off's ``size`` check (buffers and
ties aside) in run ``rast_signoff_6773ac5``. The top's count lies within the 60,000
cells that its sign-off limits allow, 1.5 times their planned 40,000, which
double the requirements' estimate of 20,000. After scan, the clock trees and repair the
routed tile holds 28,804 cells and the top 91,816, about
552,700 placed cells in the block.

Tile floorplan
--------------

The tile is square. Its core side is derived from the area of the
scan-inserted netlist with a growth allowance for the clock tree and repair,
at the target utilization of 58%. The first routed tile grew 7.9% from the
scan netlist, so the allowance is 8%:
with the rebalanced lane's scan netlist of 3,872.8 um2 this gives
``sqrt(3872.8 * 1.08 / 0.58) = 84.9 um``, rounded up to an odd number of
1.08 um steps (79 steps would not hold it, so 81 steps), a core of 85.32 um
and a die of 87.48 um with a 1.08 um margin on each side. The routed
tile then reads 57.6% (run ``rast_tile_resize``). An odd number of steps keeps the pins of a mirrored copy on
the top level's M4 and M5 tracks.

Every signal pin lies near the upper-right corner of the tile in its R0
orientation, which the top level turns toward the channel crossing of each
group of four tiles. The following table gives the pin order.

============ ======= ==================================================
Edge         Layer   Pins from the corner
============ ======= ==================================================
Top          M5      clk, rst_n, bc_valid, bc_data[0:251], px_cov, lane_id
Right        M4      bc_data[252:504], scan_en, scan_in, scan_out
============ ======= ==================================================

Pins are placed every 0.144 um (three tracks), starting 1.0 um from the
corner. The tile routes signals on M1 to M5. Its supply grid has the M1 and
M2 rails of the rows and M5 straps 0.12 um wide on a 5.4 um pitch for each
pair, running the full height. The M5 straps are the tile's supply pins, so
the top level's M8 straps land on them at any pitch.

The M5 straps are 0.216 um wide with 0.072 um spacing, on a 2.7 um pitch for
each VDD and VSS pair. Narrower straps on a 5.4 um pitch dropped 1.68% on VSS
in the tile's first routed run, because the inputs, the clock root and most
hold buffers sit at the pin corner and the top feeds each strap only every
20 um per rail. The tile's drop analysis feeds VDD at ``y = 5 + 20k`` um and VSS
at ``y = 15 + 20k`` um in tile coordinates, where the top's M8 straps cross.
The tile rows of the top see four phases of the M8 straps. The worst of them
(the third row, whose last VDD feed lies 16.4 um below the pin corner) reads
0.462% on VDD, under the tile's share of 0.5% (run ``rast_tile_resize``). A
change of the top's M8 offset or of the tile pitch moves the phases and needs
the check again.

Tile clock tree and repair
--------------------------

The tile's clock tree uses LVT ``BUFx4``, ``BUFx8`` and ``BUFx12f`` buffers with
clock wires estimated on M5. Hold is repaired with a margin of 6 ps after the
clock tree, after global route and after detailed route on extracted
parasitics, where the fast corner loses 2 to 10 ps against the global-route
estimate. The HB delay cells may be used for hold. Every tile input port
drives exactly one buffer, and the port nets are frozen from the clock tree
on, so that repair cannot remove that buffer.

The tile's timing views are written in the layout mode (functional periods,
``scan_en`` free), one corner per session, from constraints without the
driving cell on the clock and with a source latency of 0, because a session
with several corners gives the fast view the slow clock-to-output.

Tile port budgets
-----------------

The tile's port budgets are derived from the top level's timing as shares of
the period, as the following table gives.

===================== ======== ======== ===============================================
Ports                 Input    Output   Reason
===================== ======== ======== ===============================================
bc_valid, bc_data,    40%, 5ps          clone clock-to-output with the wire, about 150 ps,
rst_n                                   with margin. The minimum of 5 ps keeps hold
                                        padding inside the tile (27 ps at FF less the
                                        15 ps window of the top's tree and 6 ps for
                                        flat timing)
lane_id               40%               strap, registered at the tile input
px_cov                         60%      wire to the collector, up to about 340 um
scan_en, scan_in,     50%      50%      shift at 100 MHz
scan_out
===================== ======== ======== ===============================================

Cells and scan
--------------

Synthesis maps to LVT cells only, and every flop to ``DFFHQN``. After the
floorplan each flop is swapped for its scan twin ``SDFH``, and after global
placement the flops are stitched by location into 16 chains of at most 250
flops (181 in the first placement). ``SDFH`` has only an inverted output, so
the chains invert at every flop. Timing repair may use SLVT cells, which are
held to 32% of the cells at each level.

The top's own 48 chains (256 to 303) are stitched in the same way after the
broadcast copies are made. Each clock gets chains in proportion to its flops,
so that no chain mixes clocks, and the last chain holds the flops of
``pclk``. A synchronizer's second stage follows its first stage, and no chain
starts or ends on either stage.

The scan ports are timed from the mean clock arrival of the port registers,
and every register on a port path must lie within 50 ps of that mean at
every corner. In the sign-off of run ``rast_top_rebuild`` two chain ends in
the channel between the tiles of group C came 75.7 ps after it at SS, on a
deep branch of the tree. Every chain of ``clk`` therefore starts and ends on
an ungated flop that lies in the logic band. Where the location order gives
a chain another end, the nearest such flop is taken out of its own chain, so
a chain can hold up to two flops more than the others. The coverage output
registers that global placement leaves outside the band and strip are moved
to the nearest place in them to their pins before the chains are stitched,
since in the channels of group C the tree clocked them up to 90 ps after the
mean. The following table gives the rules for the chain ends.

=========== ======================================================= ========
Chains      First and last flop                                     Length
=========== ======================================================= ========
0 - 255     tile chains, inside each tile                           250 max
256 - 302   ``clk``, ungated, in the logic band, not a copy         250 max
303         ``pclk``, the chain's own flops                         250 max
=========== ======================================================= ========

Top floorplan
-------------

The outline is an L. Its bounding rectangle is ``W x H`` with ``W = 6p + g``
and ``H = 4p``, where ``p`` is the tile pitch (tile side plus a channel of at
most 10 um), ``g`` the width of the top-logic band and ``e = g/3`` the width of
the coverage strip. The notch, ``x >= 2p + e`` and ``y >= 2p``, is then
exactly one third of the rectangle and is left to the blend unit. The die is
the L polygon itself, so no cell, wire or pin of the block lies in the notch.
``flow/floorplan/rast_floorplan.py`` derives every coordinate from the tile
size and the top's cell area, with the band and strip planned at 50%
utilization of the synthesized cell area, and asserts the notch, the
channel widths and the pin sides. The outline width was frozen at
656.928 um when the die area became a limit, so the band keeps 72.288 um
as long as the logic fits at that utilization. The traverser's line skip
raised the top's synthesized cell area from 7,527 to 8,378 um2, which fills
band and strip to 49% (44% before). At 55%, with the right groups'
channels still open, the placer moved a span divider into a channel
between the right tiles. Global placement is kept out of the left groups'
channels beyond the clone regions and out of the channel between the two
left groups, so that the triangle queue stays near the band with room for
hold buffers at its inputs. Those blockages are removed again before
detailed placement, so that repair can still place buffers there.

With the routed tile of 87.48 um and the top's synthesized netlist (run
``rast_top_closure``), ``p`` is 97.44 um and ``g`` is 72.29 um, which gives
an outline of 656.93 x 389.76 um. Its bounding rectangle covers 256,045 um2
and the L itself 170,697 um2, with the notch from (218.98, 194.88) um.

The tiles form four groups of 2 x 2. The following table gives the lanes of
each group and the orientation of its tiles, chosen so that the pin corner
of every tile faces the channel crossing at the group's centre, where the
group's broadcast clones are placed.

======= =============================== =======
Group   Place                           Lanes
======= =============================== =======
A       left group, lower two rows      0 - 3
B       left group, upper two rows      4 - 7
C       right group, left two columns   8 - 11
D       right group, right two columns  12 - 15
======= =============================== =======

Inside a group the tiles are lower-left R0, lower-right MY, upper-left MX
and upper-right R180. Each group's clone region is its channel crossing and
25 um of each channel arm.

The ports are placed as the following table gives.

================================== ================================================
Ports                              Place
================================== ================================================
tri_valid, tri_data, tri_ready     left edge, at the band's height, M6
cov_data[83:0]                     vertical notch edge from the inner corner, M4
cov_valid, cov_credit,             horizontal notch edge from the inner corner, M5
cov_data[147:84]
APB, clk, rst_n, pclk, presetn     bottom edge under the band, M5
scan chains of tile i              bottom edge under the tile's column
scan_en and the top's chains       bottom edge beside the band
================================== ================================================

Top power grid
--------------

The top level has M1 and M2 rails in its rows, M5 straps 0.12 um wide every
2.7 um per rail in the band, the strip and the channels, M8 straps 1.6 um
wide at 20 um per rail and M9 straps 1.6 um wide at 6.25 um per rail. Via
stacks join M8 to the tiles' M5 straps and to the top's own M5 straps
wherever they cross. The supply enters through flip-chip bumps on M9, 16 um
pads on a 50 um pitch per rail, staggered with the other rail. Every M9
strap under a pad is a source point of the IR analysis, so that the
analysis sees the width of the pad.

The static IR limit of 2% per rail is shared out between the levels, because
their drops add: 0.5% inside the tile and 1.5% in the top. The tile's own
analysis is fed only at the points where the top's via stacks land on its M5
straps, so the drop along those straps between stacks counts in the tile's
share.

On the sustained workload of the top testbench the block draws 158.7 mW at
1.0 GHz (sign-off power check, run ``rast_top_rebuild``), which is 0.93 W/mm2
over the L of 0.171 mm2. The following table splits that power by region.
The clone regions are counted with the channel crossing and 25 um of each
arm.

==================================  ==========  ============
Region                              Power (mW)  Current (mA)
==================================  ==========  ============
Tiles, 16 at 8.93 mW                142.9       204.2
Logic band                          6.58        9.4
Channels outside the clone regions  6.11        8.7
Clone regions, 4                    2.36        3.4
Coverage strip                      0.74        1.1
==================================  ==========  ============

The tiles draw nine tenths of the current, but each tile takes it through
stacks on all of its M5 straps, and the mesh of M8 and M9 above them drops
less than 0.5 mV. The top's own cells are fed through their rails and the
M5 straps, and the worst of them sit in the channel rows, which are about
6 um wide between the tile halos and hold the broadcast copies, their clock
trees and hold buffers. A rail fed at one end drops with the square of its
length, and at a 5.4 um pitch a channel row holds a single strap of each
net, so a cell at its far end could be 4.8 um from its strap.

The top's share of 10.5 mV (1.5% of 0.7 V) is allotted to the parts of the
path as the following table gives. The drop of each part is the change in
the worst drop when that part is given no resistance, by an analysis of the
routed top of run ``rast_top_rebuild`` with the bump points as sources and
each instance at its power from the sign-off power check (run
``rast_top_grid``, see its record). The parts do not add up exactly to the
total.

==========================  =======  ==================  ==================
Part of the path (mV)       Allowed  Pitch 5.4, VDD/VSS  Pitch 2.7, VDD/VSS
==========================  =======  ==================  ==================
M1 and M2 rails             2.0      5.2 / 5.5           1.9 / 0.8
M5 straps                   5.0      3.0 / 8.0           3.5 / 4.6
Vias and pads, M1 to M8     3.0      4.5 / 3.7           2.9 / 2.2
M8, M9 and the bumps        0.5      0.4 / 0.4           0.4 / 0.3
Worst cell                  10.5     15.3 / 17.4         7.8 / 7.8
==========================  =======  ==================  ==================

The rails set the M5 pitch. With 5.5 mV at 4.6 um, a 2.0 mV share allows
``4.6 * sqrt(2.0 / 5.5) = 2.8 um`` from a cell to its strap, which the pitch
of 2.7 um per rail gives, the same as the tile's. Every channel row then
holds two straps of each net. The M5 straps between stacks are fixed by the
M8 pitch, which also sets the tile's feed phases and stays at 20 um. With
twice the straps each carries half the current, so the M5 part halves. The
straps keep their width of 0.12 um, because the channels are where the
router reaches the tiles' M5 pins. M6 and M7 carry no straps, since global
routing already reads its only overflow on those two layers.

Each stack from M5 to M8 holds 7 rows of cuts at a 0.078 um pitch in the
middle of the M8 strap (``TOP_STACK_ROWS``). Its M6 and M7 pads are then
0.522 um tall, within the 0.64 um that M6 allows across its direction
(rule M6.W.2), and the V6 and V7 rows coincide, so that every V7 cut has
11 nm of M7 beyond both of its ends (rule V7.M7.EN.1). Full stacks of 20
rows had pads 1.536 um tall and V7 rows that overran the M7 pad. The
stacks land on the tiles' straps at the same heights as before, so the
tile's feed phases are unchanged.

With this grid the top's static drop reads 1.18% on VDD and 0.93% on VSS
by the router's analysis with the tiles at their power, and sign-off's
DRC finds no marker of either rule (run ``rast_top_grid``).

Broadcast cloning
-----------------

About 480 broadcast and issue-control registers (``bc_valid``, ``bc_data`` and
the tile reset) drive all 16 tiles. After global placement each of them is
copied once per group, so that every copy drives exactly the four tiles of its
group through one inverter (``SDFH`` has only an inverted output), and each
copy is placed in its group's clone region. Each group gets its own clock
gate for the broadcast data. The flow writes a table of every copy and its
loads. Broadcast bits that synthesis finds constant are tied at the tile pins
and have no copy. The copies are scan flops on ordinary chains, so the top
has 48 chains of its own, sized for the copies. No chain starts or ends on a
copy where it holds another flop, because a copy behind its group's clock
gate lies too far from the mean clock arrival for a register on a port path.
The last chain (303) holds the flops of ``pclk``, which the stitching
asserts, and the constraints time its ports on ``pclk``.

Top clock tree
--------------

The tree builder hangs each clock gate on a leaf, so a gated branch comes 30
to 60 ps after the ungated registers at FF. After the tree, every gate whose
registers lie more than 15 ps from the mean arrival, or miss hold, is moved
up the tree one level at a time while that improves and setup holds. The
broadcast gates are left to the tile clock trim, which sets each tile's clock
pin against the copies of its group, after the tree, after global route and
on extracted parasitics in the ECO stage.

Every copy of a group feeds all four of its tiles with no logic between,
so each copy, not only the centre of the group, must launch within 15 ps
of each tile's first-stage capture at FF (the port budgets above). The
copies of a group hang on 23 leaf buffers under the group's gate copy, all
driven by one buffer, and those leaves spread over 18 to 36 ps once
routed. The ECO stage therefore sets the four clock pins of a group
together. A group whose latest copy comes more than 12 ps after its first
capture, or whose captures lie too far apart for the balance below, takes
the set of edits that leaves its worst copy smallest: a delay buffer or a
move one level up for each pin, another size for a buffer that drives only
the group's pins, and, where these cannot serve, a stronger driver of the
leaves. It then delays every leaf whose copies launch more than 3 ps before
the middle of the group's captures by one to three buffers between the leaf
and its copies (``flow/top/copy_balance.tcl``). An edit of the balance is
taken only if its copies, allowing 6 ps more delay than its trial shows,
still launch within the window of the group's first capture. Every trial is
legalized before it is read, no edit may raise a clock pin's slew over 40
ps on its trial, and the buffers and gates of the clock tree keep their
places through the stage. The final check, ``make top-tile-clock``, holds
every copy to the window.

RTL freeze
==========

The RTL is frozen at commit 9ca5641, the pipeline cuts of the setup, issue
and span units. The outline of the routed top (section on the top
floorplan) rests on it. After the freeze an RTL change needs a reason from a
report, a review or a failing test, and the reason is written in the commit
that makes the change.
