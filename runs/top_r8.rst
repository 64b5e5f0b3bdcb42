Top r8: the release run of both levels from an empty build folder
=================================================================

R8 is the run that release 1.0 names. A clean checkout of commit 9336fb8 with an empty build
folder ran ``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff handoff-bad``. The
flow built the lane and the top from synthesis to GDS at its pinned thread counts, sign-off
judged both levels under the release bars, the stricter antenna deck ran beside the top's
sign-off, and the own checks and the hand-off followed.

The layout is that of r7 with one change: the top's TopMetal1 straps over the lanes are now
supply pins as well as wires, so that the chip can feed every crossing that sign-off's drop
analysis takes as a source. The netlists, extraction, placement and wires are those of r7
byte for byte (runs/repeat.rst gives the hashes), and the DEF differs only in its PINS
section. The GDS is now written without timestamps. A rehearsal of the sign-off on commit
015707c, which already held that change, passed at both levels (lane 30 checks, top 31, the
record check 24 of 24) before r8 was started.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - flow, lane and top from synthesis to GDS, and the routed picture
     - byte-equal to the rehearsal build (top DEF 1cbafac827e5, GDS 199ddddf4fcc; lane DEF
       86f874ede747, GDS 679fd2488ebe)
     - 19 min with the lane's sign-off
   * - sign-off of the lane, release bars
     - SIGNOFF PASS, 30 checks passed, none open
     - (above)
   * - sign-off of the top, release bars
     - SIGNOFF PASS, 31 checks passed, none open (DRC 1,512 s, LVS 1,443 s)
     - 27 min
   * - stricter antenna deck, beside the top's sign-off
     - lane and top: 0 gates over 200; the long-wire lane copy failed at 696.3, as it must;
       the top without lane-edge cells passed (0 over 200), the listed miss
     - 33 min on the top
   * - own checks, three groups side by side
     - scan (top and lane, slow and fast, resets held low), flat timing and clock tree, clock
       switch sweep, four-state reset check: all passed; every broken copy failed as it must
     - 8 min
   * - ``make handoff handoff-bad``
     - views check PASS in func_a and func_b at three corners, both abstracts agree with the
       DEFs; the three broken copies failed as they must; manifest on commit 9336fb8, tree
       clean
     - 75 s

``make signoff`` took 69 minutes 44 seconds in all on 8 cores for sign-off, with the deck and
the flow's broken copy beside it, and exited 0.

Every figure of runs/signoff.csv repeated: the record check passed 24 of 24 items at the top
and all at the lane, and the goals, the die area among them, passed at both levels.

Worst paths
-----------

The five worst setup and hold endpoints of each mode at each corner, from sign-off's timing
reports of r8, as ``scripts/worst_paths.py`` lists them. The unit is the endpoint's (the
startpoint's where the end is a port), and the binding reason is read from the path: hold
cells on the data path, an SRAM at either end, a lane pin, or the number of cells. Slack in ns.

