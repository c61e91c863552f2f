Interface
=========

SANTOOR-RSM scans records for a set of regular expressions and reports, for each record, every pattern that matched, once. Records arrive on a 64-bit AXI4-Stream (``rec_``), reports leave on a 64-bit valid/ready stream (``rpt_``), and the rule tables and control registers are written over a 32-bit AXI4-Lite port (``axil_``). This page gives what is seen at those ports and registers. A testbench that follows it needs nothing else.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - 800 MHz. Records, scanning, reports and the register targets.
   * - ``core_rst_n``
     - in
     - Active low, asserted asynchronously, released through a two-stage synchronizer on ``core_clk``.
   * - ``cfg_clk``
     - in
     - 400 MHz, asynchronous to ``core_clk``. The AXI4-Lite port.
   * - ``cfg_rst_n``
     - in
     - Active low, asserted asynchronously, released through a two-stage synchronizer on ``cfg_clk``.

Either reset can be asserted alone at any time. Its effects are given under `Resets`_.

Record stream
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``rec_tvalid``
     - in
     - A beat is offered.
   * - ``rec_tready``
     - out
     - The beat is accepted in a cycle with both high.
   * - ``rec_tdata[63:0]``
     - in
     - Byte *i* of the beat is ``rec_tdata[8i+7:8i]``.
   * - ``rec_tkeep[7:0]``
     - in
     - Byte *i* is part of the record when ``rec_tkeep[i]`` is 1. Bytes with ``rec_tkeep[i]`` at 0 are null bytes and are skipped, at any position.
   * - ``rec_tlast``
     - in
     - The beat is the last of its record.

A record is the sequence of beats up to and including one with ``rec_tlast`` high. Its bytes are scanned in beat order and, within a beat, from byte 0 to byte 7. A record may hold no byte at all (a single beat with ``rec_tkeep`` zero and ``rec_tlast`` high, say), and its beats may be wholly or partly null. Every record gives exactly one end word, an empty one included.

Records are numbered from 0 after a core reset in the order in which their first beats are accepted. Numbers wrap at 2^32. Each record is scanned whole by one of the four tiles, chosen in round-robin order, with a tile skipped while its record buffer has fewer than 17 free beats. The report words of a record carry the number of that tile in their tile field. Which tile takes a record depends on timing and is not part of this interface.

``rec_tready`` is low while the core is in reset and while the distributor is disabled (``CTRL.DIST_EN`` at 0). The distributor is disabled after a core reset. When ``DIST_EN`` is cleared, the distributor accepts the rest of the record that it has started and then stops at the record boundary. The source must restart at a record boundary before the distributor is enabled after a core reset. A source that cannot do so can set ``CTRL.ALIGN`` together with ``DIST_EN``. The distributor then accepts and discards beats up to and including the next beat with ``rec_tlast`` high, and numbers the records after it from 0. Clearing ``DIST_EN`` ends a discard, and clearing ``ALIGN`` alone does not. A discard restarts the numbering at 0 even without a core reset, so software first waits for the end words of the records already taken.

Scanning
--------

Each tile steps ``LANES`` DFA lanes (2 in this build) in lockstep on the same bytes. Each lane has its own tables and its own enable, and works as follows for each record.

1. The lane starts in state 0 at the record's first byte.
2. For each byte *b* in order, the lane maps *b* to a class ``c = CLASS[b]`` (5 bits) and enters the state ``s' = NEXT[s][c]`` (8 bits).
3. Every state that the lane enters after a byte reports the pattern IDs listed for it: ``COUNT[s']`` IDs, read from the ID list starting at list word ``FIRST[s']`` and wrapping from word 255 to word 0, four IDs a word, valid slots only. State 0 at the start is entered by no byte and reports nothing.

The report stream carries, for each record, every distinct ID that any enabled lane reported, once, in the order in which the IDs were first met. The order of first meeting is by byte, then by lane number, then by list order within the state's list. A lane takes part in a record when its enable bit was 1 at the record's first byte. Changing ``LANE_EN`` in the middle of a record takes effect at the next record. A lane that does not take part reports nothing for that record.

IDs are 12 bits. A state may list up to 1,024 IDs (256 list words). A list word whose slot has its valid bit at 0 contributes nothing from that slot. A state whose ``COUNT`` is larger than the valid slots in its list words reports only the valid ones.

