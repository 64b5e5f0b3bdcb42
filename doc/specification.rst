sentosa-ec specification
========================

sentosa-ec is the full-duplex echo canceller of a DOCSIS amplifier. The converter macro feeds it a reference stream (downstream) and a received stream (upstream) as complex 12-bit samples, one sample per clock. The block subtracts an estimate of the downstream echo from the received stream and returns the result as complex 14-bit samples. A background engine captures 1,024-sample blocks of both streams, finds the coupling delay, solves a four-term least-squares kernel (three linear taps around the echo peak and one third-order term) and loads it into the live path. A round-robin LMS then keeps the taps tracking, and a drift tracker follows slow changes of the fractional delay.

The block is built in IHP SG13G2 and closes at 102.4 MHz at the slow corner (1.08 V, 125 C), with hold at the fast corner. A speed grade runs clk_a at 112.64 MHz on the same layout. There is one canceller per chip.

Modes and clocks
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - core clock
     - period
     - use
   * - func_a
     - clk_a
     - 9.765625 ns (102.4 MHz)
     - 96 MHz OFDMA channel
   * - func_a112
     - clk_a
     - 8.87784 ns (112.64 MHz)
     - speed grade of mode A
   * - func_b
     - clk_b
     - 13.0208333 ns (76.8 MHz)
     - 64 MHz mid-split channel
   * - shift
     - scan_clk
     - 50 ns (20 MHz)
     - scan shift

clk_a and clk_b are asynchronous to each other and reach the logic only through the glitch-free mux. pclk (25 MHz) clocks the APB interface and is asynchronous to both. The clocking, the resets and every clock-domain crossing are specified in `Clocking, resets and control`_.

Speed grade
~~~~~~~~~~~

clk_a runs at 102.4 MHz nominal, or at 112.64 MHz as a speed grade. The grade is timed in a mode of its own, func_a112 at the top and func112 in the lane, in the same sign-off and on the same layout as the nominal modes, and func_a at 102.4 MHz stays signed off. The grade changes no cycle that a port sees: the received and reference latencies stay 2 and 13 clk_core cycles.

The grade's period is 1000/112.64 = 8.87784 ns. The constraints compute it from that quotient and derive from it every budget that the requirements give as a share of the period, because a rounded figure typed in (8.8778 ns, say) misses sign-off's tolerance on the port budgets:

.. list-table::
   :header-rows: 1

   * - budget
     - rule
     - func_a (ns)
     - func_a112 (ns)
   * - setup uncertainty
     - 3% of the period
     - 0.29297
     - 0.26634
   * - converter inputs valid after the clk_a edge
     - 40% of the period
     - 3.90625
     - 3.55114
   * - converter outputs required before the next edge
     - 45% of the period
     - 4.39453
     - 3.99503

The fixed figures do not scale with the period and are the same in both modes: 50 ps of hold uncertainty, the converter inputs' 0.5 ns minimum, the crossings' bound of 9.765625 ns (one nominal clk_a period), and the clock tree's 2.7 ns of insertion and 0.6 ns of skew. clk_b, pclk and scan_clk, and every other target, are unchanged. The clock switch is run between 112.64 and 76.8 MHz as well, a 22:15 ratio (see `Switch time`_).

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - contents
   * - (top)
     - sentosa_ec
     - ports, clock mux and test muxes, reset synchronizers, APB slave and handshake, output clip register and event synchronizers
   * - u_live
     - ec_live
     - input and output registers, delay line ``u_delay`` (2P 256x32), window, Farrow interpolator, taps, cubic kernel, subtractor, LMS, drift tracker
   * - u_ident
     - ec_ident
     - capture RAMs ``u_cap_ref`` and ``u_cap_rx`` (1P 1024x32), sequencer, cubic-basis unit, peak search, solver, bank mux, lane port registers
   * - u_core_regs
     - ec_core_regs
     - core-domain registers and the indirect window
   * - u_lane0 .. u_lane2
     - ec_lane
     - hardened partition: complex multiply-accumulate lane with its bank ``u_bank`` (1P 256x64) and clock gate

The number of lanes is the top's parameter ``LANES``. It is 3, chosen from trial synthesis (see `Budgets`_).

.. include:: spec/live_path.rst

