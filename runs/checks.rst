Project checks
==============

The project's own checks cover the targets that sign-off does not measure: the SLVT share at each level, a four-state simulation of ``rsm_top`` after reset, a scan shift simulation through both chains of each partition, the clock insertion delay and skew at each level, the utilization of each partition, the width of the top's channels, and flat timing of the top with the partitions' own netlists and parasitics. The first four were first run on the placed partitions and top (``3_6_place_repair_timing``) and on the partitions' first clock trees (``4_cts``). The last three were written for the final databases. So far they have run on the partitions' global-routing, detailed-routing and final databases and on the top's placed and clock-tree databases, since the top is not yet final. ``make signoff`` runs every one of them on the final databases.

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - limit
   * - SLVT share
     - ``check-slvt-BLOCK``
     - at most 35% of cells
   * - four-state simulation
     - ``check-four-state``
     - no control output unknown after reset
   * - scan shift simulation
     - ``check-scan-BLOCK``
     - every bit through every chain
   * - clock report
     - ``check-clock-BLOCK``
     - none, figures only
   * - utilization
     - ``check-utilization-BLOCK``
     - tile 52%, reporter 54%, within 1 point on the placed database that the clock tree stage reads (``3_place``), with the final database's figure printed beside it. The runs on ``5_1_grt`` and ``6_final`` below were made with an earlier version, which judged the database that CHECKED names within 3 points.
   * - channels
     - ``check-channels-top``
     - plain channels at most 12 um
   * - flat timing
     - ``check-flat-timing-slow``, ``check-flat-timing-fast``
     - no negative setup or hold slack, at most 10 drivers with loads left without parasitics
   * - revision B latency
     - ``check-revb-latency``
     - every gate-level run of sign-off's gatesim step gives the same port digests, cycle count and record delay on the base's and revision B's final netlists
   * - metal only
     - ``check-metal-only``, ``check-metal-only-bad``
     - every GDS layer other than the metals, the vias and their pin and label layers identical between the base's and the ECO's merged GDS (a layer-by-layer XOR with zero area left), the same cells with the same masters and placements in the top cell and the same library cells, or exactly the differences listed in ``METAL_ALLOWED``; the second target passes only if the check fails, naming the move, on a copy of the base with one spare moved by one site
   * - clock neighbours
     - ``check-clock-neighbours``
     - no wire of the ECO's routed nets on the track beside a clock wire, within one pitch on the same layer, outside 1 um of a cell of those nets
   * - ECO latency
     - ``check-eco1-latency``, ``check-revb-eco1-latency``
     - every release 1.0 run of sign-off's gatesim step gives the same port digests, cycle count and record delay on the revision's final netlist before and after release 1.1's change
   * - registers clocked in shift
     - ``check-clocked-BLOCK``, ``check-clocked-bad``
     - every register and memory clock pin of the level sees both edges of its clock in the shift mode (``scripts/clocked_registers.tcl``); the second target passes only if the check fails on the reporter's netlist with release 1.0's shift mode, which held ``scan_en`` at 1
   * - configuration reset split
     - ``check-config-split``, ``check-config-split-bad``
     - the AXI4-Lite slave's gate-level netlist with the core reset falling inside the setup window of the edge that starts or ends its taking state: every flop that takes ``cfg_core_reset_n`` as data, and the host's sample of every ready pin that follows it, resolves either way, and each transaction must be answered once or not taken, and the next one served; the second target passes only if the check fails on the slave of commit f32e17b with the expected messages
   * - core reset sweep
     - ``check-core-reset-sweep``, ``check-core-reset-sweep-bad``
     - the top's RTL with the core reset asserted over a sweep of offsets after a STATUS read, a CTRL write and a CLASS write are taken: each is answered once, an OKAY answer rises within three ``cfg_clk`` cycles of the assertion with the right data or effect, and the next transaction is served
   * - held wires
     - ``check-held-wires``
     - revision B's routing and splice sessions on the flow's gcd example, 16 pins moved: no shape of a routed net overlaps another net's wire or power wire with the held nets as special wires, and the same sessions without their special wires show overlaps (runs/rsm_top_revb5.rst); revision B's routing check then finds no marker on a routed net, and a second round that routes two held nets again splices them with no overlap (runs/rsm_top_revb6.rst); a test of the flow's scripts, run in ``make ci``

