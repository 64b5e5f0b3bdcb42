Integration notes
=================

sentosa-ec is placed on the amplifier die as one hard block beside the converter macro. The converter buses and both sample clocks enter on its west edge, the APB bus from the housekeeping controller on its north edge and the scan port on its south edge. The block has one supply pair, and its supply pins are TopMetal1 straps that the chip feeds from its own TopMetal2. The ports and registers are specified in the interface specification, and the block's internal floorplan, grid and clock tree are derived in the specification. Every figure below names the run that made it. The layout of release 1.3 is revision 2 (ECO e1) on the base top r14 and lane r4, which keep 1.2's outline, pins and grid and add spare cells; its own figures are given in the section on revision 2 and in runs/rev2_e1.rst. Where a figure below names top r13, it is release 1.2's layout, built on lane r3, whose outline, pins, grid and tree settings the base keeps. It keeps release 1.1's outline, pins and grid (top r9). Release 1.0's layout was top r8 on lane r2.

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

Every signal pin is a 0.20 um wide rectangle that reaches 0.72 um into the die from its edge. The positions below are pin centres along the edge. They are set by rule in the floorplan and were read from the routed DEF of top r13, where they are the same as in top r9.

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

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD drop
     - VSS drop
     - run
   * - top
     - 2%
     - 1.33 mV (0.111%)
     - 1.94 mV (0.161%)
     - top r13 (top r9: 1.47 and 2.99 mV)
   * - lane
     - 1%
     - 0.51 mV (0.043%)
     - 0.69 mV (0.058%)
     - lane r3

The drops are static, at the typical corner, for 70.5 mW in the sustained workload (test=workload, func_a), in which each lane counts with the 6.1 mW of its own run. The worst top-level points lie within 16 um of the west edge among the converter pins (y = 1474 um for VDD, 1591 um for VSS), where the Metal1 rails run about 70 um (VDD) and 107 um (VSS) to their first strap.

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