.. include:: spec/identification.rst

.. include:: spec/error_budget.rst

.. include:: spec/control.rst

Memories
--------

Every SRAM sits behind a wrapper that ties A_DLY (and B_DLY) high and holds every BIST input inactive. VDDARRAY joins VDD. Each SRAM output goes straight into a register placed at its data pins, with no logic in between, because the slow-corner clock-to-output leaves little of the period.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - clock-to-output, slow
   * - u_cap_ref, u_cap_rx
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 416.64 x 336.46
     - 7.32 ns
   * - u_delay
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 5.32 ns
   * - u_bank (each lane)
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 5.22 ns

The capture RAMs bound the cycle. With 9.766 ns, 0.293 ns of uncertainty, 5% OCV on the clock-to-output (0.37 ns) and the capturing flop's setup (about 0.15 ns at the slow corner), about 1.6 ns remain for the wire from the RAM's pins to its register and for skew. The register is therefore placed at the pins.

At the speed grade about half of that margin remains. Of 8.878 ns, the uncertainty takes 0.266 ns, the derated access 7.69 ns and the setup about 0.15 ns, which leaves about 0.75 ns for wire and skew. The read registers lie beside the RAMs' pins, which face the logic, and no clock is delayed by hand, so the tree takes no useful skew from these reads beyond what its 0.2 ns skew bound leaves, and that counts against the 0.75 ns. The delay line and the banks keep about 2.9 ns at the grade. In top r15 the capture RAMs' worst reads keep +0.446 and +0.640 ns in func_a112 at the slow corner, the delay line's +1.522 ns and the banks' +2.372 ns (own check ram-reads).

Floorplan
---------

The outline is a rectangle with a 1.5:1 aspect, long side west, at 52% starting utilization. All converter buses and both sample clocks sit on the west edge in the converter macro's pin order, APB on the north edge and scan on the south edge. The figures below are those of release 1.1's layout, top r9 on lane r3, with 1.0's (top r7 on lane r2) where they changed. Releases 1.2, 1.3 and 2.0 keep 1.1's outline, pins and pin order, so each drops into the chip unchanged. Coordinates are in um from the lower-left corner of each level's die.

Outline
~~~~~~~

Starting utilization counts placed standard cells and macros over the core area, the same way at each level. At the top, each lane is counted by its own cells and bank, not by its outline, because the lane's outline is itself sized at the block's density and would otherwise be derated twice. The top core area is therefore

   A_core = (A_top_cells + A_sram_top + L x (A_lane_cells + A_bank)) / 0.52

and the lane's core is (A_lane_cells + A_bank) / 0.52.

The lane comes first, because the top counts it:

- Its width is set by the bank, 784.48 um plus a 7.68 um row halo on each side, which rounds up to 800.16 um (1,667 sites of 0.48 um).
- Its cells (7,644, 92,499 um2, synthesis of the frozen release 1.1 RTL) and bank (93,181 um2) need 357,077 um2 at 52%, which is 446.3 um of height, or 119 rows of 3.78 um (449.82 um).
- 4.80 um (10 sites) on each side and one row (3.78 um) above and below give the die, 809.76 x 457.38 um.

The top is then sized from its own synthesis on the lane's views:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2), release 1.1
     - release 1.0
   * - top cells (43,147 as synthesized; 1.0: 57,145)
     - 568,698
     - 719,388
   * - u_cap_ref, u_cap_rx (416.64 x 336.46 each) and u_delay (702.83 x 136.97)
     - 376,632
     - 376,632
   * - three lanes, cells and bank
     - 3 x 185,680 = 557,039
     - 3 x 193,164 = 579,492
   * - counted area
     - 1,502,368
     - 1,675,512
   * - core at 52%
     - 2,889,170
     - 3,222,138

At 1.5:1 that core is 1388 x 2082 um. On the site and row grid it becomes 1387.20 x 2086.56 um (2,890 sites by 552 rows, 51.9%), placed at (9.60, 11.34). The die adds 9.60 um (20 sites) on the east and west and 11.34 um (3 rows) below, and its height is 1.5 times its width, 1406.40 x 2109.60 um, which leaves 11.70 um above the core. Release 1.0's die was 1484.16 x 2226.24 um.

