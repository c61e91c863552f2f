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

Not yet run
-----------

The fixed routing session has not yet been run on the design: the machine was replaced with an empty build folder, and the top has to be built again before revision B can be taken on it. Until then revision B's LVS stays open with the 44 shorts above (``signoff/pending``).
