Top r2 and r3 at L = 3: clock tree, routing and sign-off
========================================================

The top was taken through the clock tree, timing repair, global and detailed routing, fill, the
final database, DEF and GDS, on the routed lane's abstract and timing views (lane r2), from a
synthesis of its own on those views. R2 had the first whole sign-off. R3 is the same flow with a
wider hold margin in shift, timed again by sign-off's timing checks alone.

Delay line channel
------------------

With the delay line across the strip's boundary, centred on it and one 40 um channel above the
lane stack, global routing after the tree did not converge:

.. list-table::
   :header-rows: 1

   * - floorplan
     - layer adjustments (Metal2, Metal3, above)
     - overflow after repair (tracks)
     - tightest gcell
   * - centred, 40 um channel
     - 0.65, 0.5, 0.15
     - 4,808
     - 135%
   * - centred, 40 um channel
     - 0.4, 0.3, 0.15
     - 1,630
     - 125%
   * - a third west of the boundary, 110 um channel
     - 0.4, 0.3, 0.15
     - 21, all within free tracks
     - 110%

The SRAM's 372 pins lie evenly along its 703 um south edge. Centred, 40% of them face the
channel over the lane stack, which the lanes close to the east, and the rest crowd the 253 um
passage west of the delay line. We kept the delay line across and in R0, set a third of it west
of the boundary and widened the channel under it to 110 um, which leaves 123 um below the
capture RAMs. The top uses the lower adjustments; the router cleared what global routing left.

.. image:: img/top_r2_centred_congestion.png

Global-route congestion with the delay line centred over a 40 um channel (orange one track,
red two or more): the band west of the delay line and the channel under it.

Clock tree
----------

The trees are built from the outputs of the two test muxes, the core tree from
``u_test_mux_core/u_mux/X`` and the APB tree from ``u_test_mux_apb/u_mux/X``, so that func_a
and func_b share one core tree. Built from the clock ports, the tree builder padded the clk_b
and scan_clk nets to the core tree's insertion (up to 2.7 ns on eight sinks), and that padding
lies ahead of the core in func_b and shift. Each clock port now drives its few loads (the mux's
own flops and gate, or the two test muxes) through one buffer beside the port.

The lane's timing view carries its insertion, so the tree drives each lane's clock pin about
0.9 ns before the top's registers. With buffers bounded to 151 um apart, that put the core
registers 3.9 ns after the clk_a pin; without the bound they are 2.2 to 2.3 ns after it:

.. list-table::
   :header-rows: 1

   * - clock pins, func_a, slow corner, from the clk_a pin
     - buffers 151 um apart
     - no bound
   * - top registers
     - up to 3.97 ns
     - 2.20 to 2.32 ns
   * - lanes' clock pins
     - 2.97 to 3.00 ns
     - 1.29 to 1.35 ns
   * - registers inside the lanes (pin plus the lane's 0.75 to 0.99 ns)
     - up to 3.99 ns
     - 2.04 to 2.34 ns
   * - capture RAMs and delay line
     - 3.87 ns
     - 2.12 to 2.13 ns

So every register and SRAM clock pin behind the core tree lies between 2.04 and 2.34 ns from
the clk_a pin, inside the 2.7 ns insertion and 0.6 ns skew limits. Sign-off reads a mean clk_a
arrival of 2.24 ns at the top's own registers in func_a and 2.23 ns from clk_b in func_b. Its
clock_skew_ns of 2.17 ns counts the 14 flops of the clock mux, which run on clk_a and clk_b
ahead of the mux at 0.1 to 0.2 ns and exchange data only with each other and through bounded
crossings.

Shift hold
----------

The flow repairs func_a. Timed in shift after the tree, 4,011 ends missed hold by up to 2.83 ns:
scan_en and the scan and converter inputs, whose minimum delays are 0 against scan_clk, and the
link from the APB chain into the core chain, whose flops scan_clk reaches about 1.4 ns apart.
The top now repairs hold a second time after the tree, in a shift mode of its own. In r2 the
margin was 0.1 ns (609 buffers), and once routed and extracted one link missed by 53 ps::

    fail hold/shift/fast_1p32V_m40C: -0.052898 ns (at least 0), u_handshake_pclk/response_rdata[28]$_DFFE_PP_/Q to u_live/u_taps/ii[1][9]$_DFF_PP0_/SCD; 1 of 14077 endpoints miss, by 0.0529 ns in all

In r3 the shift margin is 0.3 ns, which took 4,772 buffers; shift keeps over 3.5 ns of setup
slack.

Antennas
--------

The lane's abstract has no antenna figures, so before global routing a diode is placed beside
each lane input (513) and beside each gate input that a lane drives (209), then the cells are
legalized. Global routing repaired 17 more antenna violations with diodes, and the router's
check and sign-off's antenna check found none after detailed routing. The kit's stricter copy of
the antenna deck was not run.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - worst setup (ns)
     - worst hold (ns)
     - overflow (tracks)
     - router violations
     - cell area with macros, without fill (um2)
   * - r2, sign-off
     - +0.566 (func_a, slow)
     - -0.053 (shift, fast)
     - 1
     - 0
     - 2,368,043 (843,576 of cells)
   * - r3, sign-off timing checks
     - +0.628 (func_a, slow)
     - +0.130 (shift, fast)
     - 6, within free tracks
     - 0
     - r2 and 4,163 more hold buffers

In r3 func_b keeps +2.30 ns of setup and +0.19 ns of hold, and func_a +0.19 ns of hold at the
fast corner. R2 has 63,705 cells, 3,140 mm of signal wire and no DRC marker with the kit's main and extra
rules (the check took 82 minutes). Its static IR drop was 0.11% on VDD and 0.17% on VSS (limit
2%), fed at the listed TopMetal2 crossings, for 75.0 mW in the workload. R3 has 3,219 mm of
wire and 489,039 vias.

Sign-off
--------

R2's whole run ends::

    SIGNOFF FAIL sentosa_ec (not signed off): 24 passed; failed: mutants, equiv, rtl, slack, exceptions, levels, record

and failed on these items:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - slack, hold/shift/fast
     - -0.053 ns at one scan link
     - shift hold margin too narrow for routing; closed in r3
   * - exceptions, paths
     - 1 of 34 exceptions matches no path
     - ``set_false_path`` at line 16 of the scan constraints
   * - equiv and rtl, macros
     - 3 of 1,137 macro inputs differ
     - ``u_lane0/scan_in`` to ``u_lane2/scan_in``, tied in the netlist and the RTL, are on the
       chains after stitching
   * - rtl, registers
     - 803 of 4,500 undecided
     - reported with differences elsewhere, the lanes' scan inputs above
   * - mutants, pending
     - a pending row with nothing under it
     - the row ``sentosa_ec:mutants:all``
   * - levels
     - the lane's run says FAIL
     - lane r2 failed on its record alone, and ``rtl/ec_solver.sv`` changed after that run
   * - record
     - no row in ``runs/signoff.csv``
     - no run with ``--record`` yet

R3 passed slack (72 of 72), electrical (28 of 28), clocks (21 of 21), routing and antenna. The
rest of r3 was not run; its layout differs from r2's only by hold buffers.

.. image:: img/top_r2_routed.png

Cell density of the routed top (r2) without fill (light is dense), with the capture RAMs
along the north edge, the delay line across the strip's boundary, and the three lanes.

Not checked here: flat timing across the top and the lanes, the stricter antenna deck, the
record of the run's figures, and a whole sign-off of r3.
