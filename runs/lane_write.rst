Lane WRITE timing
=================

The lane's vectors keep every READ and STORE at least four lines away from a WRITE, so the
lane's bench never had an access meet a WRITE at the bank, and the specification did not say
when the word lands. We read it from rtl/ec_lane.sv. A WRITE travels down the three stage flags, and its
select, write enable, address and data are registered into the bank port at edge 3 after the
edge that samples it, beside its result. The macro writes at edge 4. A READ or STORE registers
its access at the edge that samples it, so the macro acts one edge later. A READ or STORE three
edges behind a WRITE therefore meets it at edge 4, and the bank port takes the WRITE and drops
the other access. The specification's section "Lanes" now gives the edges and the outcome of
each distance.

Check
-----

tests/lane/ec_lane_write_tb.sv drives the lane's ports alone and keeps a model of the bank in
which every operation takes effect at its edge. Every cycle it checks result_valid, the result
when it is valid, and that the result holds otherwise.

- ``test=distance`` issues a WRITE and then a READ or STORE of the same or another address 1 to
  6 edges later, with idle cycles or MACs in the gap, and reads both words back.
- ``test=traffic`` issues 6,000 random commands on four addresses, so that accesses meet WRITEs
  at every distance (two seeds).

Sign-off's lane configuration runs it as an extra bench, which its coverage and mutant checks
run. ``make lane-write-check`` runs it in the simulator, and ``make lane-write-bad`` runs the
distance run on two broken copies of the lane (patches in tests/cases), which both must fail::

    MISS distance: edge 171: result_valid 0, expected 1 for READ of 20 at edge 168
    lane write: the copy that writes one edge early failed, as it must
    MISS distance: edge 340: result_valid 1, expected 0 for READ of 30 at edge 337, dropped by the WRITE at edge 334
    lane write: the copy that writes one edge late failed, as it must

The vector bench alone passes the early copy. A sign-off run (``--only design,bench,coverage``)
on a copy of the project with that lane passed its bench check and failed its coverage check on
the new bench's distance run, at the same READ (edge 171).

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - results checked
     - READs dropped
     - STOREs dropped
     - same-address READs, new and old word
   * - ``test=distance``
     - 164
     - 4
     - 4
     - 6 and 4, with 4 STOREs overwritten
   * - ``test=traffic +seed=1``
     - 3,063
     - 236
     - 113
     -
   * - ``test=traffic +seed=2``
     - 3,115
     - 243
     - 126
     -

The simulator and sign-off's Verilator give the same counts. The lane's sign-off run
(``signoff run signoff/ec_lane.toml --only lock,design,bench,coverage,mutants -j 4``) is
unchanged by the new bench:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1's sign-off
     - with the WRITE check
   * - lines
     - 100% (99 of 99)
     - 100% (99 of 99)
   * - branches
     - 100% (44 of 44)
     - 100% (44 of 44)
   * - mutants, general draw
     - 30 of 30, 2 set aside
     - 30 of 30, 2 set aside
   * - mutants, control draw
     - 20 of 20, 2 set aside
     - 20 of 20, 2 set aside

Unchecked
---------

- Sign-off's bench check and its release bars read the vector bench alone, so the WRITE check
  binds only in the coverage and mutant checks and in ``make lane-write-check``.
- The new bench was not run on the netlists, and it applies no reset after the first. A reset
  during a WRITE's flight is covered by the vectors' ``test=reset``.