The four clocks are asynchronous to each other. The constraints assume a 50% duty cycle for every clock and no source latency, and the uncertainty is the only allowance for jitter. Only the two enable flops of the clock mux use the falling edge. Their half-cycle paths keep 4.08 ns of clk_a's 4.88 ns half period and 5.54 ns of clk_b's 6.51 ns at the slow corner, and the tightest pulse-width check (0.50 ns high at a lane's clock pin) keeps 4.45 ns (sign-off, top r13). Every other path runs from rising edge to rising edge. The constraints drive each clock pin with an sg13g2_buf_8.

The converter buses are timed at the block's pins, against the edge of the selected clock at the block's own clk_a or clk_b pin. Any skew between the converter macro's clock and that pin is the chip's to close.

.. list-table::
   :header-rows: 1

   * - interface
     - mode A (clk_a)
     - mode B (clk_b)
   * - converter inputs, valid after the clock edge
     - 0.5 to 3.906 ns
     - 0.5 to 5.208 ns
   * - converter outputs, required before the next edge
     - 4.395 ns
     - 5.859 ns

APB inputs and outputs take 20 ns of pclk, and the scan ports 25 ns of scan_clk. Inputs are driven by an sg13g2_buf_4 in the constraints, and each output is loaded with 20 fF.

Inside the block, clk_a and clk_b reach every core register and SRAM clock pin of both levels through the clock mux, the test mux and one tree. Measured flat over both levels from the clk_a or clk_b pin (top r13 with lane r3, 5,504 clock pins, late arrival with the 5% derate; top r9 in brackets):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - insertion (ns)
     - skew (ns)
   * - func_a, from clk_a
     - slow
     - 2.163 to 2.449 (2.093 to 2.351)
     - 0.286 (0.258)
   * - func_a, from clk_a
     - fast
     - 0.948 to 1.112 (0.915 to 1.068)
     - 0.164 (0.153)
   * - func_b, from clk_b
     - slow
     - 2.142 to 2.428 (2.076 to 2.334)
     - 0.286 (0.258)
   * - func_b, from clk_b
     - fast
     - 0.938 to 1.101 (0.907 to 1.060)
     - 0.164 (0.153)

The limits are 2.7 ns of insertion and 0.6 ns of skew, mux included.

Selecting the core clock
------------------------

After rst_n both mux sides are off and CTRL.CLK_SEL is 0, so clk_a is selected and its side turns on within 3.5 of its periods once it runs. Software switches by writing CTRL.CLK_SEL:

1. The CTRL write changes CLK_SEL at the end of its setup phase.
2. The old side turns its gate off at a falling edge of the old source, and the new side turns on at a falling edge of the new one, each after two-stage synchronizers. clk_core stays low in between.
3. The switch completes within 86.3 ns (6.6 cycles of clk_b) by analysis. Software polls STATUS until only the new side's bit is set.

The block holds a CTRL write that would change CLK_SEL again within 8 pclk cycles with wait states, so changes cannot come closer than the interlock needs. A change of CLK_SEL aborts a capture or identification, forces the estimate to zero (the output is then sat14(4 rx)) and freezes the LMS and the drift tracker until the next commit. Samples presented while clk_core is stopped are not taken.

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

- clk_a and clk_b no faster than 102.4 MHz and 76.8 MHz, at 50% duty, with their jitter inside the setup uncertainty.
- Both sample clocks running from a CLK_SEL write until STATUS shows the new side on.
- rst_n low for at least 4 pclk cycles and presetn for at least 2, with pclk running.
- scan_mode and scan_en low in functional operation. Both functional modes are timed with them held at 0.
- scan_clk running only while scan_mode is high, and scan_mode static for the whole of a test. rst_n is asserted after a test, because every scanned register then holds shift data.
- TopMetal2 supply straps at the pitch and offsets above, with a via at each crossing of a TopMetal1 strap.
- TopMetal2 is the only layer the chip routes over the block.

Clock switch results
--------------------

The switch was swept on the routed top (top r9, lanes r3) with delays from sign-off's extraction at the slow and fast corners, while converter samples flowed and the output was checked (``make switch-check``). clk_a and clk_b run at their constrained periods, whose edges repeat every 39.0625 ns. Each run places 21 switches in each direction across that beat, 16 of them evenly and 4 within 50 ps of a synchronizer clock edge, with both sources at 50/50, 45/55 and 55/45 duty. The limit for a phase is the shortest phase of clk_a alone at the same point, which is the shorter source's own phase after the rise and fall delays of the path. clk_core is measured at one register clock pin of each of the 972 clock nets behind the tree, the lanes' nets included. A switch is counted in cycles of clk_b from the pclk edge of the write to the first rising edge of the new source.

.. list-table::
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
     - 4.915 / 4.842
     - 4.849 / 4.804
     - 4.849 / 4.804
     - 4.87 / 5.01
     - 4.71 / 4.86
   * - slow
     - 45/55
     - 4.427 / 4.354
     - 5.338 / 5.293
     - 4.427 / 4.354
     - 4.87 / 5.01
     - 4.71 / 4.86
   * - slow
     - 55/45
     - 5.404 / 5.331
     - 4.361 / 4.316
     - 4.361 / 4.316
     - 4.87 / 5.01
     - 4.71 / 4.86
   * - fast
     - 50/50
     - 4.894 / 4.866
     - 4.870 / 4.847
     - 4.870 / 4.847
     - 4.80 / 4.86
     - 4.64 / 4.71
   * - fast
     - 45/55
     - 4.406 / 4.378
     - 5.359 / 5.336
     - 4.406 / 4.378
     - 4.80 / 4.86
     - 4.64 / 4.71
   * - fast
     - 55/45
     - 5.383 / 5.355
     - 4.382 / 4.359
     - 4.382 / 4.359
     - 4.80 / 4.86
     - 4.64 / 4.71

No phase was shorter than its limit, and the longest switch took 5.01 cycles of clk_b against 8. A switch towards a source that is not running leaves both sides off and core accesses end with pslverr, and it completes 2.01 cycles of clk_b after that source's first edge, with the held write then taking effect. A selected source that stops, high or low, keeps its side on, core accesses end with pslverr and a switch away never finishes. While rst_n is low both enables and the mux output are 0, after rst_n CLK_SEL reads 0, and a write of CLK_SEL then brings up the running source. The sources keep one start offset to each other, and metastability is not modelled.

Timing exceptions
-----------------

The constraints of each mode are in ``constraints/``, arranged by clock and interface, with the reason beside every exception. Every crossing bound is ``set_max_delay 9.765625 -ignore_clock_latency``, one clk_a period, paired with ``set_false_path -hold`` on the same paths. Sign-off's exceptions check finds 32 exceptions over the three modes, each with a reason and each matching paths, and 406 excepted endpoints (top r13, as in top r9).

.. list-table::
   :header-rows: 1

   * - modes
     - exception
     - paths
     - reason
     - covered by
   * - func_a, func_b
     - ``set_case_analysis 0`` on scan_mode and scan_en
     - every path through the test muxes, the scan flops' SCE and the clock gates' test enable
     - functional operation has both held low by the chip
     - chip requirement; every testbench run holds both low
   * - func_a
     - ``set_case_analysis`` 1 on ``u_clk_mux/u_gate_a/B``, 0 on ``u_clk_mux/u_gate_b/B``
     - clk_b's path through the mux to clk_core
     - the mux's steady state with clk_a selected
     - the switch check and the testbench's switch run cover the change between the two steady states
   * - func_b
     - ``set_case_analysis`` 0 on ``u_gate_a/B``, 1 on ``u_gate_b/B``
     - clk_a's path through the mux to clk_core
     - the mux's steady state with clk_b selected
     - as for func_a
   * - shift
     - ``set_case_analysis 1`` on scan_mode
     - the functional clocks' paths through the test muxes
     - scan mode hands clk_core and clk_apb to scan_clk
     - scan check (top r9)
   * - func_a, func_b
     - ``set_disable_timing -from CLK -to SCD`` on every scan flop
     - every chain hop, inside clk_a (or clk_b), inside pclk and between them
     - the timer ignores scan_en in the SCD check, and with scan_en held low no hop carries data
     - proof: sign-off's equivalence of the final netlist with the RTL, with scan_en held at 0, shows that no SCD input reaches a register in these modes (equiv 6 of 6, rtl 7 of 7, in the release run of top r9's layout). Every hop is timed in shift (+3.560 ns setup, +0.214 ns hold, top r13) and shifted by the scan check
   * - all
     - bound on paths from rst_n and presetn
     - the ports into the reset synchronizers
     - asynchronous inputs whose release is bounded, not clocked
     - sign-off crossings (reset scheme in func_a and func_b); testbench resets and stop runs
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
   * - func_a, func_b
     - bound to ``u_sync_clk_sel/stage1*/D``
     - CLK_SEL (pclk) into the core clock, for the mode change
     - two-stage synchronizer
     - sign-off crossings; testbench switch run
   * - func_a, func_b
     - bound to ``u_handshake_core/u_req/stage1*/D``
     - the request, pclk to the core clock
     - two-stage synchronizer of the four-phase handshake
     - sign-off crossings; every testbench run that reaches a core register
   * - func_a, func_b
     - bound from ``u_handshake_pclk/req_write*``, ``req_addr*``, ``req_wdata*`` to the core clock
     - held address, data and direction
     - held from the request until the next start, and taken only on the synchronized request
     - sign-off crossings (qualified); testbench resets and apb_errors runs
   * - func_a, func_b
     - bound to ``u_handshake_pclk/u_ack/stage1*/D``
     - the acknowledge, core clock to pclk
     - two-stage synchronizer
     - sign-off crossings
   * - func_a, func_b
     - bound from ``u_handshake_core/ack_rdata*``, ``ack_error*`` to pclk
     - held read data and error flag
     - held with the acknowledge until the request falls
     - sign-off crossings (qualified); testbench register reads
   * - func_a, func_b
     - bound to the ``stage1`` of ``u_event_commit``, ``u_event_track_limit`` and ``u_event_ident_error``
     - event toggles, core clock to pclk
     - toggle synchronizers, each level held 16 core cycles
     - sign-off crossings; testbench ident and track runs (interrupts)
   * - func_a, func_b
     - bound to ``u_sync_core_reset/stage1*/D``
     - core-in-reset level into pclk
     - two-stage synchronizer for STATUS.CORE_RESET and the bus timeout
     - sign-off crossings; testbench resets run

