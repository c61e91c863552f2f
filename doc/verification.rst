Verification
============

The function of SANTOOR-RSM is verified at the ports of ``rsm_top`` by a self-checking testbench, which compares every report word with a reference model. The sign-off command judges the testbench runs, their line and branch coverage and the mutants that they catch. The physical design is checked at each level on its placed database. Every figure below names the run that gave it. The review findings that each run covers are listed in *Design review*.

Reference model
---------------

The model (``model/rsm_model.py``) compiles rule sets into DFA tables and class maps, lays them out in the register formats of *Interface* and scans records with each lane mask. For every record it gives the expected match IDs in first-met order, the end count and the stall cycles of a record scanned alone. ``python3 model/make_cases.py`` writes these as the testbench's inputs in ``tests/cases``, which are generated files and are not edited by hand.

The generator also compares the literal-pattern DFA with a plain substring search over the same records. That comparison was seen to fail when one pattern of the DFA was shortened.

.. list-table::
   :header-rows: 1

   * - rule set
     - contents
   * - ``w``
     - An Aho-Corasick DFA of literal patterns in lane 0 and a token DFA over digits, letters and spaces in lane 1.
   * - ``s``
     - Each of 32 byte classes enters a state of its own in both lanes, with ID lists of chosen lengths.
   * - ``big``
     - IDs 0 to 2,047, 1,024 in one state of each lane, a state of each lane that lists the same 1,024 again, and states whose count ends inside a list word with valid slots after it.
   * - ``big_high``
     - The same with IDs 2,048 to 4,095.
   * - ``chain``
     - A chain of 96 states in each lane, stepped by the same byte value, on which one lane lists one of four IDs and the other a slot whose valid bit is 0.
   * - ``v``
     - All 256 states in both lanes, four IDs per state in lane 0 and six in lane 1, so every first entry stalls the tile for one cycle.

Testbench
---------

``tb/rsm_tb.sv`` is built with ``verilator --binary --timing``. It drives ``rsm_top`` only through its ports and loads the rules of each run by broadcast writes, since table contents are undefined after power-up. Every input, resets included, changes at the falling edge of its own clock and every output is read at the rising edge, so that no flop sees an input change at its own edge in Verilator or in a zero-delay netlist run. The scan inputs are held at 0.

The scoreboard groups report words by record number. Each record must give exactly its expected IDs, once each and in first-met order, then one end word with the right count, all from the same tile. Words of different records may interleave. At the ports the testbench also checks that a report word holds until it is taken, that ``rec_tready``, ``rpt_valid`` and the AXI4-Lite ready outputs are low in reset and fall with the reset pin rather than through its synchronizer, and that no AXI4-Lite response comes without a transaction. Every run ends by reading and comparing the reporter's word counts, ``RECORDS`` and ``QUEUE_LEVELS``. A watchdog stops a run after 2 ms of simulated time (4 ms in the numbers run).

Runs
----

The twelve sign-off runs are selected by plusargs. All twelve passed in ``signoff run signoff/rsm_top.toml --only lock,design,bench,coverage,mutants`` on the RTL of commit 5d9c7c0 and the testbench and cases of commit d023736, with 9.8 s of simulation together (3.6 s of it in the stalls run).

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
     - result
   * - ``test=workload``
     - Rule set ``w`` on 1,384 records of 16 to 128 bytes: the 128, 16, 16, 16 pattern, a random mix with every-byte matches and states of two to four IDs, and records that need 0.89, 1.4 and 3 report words a cycle at the full rate. Gives ``bench_scan_mbps``.
     - pass
   * - ``test=stalls``
     - Records sent alone on an idle block, each of which must end exactly its byte count plus its stall cycles after its first beat, plus a delay of its tile that the first four records measure. Long lists in lane 0, in lane 1 and in both lanes on one byte, mixed multi-ID records, and rule set ``v`` with every state entered on 127 bytes in a row in both lanes.
     - pass
   * - ``test=backpressure``
     - Rule set ``chain`` on records that need 0.9 of each tile's dedup rate and 0.28 report words a cycle, which must scan at 3,200 MB/s. Then ``rpt_ready`` held low until the input stops, then random, with ``QUEUE_LEVELS`` checked, and records of eight IDs a byte that drive every tile past the dedup rate.
     - pass
   * - ``test=tables``
     - Readback of every table type in all four tiles, staging order, broadcast writes, a broadcast refused while one tile's lane holds a record, and the SLVERR cases.
     - pass
   * - ``test=core_reset``
     - Core resets in mid-traffic, mid-read and mid-write, one-cycle core resets with ``rpt_ready`` low, and an access and a beat in the first cycle after the reset.
     - pass
   * - ``test=cfg_reset``
     - One-cycle configuration resets with a table read in flight, each followed at once by a write that must be answered OKAY and read back, and a long configuration reset in mid-write.
     - pass
   * - ``test=lanes``
     - A table load right after reset, ``LANE_EN`` changed in mid-record both ways, and records after idle gaps.
     - pass
   * - ``test=framing``
     - Empty records, trailing null beats, null bytes inside beats, partial last beats, and a match on a record's last byte with and without a stall on the next first byte.
     - pass
   * - ``test=dedup``
     - IDs 5 and 7 of one bitmap word in every order across records that reuse a bitmap, counts that end inside a list word, 2,048 distinct IDs in one record, and every ID of 0 to 4,095 met twice in one record, on both bitmaps of every tile.
     - pass
   * - ``test=align``
     - A core reset while the source holds the rest of a record, then ``CTRL.ALIGN``, and ``ALIGN`` set at a record boundary.
     - pass
   * - ``test=random``, seeds 1 and 2
     - 300 records each with random null bytes, source gaps, ``rpt_ready`` patterns and lane masks.
     - pass

