Partition interfaces
====================

The block is built as the top ``rsm_top`` with two hardened partitions, ``rsm_tile`` (placed four times as ``u_tile0`` to ``u_tile3``) and ``rsm_reporter`` (``u_reporter``). Every partition input and output is a flop next to its pin, so each path between levels is flop, wire, flop. This page gives the partition ports and the protocols on them. All partition ports are on ``core_clk``.

Common rules
------------

``core_rst_n`` of a partition is a synchronous, active-low reset driven by a flop in the top. The top derives it from its own synchronized core reset through one or more pipeline flops, so a partition enters and leaves reset no earlier than the top's own logic. The partition registers it at its pin before use. The reporter enters and leaves reset four cycles after tile 0 and five cycles after tiles 1 to 3.

Every credit-based link has a sender that keeps a count of free entries at the receiver and a receiver that returns one credit pulse for each entry it frees. The receiver also drives an out-of-reset flag (``*_up``), low while it is in reset and high afterwards, sent on the same pipeline as its credits. After its own reset, the sender holds its count at zero and sends nothing until it has seen the flag low and then high, and only then sets the count to the receiver's full depth. Credits that arrive before that are ignored. Because every credit sent before a reset travels ahead of the flag's fall, a credit of the old epoch can never be added to the new count. A low counts only when it was sampled after the sender's own reset and cannot be left over from an earlier reset, so two resets closer together than the flag's round trip do not arm the count early. The report output stage, whose receiver leaves reset ten cycles after it, counts a low only from the eighth cycle after its reset.

Record bus (top to tile)
------------------------

.. list-table::
   :header-rows: 1

   * - tile port
     - direction
     - width
     - description
   * - ``rec_valid``
     - in
     - 1
     - A beat for this tile.
   * - ``rec_data``, ``rec_keep``, ``rec_last``
     - in
     - 64, 8, 1
     - The shared 73-bit record bus.
   * - ``rec_credit``
     - out
     - 1
     - One beat was read from the 32-beat record buffer.
   * - ``rec_up``
     - out
     - 1
     - The tile is out of reset.

The first beat that a tile receives after reset, and the first after each beat with ``rec_last`` high, is a header beat: ``rec_data[31:0]`` holds the record number, and ``rec_keep`` and ``rec_last`` are zero. The beats of the record follow it unchanged from ``rec_``. A header beat takes a buffer entry and returns a credit but no byte cycle. The distributor starts a record on a tile only when it holds at least 17 credits for it, and sends each later beat of the record when it holds at least one.

List words (tile to reporter)
-----------------------------

.. list-table::
   :header-rows: 1

   * - tile port
     - reporter port
     - width
     - description
   * - ``id_valid``
     - ``tN_valid``
     - 1
     - A word is sent.
   * - ``id_data``
     - ``tN_data``
     - 54
     - The word.
   * - ``id_credit``
     - ``tN_credit``
     - 1
     - The reporter took one word from tile N's queue.
   * - ``id_up``
     - ``tN_up``
     - 1
     - The reporter is out of reset.

.. list-table:: List word
   :header-rows: 1

   * - bits 53:52
     - kind
     - other bits
   * - ``2'b01``
     - list
     - slot *k* (0 to 3) in bits 13k+12:13k, the valid bit in 13k+12 and the ID in 13k+11:13k
   * - ``2'b10``
     - start
     - record number in bits 31:0, bits 51:32 zero
   * - ``2'b11``
     - end
     - record number in bits 31:0, bits 51:32 zero

A tile sends, for each record, a start word ahead of the record's first list word (none for a record with no list word), the record's list words, and one end word. A list word whose slots within the state's ``COUNT`` all have their valid bit at 0 is not sent. The tile's credit count starts at the queue depth, 128 words.

Report words (reporter to top)
------------------------------

.. list-table::
   :header-rows: 1

   * - reporter port
     - direction
     - width
     - description
   * - ``rpt_valid``
     - out
     - 1
     - A report word is sent.
   * - ``rpt_data``
     - out
     - 48
     - Bits 47:12 are bits 63:28 of the block's report word, and bits 11:0 are its bits 11:0.
   * - ``rpt_credit``
     - in
     - 1
     - The top's output stage sent one word on ``rpt_``.
   * - ``rpt_up``
     - in
     - 1
     - The top's output stage is out of reset.

The top's output stage holds 8 words, and the reporter's credit count starts at 8.

Register bus (top to each target)
---------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``reg_req``
     - in
     - 1
     - One-cycle pulse that starts an access.
   * - ``reg_we``
     - in
     - 1
     - With ``reg_req``, the access is a write.
   * - ``reg_addr``
     - in
     - 14 (tile), 13 (reporter)
     - Word address in the target's window, byte address bits 15:2 (tile) or 14:2 (reporter).
   * - ``reg_wdata``
     - in
     - 32
     - Write data.
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid with ``reg_ack``, zero on an error.
   * - ``reg_ack``
     - out
     - 1
     - One-cycle pulse that ends the access.
   * - ``reg_err``
     - out
     - 1
     - With ``reg_ack``, the access failed (SLVERR) and had no effect.
   * - ``reg_idle``
     - out
     - ``LANES``
     - Tile only: bit *l* is ``LANE_IDLE`` bit *l*, registered.

The top keeps ``reg_we``, ``reg_addr`` and ``reg_wdata`` unchanged from ``reg_req`` until ``reg_ack``, and has at most one access open on the whole bus. A target answers every request exactly once, however long it takes, and never answers without a request. A partition in reset answers nothing, and the top ends an access that a core reset catches by itself. For a broadcast table write, the top first checks ``reg_idle`` for the lane in all four tiles, then sends the write to all four at once and waits for all four answers. A lane that is disabled and idle stays so until its ``LANE_EN`` bit is written, which only the same bus can do, so the check still holds when the write arrives.

Test ports
----------

Each partition has ``scan_en`` and two chains, ``scan_in[1:0]`` and ``scan_out[1:0]``. ``scan_en`` is also the test enable of every clock gate. The outputs are tied low in the RTL until scan insertion.
