Clocking, resets and control
----------------------------

The core runs on one clock, ``clk_core``, taken from clk_a or clk_b through a glitch-free mux and then through a test mux that hands it to scan_clk in scan mode. The APB registers and the pclk half of the handshake run on a second test-muxed clock, ``clk_apb``, which is pclk in the functional modes. Software selects the core clock with ``CTRL.CLK_SEL`` and reaches the core registers through a four-phase handshake. The registers, their timing at the pins and the minimum reset lengths are given in the interface specification.

Glitch-free clock mux
~~~~~~~~~~~~~~~~~~~~~

``u_clk_mux`` (ec_clk_mux) has one side per source. Each side contains:

- a reset synchronizer (``u_reset_a``, ``u_reset_b``) that clears the side asynchronously with rst_n and releases it at the second rising edge of its own clock,
- a two-stage select synchronizer (``u_select_a``, ``u_select_b``) that takes CLK_SEL from the pclk domain,
- a two-stage feedback synchronizer (``u_feedback_a``, ``u_feedback_b``) that takes the other side's enable,
- an enable flop clocked on the falling edge of its own clock, cleared by the side's reset,
- an AND gate (``u_gate_a``, ``u_gate_b``, sg13g2_and2_1) with the source clock on pin A and the enable on pin B.

The two gated clocks are ORed by ``u_or`` (sg13g2_or2_1). At each falling edge of its clock, a side's enable takes the value: own select seen, and the other side seen off. The enable changes only on its own falling edge, while the source is low, so every high phase at the output is a whole high phase of one source, and the low phase across a switch lasts at least half a period of the new source. The kit has no falling-edge flop, so synthesis builds each enable flop from a rising-edge flop and a clock inverter.

The enable flops can be reset, which a latch clock gate cannot. A source that stops high with its side enabled holds the output high until rst_n clears the enable. A source that stops low leaves its enable set, so a switch away from it cannot finish. In both cases rst_n clears both enables, and afterwards the first selection needs only the new source to run. rst_n clears a running side's enable at once, which can cut the current high phase short, but every register on clk_core is being reset at that moment.

The select and feedback synchronizers carry no reset. They run whenever their clock runs, so when a source starts after rst_n has risen, its synchronizers have passed two real samples by the time its reset synchronizer releases the enable flop. Had they been reset, a late side would briefly see a default select and a default feedback and could turn on beside the other side.

Switch time
~~~~~~~~~~~

A switch is counted from the pclk edge at which CLK_SEL changes to the first rising edge of the new source at clk_core. With T_old and T_new the two periods:

- The old side's select synchronizer passes the change at the second rising edge of the old clock, or the third if its first stage resolves late: at most 3 T_old.
- The old enable falls at the next falling edge: 0.5 T_old.
- The new side's feedback synchronizer passes the old enable's fall within 3 T_new. Its select synchronizer has seen the change in the meantime.
- The new enable rises at the next falling edge (0.5 T_new), and the first high phase starts at the following rising edge (0.5 T_new).

The bound is therefore 3.5 T_old + 4 T_new, plus a few flop and gate delays.

.. list-table::
   :header-rows: 1

   * - switch
     - bound
     - without late resolution (2.5 T_old + 3 T_new)
     - cycles of clk_b, bound
   * - clk_a to clk_b
     - 86.3 ns
     - 63.5 ns
     - 6.6
   * - clk_b to clk_a
     - 84.6 ns
     - 61.8 ns
     - 6.5
   * - clk_a at 112.64 MHz to clk_b
     - 83.2 ns
     - 61.3 ns
     - 6.4
   * - clk_b to clk_a at 112.64 MHz
     - 81.1 ns
     - 59.2 ns
     - 6.2

All are inside the 8 cycles of clk_b (104.2 ns) that the requirements allow. Simulations of 400 switches at random source phases, run from six seeds without modelling late resolution, measured at most 4.86 cycles of clk_b at 102.4 MHz. At the speed grade the two sources run at 22:15 instead of 4:3, and the shortest phase allowed at the mux output is half of 8.878 ns at 50% duty. The switch sweep therefore takes clk_a's period as a setting and runs at both frequencies. On top r15 it measured at most 4.94 cycles of clk_b at 112.64 MHz and 5.01 at 102.4 MHz, with no phase shorter than its limit (own check switch-check).

Spacing of select changes
~~~~~~~~~~~~~~~~~~~~~~~~~

The interlock holds only if CLK_SEL stays put long enough. If it changes back before a switch has finished, the old side can see its own select again while its feedback synchronizer still shows the new side off, and both sides turn on. The new side's enable rises at most 3.5 T_old + 3.5 T_new after the first change and reaches the old side's feedback output within another 3 T_old. A second change reaches the old side's select output at least T_old after it is made. Changes must therefore be more than 5.5 T_old + 3.5 T_new apart, which is 99.3 ns for a switch from clk_a and 105.8 ns for a switch from clk_b (94.4 and 102.7 ns with clk_a at 112.64 MHz).