The core_reset run fails unless some core reset found ``rec_tready``, ``rpt_valid`` and an AXI4-Lite ready output high, and the cfg_reset run fails unless some configuration reset found an AXI4-Lite ready output high, so that the checks at the reset pin cannot pass on outputs that were already low.

The sign-off runs number at most 1,384 records after a core reset, so bits 11 to 31 of the record number are 0 in every word that they check. A thirteenth run, ``test=numbers``, sets bits 11 to 20 as well. It sends 2^20 empty records with every lane disabled, each of which must end exactly once with a count of 0, and then the framing records, numbered from 2^20, with ``rpt_ready`` random. Each record takes two cycles of the record bus at the least (its header beat and its own beat), so the run takes 2.1 million cycles and 12 to 15 s, more than the twelve sign-off runs together. It is therefore started by hand and is not among them. It passed on commit 277453f and again on the testbench of commit d023736, and failed on copies of the report output stage whose first output register never drives ``rpt_data`` bit 48 or bit 47. Bits 21 to 31 are not checked by any run.

The end count cannot reach its saturation value of 4,095 through the ports, because two lanes list at most 2,048 distinct IDs. Saturation is therefore not checked.

Scan rate
---------

The workload run prints ``FIGURE scan_mbps``, which the sign-off command reports as ``bench_scan_mbps``. It must reach 3,200 MB/s. The rate is taken for each tile from its end words, because the record buffers fill differently at the two ends of any window taken at the input. A tile that never idles ends each record exactly that record's byte count of cycles after the one before. The testbench takes each end cycle less the tile's running byte count, at its smallest over the first and over the last eight records of the window, and divides the bytes between those two records by the cycles between them. The four tiles' rates are added. Input-side rates are printed for comparison, and over the report port limit the input-side rate is used, because it falls far below 3,200 MB/s once the queues are full.

.. list-table::
   :header-rows: 1

   * - figure
     - section of the workload run
     - bar
     - result (MB/s)
   * - ``bench_scan_mbps``
     - 128, 16, 16, 16 pattern and random mix, from end words
     - at least 3,200
     - 3,200
   * - ``bench_scan_mbps_input_pattern``
     - the pattern, at the input
     - --
     - 3,206
   * - ``bench_scan_mbps_input_mix``
     - the random mix, at the input
     - --
     - 3,203
   * - ``bench_scan_mbps_under_report_limit``
     - 0.89 report words a cycle, from end words over sixteen records
     - at least 3,200
     - 3,200
   * - ``bench_scan_mbps_over_report_limit``
     - 1.4 report words a cycle, at the input
     - below 3,200
     - 2,557
   * - ``bench_scan_mbps_report_bound``
     - 3 report words a cycle, at the input
     - below 3,200
     - 1,030

