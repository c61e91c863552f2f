Fifth whole sign-off run
========================

The merged GDS of the repaired top from this run (``make rsm_top-picture VARIANT=repaired``) gives the picture of the third run byte for byte, so it is not committed again: runs/signoff_run3.png.

How it ran
----------

``make signoff`` started at 17:56 UTC on 2026-12-22 from a clean checkout of 2672d73 with build/ empty (the machine had been replaced again and /var/cache was empty), on a machine of 15 cores (AMD EPYC) and 47 GB, every stage at the thread count that the Makefile gives. At 18:33, while the partitions' stages ran and before any of the top's stages had started, the checkout was moved to 72d92ae, which adds revision B's routing check (runs/rsm_top_revb6.rst). That commit changes only files that revision B's stages and ``make check-held-wires`` read (``flow/rsm_top/eco_revb_check.tcl``, ``eco_revb_route.tcl``, ``eco_revb_splice.tcl``, the recipe of ``revb-top`` in ``flow/rsm_top/rsm_top.mk``, ``flow/common/def_wires.tcl``, ``scripts/check_held_wires``, ``tests/held_wires/move_pins.tcl``).

The run ended at 21:05 with every step passed but revision B's: ``top-revb`` failed in its new routing check, which read the checker's net names as a Tcl list and so lost the backslashes of ``tile_rdata\[14\]`` (``FLW-1063``, a net not in the database), and the seven steps that need revision B's database did not run:

.. code-block:: text

   four-state               PASS                                              0 min
   reporter-final           PASS                                             24 min
   reporter-views           PASS                                              2 min
   signoff-rsm_reporter     PASS                                              4 min
   tile-final               PASS                                             48 min
   tile-views               PASS                                              4 min
   scan-, slvt-, utilization-, clock-rsm_tile and -rsm_reporter   PASS        0 min each
   signoff-rsm_tile         PASS                                             10 min
   top-final                PASS                                             40 min
   top-repair               PASS                                             46 min
   scan-rsm_top             PASS                                              2 min
   slvt-, utilization-, clock-rsm_top, channels-top   PASS                     0 min each
   top-revb                 FAIL                                              5 min
   signoff-rsm_top_revb     NOT RUN, top-revb did not pass
   handoff-b                NOT RUN, top-revb did not pass
   flat-timing-slow         PASS                                              2 min
   flat-timing-fast         PASS                                              2 min
   handoff-base             PASS                                              9 min
   flat-timing-shift        PASS                                              1 min
   revision-b-ports         PASS                                              0 min
   revision-b-final-ports, scan-rsm_top-revb, flat-timing-slow-revb, flat-timing-fast-revb   NOT RUN
   signoff-rsm_top          PASS                                             34 min
   revision-b-latency       NOT RUN, signoff-rsm_top_revb did not run

The fix (adf646d) splits the names on blanks. The steps of revision B were then run by hand on the same build folder, each with the command that ``scripts/signoff_steps`` gives it, at 20:25 with the checkout at adf646d: ``make revb-top`` (17 minutes), then ``make handoff-revb`` (11), ``make check-revb-final-top``, ``make check-scan-rsm_top CHECKED=6_final CLOCKED=6_final VARIANT=revb`` (2), ``make check-flat-timing-slow TOP_VARIANT=revb`` and ``-fast`` (2 each), all passed, and ``signoff run signoff/rsm_top_revb.toml --out build/signoff/rsm_top_revb --record -D variant=revb``. That sign-off passed every check but routing, which failed only because its pending row had nothing left under it (``nothing fails under the pending row rsm_top_revb:routing: remove the row``); it was stopped during its DRC check, the row was removed (e9c4b68), and the sign-off was run again from the start: see `Revision B's sign-off`_.

So the partitions and the base top come from one ``make signoff`` from a clean checkout, whose flow files are those of every later commit of this record; revision B's stages and checks come from the same commands run by hand on that build folder after the fix. No whole run has gone through in one invocation on the release commit.

The partitions and the base top
-------------------------------

Each level repeats the third and fourth runs' figures to the last digit, and runs/signoff.csv is unchanged for them:

.. code-block:: text

   SIGNOFF PASS rsm_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rsm_reporter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rsm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   rsm_tile      setup SS +170.2 TT +395.7 FF +452.8 ps, hold SS +37.0 TT +20.9 FF +8.1 ps
   rsm_reporter  setup SS +229.8 TT +429.8 FF +461.3 ps, hold SS +26.4 TT +19.8 FF +12.6 ps
   rsm_top       setup SS +43.2 TT +282.7 FF +385.3 ps, hold SS +27.0 TT +12.7 FF +1.0 ps
                 port skew 52.4 ps at SS (at most 62.5), IR drop 1.32% VDD, 1.25% VSS, 188 mW

Flat timing on the base top (``make check-flat-timing-*``):

.. code-block:: text

   flat_timing: slow corner, func mode, setup 43.2 ps (TNS 0.0), hold 19.4 ps (TNS 0.0)
   flat_timing: fast corner, func mode, setup 364.4 ps (TNS 0.0), hold 1.0 ps (TNS 0.0)
   flat_timing: fast corner, shift mode, setup 1068.0 ps (TNS 0.0), hold 1.0 ps (TNS 0.0)
   core_clk   rsm_top       1612    607.8    684.8    726.5    118.8

Revision B
----------

``make revb-top`` at adf646d:

.. code-block:: text

   [INFO FLW-0958] 66 rpt_ pins on M7 at y 218.684 um, x 192.192 to 208.864 um
   [INFO FLW-0970] clock network unchanged: 241 nets, 2324 pins, same cells, masters, places and sinks
   [INFO FLW-0971] 0 cells added, 0 moved, 0 resized, 0 spares connected; 0 of 10262 own cells (0.00%) against the base
   round 1
   [INFO FLW-1030] 10602 routed signal nets held as 268605 fixed shapes, 66 nets to route (0 of them held nets routed again)
   [INFO DRT-0199]   Number of violations = 145.  then 2, 1, 0
   [INFO FLW-1066] round 1: Corner Spacing: net:rpt_data[56] net:net1198, M4 at 190.729 217.752 um; held net net1198 to route again
   [INFO FLW-1067] round 1: 40 markers in the routed nets' area, 1 with a held net, 0 left to sign-off, 39 not on a routed net; 1 held nets added, 1 to route again; again
   round 2
   [INFO FLW-1030] 10601 routed signal nets held as 268565 fixed shapes, 67 nets to route (1 of them held nets routed again)
   [INFO DRT-0199]   Number of violations = 179.  then 2, 1, 0
   [INFO FLW-1044] 67 wires encoded from the routing session, 66 of them the ECO's nets, 1 held nets routed again
   [INFO FLW-1067] round 2: 40 markers in the routed nets' area, 0 with a held net, 0 left to sign-off, 40 not on a routed net; 0 held nets added, 1 to route again; done
   [INFO FLW-0926] after    report ports, worst max slack 64.1 ps
   [INFO FLW-0928] no spare swapped, the final database stays as it is

The first round's marker is the one that sign-off found in the fourth run, 12 nm from the place it gave then. On the spliced database of the first round the two nets' M4 shapes there are via landings: net1198's (a net from the repeater ``wire1199`` to ``u_channel_stage/id_credit_out$_DFF_P_/D``) ends at (190.691, 217.763) um and ``rpt_data[56]``'s begins at (190.753, 217.771) um. The markers "not on a routed net" name one net each (``tile_rdata\[14\]``, ``u_report_output/_1900_`` and others) and lie at the partitions' edges and in the base's own wiring; sign-off's routing check, which leaves out the checker's false markers at its tiles' edges, finds none of them on the base or on revision B.

Project checks on revision B's final database:

.. code-block:: text

   check_revb_ports: PASS at 685 ps   rec_ inputs +181.6, rec_ outputs +30.2, rpt_ inputs +104.6, rpt_ outputs +64.1 ps
   scan_shift_sim: PASS               rsm_top, 31768 scan flops, 12 chains
   flat_timing: slow corner, func mode, setup 43.2 ps (TNS 0.0), hold 23.4 ps (TNS 0.0)
   flat_timing: fast corner, func mode, setup 364.9 ps (TNS 0.0), hold 0.9 ps (TNS 0.0)
   core_clk   rsm_top       1612    607.8    684.9    726.6    118.8

The hand-off views of both revisions were built (``build/handoff/base`` and ``build/handoff/b``).

Revision B's sign-off
---------------------

``signoff run signoff/rsm_top_revb.toml --out build/signoff/rsm_top_revb --record -D variant=revb`` at e9c4b68, from 21:08 to 21:36 UTC:

.. code-block:: text

   PASS  routing, lvs (899 s), drc, frozen (14 of 14: ports, netlist, clock_tree, logic, placement, base_layers, pins, pin_order, outline, V7 to M9 unchanged), slack (39 of 39), ...
   SIGNOFF PASS rsm_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

   setup SS +21.0 ps (output_setup, u_reset_control/u_core_reset_sync/stage2 to rec_tready; +43.2 ps between registers), TT +191.9, FF +282.0 ps
   hold  SS +26.9, TT +12.5, FF +0.9 ps (u_channel_stage/reg_idle_out[1] into the register master)
   port skew 52.6 ps at SS (at most 62.5), slew worst 0.305 ns, IR drop 1.32% VDD and 1.25% VSS, 188 mW, eco_cells_pct 0

Its figures in runs/signoff.csv are those of the fourth run but for the wire length, 232,866 um where it was 232,863 (net1198 routed again). ``make check-revb-latency`` then passed: ``check_revb_latency: PASS, 48 runs give the same digests, cycles and delays``.

Release bars
------------

At c83953d, on the same databases, ``signoff run signoff/NAME.toml --release`` (each into its own ``--out``):

.. code-block:: text

   SIGNOFF PASS rsm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults          (-D variant=repaired)
   SIGNOFF PASS rsm_top_revb: 31 passed; not applicable: antenna, rebuilt, faults            (-D variant=revb)
   SIGNOFF PASS rsm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rsm_reporter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With ``--release`` the record check also compares each level's figures with runs/signoff.csv, which is why each level counts one check more.

What this run decides
---------------------

- Revision B signs off: its last open item, the corner-spacing marker, is closed by the routing check's second round, and the frozen check finds no change to the ports, netlist, clock tree, logic, placement, pins other than the ``rpt_`` ones, or layers V7 to M9.
- The partitions and the base top rebuild from a clean checkout to the same figures on another machine.
- No single ``make signoff`` invocation has gone through on the release commit: this run's revision B was finished by hand after the routing check's fix.
