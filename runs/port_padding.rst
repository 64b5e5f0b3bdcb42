Hold padding on the converter inputs
====================================

In shift mode the converter inputs are timed against scan_clk with a minimum input delay of
0 ns, and the core tree reaches their first registers about 2.2 ns (slow) or 1.1 ns (fast)
after the scan_clk pin. The tree step's shift repair therefore puts delay cells on every
converter input, and func_a, which times the same wires against clk_a with 0.5 ns of minimum
input delay, pays for them in setup. ``make port-padding`` tables each input's worst func_a
setup path at the slow corner, in a flat session of the routed top with its lanes on sign-off's
extraction, and adds up the delay of the hold cells on that path. Run on top r7 (lane r2).

.. list-table:: Hold padding at the slow corner, func_a setup, top r7
   :header-rows: 1

   * - ports
     - hold cells on the worst path
     - padding (ns)
     - func_a setup slack (ns)
     - slack without the padding (ns)
   * - cv_ref_i[11:0]
     - 5 to 9
     - 2.97 to 5.01
     - +2.078 to +3.985
     - 6.90 to 7.09
   * - cv_ref_q[11:0]
     - 5 to 9
     - 3.15 to 5.17
     - +1.854 to +3.956
     - 6.94 to 7.12
   * - cv_ref_valid
     - 11 (135 in its fan-out cone)
     - 6.24
     - +0.584
     - 6.82
   * - cv_rx_i[11:0]
     - 9
     - 5.15 to 5.43
     - +1.825 to +2.118
     - 7.25 to 7.31
   * - cv_rx_q[11:0]
     - 9
     - 5.21 to 5.46
     - +1.835 to +2.083
     - 7.28 to 7.30
   * - cv_rx_valid
     - 9
     - 5.23
     - +2.064
     - 7.30

The padding is sized at the fast corner, where the tree reaches the registers about 1.1 ns
after the scan_clk pin and the repair keeps a 0.3 ns margin. The same cells are about 2.7 times
slower at the slow corner (cv_ref_i[9]: 1.09 ns of padding at the fast corner, 2.99 ns at the
slow), so the padding reads 3.0 to 6.2 ns there. At the fast corner the padded inputs keep
+0.211 ns of shift hold (cv_ref_i[9], sign-off r7). 498 hold cells sit in the converter inputs'
fan-out.

The cost in func_a setup is the padding itself. It binds only on cv_ref_valid, which fans out
to the reference sample registers through a padded tree and has the second worst func_a
setup slack of the top (+0.584 ns, after the lane 1 scan output at +0.557 ns). The other inputs
keep 1.8 ns or more.

What would lower it: a minimum input delay in shift that the chip can guarantee at the
converter macro (its clock-to-output), in place of 0, or sampling the converter inputs on
registers that scan_clk reaches early. Both need a change of the port limit or of the RTL, so
neither was made. Not measured: the padding on the APB and scan inputs.

Release 1.1 (top r9)
--------------------

From release 1.1 on, shift times the converter buses by the same rule as the functional modes,
against scan_clk: inputs valid 0.5 to 20 ns after its edge, outputs required 22.5 ns before the
next. The minimum input delay rose from 0 to 0.5 ns, so the padding the repair adds fell by
about that much at the fast corner. Run on top r9 (lane r3) with ``make port-padding``:

.. list-table::
   :header-rows: 1

   * - figure
     - top r7 (release 1.0)
     - top r9 (release 1.1)
   * - padding on the converter inputs at the slow corner
     - 3.0 to 6.2 ns
     - 2.4 to 5.4 ns
   * - hold cells in the converter inputs' fan-out
     - 498
     - 422
   * - cv_ref_valid, padding and func_a setup slack at the slow corner
     - 6.24 ns, +0.584 ns
     - 5.42 ns, +0.004 ns

cv_ref_valid is now the top's worst func_a path. It lost less padding than the others, because
its 119 hold cells form a tree that serves the 24 reference sample registers and the repair
pads the stem for the branch that needs most, and the smaller layout took the rest of its
margin. It meets; taking padding off the stem where every branch keeps its hold margin is the
next step.
