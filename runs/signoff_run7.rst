Seventh whole sign-off run
==========================

.. image:: signoff_run7.png

The run of the design with the core reset's assertion taken by one flop in each domain, ``scan_en`` timed in the shift mode and ``STATUS`` bit 2 in the RTL. Every level was built again from its sources. The partitions signed off; the sign-off of the two top revisions had not ended when this record was committed.

How it ran
----------

``make signoff`` started at 22:00 UTC on 2026-12-23 from a clean checkout of 8bec8e6 in a new folder with build/ empty, on a machine of 15 cores (AMD EPYC, 47 GB). While the partitions were built, the checkout was brought forward (``git pull``) to d781d12, whose top SDC names the port in the shift mode's ``scan_en`` exceptions (an exception ``-through`` its net crashed OpenSTA in an early sign-off run, ``ExceptionThru::matches`` on an input delay's seed), and then to 4ec15fb, 6ff6ac5 and fc19b7e, which changed documents, project checks and one comment in the top's RTL. None of them touched a partition's sources. The partitions were slower than in the sixth run, 55 and 101 minutes against 25 and 52, on this machine and beside other jobs. At 23:50, after both partitions' views, the run was stopped and started again at 9453ea1, which builds the top on 14 threads instead of 8, like its repair. Make found both partitions' stages up to date, wrote their views again (their threshold-voltage ECO changed nothing) and signed them off again. Nothing was changed or run by hand inside the run after that.

The steps that ended before this record was committed (03:45 UTC on 2026-12-24), from the second start:

.. code-block:: text

   reporter-final, tile-final  PASS     up to date            tile-views      PASS   6 min
   reporter-views              PASS     4 min                 signoff-rsm_tile PASS  18 min
   signoff-rsm_reporter        PASS     8 min                 top-final       PASS  64 min
   top-repair                  PASS   102 min                 top-revb        PASS  14 min
   scan-, slvt-, utilization-, clock- of every level, channels-top           PASS
   flat-timing-slow, -fast, -shift, -shift-slow (base)                      PASS  3 to 4 min
   flat-timing-slow-revb, -fast-revb, -shift-revb                           PASS  4 to 7 min
   revision-b-ports, revision-b-final-ports, scan-rsm_top-revb              PASS
   handoff-base                PASS    17 min                 handoff-b       PASS  19 min
   signoff-rsm_top, signoff-rsm_top_revb                                    still running (DRC)
   revision-b-latency                                                       waits for both

The sign-off steps of both top revisions had not ended when this record was committed, so neither has a verdict on this design. The partitions' stages in the first start took 55 and 101 minutes against 25 and 52 in the sixth run.

Partitions
----------

Both partitions rebuild to the sixth run's layouts: every figure in runs/signoff.csv is repeated except the ones below, which the shift mode's change moves.

.. code-block:: text

   SIGNOFF PASS rsm_reporter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rsm_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   rsm_reporter  exceptions 2 -> 1, timed_endpoints 14,062 -> 16,835
   rsm_tile      exceptions 2 -> 1, timed_endpoints 29,186 -> 36,015, power_mw 39.3026 -> 39.3032

The exception that went is the shift mode's case analysis on ``scan_en``. The endpoints that came are the registers behind the clock gates, which OpenSTA left without a rising edge while ``scan_en`` was held at 1, and the ``scan_en`` paths themselves. The worst setup paths of both partitions in shift at SS are now ``scan_en`` to a clock gate's test enable (+6.88 ns in the tile, +6.90 ns in the reporter), where the sixth run's reports listed no ``scan_en`` path.

Top
---

Global routing ended with 3,544 of wire overflow and 248.3 mm of wire (3,500 and 247.9 mm at release 1.0), and detailed routing with no marker. The repair ECO read:

.. code-block:: text

   [INFO FLW-0971] before the ECO               slow     setup    -71.0 ps (12 failing), hold    -12.1 ps (4 failing), slew 136, cap 0, fanout 0
   [INFO FLW-0971] before the ECO               fast     setup    383.8 ps (0 failing), hold    -14.0 ps (77 failing), slew 64, cap 0, fanout 0
   [INFO FLW-0971] after repair, not extracted  slow     setup     13.6 ps (0 failing), hold     27.9 ps (0 failing), slew 15, cap 0, fanout 0
   [INFO FLW-0984] setup at slow: 0 register paths miss after the swaps

