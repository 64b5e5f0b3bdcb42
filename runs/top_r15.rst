Top r15 on lane r5: release 2.0's base at 102.4 MHz and 112.64 MHz
=====================================================================

R15 is the base layout of release 2.0: revision 2's function in the RTL (OUT_CLIP, IRQ_ENABLE[3]
and ID.VERSION 2, its 12 registers on the scan chains), release 1.3's outline, pins, pin order and
spare clusters, at least ten spare flops on pclk's tree, and closure in a fourth top mode,
func_a112, and a third lane mode, func112, with clk_a at 1000/112.64 ns. It was built from commit
bc40972 in one build folder at FLOW_CORES=8, and the figures below are sign-off's (`--record`,
without the DRC, LVS, antenna and simulation checks, which the release run makes) and the own
checks' on that build.

.. image:: img/top_r15_routed.png
   :width: 240

What decided
------------

Five builds led to r15, each from synthesis to GDS in three to four minutes. The flow is now told
apart by stage: synthesis, floorplan and placement, and the clock tree with routing can each take
another mode's constraints (flow/flow.mk, "Constraints by stage").

- g1, everything at the grade (synthesis, placement, tree and routing in func_a112 and func112).
  Timing closed at once: top +0.078 ns in func_a112 at the slow corner (u_live/u_lms/tap[58] into
  u_live/u_taps/re[1][18]), lane +0.381 ns. Electrical failed at both levels: one repair buffer of the top
  drove 308.8 fF against 300 fF once extracted, and the lane's repair took the buffer off scan_en
  and hung a scan flop and its own buffers on the bare port net (port_buffers). The repair margin
  went from 10% to 20% of the capacitance limit, and the lane meets a buffer at every signal port as
  the top does (flow/common/port_cells.tcl; only scan_en and scan_in needed one).
- g2: top +0.108 ns, lane +0.458 ns, electrical clean at both levels, but the floorplan check in CI
  failed on the top's starting utilization, 54.15% against 52 +- 2 (the plan allows 53.9% with the
  spares). Mapped at the grade the lane has 7,824 cells against 7,645, and the lane's derived
  outline grew by one row to 809.76 x 461.16 um, which would also have broken 1.3's outline.
  The lane's outline is now fixed at 1.3's (flow/ec_lane/outline.mk), as the top's always was.
- g3 and g4: synthesis at the nominal period. The lane came back to 7,645 cells and 1.3's outline,
  but the top read 54.23% and missed func_a112 by 0.218 ns (57 endpoints, u_ident/u_solver/row[1]
  into u_ident/u_port/lane_operand_bus[12], 60 levels of logic). Against 1.3's own placement,
  rebuilt from a8ab7d9, the top's cells at global placement had grown by 9,849 um2 (rebuffer cells
  4,378 to 4,839, and upsizing) and each lane's by 1,728 um2 at its legal placement, all from the
  floorplan and placement repairs at the grade, not from synthesis.
- r15 (g5): the top is synthesized at the grade, which its identification engine needs and which
  costs 2,700 um2 in the live path; the lane at the nominal period; floorplan and placement repair
  both levels at the nominal period, and the clock tree, its repair and routing at the grade. The
  top starts at 53.79% and the lane at 53.24%, and both levels meet every mode. 1.3's worst path,
  the identification stream into the lane port, which the plan put at about -0.34 ns at the grade,
  keeps +2.79 ns in flat timing (func_a112, slow; token_pipe[9][7] into lane_operand_bus[135] is
  its worst), and the solver's row into the operand port, g4's miss, +0.378 ns.

No RTL was changed for timing, no useful skew was set by hand, and every port latency and the
identification cycles are the locked bench's (2 and 13 cycles; 45,207 cycles at L = 3, 45,212 at
the grade's period).

.. list-table:: Builds
   :header-rows: 1

   * - build
     - synthesis (top, lane)
     - placement
     - top func_a112 setup (ns)
     - lane func112 setup (ns)
     - top starting utilization
     - failed
   * - g1
     - grade, grade
     - grade
     - +0.078
     - +0.381
     - not measured
     - electrical at both levels
   * - g2
     - grade, grade
     - grade
     - +0.108
     - +0.458
     - 54.15% (lane outline one row taller)
     - floorplan utilization
   * - g4
     - nominal, nominal
     - grade
     - -0.218
     - +0.270
     - 54.23%
     - func_a112 setup, floorplan utilization
   * - r15 (g5)
     - grade, nominal
     - nominal
     - +0.144
     - +0.320
     - 53.79%
     -

.. image:: img/top_r15_spares.png
   :width: 240

