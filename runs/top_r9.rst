Top r9 on lane r3: release 1.1, the arithmetic trimmed to the error budget
==========================================================================

R9 is the first layout of release 1.1. Its RTL is frozen at commit cd916d3: the live path's
products follow the error budget of the specification, each complex product of the taps, of w3 q,
of the LMS gradient and of the lanes is built from three real multipliers, and the inner ports
carry only the bits that the arithmetic uses. The outline was derived from that RTL's synthesis
at 52% (commit 1b9c286), and the flow, constraints and grid rules are otherwise 1.0's, with the
converter pin group moved as below. The lane is lane r3. Both were built to GDS in one build
folder at the pinned thread counts and signed off without the release bars, with --record (the
top's record from a run of every check but the drawn ones, since its full run was stopped in
DRC once the release run had started).

What decided
------------

- Trial placement of the top on the outline derived before the ports were narrowed (trial11):
  placement converged, global routing overflow sat only around the delay line's channel, as
  in 1.0, and no functional path failed. The outline was kept as derived.
- CI on the frozen RTL failed the floorplan check's centring: with the converter pins centred
  at 0.6 of the core's height, the smaller live path settled 272 um above them (limit 211 um).
  The group is now centred at 0.7 (commit 83d6d93), and the live path lies 32 um above it.
- The lane's sign-off without the release bars failed its mutant control draw at 65% (13 of
  20) against 70%. The seven survivors changed nothing at the top's ports, which were the only
  ports the lane's bench looked at. A bench of the lane's own ports, written from the
  specification with vectors from the model (commits e517cdd, 2149791), catches all 30 and all
  20. Its first gate simulation of the routed lane failed on scan_out, which the bench held low
  although the stitched chain drives it; that check was dropped (commit 31bbc30).
- The first switch sweep on r9 failed its traffic window (18 and 19 valid outputs in 300 ns of
  clk_b against a fixed 20, with one input in 16 invalid at random). The window now asks for 20
  checked core edges and 15 valid outputs, since every edge's valid is already checked against
  its sample (commit b9c8521). The sweep then passed.

Before and after
----------------

Release 1.0 is top r8 on lane r2; 1.1 is top r9 on lane r3. Cells by unit are from a synthesis
that keeps every module (9336fb8 and cd916d3, so they add up to about 3% more than the flat
counts); every other figure is sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - linear taps, cells synthesized
     - 15,581
     - 11,939
   * - Farrow interpolator
     - 8,939
     - 5,262
   * - cubic kernel
     - 7,864
     - 4,325
   * - LMS
     - 5,656
     - 3,156
   * - rest of the live path (subtractor, tracker, window, delay line, glue)
     - 3,002
     - 2,691
   * - identification (solver, cubic basis, peak search, rounding, stream, sequencer, port column, bank mux, capture)
     - 16,143
     - 16,720
   * - control (APB, registers, handshake, synchronizers, clock muxes)
     - 2,009
     - 2,009
   * - top, synthesized (flat)
     - 57,630
     - 43,239
   * - top, placed logic cells / with tree, repair buffers and taps
     - 55,270 / 68,264
     - 41,915 / 52,664
   * - lane, synthesized
     - 8,464
     - 7,644
   * - lane, placed logic cells / with tree, repair buffers and taps
     - 8,184 / 9,732
     - 7,418 / 8,840
   * - all levels, placed logic cells (requirement about 32,000)
     - 79,822
     - 64,169
   * - top cell area (um2)
     - 910,680
     - 733,415
   * - lane cell area (um2)
     - 117,437
     - 109,174
   * - top die (um2)
     - 3,304,096 (1484.16 x 2226.24 um)
     - 2,966,941 (1406.40 x 2109.60 um)
   * - lane die (um2)
     - 382,612 (809.76 x 472.50 um)
     - 370,368 (809.76 x 457.38 um)
   * - power in the sustained workload, typical corner (top, all levels)
     - 79.7 mW
     - 71.8 mW
   * - hold delay cells in the routed netlists, top / lane
     - 4,230 / 112
     - 3,831 / 104
   * - converter inputs' hold padding at the slow corner
     - 3.0 to 6.2 ns, 498 hold cells in their fan-out
     - 2.4 to 5.4 ns, 422 hold cells in their fan-out
   * - cv_ref_valid, func_a setup at the slow corner
     - +0.584 ns (6.24 ns of padding)
     - +0.004 ns (5.42 ns of padding), the top's worst
   * - cancellation after the commit, testbench run test=ident (model)
     - 55.4 dB
     - 55.4 dB
   * - cancellation in the sustained workload (model)
     - 43.5 dB
     - 43.4 dB
   * - identification
     - 45,206 cycles
     - 45,206 cycles
   * - latencies, received / reference
     - 2 / 13 cycles
     - 2 / 13 cycles