CHECKED names the database of the first six (``CHECKED=6_final`` for the final one), and CLOCKED that of the clock report, which reads the flow's ``6_final.spef`` once it is final and otherwise estimates the wires from the placement. The runs so far:

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - input
     - result
     - run time
   * - SLVT share
     - ``check-slvt-BLOCK``
     - placed tile
     - 3,695 of 37,463 cells (9.9%), pass
     - 1 s
   * - SLVT share
     - ``check-slvt-BLOCK``
     - placed reporter
     - 4.8% of 17,675 cells, pass
     - 1 s
   * - SLVT share
     - ``check-slvt-BLOCK``
     - reporter ``4_cts``
     - 4.3% of 20,336 cells, pass
     - 1 s
   * - SLVT share
     - ``check-slvt-BLOCK``
     - tile ``4_cts``
     - 3,717 of 44,978 cells (8.3%), pass
     - 1 s
   * - SLVT share
     - ``check-slvt-BLOCK``
     - placed top
     - 0.0% of 6,623 cells, pass
     - 1 s
   * - four-state simulation
     - ``check-four-state``
     - RTL
     - no control output unknown in 400 cycles, pass
     - 2 s
   * - scan shift simulation
     - ``check-scan-BLOCK``
     - placed tile
     - chains of 3,414 and 3,413 flops, pass
     - 80 s
   * - scan shift simulation
     - ``check-scan-BLOCK``
     - placed reporter
     - chains of 1,375 and 1,374 flops, pass
     - 56 s
   * - scan shift simulation
     - ``check-scan-BLOCK``
     - reporter ``4_cts``
     - chains of 1,375 and 1,374 flops through the clock tree, pass
     - 53 s
   * - scan shift simulation
     - ``check-scan-BLOCK``
     - tile ``4_cts``
     - chains of 3,414 and 3,413 flops through the clock tree, pass
     - 87 s
   * - clock report
     - ``check-clock-BLOCK``
     - reporter ``4_cts``
     - 289.5 ps mean insertion, 33.7 ps register skew
     - 31 s
   * - clock report
     - ``check-clock-BLOCK``
     - tile ``4_cts``
     - 348.6 ps mean insertion, 66.0 ps register skew
     - 39 s
   * - SLVT share
     - ``check-slvt-BLOCK``
     - tile and reporter ``5_1_grt``
     - 8.2% of 45,205 cells and 4.1% of 21,489 cells, pass
     - 1 s
   * - SLVT share
     - ``check-slvt-BLOCK``
     - top ``3_place`` with its chains
     - 0.0% of 7,380 cells, pass
     - 1 s
   * - clock report
     - ``check-clock-BLOCK``
     - reporter ``5_1_grt``
     - 291.9 ps mean insertion, 26.9 ps register skew
     - 29 s
   * - utilization
     - ``check-utilization-BLOCK``
     - tile ``5_1_grt``
     - 54.6% against 52%, pass
     - 2 s
   * - utilization
     - ``check-utilization-BLOCK``
     - reporter ``5_1_grt``
     - 59.2% against 54%, fail
     - 1 s
   * - utilization
     - ``check-utilization-BLOCK``
     - placed top
     - 66.2% of the full rectangle, no target
     - 1 s
   * - channels
     - ``check-channels-top``
     - placed top
     - widest plain channel 12.000 um, pass
     - 1 s
   * - SLVT share
     - ``check-slvt-BLOCK``
     - reporter ``6_final``
     - 4.1% of 21,489 cells, pass
     - 2 s
   * - utilization
     - ``check-utilization-BLOCK``
     - reporter ``6_final``
     - 59.2% against 54%, fail
     - 2 s
   * - scan shift simulation
     - ``check-scan-BLOCK``
     - reporter ``6_final``
     - chains of 1,375 and 1,374 flops, pass
     - 42 s
   * - clock report
     - ``check-clock-BLOCK``
     - reporter ``6_final`` with its SPEF
     - 268.9 ps mean insertion, 24.5 ps register skew
     - 30 s
   * - SLVT share
     - ``check-slvt-BLOCK``
     - tile ``6_final``
     - 3,717 of 45,205 cells (8.2%), pass
     - 2 s
   * - utilization
     - ``check-utilization-BLOCK``
     - tile ``6_final``
     - 54.6% against 52%, pass
     - 2 s
   * - scan shift simulation
     - ``check-scan-BLOCK``
     - tile ``6_final``
     - chains of 3,414 and 3,413 flops, pass
     - 70 s
   * - clock report
     - ``check-clock-BLOCK``
     - tile ``6_final`` with its SPEF
     - 302.4 ps mean insertion, 62.3 ps register skew
     - 38 s
   * - clock report
     - ``check-clock-BLOCK``
     - top ``4_cts``
     - 645.1 ps mean insertion, 44.3 ps register skew, partition clock pins 270.3 to 528.9 ps
     - 30 s
   * - flat timing
     - ``check-flat-timing-slow``
     - partitions ``5_1_grt``, placed top, estimated wires
     - setup -3,828 ps, hold -4,227 ps, fail
     - 252 s
   * - flat timing
     - ``check-flat-timing-fast``
     - partitions ``5_1_grt``, placed top, estimated wires
     - setup -2,897 ps, hold -3,421 ps, fail
     - 242 s
   * - flat timing
     - ``check-flat-timing-slow``
     - partitions ``5_2_route`` extracted, top ``4_cts`` estimated
     - setup -1.3 ps, hold -74.9 ps, fail
     - 163 s
   * - flat timing
     - ``check-flat-timing-fast``
     - partitions ``5_2_route`` extracted, top ``4_cts`` estimated
     - setup +231.1 ps, hold -63.2 ps, fail
     - 133 s
   * - flat timing
     - ``check-flat-timing-slow``
     - partitions ``6_final``, top ``4_cts`` estimated
     - setup -1.3 ps, hold -74.9 ps, fail
     - 170 s
   * - flat timing
     - ``check-flat-timing-fast``
     - partitions ``6_final``, top ``4_cts`` estimated
     - setup +231.1 ps, hold -63.2 ps, fail
     - 152 s
   * - flat timing, shift mode
     - ``check-flat-timing-fast FLAT_MODE=shift``
     - partitions ``6_final``, top ``4_cts`` estimated
     - setup -1,500.4 ps, hold -63.2 ps, fail
     - 161 s
   * - utilization
     - ``check-utilization-BLOCK``
     - tile ``3_place``, ``6_final`` beside it
     - 51.8% at placement against 52%, pass, and 54.4% final
     - 2 s
   * - utilization
     - ``check-utilization-BLOCK``
     - reporter ``3_place`` and ``6_final`` of its third routing run (207-row core)
     - 55.7% at placement against 54%, fail, and 58.4% final
     - 2 s
   * - utilization
     - ``check-utilization-BLOCK VARIANT=fix``
     - top ``3_place``, ``6_final`` beside it
     - 66.2% at placement and 66.3% final, no target
     - 2 s

