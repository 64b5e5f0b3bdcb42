Top r1 at L = 3: outline, floorplan and placement
=================================================

The top was taken from the RTL snapshot r1 with three lanes, each entering as the abstract of lane
r1, through floorplan, scan swap, power grid, global placement, repair and detailed placement.
Timing is in func_a at the slow corner for setup and the fast corner for hold, with the func_a
constraints (5% derates, 3% setup uncertainty), scan flops and clock gates in, and ideal clocks.

Outline
-------

Starting utilization counts the top's cells, its three SRAMs and each lane's cells and bank, not
the lanes' outlines, so the flat figure is the same as at each level.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top cells, synthesized
     - 57,297 (720,332 um2)
   * - SRAMs (two 1P 1024x32, one 2P 256x32)
     - 376,632 um2
   * - three lanes, cells and banks
     - 3 x (99,983 + 93,181) = 579,491 um2
   * - counted area
     - 1,676,455 um2, which at 52% needs 3,223,951 um2 of core
   * - die, 1.5:1, long side west
     - 1484.64 x 2226.96 um
   * - core
     - 1465.44 x 2203.74 um (583 rows), 51.9% starting utilization

The plan expected a core of about 1,400 x 2,100 um; the larger cell count makes it 5% longer on
each side.

Strip and column
----------------

The east column is 870 um wide, which the two capture RAMs need side by side (833.28 um and a
36.72 um gap); the lanes (809.76 um) fit in it against the east edge. That leaves 595.4 um for the
west strip, against the plan's 550 um.

.. list-table::
   :header-rows: 1

   * - in the column, from the south
     - from (um)
     - to (um)
   * - three lanes, 40 um apart
     - 11.34
     - 1508.84
   * - free band
     - 1508.84
     - 1878.62
   * - capture RAMs, pins facing south
     - 1878.62
     - 2215.08

The plan's placement of the delay line fits: across the strip's boundary on the lane stack it
takes 1548.8 to 1685.8 um, leaving 192.8 um below the capture RAMs. The column does not hold
L = 4: in its 1.5:1 outline at 52% (1567.68 x 2351.52 um) four lanes reach 2021.3 um and the
capture RAMs start at 2003.4 um, 57.9 um short of the lanes and one channel, before the delay line
is placed at all. Since L = 3 is the nearer to the requirement, we did not pursue a floorplan for
L = 4.

Delay line across or beside
---------------------------

We placed the top twice, with only the delay line moved.