Report stream
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``rpt_valid``
     - out
     - A report word is offered. Low during a core reset.
   * - ``rpt_ready``
     - in
     - The word is taken in a cycle with both high. Once offered, a word and ``rpt_valid`` stay unchanged until taken.
   * - ``rpt_data[63:0]``
     - out
     - The report word.

.. list-table:: Report word
   :header-rows: 1

   * - bits
     - match word
     - end word
   * - 63:62
     - ``2'b01``
     - ``2'b10``
   * - 61:60
     - tile
     - tile
   * - 59:28
     - record number
     - record number
   * - 27:12
     - zero
     - zero
   * - 11:0
     - pattern ID
     - number of distinct IDs, saturating at 4095

Each record gives one match word for each distinct ID and then one end word. The match words of a record leave in the order given under `Scanning`_, and its end word after them. Words of different records may interleave, and the order between records, on one tile or on different tiles, is free.

``rpt_ready`` may be held low for any time. Words are then held inside the block, and once the block's queues are full the tiles stall and ``rec_tready`` falls. No word is lost or repeated.

Throughput
----------

The block scans 3.2 GB/s (four bytes per ``core_clk`` cycle) while all of these hold:

- records are 16 to 128 bytes long, in any mix, in beats that are full but for the last;
- no state is entered with more than four IDs;
- ``rpt_ready`` is high;
- for each tile, the IDs sent from the tile to the reporter plus two words per record (start and end) average less than one per cycle, where a state's IDs are sent at most once per record and lane;
- the match and end words of all four tiles together average less than one per cycle.

Each average holds over every span of 32 cycles.

A state entered with more than four IDs stalls its tile for one cycle for each list word after the first. When two lanes enter such states on one byte, their stalls add up. A state costs its stall only on its first entry in a record, because its IDs are sent only then. Two lanes that enter states with four or fewer IDs each on the same byte do not stall the tile. Rule sets and records outside these conditions are scanned correctly at a lower rate.

AXI4-Lite port
--------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[19:0]``
     - in, out, in
     - Write address, a byte address. Bits 1:0 are ignored.
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``
     - in, out, in, in
     - Write data.
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``
     - out, in, out
     - Write response: ``2'b00`` OKAY or ``2'b10`` SLVERR.
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr[19:0]``
     - in, out, in
     - Read address, a byte address. Bits 1:0 are ignored.
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``
     - out, in, out, out
     - Read data and response. Read data is zero with SLVERR.

The port serves one transaction at a time. A write is taken when both ``axil_awvalid`` and ``axil_wvalid`` are high, and ``axil_awready`` and ``axil_wready`` rise together for one cycle. When a write and a read are both waiting, the write is served first. A new transaction is taken only after the response of the last one has been accepted.

The ready outputs are low from the assertion of ``cfg_rst_n``, and from the second rising edge of ``cfg_clk`` after the assertion of ``core_rst_n`` at the latest. A transaction taken at the first or second of those edges is answered SLVERR. The ready outputs rise again once the core side has left reset, which the configuration side learns through a synchronizer. This takes at most 30 ``cfg_clk`` cycles after the later of the two resets ends.

A write whose ``axil_wstrb`` is not ``4'b1111`` has no effect and answers SLVERR.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - byte address
     - target
   * - ``0x00000`` to ``0x07FFF``
     - block registers
   * - ``0x08000`` to ``0x0FFFF``
     - reporter registers
   * - ``0x10000`` + ``0x10000`` x *t*, *t* = 0 to 3
     - tile *t*, 64 KB each
   * - ``0x80000`` to ``0x8FFFF``
     - broadcast to all four tiles, writes only
   * - all other addresses
     - unmapped: SLVERR, no effect, read data zero

In every window, an offset that is not listed, and a write to a read-only register (``LANE_IDLE`` and all reporter registers included), answer SLVERR with no effect and read data zero.

