Antennas under the kit's strict deck
====================================

The kit's antenna deck decides whether a gate is protected by a diode only after it has joined
every metal of the gate's net. A gate whose driver is reached only through a higher metal
therefore counts as protected, and its lower wires are judged against the limit for protected
gates (20,000). This is the case at a hardened block's edge, where the top
can bring a long wire on a low layer to a pin of the lane. Sign-off runs no stricter form, so
``make antenna-check`` runs a stricter copy of the kit's deck on the routed GDS of both levels.

Deck
----

``checks/antenna/strict_deck.py`` writes the copy under ``build/antenna/`` at every run, from the
kit's ``antenna.drc``, with three edits:

- the diode flag is set to 0 for every gate, so each gate is judged against the limit for gates
  without a diode (Ant.b, 200 on metal, and Ant.d, 20 on vias),
- each layer's ratio also reads the net's diffusion (drivers and diodes) as joined up to that
  layer,
- a layer adds nothing to a gate's sum once its net, joined that far, reaches more than
  0.16 um2 of diffusion.

A wire thus charges a gate only while no driver or diode joins it through that layer or a lower
one. The generator fails if any of the three texts that it replaces does not occur exactly once,
so a changed kit deck is never run unedited. The rule values come from the kit's own rule files,
named on KLayout's command line. No copy of the deck is committed.

Check
-----

``antenna_report.py`` reads KLayout's report database. A gate breaking a ratio rule is listed
once for every layer from the first one that it breaks, so items are grouped by gate polygon
(one transistor gate) and each keeps its highest cumulative ratio. The check fails on:

- a metal ratio over 220 or a via ratio over 22, which is 1.1 times each limit,
- any item of the rules that the copy leaves as they are (Ant.a, Ant.c, Ant.g, Ant.h, Ant.i),
- a missing GDS, an exit of KLayout other than 0, a report that cannot be read or lacks a rule,
  and an item whose ratio cannot be read.

Run on a GDS without the named top cell, KLayout exits with 1 and the target fails. A report
cut short and one without the Ant.h rule are refused by the parser with exit 2.

It prints the counts over the limit and over the margin with the worst ratio, and locates the
worst gates in the routed DEF, inside a lane through the lane's own DEF, with their input nets.
The deck lists only gates at or over a limit, so a level with no items has its worst ratio
given as under the limit. The targets are:

.. list-table::
   :header-rows: 1

   * - target
     - reads
     - passes when
   * - ``antenna-check`` (``antenna-lane``, ``antenna-top``)
     - ``6_final.gds`` and ``6_final.def`` of the routed lane and top
     - nothing over the margin at either level
   * - ``antenna-check-bad``
     - the top rebuilt with ``LANE_ANTENNA_CELLS=0`` (variant ``l3_final_noantenna``)
     - the check fails on it
   * - ``antenna-check-bad-wire``
     - the routed lane with a 600 um Metal3 wire drawn west from the pin ``operand_bus[100]``
     - the check fails on it, on Ant.b_Metal3

The top takes two threads and the lane one, so ``make -j2 antenna-check`` keeps to three.

Results
-------

Nothing is over 200 at either level of r7, so no flow setting was changed to mend an antenna,
and the before and after figures are the same. The layout rebuilt for this record has the same
netlist, cells and wires as r7. Its DEF differs from r7's only in the supply pin shapes, which
the present flow also puts on the TopMetal1 straps over the lanes.

.. list-table::
   :header-rows: 1

   * - layout
     - level
     - over 200
     - over 220
     - worst ratio
     - vias over 20
     - deck time (s), threads
   * - r7
     - ec_lane
     - 0
     - 0
     - under 200
     - 0
     - 262, 1
   * - r7
     - sentosa_ec
     - 0
     - 0
     - under 200
     - 0
     - 2,290, 2
   * - rebuilt
     - ec_lane
     - 0
     - 0
     - under 200
     - 0
     - 228, 1
   * - rebuilt
     - sentosa_ec
     - 0
     - 0
     - under 200
     - 0
     - 2,251, 2
   * - top without lane antenna cells
     - sentosa_ec
     - 0
     - 0
     - under 200
     - 0
     - 2,345, 2 and 2,334, 1
   * - lane with a long wire
     - ec_lane
     - 2
     - 2
     - 696.3
     - 0
     - 247, 1

The r7 figures come from a run of the same three edits outside the make target, on the GDS
kept from r7. The long wire is caught at the input buffer that the pin drives::

    antenna ec_lane: 10 items, 2 gates over a ratio limit
      metal over 200: 2, over 220: 2, worst ratio 696.3
         696.3 Ant.b_Metal3     (17.88, 171.13) in ec_lane: input668 (sg13g2_buf_1) A=operand_bus[100]
         696.3 Ant.b_Metal3     (17.88, 172.86) in ec_lane: input668 (sg13g2_buf_1) A=operand_bus[100]
    ANTENNA FAIL ec_lane: 2 over the margin or on another rule

Broken copy without the lane antenna cells
------------------------------------------

The top built with ``LANE_ANTENNA_CELLS=0`` has 18 antenna diodes, against 735 in r7 (of which
``lane_antennas.tcl`` places 721: 513 beside lane inputs and 208 beside gates that the lanes
drive). It passes the strict deck with nothing over 200::

    antenna sentosa_ec: 0 items, 0 gates over a ratio limit
    ANTENNA PASS sentosa_ec: 0 over the margin or on another rule
    antenna: the top without lane antenna cells was not caught, see .../bad_top

So ``antenna-check-bad`` fails, and it stays in as a listed miss. The cause is in the lane's
abstract, not in the deck. The router's abstract of the lane gives each pin its antenna
figures (gate area on 171 pins, diffusion area on 71, and the partial metal area of the lane's
own wires), so the top's router already judges the nets that cross a lane's edge, and mends
them after detailed routing with layer changes like any other net (175 nets in the broken
copy, 182 in r7). The lane cells are kept, because r7 is signed off with them and removing them
changes the layout. The copy with the long wire shows that the deck and the parser catch an
antenna of the kind that the lane cells guard against.

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - top without lane antenna cells, synthesis to GDS (``FLOW_CORES=3``)
     - 3 min 58 s
   * - ``antenna-check-bad``, finishing stages rebuilt, then the deck on one thread
     - 41 min 9 s
   * - strict deck on the lane
     - 228 to 270 s
   * - strict deck on the top
     - 37 to 39 min

The deck spends nearly all its time evaluating nets, which runs on one thread in deep mode.
The top took the same time on one thread as on two, and its user time equals its wall time.

Open points
-----------

- ``antenna-check-bad`` fails, as above.
- The margin of 1.1 on via ratios (22 against 20) follows the one on metal. No via item was
  listed on any layout, so it decided nothing here.
- ``make signoff`` runs ``antenna-check-bad`` beside the top's sign-off and prints its outcome,
  but does not fail on it, since the copy is not broken. ``antenna-check-bad-wire`` is the copy
  there that must fail.
- Gates are located by their centre in the placed cell outlines. The lookup through a lane was
  tried only with N-oriented lanes, as the top places them.