The failing paths before the repair end at the record input's ``main_beat`` registers (-71.0 ps against -11.3 ps at release 1.0), which the threshold-voltage ECO then met with 28 swaps. Revision B's stage needed one round:

.. code-block:: text

   [INFO FLW-0970] clock network unchanged: 243 nets, 2324 pins, same cells, masters, places and sinks
   [INFO FLW-0971] 0 cells added, 0 moved, 0 resized, 0 spares connected; 0 of 10098 own cells (0.00%) against the base
   [INFO FLW-1067] round 1: 49 markers in the routed nets' area, 0 with a held net, 0 left to sign-off, 49 not on a routed net; 0 held nets added, 0 to route again; done

The project's checks:

.. code-block:: text

   flat_timing: slow corner, func mode, setup 7.2 ps (TNS 0.0), hold 23.8 ps (TNS 0.0)           base
   flat_timing: fast corner, func mode, setup 350.6 ps (TNS 0.0), hold 8.1 ps (TNS 0.0)          base
   flat_timing: slow corner, shift mode, setup 801.8 ps (TNS 0.0), hold 23.8 ps (TNS 0.0)        base
   flat_timing: scan_en to 31770 scan flop SE pins, setup 6291.1 ps, hold 372.6 ps               base, SS
   flat_timing: scan_en to 32 clock gate test enables, setup 5273.2 ps, hold 727.7 ps            base, SS
   flat_timing: fast corner, shift mode, setup 1032.2 ps (TNS 0.0), hold 8.1 ps (TNS 0.0)        base and revision B
   flat_timing: scan_en to 31770 scan flop SE pins, setup 6751.8 ps, hold 206.3 ps               base and revision B, FF
   flat_timing: scan_en to 32 clock gate test enables, setup 6141.0 ps, hold 425.4 ps            base, FF (6138.9, 426.3 revision B)
   flat_timing: 31822 register clock pins, 0 without both clock edges                            every flat run
   flat_timing: slow corner, func mode, setup 7.2 ps (TNS 0.0), hold 23.4 ps (TNS 0.0)           revision B
   flat_timing: fast corner, func mode, setup 349.4 ps (TNS 0.0), hold 8.1 ps (TNS 0.0)          revision B
   core_clk   rsm_top       1613    581.4    643.2    675.3     93.9                             base, flat, SS
   scan_shift_sim: PASS   rsm_top, 31770 scan flops, 12 chains                                   base and revision B
   top_channels: PASS, every plain channel at most 12.0 um
   check_revb_ports: PASS at 685 ps   rec_ inputs +192.8, rec_ outputs +68.3, rpt_ inputs +84.4, rpt_ outputs +48.7 ps

The worst ``rpt_`` input path of revision B now ends at ``reg_rdata[2]``, the ``REPORT_STALL`` bit's path from ``rpt_ready``. The top has 31,770 scan flops, two more than release 1.0: ``core_down`` and ``partition_reset_n``.

Registers clocked in shift
--------------------------

``make check-clocked-BLOCK`` on each level's final database, with this run's SDC and with release 1.0's:

.. list-table::
   :header-rows: 1

   * - level
     - clock gates
     - register clock pins
     - without a rising edge, release 1.0's shift mode
     - now
   * - ``rsm_tile``
     - 2
     - 6,835
     - 3,232
     - 0
   * - ``rsm_reporter``
     - 24
     - 2,761
     - 12 (register-file clock pins)
     - 0
   * - ``rsm_top`` (partitions by their models)
     - 0
     - 1,726
     - 0
     - 0

Flat timing in shift on this run's databases, with release 1.0's top SDC in a scratch copy of the checkout (a bad input for the new sections of the check), failed as it must:

.. code-block:: text

   flat_timing: 31822 register clock pins, 12940 without both clock edges
   flat_timing: no max path from scan_en to the 31770 scan flop SE pins
   flat_timing: no max path from scan_en to the 32 clock gate test enables
   flat_timing: FAIL at the fast corner, 5 findings

What this run decides
---------------------

- The RTL with the reset mend and ``STATUS`` bit 2, and the constraints that time ``scan_en`` in shift, build to GDS at every level with every project check passing, and the partitions sign off.
- Every register is clocked in the shift mode at every level, and ``scan_en`` has +5,273.2 ps or more of setup at SS and +206.3 ps or more of hold at FF at every SE pin and clock gate in flat timing.
- Not decided: the two top revisions' sign-off, which had not ended when this was committed.

