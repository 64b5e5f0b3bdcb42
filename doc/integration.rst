Integration notes
=================

sentosa-ec is placed on the amplifier die as one hard block beside the converter macro. The converter buses and both sample clocks enter on its west edge, the APB bus from the housekeeping controller on its north edge and the scan port on its south edge. The block has one supply pair, and its supply pins are TopMetal1 straps that the chip feeds from its own TopMetal2. The ports and registers are specified in the interface specification, and the block's internal floorplan, grid and clock tree are derived in the specification. Every figure below names the run that made it.

The current layouts are top r17 of sentosa_ec, with three lanes, and l4 r3 of sentosa_ec_l4, with four. Both are built from the RTL that holds pclk register accesses (reads as well as writes) during the pclk reset, and both place lane r5. Figures that were not measured again on these layouts name the earlier layout or release run that they come from, and top r9 and top r13 have top r17's outline, pins and grid.

sentosa_ec_l4 is built from the same commit as sentosa_ec and keeps its ports, registers, clocks, resets, modes and constraints. Its outline, pins, grid, chains and spares are given in `Four-lane derivative`_ at the end of these notes, and every other section describes sentosa_ec.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - origin
     - (0, 0) at the die's lower-left corner, orientation N
   * - die
     - 1406.40 x 2109.60 um (2.967 mm2), height over width 1.500, long side west
   * - core
     - (9.60, 11.34) to (1396.80, 2097.90), 1387.20 x 2086.56 um
   * - signal routing inside the block
     - Metal1 to Metal5
   * - supply straps and supply pins
     - TopMetal1
   * - free for the chip over the block
     - TopMetal2

Release 1.0's block was 1484.16 x 2226.24 um with its core from (9.60, 11.34) to (1474.56, 2211.30), so a chip floorplan that placed 1.0 must be redone for the new outline, pins and straps.

Pins
----

Every signal pin is a 0.20 um wide rectangle that reaches 0.72 um into the die from its edge. The positions below are pin centres along the edge. They are set by rule in the floorplan and were read from the routed DEF of top r17, release 2.3 run, where they are the same as in every layout since top r13.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - first centre
     - pitch
     - last centre
     - order, from the first
   * - west (x = 0)
     - Metal3
     - 81
     - y = 1337.28 um
     - 3.36 um
     - y = 1606.08 um
     - converter macro order, south to north (below)
   * - north (y = 2109.60)
     - Metal2
     - 85
     - x = 29.28 um
     - 3.84 um
     - x = 351.84 um
     - pclk, presetn, rst_n, paddr[0] to paddr[11], psel, penable, pwrite, pwdata[0] to pwdata[31], prdata[0] to prdata[31], pready, pslverr, irq, west to east
   * - south (y = 0)
     - Metal2
     - 19
     - x = 233.28 um
     - 3.84 um
     - x = 302.40 um
     - scan_clk, scan_mode, scan_en, scan_in[0] to scan_in[7], scan_out[0] to scan_out[7], west to east

The west group is centred at y = 1471.68 um, 0.7 of the core's height above its south edge, near the placed live path (release 1.0 centred it at 0.6). The order is inherited from the converter macro and must not change at the chip level. From south to north it is:

1. for k = 0 to 13: cv_ref_i[k], cv_rx_i[k], cv_out_i[k], with the two inputs only for k < 12,
2. cv_ref_valid, cv_rx_valid, cv_out_valid, clk_a, clk_b,
3. the Q bits in the pattern of step 1.

Pin n from the south (n = 0 to 80) therefore lies at y = 1337.28 + 3.36 n um. For example cv_out_i[13] is pin 37 (y = 1461.60), clk_a pin 41 (y = 1475.04), clk_b pin 42 (y = 1478.40) and cv_ref_q[0] pin 43 (y = 1481.76).

Each signal pin meets one buffer placed at the pin, and the net between them carries no other cell. An input therefore loads the chip's driver with one buffer input and a few microns of wire, 3.2 to 9.8 fF in the timing views, and an output is driven by a buffer beside its pin (top r13). In release 1.1 placement and the hold repair had left long wires on some input nets: cv_ref_i[0], cv_ref_i[5], cv_ref_i[7] and seven scan inputs loaded their drivers with 0.11 to 0.30 pF, running up to 1 mm into the block.

Power
-----

The block takes one supply pair, VDD and VSS, at 1.2 V nominal (1.08 V at the slow corner). The SRAMs' array supply joins VDD inside the block. The supply pins are vertical TopMetal1 straps:

.. list-table::
   :header-rows: 1

   * - net
     - width
     - centres (x)
     - count
   * - VDD
     - 2.2 um
     - 81.54 um + 75.6 k um, up to 1366.74 um
     - 18
   * - VSS
     - 2.2 um
     - 119.34 um + 75.6 k um, up to 1328.94 um
     - 17

VDD and VSS alternate 37.8 um apart. A short VDD strap at x = 963.62 um (y = 1745.73 to 2098.12 um) runs between the two capture RAMs. West of the lanes (x below 587.04 um) each strap runs the full height of the die. The three lanes occupy x = 587.04 to 1396.80 um and y = 11.34 to 468.72, 508.62 to 966.00 and 1005.90 to 1463.28 um. Over them the straps continue as the block's own wires on the lanes' TopMetal1 pins, and these wires are supply pins of the block too. Note that a strap over the lanes is a pin from y = 6.34 um, 5 um below the first lane, to the north edge, and does not reach the south edge.

