Error budget
------------

Release 1.0 carried every product at the width of its inputs. From release 1.1 on, the width and rounding point of every multiplier and squarer in the live path are set by what the output needs, and the lanes' products by what the identification needs.

Live path
~~~~~~~~~

The output is 14 bits at 2^-13, and the estimate is rounded to that LSB. We start from the cancellation of 1.0's model on the three channels of `Cancellation`_ (channel A 54.8 dB at commit and 54.7 dB at the end, B 15.8 and 15.7, C 23.3 and 20.6). The trimmed arithmetic may give away at most 1 dB of channel A and 0.2 dB of B and C, in both figures. The 3 dB margin in the test vectors is for the design against its model and is not drawn on. Channel A binds, because its residual is the received input's own quantization noise, about -73 dBFS. B and C leave residuals 30 to 40 dB higher, which the arithmetic cannot reach, so their share guards the tracker and the LMS rather than the noise.

Each stage of the arithmetic gets a share of the loss:

.. list-table::
   :header-rows: 1

   * - stage
     - widths it sets
     - share, channel A (dB)
     - share, B and C (dB)
   * - Farrow interpolator
     - mu in the interpolator, v2 and v1, y
     - 0.1
     - 0.1
   * - linear taps
     - taps and samples in the products, product rounding
     - 0.5
     - 0.03
   * - cubic kernel
     - centre sample, power, q, w3 in the product
     - 0.2
     - 0.03
   * - LMS
     - regressor
     - 0.1
     - 0.03
   * - held back for the stages together
     -
     - 0.1
     - 0.01

``python3 model/live.py budget`` runs the three channels for 240,000 samples with one stage trimmed and the others at 1.0's widths, and then with every stage trimmed (about a minute on 10 processes). A width is the narrowest at which its stage, trimmed alone, stays inside its share in all six figures. For every width, the setting one bit narrower was run the same way on a copy of the model with that one width changed, and it leaves the share, unless a reason below holds the width. The subtractor, the estimate's rounding and the tracker are unchanged, since they are already set by the output's width.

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
   * - Farrow interpolator
     - 0.00
     - 0.00
     - -0.01
     - 0.00
     - 0.06
     - 0.01
   * - linear taps
     - 0.05
     - 0.01
     - 0.00
     - 0.00
     - 0.01
     - 0.01
   * - cubic kernel
     - 0.08
     - 0.07
     - 0.01
     - 0.01
     - 0.01
     - 0.01
   * - LMS
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - -0.02
     - 0.02
   * - all stages
     - 0.10
     - 0.08
     - 0.00
     - 0.01
     - 0.08
     - 0.02

With every stage trimmed the model gives 54.7 and 54.6 dB on channel A, 15.8 and 15.7 dB on B and 23.2 and 20.6 dB on C (`Cancellation`_). The losses of the stages nearly add, and the total stays well inside the 1 dB and 0.2 dB.

Each width against the setting one bit narrower, with the stage trimmed alone:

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
     - A 3.26 dB
   * - taps in the linear products
     - 15 bits, 2^-13
     - 14 bits, 2^-12
     - A 0.27 dB, inside the share on this run, held (see below)
   * - samples in the linear products (the taps stage alone floors 1.0's y to this width)
     - 13 bits, 2^-11
     - 12 bits, 2^-10
     - A 3.38 dB
   * - centre sample and power in the kernel
     - 6 bits, 2^-4
     - 5 bits, 2^-3
     - C at commit 0.04 dB, over the share of 0.03
   * - q
     - 9 bits, 2^-6
     - 8 bits, 2^-5
     - C at commit 0.04 dB and B 0.02 dB, over the share of 0.03
   * - w3 in the product
     - 13 bits, 2^-11
     - 12 bits, 2^-10
     - A 0.25 dB, over the share of 0.2
   * - LMS regressor
     - 6 bits (7 for q), 2^-4
     - 5 bits, 2^-3
     - C at the end 0.09 dB, over the share of 0.03

Two widths are held one bit above what the channels allow:

- v2 and v1 stay at 2^-8. Channel A runs at mu = 0, where the Horner steps add nothing to y, so the channels never measure the interpolator's own noise at a high cancellation. At 2^-8 the rounding of v2 and v1, scaled by mu^2/6 and mu/6, adds about as much noise as y's own rounding (with channel A's taps both come near -80 dBFS). At 2^-7 it would add four times as much, which we estimate at about 1.5 dB more loss on a channel like A at a fractional delay.
- The taps enter the linear products at 2^-13. A floor from 2^-16 to 2^-12 drops four bits, whose mean-square error is 0.303 (2^-12)^2 per tap part. Over three taps at -12 dBFS that adds about 13% to channel A's residual (-72.8 dBFS), 0.53 dB, above the stage's share. On the budget's run it cost 0.27 dB, because channel A's committed taps happen to fall where the floor loses little, and on a 60,000-sample draw of the same channel it cost 0.82 dB. At 2^-13 the expected cost is 0.13 dB.

Every product's rounding point follows from its inputs: the linear products and w3 q meet at 2^-17, four bits below the estimate's LSB (their sum before the estimate's rounding needs 23 bits), so that the six linear terms and the cubic term together keep the estimate's rounding as the last one. w3 q is exact at 2^-17, and each complex linear product is floored once. The squarers and q keep 6 bits of the centre sample, because the third-order term is at most a few percent of the echo and its error enters scaled by w3.

Identification
~~~~~~~~~~~~~~

The lanes' operands stay at 18 bits and the cubic-basis unit's products at 12 x 12; see `Structure of the arithmetic`_ for how the lanes' products are built.

Structure of the arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference path takes 13 of its 14 cycles and keeps the last one in reserve, and the received path takes 2 of its 4, so the arithmetic is restructured within the existing stages:

- Constant multiplications are shifts and adds: the Farrow coefficients and mu/6.
- Each complex product in the live path is floored once as a whole, so that it can be built from three real multipliers where the pre-adders fit the cycle.
- The kernel takes its centre sample at 6 bits, so its squarers and q multipliers are small enough that they are not shared with the linear taps.
