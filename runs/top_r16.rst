Top r16 and l4 r2: the reset and commit-status repair laid out
===============================================================

Top r16 (sentosa_ec) and l4 r2 (sentosa_ec_l4) are the two products laid out again from the
repaired RTL, on lane r5, which the repair does not touch. The flow, the outlines, the pins and
their order, the macros, the grid, the spare plan and the scan plan are those of top r15 and
l4 r1. Synthesis, placement, the tree and routing were run again from the new netlists, with no
setting changed.

What changed
------------

Three faults were in the RTL, all in the top's control logic:

- ``u_apb`` formed ``reg_write`` and ``core_start`` from state IDLE, psel and !pready, which all
  hold while presetn's copy keeps the state machine in reset. A transfer whose setup phase ended
  on the first or second pclk edge after presetn rose was therefore written or launched while
  held, and taken again at the third edge: a tap loaded twice, and a core access took 12 cycles.
  Both strobes are now gated by the state machine's reset.
- A pclk register write in the pclk reset was answered OKAY and lost, because the synchronous
  reset wins over the write. ``u_apb_regs`` now holds every pclk register write with wait states
  while the pclk copy of rst_n is low (``write_hold``, which also keeps the CLK_SEL hold-off).
- COMMITTED was cleared on the select change itself, one cycle before the registered mode change
  that sets FROZEN, so a commit in the mode change's cycle set it again. It is now cleared by the
  registered mode change.

In the constraints, rst_n and presetn had no input delay, so the bound on their release timed
nothing, and the placement check had been widened to pass the two pclk reset synchronizers'
first stages. The ports now take a zero input delay on the APB clock, and the exemption is gone
(runs/placement_checks.rst).

The testbench's new run ``test=meet`` fails on the old RTL (44 misses at L = 3, 43 at L = 4) and
passes on the new: a tap write after presetn steps the output once and is answered at the third
edge (8 and 7 cycles), IRQ_ENABLE writes during and after rst_n are kept and answered at edge 4
(6, 5, 4 and 3 cycles), and the commit that meets a mode change, found in 9 of 18 tries in each
direction at L = 3, leaves COMMITTED clear with FROZEN set.

Synthesis and placement
-----------------------

Synthesis gave 43,407 cells at the top of sentosa_ec (top r15: 43,372) and 42,336 at the top of
sentosa_ec_l4 (l4 r1: 42,292). The floorplan check reads the placed tops at 53.82% and 52.28%
starting utilization.

The floorplan check first failed on sentosa_ec in the variant that CI places, on the placed
lane's views::

    FAIL  floorplan/sentosa_ec/pins/centred  converter group centred at y = 1472 um, live path at 890 um (within 10% of the height)

There the global placer split the live path between the south and the north of the west strip
(25,534 cells, 11,094 of them below y = 600 um and 5,327 above 1,800 um). The placement that is
routed, on the routed lane's views, holds it together at a mean y of 1,425 um (1,422 um routed),
and sentosa_ec_l4's at 974 um against its pins' 998 um. The two variants differ in their
synthesis, which reads the lane's timing view, so the variant that CI placed was not the one that
is routed. CI now places both tops on the routed lane's views, and the lane goes to GDS in CI.

Routing ended with 0 violations at both tops. Global routing left 50 tracks of overflow at
sentosa_ec and 7 at sentosa_ec_l4, which detailed routing cleared.

Sign-off
--------

The development sign-off (``make signoff``) passed the lane, the lane at the nominal clock and
sentosa_ec_l4, with own checks, antenna decks and spare reports, and failed sentosa_ec on two
checks: mutants, 25 of 30 caught against a bar of 85%, with a new survivor in ``u_apb``'s prdata
of an unaligned transfer (runs/mutants.rst), and the record, whose power (81.31 against
84.13 mW) and wire length (2.767 against 2.951 m) had moved more than 2% from top r15's. The
testbench now checks prdata of unaligned reads, which catches that mutant (26 of 30), and both
tops were signed off again whole with ``--record``: SIGNOFF PASS, 30 checks each, and their
figures are in runs/signoff.csv.

