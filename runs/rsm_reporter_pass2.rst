Reporter, second pass to the final database
===========================================

The second pass of the partition flow (commit 4f53daa) took the reporter from its global placement to GDS in the flow variant ``pass2``, on five threads, and sign-off judged it with ``signoff run signoff/rsm_reporter.toml -D variant=pass2 -j 6``. The changes against the first pass (*Reporter, detailed routing to the final database*) are the same as in the tile's second pass (*Tile, second pass to global routing*): port buffers back at their pins after global placement (332 of them), a buffer of its own for a scan output that had none, and every memory clock pin behind a buffer that the tree builder balances, trimmed by one more buffer a round for a memory that is over 10 ps early.

.. code-block:: text

   [INFO FLW-0985] 332 port buffers moved to their pins
   [INFO FLW-0975] round 0: 12 memory clocks more than 10 ps ahead of the registers' mean of 337.2 ps
   [INFO FLW-0975] round 1: 8 memory clocks more than 10 ps ahead of the registers' mean of 337.2 ps
   memory clock g_tile[1].u_dedup.g_bitmap[0].u_bitmap.u_macro/rclk: 327.5 ps, -9.7 ps from the mean
   memory clock g_tile[2].u_queue.u_queue.u_macro/rclk: 351.5 ps, +14.4 ps from the mean

Global routing had no overflow and +61.1 ps of setup slack. Detailed routing took 52 minutes and ended with no marker (7,241, 1,155, 833, 20, 5, 0 over the iterations). The flow's final report reads +75.1 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass
   * - memory clocks against the registers' mean (flow, estimated wires)
     - -23 to +40 ps
     - -9.8 to +14.4 ps
   * - hold buffers at the tree stage
     - 3,389
     - 2,358
   * - sign-off setup slack, func, SS
     - +321 ps
     - +283 ps
   * - sign-off hold slack, func, FF
     - +12.1 ps
     - +7.4 ps
   * - clock latency (SS), register skew, port skew, clock slew
     - 252 ps, 21.9 ps, 9.3 ps, 21.5 ps
     - 275 ps, 17.8 ps, 9.9 ps, 19.8 ps
   * - placed cells, utilization
     - 21,489, 59.2%
     - 20,515, 58.4%
   * - slew over 0.32 ns
     - 14 pins, worst 0.369 ns (SS)
     - 4 pins, worst 0.323 ns (FF), 1 pin 0.325 ns (SS)
   * - ports without a buffer
     - ``scan_out[0]``
     - ``scan_in[1]``
   * - drop (VDD), power
     - 2.73%, 77.0 mW
     - 2.73%, 77.0 mW

The run ends in SIGNOFF FAIL with 24 checks passed. The far input buffers are gone from the slew list, and what is left is 5 pins a few picoseconds over, on scan enable pins of tile 0's dedup flops at FF and one data pin at SS. The flow's design repair ran without a slew margin, and one is planned for the next pass. ``scan_in[1]`` fed the first flop of its chain straight from the port, because the chain was stitched to the port where the port buffering had left no buffer. In the first pass a hold buffer happened to stand there. The stitch now gives a bare scan input a buffer of its own (commit 6fcf2b2, not yet through a flow run). The drop is unchanged, as the grid is. The mutants check failed only on the stale pending row for the reporter's own mutants, which the extended testbench had made obsolete and which has since been removed, and ``record`` waits for a run with ``--record``.

This database is not the one that the top reads. The top was built on the first pass's views, and the second pass changes the reporter's clock latency and port timing.
