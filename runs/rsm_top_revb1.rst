Top, revision B ECO, first trial
================================

Revision B moves the 66 ``rpt_`` pins to the edge under the notch and budgets the ``rec_`` and ``rpt_`` ports at 685 ps each way. Its ECO (``flow/rsm_top/eco_revb.tcl``) was tried on a copy of the third top run's routed database (*Top, third routing run*), which had not had the repair ECO, as flow variant ``revb_dev``, on four threads.

The script reads ``5_route.odb``, places the report pins on M7 every fourth track along the notch edge (x 192.192 to 208.864 um at y 218.684 um) in the base's order and clear of the M7 straps, and times every report port path at the slow corner on estimated wires. Only ``rpt_valid`` came within the 20 ps margin (7.7 ps), and it took one spare BUFx4 (``spare_3_42``) from the band's cluster. No cell was added, moved or resized against the base's 11,721 own cells, and 68 nets were routed again. The clock check compares every clock net's pins, masters, places and orientations before and after; it passed on this run with 240 nets and 2,318 pins unchanged, and stopped the script on two bad inputs made for it (a moved ``clkbuf_0_cfg_clk`` and a sink moved to another branch).

Detailed routing took 87 minutes and peaked at 19.8 GB. It ended with 37 markers after fourteen iterations, all on M6 at the ``axil_`` south pins inside tile 2 and at the ``list_data`` nets by tile 1's east edge, where the base had them. None lies on a report net.

Port slack at 685 ps, func mode, on the final parasitics (OpenSTA run by hand on the variant's SPEF):

.. list-table::
   :header-rows: 1

   * - ports
     - setup SS, base
     - setup SS, revision B
     - hold FF, base
     - hold FF, revision B
   * - ``rec_`` inputs
     - +235.4 ps
     - +236.2 ps
     - -7.0 ps
     - -7.7 ps
   * - ``rec_`` outputs
     - +56.4 ps
     - +55.4 ps
     - +134.6 ps
     - +137.2 ps
   * - ``rpt_`` inputs
     - +107.5 ps
     - +63.4 ps
     - +40.8 ps
     - +71.4 ps
   * - ``rpt_`` outputs
     - +31.1 ps
     - +66.9 ps
     - +95.0 ps
     - +89.4 ps

The ``rec_`` input hold miss at FF (``u_record_input/captured_keep[0]``) is the base's, on paths that the ECO does not touch. ``signoff run signoff/rsm_top_revb.toml --only timing,frozen`` read the base's open misses (setup -133.1 ps, hold -75.5 ps, 268 slews at SS), since the base had not had its repair ECO, and the frozen check passed once ``spare_*`` joined the report ports under ``except``. The cell count goal (added and moved cells over the base's placed cells, at most 3%) read 0%.

The locked limits' port entries for ``rec_*`` and ``rpt_*`` come ahead of revision B's own at 685 ps, and the first entry that matches binds. Sign-off's sdc check therefore holds revision B's ports to the base's 500 and 560 ps: a copy of the configuration with a 600 ps SDC still passed it. The slack check times them at 685 ps, as the SDC sets them. This stays open (README, Status).

Not run on this trial: the GDS (the partitions' GDS were being written again), the ``revb-top`` target itself, and ``make check-revb-top`` on the final database.