.. list-table:: Slack at sign-off (ns): setup at the slow corner, hold at the fast corner
   :header-rows: 1

   * - figure
     - top r15
     - top r16
     - l4 r1
     - l4 r2
   * - setup, func_a
     - +0.721
     - +0.727 (lane 2's scan_out to scan_out[7])
     - +0.876
     - +0.584
   * - setup, func_a112
     - +0.144
     - +0.283 (``u_live/u_tracker/step[0]`` into ``select[3]``)
     - +0.105
     - +0.166 (``u_live/u_farrow/d1[0][0]`` to scan_out[7])
   * - setup, func_b
     - +2.249
     - +2.271
     - +2.419
     - +2.134
   * - hold, worst mode
     - +0.167 (shift)
     - +0.197 (shift)
     - +0.114
     - +0.110 (func, into the delay line's A_DIN[21])
   * - power at the grade / at 102.4 MHz (mW)
     - 84.14 / 76.54
     - 81.31 / 73.97
     - 85.97 / 78.21
     - 85.63 / 77.90
   * - static IR drop at the grade / at 102.4 MHz
     - 0.253% / 0.230%
     - 0.218% / 0.198% (VSS)
     - 0.110% / 0.100%
     - 0.108% / 0.099%
   * - routed wire length
     - 2.951 m
     - 2.767 m
     - 2.937 m
     - 2.990 m

The own checks of both products passed on the new layouts, each with its broken copies failing:

- scan with layout delays: 8 chains of 705 to 709 flops (sentosa_ec) and 784 to 788
  (sentosa_ec_l4), every bit returned at both corners;
- flat timing: func_a112 +0.236 ns and +0.180 ns at the slow corner, hold +0.084 ns inside a lane;
  flat clock tree from the clk_a pin 2.155 to 2.365 ns with 0.210 ns of skew over 5,575 pins, and
  2.231 to 2.544 ns with 0.313 ns over 6,203 pins;
- converter inputs: at least 2.165 ns and 3.840 ns of func_a112 setup slack (cv_ref_valid);
- capture RAM reads in func_a112: +0.356 / +0.411 ns (sentosa_ec) and +0.366 / +0.387 ns
  (sentosa_ec_l4), reference and received RAM;
- switch sweep: at most 4.99 and 5.11 cycles of clk_b at 102.4 MHz, 4.93 and 5.05 at 112.64 MHz;
- four-state reset on the routed netlists, the stricter antenna deck on both GDS files;
- spares: 10 spare flops on pclk's tree at each top (top r15 had 12), 52 and 48 on the core tree.

``make handoff`` on the development build passed for both products: every port within 9.1 ps
(sentosa_ec, scan_out[6]) and 7.6 ps (sentosa_ec_l4, scan_in[5]) of flat timing, LEFs equal to the
DEFs.

Release 2.2 run
---------------

The release run of commit c69d279, from a clean checkout and an empty build folder (13:08 to
14:20 UTC), rebuilt both layouts and the lane equal byte for byte to the development build, and
ended SIGNOFF PASS for ec_lane, ec_lane_nominal, sentosa_ec and sentosa_ec_l4 with the release
bars (31 checks at each top, record 24 of 24 repeated); every sign-off figure but the
simulation time and every own-check figure above repeated. ``make handoff`` and ``make
handoff-bad`` passed; the copy on the lane's flow views, listed as a miss on sentosa_ec_l4 since
l4 r1, failed on l4 r2 (scan_en setup in shift 735 ps off). The log excerpt is
runs/release_2_2_signoff.txt.

Pictures
--------

.. image:: img/top_r16_routed.png
   :width: 240

.. image:: img/top_l4_r2_routed.png
   :width: 240

Top r16 and l4 r2 from their GDS, Metal2 to TopMetal1, macros outlined.