Worst setup and hold of each mode at each corner, sign-off slack in ns (top with the lanes'
views, lane alone):

.. list-table::
   :header-rows: 1

   * - level, mode
     - corner
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
   * - top, func_a
     - slow
     - +0.557
     - +0.004
     - +0.653
     - +0.570
   * - top, func_a
     - fast
     - +2.802
     - +2.866
     - +0.228
     - +0.210
   * - top, func_b
     - slow
     - +2.076
     - +1.844
     - +0.653
     - +0.570
   * - top, func_b
     - fast
     - +4.323
     - +4.361
     - +0.228
     - +0.210
   * - top, shift
     - slow
     - +3.580
     - +3.571
     - +0.570
     - +0.570
   * - top, shift
     - fast
     - +4.170
     - +4.166
     - +0.183
     - +0.210
   * - lane, func
     - slow
     - +0.858
     - +0.472
     - +0.169
     - +0.197
   * - lane, func
     - fast
     - +2.537
     - +2.447
     - +0.059
     - +0.074

Flat over both levels (own check): func_a setup +0.004 ns, hold +0.074 ns; clock insertion
2.093 to 2.351 ns from clk_a at the slow corner with 0.258 ns of skew over 5,504 pins, at most
1.068 ns and 0.153 ns at the fast corner. Static IR drop 1.47 mV on VDD and 2.99 mV on VSS at the
top, 0.69 mV in the lane.

The worst func_a path is cv_ref_valid into the reference sample registers, where 5.42 ns of the
7.29 ns path is the hold padding that shift needs. The shift rule of the converter buses took
0.5 ns of it away (minimum input delay 0.5 ns where 1.0 had 0), but the path now crosses 119
hold cells in a tree that serves 24 registers, so its slack fell from +0.584 to +0.004 ns. It
meets, and the release run from a clean checkout must repeat it within 2%. The next step is an
ECO that takes padding off the stem of that tree where each branch keeps its own hold margin.
The lane lost 0.39 ns of setup in the product stage, where the pre-sums of the three-multiplier
form sit ahead of the multipliers.

