Integration notes
=================

These notes are for placing sentosa-ec on the amplifier die. The ports, registers and reset rules are in the interface specification, and the floorplan, power grid and clock tree are derived in the specification.

Outline and pins
----------------

The block is a rectangle with a 1.5:1 aspect, its long side on the west. The die and core figures of the present floorplan are in the run record of the top placement (runs/top_l3.rst).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer and pitch
   * - west
     - clk_a, clk_b and the converter buses, in the converter macro's order
     - Metal3, 3.36 um, centred at y = 1331 um, 0.6 of the core's height above its south edge
   * - north
     - pclk, presetn, rst_n and the APB bus, irq
     - Metal2, 3.84 um
   * - south
     - scan_clk, scan_mode, scan_en, scan_in, scan_out
     - Metal2, 3.84 um

The converter pin order is inherited from the converter macro and must not be changed at the chip level: from south to north, for k = 0 to 13, cv_ref_i[k], cv_rx_i[k] and cv_out_i[k] (the inputs only for k < 12), then cv_ref_valid, cv_rx_valid, cv_out_valid, clk_a and clk_b, then the Q bits in the same pattern.

Signals use Metal1 to Metal5 inside the block. TopMetal1 carries the block's supply straps and pins. TopMetal2 is free for the chip.

Power
-----

The block has one supply pair, VDD and VSS, at 1.2 V nominal. Its supply pins are the TopMetal1 straps, 2.2 um wide, alternating VDD and VSS at a pitch of 75.6 um per net pair (VDD and VSS 37.8 um apart). The chip must feed them from horizontal TopMetal2 straps with vias at each crossing. Sign-off assumes TopMetal2 straps every 151.2 um for each net, VDD at y = 37.8 um plus multiples of 151.2 um and VSS at y = 113.4 um plus multiples of 151.2 um, measured from the die's lower edge, and takes every crossing as a feed point. The block's share of the 3% static IR drop is 2% at the top level and 1% inside each lane, so the chip's own drop to the TopMetal2 straps is not part of it.

The SRAMs' array supply (VDDARRAY) joins VDD inside the block.

Clocks and resets
-----------------

clk_a (102.4 MHz) and clk_b (76.8 MHz) come from the converter's synthesizers, on the west edge beside the converter buses. The converter buses are timed at the pins against the source clock's edge at the pin, in the mode that the clock belongs to. pclk (25 MHz) comes from the housekeeping controller and is asynchronous to both. scan_clk (20 MHz) comes from the test controller and is used only with scan_mode high.

rst_n must stay low for at least four pclk cycles with pclk running, and presetn for at least two. scan_mode holds both inactive. The block switches its core clock only on a CTRL.CLK_SEL write.

Clock switch
------------

The switch was simulated on the routed top (run top r7) with delays from its layout at the slow and fast corners, six times in each direction, while converter samples flowed and the output ran (``make switch-check``). The sources are ideal 50% clocks. The limit for a phase is the shortest phase of clk_a at the same point before the first switch, since the rise and fall delays of the mux path differ by up to 68 ps. The switch time counts cycles of clk_b from the pclk edge that ends the CTRL write to the first rising edge of the new source at the measured point.

.. list-table::
   :header-rows: 1

   * - corner
     - point
     - shortest high (ns)
     - shortest low (ns)
     - limit (ns)
     - switch, A to B (cycles)
     - switch, B to A (cycles)
   * - slow
     - mux output
     - 4.914
     - 4.852
     - 4.852
     - 3.80
     - 4.05
   * - slow
     - clk_core
     - 4.947
     - 4.819
     - 4.819
     - 3.81
     - 4.07
   * - fast
     - mux output
     - 4.894
     - 4.872
     - 4.872
     - 3.86
     - 4.01
   * - fast
     - clk_core
     - 4.908
     - 4.858
     - 4.858
     - 3.86
     - 4.02

No phase around a switch was shorter than the source's own, and every switch completed within 4.07 cycles of clk_b, against 8.

Test
----

With scan_mode high the core and the APB registers run on scan_clk, and scan_en selects shift. The block has 8 chains between scan_in[k] and scan_out[k]. The clock mux's own synchronizers and enable flops are not on any chain.

Hand-off views
--------------

``make signoff`` writes these views of the routed top under ``build/flow/sentosa_ec/l3_final``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout, with the lanes merged in
     - ``results/ihp-sg13g2/sentosa_ec/base/6_final.gds``
   * - netlist and DEF
     - ``results/ihp-sg13g2/sentosa_ec/base/6_final.v``, ``6_final.def``
   * - LEF abstract
     - ``views_final/sentosa_ec.lef``
   * - timing views of func_a at the slow, typical and fast corners
     - ``views_final/sentosa_ec_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - parasitics of each corner, as sign-off extracts them
     - ``build/signoff/sentosa_ec/parasitics/*.spef``

The constraints of each mode are in ``constraints/``, and every exception there has its reason beside it. The lane's netlist, GDS and views are under ``build/flow/ec_lane/base`` in the same layout. The timing views carry func_a only: a chip that runs in mode B times the block with the func_b constraints on the netlist and SPEF.
