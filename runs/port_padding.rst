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

Release 1.2 (top r13)
---------------------

Tracing cv_ref_valid's 5.42 ns on top r9 showed three repairs stacked on one path: the
functional repair after the clock tree put three delay cells behind each enable gate, the shift
repair put three more on the valid's stem ahead of its fan-out, and the repair after global
routing two more behind the gate. The data inputs carried the same two layers. The functional
repair alone left the inputs at +0.22 to +0.45 ns of hold on the placement estimate, which is
what the need and whole cells explain (specification, Converter input hold). The rest came from
two causes in the flow:

- The shift repair saw scan_clk reach the core 0.45 to 0.54 ns later at the fast corner than
  extraction does. scan_clk's pin is on the south edge and its source net runs about 900 um to
  the test muxes beside the clk_a pin. The placement estimate gives that net 327 fF and 0.6 to
  1.3 ns of slew at the mux, where the routed net, on Metal4 and Metal5, has 168 fF and 0.1 to
  0.3 ns. With its wider margin of 0.3 ns, the repair then padded every converter input, and
  cv_ref_valid on its stem, by about 0.7 ns at the fast corner, or 1.9 ns at the slow one.
- The repair after global routing padded inputs that already met, in one step. When it alone
  repaired the converter inputs (top r12), every input ended at 0.9 ns or more of hold at the
  fast corner where 0.1 ns was asked, and cv_ref_valid kept only +0.43 ns of setup on the
  router's extraction.

The flow now leaves the converter inputs out of both of those repairs (flow/sentosa_ec,
post_cts.tcl and pre_global_route.tcl). On extracted wires scan_clk reaches the converter
registers 0.02 ns after clk_a, so the functional repair's padding also meets shift, which
sign-off checks at both corners. The APB inputs stay in the shift repair, since their flops see
scan_clk 0.14 ns later than pclk. cv_ref_valid needed no change in the RTL: once the shift
repair no longer padded its stem, its padding sits behind the enable gates, shared with the data
inputs, and serves each register once. Neither margin changed. The functional margin of 0.1 ns
stays, because the placement estimate already reads these inputs' hold about 0.2 ns worse than
extraction (the tree reaches their registers 1.09 ns after the pin on the estimate and 0.89 ns
extracted, top r11), and a margin set from that difference would be negative.

Run with ``make port-padding`` on top r13 (lane r3) and sign-off's extraction; hold slack is
the flat session's on the same extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - top r9 (release 1.1)
     - top r13 (release 1.2)
   * - padding at the slow corner, reference data inputs
     - 2.41 to 3.66 ns (4 to 6 cells)
     - 1.25 to 2.04 ns (2 or 3 cells)
   * - padding at the slow corner, cv_ref_valid
     - 5.42 ns (10 cells)
     - 1.88 ns (3 cells)
   * - padding at the slow corner, received inputs and cv_rx_valid
     - 3.55 to 3.80 ns (6 or 7 cells)
     - 2.13 to 2.55 ns (4 cells)
   * - hold cells in the converter inputs' fan-out, summed over the inputs (distinct cells)
     - 422 (307)
     - 225 (163)
   * - cv_ref_valid, func_a setup slack at the slow corner
     - +0.004 ns
     - +2.827 ns
   * - worst converter input, func_a setup at the slow corner
     - +0.004 ns (cv_ref_valid)
     - +2.827 ns (cv_ref_valid); the data inputs +4.00 ns or more
   * - worst converter input, func_b setup at the slow corner
     - +1.844 ns (cv_ref_valid)
     - +4.664 ns (cv_ref_valid)
   * - worst converter input hold, fast corner: func_a, func_b, shift
     - +0.780, +0.787, +0.757 ns
     - +0.282, +0.293, +0.261 ns
   * - worst converter input hold, slow corner: func_a, func_b
     - +1.547, +1.564 ns
     - +0.352, +0.373 ns

No converter input is among the top's worst paths any more: the worst func_a setup path at the
slow corner is now elsewhere (see the record of top r13). The received inputs carry one cell more
than the reference inputs because they have no enable gate ahead of the padding. Not changed:
the APB and scan inputs are still padded against the late scan_clk estimate in shift (psel +0.85
ns of shift hold at the fast corner on the router's extraction), which costs them setup they have
to spare.
