Third whole sign-off run, to the top's repair ECO
=================================================

.. image:: signoff_run3.png

The picture is the merged GDS of the top's repaired variant from this run (``make rsm_top-picture VARIANT=repaired``).

``make signoff`` started at 19:52 UTC on 2026-12-21 from a clean checkout of commit 1921616 with build/ empty, on a new machine of the same kind (15 cores, 47 GB, Xeon at 2.0 GHz), every stage at eight threads. The checkout was moved forward twice, each time before any top stage had started:

.. code-block:: text

   19:52:44 to de519ea  the top's detailed routing may take forty iterations (flow/rsm_top/config.mk)
   21:25:45 to c091230  repair ECO: changed nets timed on placement estimates; nets with unchanged pins keep their guides

Neither commit changes a file that the partitions' stages read, so the partitions' figures are those of a clean run of 1921616, and the top's are c091230's.

This machine runs the flow about 1.8 times slower than the one of the second whole run: the reporter's final took 61 minutes (35), its sign-off 13 (7), the tile's sign-off 22 (12) and the top's final 98 (49), each beside the same other stages as then. At that rate the whole run takes about nine hours, more than a session. The run was therefore stopped at 23:38 UTC, right after the top's final stage had passed, and the one step left on the critical path, ``make repair-top``, was started by hand with ``NUM_CORES=14``, since nothing else was running. Routing results depend on the thread count, so the repaired top of this run is the fourteen-thread result and need not repeat at eight. ``make repair-top`` ended at 00:53 UTC, 75 minutes after it started. Sign-off's slack, electrical, routing and LVS checks were then run on its database (``signoff run signoff/rsm_top.toml -D variant=repaired --only ...``, each with its own ``--out``). The top's full sign-off, revision B and the project's checks on the repaired top were not run in this session.

What was run
------------

.. code-block:: text

   four-state               PASS                                              0 min
   reporter-final           PASS                                             61 min
   reporter-views           PASS                                              5 min
   signoff-rsm_reporter     PASS                                             13 min
   tile-final               PASS                                            120 min
   tile-views               PASS                                              7 min
   scan-rsm_tile            PASS                                              1 min
   slvt-rsm_tile            PASS                                              0 min
   utilization-rsm_tile     PASS                                              0 min
   clock-rsm_tile           PASS                                              1 min
   scan-rsm_reporter        PASS                                              0 min
   slvt-rsm_reporter        PASS                                              0 min
   utilization-rsm_reporter PASS                                              0 min
   clock-rsm_reporter       PASS                                              0 min
   signoff-rsm_tile         PASS                                             22 min
   top-final                PASS                                             98 min

The tile's final ran for part of its time beside a four-thread test of the repair ECO on the reporter's routed database (below). ``make check-utilization-rsm_top CHECKED=6_final CLOCKED=6_final``, a step that the stop cut off, was run by hand on the same database: 66.1% at placement and final, with no target. After the repair, ``signoff run signoff/rsm_top.toml -D variant=repaired`` ran ``--only slack,electrical,routing`` (65, 65 and 178 s) and ``--only lvs`` (1,181 s), each into its own ``--out``.

The partitions
--------------

Both give SIGNOFF PASS with 27 checks passed, with the second run's figures to the last digit (runs/signoff.csv is unchanged): the tile +170.2 ps setup at SS, hold +8.1 ps at FF, 0.26% drop, 39.30 mW; the reporter +229.8 ps, hold +12.6 ps at FF, 0.55% drop on VSS, 27.07 mW. A rebuild from the sources on another machine at the same thread count repeats them.

The top's base
--------------

Global routing ended with 3,500 of wire overflow and 247.9 mm of wire, and detailed routing went 4,643, 1,740, 1,738, 337, 29, 11, 10, 10 and 0 markers, both as in the second run. The repair ECO read the same figures on the extracted wires as then:

.. code-block:: text

   [INFO FLW-0971] before the ECO               slow     setup    -11.3 ps (1 failing), hold    -35.1 ps (13 failing), slew 139, cap 0, fanout 0
   [INFO FLW-0971] before the ECO               typical  setup    279.3 ps (0 failing), hold    -28.9 ps (16 failing), slew 63, cap 0, fanout 0
   [INFO FLW-0971] before the ECO               fast     setup    384.7 ps (0 failing), hold    -28.1 ps (132 failing), slew 55, cap 0, fanout 0

The repair ECO's two changes
----------------------------