Top::

    func_a fast_1p32V_m40C setup
      +2.802  u_ident/u_cap_ref/rdata[24]$_DFF_P_ -> scan_out[4]  [clk_a]  unit u_ident  binds: wire and fanout (5 cells)
      +2.876  u_lane1 -> scan_out[6]  [clk_a]  unit ec_lane (u_lane1)  binds: lane port and wire along the stack
      +2.905  u_lane2 -> scan_out[7]  [clk_a]  unit ec_lane (u_lane2)  binds: lane port and wire along the stack
      +2.957  u_lane0 -> scan_out[5]  [clk_a]  unit ec_lane (u_lane0)  binds: lane port and wire along the stack
      +3.006  u_handshake_core/state[1]$_DFFE_PP0P_ -> scan_out[1]  [clk_a]  unit u_handshake_core  binds: wire and fanout (5 cells)
    func_a fast_1p32V_m40C hold
      +0.228  u_live/smp_rx_q[10]$_DFF_PP0_ -> u_ident/u_capture/sample_rx[10]$_DFF_P_  [clk_a]  unit u_ident  binds: short path, 3 cells
      +0.234  u_ident/u_capture/rx_wdata[17]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_a]  unit u_ident  binds: SRAM input hold time, met with 0.24 ns of padding
      +0.241  u_live/smp_rx_q[5]$_DFF_PP0_ -> u_ident/u_capture/sample_rx[5]$_DFF_P_  [clk_a]  unit u_ident  binds: short path, 3 cells
      +0.246  u_ident/u_capture/rx_wdata[20]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_a]  unit u_ident  binds: SRAM input hold time, met with 0.12 ns of padding
      +0.249  u_ident/u_capture/rx_wdata[19]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_a]  unit u_ident  binds: SRAM input hold time, met with 0.09 ns of padding
    func_a slow_1p08V_125C setup
      +0.557  u_lane1 -> scan_out[6]  [clk_a]  unit ec_lane (u_lane1)  binds: lane port and wire along the stack
      +0.584  cv_ref_valid -> u_live/smp_ref_i[10]$_DFF_PP0_  [clk_a]  unit u_live  binds: hold padding (6.24 of 6.80 ns)
      +0.626  cv_ref_valid -> u_live/smp_ref_q[5]$_DFF_PP0_  [clk_a]  unit u_live  binds: hold padding (6.37 of 6.74 ns)
      +0.643  cv_ref_valid -> u_live/smp_ref_q[7]$_DFF_PP0_  [clk_a]  unit u_live  binds: hold padding (6.22 of 6.73 ns)
      +0.693  u_lane2 -> scan_out[7]  [clk_a]  unit ec_lane (u_lane2)  binds: lane port and wire along the stack
    func_a slow_1p08V_125C hold
      +0.653  u_ident/u_capture/rx_wdata[17]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_a]  unit u_ident  binds: SRAM input hold time, met with 0.56 ns of padding
      +0.686  u_ident/u_capture/rx_wdata[20]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_a]  unit u_ident  binds: SRAM input hold time, met with 0.29 ns of padding
      +0.701  u_live/smp_ref_q[8]$_DFF_PP0_ -> u_live/u_delay_line/u_delay/u_sram  [clk_a]  unit u_live/u_delay_line  binds: SRAM input hold time, met with 0.77 ns of padding
      +0.712  u_ident/u_capture/rx_wdata[21]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_a]  unit u_ident  binds: SRAM input hold time, met with 0.28 ns of padding
      +0.722  u_ident/u_capture/rx_wdata[27]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_a]  unit u_ident  binds: SRAM input hold time, met with 0.81 ns of padding
    func_a typ_1p20V_25C setup
      +2.023  u_lane1 -> scan_out[6]  [clk_a]  unit ec_lane (u_lane1)  binds: lane port and wire along the stack
      +2.047  u_ident/u_cap_ref/rdata[24]$_DFF_P_ -> scan_out[4]  [clk_a]  unit u_ident  binds: wire and fanout (5 cells)
      +2.091  u_lane2 -> scan_out[7]  [clk_a]  unit ec_lane (u_lane2)  binds: lane port and wire along the stack
      +2.159  u_lane0 -> scan_out[5]  [clk_a]  unit ec_lane (u_lane0)  binds: lane port and wire along the stack
      +2.238  u_handshake_core/state[1]$_DFFE_PP0P_ -> scan_out[1]  [clk_a]  unit u_handshake_core  binds: wire and fanout (5 cells)
    func_a typ_1p20V_25C hold
      +0.385  u_ident/u_capture/rx_wdata[17]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_a]  unit u_ident  binds: SRAM input hold time, met with 0.35 ns of padding
      +0.405  u_ident/u_capture/rx_wdata[20]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_a]  unit u_ident  binds: SRAM input hold time, met with 0.18 ns of padding
      +0.411  u_live/smp_rx_q[10]$_DFF_PP0_ -> u_ident/u_capture/sample_rx[10]$_DFF_P_  [clk_a]  unit u_ident  binds: short path, 3 cells
      +0.418  u_ident/u_capture/rx_wdata[21]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_a]  unit u_ident  binds: SRAM input hold time, met with 0.18 ns of padding
      +0.423  u_ident/u_capture/rx_wdata[19]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_a]  unit u_ident  binds: SRAM input hold time, met with 0.13 ns of padding
    func_b fast_1p32V_m40C setup
      +4.323  u_ident/u_cap_ref/rdata[24]$_DFF_P_ -> scan_out[4]  [clk_b]  unit u_ident  binds: wire and fanout (5 cells)
      +4.354  u_clk_mux/u_reset_a/stage[1]$_DFF_PP0_ -> u_clk_mux/enable_a$_DFF_NP0_  [asynchronous]  unit u_clk_mux  binds: wire and fanout (4 cells)
      +4.375  u_clk_mux/u_select_a/q$_DFF_P_ -> u_clk_mux/enable_a$_DFF_NP0_  [clk_a]  unit u_clk_mux  binds: wire and fanout (4 cells)
      +4.397  u_lane1 -> scan_out[6]  [clk_b]  unit ec_lane (u_lane1)  binds: lane port and wire along the stack
      +4.427  u_lane2 -> scan_out[7]  [clk_b]  unit ec_lane (u_lane2)  binds: lane port and wire along the stack
    func_b fast_1p32V_m40C hold
      +0.228  u_live/smp_rx_q[10]$_DFF_PP0_ -> u_ident/u_capture/sample_rx[10]$_DFF_P_  [clk_b]  unit u_ident  binds: short path, 3 cells
      +0.234  u_ident/u_capture/rx_wdata[17]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_b]  unit u_ident  binds: SRAM input hold time, met with 0.24 ns of padding
      +0.241  u_live/smp_rx_q[5]$_DFF_PP0_ -> u_ident/u_capture/sample_rx[5]$_DFF_P_  [clk_b]  unit u_ident  binds: short path, 3 cells
      +0.246  u_ident/u_capture/rx_wdata[20]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_b]  unit u_ident  binds: SRAM input hold time, met with 0.12 ns of padding
      +0.249  u_ident/u_capture/rx_wdata[19]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_b]  unit u_ident  binds: SRAM input hold time, met with 0.09 ns of padding
    func_b slow_1p08V_125C setup
      +2.076  u_lane1 -> scan_out[6]  [clk_b]  unit ec_lane (u_lane1)  binds: lane port and wire along the stack
      +2.212  u_lane2 -> scan_out[7]  [clk_b]  unit ec_lane (u_lane2)  binds: lane port and wire along the stack
      +2.274  u_ident/u_cap_ref/rdata[24]$_DFF_P_ -> scan_out[4]  [clk_b]  unit u_ident  binds: wire and fanout (5 cells)
      +2.301  u_lane0 -> scan_out[5]  [clk_b]  unit ec_lane (u_lane0)  binds: lane port and wire along the stack
      +2.428  u_handshake_core/state[1]$_DFFE_PP0P_ -> scan_out[1]  [clk_b]  unit u_handshake_core  binds: wire and fanout (5 cells)
    func_b slow_1p08V_125C hold
      +0.653  u_ident/u_capture/rx_wdata[17]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_b]  unit u_ident  binds: SRAM input hold time, met with 0.56 ns of padding
      +0.686  u_ident/u_capture/rx_wdata[20]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_b]  unit u_ident  binds: SRAM input hold time, met with 0.29 ns of padding
      +0.701  u_live/smp_ref_q[8]$_DFF_PP0_ -> u_live/u_delay_line/u_delay/u_sram  [clk_b]  unit u_live/u_delay_line  binds: SRAM input hold time, met with 0.77 ns of padding
      +0.712  u_ident/u_capture/rx_wdata[21]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_b]  unit u_ident  binds: SRAM input hold time, met with 0.28 ns of padding
      +0.722  u_ident/u_capture/rx_wdata[27]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_b]  unit u_ident  binds: SRAM input hold time, met with 0.81 ns of padding
    func_b typ_1p20V_25C setup
      +3.543  u_lane1 -> scan_out[6]  [clk_b]  unit ec_lane (u_lane1)  binds: lane port and wire along the stack
      +3.567  u_ident/u_cap_ref/rdata[24]$_DFF_P_ -> scan_out[4]  [clk_b]  unit u_ident  binds: wire and fanout (5 cells)
      +3.611  u_lane2 -> scan_out[7]  [clk_b]  unit ec_lane (u_lane2)  binds: lane port and wire along the stack
      +3.678  u_lane0 -> scan_out[5]  [clk_b]  unit ec_lane (u_lane0)  binds: lane port and wire along the stack
      +3.757  u_handshake_core/state[1]$_DFFE_PP0P_ -> scan_out[1]  [clk_b]  unit u_handshake_core  binds: wire and fanout (5 cells)
    func_b typ_1p20V_25C hold
      +0.385  u_ident/u_capture/rx_wdata[17]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_b]  unit u_ident  binds: SRAM input hold time, met with 0.35 ns of padding
      +0.405  u_ident/u_capture/rx_wdata[20]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_b]  unit u_ident  binds: SRAM input hold time, met with 0.18 ns of padding
      +0.411  u_live/smp_rx_q[10]$_DFF_PP0_ -> u_ident/u_capture/sample_rx[10]$_DFF_P_  [clk_b]  unit u_ident  binds: short path, 3 cells
      +0.418  u_ident/u_capture/rx_wdata[21]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_b]  unit u_ident  binds: SRAM input hold time, met with 0.18 ns of padding
      +0.423  u_ident/u_capture/rx_wdata[19]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [clk_b]  unit u_ident  binds: SRAM input hold time, met with 0.13 ns of padding
    shift fast_1p32V_m40C setup
      +4.170  u_clk_mux/enable_a$_DFF_NP0_ -> u_clk_mux/u_gate_a  [gated clock]  unit u_clk_mux  binds: hold padding (0.26 of 0.39 ns)
      +4.375  u_clk_mux/u_select_a/q$_DFF_P_ -> u_clk_mux/enable_a$_DFF_NP0_  [clk_a]  unit u_clk_mux  binds: wire and fanout (4 cells)
      +5.687  u_clk_mux/enable_b$_DFF_NP0_ -> u_clk_mux/u_gate_b  [gated clock]  unit u_clk_mux  binds: hold padding (0.27 of 0.40 ns)
      +5.881  u_clk_mux/u_select_b/q$_DFF_P_ -> u_clk_mux/enable_b$_DFF_NP0_  [clk_b]  unit u_clk_mux  binds: wire and fanout (4 cells)
      +9.022  u_clk_mux/u_reset_a/stage[0]$_DFF_PP0_ -> u_clk_mux/u_reset_a/stage[1]$_DFF_PP0_  [clk_a]  unit u_clk_mux  binds: hold padding (0.25 of 0.39 ns)
    shift fast_1p32V_m40C hold
      +0.183  u_ident/u_stream/u_cubic/i1[9]$_DFF_P_ -> u_ident/u_stream/tap_0[22]$_DFF_P_  [scan_clk]  unit u_ident  binds: short path, 3 cells
      +0.198  u_core_regs/win_addr[8]$_DFFE_PP0P_ -> u_core_regs/sweeps[2]$_DFFE_PP0P_  [scan_clk]  unit u_core_regs  binds: short path, 3 cells
      +0.211  cv_ref_i[9] -> u_live/smp_ref_i[9]$_DFF_PP0_  [scan_clk]  unit u_live  binds: hold padding (1.09 of 1.24 ns)
      +0.218  cv_ref_i[7] -> u_live/smp_ref_i[7]$_DFF_PP0_  [scan_clk]  unit u_live  binds: hold padding (1.08 of 1.24 ns)
      +0.224  u_live/u_tracker/step[19]$_DFF_PP0_ -> u_core_regs/bulk_b[4]$_DFFE_PP0P_  [scan_clk]  unit u_core_regs  binds: short path, 4 cells
    shift slow_1p08V_125C setup
      +3.580  u_clk_mux/enable_a$_DFF_NP0_ -> u_clk_mux/u_gate_a  [gated clock]  unit u_clk_mux  binds: hold padding (0.64 of 0.94 ns)
      +4.062  u_clk_mux/u_select_a/q$_DFF_P_ -> u_clk_mux/enable_a$_DFF_NP0_  [clk_a]  unit u_clk_mux  binds: wire and fanout (4 cells)
      +5.076  u_clk_mux/enable_b$_DFF_NP0_ -> u_clk_mux/u_gate_b  [gated clock]  unit u_clk_mux  binds: hold padding (0.65 of 0.97 ns)
      +5.537  u_clk_mux/u_select_b/q$_DFF_P_ -> u_clk_mux/enable_b$_DFF_NP0_  [clk_b]  unit u_clk_mux  binds: wire and fanout (4 cells)
      +8.393  u_clk_mux/u_reset_a/stage[0]$_DFF_PP0_ -> u_clk_mux/u_reset_a/stage[1]$_DFF_PP0_  [clk_a]  unit u_clk_mux  binds: hold padding (0.61 of 0.93 ns)
    shift slow_1p08V_125C hold
      +0.570  u_core_regs/win_addr[8]$_DFFE_PP0P_ -> u_core_regs/sweeps[2]$_DFFE_PP0P_  [scan_clk]  unit u_core_regs  binds: short path, 3 cells
      +0.572  u_ident/u_stream/u_cubic/i1[9]$_DFF_P_ -> u_ident/u_stream/tap_0[22]$_DFF_P_  [scan_clk]  unit u_ident  binds: short path, 3 cells
      +0.622  u_live/u_tracker/step[19]$_DFF_PP0_ -> u_core_regs/bulk_b[4]$_DFFE_PP0P_  [scan_clk]  unit u_core_regs  binds: short path, 4 cells
      +0.643  u_live/u_farrow/y[1][6]$_DFF_PP0_ -> u_live/u_farrow/y[1][8]$_DFF_PP0_  [scan_clk]  unit u_live/u_farrow  binds: short path, 4 cells
      +0.653  u_ident/u_capture/rx_wdata[17]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [scan_clk]  unit u_ident  binds: SRAM input hold time, met with 0.56 ns of padding
    shift typ_1p20V_25C setup
      +3.961  u_clk_mux/enable_a$_DFF_NP0_ -> u_clk_mux/u_gate_a  [gated clock]  unit u_clk_mux  binds: hold padding (0.40 of 0.58 ns)
      +4.268  u_clk_mux/u_select_a/q$_DFF_P_ -> u_clk_mux/enable_a$_DFF_NP0_  [clk_a]  unit u_clk_mux  binds: wire and fanout (4 cells)
      +5.471  u_clk_mux/enable_b$_DFF_NP0_ -> u_clk_mux/u_gate_b  [gated clock]  unit u_clk_mux  binds: hold padding (0.40 of 0.60 ns)
      +5.761  u_clk_mux/u_select_b/q$_DFF_P_ -> u_clk_mux/enable_b$_DFF_NP0_  [clk_b]  unit u_clk_mux  binds: wire and fanout (4 cells)
      +8.798  u_clk_mux/u_reset_a/stage[0]$_DFF_PP0_ -> u_clk_mux/u_reset_a/stage[1]$_DFF_PP0_  [clk_a]  unit u_clk_mux  binds: hold padding (0.38 of 0.58 ns)
    shift typ_1p20V_25C hold
      +0.323  u_ident/u_stream/u_cubic/i1[9]$_DFF_P_ -> u_ident/u_stream/tap_0[22]$_DFF_P_  [scan_clk]  unit u_ident  binds: short path, 3 cells
      +0.335  u_core_regs/win_addr[8]$_DFFE_PP0P_ -> u_core_regs/sweeps[2]$_DFFE_PP0P_  [scan_clk]  unit u_core_regs  binds: short path, 3 cells
      +0.373  u_live/u_tracker/step[19]$_DFF_PP0_ -> u_core_regs/bulk_b[4]$_DFFE_PP0P_  [scan_clk]  unit u_core_regs  binds: short path, 4 cells
      +0.382  u_live/u_farrow/y[1][6]$_DFF_PP0_ -> u_live/u_farrow/y[1][8]$_DFF_PP0_  [scan_clk]  unit u_live/u_farrow  binds: short path, 4 cells
      +0.385  u_ident/u_capture/rx_wdata[17]$_DFFE_PP_ -> u_ident/u_cap_rx/u_mem  [scan_clk]  unit u_ident  binds: SRAM input hold time, met with 0.35 ns of padding

