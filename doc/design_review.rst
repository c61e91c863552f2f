Design review
=============

The plan was reviewed before design work started, with only the requirements and the plan as input. Concrete cases were worked through it step by step (normal traffic, limits, errors and mode changes, and the area, timing, routing and power budgets), and only faults that a case could show were kept. Each row gives the failing case, its severity, the fix now in the design and the test or run that covers it. No requirement was eased.

Testbench runs are named by their plusargs (``test=dedup``), and sign-off runs by check and level. The status gives the result of the covering run. All twelve testbench runs pass on the RTL and testbench of commit 8bec8e6 in sign-off's bench check of ``rsm_top``, run alone, and the runs, their figures and the checks not yet run are described in *Verification*. A row whose covering run has not been made stays planned.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 17 8

   * - finding
     - failing case
     - severity
     - fix in the design
     - covered by
     - status
   * - R1
     - Records 0 and 8 of tile 0 share bitmap A. Record 0 sets IDs 5 and 7 in word 0, the one-cycle clear resets only the word-valid flag, and record 8's masked write of ID 5 revives bit 7, so record 8's ID 7 is dropped as a repeat.
     - serious
     - A new ID in a word that is not valid writes the whole word with only its bit set. The bypass compares bitmap and word, and a bitmap is cleared only after its record's last write.
     - ``test=dedup``
     - passes
   * - R2
     - Both lanes enter states with three IDs on the same byte. That needs two words on a one-word port, no stall covers it, and a word is lost.
     - serious
     - The list FIFO has one write port per lane. A state with more than four IDs stalls the tile one cycle for each later word, decided a cycle ahead and registered.
     - ``test=stalls``
     - passes
   * - R3
     - A rule set in which the state after every digit lists two IDs, on 128-byte records of digits, fills the reporter's queue after about two records. The block falls to 1.6 GB/s while only three report words per record leave.
     - serious
     - A first-visit filter in each lane sends a state's list once per record. The throughput condition counts the IDs each tile sends plus its start and end words.
     - ``test=workload``, ``test=backpressure``
     - both pass
   * - R4
     - Records of 128, 16, 16 and 16 bytes repeated give tile 0 every long record under strict round robin, and the block runs at 1.1 GB/s. Deeper buffers do not help.
     - serious
     - Round robin skips a tile with fewer than 17 free beats. The record number travels with the record as a header beat and returns on the end word.
     - ``test=workload`` (figure ``bench_scan_mbps``)
     - passes, ``bench_scan_mbps`` 3,200
   * - R5
     - After a random power-up with a lane's enable at 0 and its state-queue valid bits at 1, the lane's clock gate stays closed through reset. The lane never reads as idle, and its leftover states are later reported as IDs.
     - serious
     - The tile's reset is a term of each lane gate's enable.
     - gate-level simulation from random starts (signoff gatesim), four-state simulation after reset
     - Run at every level and passed. Every test ran on the synthesized and the final netlist from three random starts and from all ones, 22 of 22 for the tile (*Tile, third routing run on the second-pass flow*) and for the reporter (*Reporter, third routing run with the denser grid*) and 24 of 24 for the top (*Top, second routing run*). The four-state simulation passed on the RTL (*Project checks*) and has not been run on a netlist.
   * - R6
     - A one-beat record with ``tkeep`` zero and ``tlast`` high has no byte to carry its end flag, so it gives no end word and the tile's record numbering slips. A trailing null beat loses the last-byte flag and its credit.
     - serious
     - The end of a record is a token that needs no byte. The unpacker skips null bytes at any position, and a credit is returned for each beat read.
     - ``test=framing``, ``test=random``
     - passes
   * - R7
     - A table read is in flight when ``cfg_rst_n`` pulses. If the core side is reset as well while the target still answers, the stale acknowledge completes the first access after the reset with old data, and each later access takes its predecessor's answer.
     - serious
     - The core side is reset only by the core reset and runs every register bus access to its end. The configuration side raises a request only once its synchronized acknowledge is low. A transaction caught by a core reset is answered SLVERR from a synchronized flag, or OKAY when the core answered it before the reset. The AXI4-Lite slave takes an access only when its ready pins were high, so an access offered as a core reset falls is either answered SLVERR or stays with the master and is served after the reset.
     - ``test=core_reset``, ``test=cfg_reset``
     - both pass
   * - R8
     - The top's IR analysis fed at one point per bump. With the reporter at about 1.7 W/mm2 from its macros alone, the top's drop on thin M9 comes to about 2.9% against its 2% share.
     - serious
     - The top is fed at points along the M9 straps under each 16 um pad, and its straps are densest over the reporter.
     - signoff ir of ``rsm_top`` with sources along the M9 straps
     - Run on the routed top. The second routing run failed at 6.19% on VDD and 4.55% on VSS, worst at the reporter, and the drop was then analysed by path (*Top drop by layer, and a denser upper grid*). With the denser M7 and M8 straps and the reporter's memory clocks gated, the third routing run's drop is within the 2% share (*Top, third routing run*), and the fourth run's, with the reporter's M7 straps at 0.544 um every 2.5 um, reads 1.32% on VDD and 1.25% on VSS (*Top, fourth routing run and its repair ECO*), as does the fifth's, where sign-off's ir check passes (*Top, fifth routing run and its repair ECO*).
   * - R9
     - A tile's M6 straps fed only where the top's M7 straps land, 94 um apart, drop about 2.1%. Neither level's analysis sees it, because each partition was fed at all of its M6 pins.
     - moderate
     - The top's M7 straps over the partitions stand at most 50 um apart for each net, and each partition's IR analysis is fed at those positions.
     - signoff ir of ``rsm_tile`` and ``rsm_reporter`` fed at the top's M7 strap positions
     - Run on both routed partitions, fed where the top's M7 straps cross their M6 straps (every 20 um over the tile and every 2.5 um over the reporter since the top's fourth grid). Both pass, the reporter at 0.22% on VDD and 0.37% on VSS (*Reporter, fourth routing run*) and the tile at 0.26% on each net (*Tile, fifth routing run*).
   * - R10
     - A pattern ends on a record's last byte with the next record directly behind. With one state register for hold and report, the match is lost to the start-state select, and with a stall on the next first byte the old state is read again.
     - moderate
     - Separate registers hold the address presented to the banks and the next state that feeds the report stage.
     - ``test=framing``
     - passes
   * - R11
     - A one-cycle core reset clears the distributor's credit count before the tile's own reset arrives. A credit already on its way then makes 33 credits for a 32-beat buffer. The ``id_`` credits have the same fault.
     - moderate
     - Each credit counter waits for its receiver's out-of-reset flag to go low and then high before it loads the full count.
     - ``test=core_reset``
     - passes
   * - R12
     - A broadcast class-map write while one tile's lane is in mid-record writes the other three tiles and answers SLVERR.
     - moderate
     - A broadcast table write is committed only when the lane is disabled and idle in all four tiles.
     - ``test=tables``
     - passes
   * - R13
     - Disabling a lane at byte 40 of a record leaves it never idle. Enabling it at byte 10 starts it without the start state, and it reports IDs that the record lacks.
     - moderate
     - A lane samples its enable bit with a record's first byte.
     - ``test=lanes``
     - passes
   * - R14
     - After a core reset all lanes are disabled and their clock gates are closed, and a class-map write is lost. The first byte after an idle gap cannot be loaded either.
     - moderate
     - The gate enable includes a register access to the lane and a valid byte one cycle ahead of the loop.
     - ``test=lanes``
     - passes
   * - R15
     - The configuration side can see the core reset end up to 2.5 ns before tile 0 leaves reset, and would accept an access that tile 0 cannot yet answer.
     - minor
     - The AXI4-Lite ready outputs wait for a reset-done flag from the last partition to leave reset.
     - ``test=core_reset``
     - passes
   * - R16
     - A table write completes in the core just as a core reset starts, and the host receives SLVERR for a write that took effect.
     - minor
     - The specification states that a write answered SLVERR may or may not have taken effect, and the testbench accepts either. It also states that a write answered OKAY took effect.
     - ``test=core_reset``
     - passes
   * - R17
     - The channel beside the reporter and the notch band overlapped in a square of 12 x 8 um.
     - minor
     - The channel beside the reporter ends at the reporter's north edge (y 206.63 um as built), where the notch band starts. The top's flow derives both strips from one set of positions.
     - floorplan check (``scripts/check_floorplan.tcl``) on the placed top
     - The top's floorplan was built with both strips taken from one set of positions, and the top was placed and routed to GDS (*Top, second routing run*). The channel check passed on the placed and the final rectangular top, with the widest plain channel at 12.000 and 11.964 um. On the L of the fourth run it failed: the channel between tile 1 and the reporter was 12.036 um, since tile 3 stands 84 nm east of tile 2 and the reporter stood flush with the east edge. The reporter now stands at most 12 um from tile 1, and on the fifth run's repaired database every plain channel is at most 12 um (11.988 um beside the reporter, *Top, fifth routing run and its repair ECO*). The floorplan check holds only the partitions and has not been run on the top, so no run compares the two strips directly.
   * - R18
     - At FF, a flop, the select and the address wire reach the bank pins about 46 ps after the clock against 60 ps of hold time and uncertainty. Repair on the shared address net would slow the loop by 70 to 140 ps at SS.
     - minor
     - Hold delay is put on the short legs ahead of the select.
     - FF hold and SS loop slack before and after hold repair, in a run record
     - Run on the tile's clock tree with placement parasitics (*Tile, third placement and first full routing run*): worst FF hold went from -118.6 to +15.0 ps with hold repair kept off the loop's nets, and the worst SS slack into a loop memory's address stayed at +299.6 ps. Not yet repeated on a routed, extracted database.

