Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it. Each finding below has its failing case, its severity, the fix taken into the specification (or the reason for none) and the test or run that covers it. Later findings against the specification follow in the second table. The last column names the test or run that covers each finding on the reference layout (top r7 on lane r2), and says so where a part of the failing case is not covered.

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
     - Lane sign-off grid, ir and lvs on lane r2: every rail connected, static IR drop 0.048% against 1%. The floorplan check in CI holds each level's grid to Metal1, Metal5 and TopMetal1.
   * - R2
     - A lane outline of 810 x 260 um holds 4,500 cells at about 85% density beside its bank, and the top then starts near 56%.
     - high
     - Each lane is sized from its own cell area at the block's density. The top outline is derived from its own cells, SRAMs and the lanes (see S3 for how the lanes are counted).
     - Trial synthesis areas (trial synthesis record). The floorplan check in CI gives 53.6% starting utilization at both levels of the r7 build, within 2 points of 52%, and fails on a lane whose rows are twice as long (``utilization-bad``).
   * - R3
     - Stepping the bulk delay when mu wraps needs two delay-line reads in one cycle (down) or repeats one (up). The 4-sample window holds wrong samples for 2 to 3 outputs, a residual burst about the size of the echo, and the LMS adapts on it.
     - high
     - The read distance is fixed between commits. An 8-sample window with a 4-of-8 select offset steps by one sample on a wrap, mu travels with its samples, the wrap has hysteresis, and the tracker asks for a new identification when the offset reaches its end.
     - Testbench run ``test=track``: the echo delay drifts through at least four window steps each way, the output is compared with the model, and the residual's peak is held to the larger of the model's own and half the received peak. Passes on the RTL and the netlists in sign-off (top r7).
   * - R4
     - A Gram basis of x[n-D], x[n-D-1], x[n-D-2] puts the echo peak on an outer tap, so the drift tracker sees full imbalance and walks away from an exact fit.
     - high
     - The basis is centred on the peak (x[n-D+1], x[n-D], x[n-D-1]) and the cubic term uses the centre sample, in the identification and in the live path.
     - Testbench runs ``test=ident`` (an echo at 40 samples is found at 40 and the committed taps match the model) and ``test=track`` (the tracker settles at fractional delays of 0.3 and 0.7, with mu and the taps compared with the model), in sign-off (top r7). The tracker settles where w0 and w2 balance, not at the best fit, which stays a known weakness.
   * - R5
     - A latch clock gate in the mux cannot be reset. A source that stops high with its gate open holds the mux output high, so no switch and no release of the core reset can follow.
     - high
     - Each mux side is an AND2 of its clock and a falling-edge enable flop that rst_n clears asynchronously.
     - Testbench run ``test=stop``: clk_a stopped high and clk_b stopped low, each recovered by rst_n, and clk_a stopped low and restarted (sign-off, top r7). clk_b stopped high is not run. The switch check (``make switch-check``, top r7) covers switches with both sources running.
   * - R6
     - Modes that leave out clk_a, clk_b or pclk leave the mux's synchronizers and enable flops unclocked, so check_setup is not clean in any mode.
     - high
     - Every mode creates all four clocks. The mode is set by case analysis on the mux enables, the test muxes and scan_mode.
     - Sign-off constrained, sdc, crossings and exceptions in func_a, func_b and shift (top r7): no unclocked register and no unconstrained endpoint in any mode. The early sign-off in CI runs sdc, constrained and exceptions on the placed top in every mode.
   * - R7
     - presetn during an APB write clears the held address and data after the request has crossed, so the core writes 0 to the register at address 0. A write that has reached the core cannot be dropped whole.
     - high
     - The held data and both handshake halves are reset by rst_n only. presetn resets the transfer state machine. A write that reached the core takes effect and a read is discarded. A new transfer waits for an idle handshake.
     - Testbench run ``test=resets``: presetn asserted in each of the first 8 cycles of writes and reads, at two phases of pclk, then an access in the first cycle after. ``test=stop`` asserts presetn while a write waits for a stopped clock. Both pass in sign-off (top r7).
   * - R8
     - The lag search covers lags 0 to 127, but the live path places no echo shorter than D_min. A stronger leak below D_min wins the peak, and the shortest-echo figure counted the minimum bulk delay twice.
     - medium
     - The search covers 128 lags from D_min upward. The specification derives D_min and the lag of each tap from the pipeline.
     - Testbench run ``test=lag_edges``: echoes at D_MIN and D_MIN + 127, the second with a stronger leak below D_MIN that the search does not find (sign-off, top r7).
   * - R9
     - After a clock switch the kernel identified at one sample rate is applied at the other (a 390 ns echo is 40 samples at A and 30 at B), which about doubles the echo power at the output. A capture across the switch mixes both rates.
     - medium
     - A CLK_SEL write aborts capture and identification, forces the estimate to zero, and freezes the LMS and the tracker until the next commit.
     - Testbench run ``test=switch``: a switch in each direction under live traffic with an identification running, which is aborted with IDENT_ERROR and leaves FROZEN set until the next commit (sign-off, top r7).
   * - R10
     - irq is raised in the core, but no core-to-pclk crossing carries it or the core-in-reset state. The crossings check fails, and an access just after rst_n waits instead of ending with pslverr.
     - medium
     - Toggle synchronizers carry the commit and error events into sticky write-one-to-clear bits that drive irq. A level synchronizer carries core-in-reset, and pslverr is returned at once while it is set.
     - Sign-off crossings in every mode (top r7: 97 crossings, none unlisted). Testbench run ``test=resets``, with an access in the first cycle after each reset ends.
   * - R11
     - If the selected source stops, a core access never completes, pready stays low and CLK_SEL cannot be rewritten, so the bus locks.
     - medium
     - A core access ends with pslverr after 32 pclk cycles. STATUS shows each mux side's enable, and rst_n is the recovery.
     - Testbench run ``test=stop``: with the selected clock stopped a core access ends with pslverr after 32 pclk cycles, STATUS is read and rst_n recovers (sign-off, top r7).
   * - R12
     - The live path needs 28 multipliers and 2 squarers every cycle. With the cubic-basis unit the top is about 26,000 cells, not 20,000, and the block about 41,000 at L = 3.
     - medium
     - The multiplier inventory is in the specification, the cell ceilings follow from it, and trial synthesis sets the planned size. L = 4 is taken only if it comes nearer the requirement.
     - Trial synthesis cell counts per level (trial synthesis record), and sign-off size: 55,270 logic cells at the top (top r7) and 8,184 in each lane (lane r2). The requirement's 32,000 cells is still missed, as the README states.
   * - R13
     - The regions do not hold their macros. The capture RAMs side by side (833 um) exceed an 810 um column, u_delay (703 um) exceeds a 500 um strip, and about 700 lane nets would climb through the live path.
     - medium
     - The east column is at least 870 um wide, u_delay is placed across the strip boundary, a lane port column sits beside the lanes, and the lanes share one operand bus with one 64-bit result port each.
     - The floorplan check in CI (macro keep-outs, channels and facing). Global-route congestion in the records of top r1 and top r2, and top r7 routed with no router violation and no DRC marker.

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
     - Sign-off crossings (top r7) find rst_n and presetn reaching only their synchronizers. Testbench run ``test=resets`` asserts each reset in each of the first 8 cycles of a transfer and checks the registers and the next access. The original race lies in a setup window, which no simulation reproduces, so the structure is what covers it.
   * - S2
     - A fixed sum range of 897 samples suits lags 0 to 127. With the search starting at D_min, the longest lag reads reference samples from before the captured block (at lag D_min + 127 the first index is negative and wraps to the end of the RAM), so about 14 products pair rx with unrelated samples. The Gram build at the longest lag needs one more. The committed taps come out about 1.6% low.
     - medium
     - Every lag-search and Gram sum runs from n = D_min + 128 to 1,023.
     - Testbench run ``test=lag_edges``: identification with the echo at D_MIN + 127, with the found delay and the committed taps compared with the model (sign-off, top r7). No test compares the taps with an independent least-squares solution.
   * - S3
     - The lane outlines were counted as occupied at the top while each lane was itself sized at 52%, so the lanes' area was derated twice and the flat starting utilization came out near 38%.
     - medium
     - The top's 52% counts the lanes' cells and banks, not their outlines. The core size, the west strip and the east column are derived again from the trial synthesis areas.
     - The floorplan check in CI counts each lane by its cells and bank (53.6% at the top of the r7 build). The derivation is in the specification's floorplan.
   * - S4
     - A core write that ends with pslverr after the 32-cycle time-out, with the core clock stopped, can still take effect when the clock returns, because the request and its data are still held. A late acknowledge could also complete a later access.
     - medium
     - A timed-out write may take effect once, when the core clock returns. Its request and data stay held until acknowledged, and later core accesses end with pslverr until the handshake is idle again or rst_n clears it.
     - Testbench run ``test=stop``: a write with clk_a stopped times out, the read behind it ends with pslverr, and the write takes effect once the clock returns (sign-off, top r7).
   * - S5
     - With rst_n held for two pclk cycles, CTRL.CLK_SEL (reset through the pclk copy of rst_n) can clear after both mux sides have left their own resets. If the block was running on clk_b, side A can leave reset seeing the new select while side B still sees the old one, both sides being off, and both turn on together while the core reset is being released. The four-state reset check showed the mux enables unknown after such a reset.
     - high
     - The minimum low time of rst_n is four pclk cycles (160 ns) with pclk running, derived from the latest CLK_SEL clear (120 ns) plus two edges of the slower source in the select synchronizers.
     - The four-state reset check with rst_n at its 160 ns minimum, on the RTL in CI (``make xcheck``) and on the routed netlists of top r7 and lane r2 (``make xcheck-final``). The testbench's reset runs use the same minimum lengths.

