Top, fourth routing run and its repair ECO
==========================================

This run took the top from synthesis to detailed routing on the fixes that the third run called for, and the repair ECO then took its routed database to GDS as the top's signed-off variant ``repaired``. The fixes were:

- The reporter's M7 straps are 0.544 um wide at a 2.5 um pitch. At 1.088 um they broke the deck's 0.64 um width limit (49 M7.W.2 markers).
- The south strip's windows reach 4 um past each pin group, against 1 um.
- M7 is blocked 1 um inside tile 1's east edge and the reporter's west edge along the channel beside the reporter, where the router had dropped from M7 tracks just inside the partitions onto M6 in the channel.
- The tree balances to the partitions' fourth-run register means (the make fault of the third run is fixed).

It ran as flow variant ``r4`` on six threads, on the tile's fourth-run views, and became the base once the tile's fifth run had written a byte-identical abstract (*Tile, fifth routing run*). Its pictures and sign-off figures are of the variant ``repaired``.

.. image:: rsm_top_route4.png

The picture is the merged GDS of the repaired variant (``make rsm_top-picture VARIANT=repaired``).

Abstracts opened on the pin layer alone
---------------------------------------

The abstracts' pin edges were first opened on the pin layer only (M5 on the south edges, M4 on the reporter's west edge), so that the top's router could no longer put M6 wires and V4/V5 vias in the strips beside the partitions' own wires there. Global routing stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_reporter/core_clk (rsm_reporter).
   [ERROR DRT-0073] No access point for u_tile2/core_clk (rsm_tile).
   [ERROR DRT-0073] No access point for u_tile0/core_clk (rsm_tile).
   [ERROR DRT-0073] No access point for u_tile1/core_clk (rsm_tile).

With M4 to M6 opened 1 um round each clock pin as well, the clock pins were reached, but ``core_rst_n`` of three tiles and the reporter's ``reg_ack`` were not. The trimming went back to M4 to M6 along each pin edge for this run, and the markers that it causes stay open (below).

Clock tree and global routing
-----------------------------

The tree builder's legs put the partitions' registers 346.3 to 351.2 ps after the clock pin at FF and the channel stage's at 342.7 ps, against the fourth-run means of 143.4 ps (tile) and 139.0 ps (reporter) inside the partitions. Hold repair at the tree stage inserted 1,694 buffers. Global routing (cugr) ended with 5,172 of wire overflow in 5,573 nets, against 5,526 in the third run, and -42.1 ps setup and -57.6 ps hold on its estimates. The overflow's place was not read this run, since cugr wrote no congestion report.

Detailed routing took 58 minutes and went 5,902, 2,401, 2,603 and on to 51 after the early iterations, ending with 36 markers after fourteen.

While this variant's final stage ran, ORFS found the tile's new Liberty views newer than the synthesis and started the variant again from synthesis. The run was stopped in detailed placement, and the routed results were untouched, but the variant's ``3_place.odb`` is now that of the second placement, not the one that the clock tree read, so the top's utilization at placement is not reported from this run.

Repair ECO
----------

``make rsm_top-eco-repair VARIANT=repaired FROM=r4`` repaired the routed database at all three corners on extracted parasitics, legalised only the new and changed cells, and routed every signal net again from the kept guides on four threads (67 minutes for the detailed routing, 17.3 GB):

.. code-block:: text

   [INFO FLW-0971] before the ECO               slow     setup   -104.8 ps (21 failing), hold    -47.5 ps (31 failing), slew 239, cap 0, fanout 0
   [INFO FLW-0971] before the ECO               fast     setup    356.9 ps (0 failing), hold    -34.6 ps (119 failing), slew 60, cap 0, fanout 0
   [INFO FLW-0971] after repair, not extracted  slow     setup     33.4 ps (0 failing), hold     13.6 ps (0 failing), slew 45, cap 0, fanout 0
   [INFO FLW-0971] after repair, not extracted  fast     setup    356.9 ps (0 failing), hold     10.0 ps (0 failing), slew 0, cap 0, fanout 0
   [INFO FLW-0972] 874 cells added, 66 resized or moved, 0 removed by repair
   [INFO FLW-0976] wires of all 9459 routed signal nets destroyed, guides kept

Detailed routing ended with 34 markers. The full reroute also routes the clock nets again, so the clock arrivals after it are not those that the repair timed, and eight hold paths between the top's own registers miss again (below).

Sign-off
--------

``signoff run signoff/rsm_top.toml -D variant=repaired -j 6 --record`` (commit 901c7fb):

