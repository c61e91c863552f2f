Integration notes
=================

SANTOOR-RSM is delivered to the chip as a hard block ``rsm_top`` in ASAP7, an L-shaped outline of 376.17 x 463.33 um whose northeast quarter (x 188.11 to 376.17 um, y 218.68 to 463.33 um) is left to the host DMA block. The top's die is the L polygon itself, so the edge under the notch is an edge of the block. The detailed router and OpenROAD's abstract take its bounding box, so the quarter is also closed by routing obstructions on every layer. The figures in these notes are those of the top's placement on the partitions' views (run record *Top, placement on the partitions' views*). Inside it, four copies of the hardened tile ``rsm_tile`` and one hardened reporter ``rsm_reporter`` are placed as blocks. The design and its floorplan are described in *Design plan*, and the behaviour at the ports in *Interface*.

Two revisions are delivered. The base revision follows the chip's current floorplan. Revision B follows the chip top's revised floorplan, which tightens the record and report budgets and moves the report stream to the edge under the notch. Revision B is made by ECO on the routed base, so both revisions share the tiles and the clock tree.

Hand-off views
--------------

The views of a revision are built by ``make handoff`` from the final database of each level into ``build/handoff/REVISION`` and are not kept in the repository. ``REVISION`` is ``base`` by default. Each level's database is named by ``HANDOFF_FINAL_rsm_tile``, ``HANDOFF_FINAL_rsm_reporter`` or ``HANDOFF_FINAL_rsm_top``, a flow results folder that holds ``6_final.odb`` and ``6_final.gds``, and the partition budgets by ``HANDOFF_BUDGETS``. Budgets that are missing or older than the top's database are derived from it first (``make budgets-top`` with the variant that names the top's folder). Revision B is built with ``REVISION=b`` and its own reporter database, top database and budgets; ``make handoff-revb`` names revision B's top database, constraints and budget folder, and ``make signoff`` builds both. The scripts are in ``flow/handoff``, and the openroad sessions run on two threads.

Each level has a folder of its own, in which NAME stands for the level.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``NAME.odb``
     - routed database, a copy of the flow's ``6_final.odb``
   * - ``NAME.gds``
     - layout, a copy of the flow's ``6_final.gds``, in which the top's contains the partitions' layouts
   * - ``NAME.lef``
     - abstract, with every layer that the level uses obstructed over its bounding box
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - timing models in mode ``func`` at SS, TT and FF
   * - ``NAME_slow.spef``, ``NAME_typical.spef``, ``NAME_fast.spef``
     - parasitics extracted from the routed wires
   * - ``NAME.v``
     - netlist without fillers, taps, decaps and supply pins
   * - ``NAME_physical.v``
     - netlist with every cell and its supply connections
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - constraints of each mode as evaluated on the routed database
   * - ``NAME_pins.csv``
     - signal pins with direction, edge, layer, order along the edge and centre in um

The folder ``budgets`` holds the partition port budgets of ``make budgets-top`` (`Port budgets`_), an SDC and a CSV per partition and corner. A ``README`` names the databases that the views were built from, and ``SHA256SUMS`` holds a checksum of every file.

.. list-table::
   :header-rows: 1

   * - level
     - revision
   * - ``rsm_tile``
     - one set for both revisions, since the ECO leaves the tiles untouched
   * - ``rsm_reporter``
     - base and B, since the ECO may add or move up to 3% of its cells
   * - ``rsm_top``
     - base and B
   * - partition budgets
     - base and B, each measured on its own routed top

Each timing model is written in an openroad session with one corner loaded. With several corners loaded, every model takes the slow corner's clock-to-output, which hides hold misses at the chip. The constraints are read with ``VIEWS_WITHOUT_DRIVER`` set, so that the chip's driver is counted once, in the chip's timing, and the target stops if they still set a driving cell. The top's models are written on the partitions' models of the same hand-off and corner. They are written in the SDC's model mode, which is func with ``scan_en`` free, so every model carries ``scan_en``'s setup and hold arcs to ``core_clk`` and ``cfg_clk`` beside the functional arcs. The mode constraints keep the driver and load that the block was closed with. The kit's extraction rules hold one process corner. The three SPEF files of a level therefore carry the same wires, as in sign-off's own extraction, and the corners differ in their cells only.

In the pin files, pins are ordered west to east along a south or north edge and south to north along a west or east edge. The edge is taken from the die polygon. An edge of the L that is not on its bounding box keeps the side that it faces with the prefix ``inner_`` (a pin on the edge under the notch is on ``inner_north``). Supply pins are in the LEF only.

OpenROAD writes the top's abstract with the bounding box of the L as its size and obstructs the host DMA quarter like the rest of the box. The L is not added as an outline on the OVERLAP layer, because the kit's technology LEF defines no such layer. OpenROAD then reports ODB-0176 and drops the shape, and every obstruction of the macro as well when that shape comes first. The L itself is the die polygon of ``rsm_top.odb``.

The target stops with a message when a database, a library, a budget file or a written view is missing or empty, when a budget file is older than the top's final database, and when a signal pin stands on no edge of the die. The top's GDS must contain each partition with the outline and the numbers of instances and shapes of the partition's own GDS, because the flow merges a partition's layout only where its file exists and would otherwise leave the cell empty.

The memories have typical-only views, which the partitions time at every corner with a 10% derate. Every partition port is a flop next to its pin, so the timing models' arcs run through the clock tree, the port flops and kit cells, and never through a memory. The partitions' internal timing, their power and their drop analysis do rest on the memories' views and are estimates. The memory cells in the GDS are empty, as are the kit's memory layouts.

Chip integration must provide what the block was closed against.

.. list-table::
   :header-rows: 1

   * - item
     - what the block assumes
   * - supply bumps
     - the bump pitch, pad size and strap landing given under `Power`_. A different bump map needs the top's IR analysis repeated with the chip's pad positions.
   * - clock source latency
     - none in the block's constraints. The chip gives the latency of ``core_clk`` and ``cfg_clk`` up to the block's pins, and the timing models add the block's own insertion delay. The port budgets count from the mean arrival at the block's registers (`Boundary timing`_).
   * - host DMA block
     - the northeast quarter given above, which holds no cell, wire or strap of the block. The chip must take the L from the top's database or clear the abstract's obstructions over the quarter before it places the host DMA block there, and it routes nothing over the L itself.

The target was last run in the sixth whole sign-off run (*Sixth whole sign-off run*), both revisions as steps of one ``make signoff`` from a clean checkout: the base by ``make handoff`` on the top's variant ``repaired``, the default of ``HANDOFF_FINAL_rsm_top`` (7 minutes, exit status 0), and revision B by ``make handoff-revb`` after its ECO (11 minutes, exit status 0), from its variant ``revb`` with its own constraints (``constraints/rsm_top_revb.sdc``) and budgets derived from its database. The timing models are written from the extracted wires' SPEF. Both revisions' views describe layouts that give SIGNOFF PASS at every level.

Pins
----

The signal pins of the block are on the west edge at the logic band or on the south edge under tile 2, and in revision B the report stream is on the edge under the notch. The top's pin script (``flow/rsm_top/pins.tcl``) gives each group a span. The pin placer stops on the L outline, so the script places every pin itself, in name order from the start of its span. The south-edge pins stand on M7 tracks 0.256 um apart that keep clear of the M7 power straps, and the west-edge pins on every second M4 track.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - edge and span (um)
     - layer
     - placed next to
   * - ``rec_``
     - 75
     - west, from y 140.9 upward, inside 140.9 to 174.9
     - M4
     - the distributor
   * - clocks and resets
     - 4
     - west, from y 140.9 upward, inside 140.9 to 174.9
     - M4
     - the root of the clock trees and the reset synchronizers
   * - ``scan_``
     - 26
     - west, from y 140.9 upward, inside 140.9 to 174.9
     - M4
     - the band, which carries the chains to the partitions
   * - ``axil_``
     - 122
     - south, from x 67.7, inside 67.7 to 118.4
     - M7
     - the configuration block, over tile 2
   * - ``rpt_`` (base)
     - 66
     - south, from x 127.9, inside 127.9 to 184.0
     - M7
     - the report output stage, over tile 2
   * - ``rpt_`` (revision B)
     - 66
     - edge under the notch, y 218.68, from x 188.11 eastward
     - not placed
     - the report output stage, through the channel beside the reporter and the notch band

The ``axil_`` and base ``rpt_`` pins run north over tile 2 on M7 to the band. The script's spans run from x 67.7 to 118.4 for ``axil_``, under the configuration block, and from x 127.9 to 184.0 for ``rpt_``, under the report output stage, so each group can spread further if the strap pitch changes. Along the south edge a strip of 2.16 um belongs to the top, with M1 to M6 open under the whole of tile 2, so that any jog is made there and not inside tile 2. Each south pin's buffer stands in the first row above tile 2 at the pin's x. The exact positions of each revision are in its pin file, which ``make handoff`` writes (`Hand-off views`_).

The partitions face the band and the channels with their pins. The order of the groups follows the data flow, so that each group faces the unit it talks to in the top. The pin scripts (``flow/rsm_tile/pins.tcl`` and ``flow/rsm_reporter/pins.tcl``) set the groups, and the positions below are those of the LEF written from each placed partition. Positions are pin centres in um from the partition's southwest corner in R0.

.. list-table::
   :header-rows: 1

   * - partition
     - edge and layer
     - group
     - pins
     - span (um)
   * - ``rsm_tile``
     - south, M5
     - ``rec_`` (toward the distributor)
     - 76
     - x 4.5 to 83.5
   * - ``rsm_tile``
     - south, M5
     - ``core_clk``, ``core_rst_n``
     - 2
     - x 86.7 to 88.1
   * - ``rsm_tile``
     - south, M5
     - ``scan_``
     - 5
     - x 89.6 to 95.3
   * - ``rsm_tile``
     - south, M5
     - ``reg_`` (toward the configuration block)
     - 84
     - x 98.3 to 139.7
   * - ``rsm_tile``
     - south, M5
     - ``id_`` (toward the reporter)
     - 57
     - x 142.4 to 183.6
   * - ``rsm_reporter``
     - west, M4
     - ``rpt_`` (toward the report output stage)
     - 51
     - y 0.6 to 9.2
   * - ``rsm_reporter``
     - west, M4
     - ``reg_``
     - 81
     - y 9.9 to 23.7
   * - ``rsm_reporter``
     - west, M4
     - ``core_clk``, ``core_rst_n`` and ``scan_``
     - 7
     - y 24.3 to 25.4
   * - ``rsm_reporter``
     - west, M4
     - ``t2_``
     - 57
     - y 26.1 to 35.7
   * - ``rsm_reporter``
     - west, M4
     - ``t1_``
     - 57
     - y 36.4 to 46.0
   * - ``rsm_reporter``
     - west, M4
     - ``t0_``
     - 57
     - y 46.7 to 56.4
   * - ``rsm_reporter``
     - south, M5
     - ``t3_``
     - 57
     - x 128.4 to 173.6

The tile's pins run west to east in the order of the table, and the reporter's west-edge groups south to north. The reporter's west-edge groups share the edge in proportion to their pin counts (run record *Reporter, fourth placement*). Tiles 2 and 3 are placed MX, so their south edge faces north and their pins keep the same x positions. Tile 3's ``id_`` pins then stand at x 330.5 to 371.7 um in the block, across the channel from the reporter's ``t3_`` pins at x 328.4 to 373.6 um. Each partition's power pins are its M6 straps, which run across its whole width.

Clocks and resets
-----------------

``core_clk`` (800 MHz) and ``cfg_clk`` (400 MHz) are independent inputs, and the block treats them as asynchronous. ``cfg_clk`` may be derived from the same source as ``core_clk``, but no phase relation is assumed. The ``axil_`` ports are timed to ``cfg_clk`` as it arrives at the block, so the chip's AXI4-Lite master must be clocked by the same ``cfg_clk`` or a copy in phase with it at the boundary. The ``rec_`` and ``rpt_`` ports are timed to ``core_clk`` in the same way. Both clock trees start in the band, and the block's insertion delay is in its timing model.

For scan test, both clocks run at 100 MHz with ``scan_mode`` at 1, and ``scan_en`` is 1 during shift. ``scan_en`` has the shift budget of every port (2.5 ns each way) against both clocks and must settle at every scan flop and clock gate between the shift and capture edges. Both are held at 0 in functional operation. With ``scan_mode`` at 1, the resets come straight from the reset pins while ``scan_en`` is 0, and are held released while it is 1. The tester must hold both reset pins high during shift and across every change of ``scan_en``, because the shift mode's timing assumes it. No mode times a capture that pulses a reset pin.

``core_rst_n`` and ``cfg_rst_n`` are active low. Each may be asserted asynchronously, alone or together, for any length of time, and is released inside the block through a synchronizer in its own domain. The AXI4-Lite ready outputs fall by the second rising edge of ``cfg_clk`` after ``core_rst_n`` is asserted, and a transfer that the master makes at one of those two edges is answered. Its release needs no timing relation to either clock. After a core reset, software must enable the distributor and the lanes again. The tables keep their contents through either reset. The effects of each reset at the ports are given in *Interface*, section Resets.

Power
-----

The block has one always-on supply, ``VDD`` with ``VSS``. The top's mesh is on M8 and M9. The chip is assumed to place one ``VDD`` and one ``VSS`` bump in every 50 um square over the block, each landing on a 16 um pad on an M9 strap of its net. Over the L's 127,100 um2 that is about 51 bumps of each net. The top's IR analysis is fed at points along the M9 straps under each pad. If the chip's bump map differs, the top's IR analysis must be repeated with the chip's pad positions.

The static drop limit is 3% of the supply on each rail, counted from the bump pads to the cell rails. It is shared as 2% for the top and 1% for each partition. The drop in the package and the bumps is not part of it. The partitions have their power pins on M6, and the top's M7 straps over them stand at most 50 um apart for each net. The macros are planned at 102 mW for the whole block. Power and static drop are taken by the sign-off command with the activity of the sustained workload run. The figures of each level are in the README, with the run that made them.

The northeast quarter holds no cell, wire or strap of the block.

Boundary timing
---------------

All budgets hold at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and hold is also met at the fast corner. Each budget is the time taken outside the block, counted from the mean clock arrival at the block's registers. Every input is assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and every output to drive 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - base, each way
     - revision B, each way
   * - ``rec_``
     - ``core_clk``, 1,250 ps
     - 500 ps
     - 685 ps
   * - ``rpt_``
     - ``core_clk``, 1,250 ps
     - 560 ps
     - 685 ps
   * - ``axil_``
     - ``cfg_clk``, 2,500 ps
     - 1,000 ps
     - 1,000 ps
   * - all ports in shift mode
     - both clocks, 10 ns
     - 2.5 ns
     - 2.5 ns

The ``rec_`` and ``rpt_`` ports are registered next to the pins, and ``axil_`` in the configuration block. ``rpt_valid`` and ``rec_tready`` pass one AND gate with the synchronized core reset after their flops, so that they fall with the reset pin. ``rpt_valid`` takes that reset from a reset synchronizer of its own beside the ``rpt_`` pins. ``scan_en`` and ``scan_mode`` are static in functional operation and are held at 0 by case analysis in func. The shift mode holds ``scan_mode`` and the reset pins at 1 and times ``scan_en``.

The partition budgets are the same in both revisions. Each partition port is on ``core_clk`` and is given 600 ps outside each way, counted from the mean clock arrival at the partition's registers. Their derivation, with the port legs measured at placement, is given in *Design plan*, section Timing.

Port budgets
~~~~~~~~~~~~

The partitions' port budgets are measured on the routed top by ``make budgets-top`` (``flow/rsm_top/port_budgets.tcl``), one corner a session. Each figure counts from the partition's register mean, which is the top's clock arrival at the instance's clock pin plus the partition's own mean insertion on its routed database (``make means-top``). The timing models cannot give that mean, because the midpoint of their clock tree paths lies well short of it (268 against 385 ps for the tile at SS). For each input the script gives the earliest and latest arrival at the pin, and for each output the external delay that the top's capture needs, the worst over the four tiles. It writes a table and an SDC fragment per partition and corner into ``build/flow/rsm_top/budgets``, as measured and as they are once the top's registers are clocked at the partition's mean.

On the second routed top, whose tree was balanced to the models' midpoint, the top's registers launched 70 to 170 ps ahead of the partitions' means, so the measured minimums are negative. Balanced, the inputs that the top drives into a tile arrive at least these times after the tile's mean at FF:

.. list-table::
   :header-rows: 1

   * - tile input
     - earliest arrival, balanced, FF (ps)
   * - ``reg_wdata``, ``reg_addr``, ``rec_data``, ``rec_keep``
     - 23.2 to 24.6
   * - ``reg_req``, ``reg_we``
     - 35.2, 34.2
   * - ``rec_valid``, ``rec_last``
     - 32.0, 70.1
   * - ``core_rst_n``
     - 28.3

The specification holds every partition input's minimum at the mean arrival, so the partitions' constraints keep 0 ps, and these figures are the hold margin that a balanced top leaves them. The tile's flow repairs its inputs against 25 ps earlier still, because routing took up to 30 ps of hold from its port paths. The maximum budgets stay at 600 ps, above every measured figure except ``reg_addr``, which arrives 610 ps after the tile's mean at SS when balanced, so the top must bring it under 600 ps. Balanced, the captures behind the tiles' outputs need the data held 30 to 49 ps past the mean at FF, against the 0 ps that the partitions' constraints assume. Flat timing judges that composition, and the output minimums are open.

At the revision B budget of 685 ps, the top's global routing gives the ``rpt_`` inputs 60.2 ps and outputs 87.2 ps to spare, and the ``rec_`` ports pass too (run record *Top, routing*). Before ``rpt_valid`` had its own reset synchronizer, it missed that budget by 124 ps on the path from the band's reset synchronizer (*Top, placement with the port registers*).

Revision B changes
------------------

.. list-table::
   :header-rows: 1

   * - item
     - base
     - revision B
   * - ``rec_`` budget
     - 500 ps each way
     - 685 ps each way
   * - ``rpt_`` budget
     - 560 ps each way
     - 685 ps each way
   * - ``rpt_`` pins
     - south edge under tile 2, x 105.4 to 122.1 um
     - edge under the notch, y 218.684 um, x 192.192 to 208.864 um, M7, in the base's order
   * - all other pins, budgets and behaviour
     - as listed
     - unchanged
   * - latency
     - as built
     - unchanged, no cycle added
   * - clock tree
     - as built
     - unchanged, no clock cell changed
   * - tiles
     - as built
     - untouched
   * - reporter and top cells
     - as built
     - at most 3% of each added or moved

The base holds its ``rec_`` and ``rpt_`` port paths to 685 ps from the first placed run, so that the ECO moves pins and buffers only. The die is the L itself, so the edge under the notch is an edge of the block, and ``flow/rsm_top/eco_revb.tcl`` puts the 66 ``rpt_`` pins on it on every fourth M7 track, clear of the M7 straps, in the base's order. The span that they leave on the south edge stays empty. The ECO connects a spare buffer from the band or the notch band wherever a report port path comes within 20 ps of its budget on estimated wires, checks that no clock net or clock cell has changed, and routes again from the kept guides (``make revb-top``). The constraints of revision B (``constraints/rsm_top_revb.sdc``) set both budgets to 685 ps and read the base's file for the rest. Its sign-off configuration, ``signoff/rsm_top_revb.toml``, has the same limits, a frozen table whose start is the signed-off base's routed database, and its own port targets.

The first trial ran on a copy of the third routed top (*Top, revision B ECO, first trial*): no cell was added or moved, one spare buffer took ``rpt_valid``, and the clock was unchanged. The locked limits' port entries for ``rec_`` and ``rpt_`` come ahead of revision B's own, and the first entry that matches binds, so sign-off's sdc check holds revision B's ports to the base's budgets. The slack check times them at 685 ps from the SDC.

What is not checked
-------------------

Every level has been routed to GDS and judged by a full sign-off run, and the status of each run and check is kept in the run records, in *Verification* and in *Design review*. The hand-off views are listed under `Hand-off views`_ with what they rest on.

Sign-off at the top times each partition by its timing model. It does not judge flat timing across the levels, whether the partition budgets agree with the top's, or whether a partition's timing model agrees with its layout. The project's flat timing check (``make check-flat-timing``) times the levels flat on the routed netlists and parasitics, and ``make budgets-top`` measures the budgets on the routed top (`Port budgets`_).

All SRAM views are typical only and are derated by 10%. Timing and power figures that rest on them are estimates.

The IR analysis is static. Dynamic drop and current density are not judged, and the bump positions are assumed as stated under `Power`_.

The block has a single supply domain and needs no level shifter, isolation or UPF.

ASAP7 has no antenna rules, so the antenna check has nothing to judge. DRC is judged against a stock ASAP7 block, and classes of error that a stock block also shows are accepted.