Lane::

    func fast_1p32V_m40C setup
      +2.537  command[5] -> b0_im[13]$_DFFE_PP_  [clk]  unit own register  binds: wire and fanout (16 cells)
      +2.542  command[5] -> b0_im[17]$_DFFE_PP_  [clk]  unit own register  binds: wire and fanout (13 cells)
      +2.547  command[5] -> b0_im[18]$_DFFE_PP_  [clk]  unit own register  binds: wire and fanout (13 cells)
      +2.572  command[5] -> b0_im[16]$_DFFE_PP_  [clk]  unit own register  binds: wire and fanout (13 cells)
      +2.579  command[5] -> b0_im[15]$_DFFE_PP_  [clk]  unit own register  binds: wire and fanout (15 cells)
    func fast_1p32V_m40C hold
      +0.059  bank_wdata[63]$_DFF_P_ -> u_bank/u_mem  [clk]  unit u_bank  binds: SRAM input hold time, met with 0.25 ns of padding
      +0.070  bank_wdata[57]$_DFF_P_ -> u_bank/u_mem  [clk]  unit u_bank  binds: SRAM input hold time, met with 0.32 ns of padding
      +0.072  bank_address[1]$_DFF_P_ -> u_bank/u_mem  [clk]  unit u_bank  binds: SRAM input hold time, met with 0.13 ns of padding
      +0.075  command[20] -> s0_address[5]$_DFF_P_  [clk]  unit own register  binds: short path, 2 cells
      +0.078  bank_wdata[55]$_DFF_P_ -> u_bank/u_mem  [clk]  unit u_bank  binds: SRAM input hold time, met with 0.33 ns of padding
    func slow_1p08V_125C setup
      +0.858  b0_re[3]$_DFFE_PP_ -> p_re[34]$_DFFE_PP_  [clk]  unit own register  binds: logic depth (43 cells)
      +0.860  b0_re[3]$_DFFE_PP_ -> p_re[32]$_DFFE_PP_  [clk]  unit own register  binds: logic depth (43 cells)
      +0.862  b0_re[3]$_DFFE_PP_ -> p_im[32]$_DFFE_PP_  [clk]  unit own register  binds: logic depth (41 cells)
      +0.874  b0_re[3]$_DFFE_PP_ -> p_im[26]$_DFFE_PP_  [clk]  unit own register  binds: logic depth (41 cells)
      +0.885  b0_re[3]$_DFFE_PP_ -> p_re[28]$_DFFE_PP_  [clk]  unit own register  binds: logic depth (42 cells)
    func slow_1p08V_125C hold
      +0.169  bank_wdata[63]$_DFF_P_ -> u_bank/u_mem  [clk]  unit u_bank  binds: SRAM input hold time, met with 0.59 ns of padding
      +0.176  bank_wdata[57]$_DFF_P_ -> u_bank/u_mem  [clk]  unit u_bank  binds: SRAM input hold time, met with 0.77 ns of padding
      +0.196  bank_wdata[55]$_DFF_P_ -> u_bank/u_mem  [clk]  unit u_bank  binds: SRAM input hold time, met with 0.78 ns of padding
      +0.208  bank_wdata[15]$_DFF_P_ -> u_bank/u_mem  [clk]  unit u_bank  binds: SRAM input hold time, met with 0.78 ns of padding
      +0.213  bank_wdata[61]$_DFF_P_ -> u_bank/u_mem  [clk]  unit u_bank  binds: SRAM input hold time, met with 0.68 ns of padding
    func typ_1p20V_25C setup
      +1.968  command[5] -> b0_im[18]$_DFFE_PP_  [clk]  unit own register  binds: wire and fanout (13 cells)
      +1.972  command[5] -> b0_im[13]$_DFFE_PP_  [clk]  unit own register  binds: wire and fanout (15 cells)
      +1.972  command[5] -> b0_im[17]$_DFFE_PP_  [clk]  unit own register  binds: wire and fanout (13 cells)
      +2.000  command[5] -> b0_im[16]$_DFFE_PP_  [clk]  unit own register  binds: wire and fanout (13 cells)
      +2.020  command[5] -> b0_im[12]$_DFFE_PP_  [clk]  unit own register  binds: wire and fanout (14 cells)
    func typ_1p20V_25C hold
      +0.099  bank_wdata[63]$_DFF_P_ -> u_bank/u_mem  [clk]  unit u_bank  binds: SRAM input hold time, met with 0.37 ns of padding
      +0.108  bank_wdata[57]$_DFF_P_ -> u_bank/u_mem  [clk]  unit u_bank  binds: SRAM input hold time, met with 0.48 ns of padding
      +0.120  bank_wdata[55]$_DFF_P_ -> u_bank/u_mem  [clk]  unit u_bank  binds: SRAM input hold time, met with 0.49 ns of padding
      +0.127  bank_wdata[61]$_DFF_P_ -> u_bank/u_mem  [clk]  unit u_bank  binds: SRAM input hold time, met with 0.42 ns of padding
      +0.128  bank_wdata[15]$_DFF_P_ -> u_bank/u_mem  [clk]  unit u_bank  binds: SRAM input hold time, met with 0.49 ns of padding
    shift fast_1p32V_m40C setup
      +17.260  scan_en -> p_im[19]$_DFFE_PP_  [scan_clk]  unit own register  binds: wire and fanout (8 cells)
      +17.261  scan_en -> p_im[22]$_DFFE_PP_  [scan_clk]  unit own register  binds: wire and fanout (8 cells)
      +17.261  scan_en -> p_im[21]$_DFFE_PP_  [scan_clk]  unit own register  binds: wire and fanout (8 cells)
      +17.261  scan_en -> p_im[18]$_DFFE_PP_  [scan_clk]  unit own register  binds: wire and fanout (8 cells)
      +17.262  scan_en -> p_im[15]$_DFFE_PP_  [scan_clk]  unit own register  binds: wire and fanout (8 cells)
    shift fast_1p32V_m40C hold
      +0.059  bank_wdata[63]$_DFF_P_ -> u_bank/u_mem  [scan_clk]  unit u_bank  binds: SRAM input hold time, met with 0.25 ns of padding
      +0.070  bank_wdata[57]$_DFF_P_ -> u_bank/u_mem  [scan_clk]  unit u_bank  binds: SRAM input hold time, met with 0.32 ns of padding
      +0.072  bank_address[1]$_DFF_P_ -> u_bank/u_mem  [scan_clk]  unit u_bank  binds: SRAM input hold time, met with 0.13 ns of padding
      +0.075  command[20] -> s0_address[5]$_DFF_P_  [scan_clk]  unit own register  binds: short path, 2 cells
      +0.078  bank_wdata[55]$_DFF_P_ -> u_bank/u_mem  [scan_clk]  unit u_bank  binds: SRAM input hold time, met with 0.33 ns of padding
    shift slow_1p08V_125C setup
      +15.292  scan_en -> p_im[19]$_DFFE_PP_  [scan_clk]  unit own register  binds: wire and fanout (8 cells)
      +15.292  scan_en -> p_im[22]$_DFFE_PP_  [scan_clk]  unit own register  binds: wire and fanout (8 cells)
      +15.293  scan_en -> p_im[21]$_DFFE_PP_  [scan_clk]  unit own register  binds: wire and fanout (8 cells)
      +15.293  scan_en -> p_im[18]$_DFFE_PP_  [scan_clk]  unit own register  binds: wire and fanout (8 cells)
      +15.294  scan_en -> p_im[15]$_DFFE_PP_  [scan_clk]  unit own register  binds: wire and fanout (8 cells)
    shift slow_1p08V_125C hold
      +0.169  bank_wdata[63]$_DFF_P_ -> u_bank/u_mem  [scan_clk]  unit u_bank  binds: SRAM input hold time, met with 0.59 ns of padding
      +0.176  bank_wdata[57]$_DFF_P_ -> u_bank/u_mem  [scan_clk]  unit u_bank  binds: SRAM input hold time, met with 0.77 ns of padding
      +0.196  bank_wdata[55]$_DFF_P_ -> u_bank/u_mem  [scan_clk]  unit u_bank  binds: SRAM input hold time, met with 0.78 ns of padding
      +0.208  bank_wdata[15]$_DFF_P_ -> u_bank/u_mem  [scan_clk]  unit u_bank  binds: SRAM input hold time, met with 0.78 ns of padding
      +0.213  bank_wdata[61]$_DFF_P_ -> u_bank/u_mem  [scan_clk]  unit u_bank  binds: SRAM input hold time, met with 0.68 ns of padding
    shift typ_1p20V_25C setup
      +16.530  scan_en -> p_im[19]$_DFFE_PP_  [scan_clk]  unit own register  binds: wire and fanout (8 cells)
      +16.530  scan_en -> p_im[22]$_DFFE_PP_  [scan_clk]  unit own register  binds: wire and fanout (8 cells)
      +16.531  scan_en -> p_im[21]$_DFFE_PP_  [scan_clk]  unit own register  binds: wire and fanout (8 cells)
      +16.531  scan_en -> p_im[18]$_DFFE_PP_  [scan_clk]  unit own register  binds: wire and fanout (8 cells)
      +16.531  scan_en -> p_im[15]$_DFFE_PP_  [scan_clk]  unit own register  binds: wire and fanout (8 cells)
    shift typ_1p20V_25C hold
      +0.099  bank_wdata[63]$_DFF_P_ -> u_bank/u_mem  [scan_clk]  unit u_bank  binds: SRAM input hold time, met with 0.37 ns of padding
      +0.108  bank_wdata[57]$_DFF_P_ -> u_bank/u_mem  [scan_clk]  unit u_bank  binds: SRAM input hold time, met with 0.48 ns of padding
      +0.120  bank_wdata[55]$_DFF_P_ -> u_bank/u_mem  [scan_clk]  unit u_bank  binds: SRAM input hold time, met with 0.49 ns of padding
      +0.127  bank_wdata[61]$_DFF_P_ -> u_bank/u_mem  [scan_clk]  unit u_bank  binds: SRAM input hold time, met with 0.42 ns of padding
      +0.128  bank_wdata[15]$_DFF_P_ -> u_bank/u_mem  [scan_clk]  unit u_bank  binds: SRAM input hold time, met with 0.49 ns of padding