The chip feeds the grid from horizontal TopMetal2 straps with a via at each crossing. Sign-off assumed one TopMetal2 strap of each net every 151.2 um, which is two TopMetal1 pitches:

- VDD at y = 37.8 um + 151.2 k um (14 straps, up to 2003.4 um),
- VSS at y = 113.4 um + 151.2 k um (14 straps, up to 2079.0 um).

It took each crossing as an ideal supply, 254 for VDD (two of them on the short strap) and 238 for VSS, of which 99 and 90 lie over the lanes. The straps over the lanes have been pins since top r8, and in top r9 every crossing that sign-off takes as a feed lies on a pin.

The requirement allows 3% static IR drop per rail. The block shares it out as 2% at the top level and 1% inside each lane, because the drops of the two levels add. The chip's own drop down to its TopMetal2 straps is outside this share.

Sign-off judges power and IR drop at the speed grade, in func_a112, running the sustained workload (test=workload) with clk_a at 8.87784 ns, because the faster clock draws the most current, and ``make signoff`` repeats both at the nominal clock in func_a. The drops are static, at the typical corner. At the grade each lane counts with the 6.77 mW of its own sign-off run, and the block draws 79.52 mW. At 102.4 MHz the block draws 72.35 mW with each lane counted at the 6.16 mW of the lane's whole sign-off at the nominal clock, and the top's largest drop is 0.196% on VSS (top r17, release 2.3 run).

.. list-table::
   :header-rows: 1

   * - level
     - share
     - drop at 112.64 MHz (func_a112)
     - drop at 102.4 MHz (func_a)
     - run
   * - top, VDD / VSS
     - 2%
     - 1.77 mV (0.148%) / 2.59 mV (0.216%)
     - 1.61 mV (0.134%) / 2.36 mV (0.196%), with the lanes' power counted
     - top r17, release 2.3 run
   * - lane, VDD / VSS
     - 1%
     - 0.601 mV (0.050%) / 0.790 mV (0.066%)
     - 0.546 mV (0.046%) / 0.718 mV (0.060%)
     - lane r5, release 2.3 run (ec_lane and ec_lane_nominal)

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - period
     - setup uncertainty
     - hold uncertainty
   * - clk_a
     - converter synthesizer A
     - 102.4 MHz
     - 9.765625 ns
     - 0.293 ns (3%)
     - 0.05 ns
   * - clk_a, speed grade (func_a112)
     - converter synthesizer A
     - 112.64 MHz
     - 8.87784 ns
     - 0.26634 ns (3%)
     - 0.05 ns
   * - clk_b
     - converter synthesizer B
     - 76.8 MHz
     - 13.0208333 ns
     - 0.391 ns (3%)
     - 0.05 ns
   * - pclk
     - housekeeping controller
     - 25 MHz
     - 40 ns
     - 1.2 ns (3%)
     - 0.05 ns
   * - scan_clk
     - test controller
     - 20 MHz
     - 50 ns
     - 1.5 ns (3%)
     - 0.05 ns

