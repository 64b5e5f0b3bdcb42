Lane r2: clock tree, routing and sign-off
=========================================

The lane was taken from its placement (the r1 settings, chain stitched) through the clock tree,
timing repair, global and detailed routing, fill, the final database, DEF and GDS, and its
timing views and abstract were written from the routed database. We then ran the whole sign-off
on it twice.

Settings
--------

- Clock tree: clusters of at most 8 sinks, which the kit's fanout limit of 8 needs on clock nets
  too. Tree buffers are bounded to 100 um apart, which the tree builder raises to its least
  distance of 151.2 um, and the tree's skew is bounded to 0.2 ns.
- The repair that the tree step would run is moved after it, once the constraints are read again
  with the tree built, so that the port delays count from the registers' mean clock arrival.
  Setup and hold are repaired at the slow and fast corners, with 0.1 ns of hold margin for the
  bank's inputs.
- Global routing on the cells' track grid (0.48 by 0.42 um), with 65% of Metal2, 50% of Metal3
  and 15% of Metal4 and Metal5 held back, then antenna repair.
- Detailed routing on Metal2 to Metal5. Plain fill cells (no decap) are placed before it.
- The GDS carries every pin on the drawing datatype as well as the pin datatype, so the pin copy
  added nothing.
- Each corner's timing view is written in a session of its own, from the routed database and its
  extracted parasitics, with the SDC's driving cells left out.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup (ns)
     - worst hold (ns)
     - overflow (tracks)
     - router violations
   * - detailed placement (r1)
     - +0.90
     - -0.70 (no tree)
     - 0
     -
   * - clock tree and repair
     - +0.99
     - +0.10
     -
     -
   * - global routing and repair
     - +0.99
     - +0.10
     - 187 at the first routes, 0 after three passes
     -
   * - detailed routing, extracted
     - +0.95
     - +0.07
     -
     - 0
   * - sign-off, func, slow and fast corners
     - +0.858
     - +0.059
     -
     - 0

The tree has 160 buffers in up to 10 levels. The bank's clock pin is reached 0.75 ns after the
lane's clock pin and the registers 0.83 to 0.99 ns after it at the slow corner, and sign-off
reads a clock latency of 0.99 ns and a skew of 0.052 ns. Hold repair
added 170 buffers after the tree. Global routing found 5 antenna violations and repaired them
with diodes; the router's own check and sign-off's antenna check found none after detailed
routing. The routed lane has 9,732 cells (117,437 um2) and the bank, 413 mm of signal wire and
69,824 vias.

The lane's insertion of about 1 ns is over the 0.7 ns that the plan gives the lane tree. The top
drives each lane's clock pin that much earlier, so the sum is what counts against the 2.7 ns
limit (see the record of top r2).

Sign-off
--------

The first run failed on the testbench, which did not build, and on one port::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out

The chain was stitched after the flow had buffered the ports, so its last flop drove
``scan_out`` directly. The stitching now ends each chain in a buffer beside its scan_out port.
The testbench failed to build because the lane's configuration did not name the delay line's
SRAM, which the bench's sources instantiate; the configuration was corrected.

.. list-table::
   :header-rows: 1

   * - item
     - first run
     - second run
   * - electrical
     - FAIL, scan_out has no buffer
     - PASS, 19 of 19
   * - bench, coverage, mutants, gatesim, power, ir
     - FAIL, the bench does not build
     - PASS
   * - drc, lvs, routing, antenna, grid, placement
     - PASS
     - PASS
   * - record
     - FAIL, no row in ``runs/signoff.csv``
     - FAIL, no row in ``runs/signoff.csv``

The second run ends::

    SIGNOFF FAIL ec_lane (not signed off): 28 passed; failed: record

with, among its figures, a static IR drop of 0.048% (limit 1%), 5.98 mW in the workload, 100% of
lines and 90% of mutants caught, and no DRC marker with the kit's main and extra rules. The only
failing item was the record of the run's figures. A third run with ``--record``, on the same
layout rebuilt after an RTL change outside the lane (the stages' hashes were unchanged), wrote
them to ``runs/signoff.csv`` and ends::

    SIGNOFF PASS ec_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. image:: img/lane_r2_routed.png

Cell density of the routed lane without its fill cells (light is dense), with the bank in green
along the north edge.

Not checked here: the lane inside the top (flat timing), and the top's antenna cells at the
lane's edge, which the top's record covers.
