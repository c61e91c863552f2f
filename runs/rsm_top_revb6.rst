Top, revision B: the routing check after the splice
===================================================

What failed
-----------

In the fourth whole run (runs/rsm_top_revb5.rst) revision B's routing session, with every other routed net held as fixed special wires, ended with no marker of the router's, and sign-off's routing check then found one on the spliced database:

.. code-block:: text

   fail rules/Corner_Spacing/M4: 1 in build/signoff/rsm_top_revb/routing/violations.txt: net1198 and rpt_data[56] at 190.741 217.764 um

That place lies in the notch band, 0.5 um under the report pins (their M7 boxes span y 218.284 to 218.684 um), west of the reporter. The machine was replaced before that database could be read, so which two shapes made the marker was not found.

Cause, as far as it was read
----------------------------

The detailed router's rule checks (``FlexGC_main.cpp`` in OpenROAD's source, read for corner spacing and for metal spacing) skip a pair of shapes when both are fixed, and also when neither side near the marker is routed by the router. In the routing session every held wire and every pin is fixed, so a rule between two such shapes, or between a pin of a report net and a held wire, is not judged there; in the spliced database the held wires are ordinary wires again, and sign-off's checker judges them. That this is what happened at (190.741, 217.764) um is likely and not shown.

Fix
---

``flow/rsm_top/eco_revb_check.tcl`` runs after each splice: the router's checker (``drt::check_drc``) reads the spliced database over the routed nets' wires and 2 um around them. A marker that names a routed net and a held signal net puts the held net on the list of nets to route again (``5_2_eco_revb_extra.txt``); the next round of the routing session routes it with the report nets, from its guides and without its wire, so that the router judges both as its own, and the splice gives it that session's wire. ``make revb-top`` runs at most three rounds and fails if the third still adds a net. A clock net is never routed again: a marker with one stops the stage, since revision B changes no clock. A marker on a routed net with no held signal net (two pins, say) is counted and left to sign-off, which judges the whole database.

Tests
-----

On the flow's gcd example (``make check-held-wires``, about three minutes at two threads):

- The test's first placement of the 16 moved pins (every 0.288 um from 1.0 um up the west edge) put two of them beside pins that stay: the check's first round found 8 markers, 3 of them with a held net (``Metal Spacing: net:req_msg[17] net:resp_msg[3], M4 at 0.000 2.712 um`` and two more), and listed ``req_msg[17]`` and ``resp_val`` to route again: the check is seen to find markers that the routing session did not report. Its second round routed both nets with the listed ones and the router then fought the two pin-to-pin markers, which no wire can clear, for all 64 iterations (12 minutes) and stopped with ``FLW-1021``. Such a marker makes a round slow and fails the stage; at the top the pins that revision B moves stand on the notch edge on every fourth M7 track (``flow/rsm_top/eco_revb.tcl``, checked there), and no pin stays on that edge.
- The test's pins now take every sixth M4 track, clear of the pins that stay. The check then finds 5 markers in the routed nets' area, all 5 of them the routed example's own (the same 5 as on the example before the move) and none on a routed net, and ends with ``done``; the test fails if it does not.
- A second round, started as the check would start it with ``req_msg[17]`` and ``resp_val`` listed, routes the 18 nets with no marker, splices 18 wires (16 listed, 2 held nets routed again), and the check then ends with ``done`` and no overlap; the test fails otherwise.

On the design
-------------

In the fifth whole run (runs/signoff_run5.rst), at adf646d, the check's first round found 40 markers in the report nets' area, one of them with a held net: ``Corner Spacing: net:rpt_data[56] net:net1198, M4 at 190.729 217.752 um``, the marker of the fourth run's sign-off, 12 nm off in x and y. There the two nets' M4 shapes are via landings, net1198's ending at (190.691, 217.763) um and rpt_data[56]'s beginning at (190.753, 217.771) um, both routed wires in the spliced database; why the router did not judge that pair in the routing session, where net1198's landing was a fixed shape and rpt_data[56]'s its own, was not found. The second round routed net1198 with the 66 report nets (179, 2, 1 and 0 markers) and the check then found no marker on a routed net. The other markers name one net each, at the partitions' edges and in the base's own wiring; sign-off's routing check, which leaves out the checker's false markers at its tiles' edges, found no marker on revision B.

At 72d92ae the check stopped on the first run with ``FLW-1063``: it split the markers' sources as a Tcl list, which dropped the backslashes of ``tile_rdata\[14\]``. adf646d splits them on blanks; the gcd example has no such name, so ``make check-held-wires`` could not show it.
