Mutants on the RTL
==================

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic. The
first run on the finished testbench caught 24 of 30 (2 more proved equal), under the 85% bar,
with survivors 7, 8, 9, 13, 22 and 29, and 95, 108 and 109 in the control draw. The testbench
then gained a check of the event hold count and of the canceller enable, read back every bank
and capture word through the window, and a second identification on a loud tone, started right
after a window write, that drives the cubic Gram entries into saturation.

.. list-table::
   :header-rows: 1

   * - mutant
     - now
     - reason
   * - 8, 13, 29, 108
     - caught
     - 13 by the saturated Gram word M23 of bank 2 (``0x204 reads 0x451c5ed0, expected 0x80000000``);
       108 by the found delay after a window write (``0x108 reads 0x00000f10, expected 0x00002810``)
   * - 7
     - survives, no effect at the ports
     - the inverted bit of ``arrival_row`` only changes the test for row 0, column 0 at entry 0,
       whose default is the same value, and row 4, column 0, where ``entry_of`` takes its other branch
   * - 9
     - survives, no effect at the ports
     - an extra lane 0 result carries no tag and is dropped; a MAC and a READ take the same four
       cycles, so it cannot meet a read
   * - 109
     - survives, no effect at the ports
     - ``running`` only qualifies the solver's own numerator and quotient results, which come only
       while it is already set, and an abort clears their tags
   * - 22
     - survives
     - the flipped read-data bit shows only in prdata of a refused window read after a window
       write, and prdata is undefined when pslverr is set
   * - 95
     - survives
     - results in flight after an abort reach the peak search only when the abort lands within about
       four core cycles of the last lag, which the bench cannot tell from a legal abort just after
       the search ends

The loud-tone case also found the solver's row scale of an entry below the diagonal measured
before conjugation in the RTL (row 3 scaled by 14 where the specification gives 15, taps off by
1 to 5 LSB). The RTL was corrected (commit 065fee8) and the taps of that case are compared
exactly. The last mutant run after that fix passed both bars, with survivors 7, 9 and 22 in the
general draw and 95 and 109 in the control draw.

Release 1.1
-----------

The RTL of release 1.1 changed the draw. The top's run in the release (top r9's RTL, commit
cd916d3) caught 26 of 30 and 18 of 20. The survivors are 7, 9 and 109 as above, 21 and 94,
which are 1.0's 22 and 95 at their new numbers, and one new one:

- 10, bit 7 of the stage-6 sum in the Farrow interpolator stuck at 0. The other addends are zero
  below bit 10 and the sum is taken from bit 13 up, so the bit never reaches a used bit; a
  200,000-sample random run of the interpolator showed no difference.

The lane is now checked by a bench of its own ports (tests/lane), which catches 30 of 30 and 20
of 20. Through the top's bench alone its control draw had caught 13 of 20: three survivors in
the held B operand that only a fourth lane reads, two that make every MAC emit, and two stage
flags without a reset, none of which reaches the top's ports.
