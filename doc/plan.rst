Design plan
===========

SANTOOR-RSM is a regular-expression set-match reporter for the query offload chip, which carries eight of them for SQL pattern predicates and log filters. Records arrive on a 64-bit AXI4-Stream and are handed whole to four identical match tiles. Each tile steps two DFA lanes in lockstep on one byte per cycle, and each state that a lane enters reports the pattern IDs listed for it. Accepting states list every pattern that ends there, suffixes included. The reporter drops IDs already reported for the same record and sends the rest on a 64-bit valid/ready report stream. Rule tables and control registers are loaded over a 32-bit AXI4-Lite port on a 400 MHz clock.

The block is built in ASAP7 for an 800 MHz core clock as three levels: the top ``rsm_top``, the hardened tile ``rsm_tile`` (placed four times as ``u_tile0`` to ``u_tile3``) and the hardened reporter ``rsm_reporter`` (``u_reporter``). Ports, registers and the behaviour seen at them are specified in *Interface*. The ports and protocols between the levels are specified in *Partition interfaces*.

Throughput
----------

A tile consumes one byte per cycle, and the four tiles together scan 4 bytes per cycle, which is 3.2 GB/s at 800 MHz. The record input can deliver 8 bytes per cycle and is throttled through ``rec_tready``. The conditions under which the full rate holds are listed in *Interface*, section Throughput. Each of them follows from one limit of the design:

- The record bus carries one beat per cycle, header beats included. A record of 16 bytes takes three beats, and four tiles need 0.75 beats per cycle at that length. Shorter records would reach the bus's limit.
- The distributor's skip rule keeps a record waiting at each tile for records of up to 128 bytes.
- A tile sends one list word per byte without a stall.
- The reporter removes repeats at one ID per cycle for each tile, and spends one cycle on each start and end word.
- The report port carries one word per cycle for all four tiles together.

``LANES`` (1 to 3, default 2) sets the number of lanes per tile. Lanes trade rule capacity for area and do not change the scan rate. ``LANES`` stays at 2. The plan's rule was to take the value nearest 21,000 placed cells per tile, but the tile synthesizes to 28,414, 39,427 and 49,056 cells for one to three lanes (run record *Lanes per tile at the first synthesis*), so even one lane is far above that estimate. Two lanes come nearest the specification's locked tile size of 42,000 cells, keep the 44 SRAMs and the rule capacity of the requirements, and are needed for the review's two-lane cases. The tile is therefore about 88% above the architecture's estimate of 21,000 cells, and its outline is derived from the synthesized area under `Sizes and outlines`_.

Data flow
---------

Distributor
~~~~~~~~~~~

The distributor stands in the top's logic band next to the ``rec_`` pins, where the record stream is registered. It numbers records from 0 after a core reset and sends each record whole to one tile. Tiles are taken in round-robin order, and a tile whose record buffer has fewer than 17 free beats is skipped. The threshold is the longest record of the throughput condition (128 bytes in 16 beats) plus its header beat. Without the skip, a strict rotation runs at the rate of the tile that drew the most bytes, which is 1.1 GB/s for records of 128, 16, 16 and 16 bytes repeated.

The record number travels ahead of the record as a header beat and comes back on the tile's start and end words. One 73-bit record bus (data, keep, last) runs to all four tiles, with a valid and a credit line for each tile. Because credits take the place of a ready path, the bus can be pipelined to the far tiles. Each credit counter waits for its receiver's out-of-reset flag after a reset, as given in *Partition interfaces*, section Common rules.

Tile
~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - contents
   * - record buffer
     - 32 beats of 73 bits in flops, written from the record bus. One credit is returned for each beat read, header beats included.
   * - byte unpacker
     - One byte per cycle with first-byte and last-byte flags. Null bytes are skipped at any position, and no bubble is left between records or at a partial last beat.
   * - class map
     - One per lane, 256 entries of 5 bits in flops, with a registered class output.
   * - state loop
     - One per lane. Two transition banks, the next-state select, the start-state and hold selects, and two state registers.
   * - report stage
     - One per lane. A state queue of three entries, the first-visit filter, the report-pointer read and the ID-list reads.
   * - list output
     - A FIFO in flops with one write port per lane, which sends list, start and end words on ``id_`` against credits from the reporter.

