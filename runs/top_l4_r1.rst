Four-lane top l4 r1: sentosa_ec_l4 on its own outline
=====================================================

L4 r1 is the first layout of the four-lane product sentosa_ec_l4: release 2.0's RTL with the
lane count 4 from its configuration package, four copies of lane r5, two capture RAMs and the
delay line on an outline of its own. The three-lane product is untouched by it: with the product
packages in, sentosa_ec's synthesized netlist, both levels' DEF and GDS and the lane's netlist
came out byte-equal to release 2.0's (``cmp`` against the release 2.0 build, after each change to a
shared flow script in this job).

Outline
-------

``make PRODUCT=sentosa_ec_l4 outline-top`` derives the outline from the four-lane top's synthesis
on the placed lane's views, with the column rule of this floorplan (``--column delay``: four lanes,
three 40 um channels between them, the delay line over a 110 um channel and 40 um above it)::

    top cells 43382, cell area 575065.6 um2, SRAMs 376632.0 um2
    4 lanes of 7644 cells, 92499.0 um2 of cells and 93180.5 um2 of bank each
    counted area 1694415.6 um2 at 52% gives 3258491.6 um2 of core
    die 1509.60 x 2264.40 um, core 1490.40 x 2241.54 um at 50.7% starting utilization
    east column (delay) 2236.5 um high with 40 um channels, 4 lanes of 457.38 um: 5.1 um to spare
    around the delay line, the column sets the die, 17.76 um wider than the cell area needs

The die is 3,418,338 um2 against the goal of 3,470,000 um2. The column sets the die, so the
derivation's starting utilization is 50.7%. The floorplan check on the placed top, which counts
the placed cells and the spares, reads 52.32% (CI at commit 328fcd7), inside its 52 +- 2.

Floorplans compared
-------------------

Both floorplans keep the four lanes in a full-height east column with the delay line over a
110 um channel on top, and stack both capture RAMs in the north of the west strip, the reference
RAM on top. They differ in where the RAMs stand in the strip:

- west: against the west edge, beside the converter pins that write them, with the delay line
  35% over the strip as in 2.0 and the APB pins moved east of the RAMs;
- east: against the lane column, beside the identification engine that reads them, with the delay
  line wholly over the column.

Each was built to GDS from the same synthesis and timed by sign-off (``--only timing``), with the
capture RAM reads from ``make ram-reads``:

.. list-table::
   :header-rows: 1

   * - floorplan
     - global-route overflow
     - func_a112 setup, slow
     - hold
     - capture RAM reads at the grade (ref / rx)
     - electrical
   * - west
     - 2 tracks
     - +0.104 ns
     - +0.107 ns
     - +0.296 / +0.675 ns
     - pass
   * - east
     - 326 tracks
     - +0.121 ns
     - +0.168 ns
     - +0.291 / +0.570 ns
     - one net at 309.7 fF (limit 300)

.. image:: img/top_l4_west_congestion.png
   :width: 200
.. image:: img/top_l4_east_congestion.png
   :width: 200

Global-route congestion after placement, west then east. The east floorplan packs the RAMs'
pins into a 40 um channel against the lane column and the delay line, where the map shows its
hot spots. The west floorplan leaves the strip's east part open and shows none. Timing and the reads
came out alike, within 0.11 ns. We took the west floorplan.

Builds after the choice
-----------------------

.. list-table::
   :header-rows: 1

   * - build
     - change on the west floorplan
     - func_a112 setup, slow
     - what decided
   * - c40
     - lanes stacked in the order of their numbers
     - -0.016 ns
     - the solver's paths into the lane operand port
   * - c80
     - as c40, 80 um between the capture RAMs
     - -0.092 ns
     - the same, and a clock slew of 153 ps at the clock mux
   * - p48
     - converter group at 0.48 of the height
     - -0.107 ns
     - the same paths; the group is centred on the live path
   * - p48m, p54m
     - group at 0.48 and 0.54, repair to 0.15 ns of margin
     - -0.047, -0.013 ns
     - the same paths
   * - A
     - synthesis at high effort, group at 0.44, repair to 0.1 ns of margin
     - -0.070 ns
     - lane 2's chain end into scan_out[7]; the operand port paths at +0.23 ns or more
   * - B, C
     - as A at the highest effort, C with the lanes first in their chains
     - -0.025 ns, met
     - B: two converter inputs left without hold padding (-1.198 ns); C: clock mux slew 234 ps
   * - D
     - as A, each lane first in its chain
     - met
     - clock slew 185 ps at the clock mux's flops at the typical corner (limit 150)
   * - D2
     - as D, the clock mux held beside the clock pins
     - +0.344 ns
     - every timing check passes
   * - r1
     - D2's settings on lane r5
     - see below
     - the build that main's flow makes

