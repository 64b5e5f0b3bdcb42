sentosa-ec interface
====================

sentosa-ec sits between the converter macro and the chip's housekeeping controller. The converter side carries three sample buses on the selected sample clock (clk_a or clk_b). clk_a runs at 102.4 MHz, or at 112.64 MHz in the speed grade, and every figure below that depends on its period is given for both. The controller side is a 32-bit APB3 slave on pclk with one level interrupt. A scan port serves the chip's test controller. This document gives what is seen at the ports and in the registers. The clock mux, the reset tree, the handshake and the crossings behind them are described in the specification's section "Clocking, resets and control".

Ports
-----

Samples are signed two's complement. All timing is at the pins. "Input" gives the window in which an input may change after the named clock edge, and "output" the time before the next edge by which an output must be stable.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - edge
     - clock
     - timing
   * - clk_a
     - 1
     - in
     - west
     - (102.4 MHz, 112.64 MHz in the speed grade)
     - sample clock of mode A
   * - clk_b
     - 1
     - in
     - west
     - (76.8 MHz)
     - sample clock of mode B, asynchronous to clk_a
   * - cv_ref_i, cv_ref_q
     - 12, 12
     - in
     - west
     - selected sample clock
     - input 0.5 ns to 40% of the period
   * - cv_ref_valid
     - 1
     - in
     - west
     - selected sample clock
     - as cv_ref_i
   * - cv_rx_i, cv_rx_q
     - 12, 12
     - in
     - west
     - selected sample clock
     - input 0.5 ns to 40% of the period
   * - cv_rx_valid
     - 1
     - in
     - west
     - selected sample clock
     - as cv_rx_i
   * - cv_out_i, cv_out_q
     - 14, 14
     - out
     - west
     - selected sample clock
     - output 45% of the period
   * - cv_out_valid
     - 1
     - out
     - west
     - selected sample clock
     - as cv_out_i
   * - pclk
     - 1
     - in
     - north
     - (25 MHz)
     - APB clock, asynchronous to both sample clocks
   * - presetn
     - 1
     - in
     - north
     - none
     - asynchronous, active low
   * - rst_n
     - 1
     - in
     - north
     - none
     - asynchronous, active low
   * - paddr
     - 12
     - in
     - north
     - pclk
     - input 20 ns
   * - psel, penable, pwrite
     - 1 each
     - in
     - north
     - pclk
     - input 20 ns
   * - pwdata
     - 32
     - in
     - north
     - pclk
     - input 20 ns
   * - prdata
     - 32
     - out
     - north
     - pclk
     - output 20 ns
   * - pready, pslverr
     - 1 each
     - out
     - north
     - pclk
     - output 20 ns
   * - irq
     - 1
     - out
     - north
     - pclk
     - output 20 ns, active high level
   * - scan_clk
     - 1
     - in
     - south
     - (20 MHz)
     - shift clock
   * - scan_mode
     - 1
     - in
     - south
     - static
     - 1 selects scan_clk for every register and holds every reset inactive
   * - scan_en
     - 1
     - in
     - south
     - scan_clk
     - input 25 ns, 1 shifts and opens every clock gate
   * - scan_in
     - 8
     - in
     - south
     - scan_clk
     - input 25 ns
   * - scan_out
     - 8
     - out
     - south
     - scan_clk
     - output 25 ns

In mode A the converter buses are timed against clk_a (input 0.5 to 3.906 ns, output 4.395 ns), at the speed grade against its 8.87784 ns period (input 0.5 to 3.55114 ns, output 3.99503 ns), and in mode B against clk_b (input 0.5 to 5.208 ns, output 5.859 ns). The west pins follow the converter macro's order, which is given with the floorplan in the specification. scan_out is held at 0 until the scan chains are stitched.

Converter buses
~~~~~~~~~~~~~~~

Each bus carries one sample per clock of the selected source, and the block samples every input bus on each rising edge of that clock. The valids qualify their own bus:

