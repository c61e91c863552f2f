Reporter, third routing run with the denser grid
================================================

This run rebuilt the reporter from synthesis to GDS on the second-pass flow (port buffers at their pins, memory clocks balanced, scan outputs buffered), with design repair aiming 20% under the slew limit (commit 77788d7) and the grid of commit 1ee2506. It is now the base that the top reads. The whole flow took 42 minutes on five threads, 28 of them in detailed routing. Sign-off ran with ``signoff run signoff/rsm_reporter.toml -j 2 --record``, and the drop check once more with the feed-point table of commit 1069e77.

.. image:: rsm_reporter_route3.png

Grid
----

A drop analysis of the clocked database in OpenROAD (power of each memory as sign-off charges it, the grid fed at the top's M7 crossings) reproduced sign-off's 2.73% at the same memory. Along the path from that memory's supply bar to its feed point, 59% of the drop lay in the M6 strap carrying the current up to 9 um sideways to the feed, 23% in the single M5 strap over the memory, and the rest in the V4 and V5 cuts. Each memory is 8.4 um wide, so the 5.4 um strap pitch leaves one M5 strap of each net over it. The grid now has M6 straps of 0.544 um in place of 0.288 um, M5 straps of the memories' own every 1.8 um, a memory grid halo of 0.54 um (a wider one dropped the via stacks of the rails under it), and the top's M7 straps every 10 um over the reporter, 2 um inside its edges. The tile keeps the common grid. The feed-point table follows the new M7 straps (198 points a net, ``make rsm_reporter-ir-sources``).

.. code-block:: text

   static, with ideal supplies: VDD at the 198 points of power.sources; VSS at the 198 points of power.sources
   ir_drop_pct 0.699, ir_drop_mv 4.89

The grid generator reports 108 ``PDN-0110`` warnings where a memory's M5 strap only partly covers the end of a supply bar. The grid check and the drop check pass, and the design rule check ran on 36 of the die's 108 windows, as its deck chooses.

Results
-------

Global routing had no overflow. Detailed routing ended with no marker after 13 iterations (7,183, 1,029, 854, 36, 8, ..., 0). Memory clocks stand 7.3 ps before to 15.6 ps after the registers' mean of 337.4 ps, and the tree stage added 2,272 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - second pass (``rsm_reporter_pass2``)
     - this run
   * - setup slack, func, SS
     - +283 ps
     - +259.7 ps
   * - hold slack, worst corner
     - +7.4 ps
     - +7.7 ps
   * - slew over the limit
     - 5 pins within 5 ps of it
     - none
   * - static drop
     - 2.73% VDD, 2.68% VSS
     - 0.70%
   * - power, workload at 800 MHz
     - --
     - 77.1 mW
   * - wire length
     - --
     - 113,810 um

Every check of the full run passed but three. ``electrical`` and ``record`` failed only on pending rows that nothing failed under any more (slew at SS, ``port_buffers``, ``record``), and those rows are gone. ``ir`` could not read its feed points, because the generator's output had been garbled in the tool's log into one point with two values. The generator now writes its own file, and the drop check alone on the same database then passed as above. The mutants check passed (both items) with six survivors noted, gate-level simulation passed all 22 items, and 20 figures went to ``runs/signoff.csv``.

A second full run (``signoff run signoff/rsm_reporter.toml -j 2``), with the corrected table and the stale rows gone, ended in SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, goals and faults had nothing to judge. Its figures matched ``runs/signoff.csv``.

The project's utilization check reads 58.4% on this database against 54% and its 3-point tolerance, which sign-off does not judge (runs/checks.rst).