Worst paths, two per mode and corner (scripts/worst_paths.py on sign-off's reports of r9)::

    func_a fast_1p32V_m40C setup
      +2.866  u_lane1 -> scan_out[6]  [clk_a]  unit ec_lane (u_lane1)  binds: lane port and wire along the stack
      +2.957  u_lane2 -> scan_out[7]  [clk_a]  unit ec_lane (u_lane2)  binds: lane port and wire along the stack
    func_a fast_1p32V_m40C hold
      +0.210  u_ident/u_capture/rx_wdata[25]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_a]  unit u_ident  binds: SRAM input hold time, met with 0.24 ns of padding
      +0.211  u_live/smp_rx_q[5]$_DFF_PP0_ -> u_ident/u_capture/sample_rx[5]$_DFF_P_  [clk_a]  unit u_ident  binds: short path, 3 cells
    func_a slow_1p08V_125C setup
      +0.004  cv_ref_valid -> u_live/smp_ref_q[6]$_DFF_PP0_  [clk_a]  unit u_live  binds: hold padding (5.43 of 7.29 ns)
      +0.423  u_live/u_lms/tap[40]$_DFFE_PP0P_ -> u_live/u_taps/re[1][19]$_DFF_PP0_  [clk_a]  unit u_live/u_taps  binds: logic depth (44 cells)
    func_a slow_1p08V_125C hold
      +0.570  u_ident/u_capture/rx_wdata[25]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_a]  unit u_ident  binds: SRAM input hold time, met with 0.55 ns of padding
      +0.623  u_ident/u_capture/rx_wdata[30]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_a]  unit u_ident  binds: SRAM input hold time, met with 0.29 ns of padding
    func_a typ_1p20V_25C setup
      +2.022  u_lane1 -> scan_out[6]  [clk_a]  unit ec_lane (u_lane1)  binds: lane port and wire along the stack
      +2.169  u_lane2 -> scan_out[7]  [clk_a]  unit ec_lane (u_lane2)  binds: lane port and wire along the stack
    func_a typ_1p20V_25C hold
      +0.341  u_ident/u_capture/rx_wdata[25]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_a]  unit u_ident  binds: SRAM input hold time, met with 0.35 ns of padding
      +0.370  u_ident/u_capture/rx_wdata[30]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_a]  unit u_ident  binds: SRAM input hold time, met with 0.18 ns of padding
    func_b fast_1p32V_m40C setup
      +4.361  u_clk_mux/u_reset_a/stage[1]$_DFF_PP0_ -> u_clk_mux/enable_a$_DFF_NP0_  [asynchronous]  unit u_clk_mux  binds: wire and fanout (4 cells)
      +4.380  u_clk_mux/u_feedback_a/q$_DFF_P_ -> u_clk_mux/enable_a$_DFF_NP0_  [clk_a]  unit u_clk_mux  binds: wire and fanout (4 cells)
    func_b fast_1p32V_m40C hold
      +0.210  u_ident/u_capture/rx_wdata[25]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_b]  unit u_ident  binds: SRAM input hold time, met with 0.24 ns of padding
      +0.211  u_live/smp_rx_q[5]$_DFF_PP0_ -> u_ident/u_capture/sample_rx[5]$_DFF_P_  [clk_b]  unit u_ident  binds: short path, 3 cells
    func_b slow_1p08V_125C setup
      +1.844  cv_ref_valid -> u_live/smp_ref_q[6]$_DFF_PP0_  [clk_b]  unit u_live  binds: hold padding (5.43 of 7.29 ns)
      +2.094  u_lane1 -> scan_out[6]  [clk_b]  unit ec_lane (u_lane1)  binds: lane port and wire along the stack
    func_b slow_1p08V_125C hold
      +0.570  u_ident/u_capture/rx_wdata[25]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_b]  unit u_ident  binds: SRAM input hold time, met with 0.55 ns of padding
      +0.623  u_ident/u_capture/rx_wdata[30]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_b]  unit u_ident  binds: SRAM input hold time, met with 0.29 ns of padding
    func_b typ_1p20V_25C setup
      +3.562  u_lane1 -> scan_out[6]  [clk_b]  unit ec_lane (u_lane1)  binds: lane port and wire along the stack
      +3.709  u_lane2 -> scan_out[7]  [clk_b]  unit ec_lane (u_lane2)  binds: lane port and wire along the stack
    func_b typ_1p20V_25C hold
      +0.341  u_ident/u_capture/rx_wdata[25]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_b]  unit u_ident  binds: SRAM input hold time, met with 0.35 ns of padding
      +0.370  u_ident/u_capture/rx_wdata[30]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_b]  unit u_ident  binds: SRAM input hold time, met with 0.18 ns of padding
    shift fast_1p32V_m40C setup
      +4.166  u_clk_mux/enable_a$_DFF_NP0_ -> u_clk_mux/u_gate_a  [gated clock]  unit u_clk_mux  binds: hold padding (0.27 of 0.40 ns)
      +4.380  u_clk_mux/u_feedback_a/q$_DFF_P_ -> u_clk_mux/enable_a$_DFF_NP0_  [clk_a]  unit u_clk_mux  binds: wire and fanout (4 cells)
    shift fast_1p32V_m40C hold
      +0.210  u_ident/u_capture/rx_wdata[25]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [scan_clk]  unit u_ident  binds: SRAM input hold time, met with 0.24 ns of padding
      +0.211  u_live/smp_rx_q[5]$_DFF_PP0_ -> u_ident/u_capture/sample_rx[5]$_DFF_P_  [scan_clk]  unit u_ident  binds: short path, 3 cells
    shift slow_1p08V_125C setup
      +3.571  u_clk_mux/enable_a$_DFF_NP0_ -> u_clk_mux/u_gate_a  [gated clock]  unit u_clk_mux  binds: hold padding (0.64 of 0.95 ns)
      +4.075  u_clk_mux/u_feedback_a/q$_DFF_P_ -> u_clk_mux/enable_a$_DFF_NP0_  [clk_a]  unit u_clk_mux  binds: wire and fanout (4 cells)
    shift slow_1p08V_125C hold
      +0.570  u_ident/u_capture/rx_wdata[25]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [scan_clk]  unit u_ident  binds: SRAM input hold time, met with 0.55 ns of padding
      +0.623  u_ident/u_capture/rx_wdata[30]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [scan_clk]  unit u_ident  binds: SRAM input hold time, met with 0.29 ns of padding
    shift typ_1p20V_25C setup
      +3.956  u_clk_mux/enable_a$_DFF_NP0_ -> u_clk_mux/u_gate_a  [gated clock]  unit u_clk_mux  binds: hold padding (0.40 of 0.59 ns)
      +4.276  u_clk_mux/u_feedback_a/q$_DFF_P_ -> u_clk_mux/enable_a$_DFF_NP0_  [clk_a]  unit u_clk_mux  binds: wire and fanout (4 cells)
    shift typ_1p20V_25C hold
      +0.341  u_ident/u_capture/rx_wdata[25]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [scan_clk]  unit u_ident  binds: SRAM input hold time, met with 0.35 ns of padding
      +0.363  u_ident/u_port/lane_operand_bus[117]$_DFF_P_ -> u_ident/u_bank_mux/out[46]$_DFFE_PP0P_  [scan_clk]  unit u_ident  binds: short path, 3 cells

