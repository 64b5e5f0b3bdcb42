Trial synthesis at L = 3 and L = 4
==================================

We synthesized both levels from the RTL as it stood on the evening of 2026-12-23 (identification
and lane files not yet committed), with the slow corner Liberty, the SRAMs' slow views read last,
registers kept as written and the lane as a black box at the top. The top was timed against the
func_a constraints and the lane against its own func constraints. The requirement asks for about
32,000 cells in all levels as placed; the design is nearly three times that at either L.

Cells per level
---------------

.. list-table::
   :header-rows: 1

   * - level
     - L = 3
     - L = 4
   * - top (``sentosa_ec``), synthesized
     - 57,297
     - 57,309
   * - one lane (``ec_lane``), synthesized
     - 8,464
     - 8,464
   * - all levels, synthesized
     - 82,689
     - 91,165
   * - all levels, placed (scan flops, repair buffers)
     - 89,504
     - not placed
   * - requirement, as placed
     - about 32,000
     - about 32,000

L = 3 is the nearer of the two, by 8,476 cells. The top barely changes with L, since the lane
count only widens the lane port column and the bank mux; each lane adds its own 8,464 cells and
one bank. As placed, the top holds 61,439 cells and each lane 9,355. The scan swap adds no cells;
the placement repair adds 7% at the top and 11% in the lane.

Cells per unit and the multiplier inventory
-------------------------------------------

The units were counted in a second run that keeps every module, which comes out 3.5% larger than
the flat netlist (59,312 cells at the top).

.. list-table::
   :header-rows: 1

   * - unit
     - multipliers (plan)
     - cells
     - cell area (um2)
   * - linear taps (``ec_taps``)
     - 12
     - 15,447
     - 164,112
   * - Farrow interpolator (``ec_farrow``)
     - 6
     - 8,970
     - 100,452
   * - cubic kernel (``ec_cubic_kernel``)
     - 6 and 2 squarers
     - 7,863
     - 81,699
   * - LMS (``ec_lms``)
     - 4
     - 5,667
     - 65,870
   * - rest of the live path
     -
     - 3,034
     - 48,229
   * - live path, total
     - 28 and 2 squarers
     - 40,981
     - 460,362
   * - solver
     -
     - 3,596
     - 50,524
   * - cubic-basis unit
     - 4 (12x12)
     - 2,085
     - 27,345
   * - rest of identification (stream, rounding, peak, bank mux, port column, sequencer, capture)
     -
     - 10,484
     - 157,485
   * - identification, total
     - 4
     - 16,165
     - 235,354
   * - control (APB, registers, handshake, synchronizers, clock muxes)
     -
     - 1,928
     - 35,004
   * - one lane
     - 4 (18x18)
     - 8,464
     - 99,983

The live path alone is 41,000 cells, of which the 28 multipliers and 2 squarers and their adder
trees are about 38,000. The plan's inventory put the whole top near 26,000 cells and each lane
near 5,000; the multipliers of the live path, which run every cycle at full width, are what the
budget missed. Meeting the requirement's 32,000 would take an architectural change to the live
path (narrower products, or taps that share multipliers), not a change of L.

Timing at synthesis
-------------------

Both levels met the clock by the synthesis estimate of the layout: the top with 0.31 ns to spare
at L = 3 and 0.18 ns at L = 4, the lane with 0.10 ns. The latest paths were the LMS tap registers
into the linear-tap products (L = 3), the cubic kernel's power registers into its product (L = 4)
and, in the lane, the subtract flag into the imaginary accumulator.
