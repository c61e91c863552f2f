Top, second routing run
=======================

This run took the top from synthesis to GDS on the partitions' routed views (``runs/rsm_tile_route3.rst``, ``runs/rsm_reporter_route3.rst``), after three faults in the top's routing had been found and fixed. The flow is ``make final-top`` at commit c2a9c61, run as the flow variant ``fix`` on five threads: 85 minutes in all, 78 of them in detailed routing. The top's own global routing script (``flow/rsm_top/global_route.tcl``) now runs the three-dimensional router, and detailed routing stops after fourteen iterations. Sign-off ran with ``signoff run signoff/rsm_top.toml -D variant=fix -j 8 --record``.

.. image:: rsm_top_route2.png

The picture is the final database (``make rsm_top-image VARIANT=fix CHECKED=6_final``): partitions blue, the host DMA quarter red, the top's cells grey in the band and the channels.

The global router's capacity
----------------------------

The first routing run (``runs/rsm_top_route1.rst``) ended with about 100,000 of overflow on M3 and M5 over the partitions. On an early top, placed on views written from the partitions' I/O placement, the stock router's resource table shows why. The partitions block M1 to M6 over about three quarters of the die, yet the derated resources of those layers are reduced only by the flow's 25% layer adjustment:

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   M3         Vertical       628203        466590          25.73%
   M5         Vertical       483673        359302          25.71%
   M7         Vertical       373474        251611          32.63%

Its guides put 42 mm of M5 and 7 mm of M3 inside the partitions, on 376 nets. With ``global_route -use_cugr`` no guide below M7 entered a partition, 65 mm of wire went on M7, and the overflow fell to 3,187. The detailed router then ran its first iteration in 11 minutes to 6,297 violations and reached 1,051 after three iterations, where the old guides had given 24,615 violations at a tenth of the first iteration after 8.5 minutes.

The abstracts' outer edge
-------------------------

On the partitions' routed views, global routing read -628 ps of setup slack at ``rpt_data[4]``. The net ran from its pin under tile 2 east along the die's south edge on M4 for 270 um, up the east edge on M7 and back along the band (692 um in all). The routed abstract's obstruction ends where the block's shapes end, 0.48 um inside the outline on the side away from the pins, and the mirrored tiles 2 and 3 put that sliver on the die's south edge. The top's copies of the abstracts now cover the whole outline on every metal layer before the pin edges are opened (``flow/rsm_top/trim_abstract.py``). Global routing then read -25.5 ps of setup (a band path from the distributor into the record input stage) and -12.2 ps of hold (from the channel stage south of tile 0 into the register master), with 5,794 of wire overflow.

Detailed routing
----------------

A first run with the top's M5 straps at their old offset went 7,622, 4,015, 3,394, 1,493, 1,197, ..., 907, 772, 772 markers over its first eleven iterations. The 772 that remained lie in two places:

.. code-block:: text

   Viol/Layer          M2     M3     M4     M5     M6     M7
   Metal Spacing        0      2     78    263      6      0
   Short                1      2      0    288    131      1

- About 550 on M5 along the reporter's west edge, between the wires to its input pins and the top's own M5 straps. Those straps (0.3 um offset, 5.4 um pitch) put a pair at x = 200.1 and 200.3 um, inside the 0.5 um strip that the top's copy of the reporter's abstract opens along its pins, and the router's vias to the M4 pins meet them. The straps now stand at a 2.7 um offset, which puts none in any opened strip.
- About 130 on M6 near the south pins under tile 2, where the router jogs on M6 inside tile 2's obstruction, across the tile's M6 supply pins. Their cause has not been found. The pins are centred on M7 tracks.

That run was stopped and this one made with the new offset. Its fourteen iterations went 7,349, 3,203, 3,068, 1,189, 789, 547, 384, 317, 297, 260, 208, 206, 180, 166 and 165. The M5 markers are gone. Of the 165 left, 92 are the M6 shorts at the south pins (x 0 to 120 um, y under 20 um) and about 70 lie in the band's west end (x 40 to 60 um), where the distributor and the record input stage are placed densest.

.. code-block:: text

   Viol/Layer          M1     M2     M3     M4     M6     V6
   EOL                  0      3      2      6      0      0
   Metal Spacing        1      1      3      1      1      0
   Short                0      5      2      2     92      0
   eolKeepOut           0     12      4     26      3      0

Sign-off
--------

