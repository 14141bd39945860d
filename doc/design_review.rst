======================================
Denmarkstrait-RAST design review table
======================================

.. sectnum::

Findings
========

The plan was reviewed twice by reading, and each finding was worked as a
concrete case. The table below keeps each failing case, its severity, the fix
now in the specification, and the test or run that covers it. Entries RC-1 to
RC-5 come from the second review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A box walk on the hull (0,0), (255,255), (259,255) tests about 4,160
       stamps for 160 non-empty ones and reaches about 4 pixels per cycle.
     - serious
     - Exact span of each line from per-edge dividers, four lines per cycle,
       with no search.
     - Top bench workload run (``FIGURE px_per_cycle``), traverser unit bench
   * - DR-2
     - Steps rounded to 24 bits lose 5.5e-4 in k across a 1,000 pixel hull, and
       a covered pixel reads 0.
     - serious
     - Setup keeps 8 guard bits on the coefficients and rounds only the
       broadcast origin values and steps.
     - ``tests/test_model.py`` accuracy tests, RTL bit-exact to the model
   * - DR-3
     - A fixed-point 12-bit gradient holds 2 to 4 LSB on a 4,096 pixel hull.
     - serious
     - One block shift of f, gx and gy from the leading zeros of the larger
       gradient component at full width.
     - Tile bench vectors with gradients from 2^-13 to 2^-2, model accuracy tests
   * - DR-4
     - A reset of one domain alone leaves the crossings out of step, and a
       counter read during a core reset never ends.
     - serious
     - Configuration resent after either reset, handshakes cleared by either
       reset, counter reads in a core reset end with PSLVERR.
     - Top bench reset runs, APB and CDC unit bench
   * - DR-5
     - Credits restored to 32 after a core reset overfill the blend buffer.
     - serious
     - The core reset clears the blend unit's buffer too, the count saturates
       at 32 and a credit at full sets a sticky error.
     - Top bench core reset and credit runs
   * - DR-6
     - A clip rectangle written in two halves crosses in two transfers and is
       applied at two different times.
     - serious
     - Shadow registers committed by one write, one transfer, sampled once per
       triangle by setup.
     - Top bench clip run
   * - DR-7
     - Gated valid bits repeat a stamp, and a gated output register keeps the
       last byte.
     - serious
     - Valid bits and the output register are never gated, valid bits reset
       synchronously, the output loads zero when empty.
     - Tile bench isolated stamps, gate-level runs from all ones, four-state run
   * - DR-8
     - 800 ps of logic per lane stage leaves no time for wires at SS.
     - serious
     - 700 ps of LVT cell delay per stage, 17 lane stages, latency 22.
     - Placed timing at SS on the tile
   * - DR-9
     - One IR source point per bump reads twice the real drop.
     - serious
     - Every M9 strap under each 16 um pad is a source point.
     - Top sign-off IR run (run ``rast_top_rebuild``: 2.01% VDD and 2.42% VSS
       against 1.5%, open)
   * - DR-10
     - A 62 um tile cannot hold the lane at 58%.
     - serious
     - Tile sized from the scan-inserted netlist with a growth allowance,
       corrected after the first full pass.
     - Utilization check on the routed tile
   * - DR-11
     - Hold from the broadcast clones into the tiles fails by about 68 ps at FF.
     - serious
     - The top's tree drives each tile clock pin early by its insertion delay,
       and the tile constrains the broadcast inputs with a minimum input delay.
     - ``make top-tile-clock`` at every stage (+1.0 to +14.1 ps in run
       ``rast_top_rebuild``) and ``make flat-timing`` at SS and FF in both
       modes (hold met at every corner, worst 3.4 ps inside a tile at FF)
   * - DR-12
     - Issued empty stamps would count toward the throughput figure.
     - minor
     - The model defines the stamp set and the bench checks the issued set.
     - Top bench, every run
   * - DR-13
     - About 450 clones do not fit in an 8 x 8 um crossing.
     - minor
     - 10 um channels and a clone region of the crossing plus about 25 um of
       each channel arm.
     - Floorplan check in CI, clone table
   * - DR-14
     - Cloning adds about 1,350 flops to the top's chains.
     - minor
     - The top's chain count allows for three more copies of every cloned bit.
     - Chain length check, ``make netsim`` (all 304 chains shifted on the
       netlists)
   * - DR-15
     - A stamp origin value can leave the 24-bit range.
     - minor
     - Origin values and interpolation wrap modulo 2^24.
     - Tile bench vectors with wrapped origin values
   * - DR-16
     - The drop along the tile's M5 straps between via stacks is counted by
       neither level.
     - minor
     - The tile's IR run is fed only where the top's via stacks land.
     - Tile sign-off IR run
   * - RC-1
     - After the block shift, f = -0.125 at a pixel 181 pixels from the curve
       becomes -2^18, whose low 18 bits are zero, and the pixel gets full coverage.
     - serious
     - The shifted f saturates to 18 signed bits, and a zero gradient gives
       zero coverage.
     - ``test_saturated_distance_far_from_curve``, tile bench vectors
   * - RC-2
     - A plane step of 16 per pixel wraps to 0 in 24 bits, and the lane sees a
       zero gradient inside the hull.
     - serious
     - Steps carry 4 more bits, saturated, for the gradient products, while
       interpolation uses the low 24 bits.
     - ``test_wide_step_keeps_gradient``, tile bench vectors
   * - RC-3
     - After a core reset alone, a triangle sent at once is drawn with the
       reset configuration.
     - serious
     - The core clears its configuration with either reset and setup starts no
       triangle until the resent configuration has arrived. The resend takes
       the committed copy, not the shadow registers.
     - Top bench core reset run
   * - RC-4
     - A hull whose top vertex lies outside a clip band needs about 128 search
       cycles before its first stamp.
     - serious
     - Spans are computed exactly inside the clipped box, so no search is needed.
     - Top bench workload run (clip band hull), traverser unit bench
   * - RC-5
     - A near-vertical sliver has 23 empty rows among 100, which a row walk
       cannot hide.
     - serious
     - Hulls taller than wide are walked by columns.
     - Top bench workload run (vertical sliver), ``test_column_walk_for_tall_sliver``