What binds:

- Setup in func_a at the slow corner is bound by two kinds of path. The worst (+0.557 ns) runs
  from lane 1's last chain flop out of its scan_out pin, down the lane stack and across to the
  scan_out[6] pin on the south edge, which only the functional mode's output budget times.
  The next three (+0.584 to +0.643 ns) are cv_ref_valid into the reference sample registers,
  where 6.2 ns of the 6.8 ns path is the shift hold padding (runs/port_padding.rst).
- func_b has 3.3 ns more period and keeps 2 ns or more on the same paths. Typical and fast
  corners keep 2 ns or more everywhere.
- Hold at the top binds at the SRAM inputs (the capture RAM's write data, the delay line's
  write data), met with 0.1 to 0.8 ns of padding, and at short register-to-register paths in
  identification and the core registers, which keep +0.183 ns in shift at the fast corner.
- Shift setup binds only in the clock mux's enable paths, with 3.6 ns or more.
- In the lane, setup binds in the 18 x 18 multiplier of the multiply-accumulate (43 cells from
  b0_re to p_re, +0.858 ns), and hold at the bank's inputs (+0.059 ns at the fast corner).

What we would try next on the worst:

- Order each chain so that its lane segment comes first and a top flop near the south edge
  drives scan_out. The lane's scan_out then reaches a top flop through a short wire, and the
  scan_out ports are driven from beside their pins. This is a change of the stitching script
  alone.