Second review
-------------

The plan, revised for the first review, was reviewed again in the same way. Four cases held, and their fixes are part of *Interface*.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 17 8

   * - finding
     - failing case
     - severity
     - fix in the design
     - covered by
     - status
   * - S1
     - A one-cycle configuration reset drops the request of access A while the core side is still serving it. The configuration side comes back, sees its acknowledge low because A has not finished, and raises the request of access B. A then finishes, and its acknowledge completes B, which is never performed.
     - serious
     - The register bus master samples the request in every cycle of an access. When the request falls before the target answers, the answer is dropped and no acknowledge is raised, but the bus access still runs to its end before a new request is taken. After its reset, the AXI4-Lite side holds its request low for at least four ``cfg_clk`` cycles and raises a new one only with its synchronized acknowledge low.
     - ``test=cfg_reset``
     - passes
   * - S2
     - Two lanes each enter a state with three IDs on the same byte. Packing them into two words stalled the tile, although no state had more than four IDs. With eight such bytes in each 64-byte record, the block ran at 2.84 GB/s.
     - serious
     - The list FIFO has a write port per lane and takes each lane's first list word for a byte in the same cycle. Only a single state's second and later words stall the tile, and only on that state's first entry in a record. When two lanes enter long lists on one byte, their stalls add up, because each lane's words follow those of the lanes below. The stall is decided a cycle ahead from all lanes' pointer reads and registered.
     - ``test=stalls``
     - passes
   * - S3
     - The throughput conditions left out the shared report port. Four tiles that each meet their own bound at 0.52 words per cycle need 2 words per cycle on one port, and the block runs at about 1.6 GB/s where the conditions promised 3.2 GB/s.
     - moderate
     - A further condition requires the match and end words of all four tiles together to average less than one per cycle (*Interface*, section Throughput).
     - ``test=workload``, on both sides of the limit
     - passes, 3,200 MB/s at 0.89 words a cycle and 2,557 MB/s at 1.4
   * - S4
     - A core reset in mid-record, with the source still holding the rest of the record, left open whether the held beats start a new record. They would be scanned as record 0.
     - moderate
     - The source must restart at a record boundary, or software sets ``CTRL.ALIGN``. The record input then accepts and discards beats up to and including the next beat with ``rec_tlast`` high, shows the discard in ``STATUS`` bit 1, and numbers the records after it from 0.
     - ``test=align``
     - passes

