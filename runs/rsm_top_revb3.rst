Top, revision B on the fifth repaired base
==========================================

``make revb-top NUM_CORES=6`` took revision B by ECO on the routed database of the fifth run's repaired top (runs/rsm_top_route5.rst), with the flow of commit ae6aba9, and ``make revb-spares-top`` followed with the flow of commit a72a951. The ECO and its checks are those of *Top, revision B on the repaired base*.

ECO
---

.. code-block:: text

   [INFO FLW-0958] 66 rpt_ pins on M7 at y 218.684 um, x 192.192 to 208.864 um
   [INFO FLW-0959] rpt_data[2]: 16.2 ps on estimated wires, below the 20 ps margin
   [INFO FLW-0959] rpt_data[3]: 16.8 ps on estimated wires, below the 20 ps margin
   [INFO FLW-0959] rpt_data[6]: 18.0 ps on estimated wires, below the 20 ps margin
   [INFO FLW-0959] rpt_valid: -9.8 ps on estimated wires, below the 20 ps margin
   [INFO FLW-0961] rpt_data[3] buffered by spare_3_39 (BUFx4_ASAP7_75t_R)
   [INFO FLW-0963] 71 nets to be routed again
   [INFO FLW-0970] clock network unchanged: 241 nets, 2322 pins, same cells, masters, places and sinks
   [INFO FLW-0971] 0 cells added, 0 moved, 0 resized, 4 spares connected; 0 of 11176 own cells (0.00%) against the base

On the fourth base one spare was connected (``rpt_valid``); here four were, for ``rpt_data[2]``, ``rpt_data[3]``, ``rpt_data[6]`` and ``rpt_valid``, since the port paths now read the partitions' views with their wires. Detailed routing of every signal net from the kept guides took 45 minutes on six threads beside the base's sign-off, at a peak of 10.9 GB, and ended with 61 markers (49 at the reporter's west pins and 12 in the south strip and just above it in tile 2, where the base has its own; none on a report net).

A first sign-off run of the timing checks alone (``--only slack,clocks,electrical,frozen,goals``) found ``rpt_data[3]`` 9.4 ps short at SS: the spare buffer's own delay was 122 ps with 16.7 fF of load. ``flow/rsm_top/eco_revb_spares.tcl`` (``make revb-spares-top``, now the last step of ``make revb-top``) swaps each connected spare on a report port path that still misses to its LVT twin, which keeps its footprint and pins, so no wire moves:

.. code-block:: text

   [INFO FLW-0926] before   report ports, worst max slack -17.7 ps
   [INFO FLW-0927] spare_3_39 BUFx4_ASAP7_75t_R to BUFx4_ASAP7_75t_L
   [INFO FLW-0926] after    report ports, worst max slack 8.6 ps
   [INFO FLW-0926] after    report ports, worst min slack 185.9 ps

The spares carry dont_touch, which the script lifts for the swap and sets again (the first run stopped on ``ODB-0368``).

Sign-off
--------

``signoff run signoff/rsm_top_revb.toml -D variant=revb -j 5 --record`` (commit a72a951, 73 minutes beside other runs):

.. code-block:: text

   PASS  frozen       14 of 14 items passed
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 30 pins over; worst load_slew2159/A 0.4292 ns (at most 0.32)
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  routing      4 of 24 items passed
   PASS  ir           2 of 2 items passed
   OPEN  lvs          6 of 7 items passed
           fail shorts: 6 shorts: VSS to axil_rdata[7], net2989 to u_register_master/_0915_, u_register_master/_0151_ to u_register_master/_0840_, list_data[36] to list_data[46], list_data[10] to list_data[8] and 1 more
   OPEN  drc          3 of 7 items passed
           fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (200.02, 201.70) ...
           fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (200.23, 180.66) ...
           fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (200.34, 181.39) ...
           fail rule/M6.S.1: 2 of 'Min. vertical spacing between M6 : 32nm' at (200.22, 181.36) ...
   PASS  goals        2 of 2 items passed
   SIGNOFF OPEN rsm_top_revb (not signed off): 26 passed; open: routing, drc, lvs, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - revision B on the fourth base
     - revision B on the fifth base
   * - verdict
     - SIGNOFF FAIL, 24 passed
     - SIGNOFF OPEN, 26 passed
   * - setup, SS, TT, FF
     - -15.6 ps at SS
     - +11.0, +180.7, +272.9 ps
   * - hold, SS, TT, FF
     - -32.4 ps at SS, -27.3 ps at FF
     - +10.4, +8.1, +5.0 ps
   * - slew over 0.32 ns at SS
     - 49 pins
     - 30 pins, up to 0.429 ns
   * - router markers, shorts in the merged layout
     - 20, 15
     - 61, 6
   * - DRC rules that stock blocks never break
     - seven rules
     - four rules, 8 markers, all at the reporter's west pins
   * - static drop
     - --
     - 1.32% VDD, 1.25% VSS
   * - cells added or moved
     - 0 added, 0 moved, one spare
     - 0 added, 0 moved, four spares (one at LVT)

Every open item lies where the base has its own, at the reporter's west pins and in the south strip, or is one of the base's slew misses; none is on a report net at the notch edge.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - revision B port check (``make check-revb-final-top``), 685 ps, with the wires' SPEF
     - ``rec_`` inputs +176.5 ps, outputs +2.7 ps (``rec_tready``), ``rpt_`` inputs +59.7 ps, outputs +8.6 ps (``rpt_data[2]``), pass
   * - revision B latency (``make check-revb-latency``)
     - 48 of 48 gate-level runs of sign-off's gatesim step give the base's port digests, cycle counts and, in the stalls runs, record delays (25, 23, 23 and 23 cycles), pass
   * - scan shift simulation
     - 31,768 scan flops through all twelve chains, pass
   * - flat timing, func mode
     - SS setup +29.5 ps, hold +10.4 ps; FF setup +353.3 ps, hold +5.0 ps, pass
   * - flat timing, shift mode, FF
     - setup +1,021.1 ps, hold +5.0 ps, pass

The fourth run's revision B port check (+247.0 to +306.4 ps) was made without wire delay (*Top, fifth routing run and its repair ECO*); with the SPEF read, ``rec_tready`` keeps 2.7 ps.

Revision B starts from the base's routed database ahead of the base's slew ECO by threshold voltage, so it does not carry the base's 12 LVT drivers, and its 30 pins over the slew limit are those of the base before that ECO. Starting revision B from the base's final database (and its frozen table with it) would carry them.