- A reference sample with cv_ref_valid low enters the delay line as zero, and capture counts only pairs with both valids high.
- cv_out_valid repeats cv_rx_valid. The sample on cv_rx at one rising edge leaves on cv_out at the next rising edge (two register stages), whether the canceller is on or off.
- cv_out_i and cv_out_q carry ``sat14(4 * rx - estimate)``, with the estimate zero while the canceller is off or frozen.
- While the core is in reset, cv_out_i, cv_out_q and cv_out_valid are 0 and the input buses are ignored.

During a clock switch clk_core is stopped for a few cycles (86.3 ns at most), and the samples presented in that time are not taken.

Resets
------

rst_n resets the whole block. presetn resets only the APB transfer state machine. Both are asynchronous active-low inputs, and scan_mode holds both inactive.

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - effect alone
     - minimum low time
   * - rst_n
     - clock mux, core domain, every register behind the handshake, CTRL.CLK_SEL, IRQ_STATUS, IRQ_ENABLE, irq, both halves of the handshake with the held address and data
     - the live path and identification stop, cv_out_valid falls, configuration returns to its reset values, both mux sides turn off and clk_core stops until rst_n rises
     - 4 pclk cycles (160 ns), with pclk running
   * - presetn
     - APB transfer state machine, prdata, pready, pslverr
     - the transfer in flight ends without pready; core, configuration and interrupts carry on
     - 2 pclk cycles (80 ns)

The minimum lengths follow from the synchronizers:

- The core and the clock mux clear asynchronously, so they need no clock edge while rst_n is low. That holds for clk_a, clk_b and clk_core alike, and a stopped source is no obstacle.
- The pclk-domain registers reset synchronously from copies of rst_n and presetn taken through two pclk flops. A low time of two pclk periods contains at least one rising edge that is 20 ns or more from both ends of the pulse, so each copy is low for at least one cycle and every pclk register it resets is cleared.
- CTRL.CLK_SEL is cleared through the pclk copy of rst_n, so it can fall as late as the third pclk edge after rst_n falls (120 ns). Both mux sides must see it cleared before they leave their own resets, because a side that leaves reset still seeing the old select, while the other already sees the new one, turns on together with it. The select synchronizers need two edges of the slower source (26 ns), so rst_n must stay low for at least 146 ns, which is rounded up to four pclk cycles. pclk must run while rst_n is low.
- The interrupt event synchronizers flush to the cleared core level within three pclk edges of rst_n falling, and the pclk copy of rst_n releases no sooner than the second edge after rst_n rises, which a four-cycle pulse places six edges after the fall. No event is therefore seen from the reset itself.

The block leaves reset in this order once rst_n rises:

.. list-table::
   :header-rows: 1

   * - step
     - when, after rst_n rises
   * - pclk registers and the pclk half of the handshake leave reset
     - at the second rising edge of pclk (40 to 80 ns)
   * - the selected mux side turns on, clk_core runs
     - within 3.5 periods of the selected source (34.2 ns for clk_a, 31.1 ns at the speed grade, 45.6 ns for clk_b), if it runs
   * - core registers leave reset
     - at the second rising edge of clk_core after that
   * - STATUS.CORE_RESET reads 0
     - two or three pclk edges later, within 210 ns of rst_n rising with either source

Every pclk register access, read or write, is held with wait states while the pclk copy of rst_n is low, and is answered once the copy is high. A held write then takes effect, and a held read returns the register's value at that time. An access whose setup phase ends on the first or second pclk edge after rst_n rises is therefore answered two or one cycles later than usual. rst_n restarts the hold-off of CLK_SEL. A CTRL write that changes CLK_SEL, one still held when the pclk copy of rst_n falls included, stays held and changes CLK_SEL 8 pclk cycles after the pclk reset ends.

An access that starts in the first cycle after rst_n rises meets the core still in reset for longer. The outcome of a core access there is free between two answers, and software must accept either: pslverr with no effect (CORE_RESET was still set when the access was decoded), or a normal completion that reads reset values or whose write takes effect on the core's reset values.