The outline is held fixed in the flow, because a few cells more or less would move the east edge, and with it the lanes and every TopMetal1 strap, by a site. The frozen RTL starts at 53.5% at the top and 53.1% in the lane, counting the scan flops' area as synthesized before the scan swap (floorplan check on the placed top and lane). The specification's limit on die area, 3,405,000 um2 at the top and 394,400 um2 in the lane, was set by 1.0's frozen RTL, and 1.1's outline (2,966,900 and 370,368 um2) is inside both.

Regions
~~~~~~~

The regions follow the data flow. No placement region is fenced: the macros, the pins and timing-driven placement at a target density of 0.62 draw each group of cells to its place. The figures are those of release 1.1's layout (top r9 on lane r3).

- East column: max(870, 2 x 416.64 + 36, 809.76) = 870 um wide, from x = 526.80 to the core's east edge at 1396.80. The plan's 870 um minimum sets it, just above the 869.28 um that the two capture RAMs need side by side with a 36 um gap, and it holds a lane (809.76 um).
- West strip: the remaining 517.20 um, from x = 9.60 to 526.80, holding the live path with its input and output registers along the converter pin group and the clock mux at the clk_a and clk_b pins.
- Lanes: stacked in R0 against the east edge from the south, at x = 587.04 and y = 11.34, 508.62 and 1005.90, so the stack ends at y = 1463.28. The 40 um channels come out 39.90 um on the 0.42 um grid. Their ports face west.
- Lane port column: the 60.24 um of the column west of the lanes and the east side of the strip, for the operand bus drivers, the command and result registers and the bank mux. The lane buses then do not cross the live path.
- Capture RAMs: u_cap_ref at x = 526.56 (the strip boundary on the 0.48 um grid) and u_cap_rx against the east edge at x = 980.16, 36.96 um apart, both at y = 1761.06 in R0 with their pins facing south.
- Delay line: u_delay in R0 across the strip's boundary, 35% of its width west of it, from (280.80, 1573.32) to (983.63, 1710.29), with its pins facing south into the window registers. The channel under it is 110.04 um, because its pins east of the boundary face the lane stack, which closes that channel to the east. Centred on the boundary over a 40 um channel, global routing overflowed by 4,808 tracks (top r2). 50.77 um remain between it and the capture RAMs.
- Identification band: x = 983.63 to 1396.80 between the lanes and the capture RAMs, for the sequencer, cubic-basis unit, peak search and solver.
- North-west: the APB register file and the pclk half of the handshake, under the APB pins, which start about 20 um east of the core's west edge.

The east column holds the lane stack, the delay line and the capture RAMs one above another, so its height binds the outline as well as the cell area does. With 40 um channels on both sides of the delay line it needs 3 x 457.38 + 4 x 40 + 136.97 + 336.46 = 2,005.57 um, and the core leaves 81 um more, which the delay line's two channels share. An outline that leaves less than 110 um under the delay line and 40 um above it cuts the channel under it first, down to 40 um, because the capture RAMs' registers must stay at their pins. Below that the macro placement stops with the shortfall. make outline-top derives the column with the outline, widens the die where the column is too short, and states whether the column or the cell area sets the die.

The converter pin group is centred at 0.7 of the core's height (y = 1471.9 um). The placer draws the live path towards the delay line and the capture RAMs, and 1.1's live path, at about 26,000 cells, settles closer to them than 1.0's: with the group at 0.6 its placed centre stood 272 um above the group, and at 0.7 it stands at y = 1504 um, 32 um above (floorplan check, top r9 placement). Release 1.0 centred the group at 0.6.

Every macro has a keep-out of 7.68 um (16 sites) east and west and 7.56 um (2 rows) north and south, and rows are cut by the same amounts. A 40 um channel therefore keeps 24.8 um of rows between two keep-outs. The lane has the same keep-outs around its bank, which lies at (12.48, 334.82) in R0 against the north edge of its core, so 85 rows remain below it.

The converter pin order interleaves the three sample buses bit by bit (south to north: for k = 0 to 13, cv_ref_i[k], cv_rx_i[k], cv_out_i[k], the inputs only for k < 12, then cv_ref_valid, cv_rx_valid, cv_out_valid, clk_a, clk_b, then the Q bits in the same pattern). Every live datapath therefore starts and ends on the west edge, and only the live path has a fixed latency. Capture writes and reads, lane operands and results are pipelined across the die. The pins' positions are given in the integration notes.