The four clocks are asynchronous to each other. The constraints assume a 50% duty cycle for every clock and no source latency, and the uncertainty is the only allowance for jitter. Only the two enable flops of the clock mux use the falling edge. In top r13 their half-cycle paths kept 4.08 ns of clk_a's 4.88 ns half period and 5.54 ns of clk_b's 6.51 ns at the slow corner, and the tightest pulse-width check (0.50 ns high at a lane's clock pin) kept 4.45 ns. Every mode is met in sign-off (top r17, release 2.3 run), func_a112's 4.44 ns half period included. Every other path runs from rising edge to rising edge. The constraints drive each clock pin with an sg13g2_buf_8.

The converter buses are timed at the block's pins, against the edge of the selected clock at the block's own clk_a or clk_b pin. Any skew between the converter macro's clock and that pin is the chip's to close.

.. list-table::
   :header-rows: 1

   * - interface
     - func_a (clk_a, 102.4 MHz)
     - func_a112 (clk_a, 112.64 MHz)
     - func_b (clk_b)
   * - converter inputs, valid after the clock edge
     - 0.5 to 3.90625 ns
     - 0.5 to 3.55114 ns
     - 0.5 to 5.20833 ns
   * - converter outputs, required before the next edge
     - 4.39453 ns
     - 3.99503 ns
     - 5.85938 ns

APB inputs and outputs take 20 ns of pclk, and the scan ports 25 ns of scan_clk. Inputs are driven by an sg13g2_buf_4 in the constraints, and each output is loaded with 20 fF.

Inside the block, clk_a and clk_b reach every core register and SRAM clock pin of both levels through the clock mux, the test mux and one tree. Measured flat over both levels from the clk_a or clk_b pin (flat clock check of top r17, release 2.3 run, with lane r5, 5,572 clock pins, late arrival with the 5% derate):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - insertion (ns)
     - skew (ns)
   * - func_a and func_a112, from clk_a
     - slow
     - 2.149 to 2.410
     - 0.261
   * - func_a and func_a112, from clk_a
     - fast
     - 0.939 to 1.083
     - 0.144
   * - func_b, from clk_b
     - slow
     - 2.143 to 2.404
     - 0.261
   * - func_b, from clk_b
     - fast
     - 0.936 to 1.080
     - 0.144

The limits are 2.7 ns of insertion and 0.6 ns of skew, mux included, in every functional mode. The tree does not depend on the period, so func_a and func_a112 read the same.

Speed grade
-----------

On a part of the speed grade the chip may run clk_a at 112.64 MHz. The block is timed for it in func_a112, which is func_a with clk_a at 1000/112.64 = 8.87784 ns, on the same layout and in the same sign-off as the other modes, and func_a at 102.4 MHz stays signed off. clk_b (76.8 MHz), pclk and scan_clk are unchanged, and so are func_b and shift.

The budgets that the requirements give as a share of the period follow the faster clock. The constraints compute them from the quotient, not from a rounded period:

- setup uncertainty 0.26634 ns (3%),
- converter inputs valid 0.5 to 3.55114 ns after the clk_a edge (40%, at least 0.5 ns),
- converter outputs required 3.99503 ns before the next edge (45%).

The fixed figures stay as in func_a. Hold uncertainty is 0.05 ns, every crossing is bounded at 9.765625 ns (one clk_a period at 102.4 MHz), and the clock tree keeps its 2.7 ns and 0.6 ns limits. The grade changes no cycle that a port sees, and the received and reference latencies stay 2 and 13 clk_core cycles. The clock switch was swept at both clk_a frequencies (see `Clock switch results`_).

Selecting the core clock
------------------------

After rst_n both mux sides are off and CTRL.CLK_SEL is 0, so clk_a is selected and its side turns on within 3.5 of its periods once it runs. Software switches by writing CTRL.CLK_SEL:

1. The CTRL write changes CLK_SEL at the end of its setup phase.
2. The old side turns its gate off at a falling edge of the old source, and the new side turns on at a falling edge of the new one, each after two-stage synchronizers. clk_core stays low in between.
3. The switch completes within 86.3 ns (6.6 cycles of clk_b) by analysis with clk_a at 102.4 MHz, and the grade's shorter clk_a period only shortens it. Software polls STATUS until only the new side's bit is set.

The block holds a CTRL write that would change CLK_SEL again within 8 pclk cycles (320 ns) with wait states. With clk_a and clk_b at 30 MHz or faster, changes therefore cannot come closer than the interlock needs (5.5 T_old + 3.5 T_new). A change of CLK_SEL aborts a capture or identification, forces the estimate to zero (the output is then sat14(4 rx)) and freezes the LMS and the drift tracker until the next commit. Samples presented while clk_core is stopped are not taken.

Both sources must run for the whole switch. A side whose source has stopped cannot turn off, the switch then never finishes, and core accesses end with pslverr after 32 pclk cycles. rst_n is the recovery, after which CLK_SEL may select whichever source runs.

Resets
------

rst_n resets the whole block and presetn only the APB transfer state machine. Both are asynchronous and active low. They enter only reset synchronizers, so the chip's reset distribution needs no timing.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - condition
   * - rst_n
     - 4 pclk cycles (160 ns)
     - pclk running
   * - presetn
     - 2 pclk cycles (80 ns)
     - pclk running

The rst_n length covers the latest clear of CLK_SEL through the pclk reset copy (120 ns) and two edges of the slower source in the mux's select synchronizers. While rst_n is low both mux sides are off and clk_core does not run. scan_mode holds both resets inactive.

What the chip must guarantee
----------------------------

- clk_a no faster than 102.4 MHz, or 112.64 MHz on a part of the speed grade, and clk_b no faster than 76.8 MHz, each at 50% duty with its jitter inside the setup uncertainty of its mode.
- clk_a and clk_b no slower than 30 MHz, so that the 320 ns hold-off covers the 5.5 T_old + 3.5 T_new that the interlock needs.
- Both sample clocks running from a CLK_SEL write until STATUS shows the new side on.
- rst_n low for at least 4 pclk cycles and presetn for at least 2, with pclk running.
- scan_mode and scan_en low in functional operation. func_a, func_a112 and func_b are timed with both held at 0.
- scan_clk running only while scan_mode is high, and scan_mode static for the whole of a test. rst_n is asserted after a test, because every scanned register then holds shift data.
- TopMetal2 supply straps at the pitch and offsets above, with a via at each crossing of a TopMetal1 strap.
- TopMetal2 is the only layer the chip routes over the block.

Clock switch results
--------------------

The switch was swept on the routed top (top r17, release 2.3 run, on lane r5) with delays from sign-off's extraction at the slow and fast corners, while converter samples flowed and the output was checked (``make switch-check``). The sweep takes the two frequencies as settings and derives the periods and the beat from them, and it ran with clk_a at 102.4 MHz and at 112.64 MHz, each against clk_b at 76.8 MHz. At 102.4 MHz the two clocks are 4:3 and their edges repeat every 39.0625 ns. At 112.64 MHz they are 22:15 and repeat every 195.3125 ns.

Each run places 21 switches in each direction, with both sources at 50/50, 45/55 and 55/45 duty: one not aimed, 16 spread evenly over the beat and 4 within 50 ps of a synchronizer clock edge. At 112.64 MHz the 16 lie 12.21 ns apart. Taken within one period of each source they leave no gap over 1.11 ns of clk_a or 0.82 ns of clk_b (2.44 and 0.82 ns at 102.4 MHz). The limit for a phase is the shortest phase of clk_a alone at the same point, which is the shorter source's own phase after the rise and fall delays of the path. clk_core is probed at one register clock pin on each of the 918 clock nets behind the tree, the lanes' nets included, and at the three lane clock gates, 921 probes in all. A switch is counted in cycles of clk_b from the pclk edge of the write to the first rising edge of the new source.

.. list-table:: clk_a at 102.4 MHz against clk_b at 76.8 MHz
   :header-rows: 1

   * - corner
     - duty
     - shortest high, mux / clk_core (ns)
     - shortest low, mux / clk_core (ns)
     - limit, mux / clk_core (ns)
     - longest switch A to B, mux / clk_core (cycles)
     - longest switch B to A, mux / clk_core (cycles)
   * - slow
     - 50/50
     - 4.913 / 4.873
     - 4.851 / 4.803
     - 4.851 / 4.803
     - 4.89 / 5.03
     - 4.73 / 4.88
   * - slow
     - 45/55
     - 4.425 / 4.384
     - 5.340 / 5.292
     - 4.425 / 4.384
     - 4.89 / 5.03
     - 4.73 / 4.88
   * - slow
     - 55/45
     - 5.402 / 5.361
     - 4.363 / 4.315
     - 4.363 / 4.315
     - 4.89 / 5.03
     - 4.73 / 4.88
   * - fast
     - 50/50
     - 4.893 / 4.873
     - 4.871 / 4.844
     - 4.871 / 4.844
     - 4.81 / 4.87
     - 4.65 / 4.72
   * - fast
     - 45/55
     - 4.405 / 4.384
     - 5.360 / 5.333
     - 4.405 / 4.384
     - 4.81 / 4.87
     - 4.65 / 4.72
   * - fast
     - 55/45
     - 5.382 / 5.361
     - 4.383 / 4.356
     - 4.383 / 4.356
     - 4.81 / 4.87
     - 4.65 / 4.72

.. list-table:: clk_a at 112.64 MHz against clk_b at 76.8 MHz
   :header-rows: 1

   * - corner
     - duty
     - shortest high, mux / clk_core (ns)
     - shortest low, mux / clk_core (ns)
     - limit, mux / clk_core (ns)
     - longest switch A to B, mux / clk_core (cycles)
     - longest switch B to A, mux / clk_core (cycles)
   * - slow
     - 50/50
     - 4.469 / 4.429
     - 4.407 / 4.359
     - 4.407 / 4.359
     - 4.83 / 4.97
     - 4.53 / 4.67
   * - slow
     - 45/55
     - 4.026 / 3.985
     - 4.851 / 4.803
     - 4.026 / 3.985
     - 4.51 / 4.66
     - 4.53 / 4.67
   * - slow
     - 55/45
     - 4.913 / 4.872
     - 3.964 / 3.916
     - 3.964 / 3.916
     - 4.83 / 4.97
     - 4.53 / 4.67
   * - fast
     - 50/50
     - 4.449 / 4.429
     - 4.427 / 4.400
     - 4.427 / 4.400
     - 4.43 / 4.50
     - 4.45 / 4.51
   * - fast
     - 45/55
     - 4.006 / 3.985
     - 4.871 / 4.844
     - 4.006 / 3.985
     - 4.43 / 4.50
     - 4.45 / 4.51
   * - fast
     - 55/45
     - 4.893 / 4.872
     - 3.984 / 3.957
     - 3.984 / 3.957
     - 4.75 / 4.81
     - 4.45 / 4.51

No phase was shorter than its limit. The longest switch took 5.03 cycles of clk_b with clk_a at 102.4 MHz and 4.97 at 112.64 MHz, against 8. At either frequency a switch towards a source that is not running leaves both sides off and core accesses end with pslverr, and it completes 2.00 to 2.01 cycles of clk_b after that source's first edge, with the held write then taking effect. A selected source that stops, high or low, keeps its side on, core accesses end with pslverr and a switch away never finishes. While rst_n is low both enables and the mux output are 0, after rst_n CLK_SEL reads 0, and a write of CLK_SEL then brings up the running source. The sources keep one start offset to each other, and metastability is not modelled.

The locked testbench's own switch runs keep clk_a at its nominal period, because they bound the shortest phase by the period they are given. The grade's switch is covered by the sweep above.

Timing exceptions
-----------------

The constraints of each mode are in ``constraints/``, arranged by clock and interface, with the reason beside every exception. Every crossing bound is ``set_max_delay 9.765625 -ignore_clock_latency``, one clk_a period at 102.4 MHz in every mode, the grade's included, paired with ``set_false_path -hold`` on the same paths. Sign-off's exceptions check finds 32 exceptions over the four modes, each with a reason and each matching paths, and 606 excepted endpoints (top r17, release 2.3 run).

.. list-table::
   :header-rows: 1

   * - modes
     - exception
     - paths
     - reason
     - covered by
   * - func_a, func_a112, func_b
     - ``set_case_analysis 0`` on scan_mode and scan_en
     - every path through the test muxes, the scan flops' SCE and the clock gates' test enable
     - functional operation has both held low by the chip
     - chip requirement; every testbench run holds both low
   * - func_a, func_a112
     - ``set_case_analysis`` 1 on ``u_clk_mux/u_gate_a/B``, 0 on ``u_clk_mux/u_gate_b/B``
     - clk_b's path through the mux to clk_core
     - the mux's steady state with clk_a selected
     - the switch check and the testbench's switch run cover the change between the two steady states
   * - func_b
     - ``set_case_analysis`` 0 on ``u_gate_a/B``, 1 on ``u_gate_b/B``
     - clk_a's path through the mux to clk_core
     - the mux's steady state with clk_b selected
     - as for func_a and func_a112
   * - shift
     - ``set_case_analysis 1`` on scan_mode
     - the functional clocks' paths through the test muxes
     - scan mode hands clk_core and clk_apb to scan_clk
     - scan check (top r17, release 2.3 run)
   * - func_a, func_a112, func_b
     - ``set_disable_timing -from CLK -to SCD`` on every scan flop
     - every chain hop, inside clk_a (or clk_b), inside pclk and between them
     - the timer ignores scan_en in the SCD check, and with scan_en held low no hop carries data
     - proof: sign-off's equivalence of the final netlist with the RTL, with scan_en held at 0, shows that no SCD input reaches a register in these modes (equiv 6 of 6, rtl 7 of 7, top r17, release 2.3 run). Every hop is timed in shift (+3.510 ns setup, +0.202 ns hold, top r17, release 2.3 run) and shifted by the scan check
   * - all
     - bound on paths from rst_n and presetn, which take a zero input delay on the APB clock as their start
     - the ports into the reset synchronizers
     - asynchronous inputs whose release is bounded, not clocked
     - sign-off crossings (reset scheme in func_a, func_a112 and func_b); testbench resets and stop runs
   * - all
     - bound to ``u_clk_mux/u_select_?/stage1*/D``
     - CTRL.CLK_SEL (APB clock) into each mux side (clk_a, clk_b)
     - two-stage select synchronizer
     - sign-off crossings; switch check
   * - all
     - bound to ``u_clk_mux/u_feedback_?/stage1*/D``
     - each side's enable into the other side (clk_a to clk_b and back)
     - two-stage feedback synchronizer
     - sign-off crossings; switch check
   * - all
     - bound to ``u_sync_clk_a_on/stage1*/D``, ``u_sync_clk_b_on/stage1*/D``
     - the mux enables into the APB clock for STATUS
     - two-stage synchronizers
     - sign-off crossings; testbench stop run
   * - func_a, func_a112, func_b
     - bound to ``u_sync_clk_sel/stage1*/D``
     - CLK_SEL (pclk) into the core clock, for the mode change
     - two-stage synchronizer
     - sign-off crossings; testbench switch run
   * - func_a, func_a112, func_b
     - bound to ``u_handshake_core/u_req/stage1*/D``
     - the request, pclk to the core clock
     - two-stage synchronizer of the four-phase handshake
     - sign-off crossings; every testbench run that reaches a core register
   * - func_a, func_a112, func_b
     - bound from ``u_handshake_pclk/req_write*``, ``req_addr*``, ``req_wdata*`` to the core clock
     - held address, data and direction
     - held from the request until the next start, and taken only on the synchronized request
     - sign-off crossings (qualified); testbench resets and apb_errors runs
   * - func_a, func_a112, func_b
     - bound to ``u_handshake_pclk/u_ack/stage1*/D``
     - the acknowledge, core clock to pclk
     - two-stage synchronizer
     - sign-off crossings
   * - func_a, func_a112, func_b
     - bound from ``u_handshake_core/ack_rdata*``, ``ack_error*`` to pclk
     - held read data and error flag
     - held with the acknowledge until the request falls
     - sign-off crossings (qualified); testbench register reads
   * - func_a, func_a112, func_b
     - bound to ``u_event_commit/u_sync/stage1*/D``, ``u_event_track_limit/u_sync/stage1*/D``, ``u_event_ident_error/u_sync/stage1*/D`` and ``u_event_out_clip/u_sync/stage1*/D``
     - event toggles, core clock to pclk
     - toggle synchronizers, each level held 16 core cycles
     - sign-off crossings; testbench ident and track runs (interrupts), out_clip bench
   * - func_a, func_a112, func_b
     - bound to ``u_sync_core_reset/stage1*/D``
     - core-in-reset level into pclk
     - two-stage synchronizer for STATUS.CORE_RESET and the bus timeout
     - sign-off crossings; testbench resets run

Apart from the case analysis that sets each mode and the scan arcs, every exception lies between two clocks, or between an asynchronous port and a clock. In shift, where the core and the APB registers share scan_clk, the handshake and event paths are timed as ordinary paths with no exception. The lane's func and func112 modes hold only its scan_en at 0 by case analysis, and its shift mode has no exception.

Scan
----

With scan_mode high the core and the APB registers run on scan_clk, and scan_en selects shift. The block has 8 chains, chain k from scan_in[k] to scan_out[k], each ending in a buffer beside its scan_out pin. Each lane's 512 flops form one segment that ends one of the last three chains. The 14 flops of the clock mux run on clk_a and clk_b and are on no chain, nor are the 62 spare flops, and no chain ends on a synchronizer's first stage. The flops are ordered by the clock that reaches them in func_a, the APB-domain flops first, so the chains cross between the two domains at one link only.

.. list-table::
   :header-rows: 1

   * - chain
     - own flops
     - lane segment, at the end
     - length
   * - 0 to 4
     - 709 each
     -
     - 709
   * - 5
     - 193
     - u_lane0 (512)
     - 705
   * - 6
     - 193
     - u_lane1 (512)
     - 705
   * - 7
     - 196
     - u_lane2 (512)
     - 708

The scan check (``make scan-check``) traced these chains in top r17, release 2.3 run, with lane r5, and every chain returned its pattern exactly at the slow and the fast corner. The top's own chain segments hold 4,127 scan flops, the 12 registers that revision 2 added for OUT_CLIP among them, and the lanes 1,536. Each chain has an even number of inverting links, so data leaves a chain as it entered.

scan_in and scan_en are timed as inputs on scan_clk, valid 0 to 25 ns after its edge, and scan_out as an output required 25 ns before the next edge. scan_en also drives the clock gates' test enable, so the lanes' gated clocks run in shift. Capture runs at scan_clk's 20 MHz, and shift mode times both shift and capture paths with scan_en free. scan_mode is not timed. It is static in every mode, set by case analysis, and the chip changes it only while scan_clk is stopped. With scan_mode high, shift closes at +3.510 ns of setup (slow) and +0.202 ns of hold (fast) (top r17, release 2.3 run).

Spare cells
-----------

In release 2.0 revision 2's registers are ordinary RTL registers (IRQ_STATUS[3], IRQ_ENABLE[3], the out_clip register and the event's toggle synchronizer), placed, clocked and scanned like every other register, and no spare cell is used.