presetn holds the transfer state machine from the second pclk edge after it falls through the second edge after it rises. A transfer whose setup phase ends on the first or second edge after the rise is taken at the third edge, in its access phase, so it is answered two or one cycles later than usual.

APB transfers
-------------

The slave is APB3 without wait-state limits. It takes a transfer at the end of its setup phase and decodes paddr[11:2]. paddr[1:0] must be 0, and a transfer with either bit set ends with pslverr, prdata 0 and no effect. Addresses below 0x100 are pclk registers. Addresses 0x100 and up are core registers, reached through the handshake.

.. list-table::
   :header-rows: 1

   * - case
     - pready
     - pslverr
     - effect
   * - pclk register
     - first access cycle (no wait state), unless held by the pclk reset (see Resets)
     - on an unmapped address or a write to ID or STATUS
     - a write takes effect at the end of the setup phase
   * - CTRL write that changes CLK_SEL within 8 pclk cycles of the previous change
     - held until the 8 cycles have passed
     - no
     - CLK_SEL changes when pready is raised
   * - core register, core running
     - after the handshake, 4 or 5 wait states (6 or 7 pclk cycles in all, setup included, with either sample clock). A window data access adds the identification engine's answer time.
     - on an unmapped core address, a write to a read-only register, a bad BULK value, or a window access that the identification engine refuses
     - the write takes effect in the core before pready
   * - core register while STATUS.CORE_RESET is set
     - first access cycle
     - yes
     - none
   * - core register with the core clock stopped
     - 32 pclk cycles after the end of the setup phase (33 access cycles)
     - yes
     - a write stays held and takes effect once when the clock returns
   * - core register while an earlier request is still in the handshake
     - after the earlier request and then its own, or at the 32-cycle limit
     - at the limit
     - as for a core register

A core access can find the handshake busy after a timed-out access, after a transfer that presetn ended, or in the few cycles after the previous core answer while the acknowledge falls. The 4 or 5 wait states include that wait. A core access that finds the handshake busy waits for the earlier request to finish and then launches its own. Its own 32-cycle limit counts from the end of its setup phase, so while the core clock stays stopped every core access ends with pslverr. An acknowledge that arrives after its transfer has ended never completes another transfer. Reads of write-only fields return 0. prdata is 0 except in the cycle in which pready is high, and pslverr is low outside that cycle.

presetn during a transfer ends it without pready. A write to a pclk register has then already taken effect, because it happens at the end of the setup phase, unless it was still held. presetn that ends a CTRL write still held by the hold-off leaves CLK_SEL unchanged, and one that ends a write held by the pclk reset leaves its register unchanged. A core write whose request was launched still takes effect in the core, and the answer to a core read is dropped. The first core access after presetn waits for the handshake to go idle.

Registers
---------

pclk registers
~~~~~~~~~~~~~~

These registers are answered without the handshake and stay readable while the core clock is stopped.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - field
     - reset
     - meaning
   * - 0x000
     - ID
     - RO
     - [31:16]
     - MAGIC
     - 0x5EC0
     -
   * -
     -
     -
     - [15:8]
     - VERSION
     - 2
     -
   * -
     -
     -
     - [7:0]
     - LANES
     - 3
     - number of correlation lanes
   * - 0x004
     - CTRL
     - RW
     - [0]
     - CLK_SEL
     - 0
     - core clock: 0 clk_a, 1 clk_b. Reset by rst_n only.
   * - 0x008
     - STATUS
     - RO
     - [0]
     - CLK_A_ON
     - 0
     - the clk_a side of the mux is enabled
   * -
     -
     -
     - [1]
     - CLK_B_ON
     - 0
     - the clk_b side of the mux is enabled
   * -
     -
     -
     - [2]
     - CORE_RESET
     - 1
     - the core domain is in reset
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - [0]
     - COMMIT
     - 0
     - an identification committed its kernel
   * -
     -
     -
     - [1]
     - TRACK_LIMIT
     - 0
     - the drift tracker wanted a window offset outside 0 to 4
   * -
     -
     -
     - [2]
     - IDENT_ERROR
     - 0
     - ABORT or a mode change ended an identification before its commit, or met the commit's cycle
   * -
     -
     -
     - [3]
     - OUT_CLIP
     - 0
     - a valid output sample was at full scale in I or Q
   * - 0x010
     - IRQ_ENABLE
     - RW
     - [3:0]
     - same bits as IRQ_STATUS
     - 0
     - irq = OR of (IRQ_STATUS AND IRQ_ENABLE) over the four bits

