Third whole sign-off run
========================

.. image:: signoff_run3.png

The picture is the merged GDS of the top's repaired variant from this run after the slew ECO (``make rsm_top-picture VARIANT=repaired``).

The run went on in a second session on 2026-12-22 (section `Resumed: the slew ECO, the top's sign-off and revision B`_ below), on the same build folder.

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

Resumed: the slew ECO, the top's sign-off and revision B
--------------------------------------------------------

The run went on at 01:49 UTC on 2026-12-22 on the same build folder, whose checkout was moved to dc3781d and then, step by step, to the commits of this section (c04200a, d903018, 4c23fb5). None of them changes a file that a stage before the top's repair reads; the top's base and repair ECO of the first session stand.

Sign-off on the repaired top as the first session left it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A full ``signoff run signoff/rsm_top.toml -D variant=repaired`` on that database (78 minutes, the DRC check 4,658 s of them) passed every check but two: electrical, open on the 36 slews above, and the pending rows that dc3781d removes (routing, LVS and slack, which the checkout of c091230 still held). DRC passes at the top on that database.

The slew ECO on the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/common/eco_slew.tcl`` (``make BLOCK-eco-slew``, now the last step of ``make repair-top``) reads the final database with the flow's extracted wires at the three corners, takes each net with a standard cell's pin within 2% of the 320 ps limit (ports and partition pins have no limit and are left out), and gives its driver its stronger twin where the driver's own slew is half of its worst load's or more, or else a buffer halfway between the driver and those loads. Only the changed cells are legalised and only the nets on their pins lose their wires; the detailed router then runs in the same session, around every other net's wires.

A test first: with one net's wire destroyed on the repaired database, the detailed router in the session that destroyed it kept the other nets' wires (3 to 11 markers in its first pass, where a full reroute starts from thousands) but took 23 minutes at eight threads over that first pass, since it visits every region of the die. The test was stopped there.

The stage, run at 12 threads on a copy of the repaired variant beside the sign-off run above:

