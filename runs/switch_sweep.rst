Clock switch sweep on top r7
============================

We swept the CLK_SEL switch across the beat of the two sources on the routed netlist of top r7
with its lanes (lane r2), with delays from sign-off's extraction at the slow corner (1.08 V,
125 C) and the fast corner (1.32 V, -40 C), while converter samples flowed and the output was
checked at every core edge (``make switch-check``). Every run passed, and both broken copies
failed on their own fault (``make switch-check-bad``).

Stimulus
--------

clk_a and clk_b run at their constrained periods (9.765625 ns and 13.0208 ns). These are 4 to
3, so the edges of both repeat every 39.0625 ns, and that beat is the range over which the
switch has to be placed. A CTRL write changes CLK_SEL at the pclk edge that ends its setup
phase. The testbench moves that edge by stretching one low phase of pclk, so that the select
reaches side A's synchronizer at a chosen point of the beat. Each run has 21 switches in each
direction:

- one pair not aimed, which gives the delay from pclk to each synchronizer's data pin. Before
  each of its switches a capture without gaps starts the lag search, so the lanes are clocked
  through the switch until its abort arrives.
- 16 pairs at 1/32, 3/32 and so on up to 31/32 of the beat.
- 4 pairs whose select arrives 50 ps ahead of or behind a rising edge at the synchronizer of
  the old source, and of the new source.

Each set ran with both sources at 50/50, 45/55 and 55/45 duty cycle. The limit for a phase is
the shortest phase of clk_a alone at the same point before the first switch, which is the
shorter source's shortest phase after the rise and fall delays of that path. It lies within
2% of the clk_a period of the source's own phase (4.883 ns at 50/50, 4.395 ns otherwise).

Phases are taken at the mux output (``u_clk_mux/u_or``) and at clk_core, which here means the
register and macro clock pins behind the tree. Of the 5,895 such pins we probe one on each of
the 934 clock nets, together with the clock pins of the three lane clock gates. The pins of
one net see the same waveform, delayed by their wire. Each probe is held to its own limit. A
switch ends at the first rising edge of the new source at the mux output, or at the last of
the ungated pins, and is counted in cycles of clk_b from the pclk edge of the write.

Results
-------

The sweep covered the whole beat in each direction, with no gap over 2.44 ns between the
points where the select arrived. Five arrivals in each direction fell within 100 ps of a
synchronizer clock edge (two at the old source and three at the new for A to B, the reverse
for B to A). No phase was shorter than its limit, and no switch took longer than 4.85 cycles
of clk_b at the mux output or 5.00 at the pins.

.. list-table::
   :header-rows: 1

   * - corner
     - duty
     - direction
     - switches
     - shortest high, mux (ns)
     - shortest low, mux (ns)
     - limit, mux (ns)
     - shortest high, clk_core (ns)
     - shortest low, clk_core (ns)
     - limit, clk_core (ns)
     - longest switch, mux / clk_core (cycles)
   * - slow
     - 50/50
     - A to B
     - 21
     - 4.913
     - 4.851
     - 4.851
     - 4.890
     - 4.804
     - 4.804
     - 4.85 / 5.00
   * - slow
     - 50/50
     - B to A
     - 21
     - 4.913
     - 4.851
     - 4.851
     - 4.890
     - 4.804
     - 4.804
     - 4.69 / 4.85
   * - slow
     - 45/55
     - A to B
     - 21
     - 4.425
     - 5.340
     - 4.425
     - 4.402
     - 5.293
     - 4.402
     - 4.85 / 5.00
   * - slow
     - 45/55
     - B to A
     - 21
     - 4.425
     - 5.340
     - 4.425
     - 4.402
     - 5.293
     - 4.402
     - 4.69 / 4.85
   * - slow
     - 55/45
     - A to B
     - 21
     - 5.402
     - 4.363
     - 4.363
     - 5.379
     - 4.316
     - 4.316
     - 4.85 / 5.00
   * - slow
     - 55/45
     - B to A
     - 21
     - 5.402
     - 4.363
     - 4.363
     - 5.379
     - 4.316
     - 4.316
     - 4.69 / 4.85
   * - fast
     - 50/50
     - A to B
     - 21
     - 4.893
     - 4.871
     - 4.871
     - 4.880
     - 4.845
     - 4.845
     - 4.79 / 4.86
   * - fast
     - 50/50
     - B to A
     - 21
     - 4.893
     - 4.871
     - 4.871
     - 4.880
     - 4.845
     - 4.845
     - 4.64 / 4.71
   * - fast
     - 45/55
     - A to B
     - 21
     - 4.405
     - 5.360
     - 4.405
     - 4.391
     - 5.334
     - 4.391
     - 4.79 / 4.86
   * - fast
     - 45/55
     - B to A
     - 21
     - 4.405
     - 5.360
     - 4.405
     - 4.391
     - 5.334
     - 4.391
     - 4.64 / 4.71
   * - fast
     - 55/45
     - A to B
     - 21
     - 5.382
     - 4.383
     - 4.383
     - 5.368
     - 4.357
     - 4.357
     - 4.79 / 4.86
   * - fast
     - 55/45
     - B to A
     - 21
     - 5.382
     - 4.383
     - 4.383
     - 5.368
     - 4.357
     - 4.357
     - 4.64 / 4.71