``u_apb_regs`` lets CLK_SEL change at most once in 8 pclk cycles (320 ns), counted from the previous change or from the end of the pclk reset. A CTRL write that would change it sooner is held with wait states until the 8 cycles have passed. A CTRL write that leaves CLK_SEL unchanged is held only by the pclk reset, as every pclk register access is. The hold-off covers the interlock's 5.5 T_old + 3.5 T_new while both clocks run at 30 MHz or faster, which the integration notes require of the chip.

Test muxes and modes
~~~~~~~~~~~~~~~~~~~~

``u_test_mux_core`` and ``u_test_mux_apb`` (ec_clk_test_mux) each hold one hand-instantiated sg13g2_mux2_1, ``u_mux``, with the functional clock on A0, scan_clk on A1 and scan_mode on S. The core mux takes the output of ``u_clk_mux`` and gives clk_core. The APB mux takes pclk and gives clk_apb.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clk_core
     - clk_apb
   * - func_a, func_a112
     - scan_mode = 0, scan_en = 0, u_clk_mux/u_gate_a/B = 1, u_clk_mux/u_gate_b/B = 0
     - clk_a (102.4 or 112.64 MHz)
     - pclk
   * - func_b
     - scan_mode = 0, scan_en = 0, u_clk_mux/u_gate_a/B = 0, u_clk_mux/u_gate_b/B = 1
     - clk_b
     - pclk
   * - shift
     - scan_mode = 1
     - scan_clk
     - scan_clk

The mux's own flops run on clk_a and clk_b in every mode and are not on a scan chain. In shift mode the core and the APB registers share scan_clk, so the handshake and event crossings between them become ordinary paths.

Reset tree
~~~~~~~~~~

rst_n is the block reset and presetn the APB bus reset. Both enter only reset synchronizers. The core and the mux sides assert asynchronously, because their clocks may be stopped. Every pclk-domain register resets synchronously from two-flop copies of the two resets, so an asynchronous edge never reaches a pclk register that it does not reset inside that register's setup window. scan_mode holds every reset inactive.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - clock
     - input
     - assertion
     - release
     - resets
   * - u_clk_mux/u_reset_a, u_clk_mux/u_reset_b
     - clk_a, clk_b
     - rst_n
     - asynchronous
     - 2nd rising edge
     - the side's enable flop
   * - u_reset_core (core_rst_n)
     - clk_core
     - rst_n
     - asynchronous
     - 2nd rising edge
     - every core register: handshake core half, u_core_regs, u_live, u_ident, the lanes, the event toggles, u_sync_clk_sel
   * - u_reset_pclk (pclk_rst_n)
     - clk_apb
     - rst_n
     - 2nd rising edge
     - 2nd rising edge
     - CLK_SEL and its hold-off counter, IRQ_STATUS, IRQ_ENABLE, irq, the pclk half of the handshake with its held address and data, the event edge flops
   * - u_preset_pclk (pclk_presetn)
     - clk_apb
     - presetn
     - 2nd rising edge
     - 2nd rising edge
     - the APB transfer state machine and the prdata, pready and pslverr registers

While rst_n is low both mux enables are clear, so clk_core does not run. The core is therefore reset asynchronously, and once the selected source runs after rst_n rises, the core sees exactly two clk_core edges with core_rst_n still low. A core register that must be cleared needs an asynchronous reset. The synchronizer stages in the pclk domain and in the mux carry no reset and flush within two edges of their clock.

Handshake
~~~~~~~~~

Core registers (0x100 and up) are reached through a four-phase handshake between ``u_handshake_pclk`` on clk_apb and ``u_handshake_core`` on clk_core:

1. The transfer state machine ``u_apb`` takes the transfer at the end of its setup phase. If the handshake is idle, ``u_handshake_pclk`` raises req and holds the word address (paddr[11:2]), the write data and the direction until its next request.
2. ``u_handshake_core`` passes req through a two-stage synchronizer, captures the held values into its own registers and gives ``u_core_regs`` a one-cycle access. A plain register answers in that cycle. A WIN_DATA0 access waits for the identification engine's win_ack.
3. The core half raises ack and holds the read data and an error flag with it.
4. ``u_handshake_pclk`` passes ack through a two-stage synchronizer, captures the read data and error, and drops req. The state machine answers in the next cycle with pready, prdata and pslverr.
5. The core half drops ack when it sees req low, and the pclk half is idle once its synchronized ack is low.

The held values are captured only while the synchronized req is high, and the returned values only while the synchronized ack is high, so neither is sampled while it changes. A new request starts only when the pclk half is idle, so an acknowledge always belongs to the request in flight.

``u_apb`` adds three rules on top of the handshake:

