Top, revision B on the repaired base
====================================

Revision B was taken by ECO (``make revb-top NUM_CORES=8``, commit 836d001) on the routed database of the top's fourth run after its repair ECO (*Top, fourth routing run and its repair ECO*), the variant ``repaired``, into the variant ``revb``. The tiles and the reporter are the base's, with the same GDS, netlists and views.

.. code-block:: text

   [INFO FLW-0958] 66 rpt_ pins on M7 at y 218.684 um, x 192.192 to 208.864 um
   [INFO FLW-0959] rpt_valid: 11.0 ps on estimated wires, below the 20 ps margin
   [INFO FLW-0961] rpt_valid buffered by spare_3_42 (BUFx4_ASAP7_75t_R)
   [INFO FLW-0963] 68 nets to be routed again
   [INFO FLW-0970] clock network unchanged: 239 nets, 2316 pins, same cells, masters, places and sinks
   [INFO FLW-0971] 0 cells added, 0 moved, 0 resized, 1 spares connected; 0 of 10674 own cells (0.00%) against the base

Detailed routing took 37 minutes on eight threads at a peak of 12.4 GB and ended with 20 markers after fourteen iterations, none on a report net. They stand where the base has them: at the L's inner corner beside tile 1 and inside tile 2 above the south strip.

Sign-off (``signoff run signoff/rsm_top_revb.toml -D variant=revb -j 6 --record``) ended in SIGNOFF FAIL with 24 checks passed, among them frozen (14 of 14, with the report ports and the spare cells under ``except``), equivalence, bench, gate-level simulation, coverage, crossings, the constraint checks, the drop, levels and the goals with the cell count (0%). Its pending rows were written after the run had started, so routing, drc, lvs, slack, clocks and electrical count as failed, not open. They fail where the base fails, on paths, nets and places that the ECO does not touch:

.. list-table::
   :header-rows: 1

   * - figure
     - base (repaired)
     - revision B
   * - setup, SS
     - -17.1 ps, 1 endpoint
     - -15.6 ps, 2 endpoints (distributor credits into the record input stage)
   * - hold, SS and FF
     - -30.6 and -25.8 ps
     - -32.4 and -27.3 ps (channel stage into the register master)
   * - port skew at SS
     - 78.4 ps
     - 78.9 ps (channel stage)
   * - slew over 0.32 ns at SS
     - 51 pins
     - 49 pins, none on a report net
   * - router markers
     - 34
     - 20
   * - shorts in the merged layout
     - 21
     - 15
   * - DRC rules that stock blocks never break
     - six (no M7.W.2)
     - seven, the base's six and 2 M4.S.2 at the reporter's southwest corner (x 200.34 um, y 152.22 um)
   * - cells added or moved against the base
     - --
     - 0 of 10,674 (0.00%), one spare connected

The revision B port check on the final database (``make check-revb-final-top``) passes at 685 ps: ``rec_`` inputs +247.0 ps, ``rec_`` outputs +281.8 ps, ``rpt_`` inputs +306.4 ps and ``rpt_`` outputs +280.1 ps. The scan shift simulation passed through all twelve chains (``make check-scan-rsm_top CHECKED=6_final VARIANT=revb``), and flat timing read -15.6 ps setup and -32.4 ps hold at SS (``make check-flat-timing-slow TOP_VARIANT=revb``). Sign-off's sdc check holds the ``rec_`` and ``rpt_`` ports to the locked limits' base budgets, whose entries bind ahead of revision B's own at 685 ps, so it does not judge revision B's budgets. The latency from the ports to the ports was not measured in a testbench on the revision B netlist; the bench and gate-level checks that passed ran the base's tests on it.
