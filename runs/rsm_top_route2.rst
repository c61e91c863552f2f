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

SIGNOFF-TO-FOLLOW
