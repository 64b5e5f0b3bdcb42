Repeatability: two builds of one commit
=======================================

We built both levels twice from empty build folders at commit 755ce29, side by side, each
with ``make gds-lane views-lane gds-top views-top`` at the pinned thread counts (FLOW_CORES = 4
for the router, SYNTH_THREADS = 4 for synthesis), in 8 minutes each. The flow's files at that
commit are those of commit 0dff3dd, which built top r7, so the builds were also compared with
the r7 results. Hashes are the first twelve digits of SHA-256.

.. list-table::
   :header-rows: 1

   * - level
     - file
     - build A
     - build B
     - r7
   * - lane
     - 1_2_yosys.v
     - dcb4745c4ce8
     - dcb4745c4ce8
     - dcb4745c4ce8
   * - lane
     - 3_place.def
     - 9b0b785f1d44
     - 9b0b785f1d44
     - 9b0b785f1d44
   * - lane
     - 6_final.def
     - 86f874ede747
     - 86f874ede747
     - 86f874ede747
   * - lane
     - 6_final.v
     - 1e2a86b22b4b
     - 1e2a86b22b4b
     - 1e2a86b22b4b
   * - top
     - 1_2_yosys.v
     - 6dcd984b508c
     - 6dcd984b508c
     - 6dcd984b508c
   * - top
     - 3_place.odb
     - 9d9e5c3069c0
     - 9d9e5c3069c0
     - 9d9e5c3069c0
   * - top
     - 3_place.def
     - 3502a398e6e2
     - 3502a398e6e2
     - not written
   * - top
     - 4_cts.odb
     - f9ba4ddf1165
     - f9ba4ddf1165
     - f9ba4ddf1165
   * - top
     - 5_route.odb (after the ECO)
     - 2064ecdc3c3c
     - 2064ecdc3c3c
     - 2064ecdc3c3c
   * - top
     - 6_final.def
     - b1375c1683e9
     - b1375c1683e9
     - b1375c1683e9
   * - top
     - 6_final.v
     - e10f1b8f8d36
     - e10f1b8f8d36
     - e10f1b8f8d36
   * - top
     - 6_final.spef
     - e1c5b2bedb3a
     - e1c5b2bedb3a
     - e1c5b2bedb3a

Every database, DEF, netlist and extraction was equal. The merged GDS files differed, only
because the writer puts the time of writing into each structure. The finishing script now
writes the GDS without timestamps (commit 486486f), and after it the two builds' GDS were equal
byte for byte (lane 679fd2488ebe, top a6af53f622e3), as were the lane's and the top's timing
views and abstracts.

Rebuilding the GDS showed a second fault. The lane's views were rewritten with equal content
but new dates, and the top was then redone from synthesis because its netlist depended on the
date of the lane's slow Liberty view. The views are now written beside their folder and replace
it only when a file differs, so a lane stage that is redone with an equal result leaves the top
as it was (checked: ``make gds-top`` had nothing to do after the lane's views were rewritten).

The repair counts between r4 and r5
-----------------------------------

The run record of r4 to r7 noted that the tree stage's repair counts seemed to change from r4
to r5, where only a hook after the tree had changed. The flow prints a hash of each stage's
result, and in the logs of r4 and r5 the hashes are equal from synthesis up to and including
the tree (``4_1_cts ... 58c1ed17c89759452498`` in both). They part at global routing, whose
hook r5 changed. The counts that differed were those of the global-routing repair, so nothing
in r4 and r5 was nondeterministic. Both runs were also redone from synthesis although nothing
ahead of the tree had changed. Their logs do not say which date caused that; a date that moved
with equal content, as above, fits, but was not shown for those runs.

Not checked: builds at other thread counts (results are expected to differ with the count),
and builds on another machine.
