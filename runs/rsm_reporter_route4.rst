Reporter, fourth routing run: outline at 54%, gated memory clocks
=================================================================

The reporter was rebuilt three times in this run, each from the last stage that changed, on four threads, and the last database gives SIGNOFF PASS (``signoff run signoff/rsm_reporter.toml -j 4 --record``, 28 checks passed).

.. image:: rsm_reporter_route4.png

The picture is the final GDS (``make rsm_reporter-picture``): routing on M2 to M6 in colour, the twelve register files as outlined boxes along the north edge.

Outline
-------

The reporter's RTL had grown after its outline was derived, and its placement filled 55.7% of the 207-row core against the 54% target. Derived again from the frozen RTL, the core takes 214 rows (176.04 x 58.86 um, 10,362 um2 against the goal of 10,500). The first rebuild on it, with the memories' clocks still free, read 53.9% at placement and routed with no marker and +118 ps of setup in the flow's own report.

Memory clock gates
------------------

The power report by group (*Reporter power by group*) gave 53 of the reporter's 77 mW to its register files, whose models draw full clock energy on every edge. With each file's read and write clocks gated by their enables (24 ICGs), the second rebuild, from synthesis, read:

.. list-table::
   :header-rows: 1

   * - figure
     - third routing run
     - this run
   * - power on the sustained workload (sign-off, TT)
     - 77.1 mW
     - 27.1 mW, of which 21.5 mW in the memories (18 mW of it the specification's fixed charge)
   * - static drop, VDD and VSS, fed where the top's M7 straps cross
     - 0.70%
     - 0.22% and 0.37%
   * - register clock mean after the tree, placement estimates
     - 298 ps (routed)
     - 349.0 ps, memories 0.1 to 9.3 ps after it
   * - hold buffers at the tree stage
     - 2,272
     - 3,059

Its sign-off run failed only the slew check: 85 pins up to 0.430 ns against 0.32 ns at SS, on the 131 loads of tile 1's dedup ``select`` flop, which design repair had passed behind one BUFx10 on its wire estimates. The flow now limits fanout to 24 in its own mode (``constraints/rsm_reporter.sdc``), so that repair builds such nets as trees. The third rebuild, from the clock tree, inserted 488 buffers on 260 nets at global routing:

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0035] Found 259 fanout violations.
   [INFO RSZ-0038] Inserted 488 buffers in 260 nets.

One pin was then still over the limit, by 4.3 ps: the port buffer of ``t2_data[20]`` drives 128 um to tile 2's skid register. The slew ECO by threshold voltage (``make rsm_reporter-eco-vt``, run by ``make rsm_reporter-views``) swapped that buffer to its SLVT twin, which keeps the footprint and the wires:

.. code-block:: text

   [INFO FLW-0960] 1 pins over their slew limit at the slow corner
   [INFO FLW-0963] g_tile[2].u_queue.skid_data[20]$_DFF_P_/D: input440 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
   [INFO FLW-0965] 1 drivers swapped, 0 pins over their slew limit after

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - setup, SS
     - +78.2 ps, from a dedup lookup register into the enable of a bitmap's write gate
   * - hold, worst corner
     - +11.6 ps
   * - slew, SS
     - 0.308 ns worst, against 0.32
   * - static drop
     - 0.22% VDD, 0.37% VSS
   * - router markers, DRC, LVS
     - 0, pass (the deck on 36 of 108 windows), pass
   * - utilization at placement and final
     - 54.1% and 57.8% (``make check-utilization-rsm_reporter``)
   * - mutants
     - 27 of 30 and 17 of 20, survivors as listed in *Verification*

The setup margin fell from +259.7 to +78.2 ps, because the clock gates put each memory write's enable on a path that must settle before the gate's clock edge. The gates' hold and the memories' later clocks cost 787 more hold buffers. Not run on this database: flat timing with the top, which waits for a top balanced to these partitions.

Feed points at the top's new strap pitch
----------------------------------------

The top's M7 straps over the reporter became 0.544 um wide at a 2.5 um pitch, since the deck allows M7 at most 0.64 um wide (*Top, fourth routing run*). The drop analysis's feed points follow them (``make rsm_reporter-ir-sources`` with ``IR_M7_rsm_reporter = 2.5 2 0.544``), 190 per net against 95. Sign-off ran again on the same database (``signoff run signoff/rsm_reporter.toml -j 4 --record``, commit ac96557) and gave SIGNOFF PASS with 28 checks. The drop stayed at 0.22% on VDD and 0.37% on VSS, since the same metal width per net feeds each strap of the reporter.
