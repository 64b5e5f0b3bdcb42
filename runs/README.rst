Runs
====

Each run that decided something has a record beside this table. Timing is in the main functional
mode (func_a at the top, func at the lane): WNS and TNS for setup at the slow corner, hold at the
fast corner, with 5% derates, 3% setup uncertainty and ideal clocks. Overflow is the global
router's total, in tracks. Area is that of the placed cells and macros, with each lane counted as
its outline at the top.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - `trial synthesis <trial_synthesis.rst>`_, L = 3 and 4
     - synthesis
     - met by estimate
     -
     -
     -
     - not routed
     - 1,717,099 (L = 3), 1,928,337 (L = 4)
   * - `lane r1 <lane_r1.rst>`_, chain stitched
     - detailed placement, abstract
     - 0 (+0.90)
     - 0
     - -0.70
     - 0
     - not routed
     - 206,713
   * - `top r1, delay line across <top_l3.rst>`_
     - detailed placement
     - 0 (+0.64)
     - 0
     - -0.52
     - 619
     - not routed
     - 2,336,297
   * - `top r1, delay line beside <top_l3.rst>`_
     - detailed placement
     - 0 (+0.76)
     - 0
     - -0.56
     - 329
     - not routed
     - 2,334,259
   * - `top r1, delay line beside, chains stitched <top_l3.rst>`_
     - detailed placement
     - -2.20 (one scan link; functional paths +0.74)
     - -2.20
     - -0.60
     - 232
     - not routed
     - 2,332,022
   * - `lane r2 <lane_r2.rst>`_, routed, sign-off
     - GDS, SIGNOFF PASS
     - 0 (+0.858)
     - 0
     - +0.059
     - 0
     - 0
     - 210,618
   * - `top r2 <top_r2.rst>`_, routed on lane r2, sign-off
     - GDS, sign-off FAIL
     - 0 (+0.566)
     - 0
     - -0.053 (shift)
     - 1
     - 0
     - 2,368,043
   * - `top r3 <top_r2.rst>`_, shift hold margin 0.3 ns, timing checks only
     - GDS
     - 0 (+0.628)
     - 0
     - +0.130 (shift)
     - 6
     - 0
     - r2 and 4,163 hold buffers
   * - `top r4 <top_r4.rst>`_, present RTL, sign-off timing checks
     - GDS
     - 0 (+0.635)
     - 0
     - -0.057 (shift, one scan link)
     - not read
     - not run
     - about r3's
   * - `top r6 <top_r4.rst>`_, shift hold cells kept, sign-off stopped after timing
     - GDS
     - 0 (+0.65, router)
     - 0
     - -0.019 (shift, one scan link)
     - not read
     - not run
     - about r3's
   * - `top r7 <top_r4.rst>`_, scan link ECO, pins at 0.6 of the height, whole sign-off
     - GDS, SIGNOFF PASS
     - 0 (+0.557)
     - 0
     - +0.183 (shift)
     - 15, cleared by the router
     - 0
     - 2,435,146
   * - `top r8 <top_r8.rst>`_, release 1.0, supply pins over the lanes, from an empty build folder
     - GDS, SIGNOFF PASS at both levels (release bars)
     - 0 (+0.557)
     - 0
     - +0.183 (shift)
     - as r7
     - 0
     - 2,435,146
   * - trial11, top placed on the outline derived before the ports were narrowed (`top r9 <top_r9.rst>`_)
     - global placement
     - -7.43 (two unstitched scan links across clocks; functional paths +0.320)
     - -10.73
     - not read
     - 557 congestion markers at placement, around the delay line's channel
     - not run
     - 2,146,133
   * - `top r9 <top_r9.rst>`_ on lane r3, release 1.1's trimmed arithmetic, outline derived at 52%
     - GDS, every sign-off check passed but DRC and LVS, which the release run judges
     - 0 (+0.004)
     - 0
     - +0.210 (func_a)
     - 13, cleared by the router
     - 0 (router)
     - 2,221,150
   * - lane r3, three-multiplier product, its own bench
     - GDS, every sign-off check passed
     - 0 (+0.472)
     - 0
     - +0.074
     - not read
     - 0
     - 202,355
   * - top r10 (`top r9 <top_r9.rst>`_), release 1.1 from an empty build folder
     - GDS, SIGNOFF PASS at both levels (release bars), hand-off views timing FAIL on two inputs
     - 0 (+0.004)
     - 0
     - +0.210 (func_a)
     - as r9
     - 0
     - 2,221,150
   * - top r11 (`top r13 <top_r13.rst>`_), port cells at the pins, converter and APB inputs out of the shift repair
     - GDS, router's extraction only
     - 0 (+0.527)
     - 0
     - +0.169 (func_a)
     - cleared by the router
     - 0 (router)
     - not read
   * - top r12 (`top r13 <top_r13.rst>`_), converter inputs' hold left to the repair after global routing
     - GDS, router's extraction only
     - 0 (+0.426)
     - 0
     - +0.236 (func_a)
     - cleared by the router
     - 0 (router)
     - not read
   * - `top r13 <top_r13.rst>`_ on lane r3, release 1.2's layout
     - GDS, every sign-off check passed, record renewed; hand-off views check passed
     - 0 (+0.376)
     - 0
     - +0.214 (shift), +0.221 (func_a)
     - 11, cleared by the router
     - 0
     - 2,217,462
   * - release 1.2 run (`top r13 <top_r13.rst>`_), commit 2c76523 from an empty build folder
     - GDS, SIGNOFF PASS at both levels (release bars), own checks and hand-off views check passed
     - 0 (+0.376)
     - 0
     - +0.214 (shift), +0.221 (func_a)
     - as r13
     - 0
     - 2,217,462
   * - `repeat builds A and B <repeat.rst>`_, two empty builds of one commit
     - GDS and views
     - equal to r7
     -
     -
     -
     -
     - equal to r7
   * - `own checks <own_checks.rst>`_ on top r7 and lane r2
     - routed netlists
     - +0.488 (flat)
     - 0
     - +0.059 (flat, inside a lane)
     -
     -
     -
   * - `scan check with layout delays <scan_check.rst>`_ on top r7 and lane r2
     - routed netlists
     - 8 of 8 chains exact, slow and fast
     -
     - 0 timing-check violations
     -
     -
     -
   * - `hold padding of the converter inputs <port_padding.rst>`_ on top r7
     - routed netlists
     - +0.584 (cv_ref_valid)
     -
     -
     -
     -
     -
   * - `hand-off views <handoff.rst>`_ of top r7 and lane r2
     - views
     - within 12 ps of flat
     -
     - within 12 ps of flat
     -
     -
     -
   * - `clock switch sweep <switch_sweep.rst>`_ on top r7 and lane r2
     - routed netlists
     - longest switch 5.00 cycles of clk_b
     -
     - no phase below its limit
     -
     -
     -
   * - `strict antenna deck <antenna.rst>`_ on top r7, the rebuilt top and lane r2
     - GDS
     -
     -
     -
     -
     - 0 gates over 200
     -
   * - `lane r4 <top_r14.rst>`_, spare cells, sign-off
     - GDS, SIGNOFF PASS
     - 0 (+0.649)
     - 0
     - +0.083
     - 0
     - 0
     - 109,664
   * - `top r14 <top_r14.rst>`_, base with spare cells, sign-off
     - GDS, SIGNOFF PASS
     - 0 (+0.520)
     - 0
     - +0.189 (shift)
     - 0
     - 0
     - 738,914 cells, 1,487,740 macros
   * - `revision 2 e1 <rev2_e1.rst>`_, metal-only ECO on top r14, sign-off of sentosa_ec_rev2
     - GDS, SIGNOFF PASS
     - 0 (+0.518)
     - 0
     - +0.189 (shift)
     - 0
     - 0
     - 738,914 cells (unchanged), 1,487,740 macros
   * - release 1.3 run (`revision 2 e1 <rev2_e1.rst>`_ on `top r14 <top_r14.rst>`_ and lane r4), commit a8ab7d9 from an empty build folder
     - GDS, SIGNOFF PASS for ec_lane, sentosa_ec and sentosa_ec_rev2 (release bars), own checks and hand-off views check passed
     - 0 (+0.520 base, +0.518 revision 2)
     - 0
     - +0.189 (shift)
     - as r14
     - 0
     - 738,914 cells, 1,487,740 macros
   * - `top r15 g1 <top_r15.rst>`_, every stage at the 112.64 MHz grade
     - GDS, slack, electrical
     - 0 (+0.078 in func_a112)
     - 0
     - not read
     - not read
     - not run
     - not read
   * - `top r15 g2 <top_r15.rst>`_, repair margin 20%, lane port buffers
     - GDS, slack, electrical; floorplan check failed (54.15%)
     - 0 (+0.108 in func_a112)
     - 0
     - +0.171
     - not read
     - not run
     - not read
   * - `top r15 g4 <top_r15.rst>`_, synthesis at the nominal period
     - GDS, slack failed
     - -0.218 in func_a112
     - -4.165 in func_a112
     - +0.019
     - not read
     - not run
     - not read
   * - `lane r5 <top_r15.rst>`_, release 2.0's lane, sign-off with --record
     - GDS, SIGNOFF PASS
     - 0 (+0.648; +0.320 in func112)
     - 0
     - +0.084
     - not read
     - 0
     - 110,080
   * - `top r15 <top_r15.rst>`_, release 2.0's base, sign-off with --record (DRC, LVS, antenna and simulation left to the release run)
     - GDS, 17 checks passed
     - 0 (+0.721; +0.144 in func_a112)
     - 0
     - +0.167 (shift)
     - not read
     - left to the release run
     - 756,412 cells, 1,487,740 macros
   * - release 2.0 run (`top r15 <top_r15.rst>`_ on lane r5), commit b8b18ec from an empty build folder
     - GDS, SIGNOFF PASS for ec_lane and sentosa_ec (release bars), own checks and hand-off views check passed
     - 0 (+0.721; +0.144 in func_a112)
     - 0
     - +0.167 (shift)
     - as r15
     - 0
     - 756,412 cells, 1,487,740 macros
   * - `four-lane floorplans <top_l4_r1.rst>`_ west and east, sentosa_ec_l4 to GDS, sign-off timing
     - GDS
     - 0 (+0.601 west, +0.599 east; func_a112 +0.104 and +0.121)
     - 0
     - +0.107 (west), +0.168 (east)
     - 2 (west), 326 (east)
     - not run
     - die 3,418,338
   * - `l4 r1 <top_l4_r1.rst>`_, sentosa_ec_l4 on lane r5, whole sign-off with --record
     - GDS, SIGNOFF PASS
     - 0 (+0.876; +0.105 in func_a112)
     - 0
     - +0.114
     - 11
     - 0
     - die 3,418,338
   * - `testbench of both products <bench_l4.rst>`_ at L = 3 and 4
     - RTL
     -
     -
     -
     - not routed
     -
     -
   * - release 2.1 run (top r15 and `l4 r1 <top_l4_r1.rst>`_ on lane r5), commit a079026 from an empty build folder
     - GDS, SIGNOFF PASS for ec_lane, ec_lane_nominal, sentosa_ec and sentosa_ec_l4 (release bars), own checks and hand-off views check of both products passed
     - 0 (sentosa_ec +0.721, func_a112 +0.144; sentosa_ec_l4 +0.876, func_a112 +0.105)
     - 0
     - +0.167 (sentosa_ec), +0.114 (sentosa_ec_l4)
     - as r15 and l4 r1
     - 0
     - as r15; die 3,418,338 (sentosa_ec_l4)
   * - `top r16 and l4 r2 <top_r16.rst>`_, the repaired RTL on lane r5, whole sign-off of each top with --record
     - GDS, SIGNOFF PASS for both tops
     - 0 (sentosa_ec +0.727, func_a112 +0.283; sentosa_ec_l4 +0.584, func_a112 +0.166)
     - 0
     - +0.197 (sentosa_ec), +0.110 (sentosa_ec_l4)
     - 50 (sentosa_ec), 7 (sentosa_ec_l4)
     - 0
     - as r15 and l4 r1
   * - release 2.2 run (`top r16 and l4 r2 <top_r16.rst>`_ on lane r5), commit c69d279 from an empty build folder
     - GDS, SIGNOFF PASS for ec_lane, ec_lane_nominal, sentosa_ec and sentosa_ec_l4 (release bars), own checks and hand-off views check of both products passed
     - 0 (sentosa_ec +0.727, func_a112 +0.283; sentosa_ec_l4 +0.584, func_a112 +0.166)
     - 0
     - +0.197 (sentosa_ec), +0.110 (sentosa_ec_l4)
     - as r16 and l4 r2
     - 0
     - as r15 and l4 r1
   * - `top r17 and l4 r3 <top_r17.rst>`_, pclk register reads held during the pclk reset, on lane r5, whole sign-off with --record
     - GDS, SIGNOFF PASS for ec_lane, ec_lane_nominal, sentosa_ec and sentosa_ec_l4, own checks passed
     - 0 (sentosa_ec +0.741, func_a112 +0.267; sentosa_ec_l4 +0.818, func_a112 +0.304)
     - 0
     - +0.202 (sentosa_ec), +0.084 (sentosa_ec_l4)
     - 45 (sentosa_ec), 3 (sentosa_ec_l4)
     - 0
     - 2,232,767 (sentosa_ec), 2,612,697 (sentosa_ec_l4)
   * - release 2.3 run (`top r17 and l4 r3 <top_r17.rst>`_ on lane r5), commit 24301c0 from an empty build folder
     - GDS, SIGNOFF PASS for ec_lane, ec_lane_nominal, sentosa_ec and sentosa_ec_l4 (release bars), own checks and hand-off views check of both products passed
     - 0 (sentosa_ec +0.741, func_a112 +0.267; sentosa_ec_l4 +0.818, func_a112 +0.304)
     - 0
     - +0.202 (sentosa_ec), +0.084 (sentosa_ec_l4)
     - as r17 and l4 r3
     - 0
     - as r17 and l4 r3
   * - `placement checks <placement_checks.rst>`_ on top r1 (beside)
     - global placement
     -
     -
     -
     -
     - not routed
     -

The figure in brackets is the worst setup slack where it is positive. Routed runs are timed by
sign-off on extracted parasitics with propagated clocks; their area is that of the cells without
fill, and the macros. Top r1 with the delay line
beside and stitched chains is the flow's present setting; its placement checks fail on ten
unconstrained endpoints, and its one failing path is a scan link that the functional modes should
not time.