- While STATUS.CORE_RESET is set, a core access ends with pslverr in its first access cycle and has no effect.
- If no answer comes within 32 pclk cycles of the end of the setup phase, the access ends with pslverr. Its request stays held until the core acknowledges it, so a timed-out write can still take effect once, when the core clock returns.
- A core access that finds the handshake still busy with an earlier request, one that timed out or one whose transfer presetn ended, waits until it is idle before launching its own request. The 32-cycle limit counts from the end of its own setup phase, so while the core clock stays stopped every later core access ends with pslverr.

presetn resets only ``u_apb``. A transfer in flight then ends without pready, a write whose request was launched still takes effect in the core, and the answer to a read is dropped. While the copy of presetn holds ``u_apb``, no register write and no core request leaves it, and a transfer whose setup phase ended in that time is taken once the copy is high.

Crossings
~~~~~~~~~

No other signal crosses between clock domains. Every crossing is timed by a maximum delay of 9.765625 ns, one clk_a period at 102.4 MHz, with its hold check removed. The bound stays the same in func_a112, where it is still well inside the two destination cycles after which held data is captured. scan_mode and scan_en are static in the functional modes.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - structure
   * - rst_n
     - pin
     - clk_a, clk_b, clk_core
     - reset synchronizers u_clk_mux/u_reset_a, u_clk_mux/u_reset_b, u_reset_core
   * - rst_n, presetn
     - pin
     - clk_apb
     - two-flop synchronizers u_reset_pclk, u_preset_pclk
   * - CLK_SEL
     - clk_apb
     - clk_a, clk_b
     - two-flop synchronizers u_clk_mux/u_select_a, u_clk_mux/u_select_b
   * - CLK_SEL
     - clk_apb
     - clk_core
     - two-flop synchronizer u_sync_clk_sel, raises mode_change on a change
   * - enable_b
     - clk_b (falling)
     - clk_a
     - two-flop synchronizer u_clk_mux/u_feedback_a
   * - enable_a
     - clk_a (falling)
     - clk_b
     - two-flop synchronizer u_clk_mux/u_feedback_b
   * - enable_a, enable_b
     - clk_a, clk_b (falling)
     - clk_apb
     - two-flop synchronizers u_sync_clk_a_on, u_sync_clk_b_on (STATUS)
   * - core_rst_n
     - clk_core
     - clk_apb
     - two-flop synchronizer u_sync_core_reset (STATUS.CORE_RESET)
   * - req
     - clk_apb
     - clk_core
     - two-flop synchronizer u_handshake_core/u_req
   * - req_write, req_addr, req_wdata
     - clk_apb
     - clk_core
     - held data, captured while u_req's output is high
   * - ack
     - clk_core
     - clk_apb
     - two-flop synchronizer u_handshake_pclk/u_ack
   * - ack_rdata, ack_error
     - clk_core
     - clk_apb
     - held data, captured while u_ack's output is high
   * - commit, track_limit, ident_error, out_clip
     - clk_core
     - clk_apb
     - toggle synchronizers u_event_commit, u_event_track_limit, u_event_ident_error, u_event_out_clip

Interrupt events
~~~~~~~~~~~~~~~~

The core raises four kinds of event: a commit, the tracker reaching its limit, an identification error and an output clip. Each is a pulse that is high for one clk_core cycle per event, and a run of clipped samples gives one event in each of its cycles. The output clip comes from the core register ``out_clip``, which is set in the cycle after a valid sample at full scale in I or Q leaves the output register (cv_out_i or cv_out_q at 0x1FFF or 0x2000 with cv_out_valid high). It compares the output register's contents rather than the subtractor's result, so that the test adds no load to the subtractor's last stage and every path of it starts and ends at a flop.

Each kind has its own toggle synchronizer (ec_sync_toggle). A pulse flips the toggle, which is then held for 16 clk_core cycles (at least 142 ns, at 112.64 MHz) before it may flip again, so the 25 MHz side samples every level. A pulse that arrives during the hold is remembered and flips the toggle when the hold ends, together with every other pulse of that hold. No pulse therefore waits more than 16 clk_core cycles for its toggle, and a pulse can wait even when it is more than 16 cycles from the one before it, if that one was itself held back. On the pclk side the toggle passes two synchronizer stages and an edge flop, and the resulting one-cycle pulse sets its IRQ_STATUS bit at the third pclk edge after the toggle flips. The timing that software sees is given in the interface specification, section "pclk registers".

The toggle, its pending flag and its hold counter reset asynchronously with core_rst_n, the edge flop synchronously with pclk_rst_n, and the two synchronizer stages not at all. A reset that clears a toggle set to 1 makes the pclk side see one more flip. ``u_apb_regs`` therefore takes events only while the synchronized core reset (STATUS.CORE_RESET) is clear and has been clear for the two pclk cycles before. An event that reaches it earlier is dropped, not held.
