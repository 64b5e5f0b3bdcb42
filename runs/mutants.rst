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

Mutants 7, 9 and 109
--------------------

We decided each of the three survivors of release 1.1's draw from the RTL and took it to the
equivalence checker, on a copy of the RTL with the mutant written in (one patch for each in
tests/cases). The checker takes no RTL as the candidate, so ``make mutant-proof-N`` proves three
netlists against RTL, each from the reset (rst_n and presetn low with scan_mode low): the
original's netlist against the original's RTL, the original's netlist against the mutant's RTL,
and the mutant's netlist against the original's RTL. Each proof shows that every run of the
netlist from the reset is a run of the RTL, for every input sequence, with registers paired by
behaviour and not by name. The RTL's registers that no reset sets may power up as the proof
needs, glitches on clocks and resets are left to timing, and the SRAMs are compared at their
pins, as are the lanes where the mutant is outside them. Each proof is one way, so the two
directions together show equality as long as no output after the reset depends on how the
unreset registers power up. ``make mutant-proof-bad`` runs the same proof on mutant 104
(pready inverted), which the testbench catches in ``test=stop``, and must end with a
difference, which it finds at pready. The checker's verdict lines are kept in tools/logs.

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome
     - command and result
     - time
   * - 7
     - equal, proved
     - ``make mutant-proof-7``: all three proofs exit 0
     - 18 s a proof, 109 s for the call with its syntheses
   * - 109
     - equal, proved through an invariant
     - ``make mutant-proof-109``: no answer either way (exit 2); ``make mutant-invariant``:
       the invariant passes
     - 559 s and 540 s to the budget; invariant 101 s
   * - 9
     - undecided, stays a survivor
     - ``make mutant-proof-9``, lanes flattened: no answer either way (exit 2)
     - 574 s and 597 s to the budget
   * - 104 (caught)
     - differs
     - ``make mutant-proof-bad``: exit 1 at pready
     - 22 s

Mutant 7 inverts bit 2 of ``arrival_row`` in the row test of entry 0 inside the lookup that
gives ``entry_now``, so that test matches row 4 in place of row 0. Row 0 with column 0 then
finds no entry and takes the default, which is entry 0 too, and row 4 with column 0 takes the
mirrored branch, which never reads that test. ``entry_now`` is therefore unchanged for every
input, and the proofs pair every register.

Mutant 109 leaves ``running`` set from the first edge after a reset or flush, where the
original sets it at start and clears it at done. ``running`` is read only where it qualifies
``numerator_valid`` and ``quotient_valid``, and the mutant's copy is set whenever the
original's is. If neither valid is ever high while the original's ``running`` is clear, the two
designs hold the same state and outputs in every cycle. The checker found no relation for the
one register that differs within its 600 s budget, in either direction. We proved that
invariant instead with SBY and ABC's pdr, on ec_ident with all its inputs free, so the lanes'
results and the capture RAMs' data may take any value in any cycle: after a reset in the first
cycle, ``numerator_valid`` or ``quotient_valid`` implies ``running`` in every cycle
(checks/mutants/solver_running.sv). ``make mutant-invariant-bad`` runs it on a copy whose
window tags its bank reads as numerators, which fails at step 9. The step from the invariant to
equality is the argument above, and it was not checked by a tool.

Mutant 9 makes every MAC of lane 0 return a result. By our reading it is equal at the top's
ports. An extra result follows a MAC without emit, whose tag is none, so the bank mux drops it,
and a MAC and a READ both take four cycles, so it never lands on another result. The copy of
the result that the bank mux keeps then differs until the next real result, and it reaches the
operand bus through the solver's slot 2, which only lane 1 reads, and only for the quotient
that follows a numerator, when the copy holds that numerator. The lane's clock gate also stays
open for up to two more edges, in which registers without an enable load values that no later
command reads, among them the bank's address and data with the bank deselected. The checker,
with the lanes flattened and the banks compared at their pins, found no relation between the
registers and no run in which the designs part at a port. Against the original's netlist, the
mutant's RTL had paired registers come apart with no port showing it, which is the lane's own
state above. A proof would need the invariants of this paragraph, each proved as for 109, and
none was written, so 9 stays a survivor. The lane's own bench catches it.

Two longer runs of ``make mutant-proof-9`` with a budget of 2,700 s a proof also ended with no
answer, after 1,128 s (the mutant's RTL against the original's netlist) and 1,194 s (the other
way), and so did a run of the first direction that let the RTL's unset registers take their
values after the reset, after 18 minutes. None of these is a pass.

Release 2.1, four lanes
-----------------------