The first west build met func_a112 by 0.104 ns, but its converter group stood 264 um above the
live path, outside the floorplan check's 10% of the height. Every build that moved the group down
missed by up to 0.107 ns, always on the same paths: from the solver's and bank mux's registers into
u_ident/u_port/lane_operand_bus. They are logic-bound (45 cells and 8 ns of the 8.88 ns period, with
no long wire), and synthesis at medium effort left them 8 ps at the grade. At high effort it gives
them 67 ps, and with the repair aimed at 0.1 ns above the period they kept 0.23 ns or more in
every layout. The highest effort gave 105 ps in synthesis but took 545 s of CPU and came out no
better after layout.

Two layout faults were left. At the end of a chain, lane 2's scan_out crossed about 1,900 um of the
die to the scan_out pins on the south edge, and at the grade it missed the output budget by
0.070 ns. Each lane now begins its chain (SCAN_SEGMENTS_FIRST), and each chain's own flops run
towards its scan_out pin. The clock mux's flops, left to the placer, sat by the APB registers about
940 um from the clock pins, whose port buffers then drove them with a slew of 185 ps at the
typical corner. A 60 um region at the clock pins holds the mux's 27 cells. Neither setting touches
sentosa_ec, whose layout stayed byte-equal to release 2.0's.

Builds A to D2 each started from an empty build folder, and there a flow fault synthesized the lane
at the top's effort: a make target setting of the top's synthesis reached the lane's synthesis,
which its views are a prerequisite of. Their lane was therefore not lane r5 (its netlist differed),
and their figures are those of the top on that lane. The lane's synthesis now keeps its own effort
(flow/flow.mk), a four-lane build from an empty folder synthesizes lane r5's netlist, and r1 is
D2's settings on lane r5. Its figures below come from its own sign-off.

No RTL was changed, no clock was delayed by hand, and the tree builder kept its 0.2 ns skew bound.

Sign-off of r1
--------------

r1 was built in the development build folder at commit 2918fb5's flow (main's settings, lane r5)
and signed off whole with ``--record`` on 10 threads (61 minutes, most of it DRC beside the own
checks)::

    SIGNOFF PASS sentosa_ec_l4: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: bench_ident_cycles=34588 bench_lanes=4 synth_cells=42292 die_area_um2=3.4183e+06
      core_area_um2=3.3408e+06 cell_area_um2=7.4954e+05 power_mw=85.967 setup_slack_ns=0.10466
      hold_slack_ns=0.11417 ident_work=1.3835e+05

IR drop at the grade is 0.110% on VDD and 0.091% on VSS, fed at the 300 and 285 points where the
chip's TopMetal2 straps cross the block's, and each of the four lanes counts with its own run's
6.773 mW. Worst paths, ``scripts/worst_paths.py`` on that run::

    func_a     slow  setup   +0.876  u_live/u_farrow/second[1][6] to scan_out[7]
    func_a     fast  hold    +0.114  u_live/smp_ref_q[11] to u_live/u_delay_line/u_delay/u_sram
    func_a112  slow  setup   +0.105  u_live/u_cubic/qi[0] to u_live/u_cubic/cubic_q[21]
    func_a112  slow  hold    +0.396  cv_ref_q[6] to u_live/smp_ref_q[6]
    func_a112  fast  hold    +0.114  u_live/smp_ref_q[11] to u_live/u_delay_line/u_delay/u_sram
    func_b     slow  setup   +2.419  u_live/u_farrow/second[1][6] to scan_out[7]
    func_b     fast  hold    +0.114  u_live/smp_ref_q[11] to u_live/u_delay_line/u_delay/u_sram
    shift      slow  setup   +3.301  u_clk_mux/enable_a to u_clk_mux/u_gate_a
    shift      fast  hold    +0.114  u_live/smp_ref_q[11] to u_live/u_delay_line/u_delay/u_sram