The SLVT share counts every standard cell except taps, fillers and decaps, by the flavour at the end of its name. The four-state simulation starts ``rsm_top`` with every register unknown, holds both resets for 16 ``cfg_clk`` cycles with the inputs idle, and then requires ``rec_tready``, ``rpt_valid``, the AXI4-Lite ready and valid outputs and both response codes to be 0 or 1 in every ``core_clk`` cycle from four ``cfg_clk`` cycles after the release. The scan shift simulation writes the partition's netlist, traces both chains back from ``scan_out`` for their lengths and inversions, and shifts a pseudo-random pattern 100 bits longer than each chain through it in Verilator, with ``scan_en`` high and the reset off. The scan flops have only an inverted output, so a chain of an odd number of flops inverts:

.. code-block:: text

   chain 0: 3414 flops, not inverting, 3514 bits shifted, 0 wrong
   chain 1: 3413 flops, inverting, 3513 bits shifted, 0 wrong
   scan_shift_sim: PASS
   scan_shift_sim: rsm_tile, 6827 scan flops, 80 s

The clock report gives the late arrival at the clock pins of registers and of macros apart, at the slow corner, with the clock wires estimated on M5 as in the flow's clock tree step:

.. code-block:: text

   clock      sinks      count   min ps  mean ps   max ps  skew ps
   core_clk   registers   2749    271.6    289.5    305.3     33.7
   core_clk   macros        12    281.3    285.2    289.0      7.7
   clock_report: rsm_reporter, 337 clock tree buffers

In the tile's latest ``4_cts`` database, from a new placement, registers arrive between 326.9 and 392.9 ps and the eight memories between 336.9 and 436.9 ps (405.5 ps mean), so the latest memory is clocked 88 ps after the mean register. A copy of an earlier ``4_cts`` of the tile, taken while its clock tree was being reworked, read 349.4 ps mean insertion and 82.9 ps of register skew.

The reporter's final database is the first routed one. With the flow's extracted SPEF its registers are clocked between 255.0 and 279.5 ps and its twelve memories between 216.8 and 304.8 ps, so the latest memory is clocked 36 ps after the registers' mean and the earliest 52 ps before it. A second final database of the reporter was built later and read 21,545 cells (4.1% SLVT), 271.8 ps mean insertion and 26.9 ps of register skew, with its chains passing, but the build folder holds the first one again, and the figures in the table are the first one's. Its utilization stays at 59.2%, since fillers and decaps are not counted. The final database holds fillers and decaps, which have no simulation model, so the scan shift simulation of a final database traces the chains in the database and simulates the flow's ``6_final.v``, which leaves them out.

In the tile's final database the registers are clocked between 280.3 and 342.6 ps (302.4 ps mean) and the eight memories between 276.4 and 390.3 ps (346.0 ps mean), so the latest memory is still clocked 88 ps after the registers' mean, as on its clock-tree database. The tile holds 11,230 um2 of fillers and decaps, which the utilization leaves out.

Flat timing
-----------