Review of the STATUS bit 2 change
---------------------------------

The plan to give ``STATUS`` bit 2 the meaning ``REPORT_STALL`` in the metal layers alone, with the base's spare cells (*Design plan*, section Spare cells), had one review round of its own before the change was made. Four cases held. E2 to E4 apply only to that metal-only form, which is kept outside the build because the bit is part of the RTL of both revisions.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 17 8

   * - finding
     - failing case
     - severity
     - fix in the design
     - covered by
     - status
   * - E1
     - The read crosses into ``core_clk`` through a synchronizer, so software cannot know the cycle in which the block registers sample the bit. A bit defined on one core cycle, with ``rpt_ready`` toggling, reads either value, and no test can tell a correct design from a wrong one.
     - moderate
     - The interface defines the bit over the read's window, from the ``cfg_clk`` edge that accepts the address to the one at which ``axil_rvalid`` rises: 1 when a word is offered and not taken in every core cycle of the window, 0 when in none, and either value otherwise (*Interface*, section STATUS bit 2).
     - ``test=status_stall``, which classifies every read by what the ports did over its window
     - passes on the RTL of commit 8bec8e6 in sign-off's bench check of ``rsm_top``, and passed on both metal-only revisions' netlists at commit f32e17b; fails on release 1.0 and on six of eight hand-made faults of the bit; the two that sample it one and four cycles late pass, as the interface allows
   * - E2
     - The block registers share the band's middle region with the register master, whose ``reg_idle_out[1]`` to ``tile_idle[1]`` paths hold +1.0 ps at FF (+0.9 ps on revision B). Earlier ECO runs lost 1.9 ps there when only the clocks' root nets were routed again, and a new wire on the track beside a clock wire adds to that clock's load.
     - serious
     - The change's nets are routed in a session of their own with every other wire held, and every clock wire near them is covered by a routing blockage one track wider on each side (``flow/rsm_top/eco_revb_route.tcl``). A metal-only hold repair with a spare BUFx2 on ``tile_idle[1]``'s net is prepared in the ECO stage.
     - ``make check-clock-neighbours`` and sign-off's hold check at FF on both ECO revisions
     - passed at commit f32e17b: 0 um beside the 39 kept clock nets on both revisions, FF hold +1.0 ps on ``eco1`` and +0.8 ps on ``revb_eco1``; the repair was tried on global routing only
   * - E3
     - The new path runs from ``rpt_ready``, whose input path has +104.6 ps at 685 ps on revision B, through spare cells that may not be swapped for stronger ones, into ``reg_rdata[2]``. A cluster far from the block registers would put a long wire on a weak spare output.
     - moderate
     - The ECO stage scores every spare cluster by the length of the new connections and takes the shortest, and reports the new path and the ``rpt_ready`` paths at SS and FF on its own global route before detailed routing.
     - the ECO stage's timing report and sign-off's slack check on both ECO revisions
     - passed at commit f32e17b: the new path had +87.0 ps at SS on revision B's estimates, and the worst ``rpt_`` input path +70.4 ps after routing (*Top, release 1.1 ECO*)
   * - E4
     - A fallback that adds cells, where the spares cannot make the logic, would have to remove fillers and decaps to make room. A metal-only check that compares whole layers would then fail on every such cell without saying which differences were meant.
     - minor
     - The fallback removes only the fillers and decaps under each added cell and fills the sites around it again, and the metal-only check then takes the list of expected differences (``--allowed-cells``) and fails on any other difference and on any listed one that is absent.
     - ``scripts/check_metal_only.py`` on a bad input and on its list
     - check fails on the listed bad inputs and passes on the exact list; the fallback itself was not needed and not run