The base carries 31 spare clusters at the top, one every 180 um over the standard-cell area, and 2 in each lane (specification, "Spare cells"). A cluster holds two sg13g2_sdfrbpq_1 flops, six NAND2, six NOR2, two inverters, a MUX2, an XOR2, an A21OI, an O21AI, a BUF2 and a delay cell, with its own low and high tie cells. That makes 682 spare cells at the top and 44 in each lane, ties not counted. The gates and ties are dont_touch. The flops are sinks of the clock tree of the registers around their cluster, so a metal-only change touches no clock buffer, and no spare is on a scan chain.

The top's spare flops hang on both of its trees after the clock tree is built (spare report, top r17, release 2.3 run):

- pclk's tree: 13 flops, both flops of the five clusters nearest the APB registers (spare_r06_c02, spare_r07_c01, spare_r07_c02, spare_r08_c05 and spare_r09_c01) and one flop of each of spare_r08_c00, spare_r08_c06 and spare_r09_c00, where the two trees meet,
- the core tree: the other 49.

Each lane's 4 spare flops are on the lane's gated clock (spare report on lane r5, release 2.3 run). None of the spares is used.

Hand-off views
--------------

``make handoff`` builds one hand-off folder for each product, ``build/handoff/sentosa_ec/`` and ``build/handoff/sentosa_ec_l4/``, from the routed databases of both levels (for sentosa_ec top r17 and lane r5) and sign-off's extraction of them, and writes ``MANIFEST.txt`` in each. The lane's files are written once, into ``build/handoff/ec_lane/``, before either product starts, and are then copied into both folders, so both products hand over the same lane views. The manifest names the product and its lane count, the commit, the runs the layouts come from, and each file's size, checksum and origin. The top module of both products is sentosa_ec, so both folders hold the files below under the same names. ``make handoff HANDOFF_PRODUCTS=sentosa_ec`` builds one product's folder alone.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - GDS of the top with the lanes merged, and of the lane
     - ``gds/sentosa_ec.gds``, ``gds/ec_lane.gds``
   * - LEF abstracts, with every layer up to TopMetal1 obstructed and TopMetal2 left free
     - ``lef/sentosa_ec.lef``, ``lef/ec_lane.lef``
   * - Liberty of the top for func_a, func_a112, func_b and shift at the slow, typical and fast corners
     - ``lib/sentosa_ec_func_a_slow.lib`` and so on for ``func_a112``, ``func_b`` and ``shift`` and for ``typ`` and ``fast``
   * - Liberty of the lane, functional and shift, at the same corners
     - ``lib/ec_lane_slow.lib``, ``_typ.lib``, ``_fast.lib``; ``lib/ec_lane_shift_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - final netlists
     - ``netlist/sentosa_ec.v``, ``netlist/ec_lane.v``
   * - SPEF per corner, as sign-off extracts it
     - ``spef/sentosa_ec_slow_1p08V_125C.spef``, ``_typ_1p20V_25C``, ``_fast_1p32V_m40C``, and the same for ``ec_lane``
   * - constraints of func_a, func_a112, func_b and shift, each as one file with its reasons
     - ``sdc/sentosa_ec_func_a.sdc``, ``sdc/sentosa_ec_func_a112.sdc``, ``sdc/sentosa_ec_func_b.sdc``, ``sdc/sentosa_ec_shift.sdc``

