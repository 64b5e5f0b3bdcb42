Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it. Each finding below has its failing case, its severity, the fix taken into the specification (or the reason for none) and the test or run that covers it. Later findings against the specification follow in the second table. A finding whose test or run does not exist yet says so in its last column.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A lane grid of Metal1 rails and Metal5 straps feeds only the rails under the straps, because both layers are horizontal. About 4 of 38 rails are fed and the rest float, so grid, LVS and IR drop fail.
     - high
     - The lane grid has TopMetal1 vertical straps over its rows with via stacks down to Metal1, and Metal5 over the bank only. Its pins are on TopMetal1 at the top's strap pitch and offset. Metal4 straps were not taken, because the grid is limited to Metal5 and TopMetal1.
     - Lane floorplan and grid (flow, lane level); sign-off grid and ir at 1% (not run yet).
   * - R2
     - A lane outline of 810 x 260 um holds 4,500 cells at about 85% density beside its bank, and the top then starts near 56%.
     - high
     - Each lane is sized from its own cell area at the block's density. The top outline is derived from its own cells, SRAMs and the lanes (see S3 for how the lanes are counted).
     - Trial synthesis areas in runs/; scripts/check_floorplan.py (start utilization of each level).
   * - R3
     - Stepping the bulk delay when mu wraps needs two delay-line reads in one cycle (down) or repeats one (up). The 4-sample window holds wrong samples for 2 to 3 outputs, a residual burst about the size of the echo, and the LMS adapts on it.
     - high
     - The read distance is fixed between commits. An 8-sample window with a 4-of-8 select offset steps by one sample on a wrap, mu travels with its samples, the wrap has hysteresis, and the tracker asks for a new identification when the offset reaches its end.
     - Testbench run with a drifting echo that wraps several times each way, against the model.
   * - R4
     - A Gram basis of x[n-D], x[n-D-1], x[n-D-2] puts the echo peak on an outer tap, so the drift tracker sees full imbalance and walks away from an exact fit.
     - high
     - The basis is centred on the peak (x[n-D+1], x[n-D], x[n-D-1]) and the cubic term uses the centre sample, in the identification and in the live path.
     - Model and testbench: a pure echo identifies onto w1, and the tracker settles at fractional delays of 0.3 and 0.7.
   * - R5
     - A latch clock gate in the mux cannot be reset. A source that stops high with its gate open holds the mux output high, so no switch and no release of the core reset can follow.
     - high
     - Each mux side is an AND2 of its clock and a falling-edge enable flop that rst_n clears asynchronously.
     - Switch simulation with a source stopped high and stopped low, and recovery by rst_n.
   * - R6
     - Modes that leave out clk_a, clk_b or pclk leave the mux's synchronizers and enable flops unclocked, so check_setup is not clean in any mode.
     - high
     - Every mode creates all four clocks. The mode is set by case analysis on the mux enables, the test muxes and scan_mode.
     - Sign-off constrained and exceptions checks in each mode, and the early sign-off run in CI.
   * - R7
     - presetn during an APB write clears the held address and data after the request has crossed, so the core writes 0 to the register at address 0. A write that has reached the core cannot be dropped whole.
     - high
     - The held data and both handshake halves are reset by rst_n only. presetn resets the transfer state machine. A write that reached the core takes effect and a read is discarded. A new transfer waits for an idle handshake.
     - Testbench: presetn asserted in each cycle of a write and of a read, then an access in the first cycle after.
   * - R8
     - The lag search covers lags 0 to 127, but the live path places no echo shorter than D_min. A stronger leak below D_min wins the peak, and the shortest-echo figure counted the minimum bulk delay twice.
     - medium
     - The search covers 128 lags from D_min upward. The specification derives D_min and the lag of each tap from the pipeline.
     - Testbench: echoes at D_min and D_min + 127, and a stronger leak below D_min that is ignored.
   * - R9
     - After a clock switch the kernel identified at one sample rate is applied at the other (a 390 ns echo is 40 samples at A and 30 at B), which about doubles the echo power at the output. A capture across the switch mixes both rates.
     - medium
     - A CLK_SEL write aborts capture and identification, forces the estimate to zero, and freezes the LMS and the tracker until the next commit.
     - Testbench: a switch in each direction under live traffic with an identification running.
   * - R10
     - irq is raised in the core, but no core-to-pclk crossing carries it or the core-in-reset state. The crossings check fails, and an access just after rst_n waits instead of ending with pslverr.
     - medium
     - Toggle synchronizers carry the commit and error events into sticky write-one-to-clear bits that drive irq. A level synchronizer carries core-in-reset, and pslverr is returned at once while it is set.
     - Sign-off crossings; testbench access in the first cycle after each reset ends.
   * - R11
     - If the selected source stops, a core access never completes, pready stays low and CLK_SEL cannot be rewritten, so the bus locks.
     - medium
     - A core access ends with pslverr after 32 pclk cycles. STATUS shows each mux side's enable, and rst_n is the recovery.
     - Testbench: stop the selected clock, access a core register, read STATUS, recover.
   * - R12
     - The live path needs 28 multipliers and 2 squarers every cycle. With the cubic-basis unit the top is about 26,000 cells, not 20,000, and the block about 41,000 at L = 3.
     - medium
     - The multiplier inventory is in the specification, the cell ceilings follow from it, and trial synthesis sets the planned size. L = 4 is taken only if it comes nearer the requirement.
     - Trial synthesis cell counts per level in runs/.
   * - R13
     - The regions do not hold their macros. The capture RAMs side by side (833 um) exceed an 810 um column, u_delay (703 um) exceeds a 500 um strip, and about 700 lane nets would climb through the live path.
     - medium
     - The east column is at least 870 um wide, u_delay is placed across the strip boundary, a lane port column sits beside the lanes, and the lanes share one operand bus with one 64-bit result port each.
     - scripts/check_floorplan.py in CI; global-route congestion map in the placement run record.