.. code-block:: text

   OPEN  slack        32 of 39 items passed
           fail setup/func/SS: -0.017125 ns (at least 0), u_distributor/credits[2][1]$_SDFFCE_PN0P_/QN to u_record_input/main_beat[34]$_DFFE_PP_/D; 1 of 4177 endpoints miss
           fail hold/func/SS: -0.03061 ns (at least 0), u_channel_stage/reg_rdata_out[18]$_DFF_P_/QN to u_register_master/tile_rdata[18]$_DFF_P_/D; 8 of 4171 endpoints miss
           fail hold/func/FF: -0.025777 ns (at least 0), ... 11 of 4171 endpoints miss
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.078436 ns (at most 0.0625), u_channel_stage/id_credit_out$_DFF_P_/CLK at 0.5491, mean 0.6275
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 51 pins over; worst u_channel_stage/rec_data_out[51]$_DFF_P_/D 0.4013 ns (at most 0.32)
   OPEN  lvs          6 of 7 items passed
           fail shorts: 21 shorts: VDD to rpt_data[37] to rpt_data[54], VSS to axil_rdata[24] to net637 to rpt_data[28], net305 to net307 to net310 to reporter_rdata[0], ...

.. list-table::
   :header-rows: 1

   * - figure
     - third routing run
     - this run, repaired
   * - setup, SS
     - -130.3 ps, 31 endpoints
     - -17.1 ps, 1 endpoint (distributor credits into the record input stage)
   * - hold, SS and FF
     - -76.9 and -38.5 ps
     - -30.6 and -25.8 ps, 8 and 11 endpoints (channel stage into the register master)
   * - slew over 0.32 ns at SS
     - 244 pins, up to 0.596 ns
     - 51 pins, up to 0.401 ns
   * - router markers, shorts in the merged layout
     - 42, 11
     - 34, 21
   * - port skew at SS
     - met
     - 78.4 ps against 62.5 ps (channel stage)
   * - register clock (flat timing, SS)
     - top 739.2 ps, tiles 558.2 to 568.6 ps
     - top 666.9 ps, tiles 614.4 to 671.6 ps, reporter 650.7 ps
   * - static drop
     - 1.14% VDD, 0.94% VSS
     - 1.32% VDD, 1.25% VSS

Causes, as read from the reports and the database:

- Hold and port skew. The top's own registers spread over 161 ps at SS (564.0 to 725.0 ps). The channel stage above tile 1 hangs on a leg of eleven delay buffers and is clocked 78 ps before the mean, and the register master in the band after it. The repair inserted hold buffers on those paths against the clock routes of the routed base, and the full reroute then moved the clock arrivals.
- Setup. One path from the distributor's credit counter into the record input stage misses by 17.1 ps after the reroute.
- Slew. The 51 pins are on nets that cross a partition on M7 (channel stage inputs over tile 1, the distributor's nets in the band's west end, port buffers), where no buffer can be placed along the wire.
- Router markers and shorts. Fifteen markers stand at the L's inner corner (x 188.0 to 188.1 um, y 218.5 to 220.5 um), where nets between the channel beside the reporter and the channel above tile 1 turn onto M7 over tile 1's east edge, 84 nm from the notch; the M7 keep-out ends at the notch's height. Thirteen stand in tile 2 just above the strip at x 123.3 to 123.6 um, where 1.5 um between the two windows (x 122.4 to 123.9 um) stays blocked, and at x 150.5 um and 62.1 um, where the strip's M6 tracks run out under the jogs. The shorts between top nets at the reporter's west pins (``net305`` to ``reporter_rdata[0]`` and others) come through the reporter's own wires in its opened pin strip, which the trimmed abstract does not show.
- Channel. ``make check-channels-top`` fails: the channel between tile 1 and the reporter is 12.036 um, since the reporter stands flush with the east edge and tile 3, which sets that edge, stands 84 nm east of tile 2.

The project's checks on the repaired database: the scan shift simulation passed through all twelve chains (31,768 scan flops, ``make check-scan-rsm_top CHECKED=6_final VARIANT=repaired``). Flat timing gave -17.1 ps setup and -30.6 ps hold at SS, 366.2 ps and -25.8 ps at FF, and in the shift mode +1,037.0 ps and -25.8 ps at FF, the same top-internal paths. The shift mode of the flat timing script timed the ``scan_en`` and reset ports as data once scan_en was freed at the port (-4,712.9 ps into ``axil_wready``), which sign-off's shift mode never does, so those ports now have false paths there with that reason.

Next: keep the clock nets' routes through the ECO's reroute, or repair hold again after it; extend the M7 keep-out over tile 1's whole east edge and open the strip between the two windows; stand the reporter 48 nm in from the east edge; and keep the partitions' own routing out of their pin strips, so that the abstracts can show what lies there.
