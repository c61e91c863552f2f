Eighth whole sign-off run
=========================

.. image:: signoff_run7.png

The seventh run's design, built again on a new machine, with the top's shift-mode crossing bounds started at the registers so that ``scan_en`` is bounded or timed on every path between the clocks. It is the first run in which the two top revisions' sign-off ended on this design. Both gave SIGNOFF FAIL: 48 pins over the slew limit, a reset crossing entry of the shift mode that matched nothing, and at the base a partition verdict read while that partition was being signed off again.

How it ran
----------

``make signoff`` started at 04:08 UTC on 2026-12-24 from a clean checkout of 75ce9be in a new folder with build/ empty, on a new machine of 15 cores (AMD EPYC, 47 GB). The build folder of the seventh run was gone with its machine.

Two things were done by hand inside the run:

- The run's folder had no lock files beside it, so both partitions' sign-off steps gave the lock check as not applicable (27 passed). Once the lock files were beside the folder, both partitions were signed off again with ``signoff run signoff/BLOCK.toml --record -j 2`` into the same output folders, on the same databases, before the top's sign-off read their verdicts: 28 passed each, figures unchanged.
- An early sign-off of the placed top (``signoff run signoff/rsm_top.toml --early build/.../base/3_place.odb``), run beside the run to try the ``revb_port_budgets`` row again, failed two checks of the shift mode that the seventh run's SDC brought in (see `Shift-mode crossing bounds`_). The fix, 73ac4c2, changes the shift mode of constraints/rsm_top.sdc only. It was put into the run's checkout at 06:25, during the top's repair, with the file's old date, so that make did not take the layouts' inputs as changed; the flow reads the SDC in its own mode, which the fix leaves as it was. Every step from the top's sign-off on read it.

The steps (minutes of each; the ones that are ``0`` took under a minute):

.. code-block:: text

   four-state               PASS    0      reporter-final           PASS   29
   reporter-views           PASS    3      signoff-rsm_reporter     PASS    6
   tile-final               PASS   59      tile-views               PASS    5
   signoff-rsm_tile         PASS   12      top-final                PASS   45
   top-repair               PASS   61      top-revb                 PASS    8
   scan-, slvt-, utilization-, clock-, clocked- of every level, channels-top    PASS
   flat-timing-slow, -fast, -shift, -shift-slow                                 PASS  2 each
   flat-timing-slow-revb, -fast-revb, -shift-revb                               PASS  3 to 5
   revision-b-ports, revision-b-final-ports, scan-rsm_top-revb                  PASS
   handoff-base             PASS   10      handoff-b                PASS   12
   signoff-rsm_top          FAIL   44      signoff-rsm_top_revb     FAIL   43
   revision-b-latency       PASS    0

   signoff: FAIL

The run ended at 07:54 UTC (3 hours 46 minutes). ``make rsm_top-picture VARIANT=repaired`` on its GDS gave the seventh run's picture, byte for byte, which the record therefore shows.

Partitions and top layout
-------------------------

Every stage rebuilt to the seventh run's figures: both partitions' sign-off figures equal the rows of runs/signoff.csv, the top's global routing ended with 3,544 of wire overflow and detailed routing with no marker, the repair ECO read the same lines (slow setup -71.0 ps before it, 13.6 ps after, met by 28 threshold-voltage swaps), and revision B added, moved and resized no cell in one routing round.

.. code-block:: text

   SIGNOFF PASS rsm_reporter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rsm_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Shift-mode crossing bounds
--------------------------

The seventh run's top SDC took ``scan_en``'s arrival against one clock at the other clock's registers out of the shift mode with two false paths ``-through [get_ports scan_en]``. The early sign-off of the placed top, whose scan flops are in, read:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed
           fail paths: 2 of 12 exceptions match no path in any mode: set_false_path at constraints/rsm_top.sdc:170, set_false_path at constraints/rsm_top.sdc:171
   FAIL  constrained  18 of 19 items passed
           fail crossings/shift: core_clk to cfg_clk: no bound on the paths to u_config_axil/axil_bresp[1]$_SDFFE_PN0P_/SE, u_config_axil/axil_rdata[0]$_SDFFCE_PN0P_/SE and 102 more; cfg_clk to core_clk: no bound on the paths to u_block_registers/align$_SDFFE_PN0P_/SE, u_block_registers/align_start$_SDFF_PN0_/SE and 1612 more

