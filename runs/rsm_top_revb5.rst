Top, revision B: held wires as special wires
============================================

What failed
-----------

The full sign-off of the held-wire revision B (variant ``revbh``, runs/rsm_top_revb4.rst), ``signoff run signoff/rsm_top_revb.toml -D variant=revbh``, was run on 2026-12-22 on the third whole run's build folder with the scripts of a85c04c. Its IR check passed and its LVS check failed with 44 shorts, each joining a report net to nets that the routing session held, for example:

.. code-block:: text

   list_data[155] to net1207 to net458 to net520
   net1219 to net1237 to reporter_rdata[31] to rpt_data[14]
   clknet_1_1_0_clknet_clkroot_registers to list_data[15] ...
   net344 ... rpt_data[16]

The machine that held that build folder was replaced before the rest of the run's report was read, so this record has no other figure of that run; the slack and frozen results of runs/rsm_top_revb4.rst came from separate runs of those two checks and stand as they were.

Cause
-----

OpenROAD's detailed router, where it reads a net's routing into its own database (``io::Parser::updateNetRouting`` in its source), reads an ordinary wire only for a net that is not special, and for a special net only its special wires. The routing session had made every held net special and left it its ordinary wire, so the router saw no shape of any held net: it routed the 66 report nets through the held wires and reported no marker, since it knew of nothing to short against. Its 71 seconds and its zero markers said nothing about the held wires. ``signoff help closing``, on holding wires in an ECO, gives the step that was missing: each held net special, with its shapes as special wires.

Fix
---

``flow/common/hold_wires.tcl`` (``eco_hold_as_special_wires``), called by ``flow/rsm_top/eco_revb_route.tcl`` for each held net: every shape of the net's wire, read with odb's path iterator, becomes a special-wire box, a segment with its rectangle (extensions and patches included) and a via with its via and origin. The boxes take a shape type other than ``NONE``, since the router extends a ``NONE`` box by half a width at each end. The net's ordinary wire is then destroyed in that session, whose database is not kept. The splice session is unchanged: it reads the ECO's database again, whose held nets keep their wires.

Test on the flow's gcd example
------------------------------

``make check-held-wires`` (``scripts/check_held_wires``, ``tests/held_wires/``) routes the flow's gcd example for ASAP7, moves its 16 ``resp_msg`` pins in reverse order to the west edge, routes their nets globally as revision B's ECO does, and runs revision B's own routing and splice sessions on it. A check of the result (``tests/held_wires/overlaps.tcl``) then looks for a shape of a routed net's wire that overlaps a shape of another net's wire, or of a power net's special wire, on the same layer. It runs twice: with the committed routing session, and with a copy whose call to ``eco_hold_as_special_wires`` is deleted, which is the session of a85c04c.

.. code-block:: text

   [INFO FLW-1030] 415 routed signal nets held as 5041 fixed shapes, 16 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1044] 16 wires encoded from the routing session, 16 of them the ECO's nets
   OVERLAPS 0 of 16 routed nets with 11015 other shapes
   [INFO FLW-1030] 415 routed signal nets held as 0 fixed shapes, 16 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   OVERLAPS 74 of 16 routed nets with 11015 other shapes
   check_held_wires: PASS, no overlap with the wires held, overlaps without them

Without the special wires the router again reports no marker while its wires overlap others 74 times; with them, its first passes report 9, 3 and 4 markers against the held shapes and it ends with none and no overlap. The check fails the test if the second leg shows no overlap, so each run shows that the check can fail. It runs in ``make ci`` (about 2 minutes at two threads).

The overlap check reads only wires: it does not look at cell pins or spacing, which sign-off's LVS and DRC judge on the design.

``FLW-1048`` (a held via whose box, placed at its point, does not cover the shape that the iterator gave) was seen to fail once, on a copy of ``hold_wires.tcl`` that moves each via 4 database units east: ``[ERROR FLW-1048] _000_: via VIA12 at 3433 3285 does not cover its shape``.

On the design: the fourth whole run
-----------------------------------

``make signoff`` was started at 11:20 UTC on 2026-12-22 from a clean checkout of 1a6f722 with build/ empty, on a new machine (15 cores, AMD EPYC, about 2.5 times faster than the third run's); its checkout was moved to ec6bcad at 11:27, before any stage had read a file that the move changed (only revision B's routing session and the new ``flow/common/hold_wires.tcl``). Every step passed but revision B's sign-off. The partitions and the base top repeat the third run's figures: reporter SIGNOFF PASS (setup +229.8 ps, hold +12.6 ps), tile SIGNOFF PASS, top SIGNOFF PASS with 29 checks (setup +43.2 ps at SS, hold +1.0 ps at FF); flat timing at SS setup +43.2 ps, hold +19.4 ps, at FF setup +364.4 ps, hold +1.0 ps.

Revision B's routing session (10 threads):

.. code-block:: text

   [INFO FLW-1030] 10602 routed signal nets held as 268605 fixed shapes, 66 nets to route
   [INFO DRT-0199]   Number of violations = 145.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1022] detailed routing of 66 nets ends with no marker
   [INFO FLW-1046] each encoded wire reads back as the routing session wrote it
   [INFO FLW-0971] 0 cells added, 0 moved, 0 resized, 0 spares connected; 0 of 10262 own cells (0.00%) against the base
   [INFO FLW-0926] after    report ports, worst max slack 64.1 ps

The router now sees the held wires (145 markers in its first pass, where the unheld session reported none). ``signoff run signoff/rsm_top_revb.toml -D variant=revb`` (34 minutes):

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 315 s
           fail rules/Corner_Spacing/M4: 1 in build/signoff/rsm_top_revb/routing/violations.txt: net1198 and rpt_data[56] at 190.741 217.764 um
   PASS  lvs          7 of 7 items passed, 1122 s
   PASS  drc          3 of 3 items passed, 2089 s
   SIGNOFF FAIL rsm_top_revb (not signed off): 29 passed; failed: routing
   figures: setup_slack_ns=0.020986 hold_slack_ns=0.000855 eco_cells_pct=0

LVS passes: the 44 shorts are gone. One corner-spacing marker on M4 remains, between a held net and a report net, which the router did not report; the likely cause is that the router does not judge corner spacing against a fixed special-wire shape, and it has not been examined yet. Flat timing on revision B passes (SS setup +43.2 ps, hold +23.4 ps; FF setup +364.9 ps, hold +0.9 ps), as do its scan shift through 12 chains, its port check at 685 ps, its latency check and the hand-off views of both revisions. Revision B is not signed off: the row ``rsm_top_revb:routing`` in ``signoff/pending`` holds the marker.