Unlisted bits read 0 and are ignored on write. STATUS is sampled through two-flop synchronizers, so it follows the mux and the core by two or three pclk cycles. CORE_RESET reads 1 after rst_n until the core has left reset, and stays 1 while the selected source does not run.

IRQ_STATUS bits are sticky. Writing 1 to a bit clears it, and an event in the same cycle as the clear of its bit sets it again. irq follows one pclk cycle after IRQ_STATUS.

An isolated event sets its bit two to four pclk cycles after the core raises it. These times count while clk_core runs. An event that the core raises just before clk_core stops reaches its toggle once clk_core runs again. Each kind of event crosses to pclk through a toggle that is held for 16 clk_core cycles after it flips, and an event raised during the hold waits for the hold to end, merged with every other event of that hold. So:

- Events of one kind closer than 16 clk_core cycles may merge into one.
- An event waits at most 16 clk_core cycles for its toggle, and its bit is set at the third pclk edge after the toggle flips.
- An event can be late even when it is more than 16 cycles from the one before it, if that one was itself held. With events A and B one cycle apart and C 17 to 24 cycles after A, B flips the toggle 16 cycles after A and starts a new hold, and C waits for that hold to end. C then waits up to 15 clk_core cycles for its toggle, and its bit is set up to 16 clk_core cycles plus three pclk cycles after the core raises C: 6.91 pclk cycles with clk_a at 102.4 MHz, 6.56 at 112.64 MHz and 8.21 with clk_b (one more if a first synchronizer stage resolves late). The RTL testbench of ``make irq-merge-check`` measures this for all four kinds, from the clk_core edge at which C's pulse rises at the toggle's input to the pclk edge at which its IRQ_STATUS bit rises, with A placed at 1,000 phases of pclk, and holds these figures as bounds. The worst case is C 17 cycles after A, with its toggle flipping just after a pclk edge: 6.906 pclk cycles at 102.4 MHz, 6.550 at 112.64 MHz and 8.208 with clk_b. Release 2.0 gave the bounds rounded down to 6.9, 6.6 and 8.2, which the measured figures at 102.4 MHz and with clk_b exceed by under 0.01 cycle. An isolated event measures 2.24 to 3.24 pclk cycles at 102.4 MHz, 2.22 to 3.22 at 112.64 MHz and 2.33 to 3.33 with clk_b. The simulation has no late-resolving stage.

Software that needs the time of an event must therefore allow for 16 clk_core cycles on top of the isolated figure. Events are taken only at a pclk edge where STATUS.CORE_RESET is clear and was clear at the two edges before, that is from the third pclk edge after it clears, and an event that reaches the pclk side earlier is dropped. Clearing the core's event state in a reset therefore never raises a bit, and an event that the core raises before STATUS.CORE_RESET clears can be lost.

OUT_CLIP is defined on the output pins. A sample counts when cv_out_valid is high in its cycle and cv_out_i or cv_out_q equals +8191 (0x1FFF) or -8192 (0x2000). Samples with cv_out_valid low never count. The core raises the event one clk_core cycle after such a sample is at the pins, and a run of such samples raises one event in each cycle, most of which merge. A mode change does not stop the detection. The estimate is then forced to zero, so the output is 4 times the received sample, and a received sample of -2048 sets the bit. rst_n clears the event's state in the core together with the rest of the core, and an event that was on its way when the core entered reset is lost. presetn alone leaves IRQ_STATUS and IRQ_ENABLE as they were.

