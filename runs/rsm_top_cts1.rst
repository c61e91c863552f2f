Top, clock tree
===============

The top's registers talk to the partitions' port flops, and a partition clocks its registers later than its own clock pin by the insertion of its own tree. The top's tree therefore has to bring the top's registers to the partitions' registers, not to their pins. The partitions' timing views give that insertion as their shortest and longest clock tree paths, and the mean of the two stands for the mean of each partition's registers (``flow/rsm_top/clock_balance.tcl``).

Views
-----

The tile's view in the build folder was written from its placed database. Its clock pin then carries the tile's unbuffered clock net, so the top's first clock tree saw partition pins 1,188 to 6,574 ps late and a tree path of 5,401 ps, and no balance could be judged. The reporter's view from its routed database arrived during this work. For the tile, ``make clocked-views-top`` wrote an abstract and one timing model per corner from the tile's global-routed database, with placement estimates of its wires (``flow/rsm_top/clocked_views.tcl``). Every figure below rests on that estimate for the tile and on the memories' typical-only models.

.. list-table::
   :header-rows: 1

   * - partition
     - view
     - tree path slow, min to max (ps)
     - tree path fast, min to max (ps)
   * - ``rsm_tile``
     - global-routed database, estimated wires
     - 212.3 to 324.5
     - 132.3 to 229.3
   * - ``rsm_reporter``
     - routed database, extracted wires
     - 80.6 to 165.8
     - 44.0 to 93.6

Structure
---------

With the partitions as plain sinks of the tree builder, their pins came out 258 to 483 ps after the clock pin, 225 ps apart, because the builder gave their five pins a three-buffer tree across the whole block. ``flow/rsm_top/cts_pre.tcl`` now splits ``core_clk`` at its pin behind one small buffer into three kinds of branch:

- the band's 1,394 registers, for which the tree builder builds a tree (``CTS_ARGS`` names only this net and ``cfg_clk``);
- one leg of repeaters for each partition, along the band and the channels, at most about 60 um apart, with a ``BUFx16f`` where the wire to tile 0 crosses tile 1, which has no rows;
- one leg across tile 1 to tile 0's channel stage, whose 218 registers hang on a spine of eight leaf buffers along the channel.

A tree that the builder made for the channel stage alone placed its first buffers in the band, 140 um from their registers, and left one leaf with a slew of 214 ps. Hold from tile 0 into the channel stage then missed by 158 ps, which the spine removed.

``flow/rsm_top/cts_post.tcl`` then gives every early branch a chain of buffers ahead of its first buffer, until each branch's registers arrive with the latest. The chains were first set at the slow corner. Buffers gain less from the slow to the fast corner than the legs' wires and the partitions' trees, so the partitions then arrived up to 70 ps after the top's registers at the fast corner. The hold repair found 926 endpoints below zero and stopped at its buffer limit (RSZ-0060). The chains are now set at the fast corner, where hold between the levels is decided, and the slow corner is reported beside it.

Balance
-------

``make clock-balance-top``, one corner a session, on the database after the clock tree and its repair, with clock wires estimated on M5 and without the derates:

.. code-block:: text

   fast corner: top registers on core_clk, mean arrival 354.8 ps over 1612, without derates
   partition        pin ps  inside ps    regs ps  vs top ps
   u_reporter        295.2       68.8      364.1       +9.3
   u_tile0           170.8      180.8      351.6       -3.2
   u_tile1           182.9      180.8      363.7       +8.9
   u_tile2           183.5      180.8      364.3       +9.5
   u_tile3           173.1      180.8      353.9       -0.9

   slow corner: top registers on core_clk, mean arrival 614.4 ps over 1612, without derates
   partition        pin ps  inside ps    regs ps  vs top ps
   u_reporter        503.7      123.2      626.9      +12.5
   u_tile0           275.1      268.4      543.5      -70.9
   u_tile1           319.0      268.4      587.4      -27.0
   u_tile2           319.8      268.4      588.2      -26.2
   u_tile3           286.6      268.4      555.0      -59.4

The partitions' registers meet the top's within 10 ps at the fast corner. At the slow corner the tiles' registers come 26 to 71 ps before the top's, which costs setup on paths from the top into the tiles and leaves paths from the tiles into the top that much more hold. The price of the balance is insertion: the top's registers now arrive 614 ps after the clock pin at the slow corner, where the tree alone took 280 ps, because every branch waits for the latest leg plus a tile's own 268 ps. ``cfg_clk`` has no partition, and its 107 registers arrive at 168 ps (slow) and 86 ps (fast).

Constraints and repair
----------------------

Before the chains were set at the fast corner, the worst hold misses ran from tile 3's read data into the register master (-70 ps). About half of that was the 10% derate that the SDC gave the partitions' cells on top of the 5% of the top's own cells. The partitions' views have a slow, a fast and a typical corner, and every partition port is a flop next to its pin, so their arcs run through kit cells only. The partitions now take the same 5% as the top's cells. Their memories keep their 10% inside the partitions.

Hold repair after the tree, at both corners with a margin of 10 ps, found 354 endpoints and added 804 buffers. Setup repair found nothing to repair. A margin of 15 ps put a hold buffer on nearly every scan chain link (1,718 endpoints below 15 ps, 1,146 of them scan inputs). The flow's own report of the tree stage is taken before its ``POST_CTS_TCL`` and shows the slack of the unbalanced tree (-272 ps), so the figures of this stage come from the reports above and the global route that follows.

Not checked: the tree with routed wires (see *Top, routing*), the fast corner's balance with the tile's routed view, and flat timing across the levels.