The transition table of a lane holds 256 states by 32 classes of 8-bit next states (64 kbit) in two 256x128 banks. Bank A holds bits 3:0 of each next state and bank B holds bits 7:4, 32 classes of 4 bits in each 128-bit row. Both banks are read at the current state in each cycle. Each bank selects its nibble by the registered class in a 32:1 select placed next to its own pins, and the two nibbles form the next state, which goes straight back to both address inputs. This loop is the critical path of the block, and its budget is derived under `Timing`_.

The start-state select (state 0 at a record's first byte) and the hold select (tile stall) sit in the loop. Both are driven by flops so that they settle early. Two registers follow the select. One holds the address presented to the banks and feeds the hold select. The other holds the next state ahead of the start-state select and feeds the report stage, so that a match on a record's last byte is not lost to the next record's start state. Hold delay for the banks' 50 ps hold time is put on the short legs ahead of the select, because a buffer on the shared address net would sit in the loop.

The end of a record is a token that rides on its last byte. It takes a separate cycle only for a record with no byte or whose last beat is all null. Every record, an empty one included, gives one end word with its record number.

The report-pointer memory (128x64) holds two states per word, each with its first list word and ID count. The ID-list memory (256x64) holds four 12-bit IDs per word, each with a valid bit. Each lane has a first-visit filter of 256 flags, cleared when a record's first state reaches the report stage, and a state's list is read and sent only on its first visit in a record. The output is the same without the filter, since the reporter would drop the repeats, but a pattern that matches on every byte would then flood the reporter. The state queue of three entries between the loop and the report stage covers the latency of the stall decision.

Each lane's first list word for a byte enters the list FIFO in the same cycle. Two lanes that enter states of one to four IDs on one byte therefore cost no cycle. A state with more than four IDs needs one more list word for each further four IDs, and the tile stalls one cycle for each word after the first. The words of one byte are kept in lane order, because the reporter sends IDs in the order in which they were first met (*Interface*, section Scanning). Each lane therefore issues its words after those of the lanes below it, and a lane's first word can share a cycle with the last word of the lane below. When two lanes enter such states on one byte, their stalls add up. The stall is decided one cycle ahead from the pointer reads of all lanes together and is registered, so that it reaches the loop from a flop.

The tile also stalls when the FIFO has no room, which happens when the reporter returns no credit. All lanes of a tile stall together, and no state or word is dropped. An empty record buffer leaves the tile idle, which is not a stall.

Each lane has one integrated clock gate (an ICG cell behind a wrapper) for its flops and its four SRAMs. A lane samples its enable bit with a record's first byte and keeps the value until the record's end token. A change of ``LANE_EN`` therefore takes effect at a record boundary. A lane is idle when it holds no record and its state queue and report stage are empty. The gate enable is the OR of these terms, each taken from a flop:

- The tile's reset, which gives the synchronously reset flops their clock edges.
- A register access to the lane, which lets table loads and reads reach a disabled lane.
- The sampled enable together with a valid byte one cycle ahead of the loop, or pending work.

The test enable of each gate is ``scan_en``.

Reporter
~~~~~~~~

Each tile's ``id_`` words enter a small flop skid and are written into that tile's queue, a 128x64 1R1W register file. One credit is returned for each word taken from the queue head. A dedup pipeline for each tile takes one ID per cycle from the queue head.

The accumulation bitmap of a record has one bit for each 12-bit ID, 4,096 bits held in a 64x64 1R1W register file addressed by ID bits 11:6. Two bitmaps per tile alternate by record. Each bitmap has a 64-bit word-valid vector in flops, and a word that is not valid reads as zero. A bitmap is cleared in one cycle by clearing its vector, once the record's last write has left the pipeline. A new ID in a valid word is written with a one-bit write mask. A new ID in a word that is not valid is written as the whole word with only its bit set, because the memory still holds an older record's bits there. An ID that meets a write still in flight to the same bitmap and word is resolved by a bypass from the pipeline, since the register file returns the old word on a read of a word being written.

Each new ID gives one match word, and each end word from the tile gives one end word with the record number and the count of distinct IDs. A round-robin arbiter merges the four tiles' report words into the output register, which sends them to the top's report output stage against credits.

The read clock and the write clock of each register file have a clock gate of their own, enabled by that port's read or write enable, with ``scan_en`` as the test enable. The register file views charge their full clock energy on every edge whether the port is enabled or not, and in the sustained workload the ports are enabled on 3 to 5% of cycles (*Reporter power by group*). A register file keeps its read data between reads with or without the gate, and a write with the enable low does nothing, so the gates change no value that the queue or the dedup uses.

Configuration
~~~~~~~~~~~~~

AXI4-Lite is served in the ``cfg_clk`` domain, one transaction at a time, in the configuration block at the middle of the band. Each transaction becomes one access on the core-side register bus through a request and acknowledge handshake over two-flop synchronizers. Address and data are held stable while the request is up. The register bus master decodes the address map, sends a request pulse to one target (block registers, the reporter or one tile) and waits for its acknowledge. A broadcast table write first checks ``reg_idle`` of the lane in all four tiles and then writes all four at once.

Tables wider than 32 bits are assembled in a staging register in each tile and written when their last part arrives. Tables are accessed only while the lane is disabled and idle.

The core side of the crossing is reset only by the core reset. It samples the request in each cycle. When the request falls while an access is served, it drops that access's response and raises no acknowledge for it. It still waits for the target's answer before it starts the next access, because only one access may be open on the register bus. After its own reset, the configuration side holds its request low for at least four ``cfg_clk`` cycles, which is long enough for the core side's synchronizer to see the fall, and raises a new request only once its synchronized acknowledge is low. An old access can then never complete a new one. A transaction caught by a core reset completes with SLVERR once the core-in-reset flag has reached the configuration side, or with OKAY when the core's acknowledge arrived first (*Interface*, Resets).

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - size (um)
     - per lane
     - per tile
     - reporter
     - total
     - power (mW)
   * - transition banks
     - ``fakeram_256x128``, 1RW
     - 16.72 x 84.0
     - 2
     - 4
     -
     - 16
     - 3.0
   * - report pointers
     - ``fakeram7_128x64``, 1RW
     - 16.72 x 21.6
     - 1
     - 2
     -
     - 8
     - 1.5
   * - ID lists
     - ``fakeram_256x64``, 1RW
     - 16.72 x 42.0
     - 1
     - 2
     -
     - 8
     - 3.0
   * - ID queues
     - ``fakeregfile_128x64``, 1R1W
     - 8.36 x 33.6
     -
     -
     - 4
     - 4
     - 1.5
   * - accumulation bitmaps
     - ``fakeregfile_64x64``, 1R1W
     - 8.36 x 28.0
     -
     -
     - 8
     - 8
     - 1.5

Each memory type has one wrapper, and all 44 macros are instantiated through the wrappers. Each macro has its pins on M4 at its west edge in R0. The views of all five are typical only and sign-off derates them by 10%. Figures that rest on them are estimates. ``fakeram7_128x64`` ships no simulation model and the register files ship models with the wrong ports, so the project has its own models for those three. The power column is the planning figure for each instance and is used for the IR analysis.

Sizes and outlines
------------------

Each partition's outline is derived from its synthesized cell area, grown by the share that its first complete placement added (scan flops, port, repair and hold buffers, taps), plus its macro area, over the utilization target. Utilization counts standard cells, taps and macros over the core area. The core keeps the width set by the macro rows and stands two rows and ten sites inside the outline, so that no supply rail lies on the block's edge.

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - cell area at synthesis (um2)
     - growth at placement
     - macro area (um2)
     - utilization target
     - core area (um2)
     - outline (um)
   * - ``rsm_tile``
     - 39,427
     - 4,829
     - 14%, to 5,514
     - 7,745
     - 52%
     - 25,498
     - 188.03 x 137.70
   * - ``rsm_reporter``
     - 17,573
     - 1,891
     - 20%, to 2,273
     - 2,996
     - 54%
     - 9,758
     - 176.04 x 56.97
   * - ``rsm_top`` own logic
     - 6,260
     - --
     - --
     - 0
     - --
     - --
     - band of 188.03 x 36

The tile's figures come from the run records *Lanes per tile at the first synthesis* and *Tile, first placement*, and its outline from (5,514 + 7,745) / 0.52 = 25,498 um2, which is 506 rows at the core width of 186.95 um. The reporter's come from *Reporter, second placement*: (2,273 + 2,996) / 0.54 = 9,758 um2, or 207 rows at 174.96 um. Its cell count is that of the synthesis behind *Reporter, fourth placement*, whose RTL had grown to 2,137 um2 of cells after the outline was fixed. The top's count is that of *Top, placement on the partitions' views*.

The outlines reached these utilizations:

.. list-table::
   :header-rows: 1

   * - level
     - utilization
     - run record
   * - ``rsm_tile``
     - 51.9%
     - *Tile, second placement*
   * - ``rsm_reporter``
     - 55.9%
     - *Reporter, fourth placement*

The reporter is 1.9 points above its target because its RTL grew after the outline was derived, which is within the floorplan check's 3 points.

The tile synthesizes to 0.122 um2 per cell on average, but to 39,427 cells where the architecture estimated 21,000. About 6,800 of its cells are flops, and nearly all of them load only on an enable. ASAP7 has no flop with an enable, so each such bit costs one or two gates in front of its flop. The record buffer alone is about 2,300 flops with their enable gates and its 32:1 read select. Against the plan's 21,000 cells of 0.162 um2 the tile has 42% more cell area, which made its outline 23.7 um taller than the planned 114 um.

The tile's width follows from its macro row. Each lane places its two banks (2 x 16.72 um) on either side of a loop channel of 30 um and its pointer and list macros (16.72 um wide, 21.6 and 42.0 um high) in a column beside them, which makes 80 um of macro width per lane before halos. Two mirrored lanes with their halos fill 188.03 um. The banks are 84 um high and stand against the north edge of the core, which leaves a strip of about 52 um along the south edge for the record buffer, class maps and list output.

The reporter keeps the planned width of 176.04 um. Its twelve memories stand in six pairs along the north edge, with channels of about 12.4 um between the pin edges of each pair, and the dedup pipelines fill the channels and the rows below them.

Floorplan
---------

The outline is an L around the host DMA block, which takes the northeast quarter. The west leg holds three tiles stacked, with the top's logic band between the lower two. The southeast leg holds the fourth tile against the south edge and the reporter above it, under the notch. The top's flow computes every position from the partitions' LEF outlines (``flow/rsm_top/plan.tcl``) and stops when a channel comes out wider than 12 um. The figures below are those of the top's placement in the flow variant ``fp4`` on the partitions' third routing runs and the reporter's outline of 176.04 x 58.86 um (run record *Top, L outline and south strip, to global routing*), with the reporter where the fifth top run placed it (*Top, fifth routing run*). Coordinates are in um from the block's southwest corner.

.. list-table::
   :header-rows: 1

   * - region
     - x
     - y
     - orientation
   * - south strip
     - 0 to 376.17
     - 0 to 2.16
     -
   * - ``u_tile2``
     - 0 to 188.03
     - 2.16 to 139.86
     - MX
   * - logic band
     - 0 to 188.03
     - 139.86 to 175.86
     -
   * - ``u_tile1``
     - 0 to 188.03
     - 175.86 to 313.56
     - R0
   * - channel south of tile 0
     - 0 to 188.03
     - 313.56 to 325.56
     -
   * - ``u_tile0``
     - 0 to 188.03
     - 325.56 to 463.26
     - R0
   * - ``u_tile3``
     - 188.11 to 376.14
     - 2.16 to 139.86
     - MX
   * - channel north of tile 3
     - 188.11 to 376.14
     - 139.86 to 151.82
     -
   * - channel beside the reporter
     - 188.11 to 200.02 (188.03 to 200.02 beside tile 1)
     - 151.82 to 210.68
     -
   * - ``u_reporter``
     - 200.02 to 376.06
     - 151.82 to 210.68
     - R0
   * - notch band
     - 188.11 to 376.17
     - 210.68 to 218.68
     -
   * - host DMA block (outside the die)
     - 188.11 to 376.17
     - 218.68 to 463.33
     -

The outline follows from the parts. The west leg is the south strip, three tile heights, the band and one channel high (2.16 + 3 x 137.70 + 36 + 12 = 463.26 um). The east leg is the strip, the fourth tile, a channel, the reporter and the notch band (2.16 + 137.70 + 11.96 + 58.86 + 8 = 218.68 um). Tile 3 and the east leg start at x 188.11 um, the first position on the partitions' 48 nm pin pitch that stands at least 40 nm from tile 2, because both tiles draw their M6 straps to their outlines and M6 line ends need 40 nm. The reporter stands as far east as the die allows but no more than 12 um from tile 1's east edge, which puts it 84 nm short of the die's east edge (flush with it, the channel beside it was 12.036 um), and both channels of the east leg are snapped down to the pin pitch; the rows beside the reporter end at its east edge, so nothing stands in that sliver. The south strip carries only the south pins' wires: it has no rows, and M1 to M6 are open in it under the whole of tile 2 and blocked beyond tile 2's east edge, so that any jog a south net makes stays in the strip and not inside tile 2 (windows of 4 um past the pin groups left nets jogging on M6 inside tile 2 just beyond their ends). The buffer of each south pin stands in the first row above tile 2 at the pin's x, so that the net runs straight north on its pin's track. M7 is blocked 1 um inside tile 1's east edge over its whole height and 1 um inside the reporter's west edge, and every routing layer is blocked in the 84 nm between tile 1's east edge and the notch's edge.

The top's router reads a run-time copy of each partition's abstract (``flow/rsm_top/trim_abstract.py``). The abstract obstructs each occupied layer over the whole block, pins included, which left clock pins without an access point, so the copy opens M4 to M6 along each pin edge by the pins' depth (0.5 um). The partition's own wires in that strip, read from its routed database (``flow/rsm_top/strip_shapes.py``), are written back: the wires of each pin's net on M4 to M6 as shapes of that pin, and every other wire, supply strap end and via there as an obstruction, so that the top's router keeps its spacing to them. With the strip shown empty, the top's wires crossed them (spacing markers along tile 1's south edge and shorts between top nets through the reporter's wires at its west pins, in the fourth top run). The die is the L polygon, rounded up to whole sites and rows (bounding box 376.17 x 463.33 um, 174,288 um2 against the goal of 175,000), and the quarter is also closed by routing obstructions on M1 to M9, because the detailed router and the abstract take the bounding box. The L covers about 128,300 um2.

All of a tile's pins are on its south side in R0, and each tile faces the band or a channel with them. Tiles 2 and 3 are mirrored (MX) and face north. The band is the hub. It holds the distributor at its west end next to the ``rec_`` pins, the configuration block and reset synchronizers in its middle, and the report output stage at its east end next to the reporter. The top's flow keeps these three groups and tile 0's pipeline stage in their regions by groups laid after global placement and moved in by detailed placement (run record *Top, third placement*). The reporter takes tile 3's ``id_`` stream on its south side and the other three streams on its west side. Tile 0 is reached over tile 1 on M7, which the tiles leave free, and its repeaters and pipeline flops stand in the channel south of it.

Inside a tile, the lanes take the west and east halves, mirrored. Each lane's two banks stand side by side at the north edge with their pin edges facing each other across the loop channel, in which the next-state select and the state registers are placed. A region over each loop channel guides the global placer there and is removed before detailed placement (run record *Tile, second placement*). The lane's pointer and list macros stand next to the banks with their pins facing the lane's report stage. Macros are flush with the core edges, leaving no short row between a macro and the edge. Their halos leave room for about five hold buffers on each input pin. In the reporter, the three memories of each tile's group stand along the north edge in pairs with their pin edges facing, and the group's dedup pipeline is placed below them.

Plain channels are at most 12 um wide. The band is 36 um and the notch band 8 um high. The table gives the load that each channel and the band carry, counted from the port lists, with the tracks of the widths as built. Horizontal routes use M4 (48 nm pitch) and M6 (64 nm), vertical routes M5 (48 nm) and M7 (64 nm).

.. list-table::
   :header-rows: 1

   * - region
     - signals across it
     - tracks
     - use
   * - band, eastward at x 188
     - about 480 (record bus to tile 3, ``id_`` of three tiles, register bus to tile 3 and the reporter, the reporter's report words)
     - 1,312 on M4 and M6 over 36 um
     - 37%
   * - channel north of tile 3
     - about 160 (record bus and register bus of tile 3)
     - 435 on M4 and M6 over 11.96 um
     - 37%
   * - channel beside the reporter
     - 310 (reporter west-side pins)
     - 434 on M5 and M7 over 11.95 um
     - 71%
   * - tile 1, north to south on M7
     - 224 (all of tile 0's ports)
     - 2,937 over 188.03 um
     - 8%

The channel beside the reporter is the fullest. M3 adds about 330 tracks there, which brings its use to about 40%. The channel south of tile 0 holds a pipeline flop for each of tile 0's functional ports (about 220), which is about 80 um2 of scan flops in 2,256 um2 of rows. In revision B the report stream adds 66 signals to the channel beside the reporter and runs them along the notch band, which has 291 horizontal tracks on M4 and M6. None of these loads has been checked by a router yet, since no level is routed.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - domain
   * - ``core_clk``
     - 800 MHz
     - Records, scanning, reports, the register bus and all partition logic.
   * - ``cfg_clk``
     - 400 MHz, asynchronous to ``core_clk``
     - The AXI4-Lite port and the configuration side of the crossing.
   * - both, in shift mode
     - 100 MHz
     - Scan shift, with ``scan_mode`` at 1 and ``scan_en`` timed as an input.

Both clock pins are on the west edge at the band, and the top's clock tree starts in the band. The top's tree drives the ``core_clk`` pin of each partition, and each partition has its own tree behind it. ``cfg_clk`` is used only in the top.

The signals that cross between the domains are listed below. Each uses a two-flop synchronizer behind the project's wrapper.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - access request, with address and data held
     - ``cfg_clk``
     - ``core_clk``
     - request synchronized, payload stable while the request is up
   * - access acknowledge, with read data and error held
     - ``core_clk``
     - ``cfg_clk``
     - acknowledge synchronized, payload stable while the acknowledge is up
   * - core in reset
     - ``core_clk``
     - ``cfg_clk``
     - level, synchronized
   * - partitions out of reset
     - ``core_clk``
     - ``cfg_clk``
     - level, synchronized

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain. In scan mode (``scan_mode`` at 1) the resets come straight from the pins in capture and are held released in shift (``scan_en`` at 1). Because ASAP7's scan flop has no asynchronous reset, all registers other than the reset synchronizers have a synchronous reset or none. Data registers, the class maps and the record buffer have no reset.

Each partition's ``core_rst_n`` comes from a flop in the top, fed from the top's synchronized core reset through one or more pipeline flops, so a partition enters and leaves reset no earlier than the top's own logic. The partition registers it at its pin.

A synchronized reset is released on a clock edge but asserted at any moment of the cycle, so flops that take it as data can resolve its assertion on different sides of one edge. Within the domain that it resets this lasts one cycle, because every flop there sees the reset at the next edge. Where the disagreement would outlast the edge, one flop samples the reset and the logic takes it from that flop:

.. list-table::
   :header-rows: 1

   * - reset
     - used as data by
     - effect of a split assertion
   * - core reset in the ``cfg_clk`` domain
     - ``core_down`` alone, which gates the AXI4-Lite ready outputs and steers the configuration side
     - none. Without the flop, the transaction state and the request could split, which stops the port until a configuration reset, and the host and the port could disagree on a transfer.
   * - core reset in the ``core_clk`` domain
     - ``partition_reset_n`` alone, which feeds the partitions' reset flops
     - none. Without the flop, one partition could enter reset a cycle before another.
   * - core reset in the ``core_clk`` domain
     - the top's own registers, as a synchronous reset, and the gates of ``rec_tready`` and ``rpt_valid``
     - one cycle. A beat or report word at that edge is lost with the rest of the block's contents, as *Interface* states for the core reset.
   * - configuration reset
     - the configuration side's registers and the gates of the AXI4-Lite outputs
     - one cycle. The transaction in progress is dropped whichever way the edge resolves, as *Interface* states for the configuration reset.

The AXI4-Lite ready outputs therefore fall by the second rising edge of ``cfg_clk`` after the core reset is asserted, and a transfer taken at one of those two edges is answered by the configuration side, which is not in reset. The AXI4-Lite ready outputs stay low until a reset-done flag, formed from every partition's out-of-reset flag, has crossed into the ``cfg_clk`` domain. What each reset does at the ports is specified in *Interface*, section Resets.

Timing
------

All figures hold at the slow corner (SS, 0.63 V, 100 C) with 5% OCV on cells and nets and 10% on the typical-only SRAM views. Hold is also met at the fast corner (FF).

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - ``core_clk``
     - 1,250 ps period, 40 ps setup and 10 ps hold uncertainty
   * - ``cfg_clk``
     - 2,500 ps period, 75 ps setup and 10 ps hold uncertainty
   * - shift mode
     - 10 ns period on both clocks, 2.5 ns outside each way at all ports
   * - ``rec_`` ports
     - 500 ps outside each way, registered in the band next to the pins
   * - ``rpt_`` ports
     - 560 ps outside each way, registered in the report output stage
   * - ``axil_`` ports
     - 1,000 ps outside each way, registered in the configuration block
   * - partition ports
     - 600 ps outside each way
   * - crossings
     - ``set_max_delay -ignore_clock_latency`` of at most 1,250 ps, with ``set_false_path -hold``
   * - placed timing before routing
     - setup WNS no worse than -62 ps (5% of the period), scan flops, clock gates, OCV and uncertainty in

Port budgets count from the mean clock arrival at the registers. The time left inside the block at a port is the period less the outside budget and the setup uncertainty. For the ``rec_`` ports it is 1,250 - 500 - 40 = 710 ps, for the ``rpt_`` ports 650 ps and for the ``axil_`` ports 2,500 - 1,000 - 75 = 1,425 ps. Revision B leaves 525 ps at the ``rec_`` and ``rpt_`` ports.

Both partitions are routed, with +131 ps (tile) and +321 ps (reporter) of setup slack at sign-off (*Tile, detailed routing to the final database*, *Reporter, detailed routing to the final database*). The top has a clock tree balanced against the partitions' views and reaches global routing with +41.3 ps (*Top, routing*), but is not yet routed. The ``rec_`` and ``rpt_`` inputs go straight into flops at their pins (see `Revision B`_).

State loop
~~~~~~~~~~

The loop starts and ends at the bank pins. The SRAM views give 218 ps from clock to output and 50 ps of setup, which are 240 ps and 55 ps after the 10% derate. The derated time left for the class select, the start-state and hold selects and the wires is 1,250 - 40 - 240 - 55 = 915 ps. With the 5% late derate on cells and nets, that is about 870 ps of delay before derating. This figure rests on typical-only SRAM views and is an estimate. At the tile's second placement the loop kept 318 ps of slack at SS with ideal clocks, after eleven stages of select and hold logic and two placement buffers that drive the address to both banks (*Tile, second placement*).

The short legs into the bank address pins need hold delay at FF. A flop, the select and the address wire are estimated to reach the pins about 46 ps after the clock, against 50 ps of bank hold time and 10 ps of uncertainty. The missing 14 ps and the repair margin are added on the legs ahead of the select. Added on the shared address net, the same repair would cost 70 to 140 ps of loop delay at SS. No hold repair against a clock tree has been run yet, so where the repair lands and what it costs the loop is not measured.

Partition budgets
~~~~~~~~~~~~~~~~~

Each partition input and output is a flop next to its pin, and a path between levels is flop, wire, flop in one cycle of 1,250 - 40 = 1,210 ps (the period less setup uncertainty). Each partition is given 600 ps outside each way, counted from the mean clock arrival at its registers. This leaves 610 ps inside for the leg between a pin and its port flop, far more than a flop next to its pin needs. The structure keeps the legs short, and the budget only bounds them.

For a path from partition A to partition B, A's output budget covers the top's route and B's input leg, and B's input budget covers A's output leg and the top's route. Both hold when the top's route takes no more than 600 ps less the longer of the two legs. The longest legs measured at placement are listed below, and the top's route may take what they leave.

.. list-table::
   :header-rows: 1

   * - partition
     - input pin to flop (ps)
     - flop to output pin (ps)
     - run record
   * - ``rsm_tile``
     - 176 (``reg_wdata``)
     - 264 (``id_data``)
     - *Tile, second placement*
   * - ``rsm_reporter``
     - 162 (``t2_data``)
     - 324 (``t3_up``)
     - *Reporter, fourth placement*

A tile's ``id_`` words to the reporter therefore leave the top's route about 600 - 264 = 336 ps, and the reporter's outputs (its report words and the ``tN_credit`` and ``tN_up`` lines to the tiles) about 600 - 324 = 276 ps. These are placement estimates with ideal clocks, so the clock tree's skew at the port flops and the routed wires will change them.

The top's route is timed on the real path with the partitions' timing models, and flat timing across the levels is checked by a project script, because sign-off at the top does not see the paths inside a partition. That script has not been written yet. The clock tree must bring the port registers of each partition close to their mean arrival, which sign-off checks at each level.

Test
----

Scan shift runs at 100 MHz. In the shift mode ``scan_en`` is timed as an input with the 2.5 ns shift budget at every scan flop's SE pin and every clock gate's test enable, setup at SS and hold at FF, and ``scan_mode`` is held at 1. The tester keeps both reset pins released during shift and the turns of ``scan_en``, so the synchronizers' test bypass holds the internal resets released in that mode. Each partition has two chains and the top has one chain per clock domain, twelve in all. The scan ports are declared in the RTL with their outputs tied low, and the flops are swapped to scan flops and stitched by location after global placement. No chain ends on a synchronizer's first stage. The port numbering of the chains is given in *Interface*, section Test. The floorplan check traced two chains of 3,414 and 3,413 flops in the placed tile (*Tile, second placement*) and two of 1,375 and 1,374 in the placed reporter (*Reporter, fourth placement*). The scan shift simulation shifts a pattern through every chain of each level (*Project checks*).

The function is verified by a self-checking testbench on ``rsm_top``, written from *Interface* and checked against a reference model. Its runs, the sign-off runs made so far and the checks still planned are described in *Verification*, and the review findings that each covers in *Design review*.

Power
-----

Tiles and the reporter route signals up to M6 and carry their power straps on M5 and M6, with block power pins on M6. The top routes signals up to M7 and uses M7 straps sparingly, so that signals can cross the tiles on M7. M8 and M9 carry the top's mesh.

The supplies come from the chip's bump array, taken to place one VDD and one VSS bump in every 50 um square over the block, each landing on a 16 um pad. Over the L's 127,100 um2 that is about 51 bumps of each net. The top's IR analysis is fed at points along the M9 straps under each pad, not at one point per bump. The top's M7 straps over the partitions are at most 50 um apart for each net, and each partition's own IR analysis is fed at those positions on its M6 straps, so that the two analyses together cover the whole path.

The static drop limit of 3% per rail is shared as 2% for the top and 1% for each partition, because the drops of the two levels add. Macro power is taken as 3 mW for each 256x128 and 256x64 macro and 1.5 mW for each smaller macro.

.. list-table::
   :header-rows: 1

   * - level
     - macro power
     - area
     - macro power density
   * - ``rsm_tile``
     - 21 mW
     - 25,891 um2
     - 0.81 W/mm2
   * - ``rsm_reporter``
     - 18 mW
     - 10,029 um2
     - 1.79 W/mm2
   * - block
     - 102 mW
     - 127,100 um2
     - 0.80 W/mm2

The top's straps are densest over the reporter, which draws the highest density. The 50 um limit on the M7 straps comes from the drop along a partition's M6 straps, which grows with the square of the distance between feed points. Fed 94 um apart, a tile's straps were estimated at a 2.1% drop. At 50 um the same estimate gives 2.1% x (50 / 94)^2 = 0.6%, within the partition's 1%. The areas are the outlines as built. Cell power has not been analysed yet, so these figures cover the macros only, and no IR analysis has been run at any level.

Revision B
----------

The chip top's revised floorplan sets the record interface to 685 ps each way and moves the report stream to the edge under the notch (y 218.68 um, x 188.11 to 376.17 um in the outline as built), also at 685 ps each way. All other pins stay. Revision B is taken by ECO on the routed base under these rules:

- No clock cell is changed.
- The tiles are untouched.
- No cycle is added.
- At most 3% of the reporter's and of the top's cells are added or moved (about 530 of the reporter's 17,675 placed cells and about 190 of the top's 6,260).

The base is built for it. The report output stage stands at the band's east end, where both the south pins and the notch-edge pins are within reach. The channel beside the reporter and the notch band carry the new route, and the top's flow places clusters of spare cells in the band and the notch band after global placement. The ``rec_`` and ``rpt_`` port paths meet 685 ps in the base, so that the ECO moves pins and buffers only. ``rpt_valid`` takes its reset gate from a reset synchronizer of the report output stage's own, beside the pins. The revision B port check (``scripts/check_revb_ports.tcl``) passes at the top's placement and global routing (*Top, placement with its scan chains*, *Top, routing*).

The die is the L polygon, so the notch edge is an edge of the block. The top's pin script places every pin itself, since the pin placer stops on the L.

The frozen design's RTL and scripts stay as they are, so that the base database can always be rebuilt. The ECO is a script on the routed base database (``flow/rsm_top/eco_revb.tcl``, ``make revb-top``), and needs no RTL change. Revision B has its own constraints and sign-off configuration with the same limits, a frozen table and its own port targets (*Integration notes*, section Revision B changes).

Spare cells
-----------

The top's spare set is nine clusters of four BUFx4, two BUFx2, two INVx2, two NAND2x1, two NOR2x1 and one AO22x1 each, with a tie cell. The set holds no flop, and the partitions hold no spares at all, so a change that needs state, or one inside a tile or the reporter, cannot be taken in metal. Adding spares of either kind is a change of the base layers.

``STATUS`` bit 2 (``REPORT_STALL``) was first taken in metal on the release 1.0 layout of both revisions, with four spares of cluster 2. The RTL and the layout now carry it, so that form is kept only as a record: ``eco/eco1.mk`` with the patches in ``eco/`` and the scripts that it names (``flow/rsm_top/eco_status.tcl``, ``scripts/check_metal_only.py``, ``scripts/clock_neighbours.tcl``), which run at commit f32e17b, and the configurations ``signoff/rsm_top_eco1.toml`` and ``signoff/rsm_top_revb_eco1.toml``. Neither ``make signoff`` nor CI runs them.