Core registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - field
     - reset
     - meaning
   * - 0x100
     - CORE_CTRL
     - RW
     - [0]
     - EC_ENABLE
     - 0
     - subtract the estimate
   * -
     -
     -
     - [1]
     - LMS_ENABLE
     - 0
     - run the LMS update
   * -
     -
     -
     - [2]
     - TRACK_ENABLE
     - 0
     - run the drift tracker
   * -
     -
     -
     - [7:4]
     - LMS_SHIFT
     - 7
     - LMS step size exponent
   * -
     -
     -
     - [11:8]
     - TRACK_SHIFT
     - 9
     - drift tracker step exponent
   * -
     -
     -
     - [23:16]
     - TRACK_HYST
     - 16
     - drift tracker hysteresis, in units of 2^-10 sample
   * - 0x104
     - CMD
     - WO
     - [0]
     - START
     - 0
     - capture, identify and commit. Ignored while BUSY, or when ABORT is written with it.
   * -
     -
     -
     - [1]
     - ABORT
     - 0
     - end a capture or identification without a commit
   * - 0x108
     - CORE_STATUS
     - RO
     - [0]
     - BUSY
     - 0
     - an identification is running
   * -
     -
     -
     - [3:1]
     - PHASE
     - 0
     - 0 idle, 1 capture, 2 lag search, 3 Gram build, 4 solve, 5 commit
   * -
     -
     -
     - [4]
     - COMMITTED
     - 0
     - a kernel was committed and no mode change has come since
   * -
     -
     -
     - [5]
     - FROZEN
     - 0
     - a mode change froze the live path until the next commit
   * -
     -
     -
     - [15:8]
     - FOUND_DELAY
     - 0
     - coupling delay D found by the last lag search, in samples
   * - 0x10C
     - SWEEPS
     - RW
     - [7:0]
     - SWEEPS
     - 32
     - Gauss-Seidel sweeps per solve
   * - 0x110
     - BULK
     - RW
     - [7:0]
     - B
     - 1
     - bulk read distance b. A read gives the live value.
   * -
     -
     -
     - [10:8]
     - S
     - 2
     - window offset s. A read gives the live value.
   * - 0x114
     - MU
     - RO
     - [15:0]
     - MU
     - 0
     - live fractional delay, unsigned fraction of a sample
   * - 0x118
     - PEAK
     - RO
     - [31:0]
     - PEAK
     - 0
     - peak of abs(r)^2 in the last lag search
   * - 0x11C
     - IDENT_CYCLES
     - RO
     - [31:0]
     - IDENT_CYCLES
     - 0
     - clk_core cycles of the last identification, START to commit
   * - 0x120 to 0x13C
     - W0_I, W0_Q, W1_I, W1_Q, W2_I, W2_Q, W3_I, W3_Q
     - RW
     - [17:0]
     - tap part
     - 0
     - signed, LSB 2^-16. Reads are sign-extended to 32 bits.
   * - 0x200
     - WIN_CTRL
     - RW
     - [9:0]
     - ADDRESS
     - 0
     - word address in the target
   * -
     -
     -
     - [14:12]
     - TARGET
     - 0
     - 0 u_cap_ref, 1 u_cap_rx, 2 + k bank of lane k
   * - 0x204
     - WIN_DATA0
     - RW
     - [31:0]
     - DATA0
     - 0
     - a read fetches the word at WIN_CTRL and returns its low half. A write stores {WIN_DATA1, written value}.
   * - 0x208
     - WIN_DATA1
     - RW
     - [31:0]
     - DATA1
     - 0
     - high half for the next store. A fetch from a bank loads it with the word's high half.

A write to a read-only core register ends with pslverr and has no effect. So does a BULK write with B = 0 or S greater than 4. A write of CMD gives START and ABORT as one-cycle pulses in the core. A tap write loads that tap part in the live path at once, and a BULK write loads b and s with mu = 0. WIN_DATA1 holds whichever came last, a WIN_DATA1 write or a bank fetch. The capture RAMs are 32 bits wide, so a fetch from them returns the word in WIN_DATA0 and leaves WIN_DATA1 unchanged. The contents of the capture RAMs and banks, and the window's address range for each target, are given in the identification section of the specification.