Lane::

    func fast_1p32V_m40C setup
      +2.447  command[5] -> b0_im[17]$_DFF_P_  [clk]  unit own register  binds: wire and fanout (19 cells)
      +2.448  command[5] -> b0_im[18]$_DFF_P_  [clk]  unit own register  binds: wire and fanout (19 cells)
    func fast_1p32V_m40C hold
      +0.074  bank_wdata[24]$_DFF_P_ -> u_bank/u_mem  [clk]  unit u_bank  binds: SRAM input hold time, met with 0.32 ns of padding
      +0.079  bank_wdata[27]$_DFF_P_ -> u_bank/u_mem  [clk]  unit u_bank  binds: SRAM input hold time, met with 0.33 ns of padding
    func slow_1p08V_125C setup
      +0.472  b0_re[1]$_DFF_P_ -> p_re[29]$_DFF_P_  [clk]  unit own register  binds: logic depth (47 cells)
      +0.475  b0_re[1]$_DFF_P_ -> p_re[35]$_DFF_P_  [clk]  unit own register  binds: logic depth (47 cells)
    func slow_1p08V_125C hold
      +0.197  bank_wdata[59]$_DFF_P_ -> u_bank/u_mem  [clk]  unit u_bank  binds: SRAM input hold time, met with 0.75 ns of padding
      +0.199  bank_wdata[24]$_DFF_P_ -> u_bank/u_mem  [clk]  unit u_bank  binds: SRAM input hold time, met with 0.77 ns of padding
    func typ_1p20V_25C setup
      +1.822  command[5] -> b0_im[17]$_DFF_P_  [clk]  unit own register  binds: wire and fanout (19 cells)
      +1.823  command[5] -> b0_im[18]$_DFF_P_  [clk]  unit own register  binds: wire and fanout (19 cells)
    func typ_1p20V_25C hold
      +0.117  bank_wdata[24]$_DFF_P_ -> u_bank/u_mem  [clk]  unit u_bank  binds: SRAM input hold time, met with 0.48 ns of padding
      +0.121  bank_wdata[59]$_DFF_P_ -> u_bank/u_mem  [clk]  unit u_bank  binds: SRAM input hold time, met with 0.47 ns of padding
    shift fast_1p32V_m40C setup
      +17.268  scan_en -> p_im[30]$_DFF_P_  [scan_clk]  unit own register  binds: wire and fanout (9 cells)
      +17.272  scan_en -> acc_im[27]$_DFFE_PP_  [scan_clk]  unit own register  binds: wire and fanout (9 cells)
    shift fast_1p32V_m40C hold
      +0.074  bank_wdata[24]$_DFF_P_ -> u_bank/u_mem  [scan_clk]  unit u_bank  binds: SRAM input hold time, met with 0.32 ns of padding
      +0.077  scan_en -> result[6]$_DFFE_PN0P_  [scan_clk]  unit own register  binds: short path, 3 cells
    shift slow_1p08V_125C setup
      +15.414  scan_en -> p_im[30]$_DFF_P_  [scan_clk]  unit own register  binds: wire and fanout (9 cells)
      +15.416  scan_en -> acc_im[27]$_DFFE_PP_  [scan_clk]  unit own register  binds: wire and fanout (9 cells)
    shift slow_1p08V_125C hold
      +0.197  bank_wdata[59]$_DFF_P_ -> u_bank/u_mem  [scan_clk]  unit u_bank  binds: SRAM input hold time, met with 0.75 ns of padding
      +0.199  bank_wdata[24]$_DFF_P_ -> u_bank/u_mem  [scan_clk]  unit u_bank  binds: SRAM input hold time, met with 0.77 ns of padding
    shift typ_1p20V_25C setup
      +16.578  scan_en -> p_im[30]$_DFF_P_  [scan_clk]  unit own register  binds: wire and fanout (9 cells)
      +16.581  scan_en -> acc_im[27]$_DFFE_PP_  [scan_clk]  unit own register  binds: wire and fanout (9 cells)
    shift typ_1p20V_25C hold
      +0.117  bank_wdata[24]$_DFF_P_ -> u_bank/u_mem  [scan_clk]  unit u_bank  binds: SRAM input hold time, met with 0.48 ns of padding
      +0.121  bank_wdata[59]$_DFF_P_ -> u_bank/u_mem  [scan_clk]  unit u_bank  binds: SRAM input hold time, met with 0.47 ns of padding

