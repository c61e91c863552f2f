Ninth sign-off run
==================

.. image:: signoff_run9.png

The eighth run's build folder continued at aed529f: the top's slew ECO run again on its own result until it found nothing to mend, then revision B, both top sign-offs, every project check and both revisions' hand-off views. Both top revisions give SIGNOFF PASS, for the first time since the reset mend and the shift-mode ``scan_en`` timing went into the RTL and the constraints. The partitions were not built or signed off again in this run: their layouts and their SIGNOFF PASS are the eighth run's (runs/signoff_run8.rst), and no input of theirs changed after it.

How it ran
----------

On 2026-12-24, on the eighth run's machine (15 cores, 47 GB), in the eighth run's folder, whose checkout was brought from 75fbd12 to aed529f by ``git pull``. Between those commits only the top's repair recipe, the slew ECO, revision B's routing check, a check script, CI and the documents changed; the partitions' RTL, constraints and flow are those of 75ce9be, which the eighth run built from a clean checkout.

The top's repaired database in that folder was the grouped slew ECO's first pass (75fbd12, 12 threads) on the eighth run's repair ECO, the state after the recipe's first ``rsm_top-eco-slew`` (runs/signoff_run8.rst, Slew ECO after the run). Then:

1. ``make repair-top`` (11:32 to 11:55 UTC). The repair ECO and the first pass were up to date and did not run. The recipe's loop found no ``FLW-1011`` in the first pass's log and ran the slew ECO again at 12 threads (pass 2), which mended 9 pins, and once more (pass 3), which found none within the margin and left the database as it was. ``make check-slew-top`` then passed.
2. A copy of ``scripts/signoff_steps`` from which the two partition lanes were removed, with those steps' verdicts set to PASS from the eighth run (11:55 to 12:46 UTC). It ran every other step of ``make signoff``: ``top-final`` and ``top-repair`` (up to date, 1 minute each), revision B, both top sign-offs, the hand-off views of both revisions and every project check of every level. ``make signoff`` itself was not run in the folder, since its views step writes the partitions' views again, and the top's flow takes a newer view as a changed input and synthesizes again.

No ``make signoff`` from a clean checkout of aed529f has been run. Such a run repeats the eighth run's stages up to the first slew pass, and then these passes.

.. code-block:: text

   four-state               PASS    0      top-final                PASS    1
   top-repair               PASS    1      top-revb                 PASS    9
   scan-, slvt-, utilization-, clock-, clocked- of every level, channels-top    PASS  0 to 2
   flat-timing-slow, -fast, -shift, -shift-slow                                 PASS  2 each
   flat-timing-slow-revb, -fast-revb, -shift-revb                               PASS  2 to 4
   revision-b-ports, revision-b-final-ports, scan-rsm_top-revb                  PASS  1 to 3
   handoff-base             PASS   10      handoff-b                PASS   13
   signoff-rsm_top          PASS   40      signoff-rsm_top_revb     PASS   38
   revision-b-latency       PASS    0

   signoff: PASS

Slew ECO passes
---------------

The first pass (75fbd12) upsized four SDFHx1 flops and an inverter, and buffered three nets with six buffers. Each upsized flop's scan-enable and clock leaf nets lost their wires with it and were routed again, and one scan-enable net, driven by the BUFx24 ``load_slew650``, came out with 7 SE pins over the limit (worst ``u_distributor/live[2]`` at 0.339 ns at SS); the upsized inverter ``u_distributor/_0740_`` loaded its SDFHx1 driver, ``tile_up[1]``, over the limit at two pins. The threshold-voltage ECO after the pass read 9 pins over (``FLW-0965``), and no step failed on it.

The second pass read those 9 pins from the extracted wires and mended both nets:

.. code-block:: text

   [INFO FLW-1010] 9 cell pins within 2% of the slew limit at one corner or more
   [INFO FLW-1016] net649: eco_slew_buf_6 takes 7 loads at (86.8, 166.3) um (driver 29 ps, loads up to 342 ps)
   [INFO FLW-1014] u_distributor/_0000_: u_distributor/tile_up\[1\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L (driver 301 ps, loads up to 324 ps)
   [INFO FLW-1026] 12 of the 10508 nets that kept their wires were changed by the router
   [INFO FLW-1022] detailed routing of 7 nets ends with no marker
   [INFO FLW-0965] 0 drivers swapped, 0 pins over their slew limit after

The third pass: ``FLW-1010 0 cell pins within 2% of the slew limit``, ``FLW-1011 nothing to mend``. A first try of the second pass stopped on ``invalid command name "NULL"``: it named its buffer ``eco_slew_buf_0`` and its net ``eco_slew_net_0``, which the first pass had already created. The buffers and nets now take the first free index (aed529f).

Revision B
----------

Revision B's stage on the new base ended in one routing round, with no marker between a report net and a held net:

.. code-block:: text

   [INFO FLW-1067] round 1: 49 markers in the routed nets' area, 0 with a held net, 0 left to sign-off, 49 not on a routed net; 0 held nets added, 0 to route again; done

On the base after the first pass, the same stage had stopped on ``FLW-1064``, an end-of-line spacing marker on M4 between ``rpt_data[1]`` and the clock root net ``clknet_0_clknet_clkroot_registers``. Such a marker now becomes a routing blockage of the next round, and the clock net keeps its wire (add3f60). This run had no such marker, so that path has not run on a design; the held-wire test on the flow's gcd example does not reach it either.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rsm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rsm_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

Sign-off's figures (base, then revision B):

.. code-block:: text

   setup at SS, func       +8.024 ps        +8.026 ps     u_distributor/current[0] to u_record_input/main_beat[37]
   hold, worst corner      +12.568 ps (FF)  +12.568 ps (FF)  u_tile0/id_data[14] to u_channel_stage/id_data_out[14]
   setup at SS, shift      +801.8 ps        +801.8 ps
   slew, worst             0.3093 ns at SS, u_distributor/_0817_/A1, 0 pins over (both)
   static IR drop          1.321% VDD, 1.246% VSS (both; 2% allowed)
   clock skew, port skew   84.8 ps, 55.0 ps 85.2 ps, 55.2 ps
   clock slew at TT        54.1 ps          54.1 ps       (60 allowed)
   DRC                     0 violations, 2,416 s   0 violations, 2,307 s
   LVS                     clean            clean
   power                   188.02 mW        188.02 mW
   lines, branches         99.6%, 99.1%     the same
   mutants, control        93.3%, 80.0%     the same
   crossings               126              126

The levels check read both partitions' eighth-run verdicts (``rsm_tile: build/signoff/rsm_tile/report.json says PASS``, the same for the reporter). runs/signoff.csv takes the two tops' rows of this run; the partitions' rows are the eighth run's.

Project checks
--------------

.. code-block:: text

   flat_timing: slow corner, func mode, setup 8.0 ps, hold 26.1 ps                  (revision B: 8.0, 26.0)
   flat_timing: fast corner, func mode, setup 350.4 ps, hold 7.3 ps                 (revision B: 350.2, 7.3)
   flat_timing: slow corner, shift mode, setup 801.8 ps, hold 26.1 ps
   flat_timing: fast corner, shift mode, setup 1032.2 ps, hold 7.3 ps               (revision B: the same)
   flat_timing: scan_en to 31770 scan flop SE pins, setup 5815.7 ps, hold 372.9 ps  SS
   flat_timing: scan_en to 32 clock gate test enables, setup 5297.1 ps, hold 728.4 ps  SS
   flat_timing: scan_en to 31770 scan flop SE pins, setup 6463.1 ps, hold 206.6 ps  FF (revision B: the same)
   flat_timing: scan_en to 32 clock gate test enables, setup 6154.0 ps, hold 426.2 ps  FF (revision B: 6153.7, 426.2)
   flat_timing: 31822 register clock pins, 0 without both clock edges
   clock      level         pins   min ps  mean ps   max ps   spread     (SS, shift, base)
   core_clk   rsm_top       1613    584.0    643.4    675.3     91.3
   check_revb_ports: PASS at 685 ps   rec_ inputs +193.0, outputs +71.7; rpt_ inputs +85.6, outputs +49.0 (final database)
   check_revb_latency: PASS, 48 runs give the same digests, cycles and delays
   scan_shift_sim: PASS, 31770 scan flops (base and revision B)
   clocked_registers: shift mode, 1726 register clock pins, 0 missing a clock edge
   utilization: rsm_top is at 66.1% at placement, 66.1% final
   top_channels: PASS, every plain channel at most 12.0 um

Flat hold at FF is +7.3 ps, 0.8 ps less than in the eighth run, on ``u_tile0/id_data[14]`` to ``u_channel_stage/id_data_out[14]``. The second pass routed the clock leaf net ``clknet_leaf_45_clknet_clkroot_registers`` again with its upsized flop; which change moved this path was not read.

The ``revb_port_budgets`` row was tried again with signoff 1.6d on revision B's final database: a copy of its configuration whose SDC sets both budgets to 600 ps passed ``signoff run ... --only sdc`` (23 of 23 items), so the row stays.

The picture is ``make rsm_top-picture VARIANT=repaired`` on this run's GDS.