The top's 31 spare clusters in blue, as in 1.3. The flops of spare_r08_c00, r09_c00, r09_c01,
r10_c00 and r10_c01, the clusters nearest the APB registers by mean distance, hang on pclk's
net, and after the tree 12 of the 62 spare flops are on pclk's tree (the other two by the
neighbour rule, in r08_c05 and r08_c06) and 50 on the core tree (``make spares``).

SRAM reads at the grade
-----------------------

The capture RAMs' reads have the least room at the grade: their 7.32 ns access with the late
derate and the register's setup leave about 0.75 ns for wire and skew. The tree builder keeps its
skew bound (0.2 ns) and no clock was delayed by hand, so no useful skew is taken from these reads.
Worst read of each SRAM at the slow corner (``make ram-reads``, flat over both levels):

.. list-table::
   :header-rows: 1

   * - SRAM
     - func_a (ns)
     - func_a112 (ns)
     - endpoint
   * - u_ident/u_cap_ref
     - +1.307
     - +0.446
     - u_ident/u_cap_ref/rdata[17]
   * - u_ident/u_cap_rx
     - +1.502
     - +0.640
     - u_ident/u_cap_rx/rdata[6]
   * - u_live/u_delay_line (delay line)
     - +2.383
     - +1.522
     - u_live/u_delay_line/read_data[14]
   * - u_lane0 to u_lane2 banks
     - +3.233
     - +2.372
     - u_lane*/u_bank/rdata[47]

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (top r14, lane r4)
     - release 2.0 (top r15, lane r5)
   * - top setup, func_a and func_a112 (ns)
     - +0.520; func_a112 not timed (flat -0.344)
     - +0.721 and +0.144
   * - top hold (ns)
     - +0.189 (shift, fast)
     - +0.167 (shift, fast)
   * - lane setup, func and func112 (ns)
     - +0.649; func112 not timed
     - +0.648 and +0.320
   * - lane hold (ns)
     - +0.083
     - +0.084
   * - converter inputs, worst setup at the slow corner (ns)
     - +3.140 (func_a)
     - +2.655 (func_a), +2.149 (func_a112)
   * - flat clock tree at the slow corner (ns)
     - up to 2.295, skew 0.228
     - up to 2.440, skew 0.275
   * - starting utilization, top and lane
     - 53.75%, 53.22%
     - 53.79%, 53.24%
   * - synthesized cells, top and lane
     - 43,192 and 7,644
     - 43,372 and 7,644
   * - top cell area (um2)
     - 738,914
     - 756,412
   * - wire length, top (um)
     - 2,781,060
     - 2,950,900
   * - power, top and lane (mW)
     - 71.7 and 6.32 (102.4 MHz)
     - 84.1 and 6.77 (112.64 MHz)
   * - IR drop, top and lane
     - 0.12%, 0.06%
     - 0.25%, 0.07% (func_a112)
   * - spare flops on pclk's tree
     - 5 of 62
     - 12 of 62
   * - scan chains
     - 703 to 708 flops, revision 2's 12 registers off them
     - 705 to 709 flops, every register of the RTL but the clock mux's on them

