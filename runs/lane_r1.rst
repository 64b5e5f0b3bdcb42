Lane r1: floorplan, placement and abstract
==========================================

The lane was taken from the RTL snapshot r1 (the same sources as the trial synthesis) through
floorplan, scan swap, power grid, global and detailed placement, and its abstract was written from
the placed database. Timing is at the slow corner for setup and the fast corner for hold, with the
lane's func constraints (5% derates, 3% setup uncertainty) and ideal clocks.

Outline
-------

The bank sets the width and the cells set the height. The core is the bank's 784.48 um plus
7.68 um on each side, on the site grid, and it is as tall as the cells and the bank need at 52%.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, synthesized
     - 8,464 (99,983 um2)
   * - bank (1P 256x64)
     - 93,181 um2
   * - core
     - 800.16 x 464.94 um (123 rows), 51.9% starting utilization
   * - outline
     - 809.76 x 472.50 um

The plan expected about 810 x 360 um. The lane is 112 um taller because its cells are 8,464 rather
than about 5,000.

Floorplan and grid
------------------

- The bank lies against the north edge of the core in R0, so its pins on its south edge face the
  logic. Rows stop 7.68 um beside it and 7.56 um below it, which also removes the slivers of rows
  that no strap could reach.
- All 237 ports are on the west edge between the core's south edge and the bank, in the order of
  their names and bits. They are too many for one layer at two tracks apart, so they alternate
  between Metal3 and Metal5.
- Metal1 rails are fed by TopMetal1 straps (2.2 um at 75.6 um, first VDD strap 18.9 um from the
  core edge) through full via stacks. The straps run to the outline and are the lane's supply
  pins. Metal5 straps (2.0 um at 10 um) cross the bank's Metal4 supply pins and meet the
  TopMetal1 straps; VDDARRAY joins VDD.
- The scan swap replaced all 512 flops; the clock gate stays as instantiated. After global
  placement the flops were stitched by place into the lane's one chain, from ``scan_in`` to
  ``scan_out``.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup (ns)
     - TNS (ns)
     - worst hold (ns)
     - global-route overflow
     - utilization
   * - detailed placement, chain not stitched
     - +0.91
     - 0
     - -0.68
     - 0
     - 56% of the core (206,648 um2, 9,355 cells and the bank)
   * - detailed placement, chain stitched
     - +0.90
     - 0
     - -0.70
     - 0
     - 56% of the core (206,713 um2, 9,364 cells and the bank)

The chain costs nothing in timing. The worst setup end is an operand register fed from a command
port::

    b0_im[13]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    9.11    8.21    0.91 (MET)

The port's budget leaves it 40% of the period, of which 1.5 ns is logic and 0.7 ns buffering. The
register-to-register paths come next: the accumulators (+1.10 ns, 46 gates, 6.8 ns of logic) and
the product registers (+1.19 ns). Wire is under 0.9 ns on every one of them, so the lane is
limited by the depth of its multiply and accumulate stages, with about 1 ns to spare. Global
routing shows no overflow, the tightest gcell at 92% of what detailed routing can fill.

Hold is negative by 0.68 ns at the fast corner because no clock tree has been built and no hold
repair run; this is expected at this stage.

Abstract
--------

The LEF abstract blocks Metal1 to Metal5 over the whole outline and keeps the west-edge pins and
the TopMetal1 supply pins; TopMetal1 itself carries no obstruction, so the top's straps can run
over the supply pins. One timing view was written for each corner, each in a session of its own
and from the lane's SDC without its driving cells.

The placement checks passed: the SDC read without a warning, no endpoint was unconstrained, the
bank is legal, and every supply pin and both grids are connected.

.. image:: img/lane_r1_placed.png

Cell density after placement (light is dense), with the bank in green at the north edge.

Not checked here: clock tree, hold repair, routing, IR drop, and a shift of the chain in
simulation.
