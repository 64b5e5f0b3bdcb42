Hand-off views of top r7
========================

``make handoff`` builds the views that chip integration receives from the routed databases of
top r7 and lane r2 and from sign-off's extraction of each corner, into ``build/handoff``. It
reads them where they lie and rebuilds none of them, so it fails at once when a database or a
sign-off parasitics file is missing. The folder is emptied first, and ``MANIFEST.txt`` lists
every file with its size, checksum, the run it comes from and what it was made from, under the
commit and a list of the files that differ from it. None of it is committed.

The record below is of one run on the routed results and the sign-off extraction of top r7 and
lane r2, passed to make as ``TOP_FINAL_RESULTS``, ``LANE_RESULTS``, ``LANE_FINAL_VIEWS``,
``HANDOFF_TOP_PARASITICS`` and ``HANDOFF_LANE_PARASITICS``, with ``HANDOFF_DIR`` in a folder of
its own. No sign-off was run for it.

Contents
--------

.. list-table::
   :header-rows: 1

   * - folder
     - files
     - made from
   * - ``gds``
     - ``sentosa_ec.gds`` with the lanes merged in, ``ec_lane.gds``
     - the flow's final GDS of each level
   * - ``lef``
     - ``sentosa_ec.lef``, ``ec_lane.lef``
     - the routed database, Metal1 to Metal5 and TopMetal1 obstructed
   * - ``lib``
     - ``sentosa_ec_func_a_{slow,typ,fast}.lib``, ``sentosa_ec_func_b_{slow,typ,fast}.lib``,
       ``ec_lane_{slow,typ,fast}.lib``
     - the routed database, the mode's constraints without driving cells, sign-off's
       extraction of the corner
   * - ``netlist``
     - ``sentosa_ec.v``, ``ec_lane.v``
     - the flow's final netlists
   * - ``spef``
     - ``sentosa_ec_<corner>.spef``, ``ec_lane_<corner>.spef`` at slow_1p08V_125C,
       typ_1p20V_25C and fast_1p32V_m40C
     - sign-off's parasitics, copied
   * - ``sdc``
     - ``sentosa_ec_func_a.sdc``, ``sentosa_ec_func_b.sdc``, ``sentosa_ec_shift.sdc``
     - each mode's file with the files it sources put in their place, comments and reasons
       kept

How the views are made
----------------------

Each timing view is written in a router session of its own, one mode and one corner a session,
on the routed database with sign-off's parasitics of that corner. A session with several
corners loaded writes the slow clock-to-output into every view, which would hide hold misses at
the chip.

The mode's constraints source their neighbours, and the driving cells sit in two of those
(the clock ports in the clock file, the other inputs in the electrical file). We therefore flatten
each mode into one file first and drop the ``set_driving_cell`` lines from that file. The
view script refuses a file that still sources another, so a driving cell cannot come back
through an include. The top's views link the lane's own timing views, on which the top was
routed.

Both abstracts keep TopMetal1 obstructed over the whole block, with the supply straps as pins
on it, and leave TopMetal2 free for the chip. The lane's own abstract, on which the top is
routed, still leaves TopMetal1 open so that the top's straps can run over the lane. It is
neither changed nor handed off.

Note that the views carry the 5% derate of the constraints in their setup and hold checks
only. Their delay arcs (clock-to-output) carry none, so the chip must time the block with its
own derate, as sign-off does.

Views check
-----------

The check runs inside ``make handoff`` and fails it on a miss. For each functional mode at each
corner it times the flat design (the routed top with the lane netlist in each of the three
instances, sign-off's parasitics of both levels, the mode's constraints), as the flat timing
check does. It then times the view alone, in a wrapper, with the port constraints and derates
of the flat session. For each converter and APB port it compares the worst setup and hold at
an input and the worst clock-to-output at an output, and a difference of more than 20 ps and
more than 2% of the flat figure is a miss. Both sessions must also time each port from the same
clock to the same clock. A check that can't read a report, or finds a port in one session only,
fails, as does a flat session that finds a loaded driver without parasitics.

