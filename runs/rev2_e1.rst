Revision 2, ECO e1 on top r14: OUT_CLIP built from spare cells
================================================================

E1 is revision 2 (interface and specification, "Revision 2") made as a metal-only ECO on the
base's routed top, top r14 on lane r4, by the scripted stage eco/rev2/eco.tcl in the flow variant
rev2. The base's cells, their places, the clock tree, the pins and the outline are those of r14.
The stage maps eco/rev2/gates.tcl onto spares, rewires them and routes the touched nets again in
Metal1 to Metal5, in about 20 seconds on 4 threads.

.. image:: img/rev2_e1_spares.png
   :width: 240

The spares in blue, the 165 that revision 2 uses and its new wires in red: the full-scale test
beside the output registers at the west edge, the toggle source between them and the APB
registers to the north, and the APB logic under the capture RAMs.

What decided
------------

- The first mapping put each gate on the nearest free spare to a point drawn from its base
  cells and neighbours. The toggle source's only base anchor was its reset net, whose tree spans
  the die, and it landed in two clusters 900 um east. Reset nets no longer anchor a gate, and
  moves and swaps that shorten the wire follow the first choice: the estimate fell to 44 mm, all
  of it in the west strip.
- The first trial on a base without a capacitance margin took a neighbouring net from 296.1 to
  301.5 fF against its 300 fF limit, and its equivalence with a flat resynthesis left 167
  registers undecided; both were mended in the base (top r14 record).
- The first stage of the new synchronizer and the toggle register are named in revision 2's
  constraints and sign-off configuration by the spares that carry them. The stage stops if the
  constraints do not name the first stage's spare, and the flow stops if the configuration's
  crossings do not name the toggle's.

Spares used and left
--------------------

``python3 scripts/spares.py`` on e1 against r14: no spare changed cell or place.

.. list-table::
   :header-rows: 1

   * - cell
     - placed
     - used
     - left
   * - sg13g2_nand2_1
     - 186
     - 57
     - 129
   * - sg13g2_nor2_1
     - 186
     - 60 (50 NOR2, 10 as inverters)
     - 126
   * - sg13g2_inv_1
     - 62
     - 24
     - 38
   * - sg13g2_mux2_1
     - 31
     - 7
     - 24
   * - sg13g2_xor2_1
     - 31
     - 5
     - 26
   * - sg13g2_sdfrbpq_1
     - 62
     - 12 (7 on the core clock, 5 on pclk)
     - 50 (all on the core clock)
   * - sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_buf_2, sg13g2_dlygate4sd3_1
     - 31 each
     - 0
     - 31 each
   * - all
     - 682
     - 165
     - 517

The 5 pclk spare flops of the base are all used, so a later change that needs a register on
pclk must take one from the core clock's tree, which metal alone cannot do. The stage touched 253
nets (165 spares' pins, the tie nets they left, the base nets they read, and the D nets of irq and
prdata[3], [8] and [9]); sign-off counts 313 nets rerouted, the router having moved neighbours
too. The table from each new register and gate to its spare is written beside the layout
(rev2_spares.txt).

Sign-off and new paths
----------------------

Whole sign-off of sentosa_ec_rev2 in the development build, with --record (59 minutes at 8
threads, most of it in DRC): SIGNOFF PASS, 31 checks passed, none open. frozen passed with no
change to base_layers, placement, clock_tree, pins, pin_order or outline, and the goals on its
figures (cells added, removed, resized and moved all 0, 313 nets rerouted); equiv proved the
layout equal to revision 2's resynthesized RTL and rtl passed against revision 2's RTL; crossings
found the new synchronizer; the patched testbench passed on the RTL (bench, 17 items) and on the
final netlist (gatesim, 22 items), with coverage and the mutant bars held; slack, electrical,
clocks, exceptions and sdc passed in every mode at every corner (top setup +0.518 ns, hold
+0.189 ns); power 71.8 mW, IR drop 0.121%; placement, grid, routing, antenna, macros, DRC and LVS
passed. Its figures are now in runs/signoff.csv. Earlier runs of the groups one at a time with
--only had given the same verdicts.

The new paths' worst slack (make rev2-paths, sign-off's extraction, every path through a used
spare):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - func_a
     - +2.525
     - +7.158
     - +0.607
     - +0.208
   * - func_b
     - +5.683
     - +9.414
     - +0.607
     - +0.208
   * - shift
     - +13.907
     - +20.315
     - +0.607
     - +0.208

The worst setup is the hold counter's own loop through its MUX2 and three wires of up to 300 um;
the worst hold is the synchronizer's second stage.

Own checks
----------

make own-checks-rev2 on e1 (with lane r4's extraction; one run of 60 minutes, the strict antenna
deck on the top taking 29 of them on one thread; switch-check-bad rerun alone after a fix of its
script for the escaped select net name):

- scan with layout delays: 8 chains of 703 to 708 registers, equal to the base's register for
  register, each returning its pattern at slow and fast and with resets held; 62 spares off the
  chains with their scan enable tied, 12 of them in use.
- flat timing: func_a +0.514/+0.185 ns at slow, +2.903/+0.083 ns at fast (setup/hold); clock tree
  from clk_a 2.071 to 2.301 ns at slow (skew 0.231 ns), 0.912 to 1.050 ns at fast, over 5,573
  pins.
- switch sweep: longest switch 5.00 cycles of clk_b, no phase below its limit.
- strict antenna deck: nothing above a ratio of 200 at either level.
- four-state reset on the routed netlists: all 12 new registers known after reset (the 10 with a
  reset at the end of rst_n, the two synchronizer stages by the second pclk edge).
- every broken copy failed for its own reason, among them a new top with a long wire at
  cv_rx_i[5] (antenna ratio 679.0) and a netlist whose toggle register lost its reset.

Release run
-----------

Release 1.3 rebuilt the lane, the base top and e1 from a clean checkout of commit a8ab7d9 and an
empty build folder, in one run of make signoff SIGNOFF_FLAGS=--release (116 minutes) and
make handoff. The DEF and GDS of all three are equal byte for byte to the development build's.
SIGNOFF PASS for ec_lane (30 checks), sentosa_ec (31) and sentosa_ec_rev2 (32), each with every
recorded figure repeated; the antenna decks, the own checks of both tops, the spare report and
the hand-off views check passed with the figures above. A first release run of commit a10761b
gave the same verdicts but failed in its last recipe, the spare pictures (their LEF list took
the picture's names), and was made again whole after the fix.

What metal could not do
-----------------------

Every change was built in metal. Two limits were met on the way: no spare flop is left on pclk,
and a base net at its capacitance limit could not have been mended by metal, hence the base's
margin. The new flops are not scanned: their scan inputs and enables stay tied, so the chains
stay the base's, and the scan check (make own-checks-rev2) leaves the 12 new registers and about
150 new gates to functional test through IRQ_STATUS[3], IRQ_ENABLE[3] and irq.
