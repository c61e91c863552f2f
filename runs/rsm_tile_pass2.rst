Tile, second pass to global routing
===================================

The second pass of the partition flow (commit 4f53daa) was run on the tile from its global placement through global routing, in the flow variant ``pass2``, on four threads. It changes three things against the first pass (*Tile, detailed routing to the final database*):

- Port buffers go back to their pins after global placement (221 of them), so that no port drives a long wire and design repair buffers the wire behind the port buffer.
- A scan output whose port has no buffer of its own gets one. The tile's two outputs had buffers already.
- Each memory clock pin stands behind a BUFx4 of its own, placed beside the pin before the tree is built, and the tree builder balances these buffers. It balances them among themselves, ahead of the registers, so each memory more than 10 ps early then gets one more buffer, measured again after each round.

The memory clocks now arrive with their registers:

.. code-block:: text

   [INFO FLW-0975] round 0: 6 memory clocks more than 10 ps ahead of the registers' mean of 535.7 ps
   [INFO FLW-0975] round 1: 2 memory clocks more than 10 ps ahead of the registers' mean of 535.7 ps
   register clock arrival: mean 535.7 ps over 6827 registers
   memory clock g_lane[0].u_lane.u_loop.u_bank_high.u_macro/clk: 541.6 ps, +5.9 ps from the mean
   memory clock g_lane[0].u_lane.u_loop.u_bank_low.u_macro/clk: 543.3 ps, +7.6 ps from the mean
   memory clock g_lane[0].u_lane.u_report.u_pointers.u_macro/clk: 532.6 ps, -3.1 ps from the mean

.. list-table::
   :header-rows: 1

   * - figure (slow corner, estimated wires)
     - first pass
     - second pass
   * - register clock mean arrival after the tree
     - 348.6 ps
     - 535.7 ps
   * - memory clocks against the registers' mean
     - +35 to +88 ps
     - -3.1 to +7.6 ps
   * - worst FF hold before hold repair
     - -118.6 ps
     - -57.8 ps
   * - hold endpoints and buffers at the tree stage
     - 4,294 and 6,020
     - 3,762 and 4,615
   * - SS loop slack before and after hold repair
     - +299.6 and +299.6 ps
     - +294.5 and +294.5 ps
   * - setup slack at global route, after repair
     - +31 ps
     - +9.6 ps
   * - overflow at global route
     - 0
     - 0
   * - design area at global route
     - 13,953 um2 (55%)
     - 13,878 um2 (54%)

The memories' balance is what the clock plan asks for, and the hold repair that review finding R18 concerns is smaller and still kept off the loop. The cost is latency: the registers' mean arrival rose by 187 ps. That costs setup slack through the derates and moves every port of the tile by the same amount, which the top's clock tree must then match. Setup at global route fell from +31 to +9.6 ps.

Detailed routing of this pass has not been run, so its slew and hold fixes are not yet shown at sign-off. Why the tree grew by 187 ps in the tile and 45 ps in the reporter (*Reporter, second pass*) has not been traced.