Each Liberty view is written from the routed database in a session of its own, one corner a session, from the mode's constraints without their driving cells. The top's views link the lane's views of the same hand-off, so both levels are timed on sign-off's extraction. The lane's functional views come from its functional constraints as its flow wrote them, which hold scan_en at 0 and leave the lane no scan_en arcs. The top's shift views therefore link the lane's shift views, which are written from the lane's shift constraints as sign-off read them. The SRAMs have no -40 C view, so their -55 C view stands in at the fast corner, as in sign-off.

A views check runs with the hand-off. It times each Liberty view of the top, in every mode and at every corner, at its ports and holds it to flat timing of both routed netlists on sign-off's extraction, within 20 ps or 2%, whichever is larger. The flat session takes the top's hierarchical instances as its lanes, whatever their instance names, and fails unless each is a lane and their count is the product's. The check also holds each LEF abstract to its routed DEF (outline, pins and obstructed layers). The hand-off fails when the check fails, and the manifest records its verdict. In the release 2.3 run every port of sentosa_ec (top r17) in every mode and corner read within 8.6 ps of flat timing (scan_out[7], clock to output, func_a and func_a112 at the slow corner), the converter and APB ports within 1.5 ps, and both LEFs agreed with their DEFs.

Four-lane derivative
--------------------