Four-lane derivative
~~~~~~~~~~~~~~~~~~~~

sentosa_ec_l4 is the block with four lanes, a second product from the same RTL. Its configuration package sets L = 4, so ID reads 4, and the identification takes 34,588 cycles under the testbench (34,542 by the model's schedule, against 37,500 allowed). Its modes, clocks, ports, resets and register map are sentosa_ec's, and its lanes are four copies of lane r5. The fourth lane is instantiated in a generate block, so its instance is g_lane3.u_lane3, and every script finds the lanes by a pattern that takes all four names.

Its outline is derived the same way from its own synthesis (make PRODUCT=sentosa_ec_l4 outline-top). The counted area is 1,694,416 um2 (top cells 575,066 um2, SRAMs 376,632 um2, four lanes of 185,679 um2), which needs 3,258,492 um2 of core at 52%. 2.0's east column cannot hold four lanes with the delay line and a capture RAM (about 2,503 um against 2,245), so the capture RAMs leave the column:

- Lane column: four lanes in R0 against the east edge from the south, at x = 690.24 and y = 11.34, 508.62, 1005.90 and 1503.18 (g_lane3.u_lane3 lowest, as the lanes are taken in the order of their names), ports facing west.
- Delay line: in R0 on the lane stack, 35% of its width west of the column, at (444.00, 2070.60), over a 110 um channel, with 45 um above it.
- Capture RAMs: stacked in R0 against the west edge in the north of the strip, u_cap_rx at (9.60, 1539.72) and u_cap_ref above it at (9.60, 1916.04), 40 um apart, pins facing south. The APB pins start 40 um east of them.
- Clock mux: its flops and gates in a 60 um square region at the clock pins, (9.60, 972.54) to (69.60, 1032.54).

The column then needs 4 x 457.38 + 4 x 40 + 110 + 136.97 = 2,236.49 um, so it sets the die rather than the cell area: 1509.60 x 2264.40 um (3,418,338 um2, against a goal of 3,470,000 um2), core 1490.40 x 2241.54 um at (9.60, 11.34), 50.7% starting utilization in the outline derivation and 52.32% in the floorplan check on the placed top (CI at commit 328fcd7). A second floorplan with the capture RAMs against the lane column was laid out and timed, and overflowed global routing by 326 tracks in the channel between the RAMs and the column (runs/top_l4_r1.rst).

The converter pin group is centred at 0.44 of the core's height (y = 997.6 um), over the live path, whose placed centre stands about 100 um below it. The scan chains begin with a lane's segment, so that each chain ends on one of the top's own flops near its scan_out pin: 8 chains of about 790 flops, each lane's 512 flops inside one. The top is synthesized at high effort and its setup repaired to 0.1 ns above the period, because the identification's paths into the lane operand port are bound by logic depth (runs/top_l4_r1.rst).

Power grid
----------

There is one supply pair, VDD and VSS. The grid is Metal1 follow-pin rails, Metal5 horizontal straps and TopMetal1 vertical straps, with the pins on TopMetal1. TopMetal2 belongs to the chip. Metal1 and Metal5 run the same way, so the rails are fed from the TopMetal1 straps through via stacks, and the Metal5 straps serve the SRAMs by crossing their vertical Metal4 supply pins.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - Metal1
     - follow-pin rails on every row
     - 0.44 um
     - 3.78 um (row)
   * - Metal5
     - over each SRAM, with a 2 um halo, joined to its Metal4 supply pins and to TopMetal1
     - 2.0 um
     - 10 um, first strap 3 um in
   * - TopMetal1
     - vertical straps over the whole core, the supply pins
     - 2.2 um
     - 75.6 um per net, VDD and VSS 37.8 um apart

Each lane has the same layers (Metal1 rails, TopMetal1 straps over its rows, Metal5 over its bank). The lane's first VDD strap lies 18.9 um from its core edge, so at the lanes' position its straps fall on the top's pitch. The top takes its strap offset from the first lane's VDD pin, which puts VDD at x = 83.7 + 75.6 k um. Its straps stop short of each lane, and a strap of the top's own net runs over each lane pin and 5 um past the lane's north and south edges, where it meets the top's straps.

The static IR-drop limit of 3% per rail is shared out as 2% at the top and 1% in the lane, because the drops of the two levels add. The chip feeds the grid where its TopMetal2 straps cross the TopMetal1 straps, one strap of each net every 151.2 um (two TopMetal1 pitches). The drop along the wires follows from the current and the kit's sheet resistances (Metal1 0.135 ohm/sq, TopMetal1 0.021 ohm/sq, from its technology LEF):

- Current: 79.7 mW in the sustained workload at the typical corner (top r7) is 66.4 mA, or 20.6 mA/mm2 over the core on average. Release 1.1 draws 71.8 mW (top r9), 59.9 mA, about the same density over its smaller core.
- Metal1 rail: 0.307 ohm/um, carrying one row's current, 0.078 uA/um. Between two straps of its net 75.6 um apart it drops 0.017 mV at the middle. West of the first straps it runs 74 um (VDD) and 112 um (VSS) to the core's edge and drops up to 0.15 mV there.
- TopMetal1 strap: 9.5 mohm/um, carrying a 75.6 um band, 1.56 uA/um. With a feed every 151.2 um it drops 0.043 mV midway, and each feed point supplies 0.24 mA.

The wires thus drop about 0.2 mV against the top's 24 mV share. Sign-off measures 1.33 mV on VDD and 1.94 mV on VSS at the top (0.161%, top r13, at 70.5 mW), and 0.69 mV in the lane (0.058%, lane r3), with the worst points at the top's west edge among the converter pins. Release 1.1 read 1.47 and 2.99 mV (top r9) and release 1.0 1.27 and 1.79 mV (top r7) and 0.57 mV (lane r2). We put the rest down to the via stacks from Metal1 to TopMetal1 and to the density of the converter port cells, since sign-off does not split the figure. The share therefore does not bind the pitch or the width. The pitch is 20 rows, the lanes' pins lie on it, and the chip's TopMetal2 pitch is twice it. The width of 2.2 um is above the layer's 1.64 um minimum.

Clock tree
----------

clk_core has one tree, built from the output of the core test mux (``u_test_mux_core/u_mux/X``), and serves func_a, func_a112 and func_b on the same layout, with the same limits of 2.7 ns of insertion and 0.6 ns of skew in each. The APB domain has a tree of its own from ``u_test_mux_apb/u_mux/X``. Each clock port drives its few loads (the mux's own flops and gate, or the test muxes) through one sg13g2_buf_8 placed beside the port. Built from the clock ports instead, the tree builder padded the clk_b and scan_clk nets to the core tree's insertion, and that padding lay ahead of the core in func_b and shift.

Leaf clusters hold at most 8 sinks, because the kit's fanout limit of 8 holds on clock nets too. The top tree has no bound on the distance between buffers, because with buffers bounded to 151 um the core registers came 3.9 ns after the clk_a pin (top r2). The lane's tree bounds it to 100 um, which the tree builder raises to its least distance of 151.2 um. The lane's timing view carries its insertion, so the top tree drives each lane's clock pin that much earlier than its own registers. Clock gates are sg13g2_slgcp_1 with scan_en on the test enable.

.. list-table::
   :header-rows: 1

   * - segment, from the clk_a pin, slow corner
     - budget (ns)
     - as built (ns)
   * - port buffer, mux and test mux
     - 0.8
     - 0.55 to 0.61
   * - top tree, to the top's registers and SRAMs
     - 1.5
     - about 1.7 (sign-off mean arrival 2.268)
   * - top tree, to the lanes' clock pins
     -
     - 1.43
   * - lane tree, from the lane's pin
     - 0.7
     - 0.75 to 0.99
   * - insertion, every register and macro clock pin of both levels
     - 2.7
     - 2.163 to 2.449 (1.1: 2.093 to 2.351; 1.0: 2.275 to 2.491)
   * - skew over the same pins
     - 0.6
     - 0.286 (1.1: 0.258; 1.0: 0.216)

The mux figures are the early and late arrivals at the test mux output, and the mean arrival is sign-off's, both from top r7. The lane tree is lane r2's. Insertion and skew are the flat clock check's over 5,504 pins of top r13 with lane r3 (release 1.2; top r9 in 1.1, 5,895 pins of top r7 in 1.0), at the late derate; the segment figures above them are 1.0's. The top tree runs about 0.2 ns over its share and the lane tree 0.29 ns over its own, and the mux's spare and the lanes' early clock pins take both up. From clk_b the flat figures of top r13 are 2.142 to 2.428 ns with the same skew. At the fast corner insertion is at most 1.112 ns and skew 0.164 ns. Release 2.0's are over 5,573 pins of top r15 with lane r5, in func_a and func_a112 alike: 2.165 to 2.440 ns from clk_a with 0.275 ns of skew at the slow corner, at most 1.142 ns with 0.181 ns at the fast corner, and up to 2.442 ns from clk_b (own check flat-check).

The core tree has 674 buffers and inverters in 11 levels from the test mux to the leaves, and the APB tree 25. The lane's tree has 160 buffers in up to 10 levels, with a skew of 0.052 ns inside the lane. The 84 registers at the converter ports lie within 0.033 ns of their mean arrival (sign-off port skew, top r7).

Converter input hold
--------------------

Each converter input reaches its first register (the sample registers ``smp_ref_*`` and ``smp_rx_*`` of the live path) through its port buffer and, for the reference bus, the sample enable. Hold binds at the fast corner, where the core tree reaches these registers 1.06 ns (func_b), 1.07 ns (func_a) and 1.09 ns (shift) after the clock pin (flat timing of top r13 on sign-off's extraction, at the late derate). The data must then arrive no earlier than

   t_clock + t_uncertainty + t_hold = 1.07 + 0.05 - 0.10 = 1.02 ns

after the edge at the pin (func_a; sg13g2_sdfrbpq_1 asks -0.097 ns at these slews). It leaves the pin at the minimum input delay of 0.5 ns, so the path from pin to register needs 0.525 ns at the early derate (func_b 0.514 ns, shift 0.546 ns). Shift has had the same 0.5 ns at the pin since release 1.1, and scan_clk reaches the registers within 0.02 ns of clk_a, so the at-pin budget sets nearly the same need in all three modes.

What the path has without padding differs by bus. A received input passes only its port buffer (0.04 ns at the fast corner). A reference input also passes the sample enable gate, and its port buffer drives the wire from the pin to the gate (0.16 to 0.27 ns), as does cv_ref_valid's buffer with the enable gates behind it (0.16 ns). The rest is padding, plus the repair's margin of 0.1 ns. The repair pads with sg13g2_dlygate4sd3_1, which takes 0.23 to 0.26 ns at the fast corner and 0.63 to 0.68 ns at the slow one, about 2.7 times as long, so each nanosecond of need at the fast corner costs about 2.7 ns of func_a setup at the slow corner.

.. list-table::
   :header-rows: 1

   * - inputs
     - padding needed, fast corner (ns)
     - the same at the slow corner, without and with the margin (ns)
     - padding as built, slow corner (ns)
     - func_a setup slack, slow corner (ns)
   * - cv_ref_i, cv_ref_q
     - 0.26 to 0.37
     - 0.7 to 1.0, 1.0 to 1.3
     - 1.25 to 2.04 (2 or 3 cells)
     - +4.00 to +5.04
   * - cv_ref_valid
     - 0.37
     - 1.0, 1.3
     - 1.88 (3 cells)
     - +2.83
   * - cv_rx_i, cv_rx_q, cv_rx_valid
     - 0.49
     - 1.3, 1.6
     - 2.13 to 2.55 (4 cells)
     - +4.70 to +5.05

The padding and slack are top r13's, from ``make port-padding`` on sign-off's extraction, and the need is figured for func_a. The padding runs up to 0.9 ns over the need with its margin at the slow corner. Two things explain it: the repair runs on the placement estimate, where the tree reaches these registers about 0.2 ns later at the fast corner than on extracted wires (0.54 ns at the slow corner), and it pads in whole cells of about 0.65 ns at the slow corner. cv_ref_valid drives the enables of the 24 reference sample registers, and its padding sits behind the enable gates, where each register's cells serve its data input and the valid alike.

The speed grade needs the same padding, because neither the hold uncertainty nor the 0.5 ns input minimum scales with the period and the tree reaches these registers at the same time. The setup time left after the input's arrival and the uncertainty is 57% of the period, 5.06 ns at the grade against 5.57 ns, so each padded input gives up about 0.51 ns of the slack above. In top r15 the padded inputs keep at least 2.149 ns of func_a112 setup slack at the slow corner (cv_ref_valid), and every data input at least 3.29 ns (own check port-padding).

Spare cells
-----------

Both levels carry clusters of unused cells, so that a functional change found after the base layers are made can be built in metal alone. The flow adds them after global placement and scan stitching (flow/common/spares.tcl) and the detailed placement that follows makes them legal.

.. list-table::
   :header-rows: 1

   * - cells in one cluster
     - count
     - area (um2)
   * - sg13g2_sdfrbpq_1, the flop of every register behind the trees
     - 2
     - 127.0
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 6 each
     - 87.1
   * - sg13g2_inv_1
     - 2
     - 10.9
   * - sg13g2_mux2_1, sg13g2_xor2_1
     - 1 each
     - 32.7
   * - sg13g2_a21oi_1 (AOI), sg13g2_o21ai_1 (OAI)
     - 1 each
     - 18.1
   * - sg13g2_buf_2, sg13g2_dlygate4sd3_1 (hold)
     - 1 each
     - 25.4
   * - sg13g2_tielo, sg13g2_tiehi
     - 1 each
     - 14.5
   * - the cluster
     - 24
     - 315.7

The clock mux's own sg13g2_dfrbpq_1 registers run ahead of the trees, so the mix has no plain flop. The two-input gates come six of each, because a full-scale or address comparison is a tree of them, and an inverter can also be a NOR2 whose second input stays on the low tie.

Pitch. A spare gate drives about 4.3 ns/pF at the slow corner (sg13g2_nand2_1, 0.1 ns input slew), and routed signal wire on Metal2 and Metal3 is about 0.21 fF/um. A cluster every 180 um leaves every point of the standard-cell area within 180 um of wire of one, and a spare that drives that much wire with two inputs adds about 0.2 ns to its stage over a short net. A change of eight such stages then spends under 4 ns of the core period (9.77 ns, or 8.88 ns at the speed grade), and a change that reaches two clusters away still closes. The top has 31 clusters on that pitch over the core, where their sites clear the macros' keep-outs by 16 um, and the lane 2 on a 400 um pitch under its bank, because a lane change must be made in all three copies and the lane is 323 um tall below the bank.

Cost. The floorplan check counts the spares (flops as their plain twins, as for all scan flops): 10,607 um2 over all levels with the lanes' 573 um2 counted three times, 0.37 points of the top's starting utilization, which is 53.75% against 53.38% without them and the check's 52 +- 2 (base run, top r14 on lane r4). The outline stays 1.1's.

Ties and clocks. Each cluster has one low and one high tie cell. Every gate input and the flops' D, SCD and SCE are on the low tie, and the flops' RESET_B on the high tie, so no input floats and the flops never shift or reset. A spare flop's clock pin is on the clock net that the registers within one pitch of its cluster use, before the tree is built, so the tree builder takes it as a sink: where the core clock and pclk registers meet, the cluster's two flops take one each. A later change then touches no clock buffer, and the tree's fanout limit, insertion and skew hold as signed off. Gates, ties and tie nets are dont_touch. The flops are not, because a dont_touch sink stops the tree builder, and the base run's record shows that no repair changed them. No spare is on a scan chain. In release 1.3's base (top r14), 57 of the top's 62 spare flops were on the core clock's tree and 5 on pclk's, and the OUT_CLIP change, then made in metal, used all five of those. Release 2.0 therefore places more spare flops on pclk: at the top, the clusters nearest the APB registers by their mean distance give both flops to pclk's clock net until at least ten hang on it, and the others keep the rule above. In top r15, 12 of the top's 62 spare flops are on pclk's tree after the clock tree and 50 on the core clock's (spare report).

Test
----

Every flop except the clock mux's own synchronizers is a scan flop on one of 8 chains of about equal length. Each lane's flops form one segment inside one chain. Shift runs at 20 MHz on scan_clk with scan_mode high, which also holds every reset inactive. No chain ends on a synchronizer's first stage.

Size
----

The requirements estimate about 32,000 cells as placed over all levels. The plan's multiplier inventory put the top near 26,000 cells and each lane near 5,000, and trial synthesis at L = 3 gave about 57,300 at the top and 8,500 a lane. Release 1.0 carried every product at the full width of its inputs, and its live path took about 41,000 cells. Release 1.1 sets every product's width by the error budget and builds complex products from three real multipliers, which takes 13,700 cells out of the live path and 820 out of each lane. Neither release cut any function or added logic for the count.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized, 1.1 (1.0)
     - placed, logic cells, 1.1 (1.0)
     - placed, with tree, repair buffers and taps, 1.1 (1.0)
   * - top
     - 43,239 (57,630)
     - 41,915 (55,270)
     - 52,664 (68,264)
   * - one lane
     - 7,644 (8,464)
     - 7,418 (8,184)
     - 8,840 (9,732)
   * - all levels, L = 3
     - 66,171 (83,022)
     - 64,169 (79,822)
     - 79,184 (97,460)

The synthesized figures are sign-off's size check and the placed ones its placement check (1.1: top r9, lane r3; 1.0: top r7, lane r2). Release 1.1 misses the estimate by about 32,000 placed logic cells, twice the estimate. The units, counted in a synthesis that keeps every module (commit cd916d3), and what sets each one's size:

.. list-table::
   :header-rows: 1

   * - unit
     - cells, 1.1 (1.0)
     - what sets its size
   * - linear taps
     - 11,939 (15,581)
     - nine multipliers of 15 x 14 and 13 x 16 at one sample per clock, set by channel A's cancellation, and the sample history
   * - Farrow interpolator
     - 5,262 (8,939)
     - six Horner multipliers at 13 to 15 x 10 at one sample per clock, and the coefficient pipeline
   * - cubic kernel
     - 4,325 (7,864)
     - the 10-bit power and q and three w3 q multipliers, set by channel D
   * - LMS
     - 3,156 (5,656)
     - the four 18-bit taps with their update adders and saturation, and three 14 x 8 gradient multipliers
   * - rest of the live path
     - 2,691 (3,002)
     - subtractor, tracker, window and delay-line control
   * - identification
     - 16,720 (16,143)
     - the solver, six rounding shifters, peak search and cubic-basis unit, unchanged by the budget; their widths follow the 18-bit tap format
   * - control
     - 2,009 (2,009)
     - APB, registers, handshake, synchronizers and clock muxes
   * - three lanes
     - 3 x 7,644 (3 x 8,464)
     - three 18 x 19 multipliers, 40-bit accumulators and the bank port, the operand width set by the identification's accuracy

The identification, control and lanes alone need about 41,700 cells, more than the estimate, so it cannot be met at L = 3 with the 18-bit tap format that the solver's accuracy needs, whatever the live path takes. The locked ceilings (52,000 at the top and 10,000 a lane, each to be met within a factor of 1.5 as synthesized) hold.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - figure
   * - cells
     - about 32,000 as placed over all levels in the requirements; release 1.1 synthesizes 43,239 at the top and 7,644 a lane (see Size)
   * - multipliers
     - live path 23 (Horner 6, linear taps 9, q 2, w3 q 3, LMS 3) and 2 squarers, at the widths of the error budget; cubic-basis unit 4 (12x12); lanes 3 each (18x19), 1.0 had 28 in the live path and 4 a lane
   * - starting utilization
     - 52% at each level, lanes counted by their cells and banks
   * - capture RAM read
     - about 1.6 ns of wire and skew, about 0.75 ns at the speed grade
   * - converter input
     - valid 40% of the period after the source edge, at least 0.5 ns, at the pin
   * - converter output
     - required 45% of the period before the next edge, at the pin
   * - latency
     - received sample to the output pins within 4 cycles; reference sample to the subtractor within 14 cycles, delay-line read included
   * - identification
     - about 150,000/L cycles
   * - clock switch
     - within 8 cycles of the slower clock, with no phase at the mux output shorter than the shorter source's, from clk_a at 102.4 MHz and at 112.64 MHz
   * - speed grade
     - clk_a at 112.64 MHz in func_a112 (func112 in the lane), the shares of the period computed from 1000/112.64 ns, the fixed figures, outline, pins and latencies unchanged
