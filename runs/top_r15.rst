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