sentosa_ec_l4 is sentosa_ec with a fourth correlation lane, built from the same commit as a second chip option. Its RTL, ports, register map, clocks, resets, modes and constraints are sentosa_ec's, and its four lanes are copies of the same hardened lane (lane r5) with its outline, pins and layout. The top module keeps the name sentosa_ec, so the GDS cell, the LEF macro and the Liberty cell carry that name in both products. Software tells them apart by ID.LANES.

The figures in this section are those of the derivative's layout in l4 r3, release 2.3 run, except the hand-off figures, which name their own run. Its pins are set by rule from the outline and the macro placement, so they move only if those change.

.. list-table::
   :header-rows: 1

   * - item
     - sentosa_ec
     - sentosa_ec_l4
   * - lanes
     - 3
     - 4
   * - ID (0x000)
     - 0x5EC0_0203
     - 0x5EC0_0204
   * - identification, cycles at 32 sweeps by the specification's schedule (limit 150,000/L)
     - 45,160 (limit 50,000), 45,206 in the testbench
     - 34,542 (limit 37,500), 34,588 in the testbench
   * - die
     - 1406.40 x 2109.60 um
     - 1509.60 x 2264.40 um
   * - lane column
     - three lanes against the east edge from x = 587.04 um, the capture RAMs side by side along the north edge
     - four lanes against the east edge from x = 690.24 um with the delay line above them, the capture RAMs stacked in the north-west corner
   * - lane instances
     - u_lane0, u_lane1, u_lane2
     - u_lane0, u_lane1, u_lane2 and g_lane3.u_lane3
   * - scan chains
     - 705 to 709 flops
     - 784 to 788 flops
   * - top spare clusters
     - 31, 13 spare flops on pclk's tree
     - 29, 10 spare flops on pclk's tree

