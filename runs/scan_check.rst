Scan shift with layout delays on top r7
=======================================

The scan shift check now runs on the routed netlists of top r7 and lane r2 with the delays of
the layout. Until now every flop had a uniform 1 ns clock-to-Q delay and timing checks were off,
so the check showed the chains' connectivity and order but no shift timing.

The router's timer writes an SDF at the slow corner (slow_1p08V_125C) and at the fast corner
(fast_1p32V_m40C) from sign-off's extraction. The top is timed flat, with the lane's extraction
read once under each lane instance, and the lane is also timed alone. The simulator annotates
every cell and keeps the kit's timing checks on, and a violated check sets the flop's notifier,
so the flop goes unknown and its chain fails. The chains are clocked at 50 ns, the scan_clk
period that the timer reads from the shift constraints of each level.

We ran ``make scan-check`` and ``make scan-check-bad`` on 2 threads, with the netlists and the
parasitics of top r7 given on make's command line (``SCAN_TOP_NETLIST``,
``SCAN_LANE_NETLIST``, ``SCAN_TOP_PARASITICS``, ``SCAN_LANE_PARASITICS``).

Chains
------

The trace reads each chain from scan_out back to scan_in and gives every segment its positions,
counted from scan_in. Each lane is the last segment of its chain, so the lane's scan_out drives
the chain's scan_out through buffers alone.

.. list-table::
   :header-rows: 1

   * - chain
     - length
     - own flops
     - lane
   * - 0 to 4
     - 755 each
     - 1 to 755
     - none
   * - 5
     - 755
     - 1 to 243
     - u_lane0, 244 to 755
   * - 6
     - 755
     - 1 to 243
     - u_lane1, 244 to 755
   * - 7
     - 757
     - 1 to 245
     - u_lane2, 246 to 757

The lane alone has one chain of 512 flops. The top has 4,506 scan flops of its own and 14 flops
off the chains, all in the clock mux. The same table is printed by every run::

    chain  length  segments from scan_in (first to last position)
    5      755     own flops 1-243, u_lane0 244-755
    7      757     own flops 1-245, u_lane2 246-757

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - corner
     - rst_n and presetn
     - chains returned exactly
     - timing-check violations
     - result
   * - lane alone
     - slow
     - not on the lane
     - 1 of 1
     - 0
     - pass
   * - lane alone
     - fast
     - not on the lane
     - 1 of 1
     - 0
     - pass
   * - top with lanes
     - slow
     - high
     - 8 of 8
     - 0
     - pass
   * - top with lanes
     - fast
     - high
     - 8 of 8
     - 0
     - pass
   * - top with lanes
     - slow
     - held low throughout
     - 8 of 8
     - 0
     - pass

All 95,143 cells of the top and all 9,450 of the lane took their delays and checks. With both
resets held low, every chain still shifted exactly, which shows that scan_mode overrides both::

    rst_n and presetn held low
    chain 5: length 755, netlist 755, 1293 bits returned exactly
    chain 7: length 757, netlist 757, 1291 bits returned exactly
    SCAN PASS 8 chains
    scan: top_resets passed

Broken copies
-------------

Each copy must fail in the way listed, and ``scan-check-bad`` passes only if every one does.

.. list-table::
   :header-rows: 1

   * - copy
     - corner
     - fault
     - seen
   * - bad_top
     - slow
     - chain 2, flop ``u_live/u_cubic/late_r[2]$_DFF_PP0_`` (378 of 755) reads its own Q
     - trace loops back, chain 2 returns 2048 unknown bits, 7 chains pass
   * - bad_lane
     - slow
     - lane flop ``acc_im[31]$_DFFE_PP_`` (257 of 512) reads a tie-low cell
     - trace ends at the tie-low cell, chain 0 returns 768 zeros and 256 unknown bits
   * - bad_resets
     - slow
     - both OR gates of u_reset_core take a tie-low cell instead of scan_mode, resets held low
     - trace passes, chains 0 to 7 return zeros and no ones, as predicted from the netlist
   * - bad_hold
     - fast
     - SCD hold limit of ``late_r[2]`` raised to 2 ns in the SDF
     - 868 hold violations at that flop alone, chain 2 returns 1433 unknown bits, 7 chains pass
   * - bad_clock
     - fast
     - clock wire into ``acc_im[31]``'s CLK pin set to 5 ns in the lane's SDF
     - no timing-check violation, chain 0 is 511 long against 512 in the netlist

The reset copy is made at run time from the routed netlist. The script finds the gates that take
scan_mode on the synchronizer's clear and on its output, and from the gates' fanout it predicts
which chains hold a flop or lane in reset (2,973 of them, on all 8 chains here)::

    broken: sg13g2_or2_2 _054633_ of u_reset_core takes A from net2 instead of scan_mode (net17561)
    broken: sg13g2_or2_2 _055173_ of u_reset_core takes A from net2 instead of scan_mode (net17563)
    chain 3: the pattern never returns in 2048 cycles, output 1935 zeros, 0 ones, 113 unknown
    scan: the reset copy stopped chains 0 1 2 3 4 5 6 7 at zero, as it must

Before and after
----------------

.. list-table::
   :header-rows: 1

   * -
     - before
     - now
   * - delays
     - 1 ns clock-to-Q on every flop
     - routed, slow and fast corners
   * - timing checks
     - off
     - on, with notifiers
   * - resets
     - held inactive at the pins
     - also held low throughout, slow corner
   * - broken copies
     - 2
     - 5
   * - ``scan-check``
     - 2 min 38 s, 4 threads
     - 5 min 37 s, 2 threads
   * - ``scan-check-bad``
     - 2 min 38 s, 4 threads
     - 4 min 34 s, 2 threads

Weak points
-----------

- The SDF carries neither the 5% derates nor the 50 ps hold uncertainty of sign-off, so the
  simulated margins are wider than the static ones. Shift timing is signed off statically at
  both corners.
- scan_en is held high, so only shift is simulated. The capture cycle and the scan_en
  transitions are left to static timing.
- scan_in is driven and scan_out sampled a quarter period before each rising edge, not at the
  ports' budgets of half the period.
- The routed netlists lack the antenna diodes that the extraction names, so the timer leaves out
  the pin capacitance of about 750 diodes at the top and in the lanes.
- The timer finds 42 drivers without an extracted wire at the top: the delay line's unused
  SRAM outputs and three inverters whose outputs are unconnected.
- The simulator reports one partly annotated instance in the lane and six at the top, as many as
  there are SRAMs, and at the slow corner as many negative-limit checks that it could not solve.
  It does not name them.
- A clock that arrives far later than the data, as in bad_clock, violates no timing check. Such
  a fault is caught by the chain's length alone.
- The shift with resets held low and the chain-fault copies run at the slow corner only.
- Only u_reset_core's override can fail the shift. The pclk synchronizers' outputs reach only
  logic ahead of the flops' D pins, which shift bypasses.