On lane r5 the identification's operand port paths no longer lead: func_a112's worst path is the
live path's cubic kernel, +0.105 ns, as thin as 2.0's +0.144 ns on the three-lane top.

Own checks of r1 (``make PRODUCT=sentosa_ec_l4 own-checks`` on that sign-off's extraction), each
with its broken copies failing:

- Scan with layout delays: 8 chains of 784 to 788 flops, each lane's 512 flops in one of chains 4
  to 7, every bit returned at both corners and with the resets held.
- Flat clock tree from the clk_a or clk_b pin over 6,203 pins of both levels: insertion up to
  2.477 ns, skew 0.247 ns (func_a, func_a112 and func_b at the slow corner). Flat timing passes in
  every mode and corner.
- Converter inputs: at least 3.814 ns of func_a112 setup slack (cv_ref_valid).
- SRAM reads at the grade, slow corner: capture RAMs +0.353 ns (u_cap_ref) and +0.430 ns (u_cap_rx),
  delay line and banks over +1.9 ns. No useful skew is taken from them.
- Four-state reset on the routed netlists: passes.
- Switch sweep: at most 5.04 cycles of clk_b at 102.4 MHz and 4.97 at 112.64 MHz, both corners
  and duties.
- Spares (``make PRODUCT=sentosa_ec_l4 spares``): 10 spare flops on pclk's tree, exactly the
  minimum, and 48 on the core tree, none used; both broken copies fail.
- The stricter antenna deck (``make PRODUCT=sentosa_ec_l4 antenna-check``): the lane and the top
  pass with no ratio over the margin (the top's deck took 1,870 s). Its broken copies were run on
  an earlier four-lane layout, where the long wires at a lane pin and at a top pin were caught and
  the top without the lane-edge antenna cells was not, as for sentosa_ec.

The lane's extraction was dated before the lane's netlist, which the shared flow had rewritten
byte for byte, so the scan and switch checks first refused it. The extraction was re-dated after
``cmp`` showed the lane's netlist equal to release 2.0's, and the checks were run again.

Against sentosa_ec
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - sentosa_ec (top r15, release 2.0)
     - sentosa_ec_l4 (l4 r1)
   * - die
     - 1406.40 x 2109.60 um, 2,966,940 um2
     - 1509.60 x 2264.40 um, 3,418,338 um2
   * - cells as synthesized (top)
     - 43,372
     - 42,292
   * - identification
     - 45,206 cycles
     - 34,588 cycles
   * - func_a112 setup, slow
     - +0.144 ns
     - +0.105 ns
   * - hold, fast
     - +0.167 ns
     - +0.114 ns
   * - capture RAM reads at the grade
     - +0.446 / +0.640 ns
     - +0.353 / +0.430 ns
   * - flat insertion, skew
     - 2.440, 0.275 ns
     - 2.477, 0.247 ns
   * - power at the grade, lanes counted
     - 84.1 mW
     - 86.0 mW
   * - IR drop at the grade
     - 0.25%
     - 0.11%
   * - scan chains
     - 8 of 705 to 709 flops
     - 8 of 784 to 788 flops
   * - spare flops on pclk
     - 12
     - 10

.. image:: img/top_l4_r1_routed.png
   :width: 240

The routed l4 r1 from its GDS, Metal2 to TopMetal1, each macro outlined in black: the capture RAMs
in the north-west, the delay line over the lane column, and the four lanes stacked against the
east edge.

Release 2.1
-----------

The release 2.1 run (commit a079026, from a clean checkout and an empty build folder) rebuilt l4 r1
with its synthesized and routed netlists, DEF, GDS and picture equal byte for byte to the
development build above, and ended SIGNOFF PASS under the release bars (31 checks, record 24 of
24 repeated). Its nominal power run, own checks, spare report, antenna deck and hand-off gave the
figures above again (README, "Release 2.1"; runs/release_2_1_signoff.txt).
