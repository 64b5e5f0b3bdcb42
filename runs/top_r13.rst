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

Worst paths of every mode and corner, sign-off of the release run (top r13 and lane r3; the
register names drop the synthesis suffixes):

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - check
     - slack (ns)
     - path
   * - top
     - func_a
     - fast
     - hold
     - +0.221
     - u_ident/u_capture/rx_wdata[25]/Q to u_ident/u_cap_rx/u_mem/A_DIN[25]
   * - top
     - func_a
     - fast
     - setup
     - +4.378
     - u_clk_mux/u_feedback_a/q/Q to u_clk_mux/enable_a/D
   * - top
     - func_a
     - slow
     - hold
     - +0.351
     - cv_rx_i[8] to u_live/smp_rx_i[8]/D
   * - top
     - func_a
     - slow
     - setup
     - +0.376
     - u_ident/u_sequencer/state[0]/Q to u_ident/u_sequencer/offset[3]/D
   * - top
     - func_a
     - typ
     - hold
     - +0.300
     - cv_ref_i[0] to u_live/smp_ref_i[0]/D
   * - top
     - func_a
     - typ
     - setup
     - +3.909
     - u_ident/u_sequencer/state[0]/Q to u_ident/u_sequencer/offset[3]/D
   * - top
     - func_b
     - fast
     - hold
     - +0.221
     - u_ident/u_capture/rx_wdata[25]/Q to u_ident/u_cap_rx/u_mem/A_DIN[25]
   * - top
     - func_b
     - fast
     - setup
     - +4.378
     - u_clk_mux/u_feedback_a/q/Q to u_clk_mux/enable_a/D
   * - top
     - func_b
     - slow
     - hold
     - +0.372
     - cv_rx_i[8] to u_live/smp_rx_i[8]/D
   * - top
     - func_b
     - slow
     - setup
     - +3.534
     - u_ident/u_sequencer/state[0]/Q to u_ident/u_sequencer/offset[3]/D
   * - top
     - func_b
     - typ
     - hold
     - +0.314
     - cv_ref_i[0] to u_live/smp_ref_i[0]/D
   * - top
     - func_b
     - typ
     - setup
     - +4.272
     - u_clk_mux/u_feedback_a/q/Q to u_clk_mux/enable_a/D
   * - top
     - shift
     - fast
     - hold
     - +0.214
     - u_ident/u_port/lane_operand_bus[81]/Q to u_ident/u_port/lane_operand_bus[88]/SCD
   * - top
     - shift
     - fast
     - setup
     - +4.378
     - u_clk_mux/u_feedback_a/q/Q to u_clk_mux/enable_a/D
   * - top
     - shift
     - slow
     - hold
     - +0.372
     - cv_rx_i[8] to u_live/smp_rx_i[8]/D
   * - top
     - shift
     - slow
     - setup
     - +4.067
     - u_clk_mux/u_feedback_a/q/Q to u_clk_mux/enable_a/D
   * - top
     - shift
     - typ
     - hold
     - +0.297
     - cv_ref_i[0] to u_live/smp_ref_i[0]/D
   * - top
     - shift
     - typ
     - setup
     - +4.272
     - u_clk_mux/u_feedback_a/q/Q to u_clk_mux/enable_a/D
   * - lane
     - func
     - fast
     - hold
     - +0.074
     - bank_wdata[24]/Q to u_bank/u_mem/A_DIN[24]
   * - lane
     - func
     - fast
     - setup
     - +2.447
     - command[5] to b0_im[17]/D
   * - lane
     - func
     - slow
     - hold
     - +0.197
     - bank_wdata[59]/Q to u_bank/u_mem/A_DIN[59]
   * - lane
     - func
     - slow
     - setup
     - +0.472
     - b0_re[1]/Q to p_re[29]/D
   * - lane
     - func
     - typ
     - hold
     - +0.117
     - bank_wdata[24]/Q to u_bank/u_mem/A_DIN[24]
   * - lane
     - func
     - typ
     - setup
     - +1.822
     - command[5] to b0_im[17]/D
   * - lane
     - shift
     - fast
     - hold
     - +0.074
     - bank_wdata[24]/Q to u_bank/u_mem/A_DIN[24]
   * - lane
     - shift
     - fast
     - setup
     - +17.268
     - scan_en to p_im[30]/SCE
   * - lane
     - shift
     - slow
     - hold
     - +0.197
     - bank_wdata[59]/Q to u_bank/u_mem/A_DIN[59]
   * - lane
     - shift
     - slow
     - setup
     - +15.414
     - scan_en to p_im[30]/SCE
   * - lane
     - shift
     - typ
     - hold
     - +0.117
     - bank_wdata[24]/Q to u_bank/u_mem/A_DIN[24]
   * - lane
     - shift
     - typ
     - setup
     - +16.578
     - scan_en to p_im[30]/SCE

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