The fourth lane is instantiated in a generate block, so its instance name is g_lane3.u_lane3 in the netlists, the DEF and the SPEF. A chip script that finds the lanes by name must match all four (``*u_lane*``), not list u_lane0 to u_lane3.

Outline and macros
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - origin
     - (0, 0) at the die's lower-left corner, orientation N
   * - die
     - 1509.60 x 2264.40 um (3.418 mm2), height over width 1.500, long side west
   * - core
     - (9.60, 11.34) to (1500.00, 2252.88), 1490.40 x 2241.54 um
   * - layers
     - as sentosa_ec: signals in Metal1 to Metal5, supply straps and pins in TopMetal1, TopMetal2 free for the chip

The outline was derived from the derivative's own synthesis at 52% starting utilization and 1.5:1. The east column sets the die: four lanes with 40 um channels, a 110 um channel, the delay line and a 40 um channel above it take 2,236.5 um of the core's 2,241.54 um height. The die is 3,418,338 um2 against a goal of 3,470,000 um2, and the starting utilization is 50.7%.

.. list-table::
   :header-rows: 1

   * - macro
     - instance
     - lower-left corner (um)
     - size (um)
   * - lanes, from the south
     - g_lane3.u_lane3, u_lane0, u_lane1, u_lane2
     - x = 690.24, y = 11.34, 508.62, 1005.90 and 1503.18
     - 809.76 x 457.38
   * - delay line
     - u_live/u_delay_line/u_delay/u_sram
     - (444.00, 2070.60)
     - 702.83 x 136.97
   * - capture RAM, received
     - u_ident/u_cap_rx/u_mem
     - (9.60, 1539.72)
     - 416.64 x 336.46
   * - capture RAM, reference
     - u_ident/u_cap_ref/u_mem
     - (9.60, 1916.04)
     - 416.64 x 336.46

