Tile, fifth routing run: fanout limit in the flow's mode
=======================================================

The fourth run missed one check, the slew of one net at FF (*Tile, fourth routing run*). Its driver ``place4205`` (BUFx6f, already swapped to SLVT) fed 48 OAI22 loads spread over 24 x 11 um, which design repair had left as one net on its placement estimates. The flow's own mode of the tile's constraints now limits fanout to 24, as the reporter's does, and sign-off sets no fanout limit (commit a79b2e5). The slew ECO that follows the final stage (``make rsm_tile-eco-vt``) now reads all three corners; on the fourth run's database it found the same ten pins at FF that sign-off found, where it had read the slow corner alone before.

The run restarted from the clock tree on the fourth run's placement, with eight threads (``make rsm_tile-final NUM_CORES=8``), and took 60 minutes to GDS. Design repair after global routing split 758 nets for their fanout with 1,237 buffers (0.7% of the area). The new fanout trees lay on the register write paths, which then missed setup by 218 ps on the global router's estimates until timing repair resized 194 cells, 136 of them to a faster threshold voltage:

.. code-block:: text

   [INFO RSZ-0035] Found 752 fanout violations.
   [INFO RSZ-0038] Inserted 1237 buffers in 758 nets.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -217.788 |     -257.1 |  -154041.3 |   2237 | u_buffer.beats\[14\]\[72\]$_DFFE_PP_/SE
    final |       8 |     194 |        0 |      0 |     0 |    +0.0% |    0.064 |        0.0 |        0.0 |      0 | u_buffer.beats\[11\]\[16\]$_DFFE_PP_/SE

Detailed routing ended with no marker. The slew ECO found no pin over its limit at any corner and left the database as it was. The abstract is byte for byte the fourth run's, so the top's layout made on the fourth run's views stays valid for this run's.

Sign-off (``signoff run signoff/rsm_tile.toml -j 4 --record``) gave SIGNOFF PASS with 28 checks passed and frozen, antenna, rebuilt, levels, faults and record not applicable.

.. list-table::
   :header-rows: 1

   * - figure
     - fourth routing run
     - this run
   * - checks passed
     - 27 of 28 (electrical failed)
     - 28 of 28, SIGNOFF PASS
   * - slew at FF
     - 10 pins, 0.3317 ns against 0.32 ns
     - met
   * - setup, SS
     - +183.1 ps
     - +23.8 ps (``reg_addr_q[11]`` into a class map register)
   * - hold, FF
     - +7.8 ps
     - +9.6 ps
   * - router markers
     - 0
     - 0
   * - register clock, final SPEF (mean, skew)
     - 312.9 ps, 43.6 ps
     - 313.5 ps, 44.4 ps
   * - utilization at placement and final
     - 51.9% and 54.6%
     - 51.9% and 54.9%
   * - static drop
     - 0.26%
     - 0.26%
   * - power
     - 39.4 mW
     - 39.4 mW
   * - SLVT share
     - --
     - 8.3% of 45,767 cells

The setup margin fell by 159 ps because the register write decode now reaches the class map through chains of BUFx2 fanout buffers (``fanout11712`` to ``fanout11959``), each with up to 24 loads. It still meets with 23.8 ps. The clock figures come from ``make check-clock-rsm_tile CLOCKED=6_final``, utilization from ``make check-utilization-rsm_tile``, the SLVT share from ``make check-slvt-rsm_tile CHECKED=6_final``. The scan shift simulation of the final netlist passed through both chains (6,827 scan flops, ``make check-scan-rsm_tile CHECKED=6_final``). The register means that the top's tree balances to moved from 236.1 to 237.3 ps at SS and from 143.4 to 144.1 ps at FF (``make means-top``).