Block registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - ``0x0000``
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``DIST_EN``, distributor enable. Bit 1 ``ALIGN``, discard up to the next record boundary when enabled. ``ALIGN`` keeps its written value. It acts only in a write that sets ``DIST_EN`` while ``STATUS`` bit 0 reads 0, and is ignored otherwise. Other bits read 0.
   * - ``0x0004``
     - ``STATUS``
     - RO
     - --
     - bit 0 distributor running, which is 1 while ``DIST_EN`` is 1 and while a record is still being accepted after it was cleared. Bit 1 discarding for ``ALIGN``. Bit 2 ``REPORT_STALL`` (below). Bits 7:4 tiles out of reset. Bit 8 reporter out of reset. Other bits read 0.
   * - ``0x0008``
     - ``RECORDS``
     - RO
     - 0
     - Number that the next record will get.

STATUS bit 2
^^^^^^^^^^^^

Bit 2 ``REPORT_STALL`` shows that the report stream holds the block back. A report word is stalled in a ``core_clk`` cycle when ``rpt_valid`` is high and ``rpt_ready`` is low at that cycle's rising edge. The block registers sample the bit in one ``core_clk`` cycle while they serve the read. The read crosses into ``core_clk`` through a synchronizer, so software cannot know which cycle that is, and the bit is defined over the read's window. The window holds every ``core_clk`` rising edge from the ``cfg_clk`` edge at which the read address is accepted (``axil_arvalid`` and ``axil_arready`` high) to the ``cfg_clk`` edge at which ``axil_rvalid`` rises, both included.

.. list-table::
   :header-rows: 1

   * - report stream over the window
     - bit 2 reads
   * - a word stalled at every edge
     - 1
   * - no word stalled at any edge (every word taken at once, or ``rpt_valid`` low)
     - 0
   * - a word stalled at some edges and not at others
     - 0 or 1

``rpt_valid`` is low from a core reset until the reporter has sent a word, so a read in the first cycles after a core reset ends reads bit 2 as 0.

Reporter registers
~~~~~~~~~~~~~~~~~~

All reporter registers are read-only, and counts wrap at 2^32. A word is counted when the reporter passes it to the top's output stage, which holds up to 8 words not yet taken at ``rpt_``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - reset
     - fields
   * - ``0x000`` + 8 x *t*
     - ``MATCH_WORDS``\ *t*
     - 0
     - Match words sent for tile *t*.
   * - ``0x004`` + 8 x *t*
     - ``END_WORDS``\ *t*
     - 0
     - End words sent for tile *t*.
   * - ``0x040``
     - ``QUEUE_LEVELS``
     - 0
     - Bits 8t+7:8t, words in tile *t*'s queue, 0 to 128.

Tile registers and tables
~~~~~~~~~~~~~~~~~~~~~~~~~

Offsets are within a tile's 64 KB window. Lane *l* (0 to ``LANES``-1) has its tables at *l* x ``0x4000``. Offsets of lanes that the build lacks are unmapped.

.. list-table::
   :header-rows: 1

   * - offset in the lane
     - table
     - entry
     - format of the 32-bit word
   * - ``0x0000`` + 4 x *b*
     - ``CLASS``
     - byte value *b*, 0 to 255
     - bits 4:0 class. Other bits read 0 and are ignored.
   * - ``0x0800`` + 4 x *s*
     - ``POINTER``
     - state *s*, 0 to 255
     - bits 7:0 ``FIRST``, bits 18:8 ``COUNT`` (0 to 1,024). Bits 31:19 are stored and have no effect.
   * - ``0x1000`` + 8 x *w* + 4 x *h*
     - ``LIST``
     - list word *w*, 0 to 255, half *h*
     - two slots, slot 2h in bits 15:0 and slot 2h+1 in bits 31:16. A slot holds the ID in bits 11:0 and its valid bit in bit 15. Bits 14:12 are stored and have no effect.
   * - ``0x2000`` + 32 x *s* + 4 x *k*
     - ``NEXT``
     - state *s*, classes 4k to 4k+3
     - byte *j* (bits 8j+7:8j) is ``NEXT[s][4k+j]``.

.. list-table::
   :header-rows: 1

   * - offset in the tile
     - name
     - access
     - reset
     - fields
   * - ``0xF000``
     - ``LANE_EN``
     - RW
     - 0
     - bit *l*, lane *l* enabled. Other bits read 0.
   * - ``0xF004``
     - ``LANE_IDLE``
     - RO
     - --
     - bit *l*, lane *l* disabled and idle.