The delay line sits 110.04 um above the northern lane (u_lane2) and reaches 246.24 um west of the lane column. The west strip is 680.64 um wide.

Pins
~~~~

The pins keep sentosa_ec's edges, layers, shapes, pitches and order, and the order of every edge was found equal in the two routed DEFs. Only their positions follow the new outline:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - first centre
     - pitch
     - last centre
   * - west (x = 0)
     - Metal3
     - 81
     - y = 863.10 um
     - 3.36 um
     - y = 1131.90 um
   * - north (y = 2264.40)
     - Metal2
     - 85
     - x = 466.08 um
     - 3.84 um
     - x = 788.64 um
   * - south (y = 0)
     - Metal2
     - 19
     - x = 315.36 um
     - 3.84 um
     - x = 384.48 um

Pin n of the west group from the south lies at y = 863.10 + 3.36 n um, so clk_a (pin 41) is at y = 1000.86 um and clk_b (pin 42) at y = 1004.22 um. The group is centred at y = 997.50 um, 0.44 of the core's height, over the live path, and its last pin lies 408 um below the received capture RAM. The clock mux's flops sit in a 60 um square at the clock pins. The APB row starts about 40 um east of the capture RAMs, and the scan row is centred on the west strip.

Power and IR drop
~~~~~~~~~~~~~~~~~

The supply pins are vertical TopMetal1 straps 2.2 um wide, VDD and VSS alternating 37.8 um apart as in sentosa_ec:

.. list-table::
   :header-rows: 1

   * - net
     - centres (x)
     - count
   * - VDD
     - 33.54 um + 75.6 k um, up to 1469.94 um
     - 20
   * - VSS
     - 71.34 um + 75.6 k um, up to 1432.14 um
     - 19

The 18 straps west of the lanes run the full height of the die. The 21 over the lanes are pins from y = 6.34 um, 5 um below the southern lane, to the north edge, as in sentosa_ec. The chip feeds them from TopMetal2 straps with a via at each crossing. As for sentosa_ec, the sign-off takes the chip's TopMetal2 straps as east-to-west pairs every 151.2 um, VDD at 37.8 um from the die's south edge and VSS half a pitch above it, which cross the block's straps at 300 VDD and 285 VSS points.

.. list-table::
   :header-rows: 1

   * - figure
     - share
     - at 112.64 MHz (func_a112)
     - at 102.4 MHz (func_a)
     - run
   * - block power, four lanes counted
     -
     - 88.43 mW (6.77 mW a lane)
     - 80.45 mW (6.16 mW a lane)
     - l4 r3, release 2.3 run: sign-off and nominal power run
   * - IR drop, top (VDD / VSS)
     - 2%
     - 1.34 mV (0.112%) / 1.15 mV (0.096%)
     - 1.22 mV (0.102%) / 1.04 mV (0.087%)
     - l4 r3, release 2.3 run, the same runs
   * - IR drop, lane
     - 1%
     - 0.79 mV (0.066%)
     - 0.72 mV (0.060%)
     - lane r5, release 2.3 run (the same lane)

Scan
~~~~

The block has 8 chains, as sentosa_ec, and each lane's 512 flops form one segment at the start of one of the last four chains, so that every chain ends on one of the top's own flops near its scan_out pin. The chains below were traced in the routed netlist of l4 r3, release 2.3 run, by the scan check with layout delays (``make PRODUCT=sentosa_ec_l4 scan-check``), which shifted every bit through at both corners.

.. list-table::
   :header-rows: 1

   * - chain
     - own flops
     - lane segment, at the start
     - length
   * - 0 to 3
     - 788 each
     -
     - 788
   * - 4
     - 272
     - g_lane3.u_lane3 (512)
     - 784
   * - 5
     - 272
     - u_lane0 (512)
     - 784
   * - 6
     - 272
     - u_lane1 (512)
     - 784
   * - 7
     - 274
     - u_lane2 (512)
     - 786

The top's own segments hold 4,242 scan flops and the lanes 2,048. The 14 flops of the clock mux and the 58 spare flops are on no chain.

Spare cells
~~~~~~~~~~~

The spares follow sentosa_ec's clusters and 180 um pitch. The top has 29 clusters, 638 spare cells with 58 flops, and each lane keeps its 2 clusters and 44 cells. The spare report on the routed DEF (l4 r3, release 2.3 run) puts 10 spare flops on pclk's tree, both flops of spare_r07_c01, spare_r07_c02, spare_r08_c02, spare_r09_c02 and spare_r10_c02, and the other 48 on the core tree. None of the spares is used.

Hand-off
~~~~~~~~

The derivative's views are in ``build/handoff/sentosa_ec_l4/``, with the same files and modes as sentosa_ec's and the same lane files. On l4 r3 (``make handoff`` in the release 2.3 run) the views check read every port of every mode and corner within 7.3 ps of flat timing (scan_in[4] setup in shift at the slow corner), the converter and APB ports within 3.6 ps, and both LEFs agreed with their DEFs. In the functional modes scan_in[4] to [7], which begin the chains in the lanes, are untimed in the views as in flat timing, since the lane's functional views leave scan_in untimed with scan_en at 0.
