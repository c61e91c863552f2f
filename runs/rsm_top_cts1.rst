Top, clock tree
===============

The top's registers talk to the partitions' port flops, and a partition clocks its registers later than its own clock pin by the insertion of its own tree. The top's tree therefore has to bring the top's registers to the partitions' registers, not to their pins. The partitions' timing views give that insertion as their shortest and longest clock tree paths, and the mean of the two stands for the mean of each partition's registers (``flow/rsm_top/clock_balance.tcl``).

Views
-----

The tile's view in the build folder was first written from its placed database. Its clock pin then carries the tile's unbuffered clock net, so the top's first clock tree saw partition pins 1,188 to 6,574 ps late and a tree path of 5,401 ps, and no balance could be judged. Until the routed views arrived, ``make clocked-views-top`` wrote an abstract and one timing model per corner from the tile's global-routed database, with placement estimates of its wires (``flow/rsm_top/clocked_views.tcl``). That estimate put the tile's insertion about 100 ps above its routed view's, so the tree below was built again, from synthesis, once both partitions' routed views existed. Every figure rests on the memories' typical-only models.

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
   * - ``rsm_tile``
     - routed database, extracted wires
     - 132.6 to 197.0
     - 74.6 to 111.1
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

``make clock-balance-top``, one corner a session, on the database after the clock tree and its repair, with clock wires estimated on M5 and without the derates, on the partitions' routed views:

.. code-block:: text

   fast corner: top registers on core_clk, mean arrival 269.7 ps over 1612, without derates
   partition        pin ps  inside ps    regs ps  vs top ps
   u_reporter        209.9       68.8      278.7       +9.0
   u_tile0           175.4       92.9      268.3       -1.4
   u_tile1           174.6       92.9      267.5       -2.2
   u_tile2           174.6       92.9      267.5       -2.2
   u_tile3           178.4       92.9      271.2       +1.5

   slow corner: top registers on core_clk, mean arrival 465.7 ps over 1612, without derates
   partition        pin ps  inside ps    regs ps  vs top ps
   u_reporter        355.0      123.2      478.3      +12.6
   u_tile0           282.4      164.8      447.2      -18.5
   u_tile1           302.8      164.8      467.6       +1.9
   u_tile2           302.9      164.8      467.7       +2.0
   u_tile3           294.4      164.8      459.2       -6.4

The partitions' registers meet the top's within 10 ps at the fast corner and within 19 ps at the slow one. The top's registers arrive 466 ps after the clock pin at the slow corner, where the register tree alone took 281 ps, because every branch waits for the latest leg plus a partition's own insertion. The chains hold 8 buffers ahead of the band's tree, 6 ahead of the channel stage's leg, 6 ahead of the reporter's and of tiles 1 and 2, and 2 ahead of tiles 0 and 3. ``cfg_clk`` has no partition, and its 107 registers arrive at 169 ps (slow) and 86 ps (fast).

On the tile's estimated view the same flow had balanced the fast corner within 10 ps too, but at 355 ps, and left the tiles 26 to 71 ps early at the slow corner with the top's registers at 614 ps.

Constraints and repair
----------------------

Before the chains were set at the fast corner, the worst hold misses ran from tile 3's read data into the register master (-70 ps). About half of that was the 10% derate that the SDC gave the partitions' cells on top of the 5% of the top's own cells. The partitions' views have a slow, a fast and a typical corner, and every partition port is a flop next to its pin, so their arcs run through kit cells only. The partitions now take the same 5% as the top's cells. Their memories keep their 10% inside the partitions.

Hold repair after the tree, at both corners with a margin of 10 ps, found 350 endpoints and added 648 buffers on the routed views (354 and 804 on the tile's estimated view). Setup repair found nothing to repair. A margin of 15 ps put a hold buffer on nearly every scan chain link (1,718 endpoints below 15 ps, 1,146 of them scan inputs). The flow's own report of the tree stage is taken before its ``POST_CTS_TCL`` and shows the slack of the unbalanced tree (-272 ps), so the figures of this stage come from the reports above and the global route that follows.

Not checked: the tree with routed wires (see *Top, routing*), the fast corner's balance with the tile's routed view, and flat timing across the levels.
