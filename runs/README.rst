Runs
====

Each run that decided something has a record in this folder. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the memories, 40 ps of setup uncertainty and hold at the worst of both corners. For placed runs the clocks are ideal, slack is taken after timing repair at placement, hold before any clock tree, and overflow is the global placer's estimate. For runs with a clock tree, slack and hold are taken with propagated clocks at the stage named, overflow is the global router's, and the DRC count is the detailed router's markers after its last iteration. Area is standard cells, taps and macros, and utilization is that area over the core. Every figure rests on the memories' typical-only models and is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - block
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - lanes
     - ``rsm_tile``
     - synthesis, ``LANES`` 1 to 3
     - --
     - --
     - --
     - --
     - --
     - 12,574 (2 lanes)
     - `lanes.rst <lanes.rst>`_
   * - reporter place 1
     - ``rsm_reporter``
     - timing repair at placement, checks failed
     - 0 (+202)
     - 0
     - --
     - --
     - --
     - --
     - `rsm_reporter_place1.rst <rsm_reporter_place1.rst>`_
   * - reporter place 2
     - ``rsm_reporter``
     - timing repair at placement, floorplan check failed
     - 0 (+173)
     - 0
     - --
     - 23.2
     - --
     - 5,265 (57.5%)
     - `rsm_reporter_place2.rst <rsm_reporter_place2.rst>`_
   * - reporter place 3
     - ``rsm_reporter``
     - timing repair at placement, pins outside the die
     - 0 (+195)
     - 0
     - +0.2
     - 19.2
     - --
     - 5,449 (55.9%)
     - `rsm_reporter_place3.rst <rsm_reporter_place3.rst>`_
   * - reporter place 4
     - ``rsm_reporter``
     - timing repair at placement, checks passed
     - 0 (+209)
     - 0
     - +0.1
     - 16.8
     - --
     - 5,466 (55.9%)
     - `rsm_reporter_place4.rst <rsm_reporter_place4.rst>`_
   * - tile place 1
     - ``rsm_tile``
     - timing repair at placement, checks passed
     - 0 (+182)
     - 0
     - +0.2
     - 78.0
     - --
     - 13,255 (53.5%)
     - `rsm_tile_place1.rst <rsm_tile_place1.rst>`_
   * - tile place 2
     - ``rsm_tile``
     - timing repair at placement, checks passed
     - 0 (+173)
     - 0
     - +0.1
     - 41.5
     - --
     - 13,250 (51.9%)
     - `rsm_tile_place2.rst <rsm_tile_place2.rst>`_
   * - reporter clock tree 1
     - ``rsm_reporter``
     - global route on the fourth placement; detailed route stopped (DRT-0255)
     - 0 (+84)
     - 0
     - 0
     - 0
     - --
     - --
     - `rsm_reporter_cts1.rst <rsm_reporter_cts1.rst>`_
   * - tile clock tree 1
     - ``rsm_tile``
     - clock tree and hold repair; figures from the second of five memory clock feeds, the only one repaired in full
     - 0 (+47)
     - 0
     - +15.0
     - --
     - --
     - --
     - `rsm_tile_cts1.rst <rsm_tile_cts1.rst>`_
   * - tile route 1
     - ``rsm_tile``
     - global route on the third placement; detailed route stopped after its first iteration
     - 0 (+31)
     - 0
     - 0
     - 0
     - 13,368 (first iteration)
     - 13,953 (55%)
     - `rsm_tile_route1.rst <rsm_tile_route1.rst>`_
   * - reporter route 1
     - ``rsm_reporter``
     - global route on the fifth placement; detailed route stopped at its third iteration
     - 0 (+109)
     - 0
     - 0
     - 0
     - 766 (second iteration)
     - 5,787 (59%)
     - `rsm_reporter_route1.rst <rsm_reporter_route1.rst>`_
   * - tile route 2
     - ``rsm_tile``
     - detailed route, fill, GDS, views, sign-off run
     - 0 (+131 at sign-off)
     - 0
     - -3.9 (FF, sign-off)
     - 0
     - 2
     - 13,852 (54.6%)
     - `rsm_tile_route2.rst <rsm_tile_route2.rst>`_
   * - reporter route 2
     - ``rsm_reporter``
     - detailed route, fill, GDS, views, sign-off run
     - 0 (+321 at sign-off)
     - 0
     - +12.1 (FF, sign-off)
     - 0
     - 0
     - 5,729 (59.2%)
     - `rsm_reporter_route2.rst <rsm_reporter_route2.rst>`_
   * - tile pass 2
     - ``rsm_tile``
     - second-pass flow, global route
     - 0 (+9.6)
     - 0
     - --
     - 0
     - --
     - 13,878 (54%)
     - `rsm_tile_pass2.rst <rsm_tile_pass2.rst>`_
   * - reporter pass 2
     - ``rsm_reporter``
     - second-pass flow, GDS, sign-off run
     - 0 (+283 at sign-off)
     - 0
     - +7.4 (FF, sign-off)
     - 0
     - 0
     - (58.4%)
     - `rsm_reporter_pass2.rst <rsm_reporter_pass2.rst>`_
   * - top place 1
     - ``rsm_top``
     - detailed placement on box views; pins and regions wrong
     - 0 (+9)
     - 0
     - --
     - --
     - --
     - --
     - `rsm_top_place1.rst <rsm_top_place1.rst>`_
   * - top place 2
     - ``rsm_top``
     - global and detailed placement failed
     - --
     - --
     - --
     - --
     - --
     - --
     - `rsm_top_place2.rst <rsm_top_place2.rst>`_
   * - top place 3
     - ``rsm_top``
     - timing repair at placement on box views
     - 0 (+56)
     - 0
     - +14.5
     - 1,872
     - --
     - 110,909 (66%)
     - `rsm_top_place3.rst <rsm_top_place3.rst>`_
   * - top place 4
     - ``rsm_top``
     - timing repair at placement on the partitions' views
     - 0 (+2)
     - 0
     - +16.5
     - --
     - --
     - 114,540 (66%)
     - `rsm_top_place4.rst <rsm_top_place4.rst>`_
   * - top place 5
     - ``rsm_top``
     - timing repair at placement, port registers in
     - 0 (+1)
     - 0
     - +0.2
     - --
     - --
     - --
     - `rsm_top_place5.rst <rsm_top_place5.rst>`_
   * - top place 6
     - ``rsm_top``
     - timing repair at placement, scan chains stitched
     - 0 (+78)
     - 0
     - +0.2
     - --
     - --
     - 114,782 (66%)
     - `rsm_top_place6.rst <rsm_top_place6.rst>`_
   * - top clock tree 1
     - ``rsm_top``
     - clock tree balanced against the partitions, hold repair
     - --
     - --
     - --
     - --
     - --
     - --
     - `rsm_top_cts1.rst <rsm_top_cts1.rst>`_
   * - top route 1
     - ``rsm_top``
     - global route accepted with overflow; detailed route stopped in its first iteration
     - 0 (+21)
     - 0
     - -4.4
     - 99,027
     - 24,615 (first iteration at 10%)
     - 114,820 (66%)
     - `rsm_top_route1.rst <rsm_top_route1.rst>`_
   * - top route 2
     - ``rsm_top``
     - global route on the partitions' routed views, accepted with overflow; chains ending next to their pins
     - 0 (+41)
     - 0
     - -4.9
     - 101,385
     - --
     - 114,779 (66%)
     - `rsm_top_route1.rst <rsm_top_route1.rst>`_

   * - reporter route 3
     - ``rsm_reporter``
     - final database and GDS, denser grid, SIGNOFF PASS
     - 0 (+260)
     - 0
     - +7.7
     - 0
     - 0
     - 5,711 (58.4%)
     - `rsm_reporter_route3.rst <rsm_reporter_route3.rst>`_
   * - tile route 3
     - ``rsm_tile``
     - final database and GDS on the second-pass flow, sign-off failed
     - 0 (+119)
     - 0
     - -9.5
     - 0
     - 2
     - 13,894 (54.4%)
     - `rsm_tile_route3.rst <rsm_tile_route3.rst>`_
   * - tile pass 3
     - ``rsm_tile``
     - final database and GDS, tables parted, partial sign-off
     - 0 (+112)
     - 0
     - -20.7
     - 0
     - 0
     - --
     - `rsm_tile_route3.rst <rsm_tile_route3.rst>`_
   * - top route 3
     - ``rsm_top``
     - final database and GDS (variant ``fix``), sign-off failed
     - -146
     - -3,240
     - -36
     - 5,794 (wire)
     - 165
     - --
     - `rsm_top_route2.rst <rsm_top_route2.rst>`_
   * - reporter route 4
     - ``rsm_reporter``
     - final database and GDS (base), outline at 54%, gated memory clocks, SIGNOFF PASS
     - 0 (+78)
     - 0
     - +11.6
     - 0
     - 0
     - 5,838 (57.8%)
     - `rsm_reporter_route4.rst <rsm_reporter_route4.rst>`_
   * - tile clock 3
     - ``rsm_tile``
     - clock tree experiments on copies of the third pass's placement
     - --
     - --
     - --
     - --
     - --
     - --
     - `rsm_tile_clock2.rst <rsm_tile_clock2.rst>`_
   * - tile route 4
     - ``rsm_tile``
     - final database and GDS (base), third pass and third clock scheme, sign-off failed on one net's slew
     - 0 (+183)
     - 0
     - +7.8
     - 0
     - 0
     - 13,907 (54.6%)
     - `rsm_tile_route4.rst <rsm_tile_route4.rst>`_
   * - top floorplan 3
     - ``rsm_top``
     - global routing (variants ``fp3``, ``fp4``): gap, south strip, L die, pins moved
     - -85
     - -160
     - -23.7
     - 4,562 (wire)
     - --
     - --
     - `rsm_top_floorplan3.rst <rsm_top_floorplan3.rst>`_
   * - top ECO 1
     - ``rsm_top``
     - repair ECO on a copy of the second routed top (variant ``ecotest``), to GDS
     - +21.8
     - 0
     - -3.4
     - 5,945 (wire)
     - 151
     - --
     - `rsm_top_eco1.rst <rsm_top_eco1.rst>`_
   * - top route 3
     - ``rsm_top``
     - final database and GDS (base) on the L, sign-off failed
     - -130
     - -848
     - -76.9
     - 5,762 (wire)
     - 42
     - --
     - `rsm_top_route3.rst <rsm_top_route3.rst>`_

   * - tile route 5
     - ``rsm_tile``
     - final database and GDS (base), fanout limit in the flow's mode, SIGNOFF PASS
     - 0 (+23.8)
     - 0
     - +9.6
     - 0
     - 0
     - 13,900 (54.9%)
     - `rsm_tile_route5.rst <rsm_tile_route5.rst>`_

   * - top revision B 1
     - ``rsm_top``
     - revision B ECO on a copy of the third routed top (variant ``revb_dev``), detailed routing
     - -133
     - --
     - -75.5
     - --
     - 37
     - --
     - `rsm_top_revb1.rst <rsm_top_revb1.rst>`_

   * - top route 4
     - ``rsm_top``
     - detailed routing (variant ``r4``, then ``base``): straps within the deck, wider strip windows, balance to the routed means
     - -104.8
     - --
     - -47.5
     - 5,172 (wire)
     - 36
     - --
     - `rsm_top_route4.rst <rsm_top_route4.rst>`_
   * - top route 4, repaired
     - ``rsm_top``
     - repair ECO on the fourth routed top to GDS (variant ``repaired``), sign-off failed
     - -17.1
     - -17.1
     - -30.6
     - --
     - 34
     - --
     - `rsm_top_route4.rst <rsm_top_route4.rst>`_
   * - top revision B 2
     - ``rsm_top``
     - revision B ECO on the repaired base to GDS (variant ``revb``), sign-off failed on the base's misses
     - -15.6
     - -18.6
     - -32.4
     - --
     - 20
     - --
     - `rsm_top_revb2.rst <rsm_top_revb2.rst>`_
   * - top route 5
     - ``rsm_top``
     - detailed routing (variant ``r5``, then ``base``): partitions' strip wires in the abstracts, one south window, reporter 12 um from tile 1
     - -184.0
     - --
     - -29.1
     - 4,692 (wire)
     - 52
     - --
     - `rsm_top_route5.rst <rsm_top_route5.rst>`_
   * - top route 5, repaired
     - ``rsm_top``
     - repair ECO, clock trim and slew ECO to GDS (variant ``repaired``), SIGNOFF OPEN with routing, drc, lvs and electrical open
     - 0 (+92.9)
     - 0
     - +9.1
     - --
     - 57
     - --
     - `rsm_top_route5.rst <rsm_top_route5.rst>`_
   * - top route 6x
     - ``rsm_top``
     - global routing stopped in pin access (variant ``r6x``, abstracts with each pin's own rectangle only)
     - --
     - --
     - --
     - --
     - --
     - --
     - `rsm_top_route5.rst <rsm_top_route5.rst>`_
   * - top revision B 3
     - ``rsm_top``
     - revision B ECO on the fifth repaired base to GDS (variant ``revb``), SIGNOFF OPEN with routing, drc, lvs and electrical open
     - 0 (+11.0)
     - 0
     - +5.0
     - --
     - 61
     - --
     - `rsm_top_revb3.rst <rsm_top_revb3.rst>`_
   * - reporter keep-out
     - ``rsm_reporter``
     - routing keep-out in front of the pins, 48 and 24 nm pins (variants ``keepout``, ``keepout2``): global routing overflowed at 1.0 um, detailed routing stopped unconverged at 0.5 um
     - --
     - --
     - --
     - 0 to 251
     - 1,384 / 360 to 400
     - --
     - `rsm_reporter_route5.rst <rsm_reporter_route5.rst>`_
   * - whole run, tile
     - ``rsm_tile``
     - whole sign-off run from a clean checkout: synthesis to GDS, views, SIGNOFF PASS (run again by hand with ``--record``)
     - 0 (+170.2)
     - 0
     - +8.1
     - 0
     - 0
     - 13,870 (54.8%)
     - `signoff_run1.rst <signoff_run1.rst>`_
   * - whole run, reporter
     - ``rsm_reporter``
     - whole sign-off run: synthesis to GDS, views, SIGNOFF PASS (run again by hand with ``--record``), 48 nm pins
     - 0 (+227.0)
     - 0
     - +10.8
     - 0
     - 0
     - 5,756 (57.5%)
     - `signoff_run1.rst <signoff_run1.rst>`_
   * - reporter pinw
     - ``rsm_reporter``
     - 24 nm pins, floorplan to GDS on four threads (variant ``pinw``), SIGNOFF PASS
     - 0 (+229.8)
     - 0
     - +12.6
     - 0
     - 0
     - 5,765 (57.6%)
     - `rsm_reporter_route5.rst <rsm_reporter_route5.rst>`_
   * - whole run, top
     - ``rsm_top``
     - whole sign-off run: synthesis to GDS (``base``), repair ECO and slew ECO (variant ``repaired``), SIGNOFF FAIL on slack with routing, drc, lvs and electrical open
     - -5.6
     - -5.6
     - +3.4
     - 4,974 (wire)
     - 20
     - 115,353 (66.2%)
     - `signoff_run1.rst <signoff_run1.rst>`_
   * - top on pinw
     - ``rsm_top``
     - synthesis to detailed routing on the 24 nm reporter, six threads, a checkout of its own, before any ECO
     - --
     - --
     - --
     - 4,377 (wire)
     - 13
     - --
     - `rsm_reporter_route5.rst <rsm_reporter_route5.rst>`_
   * - top south strip
     - ``rsm_top``
     - M1 to M6 blocked along the whole south strip (variant ``south``), stopped after seven detailed routing iterations
     - --
     - --
     - --
     - 4,346 (wire)
     - 91
     - --
     - `signoff_run1.rst <signoff_run1.rst>`_
   * - top vtsetup
     - ``rsm_top``
     - setup swaps by threshold voltage on a copy of the whole run's repaired database, sign-off's slack check alone
     - 0 (+44.2)
     - 0
     - +3.4
     - --
     - --
     - --
     - `signoff_run1.rst <signoff_run1.rst>`_
   * - top route 6
     - ``rsm_top``
     - south port buffers above their pins, strip open under tile 2, synthesis to GDS on the whole run's tile and the 24 nm reporter (variant ``south2``), before any ECO
     - --
     - --
     - --
     - 3,500 (wire)
     - 0
     - --
     - `rsm_top_route6.rst <rsm_top_route6.rst>`_
   * - whole run, revision B
     - ``rsm_top``
     - whole sign-off run: revision B ECO on the repaired base to GDS (variant ``revb``), SIGNOFF OPEN with routing, drc, lvs and electrical open
     - 0 (+8.9)
     - 0
     - +5.1
     - --
     - 18
     - --
     - `signoff_run1.rst <signoff_run1.rst>`_
   * - whole run 2, tile
     - ``rsm_tile``
     - second whole sign-off run from a clean checkout: synthesis to GDS, views, SIGNOFF PASS
     - 0 (+170.2)
     - 0
     - +8.1
     - 0
     - 0
     - 13,870 (54.8%)
     - `signoff_run2.rst <signoff_run2.rst>`_
   * - whole run 2, reporter
     - ``rsm_reporter``
     - second whole sign-off run: synthesis to GDS, views, SIGNOFF PASS, 24 nm pins
     - 0 (+229.8)
     - 0
     - +12.6
     - 0
     - 0
     - 5,765 (57.6%)
     - `signoff_run2.rst <signoff_run2.rst>`_
   * - whole run 2, top
     - ``rsm_top``
     - second whole sign-off run: synthesis to GDS (``base``), repair ECO and slew ECO (variant ``repaired``), SIGNOFF FAIL on drc (a stale pending row) with routing, lvs, slack (hold) and electrical open
     - 0 (+22.0)
     - 0
     - -7.4
     - 3,500 (wire)
     - 3
     - 115,374 (66.2%)
     - `signoff_run2.rst <signoff_run2.rst>`_
   * - whole run 2, revision B
     - ``rsm_top``
     - second whole sign-off run: revision B ECO on the repaired base to GDS (variant ``revb``), no cell added or moved, no spare, SIGNOFF FAIL on frozen, routing, drc and lvs (stale entries) and slack (hold), electrical open
     - 0 (+19.7)
     - 0
     - -5.4
     - --
     - 0
     - --
     - `signoff_run2.rst <signoff_run2.rst>`_
   * - top repairedh
     - ``rsm_top``
     - hold swaps by threshold voltage on a copy of the second whole run's repaired database, sign-off's slack check alone
     - 0 (+22.0)
     - 0
     - +7.4
     - --
     - --
     - --
     - `signoff_run2.rst <signoff_run2.rst>`_
   * - whole run 3, tile
     - ``rsm_tile``
     - third whole sign-off run from a clean checkout, on a new machine: synthesis to GDS, views, SIGNOFF PASS with the second run's figures
     - 0 (+170.2)
     - 0
     - +8.1
     - 0
     - 0
     - 13,870 (54.8%)
     - `signoff_run3.rst <signoff_run3.rst>`_
   * - whole run 3, reporter
     - ``rsm_reporter``
     - third whole sign-off run: synthesis to GDS, views, SIGNOFF PASS with the second run's figures
     - 0 (+229.8)
     - 0
     - +12.6
     - 0
     - 0
     - 5,765 (57.6%)
     - `signoff_run3.rst <signoff_run3.rst>`_
   * - whole run 3, top
     - ``rsm_top``
     - third whole sign-off run, stopped after the top's repair ECO (variant ``repaired``, at 14 threads); sign-off's slack, electrical, routing and LVS checks alone: slack and routing pass, slew open (36 pins); full sign-off, revision B and the project's checks not run
     - 0 (+43.8)
     - 0
     - +0.4
     - 3,500 (wire)
     - 0
     - --
     - `signoff_run3.rst <signoff_run3.rst>`_
   * - whole run 3, top slew ECO
     - ``rsm_top``
     - the third run resumed in the next session: slew ECO on the repaired top's final database (``make rsm_top-eco-slew``, 12 threads), 22 nets routed again; SIGNOFF PASS, 29 checks; every project check on it passes
     - 0 (+43.2)
     - 0
     - +1.0
     - --
     - 0
     - --
     - `signoff_run3.rst <signoff_run3.rst>`_
   * - whole run 3, revision B
     - ``rsm_top``
     - revision B on the slew ECO's database (``make revb-top``, 10 threads), only its 66 report nets routed again; SIGNOFF OPEN, 29 passed, open on hold (-0.9 ps at FF); slew, frozen, routing, DRC and LVS pass
     - 0 (+22.0)
     - 0
     - -0.9
     - --
     - 0
     - --
     - `signoff_run3.rst <signoff_run3.rst>`_
   * - top revision B 4
     - ``rsm_top``
     - revision B with every other routed net held special while its 66 report nets route in a session of their own (variant ``revbh``, 10 threads, a85c04c); 0 markers in 71 s; sign-off's slack and frozen checks alone pass; the full sign-off later failed LVS with 44 shorts, since the held nets had no special wires and the router saw none of their shapes
     - 0 (+21.0)
     - 0
     - +0.9
     - --
     - 0
     - --
     - `rsm_top_revb4.rst <rsm_top_revb4.rst>`_, `rsm_top_revb5.rst <rsm_top_revb5.rst>`_
   * - held wires, gcd
     - the flow's gcd example
     - revision B's routing and splice sessions with 16 pins moved (``make check-held-wires``): no overlap with the held nets as special wires, 74 overlaps without them, the router reporting 0 markers in both
     - --
     - --
     - --
     - --
     - 0
     - --
     - `rsm_top_revb5.rst <rsm_top_revb5.rst>`_
   * - whole run 4
     - all three levels
     - fourth whole sign-off run (``make signoff`` from a clean checkout of 1a6f722, moved to ec6bcad before any stage read a changed file; new machine): the partitions and the base top SIGNOFF PASS with the third run's figures; revision B with the held wires as special wires: LVS and DRC pass, SIGNOFF FAIL on one M4 corner-spacing marker (net1198 and ``rpt_data[56]``)
     - 0 (+43.2 top, +21.0 revision B)
     - 0
     - +1.0 top, +0.9 revision B
     - --
     - 0 (router), 1 (sign-off, revision B)
     - --
     - `rsm_top_revb5.rst <rsm_top_revb5.rst>`_
   * - revision B routing check, gcd
     - the flow's gcd example
     - revision B's routing check after the splice (``make check-held-wires``): with the test's first pin placement 3 markers with a held net found and listed; with pins clear of the others none on a routed net; a second round routes two held nets again with no marker and no overlap
     - --
     - --
     - --
     - --
     - 0
     - --
     - `rsm_top_revb6.rst <rsm_top_revb6.rst>`_
   * - whole run 5
     - all three levels
     - fifth whole sign-off run (``make signoff`` from a clean checkout of 2672d73, moved to 72d92ae before any top stage; third machine): the partitions and the base top SIGNOFF PASS with the same figures; revision B's stage stopped in the new routing check (name parsing), and after its fix revision B's stages and checks ran by hand: two routing rounds (net1198 routed again), SIGNOFF PASS with 30 checks, every project check passes
     - 0 (+43.2 top, +21.0 revision B)
     - 0
     - +1.0 top, +0.9 revision B
     - --
     - 0
     - --
     - `signoff_run5.rst <signoff_run5.rst>`_, `rsm_top_revb6.rst <rsm_top_revb6.rst>`_
   * - whole run 6
     - all three levels
     - sixth whole sign-off run, of the release commit (``make signoff`` from a clean checkout of c83953d, one invocation, 3 hours 20 minutes): every step passed; every level of both revisions SIGNOFF PASS with the fifth run's figures to the last digit, revision B's same two routing rounds, every project check and both revisions' hand-off views
     - 0 (+43.2 top, +21.0 revision B)
     - 0
     - +1.0 top, +0.9 revision B
     - --
     - 0
     - --
     - `signoff_run6.rst <signoff_run6.rst>`_
   * - whole run 7
     - all three levels
     - seventh whole sign-off run, the reset mend, scan_en timed in shift and STATUS bit 2 in the RTL (``make signoff`` from a clean checkout of 8bec8e6, brought forward to 9453ea1 and started again once): every level built, the partitions SIGNOFF PASS, every project check and both revisions' hand-off views passed; the two top sign-offs had not ended when the record was committed
     - 0 (+7.2 top in flat timing, sign-off not ended)
     - 0
     - +8.1 top in flat timing
     - 3,544 (top, global routing)
     - 0
     - --
     - `signoff_run7.rst <signoff_run7.rst>`_
   * - whole run 8
     - all three levels
     - eighth whole sign-off run (``make signoff`` from a clean checkout of 75ce9be on a new machine, the top's shift-mode SDC of 73ac4c2 put in during the top's repair): the layouts of the seventh run again, the partitions SIGNOFF PASS, both top revisions SIGNOFF FAIL on 48 pins over the slew limit (and a crossing entry, and at the base a partition verdict read mid-write); then a grouped slew ECO (75fbd12) on the base, whose sign-off failed on 9 slew pins alone, and on which revision B's stage stopped on a routing marker
     - 0 (+7.2 top; +11.4 after the second slew ECO)
     - 0
     - +14.4 top (FF)
     - 3,544 (top, global routing)
     - 0
     - --
     - `signoff_run8.rst <signoff_run8.rst>`_
   * - run 9
     - ``rsm_top`` and ``revb``
     - the eighth run's folder continued at aed529f: the top's slew ECO run again on its own result (two more passes, 9 pins mended, then none within the margin), revision B in one routing round, both top sign-offs, every project check and both hand-off views; both top revisions SIGNOFF PASS (29 and 30 checks); the partitions' layouts and SIGNOFF PASS are the eighth run's
     - 0 (+8.0 top and revision B)
     - 0
     - +12.6 top and revision B (FF)
     - --
     - 0
     - --
     - `signoff_run9.rst <signoff_run9.rst>`_
   * - status ECO 1
     - ``rsm_top``, ``eco1`` and ``revb_eco1``
     - release 1.1's ``STATUS`` bit 2 in metal on the sixth run's final databases of both revisions: 4 spares connected, 0 cells added, moved or resized, 10 nets routed; SIGNOFF PASS on both (30 checks each)
     - 0 (+43.2 ``eco1``, +21.0 ``revb_eco1``)
     - 0
     - +1.0 ``eco1``, +0.8 ``revb_eco1``
     - --
     - 0
     - --
     - `rsm_top_status1.rst <rsm_top_status1.rst>`_

A WNS of 0 with a figure in brackets means that no endpoint fails and gives the worst slack.