Sign-off takes a path between the clocks as met when it is timed or bounded by ``set_max_delay -ignore_clock_latency``, and a full false path removes the bound. Three forms were tried in a scratch checkout on the same databases:

.. list-table::
   :header-rows: 1

   * - shift mode
     - early sign-off, placed top
     - flat timing in shift, routed top before repair
   * - ``set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]``
     - sdc fails: ``set_max_delay: 10 (at most 1.25)``, the limits' longest bound
     - not run
   * - bounds and hold false paths from each clock's registers
     - passes
     - hold -400.9 ps at SS, -255.3 ps at FF: ``scan_en`` against ``cfg_clk`` (149 ps of latency at SS) at ``core_clk``'s registers (643 ps)
   * - bounds from each clock's registers, hold false paths from the clocks (73ac4c2)
     - passes
     - hold -12.1 ps at SS and -9.5 ps at FF, on the functional paths that the repair ECO then meets (the same figures as its ``before the ECO`` line)

In the chosen form, ``scan_en``'s arrival against one clock at the other clock's scan flops and clock gates is timed for setup with the shift budget, and its hold at each register is timed against that register's own clock. Func and the flow's mode keep the bounds from the clocks. Flat timing in shift now reads less setup at the SE pins than in the seventh run, since the arrival against ``cfg_clk``, whose tree is about 490 ps shorter, is timed at ``core_clk``'s registers:

.. code-block:: text

   flat_timing: scan_en to 31770 scan flop SE pins, setup 5797.4 ps, hold 372.6 ps      SS   (6291.1 in the seventh run)
   flat_timing: scan_en to 32 clock gate test enables, setup 5273.2 ps, hold 727.7 ps   SS
   flat_timing: scan_en to 31770 scan flop SE pins, setup 6454.4 ps, hold 206.3 ps      FF   (6751.8)
   flat_timing: scan_en to 32 clock gate test enables, setup 6141.0 ps, hold 425.4 ps   FF
   flat_timing: scan_en to 31770 scan flop SE pins, setup 6453.3 ps, hold 206.3 ps      FF, revision B
   flat_timing: scan_en to 32 clock gate test enables, setup 6138.9 ps, hold 426.3 ps   FF, revision B

The other flat figures repeat the seventh run's: SS setup +7.2 ps, hold +23.8 ps (revision B +23.4 ps); FF setup +350.6 ps (+349.4 ps), hold +8.1 ps; shift at SS setup +801.8 ps, at FF +1,032.2 ps, hold +8.1 ps; 31,822 register clock pins, none without both edges.

The ``revb_port_budgets`` row was tried again with signoff 1.6d on this run's placed top: a copy of revision B's configuration with ``rsm_rec_budget`` and ``rsm_rpt_budget`` at 600 ps still passed the early sdc check (23 of 23 items), so the row stays.

Top sign-off
------------

.. code-block:: text

   SIGNOFF FAIL rsm_top (not signed off): 26 passed; failed: crossings, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL rsm_top_revb (not signed off): 28 passed; failed: crossings, electrical; not applicable: antenna, rebuilt, faults, record

Every other check passed on both revisions, among them slack (36 items), clocks, constrained, exceptions, sdc, DRC (no violation, 2,680 s), LVS, IR drop, gatesim, bench, coverage and mutants. Sign-off's figures (base, then revision B):

