Testbench of both products (release 2.1)
========================================

Release 2.0's testbench was written for three lanes and read its vectors from
build/rev2/src/tests/cases, where ``make bench-cases`` copied the committed set. We built it on the
four-lane product with those vectors, and two runs failed on RTL that is correct::

    MISS apb window target 5:  read of 0x204 ended without pslverr at 64503100000
    MISS apb window target 5: write of 0x204 ended without pslverr at 64903100000
    BENCH FAIL: 2 misses in run apb_errors
    MISS program step 36: 0x204 reads 0xfff82889, expected 0xffed3693 under mask 0xffffffff at 371303100000
    BENCH FAIL: 295 misses in run ident

At L = 4 window target 5 is lane 3's bank, and the bank words after channel A lie over four banks.
The identification under traffic takes 33,150 cycles by the four-lane schedule, where the
three-lane vectors expect 43,768.

Changes
-------

The testbench reads the lane count from ID and takes from it whatever followed three lanes.
Every check of 2.0's bench is kept. ``git diff --stat b8b18ec -- tb/`` gives
``tb/sentosa_ec_tb.sv | 57`` (46 insertions, 11 deletions), and no other bench file changed.

- Power-on reads ID before it waits for the core. A magic or version other than 0x5EC0 and 2, or a
  lane count other than 3 or 4, ends the run at once with BENCH FAIL and ``$fatal``.
- The programs come from tests/cases/sentosa_ec at L = 3 and tests/cases/sentosa_ec_l4 at L = 4,
  by their path from the project's root. Each of a case's three files must open, or the run ends
  the same way.
- The APB error run expects ID to read the lane count, writes and reads back the two capture RAMs
  and all L banks through the window, and expects only targets 2 + L to 7 to be refused.
- An identification figure over 150,000/L cycles is a miss.

The bank read-back after channel A and the cycles of the identification under traffic are in the
vectors. model/gen_cases.py takes ``--lanes 3`` or ``--lanes 4`` and writes both sets without it.
The three-lane set keeps its headers and moved byte for byte (git sees a 100% rename). The
four-lane headers name ``--lanes 4``. The four-lane ident case reads the banks back over four
targets (590 operations against 588) and expects 33,150 cycles under traffic, and its workload
loops 40,542 samples around the commit against 51,160. live, track and lag_edges differ only in
their headers. ``make model-check`` compares both sets and the lane's (35 files), and
``make model-check-bad`` changes a word of lane_mac.hex and gives the four-lane ident case the
three-lane count, and must see both named.

Sign-off's bench, coverage and mutant runs start the simulation in the project's root (the
command file beside each run's log changes to it), and nothing is copied, so the vectors are
opened by the same relative path as in the project's grade runs. The design check fails when a
folder under the bench's ``data`` is missing (tried: ``named files do not exist:
tests/cases/nowhere``), so each design file names its own folder. Gatesim was not run here,
because this build has no netlist. Release 2.0's gatesim passed (22 of 22 items) with the bench
opening build/rev2/src/tests/cases by its relative path in the same way.

Broken inputs
-------------

Each of these was run on the bench built as sign-off builds it, and each must fail.

.. list-table::
   :header-rows: 1

   * - input
     - outcome
   * - a five-lane configuration package
     - every run ends with ``BENCH FAIL: ID reads 0x5ec00205, expected a product of 3 or 4 lanes``
   * - the four-lane set without ident.stim.hex
     - ``BENCH FAIL: program: tests/cases/sentosa_ec_l4/ident.stim.hex is missing``, also in the
       simulator of the grade runs
   * - the four-lane product given the three-lane set
     - ``test=ident`` fails (295 misses); ``test=workload`` passes, see below
   * - a four-lane vector file missing from the tree
     - ``make bench-cases`` stops: ``No rule to make target 'tests/cases/sentosa_ec_l4/track.expect.hex'``

Results
-------

Both runs are ``signoff run signoff/NAME.toml -j 4 --only lock,design,bench,coverage,mutants``.
Every item passed, test=switch included, and ID read 3 and 4.

.. list-table::
   :header-rows: 1

   * - figure
     - sentosa_ec, 2.0's bench
     - sentosa_ec
     - sentosa_ec_l4
   * - identification, channel A and workload (cycles)
     - 45,206 and 45,207
     - 45,206 and 45,206
     - 34,588 and 34,588
   * - identification under traffic, three sweeps, expected exactly
     - 43,768
     - 43,768
     - 33,150
   * - identification at 8.878 ns (grade runs)
     - 45,212 in release 2.0's run
     - 45,211 and 45,212
     - 34,593 and 34,594
   * - workload cycles
     - 51,160
     - 51,160
     - 40,542
   * - switch (clk_b cycles), received and reference latency
     - 5, 2, 13
     - 5, 2, 13
     - 5, 2, 13
   * - coverage, lines and branches
     - 99.5% and 98.1%
     - 99.5% and 98.1%
     - 99.5% and 98.4%
   * - mutants, general and control draw
     - 86.7% and 95.0%
     - 86.7% and 95.0%
     - 90.0% and 95.0%
   * - wall time with 4 cores
     - 10 min 43 s
     - 10 min 43 s
     - 10 min 28 s

The model's schedule gives 34,542 cycles for the whole identification at L = 4, and the bench's
34,588 includes 46 cycles of the capture's wait for the stream after START
(45,206 against 45,160 at L = 3). Both are under 37,500. The
mutant survivors and what a fourth lane reads are in runs/mutants.rst.

The ID read adds three pclk cycles to power-on, which moves every later access by 120 ns. The
workload's identification then reads 45,206 cycles where 2.0's bench read 45,207, since the
count moves by one with the phase of pclk against clk_a (the ident run read 45,206 with both
benches), and the workload starts at 4,463 ns instead of 4,343 ns. No other figure moved.

In CI, ``bench-top-l4`` took 9 min 53 s and 10 min 28 s in two runs with 4 cores (CI gives sign-off
8), the grade runs of both products 24 s together, and ``model-check`` and ``model-check-bad`` 93 s
and 92 s, 27 s more each than with one set.

Open
----

- Gatesim of both products, with the new vector folders, runs only in ``make signoff``.
- The workload run prints its identification cycles but compares them only with 150,000/L,
  because the capture's start follows bus timing. A four-lane bench given the three-lane workload
  vectors passes that run. The ident run catches a wrong set.
- The bench names the folder from the lane count (3 is sentosa_ec, 4 is sentosa_ec_l4). A product
  that shares a lane count with another would need a name of its own.
- The testbench is to be locked again at release 2.1.
