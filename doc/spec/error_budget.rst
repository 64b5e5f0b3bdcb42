Error budget
------------

Release 1.0 carried every product at the width of its inputs. From release 1.1 on, the width and rounding point of every multiplier and squarer in the live path are set by what the output needs, and the lanes' products by what the identification needs.

Live path
~~~~~~~~~

The output is 14 bits at 2^-13, and the estimate is rounded to that LSB. We start from the cancellation of 1.0's model on the channels of `Cancellation`_ (channel A 54.8 dB at commit and 54.7 dB at the end, B 15.8 and 15.7, C 23.3 and 20.6, D 43.2 and 43.2). The trimmed arithmetic may give away at most 1 dB of channel A and 0.2 dB of B and C, in both figures, and we hold D to the same 0.2 dB. The 3 dB margin in the test vectors is for the design against its model and is not drawn on.

Channel A binds the linear path, because its residual is the received input's own quantization noise, about -73 dBFS. B and C leave residuals 30 to 40 dB higher, which the arithmetic cannot reach, so their share guards the tracker and the LMS rather than the noise. None of the three has both a whole delay and a third-order term, so none measures the cubic kernel: a kernel cut to 6 bits of the centre sample cost them at most 0.08 dB, but cost 2.8 dB of the sustained workload's channel. That channel is therefore the budget's fourth, D, and it sets the kernel's widths.

Each stage of the arithmetic gets a share of the loss:

.. list-table::
   :header-rows: 1

   * - stage
     - widths it sets
     - share, A (dB)
     - share, B and C (dB)
     - share, D (dB)
   * - Farrow interpolator
     - mu in the interpolator, v2 and v1, y
     - 0.1
     - 0.1
     - 0.02
   * - linear taps
     - taps and samples in the products, product rounding
     - 0.5
     - 0.03
     - 0.05
   * - cubic kernel
     - centre sample, power, q, w3 in the product
     - 0.2
     - 0.03
     - 0.1
   * - LMS
     - regressor
     - 0.1
     - 0.03
     - 0.02
   * - held back for the stages together
     - 
     - 0.1
     - 0.01
     - 0.01

``python3 model/live.py budget`` runs the four channels for 240,000 samples with one stage trimmed and the others at 1.0's widths, and then with every stage trimmed (under two minutes on six processes). A width is the narrowest at which its stage, trimmed alone, stays inside its share in all eight figures. With ``--narrower`` the same command runs every width in turn one bit narrower, keeping its range, with its stage trimmed alone. Each such setting leaves the share, unless a reason below holds the width. The subtractor, the estimate's rounding and the tracker are unchanged, since they are already set by the output's width.