- across: R0, pins facing south, on the lane stack across the strip's boundary, as the plan has it.
- beside: R270, pins facing west into the live path, upright in the strip against the column,
  its top 40 um below the capture RAMs (1135.8 to 1838.6 um). The converter pins are centred on it.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - worst setup (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow (tracks)
     - tightest gcell
   * - across
     - global placement
     - +0.68
     - 0
     - -0.43
     - 3,330
     - 194%
   * - across
     - detailed placement
     - +0.64
     - 0
     - -0.52
     - 619
     - 111%
   * - beside
     - global placement
     - +0.41
     - 0
     - -0.48
     - 714
     - 113%
   * - beside
     - detailed placement
     - +0.76
     - 0
     - -0.56
     - 329
     - 107%

Across, the delay line and the lane stack close the column to everything but its 40 um channels,
and the identification logic between the capture RAMs and the lanes must reach the strip through
them; the worst gcells lie in the channel between lanes 1 and 2 and west of the delay line. Beside,
the band above the lanes stays open and overflow is five times lower at global placement and half
at detailed placement, for the same timing. We keep beside as the flow's setting; across stays
selectable for comparison.

.. image:: img/top_l3_beside_placed.png

.. image:: img/top_l3_across_placed.png

Cell density after detailed placement, beside (first) and across, with macros in green and
overflowing gcells in orange (one track) and red (two or more).

Placed timing and what limits it
--------------------------------

With the delay line beside, placed WNS is 0 and the worst setup slack +0.76 ns, inside the target
of -0.49 ns. The worst ends, with the share of their path that the router puts down to logic and to
wire, are:

.. list-table::
   :header-rows: 1

   * - end
     - slack (ns)
     - logic (ns)
     - buffers (ns)
     - wire (ns)
     - gates
     - limit
   * - cubic-basis unit ``u_ident/u_stream/u_cubic/c_i``, from the sequencer's ``k``
     - +0.76
     - 6.29
     - 0.48
     - 1.17
     - 43
     - logic depth
   * - linear taps ``u_live/u_taps/ir[0]``, from the Farrow output
     - +0.81
     - 5.43
     - 1.95
     - 0.61
     - 36
     - logic depth
   * - linear taps ``u_live/u_taps/ii[1]``, from an LMS tap
     - +0.82
     - 5.67
     - 1.14
     - 1.12
     - 39
     - logic depth
   * - cubic kernel ``u_live/u_cubic/cubic``
     - +0.84
     - 5.82
     - 1.48
     - 0.64
     - 38
     - logic depth
   * - Farrow ``u_live/u_farrow/v1[0]``
     - +0.89
     - 6.61
     - 0.28
     - 0.96
     - 42
     - logic depth
   * - lane operand bus ``u_ident/u_port/lane_operand_bus``, from the sequencer's ``k``
     - +0.91
     - 6.40
     - 0.19
     - 1.29
     - 41
     - logic and 1 mm of wire

Every path within 1.5 ns of failing is a multiply or a multiply-add in one stage, with 5.4 to
6.8 ns of its 9.1 ns in gates and no more than 1.6 ns in wire. These are RTL limits (logic depth),
not floorplan ones. The capture RAM reads come next at +1.33 ns (``u_cap_rx``) and +1.45 ns
(``u_cap_ref``), from the RAM's output to its read-data register, with 0.07 ns of wire. The
delay line's reads keep more than 1.5 ns. The converter ports and
the APB side have several nanoseconds to spare.

Hold is negative by 0.56 ns at the fast corner; no clock tree has been built and no hold repair
run, so this is expected here.

Scan chains
-----------

The figures above are from a placement whose chains were not yet stitched. We then stitched the
chains after global placement (delay line beside) and placed again.

- 4,473 flops and the three lanes' segments (512 flops each) form 8 chains of 751 or 752, each
  from ``scan_in[k]`` to ``scan_out[k]``, the lanes ending the last three. The 14 flops of the clock
  mux stay off the chains, and no chain ends on a synchronizer's first stage.
- The flops are ordered by the clock that reaches them in func_a, pclk (154) before clk_a (4,319),
  so the chains cross between the two domains at one link only.

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup (ns)
     - worst setup, functional paths (ns)
     - worst hold (ns)
     - overflow (tracks)
   * - global placement
     - -3.33
     - +0.42
     - -0.47
     - 157
   * - detailed placement
     - -2.20
     - +0.74
     - -0.60
     - 232

The one failing end is that domain crossing::

    u_ident/u_solver/remainder[14]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1) 2079.20 2081.40   -2.20 (VIOLATED)

It is a pclk flop's Q feeding a clk_a flop's scan input 1,955 um away, timed in func_a because
the timer does not carry scan_en = 0 into the flop's own scan multiplexer. The path exists only in
shift, where both domains run on scan_clk. A false path to the scan inputs would leave 4,473
ends unconstrained; a bound on the crossing keeps them timed and needs no names from the
stitching (``set_max_delay -ignore_clock_latency`` of one clk_a period from each clock to the
``SCD`` pins of the other, with ``set_false_path -hold`` on the same paths). The chains also leave
the first scan input of each chain fed only by ``scan_in[k]``, which func_a cuts with a false
path, so those 8 ends now count as unconstrained.
Every functional path keeps the slack it had without the chains; overflow fell because the
global placement was redrawn.

Not checked here: clock tree (insertion, skew and the mux), hold repair, routing, IR drop, func_b
and shift, and a shift of the chains in simulation. The placement checks fail on this database for
unconstrained endpoints, which the record of the placement checks describes.
