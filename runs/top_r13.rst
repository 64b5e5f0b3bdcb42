Top r13 on lane r3: release 1.2, port cells at the pins and the converter inputs' hold
======================================================================================

R13 is the layout of release 1.2. The RTL stays frozen at release 1.1's commit cd916d3, the
outline is 1.1's (commit 1b9c286, top die 1406.40 x 2109.60 um) and the lane is lane r3,
rebuilt unchanged. Only the top's flow changed: every signal port meets one buffer at its pin,
with the net between them closed to the repairs (flow/sentosa_ec/port_cells.tcl), and the
converter inputs' hold is repaired once, after the clock tree, in func_a. All runs below were
built to GDS from the same build folder at the pinned thread count (FLOW_CORES=4 and 8 gave
r13 the same port slacks to the ps) and judged on the router's extraction, and r13 was
signed off once without the release bars and once with --record.

.. image:: img/top_r13_routed.png
   :width: 240

What decided
------------

- Trace of 1.1's views-check misses (runs/handoff.rst): the port nets of cv_ref_i[5] and [7]
  ran about 1 mm to delay cells that the shift repair had put on the port nets themselves. The
  trace of cv_ref_valid's padding (runs/port_padding.rst) found three repairs stacked on its
  path, and that the shift repair reads scan_clk 0.5 ns late at the fast corner.
- Top r11: port cells at the pins, and the converter and APB inputs left out of the shift
  repair. Every port net fell under 20 um (830 um in r9), and cv_ref_valid rose from -0.05 to
  +2.40 ns of func_a setup. The APB inputs then held shift by only +0.04 ns at the fast corner,
  since their flops see scan_clk 0.14 ns later than pclk, so they went back into the shift
  repair.
- Top r12: the converter inputs' hold left to the repair after global routing alone. That
  repair padded every converter input to +0.9 ns or more at the fast corner in one step, where
  0.1 ns was asked, and cv_ref_valid fell to +0.43 ns. Dropped.
- Top r13: the converter inputs repaired after the clock tree and kept out of the shift repair
  and of the repair after global routing. Sign-off without the release bars ended SIGNOFF PASS (31
  checks), a second run with --record renewed 1.1's recorded figures, and make handoff
  passed.

.. list-table:: Router's extraction, converter inputs (ns)
   :header-rows: 1

   * - run
     - worst func_a setup, slow
     - cv_ref_valid setup, slow
     - converter hold, fast
     - APB hold in shift, fast
   * - r9 (release 1.1)
     - -0.048
     - -0.048
     - +0.907 to +1.139
     - +0.830 (sign-off)
   * - r11
     - +2.397
     - +2.397
     - +0.592 to +1.208
     - +0.037
   * - r12
     - +0.426
     - +0.426
     - +0.828 to +1.263
     - +0.793
   * - r13
     - +2.805
     - +2.805
     - +0.395 to +0.713
     - +0.798

Before and after
----------------

Sign-off's figures, without the release bars, top r9 on lane r3 (release 1.1's run) against top
r13 on lane r3:

.. list-table::
   :header-rows: 1

   * - figure
     - top r9
     - top r13
   * - setup, func_a slow
     - +0.004 ns (cv_ref_valid)
     - +0.376 ns (u_ident/u_sequencer/state[0] to offset[3])
   * - setup, func_b slow
     - +1.844 ns (cv_ref_valid)
     - +2.273 ns
   * - setup, shift slow
     - +3.571 ns
     - +3.560 ns
   * - hold, fast: func_a, func_b, shift
     - +0.210, +0.210, +0.210 ns
     - +0.221, +0.221, +0.214 ns
   * - hold, slow: func_a, func_b, shift
     - +0.570, +0.570, +0.570 ns
     - +0.351, +0.372, +0.372 ns (cv_rx_i[8])
   * - cell area
     - 733,415 um2
     - 729,726 um2
   * - placed cells (logic cells)
     - 52,664 (41,915)
     - 52,542 (41,915)
   * - power, workload at the typical corner
     - 71.84 mW
     - 70.54 mW (clock 7.67 mW, was 8.85)
   * - IR drop
     - 0.249% (2.99 mV, VSS)
     - 0.161% (1.94 mV, VSS)
   * - wire length
     - 2,855,750 um
     - 2,850,638 um
   * - clock arrival, func_a fast and slow (sign-off mean)
     - 0.955, 2.153 ns
     - 1.007, 2.242 ns
   * - DRC, router violations
     - 0, 0
     - 0, 0

The hold figures at the slow and typical corners fell because the converter inputs now carry
only what their need and whole cells explain, and they are the top's worst hold at those
corners; at the fast corner, where hold binds, the worst paths are a capture RAM's data input
(func_a and func_b, as in 1.1) and a scan link in the lane port (shift). The clock arrival rose by about 0.05 ns at the fast
corner and 0.09 ns at the slow one with the tree built anew. The worst func_a setup path at the
slow corner is in the identification's sequencer, and no converter input comes within 2.8 ns of
it.

The release run of 1.2 (commit 2c76523) rebuilt r13 and lane r3 from a clean checkout and an
empty build folder and repeated every figure above exactly, with both levels SIGNOFF PASS under
the release bars, the own checks and the strict antenna deck passing, and the hand-off's views
check passing (README, Release 1.2).