Review of release 1.1's arithmetic
----------------------------------

Release 1.1 narrows the live path's products to an error budget, so the changed specification was reviewed again before its RTL landed, by working a full-scale echo, the strongest cubic term, taps at their limits, the tracker at its window's end and a mode change through the stated integer arithmetic. Every stated width held its range for any input (for example y reaches -2560 at p = 2045, -2048, -2048, 2045 and MU = 32448, and w3 q reaches 15.62 of full scale), and mu = 0 still gives y = p1 exactly. The findings were:

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The specification allowed each complex product to be built from three real multipliers, while the multiplier table and the budgets counted four. A three-multiplier linear product needs 16 x 13 and 15 x 14 multipliers, so which form is built could not be checked.
     - medium
     - The multiplier table names the form of each product, with its count and operand widths, pre-adders included.
     - The testbench on the RTL in CI (bit-exact against the model, which forms each complex product whole before its floor).
   * - T2
     - The error budget pointed to a description of the lanes' products that did not exist, and the budgets still listed four 18 x 18 multipliers a lane.
     - medium
     - The lane's product (three multipliers at 18 x 19, pre-sums after the operand registers) and its width are given in the error budget's part on the lanes and the solver, and in the budgets.
     - The lane's and the top's testbenches in CI, unchanged vectors, since the exact product is unchanged; the lane's equivalence with its RTL in CI. The operand width rests on the comparison with floating-point least squares, with the operands rounded by the model's own option (``python3 model/ident.py widths``).
   * - T3
     - The expected cost of flooring a tap assumed a continuous error (mean square (2^-12)^2/3). Only four bits of a 2^-16 tap are dropped, so the mean square is 0.303 (2^-12)^2: 0.53 dB instead of 0.58 at 2^-12, and 0.13 dB instead of 0.15 at 2^-13.
     - medium
     - The figures are corrected. The choice of 2^-13 stands, since 0.53 dB is over the stage's share of 0.5.
     - The budget run of the model (``python3 model/live.py budget``).
   * - T4
     - The Size section still gave 1.0's cost of full-width multipliers as the reason for the size.
     - medium
     - The Size section gives 1.1's synthesized and placed figures per unit, with 1.0's beside them.
     - Sign-off size and placement checks of the closing run.
   * - T5
     - At a window step the interpolator's 10-bit mu goes from 1023 to at least TRACK_HYST, a jump of (1 + TRACK_HYST)/1024 sample (17/1024 at the default), not 1/64. At TRACK_HYST = 0 it is 2^-10, where 1.0 gave 2^-16.
     - low
     - The tracker section states the jump.
     - Testbench run ``test=track`` (window steps both ways, bit-exact against the model, with the model's burst limit at each step).
   * - T6
     - The sum of the linear terms, the cubic term and the rounding half reaches 4,013,778 at 2^-17, which needs 23 bits, and no width was stated for it.
     - low
     - A row of the number formats gives it.
     - The model checks every width on every cycle of every vector run.
   * - T7
     - The format table gave mu/6 as floor(43691 mu / 2^16) of the 16-bit mu, which reaches 43,690, not 10 bits.
     - low
     - The formula names the 10-bit mu.
     - As T6.
   * - T8
     - The note on w3 q called both of its factors 2^-11.
     - low
     - Reworded: W3T at 2^-11 and Q at 2^-6 meet at 2^-17.
     - None needed (wording).
   * - T9
     - The LMS multipliers were listed as 14 x 6 (14 x 7 for w3), but they serve the four taps in turn, so each must be 14 x 7.
     - low
     - Listed as 14 x 7.
     - As T1.
   * - T10
     - The structure notes said neither latency leaves a stage to spare, while the pipeline keeps one in reserve. The budget table listed the samples in the linear products apart from y, with no separate width.
     - low
     - The reserve stage is stated, and the row says that the taps stage alone floors 1.0's y to that width.
     - None needed (wording).
   * - T11
     - Found after the review, when the vectors were regenerated: channels A to C have no whole-delay echo with a third-order term, so none measures the cubic kernel. The sustained workload's channel (delay 57 samples, cubic 0.04, noise -65 dBFS) lost 2.8 dB of its 43.2 dB with the centre sample at 6 bits and q at 9.
     - high
     - That channel is the budget's fourth (D), held to 0.2 dB, and the kernel is widened to a 10-bit centre sample and power and a 12-bit q, where D loses 0.08 dB.
     - The budget run of the model, and testbench run ``test=workload``, whose ERLE window is set from the model (43.4 dB after the commit).

Spare cells and revision 2 (release 1.3)
----------------------------------------

The job that adds spare cells to both levels and makes revision 2 as a metal-only ECO was reviewed by reading, in one round, against the requirements, the released design and the sign-off command's pages. A further finding (E6) came from the first ECO trial.

.. list-table::
   :header-rows: 1

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Changing rtl/ and tb/ in place makes the base's sign-off compare its netlist with revision 2's RTL and run revision 2's testbench on it, so the base could no longer be rebuilt and signed off.
     - high
     - Revision 2 is a set of patches in eco/rev2 that make applies to a copy, with its own configuration sentosa_ec_rev2 on a locked copy of the top's limits. rtl/ and tb/ stay as released.
     - Release 1.3's run (commit a8ab7d9, from an empty build folder): SIGNOFF PASS for ec_lane, sentosa_ec and sentosa_ec_rev2 under the release bars.
   * - E2
     - Spares at 2% of the cells take the top from 53.5% to about 54.2%, outside the floorplan check's 52 +- 2, and an outline derived again at 52% breaks the die-area goal.
     - high
     - Spares capped at the headroom on 1.1's outline: 10,607 um2 over all levels, 0.37 points (specification, "Spare cells").
     - Floorplan check on the base (53.75%, top r14).
   * - E3
     - A spare flop hung on a full clock leaf in the ECO breaks the fanout limit of 8, and metal cannot add a buffer. A spare flop wired to an asynchronous reset where the RTL resets synchronously fails equivalence.
     - high
     - Spare flops are sinks of their region's tree in the base, and each new flop takes the reset type of the RTL register it carries.
     - The ECO's electrical, frozen clock_tree and equivalence checks.
   * - E4
     - The new synchronizer's first stage, under a spare's name, is timed as a synchronous core-to-pclk path and fails setup by over 1 ns. The new APB paths start at ports, not flops.
     - high
     - Revision 2's constraints bound the first stage by the spare's name (and by its RTL name for synthesis). The APB side starts at the port buffers and takes the APB budget.
     - The ECO's timing, exceptions and crossings checks, and the ECO stage's own stop when the names disagree.
   * - E5
     - The live run's saturating segments reach full scale, so a requirement that OUT_CLIP stay clear in the existing traffic would fail on correct RTL.
     - medium
     - The testbench checks the bit against the model's event.
     - The patched testbench's live run on the RTL and the final netlist.
   * - E6
     - The first ECO trial rerouted a neighbouring net of the base that sat at 296 fF against a limit of 300 fF, to 301.5 fF, and a metal-only change cannot resize its driver. Its equivalence against a flat resynthesis of revision 2 left 167 registers of the cubic products undecided, because synthesis rebuilt 18 of 110 operators.
     - high
     - The base repairs nets to 90% of their capacitance limit. The top builds the live path and the identification engine as modules apart with port borders, and revision 2's synthesis takes the base's choices and borders, so the unchanged logic is built as in the base.
     - The ECO's electrical and equivalence checks.

Speed grade and revision 2 in the RTL (release 2.0)
---------------------------------------------------

Release 2.0 is a new base layout with revision 2's function in the RTL and a 112.64 MHz speed grade of clk_a beside the nominal 102.4 MHz. Four findings concern this job. Each is fixed in the plan, the limits or the job, and the last column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The testbench, which sign-off's lock check holds as released, passes clk_a's nominal period to its switch checks as the shortest allowed phase. Its switch runs at the grade's 8.878 ns would report every clk_a interval as a miss on correct RTL, and the switch sweep had 9.765625 ns and its beat written in. The grade's 22:15 switch would go unshown.
     - high
     - The switch sweep takes clk_a's period as a setting and runs at 102.4 and 112.64 MHz, in both directions. The testbench's switch runs stay at the nominal period, with the reason written beside them.
     - The switch sweep at 112.64 MHz on the routed netlist, in the release 2.0 run.
   * - F2
     - Folding revision 2 into the RTL leaves pieces only in the retired configuration: the out_clip bench file and run, the fourth toggle crossing (listed by a spare's name), the reset crossing's modes, which lack func_a112, and a spare's name in the constraints. Bench, gatesim, coverage and mutants then stop at compile on the testbench, and the crossings check finds an unlisted crossing.
     - high
     - The fold moves the bench file and run, the toggle crossing under its RTL name and func_a112's entries into the top's design file and configuration. The constraints name the RTL register alone, and revision 2's configuration and limits are retired.
     - Sign-off crossings, bench, gatesim and lock at every landing in CI, and in the release 2.0 run.
   * - F3
     - Budgets typed rounded (8.8778, 0.266, 3.551 and 3.995 ns) fail sign-off's sdc check in func_a112 on every converter port at every corner, because its tolerance on port budgets is 1e-5 ns. Scaling every budget with the period would also take the 50 ps hold uncertainty below its limit.
     - medium
     - The constraints compute the period from 1000/112.64 ns and derive the setup uncertainty and the converter budgets from it. The fixed figures stay: 50 ps of hold uncertainty, the 0.5 ns input minimum, the crossings' 9.765625 ns and the tree's 2.7 and 0.6 ns (specification, "Speed grade").
     - Sign-off sdc and slack in func_a112 at every corner.
   * - F4
     - At the grade a capture RAM read leaves about 0.75 ns for wire and skew, not the 0.9 ns first planned, because the 7.32 ns access with the 5% late derate is 7.69 ns, and the capturing flop's setup takes about 0.15 ns. A read register placed for 0.9 ns, or useful skew spent against the read, fails func_a112 setup at the slow corner.
     - medium
     - The reads are timed at the grade with their registers beside the RAMs' pins, no clock delayed by hand and the tree builder's 0.2 ns skew bound, and an own check reports each SRAM's worst read (specification, "Memories").
     - Sign-off setup in func_a112 at the slow corner, and the capture RAM read slack in the release 2.0 run record.

In the release 2.0 run (commit b8b18ec) each cover passed: the switch sweep at 112.64 MHz on the routed netlist (F1); crossings, bench, gatesim and lock in the top's sign-off (F2); sdc and slack in func_a112 at every corner (F3); and func_a112 setup at the slow corner, with the capture RAM reads at +0.446 and +0.640 ns (F4, runs/top_r15.rst).

Four-lane derivative (release 2.1)
----------------------------------

Release 2.1 adds sentosa_ec_l4, the block with four lanes, as a second product on an outline of its own, signed off beside the three-lane product from one commit. The job was reviewed by reading, in one round, against the requirements, the plan, the derivative's limits, the released design and the sign-off command's pages. Five findings concern it. Each is fixed in the plan or the job, and the last column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Release 2.0's testbench has three lanes written into its APB error run, which expects window targets 5 to 7 to end with pslverr. At L = 4 target 5 is lane 3's bank, so ``test=apb_errors`` fails on correct RTL, and a locked bench could not be mended. Refusing target 5 in the RTL would make bank 3 unreachable.
     - high
     - The testbench leaves the lock for this job and takes the lane count from ID, with every check kept. A bench expectation tied to three lanes is a bench fault. The bench is locked again at release 2.1.
     - Bench and gatesim of both products, and the bench's diff against 2.0's in its run record (runs/bench_l4.rst).
   * - G2
     - The bench's vectors come from the model at L = 3 and from a fixed build path. At L = 4 the bank read-back after channel A expects the three-lane word layout, and the identification under traffic expects 43,768 cycles against the four-lane schedule's 33,150, so ``test=ident`` fails, and both products would share one vector folder.
     - high
     - The vector generator takes the lane count. Both sets are committed with their generator and checked against the model, and each product's bench reads its own set.
     - The model check in CI, and ``test=ident`` at both lane counts.
   * - G3
     - Shared flow files keep 2.0's three-lane layout. The outline script's column rule with the capture RAM gives about 4,277,000 um2 against the goal, the floorplan's macro and region scripts place the capture RAMs over the column, leaving no room for the delay line, synthesis reads every package by a glob and passes a LANES override, and 2.0's power sources leave the new die's east and north edges unfed.
     - medium
     - Each product has its own design file and package, vectors, sign-off configuration with its own power sources, and flow variant with outline, macro placement and regions. Synthesis reads the design file's list with no override, and the three-lane product's files are not edited for the derivative.
     - The floorplan check and ``signoff run --early`` on the derivative in CI, and grid and ir in its sign-off.
   * - G4
     - The fourth lane is instantiated in a generate block, so its netlist name is ``g_lane3.u_lane3``, not ``u_lane3``. The scan and switch scripts list ``u_lane0`` to ``u_lane3`` and read its parasitics by that path, and the sign-off hold pattern ``u_lane*/scan_in`` misses it, so those checks could not run, or would compare a tied pin against a stitched chain.
     - medium
     - Every script and sign-off pattern finds the lanes by a pattern that matches all four names. The RTL is not renamed, which would change the three-lane netlist.
     - The scan check and switch sweep on the derivative, and equiv in its sign-off.
   * - G5
     - The plan's column put a 40 um channel under the delay line, which 2.0 widened to 110 um after a closed channel of that width overflowed global routing by 4,800 tracks.
     - low
     - The column is budgeted with 110 um under the delay line (about 2,197 um, and 2,237 um with a channel above, against a core of about 2,245 um). The column may set the die at about 1,510 x 2,264 um, under the goal.
     - Global-route overflow and the congestion map in the derivative's run record.

In the release 2.1 run (commit a079026, from a clean checkout and an empty build folder) each cover passed: bench and gatesim of both products in their sign-offs, which ended SIGNOFF PASS, with the bench's diff against 2.0's in runs/bench_l4.rst (G1); ``test=ident`` at both lane counts, 45,206 and 34,588 cycles, with the model check in CI on that commit (G2); grid and ir in the derivative's sign-off with its own 300 and 285 feed points (IR drop 0.110% at the grade), and the floorplan check and early sign-off of the derivative in CI (G3); the scan check and switch sweep on the derivative's routed netlist, with all four lanes found, and equiv in its sign-off (G4). G5's cover, global routing of the two floorplans (2 and 326 tracks of overflow, with their congestion maps) and 11 tracks on l4 r1, comes from the development runs recorded in runs/top_l4_r1.rst, whose layout the release run rebuilt byte for byte.