.. code-block:: text

   setup at SS, func       +7.213 ps        +7.215 ps
   hold, worst corner      +14.576 ps (FF)  +14.429 ps (FF)
   setup at SS, shift      +801.8 ps        +801.8 ps
   static IR drop          1.106%           1.321%          (2% allowed)
   clock skew, port skew   87.2 ps, 57.3 ps 88.3 ps, 57.6 ps
   clock slew at TT        50.9 ps          50.9 ps
   lines, branches         99.6%, 99.1%     the same
   mutants, control        93.3%, 80.0%     the same
   power                   30.80 mW (see levels below)   188.02 mW

The three failures:

- electrical: 48 pins over the 0.32 ns slew limit at SS and 38 at TT and FF, in both modes and both revisions. 38 are scan-enable pins (37 in the record input, ``u_distributor/bus_valid[1]``) on ``eco_slew_net_1``, the net of the buffer that the top's slew ECO added for them: that buffer took all 38 loads at one point, and its loads read 0.427 ns at SS (``FLW-1016 net611: eco_slew_buf_1 takes 38 loads``, before it 0.347 ns). Nine are loads of two SDFHx1 scan flops in the distributor (``credits[1][4]``, ``tile_up[1]``), up to 0.382 ns, and one is ``u_register_master/tile_rdata[112]`` at 0.368 ns, driven by a pin of ``u_tile3``, which the slew ECO leaves as it is (``FLW-1013``). The threshold-voltage ECO after it read the same 48 pins (``FLW-0966``), and no step of the flow fails on that count. The seventh run's databases, which rebuilt to the same figures, had the same misses.
- crossings: the entry ``other`` for ``core_rst_n`` and ``cfg_rst_n`` in the shift mode matched no crossing, since the shift mode now holds both reset pins at 1. It was taken out of both configurations (7f5176a); ``signoff run ... --only crossings`` then passed on both revisions' databases.
- levels, base only: ``rsm_tile: no run of its own has judged this GDS``. The base's sign-off started at 06:59:55, while the tile's second sign-off (see `How it ran`_) was still writing its report, which it ended at 07:01:31. The same read is why the base's power figure, 30.80 mW, holds the reporter's 27.07 mW and no tile; revision B's sign-off, which started later, read 188.02 mW with all four tiles. Neither needs a change of the design: a sign-off run after the partitions' gives both.

The rows of runs/signoff.csv for the two tops were not taken from this run, since neither revision signed off and the base's power figure is wrong; they still hold release 1.0's figures.

Slew ECO again, after the run
-----------------------------

