Top r4 to r7 at L = 3: shift hold of a scan link, and the first complete sign-off
=================================================================================

R4 rebuilt the top from synthesis on the present RTL (the solver's row-scale fix) and the routed
lane r2, with the flow of r3. Each later run changed one thing that a report called for. Every
run took about 3.5 minutes from synthesis to GDS on 4 threads.

Shift hold at one scan link
---------------------------

Sign-off's timing checks on r4 failed one item, as r2 had::

    FAIL  slack        71 of 72 items passed, 256 s
        fail hold/shift/fast_1p32V_m40C: -0.05746 ns (at least 0), u_handshake_pclk/response_rdata[31]$_DFFE_PP_/Q to u_live/u_taps/ri[1][18]$_DFF_PP0_/SCD; 1 of 14152 endpoints miss, by 0.05746 ns in all

The link joins the APB chain to the core chain, from the APB side of the handshake to the
live path, and scan_clk reaches its end flop 0.7 ns after its start flop at the fast corner. The tree step's shift repair, with a 0.3 ns margin on the placement's estimate,
left it without delay cells. At global routing the func_a repair put a buffer on the long wire
(``load_slew10519``), and the routed, buffered link came out faster than the estimate::

    u_handshake_pclk/response_rdata[31]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)   0.227    0.672 v
    load_slew10519/X (sg13g2_buf_2)                                      0.173    0.845 v
    u_live/u_taps/ri[1][18]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)              0.147    0.992 v
    ...
    slack (VIOLATED)                                                             -0.016

.. list-table::
   :header-rows: 1

   * - run
     - change
     - func_a setup, slow (ns)
     - shift hold, fast (ns)
     - verdict of the change
   * - r4
     - the flow of r3 on the present RTL
     - +0.635 (sign-off)
     - -0.057 at the link (sign-off)
     - the link misses
   * - r5
     - shift hold repaired again after global routing, on the global routes
     - -0.073 (router's report)
     - not timed
     - dropped: func_a misses
   * - r6
     - no second repair; the tree step's shift hold cells kept from later repairs
     - +0.65 (router's report)
     - -0.019 at the link (sign-off)
     - kept; the link misses
   * - r7
     - scripted ECO on the routed database: delay cells ahead of each scan input that misses
       0.1 ns of hold on extracted wires
     - see the sign-off below
     - see the sign-off below
     - kept

R5's second repair ran in shift alone, so it could not see func_a. In shift the converter
inputs have a minimum delay of 0 against scan_clk, and the core tree reaches their first
registers 2.2 ns (slow) or 1.1 ns (fast) later, so every converter input needs about 3 ns of
delay cells at the slow corner. The repair padded the received and reference bits after the
AND gate that also takes cv_ref_valid, on top of the padding of cv_ref_valid's own branch, and
the valid's path in func_a missed::

    cv_ref_valid (in)                                   0.014    3.920 v
    ... 3 delay cells on the valid's branch ...                  6.408 ^
    _066803_/X (sg13g2_and2_1)                          0.150    6.706 v
    ... 7 delay cells after the gate ...                        11.243 v
    u_live/smp_ref_q[7]$_DFF_PP0_/D                     0.000   11.243 v
    slack (VIOLATED)                                            -0.073

R6 left out the second repair and marked the tree step's 4,742 shift hold cells so that later
repairs keep them. Its sign-off run was stopped after the timing checks, which again failed at
the same link, and after equiv and rtl, which showed that the instance-pin form
``u_lane*/scan_in`` is not accepted among the inserted ports (see below).

R7 adds a scripted ECO (``flow/sentosa_ec/eco.tcl``) after detailed routing. It extracts the
routed top, times shift, and puts delay cells ahead of every scan input (SCD, and the lanes'
scan_in) whose hold slack is under 0.1 ns, then routes the changed nets again with the other
cells locked. Only scan inputs are touched, and func_a and func_b never time them. On r6's
routed database it found the one link at -0.305 ns on the router's extraction, added three
delay cells and left it at +0.525 ns, with no router violation, in 15 seconds. A general hold
repair on the routed database was tried first: it also padded the SRAM data inputs and the
converter inputs that func_a times (17 cells for one failing end), and took func_a's worst
setup from +0.65 to +0.23 ns.

Converter pin group
-------------------

The floorplan check had the converter pin group 236 um below the placed live path's centre,
over its 220 um limit. The group is now centred at 0.6 of the core's height (y = 1331 um),
where the delay line and the capture RAMs draw the live path. At global placement of the
present top the live path's centre is at y = 1356 um, 25 um from the group, and the pending
row is gone.

Equivalence of the lanes' scan inputs
-------------------------------------

Stitching rewires each lane's scan_in from its tie-off in the RTL to the chain. Listing
``u_lane*/scan_in`` among the inserted ports stopped equiv and rtl ("matches no port of the
final netlist"). Held at its tied value instead (``hold = { scan_en = 0, "u_lane*/scan_in" = 0 }``),
both passed on r6's netlist, equiv in 49 s and rtl in 950 s, with 785 of 14,761 compare points
resting on 20,000 random cycles.

R7 sign-off
-----------

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the top from synthesis to GDS and its views
(the lane was current), then ran the whole sign-off of the lane and of the top and the own
checks, in 103 minutes on 8 cores. The ECO found one link under its margin, this time into
``u_live/u_taps/ri[1][11]``, at -0.323 ns on the router's extraction, and left it at +0.512 ns
with three delay cells. The top's run ends::

    PASS  slack        72 of 72 items passed, 479 s
    PASS  equiv        6 of 6 items passed, 272 s
    PASS  rtl          7 of 7 items passed, 1824 s
    PASS  mutants      2 of 2 items passed, 1622 s
    PASS  lvs          12 of 12 items passed, 1472 s
    PASS  drc          3 of 3 items passed, 4639 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS sentosa_ec: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top r7
     - lane r2
   * - worst setup (ns)
     - +0.557 (func_a, slow)
     - +0.858 (func, slow)
   * - worst hold (ns)
     - +0.183 (shift, fast)
     - +0.059 (fast)
   * - func_b setup and hold, slow and fast (ns)
     - +2.076 and +0.653; +4.323 and +0.228
     -
   * - cells placed, logic cells, registers
     - 68,264, 55,270, 4,520
     - 9,732, 8,184, 512
   * - die, core (um)
     - 1484.16 x 2226.24, 1464.96 x 2199.96
     - 809.76 x 472.50, 800.16 x 336.42
   * - cell and macro area (um2), utilization
     - 910,680 and 1,524,467, 75.6%
     - 117,437 and 93,181, 78.2%
   * - wire, vias, router violations, DRC markers
     - 3,441 mm, 505,836, 0, 0
     - 413 mm, 69,824, 0, 0
   * - power in the workload, static IR drop
     - 79.7 mW, 0.149%
     - 6.0 mW, 0.048%
   * - coverage (lines, branches), mutants (all, control)
     - 99.4%, 97.9%; 90.0%, 90.0%
     - 100%, 95.8%; 96.7%, 75.0%

Sign-off's clock_skew_ns for the top reads 2.21 ns, because it counts the clock mux's own 14
flops, which run on clk_a and clk_b ahead of the mux. The project's flat clock check measures
the tree behind the mux over both levels (see the own checks in the README): 2.275 to 2.491 ns
from the clk_a pin at the slow corner, a skew of 0.216 ns, over 5,895 register and SRAM clock
pins.

.. image:: img/top_r7_routed.png

Cell density of the routed top (r7) without fill (light is dense).

Not checked here: the kit's stricter copy of the antenna deck.
