Top r14 on lane r4: the base with spare cells
==============================================

R14 is the base layout for release 1.3: release 1.2's RTL (commit cd916d3) and outline, with
spare cell clusters at both levels (specification, "Spare cells"). It was built and signed off
from the flow of commit b72d595. Commit e878797 connects the spares to the supplies when they are
placed, which the placement checks need, and a rebuild from it in an empty build folder gave
byte-equal DEF and GDS at both levels, so r14 is also its layout. From commit e878797 on, the base's
RTL, testbench, constraints and flow scripts stay as they are. Both levels were built to GDS from one build folder at FLOW_CORES=8, and signed off
with --record (lane r4 and top r14 each SIGNOFF PASS, 29 and 30 checks, runs/signoff.csv
renewed). Two rebuilds of the same commit gave byte-equal DEF and GDS at both levels.

.. image:: img/top_r14_spares.png
   :width: 240

The 31 spare clusters of the top in blue, every 180 um over the standard-cell area outside the
macros' keep-outs; the lanes carry two clusters each (not drawn).

What decided
------------

- First build: every spare flop's clock pin was left open, because the script took only pins
  of signal type SIGNAL and a flop's CLK pin is of type CLOCK. Found by reading the routed
  database before sign-off; the script now stops on any open spare input.
- Second build (spares with their clocks): lane and top timing passed, and a trial of revision
  2's ECO on it showed two faults of the base that a metal-only change cannot mend. The ECO's
  reroute took a neighbouring net (rebuffer7839, 296.1 fF in the base against a limit of 300 fF)
  to 301.5 fF. And the equivalence of the ECO'd netlist with revision 2's flat resynthesis left
  the next states of 167 registers of the cubic products undecided, because synthesis had built
  18 of 110 operators anew.
- R14: nets are repaired to 90% of their capacitance limit (CAP_MARGIN = 10), and the top keeps
  the live path and the identification engine as modules built apart with port borders, so that
  revision 2's synthesis, given the base's choices and borders, builds the unchanged logic as the
  base did (specification, "Revision 2", Equivalence). The top's synthesis fell from 43,306 to
  43,192 cells, and routed setup rose from +0.316 to +0.520 ns.

.. list-table:: Sign-off, 1.2 against the base with spares
   :header-rows: 1

   * - figure
     - release 1.2 (top r13, lane r3)
     - base (top r14, lane r4)
   * - top setup, hold (ns)
     - +0.376, +0.214
     - +0.520, +0.189
   * - lane setup, hold (ns)
     - +0.472, +0.074
     - +0.649, +0.083
   * - top starting utilization (floorplan check)
     - 53.5%
     - 53.75% with spares, 53.38% without
   * - top cell area (um2)
     - 729,726
     - 738,914
   * - power, top and lane (mW)
     - 70.5, 6.10
     - 71.7, 6.32
   * - IR drop, top
     - 0.161%
     - 0.120%
   * - DRC, LVS
     - clean
     - clean

Spares
------

``python3 scripts/spares.py`` on each routed DEF (top r14 and lane r4): every spare has its
planned cell, every spare flop's clock pin is on a leaf of its tree, and none is on a chain
(floorplan check: 4,115 of 4,191 top registers on chains, the 76 left being the clock mux's 14
and the 62 spare flops).

.. list-table::
   :header-rows: 1

   * - cell
     - top (31 clusters)
     - each lane (2 clusters)
   * - sg13g2_sdfrbpq_1
     - 62: 57 on the core clock's tree, 5 on pclk's, one in each cluster where the two meet
     - 4
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 186 each
     - 12 each
   * - sg13g2_inv_1
     - 62
     - 4
   * - sg13g2_mux2_1, sg13g2_xor2_1, sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_buf_2, sg13g2_dlygate4sd3_1
     - 31 each
     - 2 each
   * - sg13g2_tielo, sg13g2_tiehi
     - 31 each
     - 2 each
   * - all
     - 744
     - 48

Worst paths
-----------