``flow/common/eco_slew.tcl`` now splits the loads that a buffer takes into groups of at most 12 loads spread over at most 30 um, each with a buffer of its own, and buffers the loads of a net that a partition's pin drives (75fbd12). The repaired top was taken back to the stage before its slew ECO in the run's folder at 75fbd12 (the repair ECO's own fill, report and GDS steps on its routed database, then the threshold-voltage ECO, at 14 threads as in ``make repair-top``), and ``make rsm_top-eco-slew VARIANT=repaired NUM_CORES=12`` ran the new form, from 08:15 to 08:38. The run's steps after the top's repair then ran again with ``scripts/signoff_steps``'s own commands (a copy that leaves out the partitions' and the top's build steps, into a folder of its own):

.. code-block:: text

   [INFO FLW-1016] tile_rdata[112]: eco_slew_buf_0 takes 1 loads at (210.7, 146.4) um (driver 266 ps, loads up to 368 ps)
   [INFO FLW-1016] net611: eco_slew_buf_2 takes 9 loads at (53.0, 159.6) um (driver 19 ps, loads up to 347 ps)
   [INFO FLW-1016] net611: eco_slew_buf_3 takes 10 loads at (55.4, 159.6) um (driver 19 ps, loads up to 347 ps)
   [INFO FLW-1016] net611: eco_slew_buf_4 takes 9 loads at (53.6, 160.9) um (driver 19 ps, loads up to 347 ps)
   [INFO FLW-1016] net611: eco_slew_buf_5 takes 10 loads at (53.4, 163.5) um (driver 19 ps, loads up to 347 ps)
   [INFO FLW-1017] 5 drivers made stronger, 6 buffers added
   [INFO FLW-1026] 311 of the 10484 nets that kept their wires were changed by the router
   [INFO FLW-1022] detailed routing of 30 nets ends with no marker
   [INFO FLW-0966] 9 pins over their slew limit at the slow corner          (threshold-voltage ECO after it; 48 before)
   [INFO FLW-0966] 7 pins over their slew limit at the fast corner
   [ERROR FLW-1064] marker between a routed net and the clock net clknet_0_clknet_clkroot_registers, which revision B may not change: Lef58SpacingEndOfLine: net:rpt_data[1] net:clknet_0_clknet_clkroot_registers, M4 at 133.597 159.552 um

The 38 scan-enable pins and ``tile_rdata[112]`` are under the limit now. Nine pins are still over it at SS: two loads of the SDFHx1 flop ``u_distributor/tile_up[1]``, and seven scan-enable pins of the distributor on ``load_slew650`` (a BUFx24), whose wires the router changed while it routed the ECO's nets. The ECO reads the pins near the limit before it routes, so a neighbour that the router changes is not seen.

Revision B's stage then failed: its routing check found a marker between the report net ``rpt_data[1]`` and the clock tree's root net on M4, which revision B may not change. In the run, on the first slew ECO's database, the same stage had ended in one round with no such marker; which of the second one's changes led to it was not traced. Revision B's sign-off, its port, scan and flat checks and its hand-off views did not run on this database.

The base's steps on the new database:

.. code-block:: text

   flat_timing: slow corner, func mode, setup 11.4 ps (TNS 0.0), hold 23.4 ps (TNS 0.0)
   flat_timing: fast corner, func mode, setup 350.4 ps (TNS 0.0), hold 8.1 ps (TNS 0.0)
   flat_timing: slow corner, shift mode, setup 801.8 ps (TNS 0.0), hold 23.4 ps (TNS 0.0)
   flat_timing: scan_en to 31770 scan flop SE pins, setup 5814.6 ps, hold 372.4 ps      SS
   flat_timing: scan_en to 32 clock gate test enables, setup 5296.2 ps, hold 728.4 ps   SS
   flat_timing: fast corner, shift mode, setup 1032.2 ps (TNS 0.0), hold 8.1 ps (TNS 0.0)
   flat_timing: scan_en to 31770 scan flop SE pins, setup 6462.5 ps, hold 206.3 ps      FF
   flat_timing: scan_en to 32 clock gate test enables, setup 6150.8 ps, hold 426.6 ps   FF
   scan shift through 12 chains, 31,770 flops; clocked registers; channels; SLVT; clocks; utilization    PASS
   handoff-base                                                                              PASS
   signoff-rsm_top          FAIL   25

   SIGNOFF FAIL rsm_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
           fail slew/func/SS: 9 pins over; worst u_distributor/live[2]$_SDFF_PN0_/SE 0.3389 ns (at most 0.32), u_distributor/seen_low[2]$_SDFFE_PN0P_/SE 0.3246 ns (at most 0.32)

The base's sign-off on this database failed the slew limit alone: 9 pins at SS, 5 at TT and 7 at FF. Crossings (with 7f5176a) and levels passed, and its other figures: setup +11.4 ps at SS, hold +14.3 ps at FF, IR drop 1.32%, power 188.01 mW, clock skew 87.5 ps, port skew 57.4 ps, DRC with no violation. This sign-off wrote over the eighth run's base report in the same folder; the figures of that report above were read from it before.

What this run decides
---------------------

- The seventh run's design builds to the same layouts on a new machine, and its top passes every sign-off check but the slew limit (48 pins) and two others that need no change of the design, with setup +7.2 ps at SS and hold +14.4 ps at FF in sign-off's own timing.
- The shift mode's crossing bounds start at the registers, which sign-off's constrained and exceptions checks take, and ``scan_en`` is timed at every scan flop and clock gate of both clocks.
- A slew ECO that groups the loads and buffers partitions' nets takes the misses from 48 pins to 9, but the router's changes to nearby nets make new ones, and revision B's report nets then meet the clock root. Not decided: a top sign-off that passes.