Apart from the case analysis that sets each mode and the scan arcs, every exception lies between two clocks, or between an asynchronous port and a clock. In shift, where the core and the APB registers share scan_clk, the handshake and event paths are timed as ordinary paths with no exception. The lane's func mode holds only its scan_en at 0 by case analysis, and its shift mode has no exception.

Scan
----

With scan_mode high the core and the APB registers run on scan_clk, and scan_en selects shift. The block has 8 chains, chain k from scan_in[k] to scan_out[k], each ending in a buffer beside its scan_out pin. Each lane's 512 flops form one segment that ends one of the last three chains. The 14 flops of the clock mux run on clk_a and clk_b and are on no chain, and no chain ends on a synchronizer's first stage. The flops are ordered by the clock that reaches them in func_a, the 154 APB-domain flops first, so the chains cross between the two domains at one link only.

.. list-table::
   :header-rows: 1

   * - chain
     - own flops
     - lane segment, at the end
     - length
   * - 0 to 4
     - 706 each
     -
     - 706
   * - 5
     - 194
     - u_lane0 (512)
     - 706
   * - 6
     - 194
     - u_lane1 (512)
     - 706
   * - 7
     - 197
     - u_lane2 (512)
     - 709

These are the figures of the scan check on top r9 with lane r3 (``make scan-check``), in which every chain returned its pattern exactly at the slow and the fast corner. The top's own chain segments hold 4,115 scan flops and the lanes 1,536. Each chain has an even number of inverting links, so data leaves a chain as it entered.