Worst path of every mode and corner, sign-off of top r14 and lane r4 (register names without
the synthesis suffixes):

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
     - +0.205
     - cv_ref_i[7] to u_live/smp_ref_i[7]/D
   * - top
     - func_a
     - fast
     - setup
     - +4.379
     - u_clk_mux/u_select_a/q/Q to u_clk_mux/enable_a/D
   * - top
     - func_a
     - slow
     - hold
     - +0.229
     - cv_ref_i[10] to u_live/smp_ref_i[10]/D
   * - top
     - func_a
     - slow
     - setup
     - +0.520
     - u_ident/u_stream/token_pipe[9][10]/Q to u_ident/u_port/lane_command[16]/D
   * - top
     - func_a
     - typ
     - hold
     - +0.216
     - cv_ref_i[10] to u_live/smp_ref_i[10]/D
   * - top
     - func_a
     - typ
     - setup
     - +3.995
     - u_ident/u_stream/ref_stage[5][4]/Q to u_ident/u_stream/u_cubic/square[24]/D
   * - top
     - func_b
     - fast
     - hold
     - +0.210
     - cv_ref_i[7] to u_live/smp_ref_i[7]/D
   * - top
     - func_b
     - fast
     - setup
     - +4.379
     - u_clk_mux/u_select_a/q/Q to u_clk_mux/enable_a/D
   * - top
     - func_b
     - slow
     - hold
     - +0.243
     - cv_ref_i[10] to u_live/smp_ref_i[10]/D
   * - top
     - func_b
     - slow
     - setup
     - +3.678
     - u_ident/u_stream/token_pipe[9][10]/Q to u_ident/u_port/lane_command[16]/D
   * - top
     - func_b
     - typ
     - hold
     - +0.224
     - cv_ref_i[10] to u_live/smp_ref_i[10]/D
   * - top
     - func_b
     - typ
     - setup
     - +4.274
     - u_clk_mux/u_select_a/q/Q to u_clk_mux/enable_a/D
   * - top
     - shift
     - fast
     - hold
     - +0.189
     - cv_ref_i[7] to u_live/smp_ref_i[7]/D
   * - top
     - shift
     - fast
     - setup
     - +4.379
     - u_clk_mux/u_select_a/q/Q to u_clk_mux/enable_a/D
   * - top
     - shift
     - slow
     - hold
     - +0.253
     - cv_ref_i[10] to u_live/smp_ref_i[10]/D
   * - top
     - shift
     - slow
     - setup
     - +4.069
     - u_clk_mux/u_select_a/q/Q to u_clk_mux/enable_a/D
   * - top
     - shift
     - typ
     - hold
     - +0.217
     - cv_ref_i[10] to u_live/smp_ref_i[10]/D
   * - top
     - shift
     - typ
     - setup
     - +4.274
     - u_clk_mux/u_select_a/q/Q to u_clk_mux/enable_a/D
   * - lane
     - func
     - fast
     - hold
     - +0.083
     - bank_wdata[16]/Q to u_bank/u_mem/A_DIN[16]
   * - lane
     - func
     - fast
     - setup
     - +2.416
     - command[5] to b0_im[18]/D
   * - lane
     - func
     - slow
     - hold
     - +0.185
     - bank_wdata[3]/Q to u_bank/u_mem/A_DIN[3]
   * - lane
     - func
     - slow
     - setup
     - +0.649
     - command[5] to b0_im[18]/D
   * - lane
     - func
     - typ
     - hold
     - +0.123
     - bank_wdata[3]/Q to u_bank/u_mem/A_DIN[3]
   * - lane
     - func
     - typ
     - setup
     - +1.777
     - command[5] to b0_im[18]/D
   * - lane
     - shift
     - fast
     - hold
     - +0.083
     - bank_wdata[16]/Q to u_bank/u_mem/A_DIN[16]
   * - lane
     - shift
     - fast
     - setup
     - +17.278
     - scan_en to a0_im[14]/SCE
   * - lane
     - shift
     - slow
     - hold
     - +0.185
     - bank_wdata[3]/Q to u_bank/u_mem/A_DIN[3]
   * - lane
     - shift
     - slow
     - setup
     - +15.474
     - scan_en to a0_im[14]/SCE
   * - lane
     - shift
     - typ
     - hold
     - +0.123
     - bank_wdata[3]/Q to u_bank/u_mem/A_DIN[3]
   * - lane
     - shift
     - typ
     - setup
     - +16.604
     - scan_en to a0_im[14]/SCE

