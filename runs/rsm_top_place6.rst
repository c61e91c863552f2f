Top, placement with its scan chains
===================================

This placement is the first of the top from the RTL whose report output stage has a reset synchronizer of its own beside the ``rpt_`` pins (commit 5d9c7c0), and the first with the top's own scan chains. The flow now swaps the top's flops to scan flops right after the floorplan (``flow/rsm_top/scan_swap.tcl``) and stitches one chain per clock domain by location once the band's groups are legal (``flow/rsm_top/scan_stitch.tcl``). Each chain runs through bands of rows from the north and ends at the west end of its southmost band, next to its scan pins (see *Top, routing* for why). The eight flops of the four reset synchronizers have asynchronous resets, which no scan flop of the kit has, so they stay off the chains.

.. code-block:: text

   [INFO FLW-0961] swapped 1711 flops to scan flops, kept 8 reset synchronizer flops
   [INFO FLW-0964] scan chain 0 (core_clk): 1608 flops, ends at u_register_master/address\[6\]$_DFFE_PP_
   [INFO FLW-0964] scan chain 1 (cfg_clk): 103 flops, ends at u_config_axil/request_data\[8\]$_DFFE_PP_

It was made with ``make place-top NUM_CORES=4 RSM_TILE_VIEWS=build/flow/rsm_top/clocked_views``. The reporter's view was the one written from its routed database. The tile had no routed view yet, and its view from placement gives an unbuffered clock net as its clock tree (0 ps shortest, 5,401 ps longest), so the tile was read from a view written from its global-routed database by ``make clocked-views-top`` (``flow/rsm_top/clocked_views.tcl``, placement estimates). Both outlines are the same as in the previous placement.

Figures after timing repair at placement, at the slow corner with ideal clocks:

.. code-block:: text

   place_repair_timing__timing__setup__ws: 78.4966
   place_repair_timing__timing__hold__ws: 0.190336
   place_repair_timing__design__instance__count__stdcell: 9018

   check_revb_ports: 3_6_place_repair_timing.odb, clock tree 0, routed 0
   port group                  paths   slack ps  worst endpoint
   rec_ inputs                    74      360.6  u_record_input/captured$_SDFF_PN0_/D
   rec_ outputs                    1      144.6  rec_tready
   rpt_ inputs                    11      111.6  u_report_output/word_credit$_SDFF_PN0_/D
   rpt_ outputs                   49       94.8  rpt_data[63]
   check_revb_ports: PASS at 685 ps

``rpt_valid`` now meets the revision B budget of 685 ps. Its gate takes the reset from ``u_report_output/u_output_reset`` beside the pins.

The revision B check was also corrected. It used to read the SDC without a mode, which leaves ``scan_mode`` free, so it also timed each reset synchronizer's test bypass. ``rpt_valid`` then still failed through the core reset synchronizer's bypass and the output synchronizer's bypass (-103.5 ps), although that path only exists with ``scan_mode`` at 1. The budgets are functional ones, so the check now reads the SDC in ``func``.

Two constraints changed with the scan flops in. With ``scan_en`` free in the flow's own mode, its fanout to 1,711 scan-enable pins and to the partitions' pins was timed in one 1,250 ps cycle and missed by 44 ps at placement (``u_tile0/scan_en``). No sign-off mode times it so, because ``func`` holds it at 0 and ``shift`` runs at 10 ns. The flow's mode now drops its setup check and keeps its hold check. Chain 1 is the top's ``cfg_clk`` chain, so ``scan_in[1]`` and ``scan_out[1]`` are now timed to ``cfg_clk``. Before, they were timed to ``core_clk`` and crossed to ``cfg_clk`` under the 1,250 ps bound (-79 ps after the clock tree).

.. list-table::
   :header-rows: 1

   * - figure
     - previous placement
     - this placement
   * - worst setup slack, flow's mode (ps)
     - +1.0
     - +78.5
   * - ``rpt_`` outputs at 685 ps, ``func`` (ps)
     - -124.0
     - +94.8
   * - ``rec_`` inputs at 685 ps (ps)
     - +354.4
     - +360.6
   * - scan chains stitched
     - none
     - 2 (1,608 and 103 flops)

On the partitions' routed views
-------------------------------

The tile's routed views arrived at 06:32, and the top was placed again from synthesis on both partitions' routed views (``make place-top NUM_CORES=4``). The tile's outline and pins are unchanged. The figures barely move:

.. code-block:: text

   place_repair_timing__timing__setup__ws: 78.9561
   place_repair_timing__timing__hold__ws: 2.81843
   rpt_ outputs                   49       96.5  rpt_data[63]
   check_revb_ports: PASS at 685 ps

Not checked here: the chains in simulation (``make check-scan-BLOCK`` covers the partitions' two chains only), and the clock tree, which follows in *Top, clock tree and routing*.