scan_in and scan_en are timed as inputs on scan_clk, valid 0 to 25 ns after its edge, and scan_out as an output required 25 ns before the next edge. scan_en also drives the clock gates' test enable, so the lanes' gated clocks run in shift. Capture runs at scan_clk's 20 MHz, and shift mode times both shift and capture paths with scan_en free. scan_mode is not timed. It is static in every mode, set by case analysis, and the chip changes it only while scan_clk is stopped. With scan_mode high, shift closes at +3.560 ns of setup (slow) and +0.214 ns of hold (fast) in sign-off of top r13 (top r9: +3.571 and +0.210 ns).

Revision 2 and spare cells
--------------------------

The block is handed off as revision 2. It differs from revision 1 at one register and one field (interface, "Revision 2"): IRQ_STATUS[3] OUT_CLIP is set when a valid output sample reaches full scale in I or Q, two to four pclk cycles after the core raises it, IRQ_ENABLE[3] gates it into irq like the other bits, and ID.VERSION reads 2. Every other port behaves as in revision 1, and the latencies stay 2 and 13 clk_core cycles. Revision 2 is a metal-only change of the base layout: its cells, their places, the clock tree, the pins and the outline are those of the base (top r14), so a chip that has the base's front-end layers takes revision 2 by its metal and via masks alone.

The base carries 31 spare clusters at the top, one every 180 um over the standard-cell area, and 2 in each lane (specification, "Spare cells"). Revision 2 uses 165 of the top's 682 spare cells: 57 NAND2, 60 NOR2, 24 inverters, 7 MUX2, 5 XOR2 and 12 flops. The top keeps 517, among them 50 flops, all on the core clock's tree, so a later change that needs a new pclk register cannot be made in metal alone. The lanes' spares are unused. The table from each of revision 2's registers and gates to the spare that carries it is written beside the layout (``rev2_spares.txt``), and runs/rev2_e1.rst summarizes it.

Revision 2 adds one exception: the first stage of the new output clip synchronizer, under the name of the spare that carries it (``spare_r10_c00_sdfrbpq_1_1``), takes ``set_max_delay 9.765625 -ignore_clock_latency`` and ``set_false_path -hold`` like the other three event synchronizers. Revision 2's constraints are the base's with that patch (eco/rev2), and the hand-off's SDC files are revision 2's.

Hand-off views
--------------

``make handoff`` builds revision 2's hand-off into ``build/handoff/`` from the routed databases of both levels (``HANDOFF_VARIANT=base`` builds the base's into ``build/handoff_base/``) and sign-off's extraction of them, and writes ``MANIFEST.txt`` beside the files. The manifest names the commit, the runs the layouts come from, and each file's size, checksum and origin.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - GDS of the top with the lanes merged, and of the lane
     - ``gds/sentosa_ec.gds``, ``gds/ec_lane.gds``
   * - LEF abstracts, with every layer up to TopMetal1 obstructed and TopMetal2 left free
     - ``lef/sentosa_ec.lef``, ``lef/ec_lane.lef``
   * - Liberty of the top for func_a and func_b at the slow, typical and fast corners, and of the lane
     - ``lib/sentosa_ec_func_a_slow.lib`` and so on for ``func_b`` and ``typ`` and ``fast``; ``lib/ec_lane_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - final netlists
     - ``netlist/sentosa_ec.v``, ``netlist/ec_lane.v``
   * - SPEF per corner, as sign-off extracts it
     - ``spef/sentosa_ec_slow_1p08V_125C.spef``, ``_typ_1p20V_25C``, ``_fast_1p32V_m40C``, and the same for ``ec_lane``
   * - constraints of func_a, func_b and shift, each as one file with its reasons
     - ``sdc/sentosa_ec_func_a.sdc``, ``sdc/sentosa_ec_func_b.sdc``, ``sdc/sentosa_ec_shift.sdc``

Each Liberty view is written from the routed database in a session of its own, one corner a session, from the mode's constraints without the clock ports' driving cell. The top's views link the lane's own views, with which the top was routed. The SRAMs have no -40 C view, so their -55 C view stands in at the fast corner, as in sign-off.

A views check runs with the hand-off. It times each Liberty view of the top at its ports and holds it to flat timing of both routed netlists on sign-off's extraction, within 20 ps or 2%, whichever is larger. It also holds each LEF abstract to its routed DEF (outline, pins and obstructed layers). The hand-off fails when the check fails, and the manifest records its verdict.