Every port had a timed path in both sessions (50 converter inputs, 29 converter outputs, 47 APB
inputs and 35 APB outputs). Worst differences, view minus flat, with the port:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
     - clock-to-output max (ps)
     - clock-to-output min (ps)
   * - func_a
     - slow
     - +11.9 (psel)
     - -11.4 (psel)
     - +1.8 (cv_out_i[8])
     - -2.4 (cv_out_i[7])
   * - func_a
     - typ
     - +9.4 (psel)
     - -8.8 (psel)
     - +1.0 (cv_out_i[8])
     - -1.3 (cv_out_i[1])
   * - func_a
     - fast
     - +7.3 (psel)
     - -7.3 (psel)
     - +0.7 (cv_out_i[13])
     - -1.0 (cv_out_q[13])
   * - func_b
     - slow
     - +11.9 (psel)
     - -11.4 (psel)
     - +1.8 (cv_out_i[8])
     - -2.4 (cv_out_i[7])
   * - func_b
     - typ
     - +9.4 (psel)
     - -8.8 (psel)
     - +1.1 (cv_out_i[8])
     - -1.4 (cv_out_i[1])
   * - func_b
     - fast
     - +7.3 (psel)
     - -7.3 (psel)
     - +0.7 (cv_out_i[6])
     - -1.0 (cv_out_q[13])

The converter inputs' worst is +10.7 and -9.6 ps at cv_ref_i[0] at the slow corner. At every
input the view reads setup a little pessimistic and hold a little optimistic, by up to 12 and
11 ps, as if the data came later. Both sessions see nearly the same load on the port's driver
(68 fF in the view, 67 fF flat at psel), and we have not traced the rest of the difference. The
flat hold slack at psel is 2.7 ns.

A first run compared the view without the derates, and clock-to-output missed by about 150 ps
at every converter output at the slow corner (5% of about 3 ns), while setup and hold agreed.
That showed where the view keeps the derate, and the check now reads it as the chip will.

The abstracts agree with the routed DEFs:

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - pins
     - pin shapes by edge and layer
     - obstructed
   * - top
     - 1484.16 x 2226.24
     - 187
     - 81 west on Metal3, 85 north and 19 south on Metal2, 133 supply on TopMetal1
     - Metal1 to Metal5, TopMetal1
   * - lane
     - 809.76 x 472.50
     - 239
     - 119 west on Metal3, 118 west on Metal5, 63 supply on TopMetal1
     - Metal1 to Metal5, TopMetal1

We also ran ``make handoff`` once with a copy of the view script that leaves the top's clocks
ideal, checked at the slow corner only. It failed as it must, with all 644 port checks missed
(up to 2.4 ns at the converter ports) and ``views check: FAIL`` in the manifest.

The func_a view at the slow corner was also written once from the set with its driving cells
kept. It came out the same byte for byte, so with this router the driving cells do not reach
the view, and the check could not have told the two apart.

Broken copies
-------------

``make handoff-bad`` runs three broken copies and passes only when each fails for its own
reason::

    FAIL func_a slow converter setup: cv_ref_i[0] is timed from clk_a to clk_b in the view, from clk_a to clk_a flat
    views: the mode copy failed, as it must
    FAIL layout sentosa_ec: pin clk_a differs, LEF only [('Metal3', (0.0, 1337.6, 0.72, 1337.8))], DEF only [('Metal3', (0.0, 1334.24, 0.72, 1334.44))]
    views: the pin copy failed, as it must
    FAIL layout ec_lane: TopMetal1 is not obstructed
    views: the open copy failed, as it must

The first holds the func_b view at the slow corner to func_a flat timing, which fails at all 158
converter checks. The second moves clk_a one pin pitch north in a copy of the top's abstract.
The third checks the lane's own abstract, which leaves TopMetal1 open.

