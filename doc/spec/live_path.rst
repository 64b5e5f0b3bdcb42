Live path
---------

The live path (``u_live``, ec_live) cancels the echo at one sample per clock. Every reference sample is written into a delay line and read back b samples later into an eight-sample window. Four consecutive window samples, chosen by the offset s, feed a cubic Lagrange Farrow interpolator that delays them by the fraction mu. Three complex linear taps and one third-order tap on the interpolated samples form the echo estimate, which is subtracted from four times the received sample and saturated to 14 bits. A round-robin LMS refines the four taps, and a drift tracker moves mu and s from the balance of the two outer taps. The identification engine starts the path with a commit of b and the taps.

Samples are two's complement. Full scale is 2048 LSBs of a 12-bit input, and every format below is given as a fraction of full scale. Edge n is the rising edge of clk at which the input registers take the samples on the pins. The request inputs (``tap_wr``, ``bulk_wr``, ``commit``, ``mode_change``) are high for one cycle and act at the edge that ends that cycle. The configuration inputs are levels and are read at every edge.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, core reset (asynchronous, active low)
   * - ``cv_ref_i``, ``cv_ref_q``, ``cv_ref_valid``
     - in
     - 12, 12, 1
     - reference sample from the pins
   * - ``cv_rx_i``, ``cv_rx_q``, ``cv_rx_valid``
     - in
     - 12, 12, 1
     - received sample from the pins
   * - ``cv_out_i``, ``cv_out_q``, ``cv_out_valid``
     - out
     - 14, 14, 1
     - cleaned sample, from the output register
   * - ``smp_ref_i``, ``smp_ref_q``, ``smp_ref_valid``
     - out
     - 12, 12, 1
     - reference input register, zero where its valid was low
   * - ``smp_rx_i``, ``smp_rx_q``, ``smp_rx_valid``
     - out
     - 12, 12, 1
     - received input register
   * - ``ec_enable``, ``lms_enable``, ``track_enable``
     - in
     - 1 each
     - apply the estimate, run the LMS, run the tracker
   * - ``lms_shift``, ``track_shift``, ``track_hyst``
     - in
     - 4, 4, 8
     - LMS step, tracker step and tracker hysteresis
   * - ``tap_wr``, ``tap_wr_index``, ``tap_wr_data``
     - in
     - 1, 3, 18
     - write one tap part (0 W0_I, 1 W0_Q, 2 W1_I ... 7 W3_Q)
   * - ``bulk_wr``, ``bulk_b``, ``bulk_s``
     - in
     - 1, 8, 3
     - manual load of b and s, with mu = 0
   * - ``commit``, ``commit_b``, ``commit_w_i``, ``commit_w_q``
     - in
     - 1, 8, 72, 72
     - load of b and all taps from the identification (tap k in bits 18k+17 to 18k)
   * - ``mode_change``
     - in
     - 1
     - sample rate changed, freeze until the next commit
   * - ``tap_i``, ``tap_q``
     - out
     - 72, 72
     - live taps, packed like ``commit_w_i`` and ``commit_w_q``
   * - ``live_b``, ``live_s``, ``live_mu``
     - out
     - 8, 3, 16
     - live read distance, window offset and fractional delay
   * - ``frozen``
     - out
     - 1
     - set by ``mode_change``, cleared by ``commit``
   * - ``track_limit``
     - out
     - 1
     - one-cycle pulse when the tracker needs s outside 0 to 4

Pipeline
~~~~~~~~

The table counts the edges that a reference sample passes, with the sample's own input edge as stage 1 and with b = 1. Each further sample of read distance adds one cycle between stages 2 and 3. The received sample passes only the input register and the output register, so stage 13 of the reference path is stage 2 of the received path.

.. list-table::
   :header-rows: 1

   * - stage
     - reference path
     - received path
   * - 1
     - input register
     - input register
   * - 2
     - delay-line write (port A)
     - subtractor and saturation into the output register
   * - 3
     - delay-line read (port B)
     -
   * - 4
     - read-data register, newest window sample
     -
   * - 5
     - 4-of-8 select, Farrow coefficients, mu taken with the samples
     -
   * - 6
     - v2 = d3 mu + d2, and mu/6 formed from the carried mu
     -
   * - 7
     - v1 = v2 mu + d1
     -
   * - 8
     - y = v1 mu/6 + p1
     -
   * - 9
     - products w0 y0, w1 y1, w2 y2, and abs(y1)^2
     -
   * - 10
     - linear sum, q = abs(y1)^2 y1
     -
   * - 11
     - w3 q
     -
   * - 12
     - estimate rounded to 16 bits
     -
   * - 13
     - output register
     -

