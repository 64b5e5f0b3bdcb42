sentosa-ec specification
========================

sentosa-ec is the full-duplex echo canceller of a DOCSIS amplifier. The converter macro feeds it a reference stream (downstream) and a received stream (upstream) as complex 12-bit samples, one sample per clock. The block subtracts an estimate of the downstream echo from the received stream and returns the result as complex 14-bit samples. A background engine captures 1,024-sample blocks of both streams, finds the coupling delay, solves a four-term least-squares kernel (three linear taps around the echo peak and one third-order term) and loads it into the live path. A round-robin LMS then keeps the taps tracking, and a drift tracker follows slow changes of the fractional delay.

The block is built in IHP SG13G2 and closes at 102.4 MHz at the slow corner (1.08 V, 125 C), with hold at the fast corner. There is one canceller per chip.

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
   * - func_b
     - clk_b
     - 13.0208333 ns (76.8 MHz)
     - 64 MHz mid-split channel
   * - shift
     - scan_clk
     - 50 ns (20 MHz)
     - scan shift

clk_a and clk_b are asynchronous to each other and reach the logic only through the glitch-free mux. pclk (25 MHz) clocks the APB interface and is asynchronous to both. The clocking, the resets and every clock-domain crossing are specified in `Clocking, resets and control`_.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - contents
   * - (top)
     - sentosa_ec
     - ports, clock mux and test muxes, reset synchronizers, APB slave and handshake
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

Floorplan
---------

The outline is a rectangle with a 1.5:1 aspect, long side west, at 52% starting utilization. All converter buses and both sample clocks sit on the west edge in the converter macro's pin order, APB on the north edge and scan on the south edge.

Starting utilization counts placed standard cells and macros over the core area, the same way at each level. At the top, each lane is counted by its own cells and bank, not by its outline, because the lane's outline is itself sized at the block's density and would otherwise be derated twice. The top core area is therefore

   A_core = (A_top_cells + A_sram_top + L x (A_lane_cells + A_bank)) / 0.52

and the lane outline is (A_lane_cells + A_bank) / 0.52 with the bank along its north edge. The measured areas, the resulting core and die, and the strip and column widths derived from them are in the trial-synthesis and floorplan run records in runs/.

The regions follow the data flow:

- West strip: the live path, with its input and output registers along the converter pin group and the clock mux at the clk_a and clk_b pins.
- u_delay across the strip's east boundary, north of the live path, pins facing south into the window registers.
- East column: the lanes stacked against the east edge in the south with 40 um channels, u_cap_ref and u_cap_rx side by side against the north edge with pins facing south, and the sequencer, cubic-basis unit, peak search and solver between them.
- Lane port column against the lanes' west edges: operand bus drivers, command and result registers and the bank mux, with room for the lane buses so that they do not cross the live path.
- North-west: the APB register file and the pclk half of the handshake, under the APB pins.

The converter pin order interleaves the three sample buses bit by bit (south to north: for k = 0 to 13, cv_ref_i[k], cv_rx_i[k], cv_out_i[k], the inputs only for k < 12, then cv_ref_valid, cv_rx_valid, cv_out_valid, clk_a, clk_b, then the Q bits in the same pattern). Every live datapath therefore starts and ends on the west edge, and only the live path has a fixed latency. Capture writes and reads, lane operands and results are pipelined across the die.

Power grid
----------

There is one supply pair, VDD and VSS. The grid is Metal1 follow-pin rails, Metal5 horizontal straps and TopMetal1 vertical straps, with the pins on TopMetal1. TopMetal2 belongs to the chip. Metal1 and Metal5 run the same way, so the rails are fed from the TopMetal1 straps through via stacks, and the Metal5 straps serve the SRAMs by crossing their vertical Metal4 supply pins. Each lane has the same layers (Metal1 rails, TopMetal1 straps over its rows, Metal5 over its bank), with its pins on TopMetal1 at the top's strap pitch and offset, so the top's straps run on over the lane's pins. The static IR-drop limit of 3% per rail is shared out as 2% at the top and 1% in the lane, because the drops of the two levels add. The chip feeds the grid where its TopMetal2 straps cross the TopMetal1 pins, at the pitch given in the integration notes.

Clock tree
----------

clk_core has one tree from the test mux, rooted at the centre of its sinks, and serves func_a and func_b on the same layout. Each lane's clock pin is driven early by the amount of the lane's own insertion. The budget from the clk_a or clk_b pin is about 0.8 ns for the mux and test mux, up to 1.5 ns for the top tree, and up to 0.7 ns for the lane tree in parallel. Insertion is at most 2.7 ns and skew at most 0.6 ns over every register and macro clock pin of every level, in both functional modes. The IHP fanout limit of 8 applies to the tree. Clock gates are sg13g2_slgcp_1 with scan_en on the test enable.

Test
----

Every flop except the clock mux's own synchronizers is a scan flop on one of 8 chains of about equal length. Each lane's flops form one segment inside one chain. Shift runs at 20 MHz on scan_clk with scan_mode high, which also holds every reset inactive. No chain ends on a synchronizer's first stage.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - figure
   * - cells
     - about 32,000 as placed in the requirements. The multiplier inventory gives about 26,000 at the top and 5,000 per lane, so trial synthesis sets the planned size (ceilings 52,000 at the top and 10,000 per lane).
   * - multipliers
     - live path 28 (Horner 6, linear taps 12, q 2, w3 q 4, LMS 4) and 2 squarers; cubic-basis unit 4 (12x12); lanes 4 each (18x18)
   * - starting utilization
     - 52% at each level, lanes counted by their cells and banks
   * - capture RAM read
     - about 1.6 ns of wire and skew
   * - converter input
     - valid 40% of the period after the source edge, at least 0.5 ns, at the pin
   * - converter output
     - required 45% of the period before the next edge, at the pin
   * - latency
     - received sample to the output pins within 4 cycles; reference sample to the subtractor within 14 cycles, delay-line read included
   * - identification
     - about 150,000/L cycles
   * - clock switch
     - within 8 cycles of the slower clock, with no phase at the mux output shorter than the shorter source's