The four-lane product's RTL elaborates a fourth lane, so its draw differs from the three-lane one
beyond the lanes. Its top run (``make bench-top-l4``) caught 27 of 30 in the general draw (one more
proved equal, and 24, a change to lane 3's bank read data, set aside by rule and redrawn) and 19 of
20 in the control draw, against bars of 85% and 70%. The survivors are the three-lane draw's 8, 11,
21 and 95 at the same numbers and places. Number 10, ``u_lane0.s0_emit`` stuck at 1 in the
three-lane draw, is ``g_lane3.u_lane3.s1_subtract`` inverted in this one, which ``test=workload``
catches. At L = 3 the testbench of release 2.1 catches what 2.0's did, 26 of 30 and 19 of 20, with
the same survivors.

Release 1.1's record lists three mutants of the lane's control draw in the held B operand, which
only a fourth lane reads: lane 3 alone sets ``delay_b`` in the lag search, to take slot 3 one
sample late for the lag d0 + 3. In today's lane draw they are 91, 105 and 108, and the lane's own
bench catches all three in ``test=delay``. We wrote each into a copy of rtl/ec_lane.sv, so that
every lane carries it, and ran every run of the top's bench on both products.

.. list-table::
   :header-rows: 1

   * - lane mutant
     - L = 4
     - L = 3
   * - 91, the load condition of ``b_held_re`` stuck at 0
     - caught by ``test=ident`` (bank 3 word 0 after channel A, ``0x204 reads 0xffff94ae, expected
       0xffed3693``) and by ``test=lag_edges`` (PEAK after the D_MIN + 127 search)
     - survives every run, since no lane reads ``b_held``
   * - 105, ``is_load`` inverted
     - caught by ``test=ident`` (``0x204 reads 0xffecfc00``) and ``test=lag_edges``
     - survives every run
   * - 108, the load condition of ``b_held_im`` inverted
     - caught by ``test=ident`` (``0x204 reads 0xffeda1e5``) and ``test=lag_edges``
     - survives every run

Neither top draw holds these three, so they count toward no top figure. The two mutants that
make every MAC emit and the two stage flags without a reset do not involve ``delay_b`` and were
not run here; the lane's own bench catches them.

Reset repair (top r16 and l4 r2)
--------------------------------

The repair of the reset handling and of COMMITTED changed ec_apb, ec_apb_regs and ec_core_regs,
which moved the three-lane draw. The first development sign-off of the repaired RTL, with the
testbench's new ``test=meet`` run, caught 25 of 30 (83.3%, three more proved equal), under the
85% bar, and 19 of 20 in the control draw. The survivors were 7 (``arrival_row``), 9 (lane 0's
``s0_emit`` stuck at 1), 10 (the Farrow stage-6 bit) and 20 (a bit of the window's read data in
a refused read), the earlier draw's 8, 10, 11 and 21 at their new numbers and with the reasons
above, 96 in the control draw (the earlier 95), and one new one:

- 25, a constant of ``u_apb``'s prdata logic in the branch of an unaligned transfer inverted. It
  changes prdata only in the cycle that answers an unaligned access with pslverr, which the
  interface left undefined.

The interface now gives prdata 0 for an unaligned transfer, which the RTL already returned, and
``test=apb_errors`` reads four unaligned addresses (a core register, ID, IRQ_ENABLE and a tap)
and checks pslverr and prdata 0. A mutants run of sentosa_ec (``--only lock,design,bench,mutants``)
then caught 26 of 30 (86.7%) and 19 of 20 (95.0%), with survivors 7, 9, 10, 20 and 96. The
four-lane product's sign-off in the same development run, with the unaligned reads in its bench,
caught 27 of 30 (90.0%) and 19 of 20, with survivors 7, 10, 20 and 96.

Read hold (top r17 and l4 r3)
-----------------------------

Holding pclk register reads during the pclk reset changed ec_apb and ec_apb_regs, which moved
the control draw again. The testbench with the new reads in ``test=meet`` (``--only
lock,design,bench,coverage,mutants`` on the new RTL) caught 26 of 30 (86.7%, three more proved
equal) and 18 of 20 (90.0%, 105 set aside by rule) for sentosa_ec, and 27 of 30 (90.0%) and 18 of
20 for sentosa_ec_l4. The general draw's survivors are those of the reset repair, 7, 9, 10 and 20
at L = 3 and 7, 10 and 20 at L = 4. In the control draw 95 is the earlier 96 (the bank mux's
flush in the tag pipe), and one is new at this draw:

- 110, ``start`` stuck at 1 in ``else if (start)`` in the logic of ``u_solver.running``. The
  branch is then taken in every cycle without a flush, so ``running`` is set from the first edge
  after a reset or flush and never cleared by ``done``. That is the change of mutant 109's patch
  (tests/cases/mutant_109.patch), which ``make mutant-invariant`` decides as above: the solver's
  results come only while the original's ``running`` is set.
