Top r17 and l4 r3: pclk register reads held during the pclk reset
=================================================================

Top r17 (sentosa_ec) and l4 r3 (sentosa_ec_l4) are both products laid out again from the RTL
that holds pclk register reads during the pclk reset, on lane r5, which the change does not
touch. The flow, the outlines, the pins and their order, the macros, the grid, the spare plan and
the scan plan are those of top r16 and l4 r2. Synthesis, placement, the tree and routing were run
again from the new netlists, with no setting changed.

What changed
------------

Release 2.2 held every pclk register write while the pclk copy of rst_n was low, but a read in
the same window was answered in its first access cycle with pslverr 0 and the reset value. The
hold in ``u_apb_regs`` (now ``access_hold``) covers reads too, and ``u_apb`` loads prdata from the
register decode when the wait state (now ``HOLD_WAIT``) ends, so a held read returns the value
that the register has then. A read whose setup phase ends while the copy is low, or on the first
or second pclk edge after rst_n rises, is answered at the fourth edge.

The testbench's ``test=meet`` now reads ID, CTRL, STATUS, IRQ_STATUS and IRQ_ENABLE with rst_n
low for 4, 5 and 6 pclk cycles, their setup phases ending at every edge from the first on which
the copy is low to the third after the rise (90 reads). On the RTL of release 2.2 it failed with
78 misses for each product, at 102.4 and at 112.64 MHz: 75 reads answered while the copy was low
and 3 IRQ_ENABLE reads that returned the value from before the reset. With the change both
products pass at both clocks. A trial copy whose held read returns 0 failed 15 ID reads.

Layout
------

Synthesis gave 43,393 cells at the top of sentosa_ec (top r16: 43,407) and 42,468 at the top of
sentosa_ec_l4 (l4 r2: 42,336). Global routing left 45 tracks of overflow at sentosa_ec and 3 at
sentosa_ec_l4, and detailed routing ended with 0 violations at both tops. Each top took about
two minutes from RTL to GDS.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the development build ran for 78 minutes and exited 0:
SIGNOFF PASS for ec_lane, ec_lane_nominal, sentosa_ec and sentosa_ec_l4 (30 checks each), with
the own checks, the strict antenna deck and the spare reports passing and their broken copies
failing. The record had moved by more than 2% (sentosa_ec's wire length 2.873 m against
2.767 m, and both tops' power), so the new figures are in runs/signoff.csv.

.. list-table:: Sign-off figures (ns, mW): setup at the slow corner, hold at the fast corner
   :header-rows: 1

   * - figure
     - top r16
     - top r17
     - l4 r2
     - l4 r3
   * - setup, func_a
     - +0.727
     - +0.741 (lane 2's scan_out to scan_out[7])
     - +0.584
     - +0.818 (``u_live/u_farrow/c0_7[0][0]`` to scan_out[7])
   * - setup, func_a112
     - +0.283
     - +0.267 (``u_live/u_lms/tap[77]`` into ``u_live/u_taps/im[2][20]``)
     - +0.166
     - +0.304 (``u_ident/u_solver/arrival[3]`` into ``diagonal[3][12]``)
   * - setup, func_b
     - +2.271
     - +2.277
     - +2.134
     - +2.364
   * - hold, worst mode
     - +0.197 (shift)
     - +0.202 (shift)
     - +0.110
     - +0.084 (into the delay line's A_DIN[14])
   * - power at the grade / at 102.4 MHz
     - 81.31 / 73.97
     - 79.52 / 72.35
     - 85.63 / 77.90
     - 88.43 / 80.45
   * - static IR drop at the grade / at 102.4 MHz
     - 0.218% / 0.198%
     - 0.216% / 0.196% (VSS)
     - 0.108% / 0.099%
     - 0.112% / 0.102% (VDD)
   * - routed wire length
     - 2.767 m
     - 2.873 m
     - 2.990 m
     - 2.982 m

Coverage and mutants: sentosa_ec 99.5% of lines and 98.1% of branches, 26 of 30 (86.7%) and 18
of 20 (90.0%) mutants caught; sentosa_ec_l4 99.5% and 98.4%, 27 of 30 (90.0%) and 18 of 20. The
control draw's new survivor 110 is the change of mutant 109 at a new number (runs/mutants.rst).

The own checks of both products passed on the new layouts:

- scan with layout delays: 8 chains of 705 to 709 flops (sentosa_ec) and 784 to 788
  (sentosa_ec_l4), every bit returned at both corners and with the resets held;
- flat timing: func_a112 +0.245 and +0.287 ns at the slow corner, hold +0.084 ns inside a lane;
  flat clock tree from the clk_a pin 2.149 to 2.410 ns with 0.261 ns of skew over 5,572 pins,
  and 2.385 to 2.631 ns with 0.245 ns over 6,203 pins (limits 2.7 and 0.6 ns);
- converter inputs: at least 2.876 and 3.509 ns of func_a112 setup slack (cv_ref_valid);
- SRAM reads in func_a112: capture RAMs +0.468 / +0.615 ns (sentosa_ec) and +0.288 / +0.464 ns
  (sentosa_ec_l4), reference and received RAM; delay line +1.422 and +1.353 ns, lane banks
  +2.372 ns;
- switch sweep: at most 5.03 and 5.15 cycles of clk_b at 102.4 MHz, 4.97 and 5.09 at 112.64 MHz;
- four-state reset on the routed netlists, the stricter antenna deck on both GDS files;
- spares: 13 spare flops on pclk's tree at sentosa_ec and 10 at sentosa_ec_l4, 49 and 48 on the
  core tree, none used.

Against l4 r2, l4 r3's reference capture RAM read lost 0.078 ns (0.288 against 0.366 ns) and its
flat insertion rose to 2.631 ns (2.544 ns); both stay inside their limits and are listed as thin
margins in the README.

Release 2.3 run
---------------

The release run of commit 24301c0, from a clean checkout and an empty build folder (17:08 to
18:12 UTC), rebuilt both layouts and the lane equal byte for byte to the development build, and
ended SIGNOFF PASS for ec_lane, ec_lane_nominal, sentosa_ec and sentosa_ec_l4 with the release
bars (31 checks at each top, record 24 of 24 repeated); every sign-off figure but the
simulation time and every own-check figure above repeated. ``make handoff`` passed its views
check for both products, every port within 8.6 ps (sentosa_ec, scan_out[7]) and 7.3 ps
(sentosa_ec_l4, scan_in[4]) of flat timing, LEFs equal to the DEFs. ``make handoff-bad`` failed
each broken copy; the copy on the lane's flow views, listed as a miss on sentosa_ec_l4, failed on
l4 r3 as on l4 r2 (scan_en setup in shift 1,987 ps off). The log excerpt is
runs/release_2_3_signoff.txt.

Pictures
--------

.. image:: img/top_r17_routed.png
   :width: 240

.. image:: img/top_l4_r3_routed.png
   :width: 240

Top r17 and l4 r3 from their GDS, Metal2 to TopMetal1, macros outlined.