Class maps are held in flops and the other tables in SRAM. All tables keep their contents through either reset, and their contents after power-up are undefined.

A table entry can be written and read only while its lane is disabled and idle, which ``LANE_IDLE`` shows. A lane is idle when it holds no part of a record and has no report pending. Any access to a table of a lane that is not disabled and idle answers SLVERR and has no effect.

Three tables have words wider than 32 bits, and a tile assembles them in one staging register shared by all its lanes and tables. A write to a part that is not the last is kept in the staging register and changes no table. A write to the last part writes the whole word from the staging register and the written part.

.. list-table::
   :header-rows: 1

   * - table
     - memory word
     - parts, last part last
   * - ``POINTER``
     - states 2m and 2m+1
     - state 2m, then state 2m+1
   * - ``LIST``
     - list word *w*
     - half 0, then half 1
   * - ``NEXT``
     - state *s*, all 32 classes
     - *k* = 0 to 6, then *k* = 7

A part that was not written since the last commit keeps the staging value from the write before, whatever table, lane or entry that was for. Software must write every part of a word before its last part. Reads need no staging and may be made in any order.

Broadcast
~~~~~~~~~

A write at ``0x80000`` + *offset* writes *offset* in all four tiles. A write to ``LANE_EN`` always takes effect in all four. A write to a table takes effect only when that lane is disabled and idle in all four tiles, and otherwise answers SLVERR and has no effect in any tile. A read in the broadcast window answers SLVERR.

Resets
------

**Core reset.** All records in the block and all report words not yet taken are lost. ``rec_tready`` and ``rpt_valid`` are low from the assertion of ``core_rst_n`` until the block is out of reset. The AXI4-Lite ready outputs are low from the second rising edge of ``cfg_clk`` after the assertion at the latest, and stay low until every partition has left reset. Record numbers restart at 0. ``CTRL``, ``LANE_EN`` and the reporter counts return to 0, so the distributor and every lane are disabled until software enables them again. The tables keep their contents. An AXI4-Lite transaction in progress when the core reset is asserted completes with SLVERR, or with OKAY when the core served it before the reset. An OKAY response rises within three ``cfg_clk`` cycles of the assertion, carries the access's read data, and means that a write took effect before the reset. A table write answered SLVERR may or may not have taken effect.

**Configuration reset.** The AXI4-Lite port drops any transaction in progress, with no response, and its ready outputs are low until it is out of reset. A register access that had reached the core is completed there, and its effect stands, but its response is dropped. Records and reports are not affected. After the configuration side leaves reset, the first transaction is served normally, even when the core is still completing the dropped access.

Each reset, asserted for any length of time including one cycle, is followed by a working block with no leftover effect beyond those stated here. Transactions and beats offered in the first cycle after either reset ends are served once the ready outputs rise.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI4-Lite write and read waiting in the same cycle
     - The write is served first.
   * - ``LANE_EN`` written while the lane is mid-record
     - The record in progress is scanned with the enable it had at its first byte.
   * - Table access while the lane is disabled but still finishing a record
     - SLVERR, no effect. Software polls ``LANE_IDLE``.
   * - Broadcast table write while one tile's lane is not idle
     - SLVERR, no tile written.
   * - Staging register written for one word and committed for another
     - The committed word takes the staging parts as they stand.
   * - ``DIST_EN`` cleared in mid-record
     - The record is finished, then the distributor stops.
   * - The same ID reported by both lanes on one byte, or by two states of one record
     - One match word, at its first meeting.
   * - Report words of two tiles ready in the same cycle
     - The order is free.
   * - A state entered again later in the same record
     - Its IDs are not reported again.

Test
----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_mode``
     - in
     - Test mode: resets come straight from the reset pins while ``scan_en`` is 0, and are held released while it is 1. Held at 0 in functional operation.
   * - ``scan_in[11:0]``
     - in
     - Chain inputs. Chains 0 and 1 are the block's own ``core_clk`` and ``cfg_clk`` chains, chains 2 to 9 are two for each tile, and chains 10 and 11 are the reporter's.
   * - ``scan_out[11:0]``
     - out
     - Chain outputs. Scan flip-flops invert, so a chain may give its pattern inverted.
