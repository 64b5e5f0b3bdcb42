Own checks on top r7
====================

The own checks ran after the whole sign-off of both levels, on the routed netlists of top r7
and lane r2 and on sign-off's extraction of each corner (``make own-checks``, 8 minutes on 4
threads a run). Every check passed, and every broken copy failed as it must.

Scan shift
----------

Every chain returned its pseudo-random pattern exactly, with the length read from the
netlist::

    chain 0: length 512, netlist 512, 512 bits returned exactly          (lane alone)
    chain 0: length 755, netlist 755, 1293 bits returned exactly         (top, chains 0 to 6 alike)
    chain 7: length 757, netlist 757, 1291 bits returned exactly
    netlist sentosa_ec chain 5: 755 flops, 243 own and u_lane0
    netlist sentosa_ec: 4506 scan flops, 14 flops off the chains

Broken copies, one scan link cut in each::

    broken: sentosa_ec chain 2, flop u_live/u_cubic/late_r[2]$_DFF_PP0_ (378 of 755 own flops) takes SCD from _007202_ instead of net15245
    ERROR: ... chain 2: the pattern never returns in 2048 cycles, output 0 zeros, 0 ones, 2048 unknown
    scan: the broken copy in bad_top failed on that chain alone, as it must
    FAULT ec_lane chain 0: driven by sg13g2_tielo u_bank/u_mem_10 pin L_LO, 256 flops from the output
    scan: the broken copy in bad_lane failed on that chain alone, as it must

Flat timing and clocks
----------------------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, flat (ns)
     - hold, flat (ns)
     - setup, sign-off (ns)
     - hold, sign-off (ns)
   * - func_a
     - slow
     - +0.488
     - +0.170
     - +0.557
     - +0.653
   * - func_a
     - fast
     - +2.805
     - +0.059
     - +2.802
     - +0.228
   * - func_b
     - slow
     - +2.006
     - +0.170
     - +2.076
     - +0.653
   * - func_b
     - fast
     - +4.327
     - +0.059
     - +4.323
     - +0.228
   * - shift
     - slow
     - +3.580
     - +0.170
     - +3.580
     - +0.570
   * - shift
     - fast
     - +4.170
     - +0.059
     - +4.170
     - +0.183

Flat hold is set inside the lanes, at the bank's data inputs, which is the lane's own sign-off
figure. Flat setup in func_a at the slow corner is 69 ps below the top's own run on the same
end: the flat path starts inside lane 1, at ``u_lane1/u_bank/rdata[58]``, and reaches
``scan_out[6]`` through the lane's scan_out, where the top's run starts that path at the lane's
timing view.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - pins
     - earliest (ns)
     - insertion (ns)
     - skew (ns)
   * - func_a, from clk_a
     - slow
     - 5,895
     - 2.275
     - 2.491
     - 0.216
   * - func_a, from clk_a
     - fast
     - 5,895
     - 0.969
     - 1.114
     - 0.145
   * - func_b, from clk_b
     - slow
     - 5,895
     - 2.286
     - 2.502
     - 0.216
   * - func_b, from clk_b
     - fast
     - 5,895
     - 0.978
     - 1.123
     - 0.145

The 6,063 register and macro clock pins of the netlists split into 5,895 behind the core test
mux, 154 in the APB domain and 7 of the clock mux's own on each source, which are reported on
their own and kept out of the skew. Broken copies::

    FAIL clock insertion func_a slow_1p08V_125C: 3.006 ns at u_lane1/u_bank/rdata[18]$_DFF_P_/CLK, over 2.7
    FAIL clock skew func_a slow_1p08V_125C: 0.709 ns from u_ident/u_cap_rx/u_mem/A_CLK to u_lane1/u_bank/rdata[18]$_DFF_P_/CLK, over 0.6
    FAIL clock arrival func_a slow_1p08V_125C: 3 register or macro clock pins have no arrival from the source (first: u_lane0/u_bank/u_mem/A_CLK, ...)
    FAIL timing setup func_a slow_1p08V_125C: flat slack -0.228 ns, 81 failing endpoints, u_lane2/b0_re[1]$_DFFE_PP_/Q to u_lane2/p_im[32]$_DFFE_PP_/D

In the first run of the broken copies, the lane's clock net at twenty times its capacitance
stayed inside both limits (2.679 ns, 0.382 ns), so that copy was not caught and the target
failed. The copy now takes sixty times.

Clock switch
------------

The table is in the integration notes. The broken copy, whose B-side gate takes the select
ahead of its synchronizer::

    MISS slow: mux_out A_to_B: low phase of 0.719 ns at 4513.413 ns, shorter than the 4.852 ns limit
    switch: the glitching mux failed on a short phase at the mux output, as it must

Four-state reset check
----------------------

On the routed netlists of both levels::

    checked 5973 clk_a and 3075 clk_b cycles, 5193 and 2659 with cv_out_valid high, 75 and 50 reads
    xcheck: netlist passed