The top's SDC times the partitions through their timing views, so no sign-off run sees a path across a partition boundary with both sides' own cells and wires, nor the arrival of the top's clock at each partition's registers. ``scripts/flat_timing`` links ``rsm_top`` from the top's netlist and the partitions' netlists (``6_final.v``, each partition's module used for all its copies) with the kit's Liberty of one corner and the memories' Liberty, and no timing view of a partition. Each copy gets its partition's SPEF by ``read_spef -path``. The top's SDC is read in the func mode (the shift mode with ``FLAT_MODE=shift``) with ``clock_tree_built`` set and the clocks propagated, and one corner runs in each OpenSTA session on two threads. Where the flow has not written ``6_final.v`` and ``6_final.spef``, both are written from the level's database by ``scripts/write_parasitics.tcl``, extracted from the routed wires as the flow's final report does, or estimated from the placement for an unrouted database (``FLAT_STAGE`` and ``FLAT_TOP_STAGE`` name such a database).

The order in which the SPEF files are read matters. A partition's file adds the wires of each port net to the network of the top's net that it joins, while reading the top's file replaces any network that a net already has. With the partitions read first and the top last, 4,156 drivers were left unannotated or partly annotated, among them every partition output and the loads of every partition input (the top's part of the net was kept and the partition's part dropped). With the top's file first, none of the drivers that have loads is left unannotated. Drivers without a load (spare cells, the clock tree's dummy loads) are not counted.

The top's SDC derates every cell by 5%, since no arc of the partitions' timing views runs through a memory. In the flat netlist the memories are cells of the design, so the run gives them the 10% of the partitions' own SDC by library cell. The runs below were made while the top's SDC still derated the partitions by 10% as whole instances, which in a flat netlist are hierarchical and derate no cell, so the same 5% and 10% applied.

In the shift mode the SDC holds ``scan_en`` at 1, and OpenSTA then passes no clock edge through a clock gate, whose test enable is ``scan_en``. The first shift run at the fast corner left the clock pins of all four tiles' lane registers without an arrival, so they went untimed. The shift run now holds 1 at the scan flops' own scan enable pins instead of at the port, and every register of the flat design then gets its clock. The run also lists any clock pin that gets no edge.

The SDC's port budgets count from the register clock pin nearest the mean clock arrival (sign-off's ``at_mean_arrival``). Sign-off times the top with the partitions as macros, which that mean leaves out, so its reference is a register of the top's own. In the flat netlist the partitions' 28,000 registers took part in the mean, which fell 18 ps earlier at FF, and the reference pin with it: on the third whole run's repaired top after the slew ECO, the fast-corner run read hold -4.6 ps on ``rec_tdata`` input paths into the record input stage (10 paths from -3.3 ps), where sign-off's slack check on the same database reads +1.0 ps. While the SDC is read, the run now gives that mean the top's own registers only (the clock pins outside ``u_tile0`` to ``u_tile3`` and ``u_reporter``), as sign-off does, and fails if there is none. On the same database the fast-corner run then reads setup +364.4 ps and hold +1.0 ps and passes; the run before the change is the failing input that this change was seen against.

The first runs were made on the partitions' global-routing databases and the top's placed database from before its chains were stitched, all with wires estimated from the placement. Both corners fail, and the cause is the top, which had no clock tree yet. Its clock net reaches its 1,606 registers and the five partitions' clock pins unbuffered, so the partitions' registers are clocked from 5.0 to 7.6 ns after the clock edge at the slow corner:

.. code-block:: text

   flat_timing: 209668 leaf cells
   flat_timing: 0 drivers with loads are not or partly annotated (at most 10)
   flat_timing: slow corner, func mode, setup -3828.2 ps (TNS -20380635.8), hold -4226.8 ps (TNS -27115331.4)
   clock      level         pins   min ps  mean ps   max ps   spread
   core_clk   rsm_top       1606   2467.1   4631.8   6003.7   3536.7
   core_clk   u_reporter    2761   7579.2   7604.1   7644.0     64.7
   core_clk   u_tile0       6835   5460.2   5489.8   5586.8    126.6
   core_clk   u_tile3       6835   7507.6   7539.4   7639.0    131.4

Each session took about four minutes and 2.9 GB. These figures say nothing about the design, since the top had no clock tree.

The reporter's final netlist and SPEF, as the flow writes them, were read in place of its global-routing files in a further slow-corner run and in the shift run. Every driver with loads was annotated there too, and the slow corner's setup and hold moved by 16 ps (to -3,812 and -4,211 ps), since the top's clock still decides them.

The top's first clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the top had a clock-tree database, the flat run was made on it (wires estimated from the placement) with both partitions' detailed-routing databases (``5_2_route``, extracted by ``scripts/write_parasitics.tcl``, before fill), with ``FLAT_STAGE=5_2_route`` and the top's files named by ``FLAT_NETLIST_rsm_top`` and ``FLAT_SPEF_rsm_top``. Every driver with loads was annotated. The clocks now reach every register of the three levels within about 300 ps of each other, and the flat run finds hold misses between two partitions that no level's own run can see:

.. code-block:: text

   flat_timing: fast corner, func mode, setup 231.1 ps (TNS 0.0), hold -63.2 ps (TNS -5579.2)
   clock      level         pins   min ps  mean ps   max ps   spread
   core_clk   rsm_top       1612    370.8    381.0    395.9     25.0
   core_clk   u_reporter    2761    437.0    453.7    496.5     59.5
   core_clk   u_tile0       6835    310.9    324.4    392.3     81.4
   core_clk   u_tile3       6835    314.5    328.0    395.9     81.4

The worst hold paths at both corners run from tile 3's ``id_data`` port flops into the reporter's skid register for tile 3. Tile 3 stands directly south of the reporter, so the wire is short, and the reporter's registers are clocked about 125 ps after tile 3's at the fast corner (the worst path's flops 284.4 and 453.4 ps). The path carries 118 ps including the reporter's three hold buffers on that input, and misses its hold by 63.2 ps. All 20 worst hold paths of the report are of this kind. The slow corner's setup miss of 1.3 ps is at ``scan_out[0]`` in the func mode, driven from the channel stage over an unrouted estimate with a 1.24 ns slew, against the 500 ps budget counted from the flat design's mean arrival. Both come from the top's clock balance and placement at this stage. The top's clock report on the same database gives the hold misses' cause at the partitions' clock pins. The top delivers the clock to the reporter's pin at 528.9 ps and to the tiles' pins at 270.3 to 318.5 ps at the slow corner, while the reporter's own tree is shorter than the tile's (268.9 against 302.4 ps mean insertion on their final databases), so the reporter's registers end up about 220 ps after tile 3's. The same two runs on both partitions' final databases, as the flow wrote their netlists and SPEF (``make check-flat-timing-slow FLAT_TOP_STAGE=4_cts``), gave the same worst slacks, totals and clock arrivals to 0.1 ps. The top's own figures stand only for that clock-tree database. The shift mode at the fast corner gives the same hold misses, and a setup miss of 1,500.4 ps on the paths from ``core_rst_n`` to the output ports (``rec_tready`` first). These lie in the top alone. The SDC bounds every path from a reset pin by ``set_max_delay 1250`` in both modes, and in the shift mode it also sets 2,500 ps of output delay on the outputs, so no such path can meet the bound.

Utilization and channels
------------------------

``scripts/utilization.tcl`` counts standard cells, taps and macros over the core, as the placement check does, but leaves out fillers and decaps, which the flow adds after routing. The tile's global-routing database reads 54.6% and the reporter's 59.2% (2,733 um2 of cells, 57 of taps and 2,996 of macros on a core of 9,779 um2), so the reporter misses its target by more than the tolerance, as the clock tree and hold buffers grew it from 55.9% at placement. The top has no target, and its figure is taken over the full rectangle of the die.

The floorplan step of the top (its ``plan.tcl``) already stops when the channel beside the reporter or the one north of tile 3 is outside 0 to 12 um. ``scripts/top_channels.tcl`` checks the built database instead. It finds every pair of partitions that face each other with no third partition between them, and holds each gap to 12 um, except the band between tiles 2 and 1, which holds the top's own logic. On the placed top:

.. code-block:: text

   from         to           direction   width um  kind
   u_tile1      u_reporter   east          11.988  plain channel
   u_tile1      u_tile0      north         12.000  plain channel
   u_tile2      u_tile1      north         36.000  band
   u_tile2      u_tile3      east           0.036  abutted
   u_tile3      u_reporter   north         11.964  plain channel
   top_channels: PASS, every plain channel at most 12.0 um

Sign-off run
------------

``make signoff`` runs ``scripts/signoff_steps``. It builds both partitions to GDS at the same time (``rsm_tile-final``, ``rsm_reporter-final``), writes their views and signs each off, builds the top through its ``final-top`` and ``repair-top`` targets, and then runs the top's sign-off beside revision B's ECO and sign-off, each level with its own folder under ``build/signoff/``. The project's checks run as soon as their databases exist: the four-state simulation, and for each level the scan shift simulation, SLVT share, utilization and clock report, the top's channels, flat timing at both corners in the func mode and at the fast corner in the shift mode, the revision B port check on the top's final database, and, once revision B is built and signed off, its port check, scan chains, flat timing and latency check (``check-revb-latency``, which reads both revisions' gatesim logs). The hand-off views of the base (``make handoff``) and of revision B (``make handoff-revb``) are built in lanes of their own, each once its top database exists. A step waits for the steps whose outputs it reads. One whose inputs a failed step should have built is not run, so that no check judges an older database, and counts as failed. A level passes only with SIGNOFF PASS, since SIGNOFF OPEN leaves pending items. Each step's log is in ``build/signoff/steps/``, and a table of every step's verdict and time, in the order the steps ended, closes the run. The parallel order was run with stand-ins for ``make`` and ``signoff``, once with every step passing and once with the reporter's views failing, which left the reporter's sign-off, the top and every check on them not run. It ran once for real from a clean checkout of commit f1e326e (*Whole sign-off run*): both partitions' sign-off steps failed on sign-off's record check alone, which left the top's two sign-off steps and the latency check not run, and those were run by hand on the run's databases. Each level's sign-off now runs with ``--record``, so that a rebuilt level is compared with its own run's figures. In the second run (*Second whole sign-off run*) both partitions gave SIGNOFF PASS and their steps were still counted as failed, since the script compared the whole verdict line, which goes on with the level's name and counts, with the words ``SIGNOFF PASS``; their verdict files were set by hand, and the script now takes a line that starts with ``SIGNOFF PASS``. The revision B latency check now needs the two top sign-offs only to have run, since it reads their gate-level logs whatever their verdicts. The sixth run (*Sixth whole sign-off run*), from a clean checkout of the release commit, passed every step in one invocation. From the seventh run on, the script also runs flat timing in the shift mode on revision B. The metal-only form of ``STATUS`` bit 2 (the metal-only, clock-neighbour and ECO latency checks above) runs at commit f32e17b and is no longer part of ``make signoff``, since the RTL carries the bit.

Failures
--------

Each check was run once on a bad input and once where it could not run:

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - SLVT share
     - copy of the placed tile with 10,000 RVT cells swapped for their SLVT twins
     - 36.6%, fail
   * - SLVT share
     - missing database
     - fail
   * - four-state simulation
     - RTL copy without the reset of the write response valid flop in ``rsm_config_axil``
     - ``axil_bvalid`` unknown in 400 of 400 cycles, fail
   * - four-state simulation
     - no ``iverilog`` on the path, and an RTL copy with a syntax error
     - fail
   * - scan shift simulation
     - copy of the tile's netlist with one flop's scan input tied low
     - chain 0 has 1,779 of 3,514 bits wrong, fail
   * - scan shift simulation
     - missing database, and no ``verilator`` on the path
     - fail
   * - clock report
     - placed tile, before its clock tree
     - no clock tree buffers, fail
   * - utilization
     - missing database
     - fail
   * - utilization
     - copy of the placed tile with the top of its core moved down 25 rows (``setCoreArea`` in openroad)
     - 54.5% against 52%, fail
   * - utilization
     - the tile's clock-tree database given as the placement (``make check-utilization-rsm_tile UTILIZATION_PLACED=4_cts``)
     - 989 clock tree cells, fail
   * - utilization
     - the reporter's placement on a 214-row core beside its final database on the 207-row core
     - the two cores differ, fail
   * - channels
     - copy of the placed top with ``u_reporter`` moved 2 um north
     - channel north of tile 3 13.964 um, fail
   * - channels
     - missing database
     - fail
   * - flat timing
     - reporter netlist replaced by an empty module
     - ``rsm_reporter`` not found for ``u_reporter``, not linked, fail
   * - flat timing
     - reporter SPEF cut down to one net
     - 22,217 drivers not annotated, fail
   * - flat timing
     - reporter SPEF cut off before its first net, which is no valid SPEF
     - OpenSTA syntax error, fail
   * - flat timing
     - no top ``6_final.odb``
     - fail
   * - revision B latency
     - ``tests/cases/revb_latency``: two hand-written run logs whose core port digests differ in one bit
     - 1 of 1 runs differ, fail
   * - revision B latency
     - sign-off's gatesim logs of the fourth top run, written before the bench printed digests
     - no digest line, fail

On the final databases of all three levels
------------------------------------------

The partitions' third routing runs (``rsm_tile_route3``, ``rsm_reporter_route3``) and the top's second routing run (``rsm_top_route2``, flow variant ``fix``) gave every level a final database. Each check then ran on it, with ``CHECKED=6_final`` or ``CLOCKED=6_final`` and, for the top, ``VARIANT=fix``. Flat timing took the top's netlist and SPEF from that variant (``FLAT_NETLIST_rsm_top``, ``FLAT_SPEF_rsm_top``) and the partitions' from their base runs.

.. list-table::
   :header-rows: 1

   * - check
     - level
     - result
   * - SLVT share
     - tile, reporter, top
     - 8.4% of 44,198 cells, 4.2% of 20,499, 0.0% of 8,686; pass
   * - utilization
     - tile, reporter
     - 54.4% against 52%, pass; 58.4% against 54%, fail. On the placed databases of the same runs (``3_place``), 51.8% (pass) and 55.7% (fail)
   * - scan shift simulation
     - tile, reporter
     - 6,827 and 2,749 scan flops, every bit through both chains, pass
   * - scan shift simulation
     - top with all five partitions
     - twelve chains, 31,768 scan flops (1,608 and 103 in the top's own chains), every bit through every chain, pass in 175 s
   * - clock report
     - tile
     - registers 421.8 to 504.3 ps (mean 469.8, skew 82.5), memories 431.1 to 453.2 ps
   * - clock report
     - reporter
     - registers 286.8 to 318.2 ps (mean 298.0, skew 31.4), memories 293.4 to 315.8 ps
   * - clock report
     - top
     - registers 531.8 to 657.0 ps (mean 612.3, skew 125.2), partition clock pins 283.4 to 442.3 ps, ``cfg_clk`` registers 158.9 to 167.8 ps
   * - channels
     - top
     - widest plain channel 11.964 um (north of tile 3), pass
   * - revision B ports at 685 ps
     - top, routed
     - ``rec_`` inputs +306.7 ps, ``rec_tready`` +289.5 ps, ``rpt_`` inputs +310.0 ps, outputs +298.2 ps, pass
   * - flat timing, slow corner
     - all three levels, 206,021 leaf cells
     - setup -146.0 ps (TNS -3,240 ps), hold -36.3 ps, fail
   * - flat timing, fast corner
     - all three levels
     - hold -54.7 ps, fail

The flat run places each level's registers on the clock as follows (slow corner, mean and spread): the top's 612.3 ps and 125.2 ps, the reporter's 686.7 ps and 31.4 ps, the tiles' 709.0 to 762.3 ps and 81 ps. The partitions' registers therefore lie 75 to 150 ps after the top's. The top's tree was balanced against the partitions' views at its clock-tree stage on estimated wires (its registers and every partition's within 8 ps at the fast corner by the flow's own count), and the routed clock nets moved them apart. Flat timing shows the same worst setup path as the top's sign-off, in the band, and its hold misses lie on the top's own channel-to-band paths and between levels.

Not checked
-----------

``make signoff`` has not been run whole. Flat timing has not yet been seen to pass. On real inputs it has only found negative slack, first behind the top's missing clock tree and then the hold misses between tile 3 and the reporter. It times the func mode at both corners and the shift mode only at the fast corner. The port budgets in the flat run count from the mean clock arrival of every register and memory of the flat design, the partitions' included, where the top's own sign-off counts its own registers only.

The top's scan shift simulation builds the top's netlist with one netlist of each partition and drives both clocks. It proves the chains' connectivity and polarity only, with no delays, so it says nothing about shift timing. The clock report has no limit to hold the figures to, so it fails only on a missing database or tree. Every clock arrival at a memory, and every flat timing figure, rests on the memories' typical-only models and is an estimate. The scan shift simulation is two-state, so it sees no unknown value, and every clock gate cell is simulated with the one behavioural model that the four-state simulation also uses. The four-state simulation checks the outputs after reset only, and the kit's models of the 256x128 memories report accesses with an unknown address in the first cycles of reset, before the reset reaches the lanes. The revision B ECO is not built yet, so ``make signoff`` does not include it.

On the fourth partition runs and the third top run
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - level
     - result
   * - utilization
     - tile, reporter
     - 51.9% at placement against 52% (54.6% final), pass; 54.1% against 54% (57.8% final), pass
   * - clock report (``CLOCKED=6_final``)
     - tile, reporter
     - 312.9 ps mean and 43.6 ps register skew, memories 299.9 to 327.6 ps; 307.5 ps and 26.0 ps, memories 305.2 to 314.1 ps
   * - flat timing, func mode
     - all three levels
     - slow corner: setup -130.3 ps, hold -99.3 ps; fast corner: setup +296.8 ps, hold -78.2 ps; fail (the top's tree balanced to the tile's earlier mean, runs/rsm_top_route3.rst)

Not run on these databases: the scan shift simulations, the SLVT share, the channel widths, the flat timing of the shift mode and the revision B port check.

On the tile's fifth run, the reporter's fourth and the top's fourth after its repair ECO
------------------------------------------------------------------------------------------

The top's checks read its variant ``repaired`` (``VARIANT=repaired``, ``TOP_VARIANT=repaired``), and those marked revision B its variant ``revb``.

.. list-table::
   :header-rows: 1

   * - check
     - level
     - result
   * - utilization
     - tile
     - 51.9% at placement against 52% (54.9% final), pass
   * - SLVT share
     - tile
     - 8.3% of 45,767 cells, pass
   * - clock report (``CLOCKED=6_final``)
     - tile, top
     - 313.5 ps mean and 44.4 ps register skew, memories 299.2 to 327.3 ps; the top's registers 564.0 to 725.0 ps (161.0 ps), its five partition clock pins 344.4 to 401.4 ps
   * - scan shift simulation
     - tile, reporter, top, revision B
     - 6,827, 2,749, 31,768 and 31,768 scan flops through every chain, pass
   * - channels
     - top
     - tile 1 to the reporter 12.036 um against 12 um, fail; the others 12.000, 11.964 and 36 um (band), tiles 2 and 3 abutted at 84 nm
   * - flat timing, func mode
     - all three levels
     - slow corner: setup -17.1 ps, hold -30.6 ps; fast corner: setup +366.2 ps, hold -25.8 ps; fail on the top's own paths (runs/rsm_top_route4.rst)
   * - flat timing, shift mode
     - all three levels
     - fast corner: setup +1,037.0 ps, hold -25.8 ps, fail on the same path
   * - flat timing, func mode, revision B
     - all three levels
     - slow corner: setup -15.6 ps, hold -32.4 ps, fail
   * - revision B port check (``make check-revb-final-top``)
     - top, revision B
     - at 685 ps: ``rec_`` inputs +247.0 ps, outputs +281.8 ps, ``rpt_`` inputs +306.4 ps, outputs +280.1 ps, pass

The first shift-mode run of flat timing read -4,712.9 ps from ``scan_en`` into ``axil_wready`` and then -1,530.7 ps from ``cfg_rst_n``. The script frees ``scan_en`` at the port in the shift mode, so that the clock gates pass clock edges, and holds the scan flops' enables instead, which left both ports timed as data through the gates and through the reset synchronizers' shift bypass. Sign-off's shift mode holds ``scan_en`` at 1, where both are constant, so the script now gives the three ports false paths in that mode. Not run on these databases: the four-state simulation (its RTL has not changed) and the reporter's SLVT share, utilization and clock report, whose database has not changed since *Reporter, fourth routing run*.

On the top's fifth run after its repair ECO, and revision B on it
------------------------------------------------------------------

The partitions are those of the section above. The top's checks read its variant ``repaired`` and those marked revision B its variant ``revb`` (runs/rsm_top_route5.rst, runs/rsm_top_revb3.rst).

.. list-table::
   :header-rows: 1

   * - check
     - level
     - result
   * - channels
     - top
     - tile 1 to the reporter 11.988 um, tile 1 to tile 0 12.000 um, tile 3 to the reporter 11.964 um, pass
   * - SLVT share
     - top
     - 0.0% of 11,176 cells, pass
   * - scan shift simulation
     - top, revision B
     - 31,768 scan flops through every chain, pass
   * - clock report (``CLOCKED=6_final``)
     - top
     - registers 560.2 to 664.4 ps (104.2 ps), its five partition clock pins 348.9 to 409.0 ps
   * - flat timing, func mode
     - all three levels
     - slow corner: setup +29.5 ps, hold +15.9 ps; fast corner: setup +352.4 ps, hold +9.1 ps, pass
   * - flat timing, shift mode
     - all three levels
     - fast corner: setup +1,023.4 ps, hold +9.1 ps, pass
   * - flat timing, func and shift mode, revision B
     - all three levels
     - slow corner: setup +29.5 ps, hold +10.4 ps; fast corner: setup +353.3 ps, hold +5.0 ps; shift mode +1,021.1 and +5.0 ps, pass
   * - revision B port check (``make check-revb-final-top``)
     - top, revision B
     - at 685 ps, with the extracted wires: ``rec_`` inputs +176.5 ps, outputs +2.7 ps, ``rpt_`` inputs +59.7 ps, outputs +8.6 ps, pass
   * - revision B latency (``make check-revb-latency``)
     - top, both revisions
     - 48 of 48 gate-level runs with the same port digests, cycle counts and record delays, pass

The revision B port check of the section above timed the routed database without its wires (the script called ``extract_parasitics`` without reading a SPEF), and so did the clock balance report of a routed top; both read the SPEF now. Not run on these databases: the four-state simulation (its RTL has not changed) and the partitions' checks, whose databases have not changed.

Release 1.1 checks
------------------

On the ECO revisions' final databases (*Top, release 1.1 ECO*), run one by one with the flow of e4e1d58:

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
     - run time
   * - metal only (``make check-metal-only``)
     - ``eco1`` against the base's ``repaired`` GDS, ``revb_eco1`` against revision B's
     - 18 base layers with zero XOR area, 233,135 instances and 221 cells alike, pass on both
     - 59 and 63 s
   * - metal only, bad input (``make check-metal-only-bad``)
     - the base's GDS with ``spare_0_8`` moved by one site
     - the check fails with 13 differences, the first the move; the target passes
     - 119 s
   * - metal only, with the revision B ECO of release 1.0
     - revision B's GDS against the base's
     - pass; revision B's M7 holds 323 um2 of XOR area and M3 to M6 about 50 um2 each, all allowed
     - 80 s
   * - clock neighbours (``make check-clock-neighbours``)
     - ``eco1``, ``revb_eco1``
     - 0 um beside the 39 kept clock nets on both, pass (3.5 and 0.5 um beside other clock nets)
     - under 1 min
   * - clock neighbours, bad input
     - the base's first routing trial, without blockages, every clock net judged
     - 0.67 um beside clock wires, fail
     - under 1 min
   * - scan shift simulation
     - ``eco1``, ``revb_eco1``
     - 31,768 scan flops through every chain, pass
     - 2 min each
   * - flat timing, func mode
     - ``eco1``, ``revb_eco1``
     - SS setup +43.2 ps on both, hold +19.4 and +23.4 ps; FF setup +364.4 and +364.9 ps, hold +1.0 and +0.8 ps, pass
     - 2 min a corner
   * - revision B port check (``make check-revb-top VARIANT=revb_eco1``)
     - ``revb_eco1``
     - at 685 ps: ``rec_`` inputs +181.6 ps, outputs +30.2 ps, ``rpt_`` inputs +70.4 ps, outputs +48.4 ps, pass
     - under 1 min
   * - ECO latency (``make check-eco1-latency``, ``make check-revb-eco1-latency``)
     - both ECO revisions against their release 1.0 revisions
     - 48 of 48 gate-level runs with the same port digests, cycle counts and record delays, pass on both
     - 0 min