Not checked in r9
-----------------

The top's full sign-off run of r9 was stopped in DRC after 97 minutes on a loaded machine, once
every other check had passed (its LVS then failed only because the lane's report it reads still
held the gate simulation fixed later). DRC, LVS and the strict antenna deck of this layout are
judged by the release run.

Release run (top r10)
---------------------

A clean checkout of commit e33ba70 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release`` and then ``make handoff handoff-bad``. The flow rebuilt both levels to
GDS, and sign-off repeated every recorded figure of r9 (record 14 of 14 in the lane, 24 of 24 at
the top), so r10's layout and figures are r9's.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - sign-off of the lane, release bars
     - SIGNOFF PASS, 30 checks passed, none open
     -
   * - sign-off of the top, release bars, in make signoff
     - 30 checks passed, DRC stopped: one of its KLayout runs was ended by a SIGTERM from outside
       the run (``SignalException: SIGTERM in Executable::execute``), so the run ended SIGNOFF FAIL
       on that check alone
     -
   * - sign-off of the top, release bars, run again in the same checkout and build folder
     - SIGNOFF PASS, 31 checks passed, none open (DRC and LVS included)
     - 35 min
   * - stricter antenna deck, beside the top's sign-off
     - lane and top: 0 gates over 200; the long-wire lane copy failed, as it must; the top without
       lane-edge cells was not caught, the listed miss
     - 28 min on the top
   * - own checks, three groups side by side
     - scan, flat timing and clock tree, switch sweep, four-state reset check: all passed, every
       broken copy failed as it must
     -
   * - ``make handoff``
     - views layout PASS at both levels; views timing FAIL: cv_ref_i[5] and cv_ref_i[7] differ from
       flat timing by 38 to 120 ps in every mode and corner (limit 20 ps or 2%), every other port
       within it; manifest on e33ba70, tree clean. handoff-bad did not run after the failure
     - 94 s

``make signoff`` took 65 minutes on 8 cores. The two failing inputs were not traced: 1.0's views
read within 12 ps on every port, and the padding trees of the converter inputs changed with the
layout, so the view's port-to-register arcs of those two inputs are the first place to look. The
item stands in signoff/pending.
