Placement checks
================

The checks run on the top after global placement (``check-top``) and on the lane after detailed
placement (``check-lane``). Each prints one line per check and the target fails if any check fails
or cannot run:

- sdc: the constraints, read afresh as written, give no warning (a name that matches nothing, or a
  command whose list came out empty).
- unconstrained endpoints and unclocked registers, as the timer's setup check lists them.
- macros: placed and fixed, inside the core, on the manufacturing grid, in the planned
  orientation, clear of other macros and of every row.
- supply pins: every supply pin of every instance is on a supply net of its kind.
- grid: each supply net's straps, rails, vias and macro pins are one connected grid.

Seen failing on bad inputs
--------------------------

Each case changed one thing in the placed database of top r1 (delay line beside) or in its
constraints, and the check for it failed.

.. list-table::
   :header-rows: 1

   * - bad input
     - check that failed
     - what it printed
   * - ``set_false_path -from [get_ports no_such_port]`` added to the func_a constraints
     - sdc
     - 2 warnings while reading (the port is not found, and the false path has an empty list)
   * - ``set_case_analysis 0`` on clk_a
     - unconstrained endpoints, unclocked registers
     - 9,313 unconstrained endpoints and 4,333 unclocked register pins
   * - ``u_cap_rx`` moved onto ``u_cap_ref`` and left unfixed
     - macros
     - 3 faults: the overlap, the placement status, and the rows it covers
   * - the delay line's VDDARRAY pin disconnected
     - supply pins
     - the pin is unconnected
   * - the TopMetal1 straps over lane 1 removed
     - grid
     - the lane's VDD pins are unconnected shapes
   * - a database file that does not exist
     - all (the session stops)
     - the target fails

``make check-top-bad`` repeats one case on the present placed top of each product, in CI: the
resets' constraints without the input delay on ``rst_n`` and ``presetn``. On the placed top of
sentosa_ec (top r16's placement) the check failed with 2 unconstrained ends,
``u_preset_pclk/stage[0]$_DFF_P_/D`` and ``u_reset_pclk/stage[0]$_DFF_P_/D``.

Found on the design
-------------------

On top r1 before the chains were stitched, the checks fail for two unconstrained endpoints in
func_a::

    Warning: There are 2 unconstrained endpoints.
      u_preset_pclk/stage[0]$_DFF_P_/D
      u_reset_pclk/stage[0]$_DFF_P_/D

Both are the first stage of a reset synchronizer without asynchronous assertion, whose data input
is the reset port itself. The resets' constraints bound them with ``set_max_delay -from`` the
ports, but the ports carry no input delay, so no path starts there and the timer leaves the ends
untimed. The fix belongs to the constraints (an input delay on ``rst_n`` and ``presetn`` to pclk,
or a bound that names the ends). The check was at first widened instead, to pass an end whose
fan-in starts only at the two ports, which would also have passed a new register that sampled a
reset port without a synchronizer. The constraints now give both ports a zero input delay on the
APB domain's clock, the exemption is gone, and both products' placed tops pass with 0 ends.

With the chains stitched, eight more ends are unconstrained: the first scan input of each chain,
which only ``scan_in[k]`` feeds and which func_a cuts with ``set_false_path -from scan_in*``.
Timing those ports in the functional modes against their input delay, rather than cutting them,
would close these ends. The
lane passes every check, with its chain stitched.