The figures come from the same sign-off run, on the RTL of commit 5d9c7c0. The two sections over the report port limit must run slower than the full rate, because the report port carries one word per cycle. A section at 1.15 words a cycle put into the under-limit window made the run fail its rate check, which shows that the check can fail.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - bar
     - result
     - run
   * - line coverage
     - at least 90%
     - 99.4%
     - ``signoff run signoff/rsm_top.toml --only lock,design,bench,coverage,mutants``, RTL of commit 5d9c7c0, testbench and cases of commit d023736
   * - branch coverage
     - at least 90%
     - 98.9%
     - the same run
   * - mutants over all modules
     - 26 of 30
     - 28 of 30
     - the same run
   * - mutants in control logic
     - 14 of 20
     - 16 of 20 (one more proved equivalent)
     - the same run

The lines and branches not reached are in the AXI4-Lite slave (a core reset that falls while a transaction is held, a response still waiting when a new one is ready, and the state machine's default), the register bus master's default case, and the scan-mode bypass of the reset synchronizer, which is held at 0 in every run.

Mutant survivors
~~~~~~~~~~~~~~~~

Six mutants survived the top's latest mutant run, the same six as with the testbench of commit 277453f. Both bars were met with them.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - state
   * - 27
     - A lane clock gate's enable stuck at 1 (tile 3, lane 0).
     - Seen at no port. The gate then only adds clock edges, and those edges reload values that nothing uses. It costs power only.
   * - 106, 107
     - The dedup of tiles 0 and 1 writes bitmap 0 on every new ID, also during a record on bitmap 1.
     - Seen at no port. The stray writes all land before the next record on bitmap 0 makes its first lookup, and that record starts with every word-valid flag of bitmap 0 clear, so each stray word reads as zero and is written whole before it is read. Applied by hand to all four tiles, the change passed all twelve runs.
   * - 105
     - The distributor's credit counter for tile 2 goes live on the inverted level of the tile's out-of-reset flag.
     - Seen at no port. After any core reset the distributor sends nothing until ``CTRL`` is written, which waits until every partition has left reset, and by then the count is the same either way.
   * - 20
     - The first output register of the report output stage never drives ``rpt_data`` bit 48, which is bit 20 of the record number. The mutant list names only the expression, and the bit was read from the mutated netlist, where this mutant gates the term that drives ``rpt_data[48]``.
     - Seen at the ports only in words whose record number has bit 20 set, which takes 2^20 records after a core reset. The numbers run, started by hand, passes on the RTL and fails on a copy of the stage with this change (69 errors). It takes 12 to 15 s alone and is not among the sign-off runs, so the mutant still survives there.
   * - 110
     - The byte unpacker of tile 3 never loads a beat straight into its current register, so every beat passes through the lookahead register.
     - Seen at the ports only as timing that the specification leaves open. The unpacker reads its record buffer under the same condition either way and scans the same bytes at one a cycle, but a beat that finds the unpacker empty reaches the scan one cycle later, and the bytes and credits behind it follow one cycle later until the unpacker runs empty again. The delay is one cycle at most and does not add up. The specification gives no latency for a tile, whose delay already differs between tiles (25 cycles for tile 0 and 23 for the others in the stalls run), and lets timing decide which tile takes a record. Applied by hand to all four tiles, the change passed all twelve runs with unchanged workload figures, and the stalls run measured every tile one cycle slower (26, 24, 24 and 24 cycles).

Earlier mutant runs left two first-visit filter mutants, a reset synchronizer whose second stage had no reset, and the report output stage's first out-of-reset low as survivors. The stalls run with rule set ``v``, the checks at the reset pins and the short core resets of the core_reset run were added for them, and the same changes applied by hand then failed the runs. The short core resets also showed two real faults, in the distributor and the report output stage, which counted an out-of-reset low that was not a real observation and so took credits of the old epoch. Both are fixed (commits 4835fe7 and e9f131b).

Mutants at the partition levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off configurations of ``rsm_reporter`` and ``rsm_tile`` draw their own mutants, 30 over the partition's RTL and 20 in its control logic, and run the top-level testbench around the partition with the mutant in place. Each partition's design file holds its own list of runs, the top's twelve less ``test=random +seed=2``. A mutant of the tile is in all four copies.

.. list-table::
   :header-rows: 1

   * - level
     - mutants over all modules
     - mutants in control logic
     - lines and branches
     - run
   * - reporter
     - 27 of 30, at least 26
     - 17 of 20, at least 14
     - 100%, 100%
     - ``signoff run signoff/rsm_reporter.toml --only lock,design,bench,coverage,mutants``, RTL of commit 5d9c7c0, testbench and cases of commit d023736
   * - tile
     - 29 of 30, at least 26 (one more set aside)
     - 19 of 20, at least 14 (one more proved equivalent)
     - 100%, 100%
     - ``signoff run signoff/rsm_tile.toml --only lock,design,bench,coverage,mutants``, the same commits

The reporter's first run at its own level, with the testbench of commit 277453f, caught 23 of 30 and 17 of 20. Four of its survivors slowed or broke the dedup in ways that no run reached, and the backpressure and dedup runs were extended for them (commit 63c71a8). The tile's run on the testbench of commit 63c71a8 then caught 27 of 30 and 19 of 20, and two of its survivors led to the ``chain`` and ``big`` changes of commit d023736. A tile run on the testbench of commit 277453f read its case files while they were being regenerated for commit 63c71a8, so its dedup runs stopped on an expectation file longer than that testbench's array, and its figures (30 of 30 and 20 of 20) do not count. For each mutant marked as caught below, its own run command was repeated on the extended testbench and failed, and the figures above come from the sign-off runs that followed. In the reporter's run the mutants check still failed on one item, because the pending list holds the row ``rsm_reporter:mutants:all``, under which nothing fails any more.

.. list-table:: Reporter
   :header-rows: 1

   * - mutant
     - change
     - state
   * - 9
     - The dedup of tile 0 admits an item only when its lookup stage is empty and its report FIFO does not hold exactly one word, so it takes one ID in two or three cycles.
     - Caught by the backpressure run. Its ``chain`` records need 0.9 of a tile's dedup rate, and the block then scans 2,400 MB/s. Tile 0 took only 19 of the records between the marks, too few to measure, which fails the run as well.
   * - 19
     - The dedup of tile 2 spends one more cycle on every list word, after its last slot.
     - Caught by the backpressure run in the same way (2,400 MB/s). Every byte of those records that sends an ID sends it in a list word of its own.
   * - 16
     - The dedup of tile 3 reads word 22 of either bitmap (IDs 1,408 to 1,471) as not valid when it picks an ID.
     - Caught by the dedup run, which met IDs 1,408 to 1,471 a second time in a record and got them reported again.
   * - 18
     - Every write to bitmap 0 of tile 0 also writes bit 54 of the word, so adding any other ID of a word clears ID 64w+54.
     - Caught by the dedup run, in which IDs 54, 118, 182 and the others of bit 54 were reported twice in one record.
   * - 20
     - The output register of the reporter clears ``rpt_data`` bit 38 (bit 26 of the record number) in every cycle without a send.
     - Seen at no port of the block. The partition's ``rpt_valid`` is high only in the cycle after a send, when the register still holds the new word, and the report output stage of the top takes the partition's ``rpt_data`` only with ``rpt_valid``. The bit changes only while ``rpt_valid`` is low.
   * - 24
     - The end count of tile 0 saturates at 3,839 in place of 4,095.
     - Seen at no port. A record has at most 2,048 distinct IDs, as given under *Runs* for the saturation value.
   * - 29
     - The credit register of tile 1's queue has no reset, so in the first cycle of the reporter's reset it can send one more credit, for a word read in the cycle before.
     - Seen at no port. That credit leaves the reporter in the same cycle as the first low of ``t1_up`` and on the same path. The tile's reset starts four cycles ahead of the reporter's, and the tile counts credits only after it has seen the flag low and then high since its own reset, so it does not count a credit that comes with the flag's first low, whether it is still in reset then or has left it.
   * - 92 (control)
     - The second prefetch register of tile 3's queue loads the register file's read data in every cycle, not only when a read returns.
     - Seen at no port. The register file keeps its read data until the next read, so between reads that data is the word that the last read returned, which the register already holds. The mutant proof leaves the memory out and cannot see this.
   * - 103 (control)
     - The dedup of tile 0 keeps every record on bitmap 0.
     - Seen at no port. An end word clears its bitmap's word-valid flags in its lookup cycle, and the first ID of the next record is picked two cycles later at the earliest, because the tile sends a start word ahead of it. By then the last write of the record before has landed, so a single bitmap gives the same words at the same times.
   * - 109 (control)
     - The dedup of tile 0 reads bitmap 0 at every pick, also for records on bitmap 1.
     - Seen at no port. The extra reads change only bitmap 0's read data, which is used only in the cycle after the pick of an ID of a record on bitmap 0, and every such pick reads it anew. The change costs power only.

.. list-table:: Tile
   :header-rows: 1

   * - mutant
     - change
     - state
   * - 3
     - Lane 1's list words without a valid slot are sent to the reporter, with a start word ahead of a record's first one, in place of being dropped.
     - Caught by the backpressure run (2,388 MB/s). On every second ``*`` of its ``chain`` records lane 1 sends such a word, so the tile's ``id_`` link and the dedup carry half as many words again as there are IDs.
   * - 21
     - In lane 0, slot 2 of a state's last list word counts whenever one or two IDs are left for that word.
     - Caught by the dedup run, where a state of rule set ``big`` that lists one ID also reported slot 2 of its word.
   * - 8
     - Bit 7 of lane 0's transition-bank address is inverted after the start select.
     - Seen at no port. Table writes and reads reach the banks through the start select as well, and the hold select takes the registered bank address, so every access to either bank has bit 7 inverted. This exchanges rows 0 to 127 with rows 128 to 255 and changes no state and no table value that a port shows.
   * - 98 (control)
     - Lane 0's first-visit flags are updated on every byte, also in records in which the lane does not take part.
     - Seen at no port. A lane that does not take part reports nothing, whatever its flags, and the first byte of every record in which it takes part clears them. The change costs power only.

The changes of the reporter's mutants 29, 92 and 103 and the tile's 8 and 98, applied together by hand to a copy of the RTL and to every tile and every group of the reporter, passed all twelve runs on the testbench of commit d023736. With bitmap 0 alone in use, mutant 109's extra reads are those of the RTL.

Two changes were made to the RTL after its freeze, each with the runs above repeated on it. The reset synchronizers now hold their outputs released while ``scan_en`` is 1, and the reporter's register files have their read and write clocks gated by their enables. The top's runs (design, bench, coverage, mutants and the four-state simulation) passed on the first, and the reporter's on the second (``signoff run signoff/rsm_reporter.toml --only design,bench,coverage`` and ``--only mutants``), with the same bench figures as before. The reporter's mutant draw changed with the new logic: 27 of 30 and 17 of 20 were caught, with the control survivors 92, 103 and 109 as above, and the old survivors 20 and 24 renumbered as 21 and 25. Mutant 29 was not drawn. A new survivor, 4, inverts the clock input of tile 3's bitmap 1 write gate, so that the write lands half a cycle early with the same data. It is seen at no port, because a read of the word being written takes the bypass in the same cycle, and only timing can show it. No bench run drives ``scan_en`` high with a reset low, so a mutant that removes the synchronizers' hold in shift would survive the bench as well, and only the shift mode's timing shows it.

A first version of the ``chain`` section, whose records could end in a byte that sends an ID, measured 3,199.5 MB/s on the RTL, one cycle short in tile 2 over 1,639 cycles. The end word of such a record follows its last ID on the ``id_`` link and leaves at least a cycle later, and the measurement takes the earliest end of each group of eight records, so a group in which no record ends in a byte that sends nothing reads a lost cycle. The records now end in four bytes that send nothing, and the RTL measures 3,200 MB/s. The dedup run's repeated IDs reach every word and every bit of both bitmaps in each tile, because eight records in a row give each tile two records.

Checks on the placed design
---------------------------

.. list-table::
   :header-rows: 1

   * - check
     - levels
     - result
     - run record
   * - placed-design checks (``make BLOCK-checks``)
     - tile, reporter
     - pass
     - *Tile, second placement*, *Reporter, fourth placement*
   * - floorplan check (``scripts/check_floorplan.tcl``): utilization, halos, pin sides, macro orientation, scan chains, taps
     - tile, reporter
     - pass (51.9% and 55.9%)
     - *Tile, second placement*, *Reporter, fourth placement*
   * - early sign-off (``signoff run ... --early``): lock, placement, exceptions, constrained, sdc
     - tile, reporter, top
     - pass (SIGNOFF PARTIAL)
     - *Tile, second placement*, *Reporter, fourth placement*, *Top, placement on the partitions' views*
   * - revision B port check (``scripts/check_revb_ports.tcl``), ``rec_`` and ``rpt_`` at 685 ps
     - top
     - fail, -93 and -77 ps
     - *Top, placement on the partitions' views*
   * - SLVT share, at most 35% of the cells
     - tile, reporter
     - 9.9% and 4.8%, from the placement reports
     - *Tile, second placement*, *Reporter, fourth placement*

The floorplan check was seen to fail on a copy of the reporter's database with one queue turned from R0 to MY, and on the reporter's third placement, whose pins ran past its outline. The revision B port check passed at 560 ps on the top's first placement, which shows that it reads the database and the budget. The floorplan check has not been run on the top. The SLVT share of the top was first reported on its fifth routing run (0.0% of 11,176 cells, *Project checks*).

STATUS bit 2 test
-----------------

One test of ``STATUS`` bit 2 (``REPORT_STALL``) was written from *Interface*, section STATUS bit 2. The bench keeps twelve runs, since sign-off takes twelve at most: the ``test=backpressure`` run, once it has printed the figures and port digests of its first part, resets the core and goes on with this test, so that the test runs on the RTL, on the synthesized netlist and on each revision's final netlist in sign-off's gatesim step. The latency check compares the first digest line of each run, which is the first part's. ``+test=status_stall`` runs the test alone.

The test uses rule set ``s``. ``STATUS`` is read with ``rpt_ready`` low and no word offered, with a word held by ``rpt_ready`` low from the first word on and with the queues full, in 32 reads that each turn ``rpt_ready`` once at a later ``core_clk`` cycle, with every word taken at once, with ``rpt_ready`` random, and in 96 reads while short records with source gaps send words that follow idle cycles. Then come four core resets of 1, 4 and 16 cycles and a quarter cycle, each with a word held before it, ``rpt_ready`` low throughout and a read in the first cycle after the reset ends. A monitor classifies every read by ``rpt_valid`` and ``rpt_ready`` at every ``core_clk`` edge of its window. Bit 2 must read 1 when a word was stalled at every edge, 0 when at none, and 0 in the first read after a core reset. Either value is accepted otherwise, and both are counted. The other bits must read as *Interface* gives them, and the run ends with the bench's drain, counter and model checks. It fails with fewer than eight reads of any class or four after a core reset.

When the bit was first added (as a patch of release 1.0's RTL, commit f32e17b), the test alone printed in Verilator ``STATUS_STALL reads: stalled 26 (1), free 131 (0), mixed 19`` and passed, and every other run passed with the same port digests as release 1.0. The bad inputs, each a scratch copy of that RTL:

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - release 1.0 (bit 2 reads 0)
     - fails, all 26 stalled reads read 0 (also in the ``test=backpressure`` run that hosts the test)
   * - bit 2 is ``~rpt_ready``
     - fails on the 16 reads with ``rpt_ready`` low and nothing offered
   * - bit 2 is ``rpt_valid``
     - fails, 53 errors
   * - bit 2 stuck at 1
     - fails on all 131 free reads
   * - the bit on bit 3
     - fails, 61 errors
   * - ``offered & ~word_credit``, a registered stand-in
     - fails, 9 errors
   * - sampled one and four cycles late
     - passes
   * - sampled five cycles late
     - fails, on one read

A sample one to four cycles late still falls inside the window (twelve ``core_clk`` edges at 1.25 ns), which the interface allows, so no test written from it can fail those. The test's other weaknesses are these:

- The clocks keep a fixed phase, so every window has the same twelve edges.
- The five-cycles-late case and the registered stand-in are each caught by a few reads only, and a change in the AXI4-Lite latency or in the traffic could hide them.
- A fault that shows only in mixed windows cannot be seen.

Building the bench by hand needs the kit's two SRAM models without the OR of each write into the old word, as sign-off builds them.

Reset assertion tests
---------------------

Zero-delay simulation gives every flop the same value of a reset at each edge, so it cannot show flops that resolve an asynchronous assertion on different sides of one edge. Two tests outside the bench cover that for the core reset on the configuration side.

``make check-config-split`` synthesizes the AXI4-Lite slave (``rsm_config_axil``) to a generic gate-level netlist with Yosys and lists every flop whose D input follows ``cfg_core_reset_n`` and every output that follows it. A bench in Icarus (``tests/config_split_tb.sv``) drives the slave with a four-phase model of the register master and a host that counts a transfer only when it sampled valid and ready high. At the edge that starts or ends the taking state, the reset falls 0.4 ns before the edge, and the bench gives each listed flop, and the host's sample of each listed ready output, the value that it takes with the reset seen or not, in every combination (at most 12 choices) or in the four named splits and 1,024 random ones. After the reset each transaction must have been answered once or not taken, nothing may be answered that was not taken, and the next transaction must be served within 200 ``cfg_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - slave
     - flops and outputs that follow the reset
     - result
   * - current
     - ``core_down``
     - 15 of 15 cases pass. At the edge that ends the taking state the transfer is taken and answered SLVERR either way. At the edge that starts it the transfer is either taken and answered SLVERR or left with the host and served after the reset.
   * - commit f32e17b (``make check-config-split-bad``)
     - ``core_ready``, ``core_seen_down``, ``request``, three bits of the one-hot state, ``write_valid``, and the three ready outputs
     - 1,072 of 2,563 cases fail: a taken write never answered with the port stopped (state saw the reset, the rest did not), a response without a counted write (the reverse), a stuck ``bvalid``, and write address and data taken at different edges

Its weaknesses: the list comes from Yosys's netlist, not the flow's, so duplication by a later tool is not seen. Each flop resolves cleanly at one edge, and a ``core_down`` that resolves late is not modelled. Only the edges that start and end the taking state are split, and the host always takes its response at once.

``make check-core-reset-sweep`` runs the top's RTL in Verilator (``tests/core_reset_sweep_tb.sv``) with a ``STATUS`` read, a ``CTRL`` = 1 write and a ``CLASS`` write to a disabled, idle lane of tile 0, and asserts ``core_rst_n`` for three core cycles at every offset from the address handshake to one cycle past the response, in 50 ps steps, at 26 phases between the clocks. Each caught transaction must be answered once, an OKAY read must carry the value from before the reset, an OKAY ``CLASS`` write must read back, an OKAY response must rise within three ``cfg_clk`` cycles of the assertion, and the next transaction must be served. A second sweep runs ``core_clk`` at 2.5 ns, so that the acknowledge reaches the configuration side at every point of a ``cfg_clk`` cycle, as a synchronizer that resolves late would let it in silicon.

.. list-table::
   :header-rows: 1

   * - RTL, ``core_clk``
     - caught and answered OKAY
     - latest OKAY after the assertion
   * - current, 1.25 ns
     - 2,925 of 6,500 reads, 2,925 of 6,500 ``CTRL`` writes, 2,925 of 10,400 ``CLASS`` writes
     - 6.237 ns, at the third ``cfg_clk`` edge
   * - current, 2.5 ns
     - 6,400 of 20,400, 6,400 of 20,400, 6,400 of 35,700
     - 7.487 ns, at the third edge
   * - commit f32e17b, 1.25 ns
     - 2,600 of 6,500, 2,600 of 6,500, 2,600 of 10,400
     - 4.987 ns, at the second edge

Every OKAY read returned ``STATUS`` from before the reset (``0x1F0``) and every OKAY ``CLASS`` write read back. Of the ``CLASS`` writes answered SLVERR, 20,400 of 29,300 had taken effect in the 2.5 ns sweep, which the interface allows. ``make check-core-reset-sweep-bad`` passes only if the sweep fails, on late OKAY responses alone, on a copy of the RTL whose acknowledge synchronizer and ``core_down`` take two more cycles each (``tests/cases/core_reset_sweep_bad.patch``, OKAY up to 11.237 ns). The sweep does not model metastability, covers three accesses only with the block idle, holds the reset for three core cycles, and judges a ``CTRL`` write's effect only from ``rec_tready`` rising before the assertion, which it reports without checking.

Not run yet
-----------

The list below was first written before any layout existed; what has run since is in the run records and in *Project checks* (runs/checks.rst). Gate-level simulation runs in every level's sign-off (gatesim, synthesized and final netlists, from random starts and from all ones), the scan shift simulation runs through all twelve chains of the top and of revision B, the four-state simulation and flat timing have been written and run, and clock tree, routing, hold repair, drop, power, DRC and LVS have run at every level. Revision B has its own sign-off configuration and run (runs/rsm_top_revb3.rst), and its latency is compared with the base's through the bench's port digests on both final netlists (``make check-revb-latency``).

Still not run:

- FF hold and the state loop's SS slack before and after hold repair on a routed, extracted tile database (finding R18 was measured on the tile's clock tree with placement parasitics).
- The bench's ``+test=numbers`` run on a netlist: it is not among sign-off's runs and is started by hand.
