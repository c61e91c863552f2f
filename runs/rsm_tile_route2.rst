Tile, detailed routing to the final database
============================================

Detailed routing ran again from the global-routing database of the first routing run (*Tile, first routing run*), on eight threads and with the flow's limit of 64 iterations. It took 84 minutes at a peak of 18.7 GB, and two markers stayed from the fifth iteration to the last:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13368.
   [INFO DRT-0199]   Number of violations = 1746.
   [INFO DRT-0199]   Number of violations = 1181.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 2.
   ...
   [INFO DRT-0195] Start 60th stubborn tiles iteration.

Both are M4 spacing between a lane's ``list_row[0]`` and the edge of its pointer memory, at the same place in the two mirrored lanes. Fill, the final report, the GDS and the three timing views followed. The flow's final report reads +52.5 ps of setup slack and no negative hold.

.. image:: rsm_tile_route2.png

Sign-off
--------

``signoff run signoff/rsm_tile.toml -j 8`` on this database, with the configuration of commit 2a5b8cb. The testbench and its cases were being extended in the working tree while the run was in progress, which spoiled the gate-level runs of one test (see below). The figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +131 / +361 / +442 ps
   * - hold slack, func, SS / TT / FF
     - +15.1 / +4.5 / -3.9 ps
   * - clock latency (SS), register skew, port skew
     - 282 ps, 57.7 ps, 17.9 ps
   * - clock slew
     - 25.5 ps
   * - placed cells, cell area, macro area
     - 45,205, 6,107 um2, 7,745 um2
   * - utilization (cells, taps and macros over the core)
     - 54.6%
   * - wire length, vias
     - 287,971 um, 466,400
   * - power (typical corner, workload run)
     - 39.3 mW
   * - router markers
     - 2

The run ends in SIGNOFF FAIL with 22 checks passed, among them placement, grid, drc (on the deck's sample of windows), lvs, clocks, crossings, equiv, rtl and power. Its mutants check passed too, but does not count, because the cases were regenerated during the run and the dedup test then failed on every mutant for a reason of its own. The function checks alone, run again on the settled testbench and cases (commit d023736), catch 29 of 30 mutants and 19 of 20 in control logic. Six checks fail:

.. code-block:: text

   fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: g_lane[0].u_lane.list_row[0] and inst:g_lane[0].u_lane.u_report.u_pointers.u_macro at 80.752 95.160 um, ...
   fail hold/func/FF: -0.003899 ns (at least 0), scan_in[0] to u_buffer.beats[14][33]$_DFFE_PP_/SI; 3 of 14498 endpoints miss, by 0.01013 ns in all
   fail slew/func/FF: 41 pins over; worst _68512_/A2 0.3881 ns (at most 0.32), _68487_/A2 0.3881 ns (at most 0.32)
   fail drop/VDD: 1.1671 % (at most 1), 8.17 mV at g_lane[0].u_lane.u_report.u_pointers.u_macro (72.404, 84.336)
   fail drop/VSS: 1.2017 % (at most 1), 8.41 mV at g_lane[0].u_lane.u_report.u_pointers.u_macro (72.404, 83.952)
   fail synth/test=dedup: fails from seed1, seed2, seed3, ones: %Error: tests/cases/exp_dedup_big.hex:32769: $readmem file address beyond bounds of array

and ``record``, for want of a row in ``runs/signoff.csv``.

- The two routing markers are the router's own, above.
- Hold misses by 3.9 ps at FF on three paths from ``scan_in[0]`` straight into the first flop of a chain. The flow repaired hold with a margin of 15 ps, and why these three paths escaped has not been traced.
- The slew misses are at OAI22 inputs on wide nets that a BUFx24 from placement repair drives. The flow's design repair left them, and a slew margin in that repair is the planned fix.
- The drop is 1.2% against 1% at a pointer memory, with the grid fed every 40 um where the top's M7 straps cross. The reporter misses by more (*Reporter, detailed routing to the final database*).
- The dedup test's gate-level runs read a case file that had grown beyond the array of the testbench that was compiled earlier in the same run. ``signoff run signoff/rsm_tile.toml --only gatesim`` on the settled testbench (commit d023736) then passed all 22 items, every test on the synthesized and the final netlist from three random starts and from all ones, in 38 minutes on two threads.

Not checked here: the memories' clock balance, which is unchanged from the first routing run (up to 88 ps after the registers' mean with the final SPEF, runs/checks.rst), and why the 32 inputs whose first cell stands more than 30 um (up to 143 um) from the pin are not flagged, where the reporter's are.