.. code-block:: text

   [INFO FLW-1025] 18 ports and partition pins within the margin left out: they have no limit
   [INFO FLW-1010] 36 cell pins within 2% of the slew limit at one corner or more
   [INFO FLW-1016] net1193: eco_slew_buf_0 takes 16 loads at (170.6, 266.4) um (driver 15 ps, loads up to 408 ps)
   [INFO FLW-1014] u_distributor/_0024_: u_distributor/previous\[1\]$_SDFFE_PN1P_ SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L (driver 350 ps, loads up to 373 ps)
   [INFO FLW-1014] u_register_master/_0011_: u_register_master/tile_req\[3\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L (driver 352 ps, loads up to 364 ps)
   [INFO FLW-1014] u_record_input/_0006_: u_record_input/records\[31\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L (driver 337 ps, loads up to 344 ps)
   [INFO FLW-1014] u_distributor/_0000_: u_distributor/tile_up\[1\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L (driver 307 ps, loads up to 326 ps)
   [INFO FLW-1017] 4 drivers made stronger, 1 buffers added
   [INFO FLW-1018] 22 nets to be routed again: ...
   [INFO FLW-1022] detailed routing ends with no marker

Its detailed routing went 471, 65, 50, 3 and 0 markers in five iterations (38 minutes); the whole stage, with the SPEF extracted again and the threshold-voltage ECO after it, took 52 minutes. The buffer's halfway point lies over tile 1, and the legaliser put it at (170.6, 315.1) um, beside the channel stage's loads; the four flops moved by 1.8 to 4.6 um. Compared by their DEF wiring, 137 nets changed: the 21 rerouted nets that existed before and 116 others that the router touched, among them the register clock's root and a few of its branches. The threshold-voltage ECO that follows found no pin over the slew limit, no register path short of setup and none short of hold at any corner, and swapped nothing. Run again on its own result, the stage finds no pin within the margin and leaves the database as it is. The stage that ran had the detailed routing and its checks inline; c04200a moved them into procedures shared with revision B and added the count of kept nets that the router changed, with the same steps. The variant was then renamed ``repaired``, and the first session's database kept as ``repaired_noslew``.

The top's sign-off
~~~~~~~~~~~~~~~~~~

``signoff run signoff/rsm_top.toml --out build/signoff/rsm_top --record -D variant=repaired``, at d903018 (80 minutes):

.. code-block:: text

   SIGNOFF PASS rsm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure, top after the slew ECO
     - third run
     - second run
   * - setup at SS / TT / FF
     - +43.2 / +282.7 / +385.3 ps
     - +22.0 ps at SS
   * - hold at SS / TT / FF, both modes
     - +27.0 / +12.7 / +1.0 ps
     - -2.9 / -4.0 / -7.4 ps
   * - pins over the slew limit
     - none at any corner
     - 32 at SS
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 3, pass, 1 short
   * - static IR drop, worst rail
     - 1.32%
     - 1.32%
   * - port skew, register clock skew, clock slew at SS
     - 52.4 ps, 110.8 ps, 50.1 ps
     - 50.7 ps
   * - power on the sustained workload
     - 188.0 mW
     - 188.0 mW

The hold at FF passes by 1.0 ps on the channel stage's ``reg_idle_out[1]`` into the register master's ``tile_idle[1]``; the next two paths of that kind pass by 2.9 and 4.3 ps.

The project's checks on the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each as ``make signoff`` runs it, on the same database, at three threads:

.. code-block:: text

   scan-rsm_top             PASS  263 s   12 chains, 31,768 flops
   slvt-rsm_top             PASS    2 s
   utilization-rsm_top      PASS    3 s   66.1% at placement and final, no target
   clock-rsm_top            PASS   48 s
   channels-top             PASS    2 s
   flat-timing-slow         PASS  412 s   setup +43.2 ps, hold +19.4 ps
   flat-timing-fast         PASS  233 s   setup +364.4 ps, hold +1.0 ps
   flat-timing-shift        PASS  444 s   setup +1,068.0 ps, hold +1.0 ps (FF)
   revision-b-ports         PASS   80 s

The flat runs are those of 4c23fb5. Before it, the fast-corner run failed at -4.6 ps on ``rec_tdata`` input paths into the record input stage: its mean clock arrival for the port budgets took in the partitions' 28,000 registers, which sign-off leaves out, and its reference pin came 18 ps earlier (runs/checks.rst, Flat timing). The slow-corner run of that version passed (setup +43.2 ps, hold +19.4 ps as now), and its shift run was cut off by the change of the script under it, so it is not counted. In flat timing at SS the top's own registers spread over 118.8 ps (607.8 to 726.5 ps), the reporter's over 33.0 ps.

Revision B
~~~~~~~~~~

``make revb-top NUM_CORES=10`` on the slew ECO's database, at 4c23fb5 (the first start stopped on the count of kept nets, whose bounding box this OpenROAD gives as an optional, fixed there): the 66 ``rpt_`` pins move to the notch edge, no cell is added, moved or resized, no spare is connected, the clock network is unchanged, and only the 66 report nets lose their wires. Routed in the ECO's session around the base's wires, they went 1,869, 38, 19 and 0 markers; the router changed 4 of the 10,602 nets that kept their wires. The stage took 66 minutes. The spare step after it found the report ports at +80.4 ps (max) and +179.8 ps (min) and swapped nothing.

Sign-off's slack, electrical and frozen checks on it first (``--only``, its own ``--out``): electrical passes with no pin over the limit (37 in the second run, whose revision B routed every signal net again), frozen passes, and hold misses by 0.9 ps at FF in both modes on the base's worst hold path, ``reg_idle_out[1]`` to ``tile_idle[1]``, with setup +22.0 ps at SS (on ``rec_tready``, timed at revision B's budget). The three worst hold paths at FF read 1.8 to 1.9 ps worse than in the base. Compared by their DEF wiring with the base, the 4 nets that the router changed are the clocks' roots: ``cfg_clk``, ``clknet_0_cfg_clk``, ``clknet_clkroot_registers`` and ``clknet_0_clknet_clkroot_registers``, routed again in its later iterations while it cleared the report nets' markers (the slew ECO's routing changed the same root nets). Holding the clock nets' wires while an ECO routes, which the router's own settings do not do, is the missing step. The pending rows were set from that: ``rsm_top_revb:electrical`` removed, ``rsm_top_revb:slack`` rewritten.

The full ``signoff run signoff/rsm_top_revb.toml --out build/signoff/rsm_top_revb --record -D variant=revb`` then (53 minutes, the DRC check 3,171 s):

.. code-block:: text

   SIGNOFF OPEN rsm_top_revb (not signed off): 29 passed; open: slack; not applicable: antenna, rebuilt, faults, record

Frozen passes with 0 cells added, removed, resized or moved and 70 nets routed again (the 66 report nets and the 4 clock roots); routing, DRC and LVS pass, no pin is over the slew limit, the IR drop is the base's 1.32%, port skew 53.0 ps, power 188.0 mW. The project's checks on it, at three threads:

.. code-block:: text

   revision-b-final-ports   PASS   61 s   rec_ inputs +181.7 ps, outputs +30.2 ps; rpt_ inputs +104.2 ps, outputs +80.4 ps (685 ps)
   scan-rsm_top-revb        PASS  181 s
   flat-timing-slow-revb    PASS  202 s   setup +43.2 ps, hold +20.9 ps
   flat-timing-fast-revb    FAIL  205 s   setup +359.9 ps, hold -0.9 ps
   revision-b-latency       PASS    0 s   48 runs give the same digests, cycles and delays

Flat timing reads the base's SDC for both revisions, so its setup at SS is the base's budget; it finds the same -0.9 ps at FF as sign-off.

The hand-off views of both revisions were then built from these databases (``make handoff`` at three threads, 14 minutes, and ``make handoff REVISION=b`` with revision B's database, SDC and budgets, 15 minutes), each with exit status 0.

What the resumed run decides
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- All three levels give SIGNOFF PASS on databases built by ``make`` from committed files: the tile and the reporter from a clean checkout in the first session, the top with its repair ECO at 14 threads and its slew ECO at 12. ``make repair-top`` and ``make revb-top`` now run their ECOs at those counts (``REPAIR_THREADS``, ``SLEW_THREADS`` and revision B's 10), so that a rebuild on a machine with 14 cores or more repeats them. Every project check passes on the base.
- An ECO on a routed database can route only its own nets, in its own session, around every other wire: the slew ECO's 22 nets and revision B's 66 routed to no marker in four or five iterations. Each first pass still visits the whole die (23 to 26 minutes at the top), and the router also routes the clocks' roots again, which moved the register master's hold paths by about 1.9 ps in revision B.
- Revision B is open on hold at FF by 0.9 ps; the base has 1.0 ps of margin there.