The reference path has 13 stages (limit 14) and the received path 2 (limit 4). No stage is spare beyond the one held in reserve, so neither the interpolator nor the tap filter can take another register.

Lag of the taps
~~~~~~~~~~~~~~~

We call D the lag of the centre tap. The estimate that meets the received sample r[n] is

  e[n] = w0 x[n-D+1] + w1 x[n-D] + w2 x[n-D-1] + w3 abs(x[n-D])^2 x[n-D]

with x interpolated at the fractional position mu, and

  D = LAG_OFFSET + b + s + mu/65536,   LAG_OFFSET = 12.

The derivation follows one reference sample x[m], taken at edge m:

- It is written at edge m+1 and read at edge m+1+b, so it is at window position 0 after edge m+2+b and at position j after edge m+2+b+j.
- The select at an edge takes the window as it stands before that edge. The interpolator's base sample p1 is position s+1, so x[m] is p1 in the stage-5 registers loaded at edge m+4+b+s.
- With mu = 0 it leaves the Farrow as y0 at edge m+7+b+s and is the centre sample y1 after edge m+8+b+s.
- The centre product is formed at edge m+9+b+s, and the estimate reaches the output register at edge m+13+b+s.
- The received sample r[n] reaches the output register at edge n+1, so n = m+12+b+s.

A positive mu moves the interpolated point towards the older sample p2 and adds mu/65536 to the lag. The lags that a commit can place (s = 2, mu = 0) run from D_MIN = 12 + 1 + 2 = 15 at b = 1 to 269 at b = 255, and a commit for a found delay D uses b = D - 14. Both constants are in ``ec_pkg`` and in the model. The newest window sample with b = 1 and s = 0 reaches the output register at edge m+12, which is the 13 stages of the table.

Number formats
~~~~~~~~~~~~~~

Every quantity is an integer times its LSB. floor() is the arithmetic shift right, and "round" adds half an LSB of the result before that shift, so ties go towards plus infinity. sat_k() limits to the range of a k-bit signed value. Only the estimate, the output, the taps and the tracker position saturate or wrap. Every other width holds its full range for any input, which the model checks on every cycle. The widths of the products and their rounding points follow the error budget (see `Error budget`_), and the taps are stored at full width for the LMS but enter the products at the width that the budget gives.

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - LSB
     - range
     - formed as
   * - input samples, window samples p0 to p3
     - 12 s
     - 2^-11
     - [-1, 1)
     - pins, zero where not valid
   * - d3 (6 c3)
     - 15 s
     - 2^-11
     - 8 full scale
     - -p0 + 3 p1 - 3 p2 + p3, exact
   * - d2 (6 c2), d1 (6 c1)
     - 16 s
     - 2^-11
     - 12 full scale
     - 3 p0 - 6 p1 + 3 p2 and -2 p0 - 3 p1 + 6 p2 - p3, exact
   * - mu
     - 16 u
     - 2^-16 sample
     - [0, 1)
     - from the tracker
   * - mu in the interpolator
     - 10 u
     - 2^-10 sample
     - [0, 1)
     - floor, taken with the samples at stage 5
   * - mu/6
     - 10 u
     - 2^-12 sample
     - [0, 1/6)
     - floor(43691 M / 2^16) of the 10-bit mu M, by shifts and adds
   * - v2, v1
     - 13 s
     - 2^-8
     - 13.5 full scale
     - rounded Horner steps
   * - y (interpolated sample)
     - 13 s
     - 2^-11
     - [-1.25, 1.25]
     - rounded Horner step
   * - taps w0 to w2 in the products
     - 15 s
     - 2^-13
     - [-2, 2)
     - floor
   * - linear products, each complex part
     - 21 s
     - 2^-17
     - [-5, 5]
     - floor of the exact complex product
   * - linear sum
     - 22 s
     - 2^-17
     - [-15, 15]
     - exact
   * - centre sample in the kernel
     - 10 s
     - 2^-8
     - [-1.25, 1.25]
     - floor
   * - abs(y1)^2
     - 10 u
     - 2^-8
     - [0, 3.125]
     - floor
   * - q
     - 12 s
     - 2^-9
     - [-3.91, 3.91]
     - floor
   * - w3 in the product
     - 13 s
     - 2^-11
     - [-2, 2)
     - floor
   * - w3 q, each complex part
     - 22 s
     - 2^-17
     - [-15.6, 15.6]
     - floor of the exact complex product
   * - linear sum and w3 q together, with the rounding half
     - 23 s
     - 2^-17
     - [-30.7, 30.7]
     - exact
   * - estimate
     - 16 s
     - 2^-13
     - [-4, 4)
     - round, then sat_16
   * - output
     - 14 s
     - 2^-13
     - [-1, 1)
     - sat_14(4 rx - estimate)
   * - taps w0 to w3
     - 18 s
     - 2^-16
     - [-2, 2)
     - commit, register write, LMS with sat_18
   * - LMS regressor
     - 6 s (y), 7 s (q)
     - 2^-4
     - [-1.25, 1.25], [-3.91, 3.91]
     - floor, where it is chosen
   * - LMS gradient
     - 21 s
     - 2^-17
     -
     - e conj(phi), exact
   * - tracker imbalance
     - 20 s
     - 2^-16
     -
     - exact
   * - tracker step
     - 20 s
     - 2^-24 sample
     -
     - round
   * - tracker position
     - 26 s
     - 2^-24 sample
     - [-0.3, 1.3]
     - wraps by one sample at a window step

