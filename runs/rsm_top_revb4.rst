Top, revision B with the base's wires held
==========================================

Revision B's ECO (``make revb-top``) was taken again on the third whole run's repaired top after its slew ECO (runs/signoff_run3.rst), as variant ``revbh`` beside that run's ``revb``, on 2026-12-22 at ten threads. It differs from the third run's revision B only in how the report nets are routed.

This variant's full sign-off later failed LVS with 44 shorts: the routing session had not given the held nets special wires, so the router saw none of their shapes (runs/rsm_top_revb5.rst). Its markers and the figures below are those of that variant, whose wiring is not sound.

Why
---

In the third run's revision B the detailed router, routing the 66 report nets in the ECO's own session around the base's wires, also routed again the 4 nets of the clocks' roots (``cfg_clk``, ``clknet_0_cfg_clk``, ``clknet_clkroot_registers``, ``clknet_0_clknet_clkroot_registers``) while it cleared the report nets' markers. The three worst hold paths at FF then read 1.8 to 1.9 ps worse than in the base, and hold missed by 0.9 ps on ``reg_idle_out[1]`` into ``tile_idle[1]`` (SIGNOFF OPEN).

How
---

The ECO's session (``flow/rsm_top/eco_revb.tcl``) moves the pins, routes globally as before and writes ``5_1_grt.odb`` with the list of nets to route. A session of its own (``flow/rsm_top/eco_revb_route.tcl``) reads that database, makes every other routed signal net special, so that the detailed router reads its wire as fixed shapes and routes only the listed nets, and writes the result as DEF. A third session (``flow/rsm_top/eco_revb_splice.tcl``) reads ``5_1_grt.odb`` again, whose held nets still have the base's wires, encodes the routed nets' wires from that DEF (``flow/common/def_wires.tcl``), writes its own DEF and compares each encoded net's routing with the routing session's word for word, and writes ``5_2_route.odb``. The flow's fill, final report, GDS and spare step follow as before.

Three ways that did not work, each tried on this database:

- Marking the held nets special in the ECO's own session before detailed routing changed nothing: the router had read the design when the session ran pin access for global routing, and its first pass gave the third run's 1,869 markers again.
- Marking them special before that pin access and plain again after it crashed the global router (``double free``).
- In a session of its own from ``5_1_grt.odb``, the router stopped on ``DRT-0218`` for the held nets' guides (they are now dropped there), then crashed writing access points back after pin access (it now takes the access points that the ECO's session wrote, ``-no_pin_access``), and its writer left every held net without a wire, which is why the wires go through DEF into a fresh copy of the ECO's database.

The ECO's session of this variant is the first attempt's, whose global routing is that of the committed script; the list of nets for the routing session was written from the database (the 66 nets of the ``rpt_`` ports, the set that the ECO lists). With the committed scripts on a copy of that database, the routing session wrote the same NETS section to the byte.

Result
------

.. code-block:: text

   [INFO FLW-0963] 66 nets to be routed again
   [INFO FLW-1030] 10602 routed signal nets held, 66 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:08:40, elapsed time = 00:01:11, memory = 2059.58 (MB), peak = 3273.71 (MB)
   [INFO FLW-1022] detailed routing of 66 nets ends with no marker
   [INFO FLW-1044] 66 wires encoded from the routing session, 66 of them the ECO's nets
   [INFO FLW-1046] each encoded wire reads back as the routing session wrote it
   [INFO FLW-0926] before   report ports, worst max slack 94.4 ps
   [INFO FLW-0928] no spare swapped, the final database stays as it is

Detailed routing took 71 seconds, against about 40 minutes in the ECO's session, and the fill, final report and GDS 4.5 minutes.

Sign-off's slack and frozen checks (``signoff run signoff/rsm_top_revb.toml -D variant=revbh --only slack,frozen``):

.. code-block:: text

   FAIL  slack        39 of 40 items passed, 68 s
           fail pending/*: nothing fails under the pending row rsm_top_revb:slack: remove the row
   PASS  frozen       14 of 14 items passed, 71 s
   figures: period_ns=1.25 setup_slack_ns=0.020972 hold_slack_ns=0.0009

Setup +21.0 ps at SS and hold +0.9 ps at FF, the base's +1.0 ps less 0.1 ps; the row ``rsm_top_revb:slack`` is removed from ``signoff/pending``. Flat timing at FF (``make check-flat-timing-fast TOP_VARIANT=revbh``): setup +365.1 ps, hold +0.9 ps, PASS.

Checks that fail on bad input
-----------------------------

The splice session was run on copies of its inputs, each once:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - a ``MASK 1`` inserted into the routing of ``rpt_data[0]``
     - ``FLW-1041`` token MASK is neither a via nor understood, fail
   * - the routing of ``rpt_data[0]`` removed
     - ``FLW-1042`` listed net has no routing in the routing session's DEF, fail
   * - ``( * 167196 )`` written out as ``( 127809 167196 )`` in ``rpt_data[0]``, which encodes the same shape but reads back otherwise
     - ``FLW-1045`` 1 encoded wires differ from the routing session's, fail
   * - no DEF from the routing session
     - Tcl error on opening it, fail

The first version of the encoder passed an extension with a property argument, which this OpenROAD's Tcl binding does not accept, and stopped on it.