The full run (``signoff run signoff/rsm_top.toml -D variant=fix -j 8 --record``) judged the final database in both modes at every corner. Many checks failed only on pending rows written before the top had a routed database, which nothing failed under any more: antenna, placement, grid, equivalence, parasitics, corners, constraints, clocks, exceptions, sdc, macros, gate-level simulation (24 of 24 items otherwise), power and rtl. Those rows are gone. Lock, size, design, bench, coverage and mutants passed outright. What failed on the design:

.. code-block:: text

   fail setup/func/SS: -0.14602 ns (at least 0), u_distributor/current[0]$_SDFFE_PN0P_/QN to u_record_input/main_beat[38]$_DFFE_PP_/D; 90 of 4177 endpoints miss
   fail hold/func/FF: -0.028651 ns (at least 0), u_channel_stage/reg_rdata_out[9]$_DFF_P_/QN to u_register_master/tile_rdata[9]$_DFF_P_/D; 111 of 4171 endpoints miss
   fail output_setup/shift/SS: -1.7378 ns (at least 0), core_rst_n to rec_tready; 2 of 101 endpoints miss
   fail slew/func/SS: 185 pins over; worst u_register_master/_0973_/Y 0.6586 ns (at most 0.32)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1]
   fail drop/VDD: 6.1891 % (at most 2), 43.3 mV at u_reporter (288.036, 178.357)
   fail shorts: 19 shorts: VDD to axil_awaddr[8] to axil_rdata[11] to axil_rdata[1], ...
   fail constant_output: 18 constant outputs not listed under [[allow]]
   fail unread_input: 4 unread inputs not listed under [[allow]]

- Timing. The top's flow leaves out the repairs of the stock global routing stage, whose incremental routes had not ended in the first routing run, so nothing after the clock tree repairs setup, hold or slew on routed wires. The worst setup paths are in the band, from the distributor's round-robin state through heavily loaded selects into the record input stage. The hold misses are from the channel stage into the register master. The shift-mode miss is the reset pin's path to ``rec_tready`` against 2.5 ns of output delay, as flat timing had shown before.
- The slew misses are long nets that no repair buffered, the scan enable's branch to the channel stage among them. ``scan_in[0]`` and ``scan_in[1]`` have no port buffer, because the top's stitch does not buffer a bare scan input as the partitions' does.
- The drop is at the reporter, whose own 77 mW (its sign-off figure) the top draws through its M7 straps over it and the M8 and M9 mesh from the bumps. The path has not been analysed.
- Of the 19 shorts in the merged layout, the south pins' nets meet VDD and VSS through the M6 jogs inside tile 2 that the router also marks, and some of the reporter's west pin nets meet one another.
- The constant outputs (``axil_bresp[0]``, ``axil_rresp[0]``, ``rpt_data[12]`` to ``rpt_data[14]`` and 13 more) and unread inputs (``axil_araddr[1:0]``, ``axil_awaddr[1:0]``) follow from the interface definitions, and are not yet listed under ``[[allow]]`` with their reasons.
- The crossings check found the register bus's 120 crossings between ``cfg_clk`` and ``core_clk`` unlisted. The request, acknowledge and reset-done synchronizers and the held address, data and response words are now listed, and ``--only crossings`` then passed.

- The design rule check on 358 of the die's windows found 155 markers in eight rules that stock blocks never break: M4, M5 and M6 spacing, M4 and M6 bends, and V4 and V5 spacing. Most lie at the reporter's west edge (x = 200.0 to 200.4 um) and at the band's west end (x = 45 to 48 um), where the router's markers are. The 22 M6 spacing markers at x = 188.06 um lie between tiles 2 and 3, which stand 36 nm apart, so their M6 straps, drawn to their outlines, come closer than the 40 nm rule.
- ``levels`` failed because the tile's own run fails.

Output ports met their budgets in the func mode at every corner (+210 ps at SS, at ``rpt_data``). Power on the workload is 238 mW, and 21 figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - overflow
     - markers
   * - global route, stock router, early views
     - --
     - --
     - 103,179
     - --
   * - global route, three-dimensional router, routed views
     - -628 (south pins along the die's edge)
     - --
     - 5,794 (wire)
     - --
   * - the same with the abstracts' outline covered
     - -25.5
     - -12.2
     - 5,794 (wire)
     - --
   * - detailed route, M5 straps at 0.3 um (stopped)
     - --
     - --
     - --
     - 772 after 11 iterations
   * - detailed route, M5 straps at 2.7 um, final
     - -146 (sign-off)
     - -36 (sign-off)
     - --
     - 165

Not checked: the path of the top's drop, the cause of the M6 jogs at the south pins, and timing after any repair on the routed top, since none was made.