Specification review
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - presetn and rst_n were asserted asynchronously into pclk logic that they do not reset. If presetn falls just before a pclk edge during a write, the write enables collapse inside the setup window of CLK_SEL and of the held request, address and data. CLK_SEL can change, or a request can leave with a partly captured address. RTL simulation shows clean values.
     - high
     - Every pclk-domain register is reset synchronously, from two-stage pclk-synchronized copies of presetn and rst_n. The core domain and the clock mux keep asynchronous assertion. The synchronizer delay is counted in the minimum reset lengths.
     - Testbench: presetn and rst_n asserted in each cycle of a transfer, CLK_SEL and the next access checked.
   * - S2
     - A fixed sum range of 897 samples suits lags 0 to 127. With the search starting at D_min, the longest lag reads reference samples from before the captured block (at lag D_min + 127 the first index is negative and wraps to the end of the RAM), so about 14 products pair rx with unrelated samples. The Gram build at the longest lag needs one more. The committed taps come out about 1.6% low.
     - medium
     - Every lag-search and Gram sum runs from n = D_min + 128 to 1,023.
     - Testbench: identification with the echo at D_min + 127, taps compared with the model and with the least-squares solution.
   * - S3
     - The lane outlines were counted as occupied at the top while each lane was itself sized at 52%, so the lanes' area was derated twice and the flat starting utilization came out near 38%.
     - medium
     - The top's 52% counts the lanes' cells and banks, not their outlines. The core size, the west strip and the east column are derived again from the trial synthesis areas.
     - scripts/check_floorplan.py (flat starting utilization); floorplan derivation in the specification.
   * - S4
     - A core write that ends with pslverr after the 32-cycle time-out, with the core clock stopped, can still take effect when the clock returns, because the request and its data are still held. A late acknowledge could also complete a later access.
     - medium
     - A timed-out write may take effect once, when the core clock returns. Its request and data stay held until acknowledged, and later core accesses end with pslverr until the handshake is idle again or rst_n clears it.
     - Testbench: write with the selected clock stopped, restart the clock, check the register and the next access.
   * - S5
     - With rst_n held for two pclk cycles, CTRL.CLK_SEL (reset through the pclk copy of rst_n) can clear after both mux sides have left their own resets. If the block was running on clk_b, side A can leave reset seeing the new select while side B still sees the old one, both sides being off, and both turn on together while the core reset is being released. The four-state reset check showed the mux enables unknown after such a reset.
     - high
     - The minimum low time of rst_n is four pclk cycles (160 ns) with pclk running, derived from the latest CLK_SEL clear (120 ns) plus two edges of the slower source in the select synchronizers.
     - make xcheck (four-state reset check at the minimum length); testbench reset runs at the minimum length.