The limit of 8 cycles of clk_b holds with about 3 cycles to spare. The shortest phases equal
their limits because the steady clk_a phases after a switch are the same phases again. Note
that clk_a alone already gives a low phase of 4.851 ns at the mux output and 4.804 ns at the
pins at the slow corner, under half its period (4.883 ns), because the rise and fall delays of
the path differ. The interface specification's "no phase of clk_core shorter than half a clk_a
period" therefore holds only against clk_a's own phase at the same point. The
per-switch phases and times are written to ``switch_table.txt`` beside the runs, for example::

    slow A_to_B OLD_EDGE -0.0500 at 81992.319 ns: beat phase 39.013 ns, to old edge -0.050 ns, to new edge -1.262 ns, switch 4.20 cycles at mux_out, 4.35 at clk_core
    slow B_to_A NEW_EDGE +0.0500 at 93144.755 ns: beat phase 19.581 ns, to old edge +5.348 ns, to new edge +0.050 ns, switch 3.85 cycles at mux_out, 4.00 at clk_core

The timing checks reported 7 violations at the slow corner and 8 at the fast one after reset,
all at synchronizer first stages, where they are the crossing itself.

Stopped sources
---------------

Each run ends with the two cases of the interface specification's section "Clock switching" in
which a source does not run, the second being the recovery of the design review's R11. The
outcomes were the same in all six runs:

- A switch towards clk_b while clk_b is stopped closes side A and leaves STATUS at 0 for both
  sides. A core write then ends with pslverr after 33 access cycles (32 wait states). Once
  clk_b starts, the switch completes 2.01 cycles of clk_b after its first edge, and the held
  write has taken effect.
- clk_b stopped low while selected, and clk_a stopped high while selected: STATUS keeps the
  stopped side on, core accesses end with pslverr after 33 access cycles, and a switch away
  never finishes. While rst_n is low both enables and the mux output are 0. After rst_n,
  CLK_SEL reads 0. With clk_b stopped, side A turns on by itself. With clk_a stopped, both sides
  stay off, a core access ends with pslverr in its first cycle, and a write of CLK_SEL = 1
  brings up clk_b in 2.09 to 3.04 cycles of clk_b. Core accesses and the output check then
  pass again.

Broken copies
-------------

Both copies keep the routed delays of the real netlist at the slow corner and run a short
sweep (2 aimed pairs).

- u_gate_b takes the select ahead of its synchronizer::

      MISS slow 50/50: mux_out A_to_B: low phase of 2.016 ns at 14852.990 ns, shorter than the 4.851 ns limit
      MISS slow 50/50: clk_core A_to_B: a phase 2.835 ns below its pin's limit at u_core_regs/sweeps[0]$_DFFE_PP0P_/CLK, switch at 14843.700 ns

- The enable of side A ignores rst_n, so a stopped clk_a that is selected is never cleared and
  the core clock never returns::

      MISS slow: the simulation did not reach its end (ERROR: .../switch_tb.sv:346: clk_a stopped high: enables 1 0 and mux output 1 with rst_n low at 60785.381 ns)

Run time
--------

``make switch-check`` took 6.4 minutes for both corners at 3 threads: the SDF of each corner,
then its three duty cycles at once, one thread each, for about 3 minutes. ``make
switch-check-bad`` took 4.5 minutes, the two copies one after the other, and the copy without
the reset runs on into the testbench's time limit once its core clock is lost.

Not covered
-----------

- The two sources keep their constrained periods and their start offset, so clk_a and clk_b
  meet each other at the same few offsets in every switch. The sweep moves the select across
  the beat, which changes the edges at which the old side closes and the new side opens, but
  the offset between an old falling edge and the next new rising edge at the feedback
  synchronizers takes only the values of that one alignment.
- A near-edge sample is resolved by the delays, as the simulator does, and metastability is
  not modelled.
- The lanes are clocked through the first pair only. A switch aborts the identification, and
  the lanes run only in its passes, so in the other switches their 384 probes sit behind a
  closed clock gate. The gates' own clock pins are probed in every switch.
- One register pin a clock net is probed rather than all 5,895, to keep the run time down.
- The figures come from the reference layout's netlists and sign-off extraction of top r7.
  A run on the default paths, a fresh build of the same commit whose top netlist is identical,
  gave the same table and the same line for every switch.