Run times
---------

.. list-table::
   :header-rows: 1

   * - target
     - wall
     - sessions
   * - ``make handoff``, 3 sessions side by side, one thread each
     - 97 to 125 s over four runs
     - 7 on the top at about 20 s each (6 timing views, one abstract), 4 on the lane at about
       6 s, 6 flat at about 14 s, 6 on the views at about 5 s
   * - ``make handoff-bad``, after ``make handoff``
     - 5 to 6 s
     - one on the func_b view

Not covered
-----------

- The lane's timing views are written but not held to timing. Its ports face only the top's
  registers, which flat timing covers.
- The check compares the worst path of each port. The other paths of a port are not compared,
  nor are rst_n, presetn, the clock ports or the scan ports.
- The shift mode has constraints in the hand-off but no timing view.
- The views leave out exceptions with -through or -to, as the router warns. None of them ends
  or starts at a converter or APB port.
- The run names in the manifest are make variables (``HANDOFF_TOP_RUN``, ``HANDOFF_LANE_RUN``),
  set to top r7 and lane r2. They must follow the next routed run.

Release 1.2: the two converter inputs traced
--------------------------------------------

Release 1.1's ``make handoff`` failed its views check at cv_ref_i[5] and cv_ref_i[7] in every
mode and corner, by 38 to 120 ps against 20 ps or 2%. We traced both on 1.1's own layout (top
r9 on lane r3, sign-off's extraction of the release run) with ``make views-trace``, which
writes each port's setup and hold paths from both sessions with loads and slews::

    make views-trace VIEWS_TRACE_PORTS='cv_ref_i[5] cv_ref_i[7] cv_ref_i[4] psel' \
      VIEWS_TRACE_STEMS='func_b_slow func_a_fast'

func_b at the slow corner, where the difference is largest (times in ns, loads in pF):

.. list-table::
   :header-rows: 1

   * - figure
     - cv_ref_i[7] setup
     - cv_ref_i[7] hold
     - cv_ref_i[5] setup
     - cv_ref_i[5] hold
   * - port load, flat (wire of the port net)
     - 0.2731 (0.2716)
     - 0.2730
     - 0.2363
     - 0.2363
   * - pin capacitance in the view
     - 0.2742
     - 0.2741
     - 0.2375
     - 0.2374
   * - driver's delay at the port, flat
     - 0.1675
     - 0.1970
     - 0.1703
     - 0.1939
   * - driver's delay at the port, view
     - 0.2868
     - 0.3002
     - 0.2509
     - 0.2622
   * - slew at the port, flat and view
     - 0.355, 0.360
     - 0.432, 0.445
     - 0.318, 0.314
     - 0.383, 0.388
   * - wire delay and slew at the first cell, flat
     - 0.181, 0.485
     - 0.160, 0.542
     - 0.123, 0.388
     - 0.109, 0.442
   * - view's setup or hold table at the pin's slew
     - 1.8043
     - -1.0623
     - 1.6602
     - -0.9300
   * - endpoint, flat, and its clock arrival
     - smp_ref_i[7], 2.0305 after the edge
     - smp_ref_i[7], 2.2442
     - smp_ref_i[5], 2.0295 after the edge
     - smp_ref_i[5], 2.2431
   * - view minus flat, as the check reads it
     - +119.5 ps
     - -99.7 ps
     - +88.4 ps
     - -72.1 ps

Both sessions end at the same register and see the same load and nearly the same slew at the
port. They part at the port's driver. The view gives the input one lumped capacitance, the
whole 0.27 pF of the net, and the parent's driver (sg13g2_buf_4) drives it as a lump. Flat
timing drives the extracted RC network, whose far end lies behind about 1 mm of wire, and the
driver sees an effective capacitance well under the total, so its delay is 0.10 to 0.12 ns
shorter. The view's tables are indexed by the slew at the pin and carry the wire's own delay,
so they add only a few ps of their own. The difference has the view late in setup and early in
hold, at every mode and corner, in proportion to the driver's delay.