Both levels' DIEAREA and every pin, supply pins included, were compared with release 1.3's
routed DEFs (read from that release run's build folder) and are equal, so the block drops into
a floorplan made for 1.3.

Worst paths
-----------

The worst setup and hold path of every mode and corner at both levels, from the release 2.0
run's sign-off reports (``scripts/worst_paths.py``, register names without synthesis suffixes;
a lane path names the lane's ports, and a top path through a lane names the lane instance).
In every functional mode but func_a112 the top's worst setup path at the slow and typical
corners runs from lane 2's scan_out to the scan_out[7] pin, which the functional constraints
time against the core clock; the grade's worst is inside the live path's taps.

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
     - setup
     - +2.887
     - u_lane2 to scan_out[7]
   * - top
     - func_a
     - fast
     - hold
     - +0.208
     - u_live/u_taps/older_sum[11] to u_live/u_taps/older_sum[25]
   * - top
     - func_a
     - slow
     - setup
     - +0.721
     - u_lane2 to scan_out[7]
   * - top
     - func_a
     - slow
     - hold
     - +0.274
     - cv_ref_i[6] to u_live/smp_ref_i[6]
   * - top
     - func_a
     - typ
     - setup
     - +2.094
     - u_lane2 to scan_out[7]
   * - top
     - func_a
     - typ
     - hold
     - +0.243
     - cv_ref_i[6] to u_live/smp_ref_i[6]
   * - top
     - func_a112
     - fast
     - setup
     - +2.470
     - u_lane2 to scan_out[7]
   * - top
     - func_a112
     - fast
     - hold
     - +0.208
     - u_live/u_taps/older_sum[11] to u_live/u_taps/older_sum[25]
   * - top
     - func_a112
     - slow
     - setup
     - +0.144
     - u_live/u_lms/tap[75] to u_live/u_taps/re[2][19]
   * - top
     - func_a112
     - slow
     - hold
     - +0.274
     - cv_ref_i[6] to u_live/smp_ref_i[6]
   * - top
     - func_a112
     - typ
     - setup
     - +1.677
     - u_lane2 to scan_out[7]
   * - top
     - func_a112
     - typ
     - hold
     - +0.243
     - cv_ref_i[6] to u_live/smp_ref_i[6]
   * - top
     - func_b
     - fast
     - setup
     - +4.353
     - u_clk_mux/u_reset_a/stage[1] to u_clk_mux/enable_a
   * - top
     - func_b
     - fast
     - hold
     - +0.208
     - u_live/u_taps/older_sum[11] to u_live/u_taps/older_sum[25]
   * - top
     - func_b
     - slow
     - setup
     - +2.249
     - u_lane2 to scan_out[7]
   * - top
     - func_b
     - slow
     - hold
     - +0.272
     - cv_ref_i[6] to u_live/smp_ref_i[6]
   * - top
     - func_b
     - typ
     - setup
     - +3.622
     - u_lane2 to scan_out[7]
   * - top
     - func_b
     - typ
     - hold
     - +0.241
     - cv_ref_i[6] to u_live/smp_ref_i[6]
   * - top
     - shift
     - fast
     - setup
     - +4.171
     - u_clk_mux/enable_a to u_clk_mux/u_gate_a
   * - top
     - shift
     - fast
     - hold
     - +0.167
     - u_ident/u_stream/rx_stage[9][18] to u_ident/u_stream/rx_stage[9][8]
   * - top
     - shift
     - slow
     - setup
     - +3.583
     - u_clk_mux/enable_a to u_clk_mux/u_gate_a
   * - top
     - shift
     - slow
     - hold
     - +0.289
     - cv_ref_i[6] to u_live/smp_ref_i[6]
   * - top
     - shift
     - typ
     - setup
     - +3.963
     - u_clk_mux/enable_a to u_clk_mux/u_gate_a
   * - top
     - shift
     - typ
     - hold
     - +0.236
     - cv_ref_i[6] to u_live/smp_ref_i[6]
   * - lane
     - func
     - fast
     - setup
     - +2.418
     - command[5] to b0_im[18]
   * - lane
     - func
     - fast
     - hold
     - +0.084
     - bank_wdata[63] to u_bank/u_mem
   * - lane
     - func
     - slow
     - setup
     - +0.648
     - command[5] to b0_im[18]
   * - lane
     - func
     - slow
     - hold
     - +0.227
     - bank_wdata[63] to u_bank/u_mem
   * - lane
     - func
     - typ
     - setup
     - +1.779
     - command[5] to b0_im[18]
   * - lane
     - func
     - typ
     - hold
     - +0.135
     - bank_wdata[63] to u_bank/u_mem
   * - lane
     - func112
     - fast
     - setup
     - +2.090
     - command[5] to b0_im[18]
   * - lane
     - func112
     - fast
     - hold
     - +0.084
     - bank_wdata[63] to u_bank/u_mem
   * - lane
     - func112
     - slow
     - setup
     - +0.320
     - command[5] to b0_im[18]
   * - lane
     - func112
     - slow
     - hold
     - +0.227
     - bank_wdata[63] to u_bank/u_mem
   * - lane
     - func112
     - typ
     - setup
     - +1.450
     - command[5] to b0_im[18]
   * - lane
     - func112
     - typ
     - hold
     - +0.135
     - bank_wdata[63] to u_bank/u_mem
   * - lane
     - shift
     - fast
     - setup
     - +17.224
     - scan_en to p_im[30]
   * - lane
     - shift
     - fast
     - hold
     - +0.084
     - bank_wdata[63] to u_bank/u_mem
   * - lane
     - shift
     - slow
     - setup
     - +15.273
     - scan_en to result[36]
   * - lane
     - shift
     - slow
     - hold
     - +0.227
     - bank_wdata[63] to u_bank/u_mem
   * - lane
     - shift
     - typ
     - setup
     - +16.497
     - scan_en to result[36]
   * - lane
     - shift
     - typ
     - hold
     - +0.135
     - bank_wdata[63] to u_bank/u_mem


Not checked here
----------------

- The builds g1 to g4 were judged by sign-off's slack and electrical checks and the floorplan
  check only. R15's own figures above come from the development build at commit bc40972; the
  release run (commit b8b18ec, README, Release 2.0) rebuilt both layouts from an empty build
  folder byte for byte equal to it, and its full sign-off repeated all 24 recorded figures.
- The nominal-clock power run of the top in make signoff leaves the lanes' power out, because
  the lane's own nominal run is a partial sign-off whose report the top does not take: it reads
  58.1 mW for the top's own cells and macros, to which the lanes add 3 x 6.16 mW.
