Tile, third routing run on the second-pass flow
===============================================

This run rebuilt the tile from synthesis to GDS on the second-pass flow (port buffers at their pins, memory clocks behind balanced buffers, scan ports buffered), with design repair aiming 20% under the slew limit (commit 77788d7). The grid is the common one of the earlier runs. It is the base that the top reads. The flow took 78 minutes on eight threads, 48 of them in detailed routing at a peak of 18.2 GB. Sign-off ran with ``signoff run signoff/rsm_tile.toml -j 2 --record`` in 88 minutes.

.. image:: rsm_tile_route3.png

The views target then restarted the flow at the grid stage, because the common grid script had been edited for the reporter after this run had passed that stage. It was stopped at global placement. The regenerated grid and I/O databases had the same hash as this run's (``a678ac66ed72b5cec4cf``), and so did the macro placement that a later restart rewrote, so the later stages' dates were set back in order and the views were written from this run's final database.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - second routing run (``rsm_tile_route2``)
     - this run
   * - setup slack, func, SS (sign-off)
     - +131 ps
     - +119.2 ps
   * - hold slack, worst corner (sign-off)
     - -3.9 ps, 3 ``scan_in[0]`` paths at FF
     - -9.5 ps, 28 port paths at FF
   * - slew over 0.32 ns
     - up to 0.388 ns, 41 pins
     - none
   * - router markers
     - 2
     - 2
   * - static drop
     - 1.17% VDD, 1.20% VSS
     - 1.17% VDD, 1.20% VSS
   * - register clock, final SPEF (mean, skew)
     - 302.4 ps, 62.3 ps
     - 469.8 ps, 82.5 ps
   * - memory clocks, final SPEF
     - up to 88 ps after the registers' mean
     - 431 to 453 ps, 17 to 39 ps before it
   * - hold buffers at the tree stage
     - --
     - 4,674
   * - utilization (project check)
     - 54.6%
     - 54.4%
   * - power, workload at 800 MHz
     - --
     - 39.3 mW

The slew margin cleared every slew miss. Hold now misses on port paths, the worst from ``reg_wdata[25]`` into ``reg_wdata_q[25]``:

.. code-block:: text

   fail hold/func/FF: -0.009502 ns (at least 0), reg_wdata[25] to reg_wdata_q[25]$_DFF_P_/D; 28 of 14498 endpoints miss, by 0.06398 ns in all
   fail hold/func/TT: -0.009304 ns (at least 0), reg_wdata[25] to reg_wdata_q[25]$_DFF_P_/D; 2 of 14498 endpoints miss
   fail hold/func/SS: -0.003978 ns (at least 0), reg_wdata[25] to reg_wdata_q[25]$_DFF_P_/D; 1 of 14498 endpoints miss

The tree stage repaired these paths to its 15 ps margin on placement estimates. With the second-pass tree the registers are clocked about 170 ps later than in the first pass, so an input with no external delay needs that much more delay in front of its flop, and the routed wires took the rest of the margin. The cause of the added latency has not been traced. The flow's own final report reads -5.7 ps. A scripted hold ECO on the routed database (``make rsm_tile-eco-hold VARIANT=eco FROM=base``) added 178 buffers and left every corner at least +10 ps before its wires were routed. Its detailed routing then ran for 27 minutes at a peak of 19.9 GB and stopped in post-processing on ``DRT-0206`` (checkConnectivity break) on the new buffers' nets, as an earlier routed-database ECO of the tile had, so the ECO has no routed database and is not part of this run.

The two router markers are the same as before. Each lane's list table stands directly on its pointer table, and the list table's lowest output pin (``rd_out[0]``, 0.024 um high) lies 0.048 um above the pointer table's M4 obstruction, closer than the spacing rule allows between them. No routing can clear it. The third pass (``make rsm_tile-final VARIANT=pass3``) parts the two tables by a row.

The drop is unchanged, since the grid is. A drop analysis on the clocked database estimates 1.10% VDD with the reporter's grid and shows a separate fault on VSS: the south pin ``reg_rdata[14]`` stands under a VSS strap, so the grid generator stops that strap short of the bottom rail and the output buffers there are fed from stacks 15 um away. The third pass starts the core a row higher for that reason and takes the reporter's grid.

Third pass
----------

The third pass (``make rsm_tile-final VARIANT=pass3``, commit c9ed0b2) parts each list table from its pointer table by a row, starts the core a row higher and takes the reporter's grid. It took the tile to GDS in one run on six threads (its detailed routing was restarted once after the machine ran short of memory), and sign-off judged placement, grid, routing, drop, slack and electrical on it, with a configuration kept outside the project whose only change is the feed-point table of the moved straps (``signoff run ... -D variant=pass3 --only routing,slack,electrical,ir,placement,grid``).

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - third pass
   * - router markers
     - 2
     - 0 (13,293, 1,596, 916, 31, 3, ..., 0 over 22 iterations)
   * - static drop
     - 1.17% VDD, 1.20% VSS
     - 0.70%
   * - setup slack, func, SS
     - +119.2 ps
     - +112.4 ps
   * - hold slack
     - -9.5 ps at FF, 28 endpoints
     - -20.7 ps at FF, 124 endpoints (port paths from ``reg_wdata``)
   * - slew over 0.32 ns
     - none
     - 18 pins at FF, worst 0.336 ns

Routing, grid, placement and drop pass. Hold is worse, on the same port paths, and a few slews are back just over the limit, so the third pass is not yet the base that the top reads. Its other checks have not been run.

Every other check of this run passed: mutants (both items, two survivors noted), gate-level simulation (22 of 22), equivalence, the design rule check (on 54 of 266 windows, the deck's choice), lvs, clocks, crossings and power. ``record`` and ``electrical`` failed only on pending rows that nothing failed under any more, which are removed.