Clock switching
---------------

A CTRL write that changes CLK_SEL starts a switch. The switch is counted from the pclk edge at the end of the write's setup phase, where CLK_SEL changes, to the first rising edge of clk_core from the new source. It completes within 86.3 ns (6.6 periods of clk_b) in either direction. clk_core stays low from a falling edge of the old source to a rising edge of the new one, and no high or low phase of clk_core is shorter than the shorter source's own phase at the same point (about half a clk_a period at 50% duty, less the difference between the rise and fall delays of the clock path). Only rst_n can cut a phase short, when it clears the enable of a running side, and every register on clk_core is then being reset. STATUS shows the old side off and then the new side on. Software can poll STATUS until only the new side's bit is set.

In the core the change arrives through a synchronizer as a mode change. It aborts a capture or identification, forces the estimate to zero and freezes the LMS and the tracker until the next commit, because a kernel identified at one sample rate does not fit the other. A core that leaves reset with CLK_SEL at 1 sees a mode change, so FROZEN reads 1 until the first commit.

If the selected source stops, its side stays enabled and the switch cannot finish. STATUS then keeps showing the old side on, core accesses end with pslverr after 32 cycles, and rst_n is the recovery. After rst_n both sides are off, CLK_SEL is 0, and writing CLK_SEL selects a source that runs even when the other is stopped.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - APB tap write and an LMS update of the same tap in one cycle
     - the APB write wins: the written part takes its value, the other part keeps its own, and that cycle's LMS update of the tap is dropped
   * - commit and an LMS update
     - the commit wins
   * - commit and an APB tap write in one cycle
     - the commit wins
   * - commit and a BULK write in one cycle
     - the commit's b, s = 2 and mu = 0 are loaded
   * - commit and a mode change in one cycle
     - the commit loads its kernel, but FROZEN is set and COMMITTED is cleared, so the estimate stays zero until the next commit. COMMIT and IDENT_ERROR are both raised
   * - commit and ABORT in one cycle
     - the commit loads its kernel, and COMMIT and IDENT_ERROR are both raised
   * - window access to a capture RAM or bank while BUSY, capture included
     - pslverr, no effect
   * - START while BUSY
     - ignored, no effect, CORE_STATUS unchanged, no pslverr
   * - START and ABORT in one write
     - ABORT alone
   * - CLK_SEL change during capture or identification
     - the identification is aborted, the estimate is forced to zero, LMS and tracker freeze until the next commit
   * - CTRL write changing CLK_SEL within 8 pclk cycles of the previous change
     - held with wait states until the 8 cycles have passed
   * - interrupt event and the write-one-to-clear of its bit
     - the bit stays set
   * - core access while STATUS.CORE_RESET is set
     - pslverr in the first access cycle, no effect
   * - core access while the core clock is stopped
     - pslverr 32 pclk cycles after the setup phase. A write stays held and takes effect once when the clock returns.
   * - core access behind a held request
     - waits for the held request, then runs; pslverr at its own 32-cycle limit, and no effect if its own request was not launched by then
   * - presetn during a transfer
     - the transfer ends; a launched write takes effect, a read is dropped
   * - rst_n during a core read
     - pslverr, or read data of no defined value if the acknowledge was already on its way

Lane partition
--------------

Each lane (ec_lane) is a hard partition inside the block, handed off with views of its own, and
its command port and operations are given in the specification (Identification, Lanes). For a
WRITE, counted from the edge that samples the command at the lane's command port (edge 0), the
bank's select, write enable, address and data are at the SRAM's pins from edge 3, and the SRAM
writes the word at edge 4. A READ sampled 4 or more edges after the WRITE returns the new word
and one sampled 1 or 2 edges after returns the old one. A READ or STORE sampled exactly 3 edges
after meets the WRITE at the bank and is dropped, which the sequencer never lets happen. The
lane's own bench checks these distances at its ports (tests/lane, ``test=distance``).
