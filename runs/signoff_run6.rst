Sixth whole sign-off run
========================

The run of the release commit: ``make signoff`` in one invocation from a clean checkout of c83953d (``release-1.0``), with build/ empty, every step passed.

The merged GDS of the repaired top from this run (``make rsm_top-picture VARIANT=repaired``) gives the picture of the third run byte for byte, so it is not committed again: runs/signoff_run3.png.

How it ran
----------

``make signoff`` started at 23:08 UTC on 2026-12-22 from a clean checkout of c83953d in a new folder with build/ empty, on the machine of the fifth run (15 cores, AMD EPYC, 47 GB), every stage at the thread count that the Makefile gives. Nothing was changed or run by hand inside the run. It ended at 02:28 on 2026-12-23 (3 hours 20 minutes) with ``signoff: PASS``:

.. code-block:: text

   four-state                 PASS                                           0 min
   reporter-final             PASS                                          25 min
   reporter-views             PASS                                           2 min
   signoff-rsm_reporter       PASS                                           5 min
   tile-final                 PASS                                          52 min
   tile-views                 PASS                                           4 min
   scan-, slvt-, utilization-, clock-rsm_tile and -rsm_reporter   PASS      0 min each
   signoff-rsm_tile           PASS                                           9 min
   top-final                  PASS                                          52 min
   top-repair                 PASS                                          44 min
   scan-rsm_top               PASS                                           2 min
   slvt-, utilization-, clock-rsm_top, channels-top   PASS                  0 min each
   flat-timing-slow           PASS                                           1 min
   flat-timing-fast           PASS                                           1 min
   handoff-base               PASS                                           7 min
   flat-timing-shift          PASS                                           1 min
   revision-b-ports           PASS                                           0 min
   top-revb                   PASS                                           9 min
   revision-b-final-ports     PASS                                           0 min
   scan-rsm_top-revb          PASS                                           3 min
   flat-timing-slow-revb      PASS                                           2 min
   flat-timing-fast-revb      PASS                                           2 min
   handoff-b                  PASS                                          11 min
   signoff-rsm_top            PASS                                          32 min
   signoff-rsm_top_revb       PASS                                          35 min
   revision-b-latency         PASS                                           0 min

Beside the run, once the partitions had signed off, their release bars were run on the same databases into folders of their own (see `Release bars`_), the partitions' from 00:16 to about 00:41, while the top's first stage ran (that stage took 52 minutes here against 40 in the fifth run), and the base top's from 02:16, once its sign-off step had passed, while revision B's sign-off step still ran. The top's sign-offs, which started later, read the partitions' verdicts for their levels check from the newest sign-off report of each partition, which was that of the release bar (``build/signoff/release_rsm_tile/report.json says PASS``); both are sign-offs of the same databases, and both passed.

Figures
-------

Every figure in runs/signoff.csv is repeated to the last digit, so the file is unchanged. Sign-off's report of each level differs from the fifth run's only in the GDS files' hashes (the GDS carries its date) and the bench's own simulation time:

.. code-block:: text

   SIGNOFF PASS rsm_reporter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rsm_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rsm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rsm_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

   rsm_top       setup SS +43.2 ps, hold FF +1.0 ps (setup_slack_ns=0.043224, hold_slack_ns=0.000955), 188.01 mW
   rsm_top_revb  setup SS +21.0 ps, hold FF +0.9 ps (setup_slack_ns=0.020986, hold_slack_ns=0.000855), 188.02 mW,
                 frozen 14 of 14, wire length 232,866 um

The project's checks:

.. code-block:: text

   flat_timing: slow corner, func mode, setup 43.2 ps (TNS 0.0), hold 19.4 ps (TNS 0.0)          base
   flat_timing: fast corner, func mode, setup 364.4 ps (TNS 0.0), hold 1.0 ps (TNS 0.0)          base
   flat_timing: fast corner, shift mode, setup 1068.0 ps (TNS 0.0), hold 1.0 ps (TNS 0.0)        base
   flat_timing: slow corner, func mode, setup 43.2 ps (TNS 0.0), hold 23.4 ps (TNS 0.0)          revision B
   flat_timing: fast corner, func mode, setup 364.9 ps (TNS 0.0), hold 0.9 ps (TNS 0.0)          revision B
   core_clk   rsm_top       1612    607.8    684.8    726.5    118.8                             base, flat, SS
   scan_shift_sim: PASS   rsm_top, 31768 scan flops, 12 chains                                   base and revision B
   top_channels: PASS, every plain channel at most 12.0 um
   check_revb_ports: PASS at 685 ps   rec_ inputs +181.6, rec_ outputs +30.2, rpt_ inputs +104.6, rpt_ outputs +64.1 ps
   check_revb_latency: PASS, 48 runs give the same digests, cycles and delays

Revision B's stage took the same two rounds as in the fifth run:

.. code-block:: text

   [INFO FLW-0970] clock network unchanged: 241 nets, 2324 pins, same cells, masters, places and sinks
   [INFO FLW-0971] 0 cells added, 0 moved, 0 resized, 0 spares connected; 0 of 10262 own cells (0.00%) against the base
   [INFO FLW-1066] round 1: Corner Spacing: net:rpt_data[56] net:net1198, M4 at 190.729 217.752 um; held net net1198 to route again
   [INFO FLW-1067] round 1: 40 markers in the routed nets' area, 1 with a held net, 0 left to sign-off, 39 not on a routed net; 1 held nets added, 1 to route again; again
   [INFO FLW-1067] round 2: 40 markers in the routed nets' area, 0 with a held net, 0 left to sign-off, 40 not on a routed net; 0 held nets added, 1 to route again; done

The hand-off views of both revisions were built as steps of the run (``build/handoff/base`` and ``build/handoff/b``).

Release bars
------------

On this run's databases, ``signoff run signoff/NAME.toml --release``, each into its own ``--out`` (``build/signoff/release_NAME``):

.. code-block:: text

   SIGNOFF PASS rsm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rsm_reporter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rsm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults          (-D variant=repaired)
   SIGNOFF PASS rsm_top_revb: 31 passed; not applicable: antenna, rebuilt, faults            (-D variant=revb)

With ``--release`` the record check also compares each level's figures with runs/signoff.csv (22, 22, 23 and 24 figures, all equal), which is why each level counts one check more. The two top release bars read the partitions' verdicts from the partitions' release bars.

What this run decides
---------------------

- The release commit c83953d builds and signs off every level of both revisions in one ``make signoff`` from a clean checkout, with every project check and both revisions' hand-off views.
- The whole flow repeats: the fifth and sixth runs give the same figures on every level, and the same routing rounds on revision B.
