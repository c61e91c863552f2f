Top, routing
============

This run took the top from its balanced clock tree (*Top, clock tree*) into routing, first on the tile's estimated view and then on both partitions' routed views. It reached global routing and was stopped in the first iteration of detailed routing, so the top has no routed database, no fill, no GDS and no sign-off run on a layout yet. The flow is ``make final-top``, which runs the top's own global routing script (``flow/rsm_top/global_route.tcl``) and then the flow's detailed routing, fill, final report and GDS.

.. image:: rsm_top_route1.png

The picture is the global-routed database (``make rsm_top-image CHECKED=5_1_grt``): partitions blue, the host DMA quarter red, the top's cells grey in the band and the channels, pins green.

Pin access
----------

The global routing stage stopped in its pin access step on four of the five partition clock pins:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_tile0/core_clk (rsm_tile).
   [ERROR DRT-0073] No access point for u_reporter/core_clk (rsm_reporter).
   [ERROR DRT-0073] No access point for u_tile1/core_clk (rsm_tile).
   [ERROR DRT-0073] No access point for u_tile2/core_clk (rsm_tile).

The same four pins failed on the placed database before any clock tree, with the supply straps deleted, with every cell within 3 um of the pins unplaced, and with the nets of ``core_clk`` and ``core_rst_n`` swapped on tile 2. Tile 3's identical pin passed. The cause is the partitions' abstracts: ``write_abstract_lef -bloat_occupied_layers`` lays one obstruction over the whole block on each layer, pins included. With the obstruction on M4 to M6 cut back by the pins' depth (0.5 um) along the edges that carry pins, all pins passed. The top now reads run-time copies of both abstracts cut back in this way (``flow/rsm_top/trim_abstract.py``, ``make abstracts-top``), and sign-off names the same copies. The opened strip lies in front of the partitions' cores, where a partition has only its pins and their stubs, so a wire of the top's there could meet such a stub. Only the top's DRC on the merged GDS can show that, and it has not run.

Global routing
--------------

The global router put most of the long vertical runs across the partitions on M3 and M5, which the partitions block, and not on M7, which they leave free. For example, ``rpt_data[27]`` from its pin under tile 2 rose on M5 through tile 2, and ``bus_data[28]`` crossed tile 1 to the channel stage on M5. Its thirty overflow passes made the overflow larger, and the stock stage then stopped on it (GRT-0116):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              474156        116460           24.56%             1 /  4 / 46942
   M5              364967         84070           23.03%             1 /  3 / 47716
   M7              255445          3082            1.21%             0 /  2 / 375
   Total          2067939        458918           22.19%            11 / 11 / 114706

Most overflow lay over tiles 2 and 1 and in the host DMA quarter, on the nets from the south pins (``rpt_data``, ``axil_*``) and on the record and list buses to tile 0's channel stage. Region adjustments of zero capacity on M2 to M6 over the partitions left the first pass unchanged (99,941), so the assignment to blocked layers does not come from a lack of declared blockage. The top's script now stops after five passes and accepts the overflow (99,027), and it leaves out the stock stage's repairs, because the incremental global route after them ran for over 13 minutes without an end.

At global route, with the flow's mode and global-route parasitics:

.. code-block:: text

   worst slack max 21.15
   worst slack min -4.39
   tns max 0.00

   check_revb_ports: 5_1_grt.odb, clock tree 1, routed 0
   port group                  paths   slack ps  worst endpoint
   rec_ inputs                    74      237.1  u_record_input/captured$_SDFF_PN0_/D
   rec_ outputs                    1      154.0  rec_tready
   rpt_ inputs                    11       45.9  u_report_output/offered$_SDFF_PN0_/D
   rpt_ outputs                   49       75.0  rpt_data[50]
   check_revb_ports: PASS at 685 ps

The revision B check on this database uses the built tree and placement estimates of the wires, since the database has no detailed wires.

Detailed routing
----------------

With those guides the detailed router reported 24,615 violations at 10% of its first iteration after 8.5 minutes, which puts the first iteration alone at about 85 minutes on four threads. A second attempt copied each M3 or M5 guide that crosses a partition to M6 and M7, so that the router could take M7 there (1,266 guides). It reported 24,897 violations at 10% after 11.8 minutes and was stopped too, and the copy was dropped from the script. Both runs were stopped to stay within the time of this work.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - overflow
     - DRC
   * - placement, timing repair
     - +78.5 (ideal clocks)
     - +0.2
     - --
     - --
   * - global route, stock stage, 30 passes
     - --
     - --
     - 114,706 (failed)
     - --
   * - global route, top's script, 5 passes
     - +21.2
     - -4.4
     - 99,027
     - --
   * - detailed route, first iteration at 10%
     - --
     - --
     - --
     - 24,615 (stopped)

A last experiment took all capacity off M3 and M5 for the whole block, in the first pass only. The crossings then went to M7 (``rpt_data[27]`` rose on M7 over tile 2), but M7 alone could not carry every vertical run of the band as well and overflowed by 98,497 (111,431 in all). M7 over the partitions is therefore usable, and the router's assignment of crossings to M3 and M5 there is the fault.

On the partitions' routed views
-------------------------------

After the clock tree on the routed views (*Top, clock tree*), ``make grt-top`` gave much the same picture: 101,243 of overflow, 70,698 of it on M5 and 20,928 on M3, with M7 at 2.4% use. The worst setup path is now ``scan_out[0]`` at -73.4 ps in the flow's mode, where ``func`` holds scan data to the record budget of 500 ps. Chain 0 ended at ``u_channel_stage/id_data_out[50]`` in the channel south of tile 0, about 160 um and a crossing of tile 1 from its pin on the west edge of the band. The chains are now stitched from the north, so that each ends at the west end of its southmost band of rows (chain 0 at ``u_register_master/address[6]``). From detailed placement on, the same flow then gave +41.3 ps of setup, -4.9 ps of hold and 101,385 of overflow at global route, and the worst path is a spare register of the record input stage.

.. code-block:: text

   worst slack max -70.96
   worst slack min -6.96
   check_revb_ports: 5_1_grt.odb, clock tree 1, routed 0
   rpt_ inputs                    11       60.2  u_report_output/word_credit$_SDFF_PN0_/D
   rpt_ outputs                   49       87.2  rpt_data[45]
   check_revb_ports: PASS at 685 ps

What remains is to make the global router use M7 across the partitions. Candidates not yet tried are a global-routing grid fine enough that the partitions' edges fall on cell boundaries, layer adjustments that leave M3 and M5 only to the band and the channels, and buffers at both ends of every crossing so that each crossing is a straight two-pin net. None of them was measured.

Not checked: detailed routing, fill, the final report and drop analysis, the GDS and everything that sign-off judges on them. The partitions' GDS have not been merged with the top's yet.