The long nets came from the hold repair. In top r9 the shift repair put its delay cells on the
port nets themselves (hold10200 on cv_ref_i[5], hold10203 on cv_ref_i[7]), ahead of the port
buffers, and placement took those cells and the port buffers (input2987, input2989) to the
reference sample registers about 960 um into the core. Every other converter input kept its
port buffer within 20 um of the pin. The same cause, in a milder form, gives 1.0's systematic
difference: psel's port net in top r7 ran 65 fF of wire to a delay cell (hold13142), and the
view's driver delay was 0.0905 ns against 0.0830 ns flat, 7.5 ps of the 11.9 ps that the check
read there, with the rest from the table read at the pin's slew. The inputs whose net was
short read alike in both sessions (cv_ref_i[4] on r9, 6 fF: 0.0074 ns in both).

The fix is in the layout. Each signal port now meets one buffer, placed at its pin before the
placement repair, and the net between them is closed to every later repair, so hold padding
goes behind the port buffer and no port net leaves the pin's neighbourhood (top r13: every port
net is under 20 um, against up to 830 um in r9). The check and its tolerance are unchanged, and
the views are made as before.

With the fix, on top r13 (lane r3) and sign-off's extraction, ``make handoff`` passes its views
check at every port, and the worst differences, view minus flat, are:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
     - clock-to-output max (ps)
     - clock-to-output min (ps)
   * - func_a
     - slow
     - +0.4 (paddr[0])
     - +0.3 (cv_rx_i[3])
     - +0.9 (prdata[3])
     - +0.4 (cv_out_i[12])
   * - func_a
     - typ
     - +1.1 (paddr[0])
     - +0.3 (cv_ref_i[4])
     - +0.6 (cv_out_i[3])
     - +0.3 (cv_out_i[12])
   * - func_a
     - fast
     - +2.2 (paddr[0])
     - +0.2 (paddr[0])
     - +0.7 (cv_out_i[0])
     - +0.3 (cv_out_i[11])
   * - func_b
     - slow
     - +0.4 (paddr[0])
     - +0.4 (cv_rx_i[7])
     - +1.0 (cv_out_i[9])
     - +0.4 (cv_out_i[0])
   * - func_b
     - typ
     - +1.1 (paddr[0])
     - +0.3 (cv_rx_q[10])
     - +0.6 (cv_out_i[9])
     - +0.3 (cv_out_i[10])
   * - func_b
     - fast
     - +2.2 (paddr[0])
     - +0.2 (paddr[0])
     - +0.7 (cv_out_i[0])
     - +0.3 (cv_out_i[7])

cv_ref_i[5] and cv_ref_i[7] now read within 0.3 ps, and 1.0's systematic 12 ps at psel is gone
with its long port net. ``make handoff-bad`` still fails each broken copy for its own reason::

    FAIL func_a slow converter setup: cv_ref_i[0] is timed from clk_a to clk_b in the view, from clk_a to clk_a flat
    views: the mode copy failed, as it must
    FAIL layout sentosa_ec: pin clk_a differs, LEF only [('Metal3', (0.0, 1478.3, 0.72, 1478.5))], DEF only [('Metal3', (0.0, 1474.94, 0.72, 1475.14))]
    views: the pin copy failed, as it must
    FAIL layout ec_lane: TopMetal1 is not obstructed
    views: the open copy failed, as it must

Note that a view cannot carry a resistive port net, so the check stays sensitive to any repair
that lengthens a port net again. The port nets are closed to the repairs for that reason.

The release run of 1.2 (commit 2c76523, clean checkout and empty build folder) repeated these
figures exactly, with ``views check: PASS`` and a clean working tree in its manifest, and
``make handoff-bad`` failed all three broken copies as above.