- For cv_ref_valid, a minimum input delay in shift that the converter macro can guarantee, in
  place of 0, would drop most of the padding. It needs a change of the port limit, so it was
  not made.
- In the lane, a register after the partial products would split the 43 cells of the
  multiplier path over two cycles, at the cost of a cycle of latency in the lane's schedule.
  The lane keeps +0.858 ns, so this is not needed for the release.

Own checks
----------

The figures equal those of r7 and of the records of each check (runs/scan_check.rst,
runs/switch_sweep.rst, runs/own_checks.rst, runs/handoff.rst, runs/antenna.rst):

- flat timing: worst setup +0.488 ns (func_a, slow), worst hold +0.059 ns (inside a lane,
  fast), no failing endpoint; clock insertion up to 2.502 ns and skew 0.216 ns at the slow
  corner;
- scan: 8 chains of 755 to 757 flops, lanes 0, 1 and 2 last in chains 5, 6 and 7, every chain
  exact at both corners with no timing-check violation, and with rst_n and presetn held low;
- switch sweep: 252 switches, no phase below its limit, longest 5.00 cycles of clk_b at
  clk_core (4.85 at the mux output);
- hold padding of the converter inputs unchanged (runs/port_padding.rst).

Not run in r8: the mutants' second draw (``--seed``), and builds at other thread counts.