Loss of each stage trimmed alone, and of all together, in dB (release 1.1's model):

.. list-table::
   :header-rows: 1

   * - trimmed
     - A, commit
     - A, end
     - B, commit
     - B, end
     - C, commit
     - C, end
     - D, commit
     - D, end
   * - Farrow interpolator
     - 0.00
     - 0.00
     - -0.01
     - 0.00
     - 0.06
     - 0.01
     - 0.00
     - 0.00
   * - linear taps
     - 0.05
     - 0.01
     - 0.00
     - 0.00
     - 0.01
     - 0.01
     - 0.03
     - 0.01
   * - cubic kernel
     - 0.08
     - 0.07
     - 0.00
     - 0.00
     - 0.01
     - 0.01
     - 0.08
     - 0.08
   * - LMS
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - -0.02
     - 0.02
     - 0.00
     - 0.00
   * - all stages
     - 0.10
     - 0.09
     - -0.01
     - 0.00
     - 0.05
     - 0.04
     - 0.13
     - 0.12

With every stage trimmed the model gives 54.7 and 54.6 dB on channel A, 15.9 and 15.7 dB on B, 23.3 and 20.5 dB on C and 43.1 and 43.1 dB on D (`Cancellation`_). The losses of the stages nearly add, and the total stays well inside the 1 dB and 0.2 dB.

Each width against the setting one bit narrower, with the stage trimmed alone (``python3 model/live.py budget --narrower``, under four minutes on six processes). The loss is against 1.0's model, and the figure given is the one that takes the largest part of its share:

.. list-table::
   :header-rows: 1

   * - width
     - release 1.1
     - one bit narrower
     - loss of the narrower setting (worst figure)
   * - mu in the interpolator
     - 10 bits, 2^-10
     - 9 bits
     - C at commit 0.12 dB, over the share of 0.1
   * - v2 and v1
     - 13 bits, 2^-8
     - 12 bits, 2^-7
     - C at commit 0.07 dB, inside the share, held (see below)
   * - y
     - 13 bits, 2^-11
     - 12 bits, 2^-10
     - A at commit 3.26 dB, over the share of 0.1
   * - taps in the linear products
     - 15 bits, 2^-13
     - 14 bits, 2^-12
     - D at commit 0.10 dB, over the share of 0.05 (A at commit 0.27 dB, inside its share)
   * - samples in the linear products (the taps stage alone floors 1.0's y to this width)
     - 13 bits, 2^-11
     - 12 bits, 2^-10
     - D at commit 0.39 dB, over the share of 0.05 (A at commit 3.38 dB)
   * - centre sample and power in the kernel
     - 10 bits, 2^-8
     - 9 bits, 2^-7
     - D at commit 0.13 dB, over the share of 0.1
   * - q
     - 12 bits, 2^-9
     - 11 bits, 2^-8
     - D at the end 0.23 dB, over the share of 0.1
   * - w3 in the product
     - 13 bits, 2^-11
     - 12 bits, 2^-10
     - A at commit 0.25 dB, over the share of 0.2
   * - LMS regressor
     - 6 bits (7 for q), 2^-4
     - 5 bits, 2^-3
     - C at the end 0.09 dB, over the share of 0.03

One width is held one bit above what the channels allow. v2 and v1 stay at 2^-8, because channel A runs at mu = 0, where the Horner steps add nothing to y, so the channels never measure the interpolator's own noise at a high cancellation. At 2^-8 the rounding of v2 and v1, scaled by mu^2/6 and mu/6, adds about as much noise as y's own rounding (with channel A's taps both come near -80 dBFS). At 2^-7 it would add four times as much, which we estimate at about 1.5 dB more loss on a channel like A at a fractional delay.

Channel D sets the taps' width in the linear products, and channel A would set the same width on a less favourable draw. A floor from 2^-16 to 2^-12 drops four bits, whose mean-square error is 0.303 (2^-12)^2 per tap part. Over three taps at -12 dBFS that adds about 13% to channel A's residual (-72.8 dBFS), 0.53 dB, above the stage's share. On the budget's run it cost 0.27 dB, because channel A's committed taps happen to fall where the floor loses little. On a 60,000-sample draw (``python3 model/live.py budget --narrower tap --count 60000``) it cost A 0.82 dB at commit and 0.86 dB at the end. At 2^-13 the expected cost is 0.13 dB.

Every product's rounding point follows from its inputs: the linear products and w3 q meet at 2^-17, four bits below the estimate's LSB (their sum before the estimate's rounding needs 23 bits), so that the six linear terms and the cubic term together keep the estimate's rounding as the last one. Each complex product is floored once as a whole.

Lanes and the solver
~~~~~~~~~~~~~~~~~~~~

The lanes' products are held to the identification's comparison with floating-point least squares (`Identification`_, Accuracy), whose linear taps stay within 1.6 LSB of the 18-bit tap format. The samples of the lag search and the Gram build are 12 bits wide and are exact at any operand width of 12 or more, so what sets the width is the cubic basis and the solver, whose Gauss-Seidel sweeps carry taps, numerators and normalized matrix rows at the tap format's resolution through the lanes. With every lane operand rounded half up to W bits where it enters the lane and saturated, and nothing else changed (``python3 model/ident.py widths``, under a minute on six processes, 40 channels per row, largest difference in LSB of the tap format):

.. list-table::
   :header-rows: 1

   * - operand width
     - linear taps, kernel channels
     - w3 at -9 / -12 / -15 / -18 dBFS, kernel channels
     - linear taps, fractional-delay channels
     - w3 at -9 / -12 / -15 / -18 dBFS, fractional-delay channels
   * - 18 (release 1.0 and 1.1)
     - 1.6
     - 1.4 / 2.1 / 3.1 / 6.4
     - 1.6
     - 1.8 / 2.7 / 3.6 / 16.1
   * - 17
     - 3.9
     - 4.1 / 4.3 / 6.9 / 21.5
     - 3.8
     - 3.3 / 4.0 / 11.4 / 24.0
   * - 16
     - 5.9
     - 6.5 / 5.2 / 12.4 / 27.5
     - 6.7
     - 5.6 / 8.5 / 17.2 / 48.9
   * - 15
     - 10.6
     - 12.2 / 13.5 / 22.8 / 33.9
     - 11.8
     - 11.0 / 16.5 / 36.9 / 94.6

The linear taps' error grows 1.5 to 2.4 times with each bit taken off. The same command rounds one kind of operand at a time, which gives these errors on the linear taps (kernel channels / fractional-delay channels, against 1.6 / 1.6 at 18 bits):

.. list-table::
   :header-rows: 1

   * - operand rounded alone
     - 17 bits
     - 16 bits
     - 15 bits
   * - samples of the lag search and the Gram build
     - 1.6 / 1.6
     - 1.6 / 1.6
     - 1.6 / 1.6
   * - cubic basis
     - 1.6 / 1.6
     - 1.6 / 2.5
     - 1.5 / 2.9
   * - normalized matrix entries, q included
     - 2.2 / 2.5
     - 2.6 / 3.6
     - 4.1 / 5.1
   * - taps
     - 2.2 / 3.0
     - 3.6 / 3.6
     - 6.1 / 5.6
   * - numerator of the Gauss-Seidel quotient
     - 2.9 / 2.6
     - 4.7 / 4.0
     - 6.1 / 7.0
   * - reciprocal's mantissa
     - 1.8 / 1.6
     - 2.0 / 1.9
     - 3.1 / 2.9
   * - constants (1 and mu)
     - 1.6 / 1.6
     - 1.6 / 1.6
     - 2.3 / 1.7

At 17 bits the numerator, the taps and the matrix entries each take the linear taps to 2.2 to 3.0 LSB, and at 16 bits the numerator binds. The reciprocal's mantissa adds at most 0.4 LSB down to 16 bits, and the samples and constants cost nothing there. The cubic basis leaves the linear taps at 1.6 LSB at 17 bits but raises w3's error on the fractional-delay channels at low level (8.5 and 25.2 LSB at -15 and -18 dBFS, against 3.6 and 16.1). One bit less on every operand already more than doubles the linear taps' error, so the lanes keep 18-bit operands. A narrower lane would need the solver to split each operand over two lane passes, or a narrower tap format, which the live path's budget does not allow.

The cubic-basis unit's four 12 x 12 multipliers square and scale 12-bit samples exactly, with a floating mantissa of 12 bits (`Identification`_), and keep their width for the same comparison.

Structure of the arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference path takes 13 of its 14 cycles and keeps the last one in reserve, and the received path takes 2 of its 4, so the arithmetic is restructured within the existing stages:

.. list-table::
   :header-rows: 1

   * - product
     - release 1.1
     - release 1.0
   * - linear taps, each of three complex products
     - three multipliers: yr (wr + wi) at 13 x 16, wi (yr + yi) and wr (yi - yr) at 15 x 14; each sample's two pre-sums are formed once and kept beside the sample history for the later taps
     - four 18 x 16
   * - w3 q
     - three multipliers: qr (wr + wi) at 12 x 14, wr (qi - qr) and wi (qr + qi) at 13 x 13
     - four 18 x 16
   * - LMS gradient e conj(phi)
     - three multipliers: phi_r (er + ei) at 7 x 15, shared by both parts, and ei (phi_r - phi_i) and er (phi_r + phi_i) at 14 x 8
     - four 14 x 16
   * - lane, complex multiply-accumulate
     - three multipliers at 18 x 19 and 19 x 18, the pre-sums formed after the operand registers, conj taken at the input registers
     - four 18 x 18
   * - Horner steps, abs(y1)^2, q
     - one multiplier per part, as before, at the widths of the multiplier table
     - the same count at full width

Every pre-adder sits in a stage that had room by the synthesis estimate of the layout, and each complex product is floored once as a whole, so the three-multiplier form gives exactly the result of the four-multiplier one. Constant multiplications are shifts and adds: the Farrow coefficients (d2 is kept as the second difference and added at two shifts, d1 is 3 (p2 - p0) - d3) and mu/6 (683 mu / 2^10, equal to the model's floor for a 10-bit mu). Registers that only repeated another were removed: the kernel reads its late centre sample from the taps' history, the LMS uses the rotation count itself instead of delayed copies of it, and the lane's operand and product registers load on every cycle, since only a multiply-accumulate reads them in the next stage.
