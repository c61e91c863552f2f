Top, fifth routing run and its repair ECO
=========================================

This run took the top from synthesis to detailed routing on the fixes that the fourth run called for, and the repair ECO, a clock trim and the slew ECO by threshold voltage then took its routed database to GDS as the variant ``repaired``. It ran as flow variant ``r5`` on eight threads (commit 4038c6e for the base's flow), on the tile's fifth and the reporter's fourth routing runs, and became the base. The ECO ran on eight threads with the flow of commit 3023761.

.. image:: rsm_top_route5.png

The picture is the merged GDS of the repaired variant (``make rsm_top-picture VARIANT=repaired``).

Fixes
-----

- The partitions' own shapes in their opened pin strips are written back into the top's copies of their abstracts (``flow/rsm_top/strip_shapes.py`` reads them from each partition's routed database, ``trim_abstract.py --shapes`` writes them): the wires of each pin's net on M4 to M6 as shapes of that pin, every other wire, strap end and via as an obstruction. The tile's south strip holds 1,740 such pin shapes on 224 pins and 547 vias; the reporter's strips 2,395 pin shapes on 335 pins and 796 obstructions, among them M6 supply straps and two other nets' wires.
- One window over both south pin groups, 4 um past each end, in place of one window each.
- M7 is blocked 1 um inside tile 1's east edge over its whole height, and every routing layer in the 84 nm between tile 1's east edge and the notch's edge.
- The reporter stands no more than 12 um from tile 1's east edge (x 200.016 um, 84 nm short of the die's edge), and the rows beside it end at its east edge.
- The repair ECO keeps the routed base's clock arrivals, makes the drivers of pins still over the slew limit stronger before hold repair, repairs hold with 20 ps of margin at the top, and is followed by a clock trim (below).

Timing views without wire delay
-------------------------------

Measuring the clock arrivals of the fourth run's base and repaired databases in a session that had called ``extract_parasitics`` gave the same arrival, to the femtosecond, at every one of 1,724 clock pins, although the repair ECO had routed every net again. In this OpenROAD the extraction reaches the timer only through a SPEF: after ``write_spef`` and ``read_spef`` the arrivals differed by up to 35 ps. The partitions' timing views (``flow/common/views.tcl``) had been written after ``extract_parasitics`` alone, so they carried no wire delay, and the same held for the hand-off models, the revision B port check on a routed database and the top's routed clock report. All four now write and read the SPEF. The views of both partitions were written again from the same final databases (the abstracts came out byte-identical):

.. list-table::
   :header-rows: 1

   * - clock tree path in the view
     - without wires
     - with wires
   * - tile, SS
     - 201.7 ps
     - 269.6 ps
   * - tile, FF
     - 113.7 ps
     - 163.3 ps
   * - reporter, SS
     - 166.0 ps
     - 235.4 ps
   * - reporter, FF
     - 92.9 ps
     - 152.4 ps

Every sign-off figure of the top before this run, and the fourth run's revision B port check, rests on the views without wires. The top's tree never read them, since it balances to the register means that ``register_mean.tcl`` takes from each partition's SPEF. The fifth run's placement and tree ran on the old views; the repair ECO and this sign-off read the new ones.

Clock tree, global and detailed routing
---------------------------------------

The tree stage set 13 delay buffers on the band's registers, 11 on the channel stage's, 6 on the reporter's, 4 and 3 on tiles 0 and 3 and 8 on tiles 1 and 2. Global routing (cugr) ended with 4,692 of wire overflow in 5,610 nets (5,172 in the fourth run), with -113.4 ps of setup and -9.5 ps of hold on its estimates. Detailed routing took 34 minutes at a peak of 13.6 GB and went 2,244, 458, 167, 118 and 73 after its first five iterations (5,902, 2,401 and 2,603 after the first three in the fourth run), ending with 52 markers.

Repair ECO
----------

``make rsm_top-eco-repair VARIANT=repaired FROM=base NUM_CORES=8``:

.. code-block:: text

   [INFO FLW-0971] before the ECO               slow     setup   -184.0 ps (21 failing), hold    -29.1 ps (4 failing), slew 270, cap 0, fanout 0
   [INFO FLW-0971] before the ECO               fast     setup    343.5 ps (0 failing), hold    -19.2 ps (116 failing), slew 95, cap 0, fanout 0
   [INFO RSZ-0038] Inserted 210 buffers in 177 nets.
   [INFO FLW-0977] 7 drivers of pins over the slew limit made stronger
   [INFO RSZ-0032] Inserted 1378 hold buffers.
   [INFO FLW-0971] after repair, not extracted  slow     setup     65.5 ps (0 failing), hold     30.3 ps (0 failing), slew 12, cap 0, fanout 0
   [INFO FLW-0971] after repair, not extracted  fast     setup    343.5 ps (0 failing), hold     20.0 ps (0 failing), slew 0, cap 0, fanout 0
   [INFO FLW-0972] 1590 cells added, 94 resized or moved, 0 removed by repair

The setup before the ECO (-184.0 ps, against -104.8 ps in the fourth run) is the first read with the partitions' views carrying their wires. Detailed routing of every signal net from the kept guides took 43 minutes at a peak of 13.7 GB and ended with 57 markers after fourteen iterations (7,156, 2,892, 3,190, 1,046 and 432 after the first five).

The driver sizing was tried first after hold repair, on a copy of the fourth run's base (variant ``ecotest2``): it took the pins over the slew limit at SS from 45 to 21, but the stronger drivers cut the fast corner's hold margin from 20.0 to 5.8 ps, so it now runs before hold repair. The same trial with a 20 ps hold margin inserted 2,043 hold buffers.

Clock trim
----------

``flow/rsm_top/eco_clock_trim.tcl`` compares each branch's clock arrival after the reroute with the routed base's, which the ECO wrote before its repair, and swaps the branch's delay buffers to RVT (later) or SLVT (earlier) until each branch is back within 2 ps of the median shift. On a copy of the fourth run's repaired database it found the channel stage's registers 34.7 ps (SS) and 25.6 ps (FF) earlier than on the base, swapped five of its delay buffers to RVT, and took hold at SS from -30.6 to +2.3 ps; FF stayed at -25.7 ps on a scan link in the band's west end, whose leaf clock had moved. In this run the reroute moved every branch by less than 5 ps, so no buffer was swapped:

.. code-block:: text

   [INFO FLW-0947] before the trim        registers  1394 clock pins, shift from the base   -4.1 ps slow,   -2.3 ps fast
   [INFO FLW-0947] before the trim        channel     218 clock pins, shift from the base   -3.3 ps slow,   -1.7 ps fast
   [INFO FLW-0948] before the trim        slow     setup     92.9 ps, hold     15.9 ps
   [INFO FLW-0948] before the trim        fast     setup    339.0 ps, hold      9.1 ps
   [INFO FLW-0935] 0 chain buffers swapped

The trim first wrote the database it had extracted, and sign-off's routing check then found thousands of corner spacing markers on M2 to M7 (1,409 on M4 alone) and noted that the database had no wire patch: the extraction drops the router's patches. The final stages were run again from the routed database (``do-6_1_fill`` to ``do-gds``), and the trim now runs on ``5_route.odb`` before fill and makes its swaps on a copy of that database read afresh (seen to work on the fourth run's copy, eight swaps).

Slew ECO by threshold voltage
-----------------------------

``make rsm_top-eco-vt VARIANT=repaired`` swapped 12 RVT drivers to LVT, since the top loads no SLVT, and took the pins over the slew limit at SS from 45 to 31. It first stopped on a driver whose name holds brackets (``findInst`` gave no instance) and on a routing obstruction that the L die reserves for itself (``ODB-1111``); both are fixed. The 31 left are driven by LVT BUFx2 repeaters that the repair ECO added and sized on estimated wires before they were routed (up to 0.432 ns at ``load_slew2159/A``), by scan flops in the record input stage, and from south-edge inputs over tile 2, whose driver lies outside the block.

Sign-off
--------

``signoff run signoff/rsm_top.toml -D variant=repaired -j 6 --record`` (commit ae6aba9, 64 minutes):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 31 pins over; worst load_slew2159/A 0.4316 ns (at most 0.32), wire2160/Y 0.4316 ns
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  routing      4 of 20 items passed
   PASS  ir           2 of 2 items passed
   OPEN  lvs          6 of 7 items passed
           fail shorts: 4 shorts: VDD to axil_rdata[7] to rpt_data[55] to rpt_data[63], VSS to rpt_data[58], u_register_master/_0803_ to u_register_master/_0819_, list_data[124] to list_data[143]
   OPEN  drc          3 of 5 items passed
           fail rule/M4.S.1: 4 of 'Min. vertical spacing between M4 : 24nm' at (200.06, 201.73) ...
           fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (200.34, 181.84) in rsm_top, (200.05, 181.86) in rsm_top
   SIGNOFF OPEN rsm_top (not signed off): 25 passed; open: routing, drc, lvs, electrical

The open items are listed in ``signoff/pending``; nothing fails outside them.

.. list-table::
   :header-rows: 1

   * - figure
     - fourth run, repaired
     - this run, repaired
   * - verdict
     - SIGNOFF FAIL, 23 passed
     - SIGNOFF OPEN, 25 passed
   * - setup, SS, TT, FF (func)
     - -17.1 ps at SS
     - +92.9, +267.0, +347.8 ps
   * - hold, SS, TT, FF
     - -30.6, --, -25.8 ps
     - +15.9, +12.6, +9.1 ps
   * - port skew at SS
     - 78.4 ps against 62.5 ps
     - met
   * - slew over 0.32 ns at SS
     - 51 pins, up to 0.401 ns
     - 31 pins, up to 0.432 ns
   * - router markers, shorts in the merged layout
     - 34, 21
     - 57, 4
   * - DRC rules that stock blocks never break
     - six rules, 124 markers
     - two rules, 6 markers, at the reporter's west pins
   * - static drop
     - 1.32% VDD, 1.25% VSS
     - 1.32% VDD, 1.25% VSS
   * - power on the workload, as sign-off counts it
     - --
     - 188.5 mW (3.8 mW of the top's own cells, each partition with the power of its own run)

The router's markers went up from 34 to 57 while the shorts in the merged layout went from 21 to 4 and the DRC markers from 124 in six rules to 6 in two: the router now sees the partitions' wires in their pin strips and reports what it cannot resolve there, where before it drew across them unseen.

Project checks
--------------

On the repaired database (``TOP_VARIANT=repaired``, ``VARIANT=repaired``), before and again after the slew ECO by threshold voltage, with the same figures:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func mode, SS
     - setup +29.5 ps, hold +15.9 ps, pass
   * - flat timing, func mode, FF
     - setup +352.4 ps, hold +9.1 ps, pass
   * - flat timing, shift mode, FF
     - setup +1,023.4 ps, hold +9.1 ps, pass
   * - channels
     - tile 1 to the reporter 11.988 um, pass (12.036 um in the fourth run)
   * - clock report (flat, SS)
     - the top's registers 560.2 to 664.4 ps (104.2 ps spread, 161.0 ps in the fourth run), tiles' means 609.4 to 669.7 ps, the reporter's 636.9 ps
   * - scan shift simulation
     - 31,768 scan flops through all twelve chains, pass
   * - SLVT share
     - 0.0% of 11,176 cells (the top loads LVT and RVT only), pass

A second round of flat timing on the repaired database first read the same figures as revision B's to the picosecond. The script writes a level's netlist and SPEF when the flow's are older than its database (the slew ECO had rewritten the database), and it named them by level and stage only, so the repaired top's run read the files that revision B's run had written a minute earlier. They are now named by variant too, and the figures above come from the run after that fix.

An attempt at the reporter's west pins
--------------------------------------

The copy of the abstracts was made again with ``--pin-shapes own``, in which each pin keeps only its own rectangle and every other wire of its net in the strip becomes an obstruction, and the top was run again as variant ``r6x`` on four threads. Global routing stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_reporter/t0_data[43] (rsm_reporter).

The reporter's own wire of that net leaves the pin by a via to M5 0.29 um from the edge and runs north on M5 for 2.4 um inside the strip, so the obstructions of its own net close the pin from above, and the router found no planar access from the channel either. The mode stays in the script, not in the flow.

Next: the router's markers at the reporter's west pins. The top's wires now keep their distance from the reporter's own wires, but 43 markers stand where they reach a pin between two of the reporter's jogs. The cause lies in the reporter: its router jogs the pins' nets on M5 and M6 within 0.5 um of its west edge, next to the neighbouring pins. A routing keep-out along the reporter's pin edges in its own flow, leaving only the pins, would leave the strip to the top.
