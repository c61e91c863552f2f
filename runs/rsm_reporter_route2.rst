Reporter, detailed routing to the final database
================================================

Detailed routing ran again from the global-routing database of the first routing run (*Reporter, fifth placement and first full routing run*), on six threads and with the flow's limit of 64 iterations. It took 50 minutes and ended with no marker:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7023.
   [INFO DRT-0199]   Number of violations = 913.
   [INFO DRT-0199]   Number of violations = 766.
   [INFO DRT-0199]   Number of violations = 65.
   [INFO DRT-0199]   Number of violations = 14.
   ...
   [INFO DRT-0195] Start 11th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.

Fill, the final report, the GDS and the three timing views (slow, fast and typical, each in a session of its own, from the SDC without its driving cell) followed in four minutes. The flow's final report reads +117.4 ps of setup slack and no negative hold.

.. image:: rsm_reporter_route2.png

Sign-off
--------

``signoff run signoff/rsm_reporter.toml -j 6`` on this database, on commit 2a5b8cb. The first run, one commit earlier, could not build the bench, because the top-level testbench around the reporter instantiates the tiles' memories, which the configuration did not list. It also found the write data unread, which the specification makes so (all reporter registers are read-only). Both are settled in the configuration. The figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +321 / +411 / +451 ps
   * - hold slack, func, SS / TT / FF
     - +34.6 / +21.0 / +12.1 ps
   * - clock latency (SS), register skew, port skew
     - 252 ps, 21.9 ps, 9.3 ps
   * - clock slew
     - 21.5 ps
   * - placed cells, cell area, macro area
     - 21,489, 2,733 um2, 2,996 um2
   * - utilization (cells, taps and macros over the core)
     - 59.2%
   * - wire length, vias
     - 114,740 um, 209,642
   * - router markers, DRC markers judged
     - 0, 0

Sign-off's setup slack is 204 ps better than the flow's final report. The cause has not been traced. Hold is the tighter figure, at +12.1 ps at FF.

The run ends in SIGNOFF FAIL with 24 checks passed, among them placement, grid, routing, drc (on 36 of the 108 windows, the deck's choice), lvs, slack, clocks, crossings, equiv, rtl, gatesim and power (no drop check of its own). Four fail: electrical, ir, mutants and record. The last fails only because ``runs/signoff.csv`` has no row for the reporter yet.

The drop is over the 1% limit on both rails:

.. code-block:: text

   fail drop/VDD: 2.7277 % (at most 1), 19.1 mV at g_tile[2].u_dedup.g_bitmap[1].u_bitmap.u_macro (113.206, 42.336)
   fail drop/VSS: 2.6793 % (at most 1), 18.8 mV at g_tile[2].u_dedup.g_bitmap[1].u_bitmap.u_macro (113.206, 42.336)

The grid is fed at the 99 points of each net where the top's M7 straps, every 20 um, cross the block's M6 straps. The worst point is a dedup bitmap memory, whose M4 supply bars are reached only from the M5 straps above. The block's M5 straps are 0.12 um wide at a 5.4 um pitch, and M6 0.288 um, which is not enough at this feed. A grid with more metal has not been tried, since it reopens the floorplan.

At the reporter's own level the mutants check draws its 30 mutants from the reporter's RTL alone, and the top-level bench caught 23 (at least 26 needed). With the backpressure and dedup runs extended since (commit d023736), the function checks alone catch 27 of 30 and 17 of 20 in control logic (doc/verification.rst).

Three items fail in ``electrical``:

.. code-block:: text

   fail slew/func/SS: 14 pins over; worst input452/A 0.3686 ns (at most 0.32), input437/A 0.3671 ns (at most 0.32)
   fail slew/shift/SS: 14 pins over; worst input452/A 0.3686 ns (at most 0.32), input437/A 0.3671 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]

The 14 pins are the input buffers of tile 2's ``t2_data`` ports. The ports are on the west edge, and the placer pulled their buffers to about x = 128 um, next to tile 2's dedup pipeline, so the specification's BUFx2 driver at the port drives 128 um of wire. The flow's design repair left these nets as they were. ``scan_out[0]`` is the net of the flop that ends the first chain, and that flop's output also drives logic, so the port has no buffer of its own.

An ECO on the routed database was tried for both: a BUFx4 halfway between each input pin and its farthest load (55 inputs over 30 um), a BUFx2 at ``scan_out[0]``, only the new cells legalized (4.7 um at most), their nets rerouted. The router first stopped on a pin whose access point it had lost, on a net that the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin g_tile\[0\].u_dedup.last_base\[5\]$_DFF_P_/SE does not have access point

With that net's wires removed as well, it ran through all 64 iterations and stalled at 353 markers, 186 of them shorts between the new port nets and their neighbours at the west edge. The ECO was dropped and the database above is the one without it. The fix belongs in placement, where the port buffers and port flops can be held next to their pins, and the chain's last flop can be given an output buffer when the chain is stitched. Neither has been run yet.

Not checked here: the memories' clock balance, which is unchanged from the first routing run (52 ps before to 35 ps after the registers' mean with the final SPEF, runs/checks.rst), and drc on the whole die (the deck ran on 36 of its 108 windows).