In integers (P in input LSBs, MU the tracker's mu, W a tap part, Y an interpolated part), the arithmetic of every cycle is:

.. code-block:: text

   D3 = -P0 + 3 P1 - 3 P2 + P3
   D2 = 3 P0 - 6 P1 + 3 P2
   D1 = -2 P0 - 3 P1 + 6 P2 - P3
   M  = floor(MU / 2^6)
   M6 = floor(43691 M / 2^16)
   V2 = floor((D3 M + 2^10 D2 + 2^12) / 2^13)
   V1 = floor((V2 M + 2^7 D1 + 2^9) / 2^10)
   Y  = floor((V1 M6 + 2^9 P1 + 2^8) / 2^9)
   WT = floor(W / 2^3)                            for each part of w0 to w2
   L_I = floor((WT_I Y_I - WT_Q Y_Q) / 2^7)       for each tap and its sample
   L_Q = floor((WT_I Y_Q + WT_Q Y_I) / 2^7)
   LIN = sum of L over the three taps
   YC = floor(Y1 / 2^3)                           for each part
   PW = floor((YC_I^2 + YC_Q^2) / 2^8)
   Q  = floor(PW YC / 2^7)                        for each part
   W3T = floor(W3 / 2^5)                          for each part
   C_I = floor((W3T_I Q_I - W3T_Q Q_Q) / 2^3)
   C_Q = floor((W3T_I Q_Q + W3T_Q Q_I) / 2^3)
   E  = sat16(floor((LIN + C + 8) / 2^4))         for each part
   OUT = sat14(4 RX - E)                          for each part

The interpolator is exact at mu = 0 (y = p1). The factor 43691 is (2^17 + 1)/3, so M6 is mu/6 with an error below one LSB. The kernel takes q from the centre sample one cycle later than its power, as in the pipeline table, and C, formed at 2^-20 from W3T at 2^-11 and Q at 2^-9, is floored once to 2^-17.

Delay line
~~~~~~~~~~

``u_delay_line/u_delay`` (ec_sram_2p_256x32, the macro instance inside is ``u_sram``) stores one word per cycle. Bit 24 is the sample's valid, bits 23 to 12 the I part and bits 11 to 0 the Q part, and bits 31 to 25 are zero. A reference sample with ``cv_ref_valid`` low is stored as zero with its valid clear.

- The write address counts up by one at every edge, starting at 0 at the first edge after reset.
- The read at edge t returns the word written at edge t - b. The read address is registered one cycle ahead, as the write address minus b, so the read pointer moves by one word per cycle whenever b is unchanged.
- b changes only at a commit or a bulk load. A value of 0 is loaded as 1, so a read never meets the write of the same address at the same edge.
- Both ports are idle while the core is in reset.
- A saturating counter of writes since reset marks a read invalid until the word it reads has been written. An invalid word, or one stored with its valid clear, enters the window as zero. The contents that the SRAM holds from power-up or from before a reset therefore never reach the estimate.
- The read data goes straight into the read-data register, with no logic in front, because the macro's clock-to-output (5.32 ns at the slow corner) leaves little of the period.

Window and select
~~~~~~~~~~~~~~~~~

The window has eight positions, 0 the newest. Position 0 is the read-data register after the valid mask, and positions 1 to 7 are a shift register behind it. The select feeds the interpolator with p_k = position s + k for k = 0 to 3, so p0 is the newest and p3 the oldest of the four, and s runs from 0 to 4. The tracker keeps a one-hot copy of s beside it, so the select is one AND-OR level in front of the coefficient adders.

Farrow interpolator
~~~~~~~~~~~~~~~~~~~

The interpolator is the cubic Lagrange polynomial through p0 to p3 at the positions -1, 0, 1 and 2, evaluated at mu, so mu = 0 gives p1 and mu near 1 gives p2. Stage 5 forms the coefficients times six (d3, d2, d1) with adds and shifts and keeps c0 = p1. Stages 6 to 8 evaluate

  y = p1 + (mu/6) (d1 + mu (d2 + mu d3))

with one multiply-add per stage. The value of mu is taken at stage 5 together with s and carried down the stages with its samples, so a sample is interpolated with one consistent pair of s and mu even when the tracker changes them.

Estimate and subtractor
~~~~~~~~~~~~~~~~~~~~~~~

The interpolated samples are kept for four more cycles (y1 to y4). The linear taps use y0, y1 and y2. The cubic term is taken from the centre sample y1, like w1, so the kernel agrees with the basis that the identification fits. The estimate register loads zero at every edge where ``ec_enable`` is low, ``frozen`` is set, or ``mode_change`` is high. The latency does not change in any of these cases, and the output is then sat_14(4 rx).

``cv_out_valid`` after edge n+1 is ``cv_rx_valid`` of edge n. ``cv_out_i`` and ``cv_out_q`` carry sat_14(4 rx - estimate) in every cycle, whether valid or not.

LMS
~~~

The taps are updated one per cycle, in the order w0, w1, w2, w3:

  w(k) += 2^-LMS_SHIFT e conj(phi(k))

The error e is the output register, and phi(k) is the sample that tap k multiplied in that same output (y0, y1 or y2 for w0 to w2, q for w3). The regressor of the tap in turn is chosen at edge v - 4, two edges before its error reaches the output register at edge v - 2, and only that one value is delayed to meet it. The product is registered at edge v - 1 and the tap is written at edge v. Counting edge 1 as the first edge after reset, the update at edge v acts on tap (v - 5) mod 4.

Each regressor is floored to 2^-4 where it is chosen (floor(Y / 2^7) for y0 to y2, floor(Q / 2^5) for q), so that every tap's gradient has the same scale. The gradient G = e conj(phi) is exact, in units of 2^-17. The step is

  delta = floor((floor(G / 2^LMS_SHIFT) + 1) / 2),   w = sat_18(w + delta)

which is the product scaled by 2^-LMS_SHIFT and rounded to the tap LSB. An update at edge v is made only when all of these hold:

- ``lms_enable`` and ``ec_enable`` are high, ``frozen`` is clear and ``mode_change`` is low,
- no commit or bulk load is made at edge v, and the settling count is zero,
- the output that gave the error was valid and carried an applied estimate,
- no register write goes to either part of the same tap at edge v.

The tap update loop is six cycles long (a tap is used at stage 9 and updated six edges later), which is the usual delayed LMS. Each tap is updated every fourth cycle.

Drift tracker
~~~~~~~~~~~~~

The tracker keeps a position P (26 bits, LSB 2^-24 sample) within the current window offset s, and derives mu from it. It runs as a three-stage pipeline:

1. The imbalance I = abs(w2_I) + abs(w2_Q) - abs(w0_I) - abs(w0_Q) is registered from the live taps. When the echo lies later than the interpolated point, w2 carries more energy than w0, and I is positive.
2. The step floor((2 I + 1) / 2^(TRACK_SHIFT + 1)) is registered, which is I 2^-TRACK_SHIFT rounded.
3. The position is updated, P' = P + step. With the band H = TRACK_HYST 2^14 (TRACK_HYST in units of 2^-10 sample):

   - if P' >= 2^24 + H, s steps up by one and P = P' - 2^24,
   - if P' < -H, s steps down by one and P = P' + 2^24,
   - otherwise P = P'.

mu is 0 while P is negative, 65535 while P is at least 2^24, and floor(P / 2^8) in between. Inside the band mu therefore stays at the end of its range, and the window offset steps only when P leaves the band. The new s and mu are registered at the same edge and taken by the same stage-5 sample, so no sample is lost or repeated. Note that the interpolated point moves at that step, because mu was held at the end of its range: the interpolator's 10-bit mu goes from 1023 to at least TRACK_HYST, a jump of at least (1 + TRACK_HYST)/1024 sample. The default of TRACK_HYST = 16 keeps this near 1/60 sample.

The tracker runs at an edge only when ``track_enable`` and ``ec_enable`` are high, ``frozen`` is clear, ``mode_change`` is low, no commit or bulk load is made, the settling count is zero and no limit is held. If a step would take s above 4 or below 0, P and s stay as they are, ``track_limit`` pulses for one cycle, and the tracker holds until the next commit or bulk load so that software can start a new identification. The LMS carries on meanwhile.

Commit, bulk load and mode change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - request
     - loads at its edge
     - state
   * - ``commit``
     - b = commit_b (0 taken as 1), s = 2, P = 0 (mu = 0), w0 to w3
     - clears ``frozen`` and the limit hold, starts the settling count
   * - ``bulk_wr``
     - b = bulk_b (0 taken as 1), s = bulk_s (above 4 taken as 4), P = 0
     - clears the limit hold, starts the settling count, taps and ``frozen`` unchanged
   * - ``tap_wr``
     - the tap part ``tap_wr_index``
     - none
   * - ``mode_change``
     - nothing
     - sets ``frozen``, so the estimate is zero and the LMS and tracker stop until the next commit

Every load takes effect at one edge, which is a sample boundary since the path takes one sample per clock. The settling count runs for 20 edges after a commit or bulk load, and the LMS and tracker make no step while it runs, because the pipeline still holds samples read at the old distance. After a load at edge c, the first read at the new distance enters the window at edge c+3. mu stays 0 while the count runs, so each interpolated sample is p1 alone, and the first output whose three interpolated samples are all new is loaded at edge c+15+s. With s at most 4 that is c+19, and its LMS update comes at c+21, the first edge after the count has run out. The new taps are used at once, in the products of edge c+1.

Requests that meet at one edge resolve as follows.

.. list-table::
   :header-rows: 1

   * - at the same edge
     - outcome
   * - commit and an LMS update
     - the commit loads, the update is dropped
   * - commit and ``tap_wr``
     - the commit loads, the register write is lost
   * - commit and ``bulk_wr``
     - the commit loads, the bulk load is ignored
   * - commit and ``mode_change``
     - the commit loads and ``frozen`` is set
   * - ``tap_wr`` and an LMS update of the same tap
     - the written part takes the register value, the other part keeps its value, the update is dropped
   * - ``tap_wr`` and an LMS update of another tap
     - both take effect

A tap written at edge t is used in the output register from edge t+5 (w0 to w2) or t+3 (w3). A ``mode_change`` at edge t zeroes the estimate register at t, so ``cv_out`` is sat_14(4 rx) from edge t+1. ``ec_enable`` acts with the same timing.

Reset
~~~~~

The core reset clears every register of the live path at once. b returns to 1, s to 2 and mu to 0, the taps to zero, ``frozen``, the limit hold and the settling count to zero, and the pipeline, the input registers and the output register to zero, so ``cv_out_valid`` is low. The SRAM keeps its contents, but the write counter marks every word invalid until it has been written again, so the first outputs after reset carry zero estimate from samples taken before it. The converter pins are not sampled while the reset is held. The reset is asynchronous, so the path is clear as soon as it is asserted, and its first output after release is exact.

Multipliers
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - use
     - release 1.1, count and operands
     - release 1.0
   * - Horner steps
     - 6: 15 x 10, 13 x 10, 13 x 10 (mu unsigned)
     - 6: 15 x 16, 18 x 16, 18 x 16
   * - linear taps
     - 9: three per tap, yr (wr + wi) at 13 x 16, wi (yr + yi) and wr (yi - yr) at 15 x 14
     - 12: 18 x 16
   * - abs(y1)^2
     - 2 squarers: 10 x 10
     - 2 squarers: 16 x 16
   * - q
     - 2: 10 x 10 (power unsigned)
     - 2: 16 x 16
   * - w3 q
     - 3: qr (wr + wi) at 12 x 14, wr (qi - qr) and wi (qr + qi) at 13 x 13
     - 4: 18 x 16
   * - LMS gradient, shared by the four taps in turn
     - 3: phi_r (er + ei) at 7 x 15, ei (phi_r - phi_i) and er (phi_r + phi_i) at 14 x 8
     - 4: 14 x 16

mu/6 is built from shift-and-add steps on the carried mu and is not a multiplier, and the Farrow coefficients are sums of shifted samples. The three-multiplier forms are described in `Structure of the arithmetic`_.

Cancellation
~~~~~~~~~~~~

We measured the echo return loss enhancement of the bit-exact model, ERLE = 10 log10(P(rx) / P(out)), on four synthetic channels with ``python3 model/live.py erle`` (about two minutes), for release 1.1's arithmetic and, in brackets, for 1.0's. The reference is complex noise, flat over the stated fraction of the sample rate, at -12 dBFS, quantized to 12 bits. The echo is the reference through a windowed-sinc fractional delay, times a complex gain, plus a third-order term on abs(x)^2 x, plus white noise, quantized to 12 bits. The taps are the floating-point least-squares fit on the first 1,024 samples with the identification's basis (mu = 0, centre on the nearest whole lag), committed at the start. The LMS and tracker then run with LMS_SHIFT = 7 and TRACK_HYST = 16 for 240,000 samples, and the ERLE is taken over the first 4,096 samples after the commit and over the last 40,000.

.. list-table::
   :header-rows: 1

   * - channel
     - band
     - echo
     - noise
     - TRACK_SHIFT
     - ERLE at commit, 1.1 (1.0)
     - ERLE at end, 1.1 (1.0)
   * - A, integer delay
     - 94 %
     - 40 samples, gain 0.5, linear
     - none
     - 9
     - 54.7 dB (54.8)
     - 54.6 dB (54.7)
   * - B, fractional delay
     - 83 %
     - 57.3 samples, gain 0.35, cubic 0.04
     - -65 dBFS
     - 9
     - 15.9 dB (15.8)
     - 15.7 dB (15.7)
   * - C, drifting delay
     - 60 %
     - 77.7 samples rising by 1e-5 per sample, gain 0.4, cubic 0.03
     - -65 dBFS
     - 5
     - 23.3 dB (23.3)
     - 20.5 dB (20.6)
   * - D, integer delay with a third-order term
     - 83 %
     - 57 samples, gain 0.35, cubic 0.04
     - -65 dBFS
     - 9
     - 43.1 dB (43.2)
     - 43.1 dB (43.2)
   * - C with the tracker off
     - 60 %
     - as C
     - -65 dBFS
     -
     - 24.9 dB (24.9)
     - 5.1 dB (5.1)

Channel A is limited by the 12-bit quantization of the received input. Channel D is the sustained workload's channel: its delay is whole, so it measures the third-order term, which the other channels cannot. On channel C the tracker followed 2.4 samples of drift with three window steps and ended 0.45 sample behind the true delay, while without it the cancellation is lost within the run.

Fractional delays are the weak case of this structure. The channel fills 94 % of the sample rate in mode A and 83 % in mode B, and near the band edge a cubic interpolator followed by three taps cannot represent a fractional delay well. In floating point, with the same interpolator, taps and cubic term fitted at each fixed mu, channel B reaches 15.9 dB at mu = 0 and at best 19.3 dB (mu = 0.4). The model's 15.8 and 15.9 dB at commit show that the number formats cost nothing here, in either release. The tracker settles where w0 and w2 balance (mu near 0.08 on channel B), which is not where the fit is best, so the 3.5 dB between the two is lost as well.