The resizer estimates each net that it creates or changes, and with no estimate at all it used wire-load models (``EST-0027``), which give such a net no wire. The ECO now makes placement estimates for every net first and then reads the extracted wires, which replace the estimate on every net that the extraction holds. On this run's routed reporter (variant ``fixa``, four threads, the ECO with the three-dimensional router as at the top) the before-ECO figures are the same with and without the estimates, and the repair's result differs as expected:

.. list-table::
   :header-rows: 1

   * - reporter, repair ECO
     - wire-load models (1921616)
     - placement estimates (c091230)
   * - before the ECO, hold at FF
     - +12.6 ps
     - +12.6 ps
   * - slew buffers
     - 12
     - 12
   * - endpoints that then miss the 10 ps hold margin
     - 5 (the new buffers' nets timed with no wire)
     - none
   * - hold at FF after repair, not extracted
     - +10.2 ps
     - +12.6 ps

Second, a net whose pins are the same as before, each still inside one of its old guides, keeps its guides, so that a driver made stronger no longer sends its net to a new global route. The same reporter test with the stronger-driver margin at 40% resized 67 drivers; 84 of the 173 nets to route again kept their guides, and its detailed routing of every net went 7,068, 803, 582, 9, 1, 1 and 0 markers.

At the top the ECO now reads:

.. code-block:: text

   [INFO RSZ-0038] Inserted 149 buffers in 124 nets.
   [INFO FLW-0977] after repair: 36 drivers of pins within 10% of the slew limit made stronger
   [INFO FLW-0978] 19 new buffers on nets over 100 um made stronger
   [INFO RSZ-0046] Found 1318 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 909 hold buffers.
   [INFO FLW-0977] after hold repair: 1 drivers of pins within 10% of the slew limit made stronger
   [INFO FLW-0971] after repair, not extracted  slow     setup     47.2 ps (0 failing), hold     27.5 ps (0 failing), slew 9, cap 0, fanout 0
   [INFO FLW-0971] after repair, not extracted  fast     setup    384.7 ps (0 failing), hold     18.7 ps (0 failing), slew 8, cap 0, fanout 0
   [INFO FLW-0972] 1683 cells added, 48 resized or moved, 0 removed by repair
   [INFO FLW-0979] 3239 of them routed globally again, 18 keep their guides

The resizer's own count of hold buffers (909) is short of what the database holds: counted by name against the base's routed database, the ECO added 1,533 cells named ``hold*``, 127 ``wire*`` repeaters and 22 ``load_slew*`` buffers (1,682 in all). The second run's ECO reported 1,636 hold buffers with 1,786 cells added, so the estimated wires of the new nets took about a hundred hold buffers off, and the stronger-driver steps made 36 and 19 cells stronger where they had made 40 and 26.

The repair's result
-------------------

The reroute of every signal net went 6,835, 2,631, 2,829, 618, 113, 103, 34, 22, 22, 2, 1, 1 and 0 markers: for the first time the repair ECO's reroute ends with no marker, at its thirteenth iteration, so the old limit of fourteen would also have let it finish. The register master's spot of the second run (three markers and one short at (116.3, 170.2) um) is clean. Which of the changes did it (the hold buffers' estimated wires, the kept guides, or the thread count) is not separated by this run.

The clock trim after the reroute read:

.. code-block:: text

   [INFO FLW-0948] before the trim        slow     setup     43.8 ps, hold    -11.8 ps
   [INFO FLW-0948] before the trim        fast     setup    380.0 ps, hold    -10.7 ps
   [INFO FLW-0948] after the trim         slow     setup     43.8 ps, hold     -5.0 ps
   [INFO FLW-0948] after the trim         fast     setup    380.0 ps, hold     -8.6 ps

and the slew ECO by threshold voltage then made its first whole-run hold swaps (a5fb17e):

.. code-block:: text

   [INFO FLW-0965] 1 drivers swapped, 36 pins over their slew limit after
   [INFO FLW-1000] hold at slow, u_register_master/tile_rdata[21]$_DFF_P_/D: u_channel_stage/_282_ INVx3_ASAP7_75t_L to INVx3_ASAP7_75t_R
   [INFO FLW-1000] hold at slow, u_register_master/tile_rdata[24]$_DFF_P_/D: u_channel_stage/_279_ INVx3_ASAP7_75t_L to INVx3_ASAP7_75t_R
   [INFO FLW-1000] hold at fast, u_register_master/tile_rdata[21]$_DFF_P_/D: u_channel_stage/reg_rdata_out\[21\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
   [INFO FLW-1000] hold at fast, u_register_master/tile_rdata[24]$_DFF_P_/D: u_channel_stage/reg_rdata_out\[24\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
   [INFO FLW-1000] hold at fast, u_register_master/tile_err[0]$_DFF_P_/D: u_channel_stage/_430_ INVx3_ASAP7_75t_L to INVx3_ASAP7_75t_R
   [INFO FLW-1000] hold at fast, u_register_master/tile_idle[1]$_DFF_P_/D: u_channel_stage/_431_ INVx3_ASAP7_75t_L to INVx3_ASAP7_75t_R
   [INFO FLW-1000] hold at fast, u_register_master/tile_err[0]$_DFF_P_/D: u_channel_stage/reg_err_out$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
   [INFO FLW-1003] hold at fast: 0 register paths miss after the swaps
   [INFO FLW-1004] 7 cells swapped for hold

Sign-off's own checks on that database:

.. list-table::
   :header-rows: 1

   * - check on the repaired top
     - third run (c091230, repair at 14 threads)
     - second run (e698ef1)
   * - routing
     - every item passes; fails only on the pending row ``rsm_top:routing``, which has nothing left under it
     - 3 markers
   * - slack, func and shift
     - every item passes (fails only on the pending row ``rsm_top:slack``): setup +43.8 / +283.7 / +386.1 ps at SS / TT / FF, hold +26.3 / +12.0 / +0.4 ps
     - setup +22.0 ps, hold -2.9 / -4.0 / -7.4 ps
   * - electrical
     - open: 36 pins over the slew limit at SS, 16 at TT and FF, worst 0.403 ns
     - 32 at SS, worst 0.799 ns
   * - lvs
     - every item passes (fails only on the pending row ``rsm_top:lvs``, which has nothing left under it); the GDS's metal and vias traced to the cells' pins, with the partitions traced to their pins only
     - 1 short (the router's)

The hold at FF passes by 0.4 ps, which leaves flat timing, where hold inside a level reads a few picoseconds worse than the level alone, no room; flat timing was not run on this database.

The 36 pins over the slew limit at SS:

.. list-table::
   :header-rows: 1

   * - pins
     - slew at SS
     - net and driver
   * - 16
     - 0.391 to 0.403 ns (the same at TT and FF)
     - the channel stage's scan enable behind ``wire1194``, a repeater that the ECO's own repair_design inserted and the long-wire step made a BUFx16f; its net is new, so it is timed on placement estimates before the reroute and got a new global route (0.80 ns behind a BUFx12 in the second run)
   * - 9
     - 0.350 to 0.373 ns
     - the distributor's scan flop ``previous[1]`` (SDFHx1) with a hold buffer among its loads, as in the second run
   * - 3
     - 0.352 to 0.364 ns
     - the register master's scan flop ``tile_req[3]`` (SDFHx1) and its loads
   * - 6
     - 0.337 to 0.344 ns
     - the record input stage's scan flop ``records[31]`` (SDFHx1) and its loads
   * - 2
     - 0.326 ns
     - the distributor's scan flop ``tile_up[1]`` (SDFHx1)

The 20 pins on scan flops' nets are over at SS only. Every one of these nets came within 10% of the limit only after the reroute. A step that buffers loads far from their driver at the repair's stage was tried at global routing on a copy of the base (variant ``lb``): with a 10% margin it found no group, and with 30% it buffered 12 groups of loads, none of which is among the 36 above, so it was not kept. What the flow still lacks is a step on the rerouted wires: the SDFHx1 drivers need their stronger twins and the channel stage's scan enable a buffer near its loads, with only the touched nets routed again.

What this run decides
---------------------

- Both partitions rebuild to SIGNOFF PASS with the same figures on another machine.
- The repair ECO's reroute of the top now ends with no marker, and the top's hold is met at every corner on sign-off's own slack check (+0.4 ps at FF) with setup +43.8 ps at SS: the hold swaps by threshold voltage work in the flow.
- The top's routing, LVS, setup and hold pass sign-off's own checks on the repaired database; the one class of those judged that is left open is slew: 36 pins at SS, all on nets that the reroute lengthened, up to 0.403 ns (half of the second run's worst).
- On this machine the whole run is longer than a session at eight threads (about nine hours); the run must be resumed across sessions, which make allows since each stage restarts from the last database that is up to date.