Reset assertion and the shift mode
----------------------------------

Two faults of release 1.0 were found in its RTL and constraints after its sign-off. Neither shows in zero-delay simulation or in a sign-off run, so each has a check of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 17 8

   * - finding
     - failing case
     - severity
     - fix in the design
     - covered by
     - status
   * - F1
     - ``core_rst_n`` falls inside the setup window of the ``cfg_clk`` edge that ends the slave's taking state. The state flops, the request, the response valid and ``core_ready`` each took the synchronizer's output as data, and the ready outputs gated it in after their flops, so they resolved on different sides of the edge. The state went to IDLE while the request rose, and the port took no transaction until a configuration reset. The host and the slave could also disagree on a transfer.
     - serious
     - One flop (``core_down``) samples the core reset in the ``cfg_clk`` domain, and every decision of the slave and its ready outputs take it from there. The ready outputs fall by the second ``cfg_clk`` edge after the assertion, and a transfer taken before then is answered. One flop (``partition_reset_n``) also feeds the partitions' reset flops, so that their order holds at the assertion (*Design plan*, Clocks and resets).
     - ``make check-config-split``, ``make check-core-reset-sweep``, ``test=core_reset``
     - passes; the split test fails on the slave of commit f32e17b (*Verification*, Reset assertion tests)
   * - F2
     - The shift mode held ``scan_en`` at 1 by case analysis at every level, and func at 0, so no analysis timed it at the SE pins of 31,768 scan flops or at the test enables of the clock gates. A slow or early ``scan_en`` would show only as failing patterns on the tester. With the test enable held at 1, OpenSTA also passed no rising edge through the clock gates, which left 3,232 of the tile's 6,835 register clock pins without one in the flow's own analysis.
     - serious
     - The shift mode leaves ``scan_en`` free with the 2.5 ns shift budget against each clock that it reaches, and the top holds ``scan_mode`` and the reset pins at 1 there and starts its crossing bounds at each clock's registers, so that ``scan_en``'s arrival against one clock at the other clock's registers is timed for setup. The hand-off timing models carry its arcs.
     - sign-off's slack check in the shift mode at every level, flat timing in the shift mode, ``make check-clocked-BLOCK``
     - passes at the partitions' sign-off (worst shift setup at SS is ``scan_en`` to a clock gate, +6.88 ns tile, +6.90 ns reporter), at the top's sign-off in the shift mode (slack, constrained and exceptions, with the crossing bounds from each clock's registers), in flat timing (+5,297.1 ps setup at SS, +206.6 ps hold at FF over every SE pin and clock gate) and in ``make check-clocked-BLOCK`` at every level; both top revisions give SIGNOFF PASS (*Ninth sign-off run*)
