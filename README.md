# SANTOOR-RSM

SANTOOR-RSM is a regular-expression set-match reporter for a query offload chip. Records arrive on a 64-bit AXI4-Stream and are handed whole, round robin, to four identical match tiles. Each tile steps two DFA lanes in lockstep on one byte per cycle, and every state that a lane enters reports the pattern IDs listed for it. A reporter drops the IDs already reported for the same record and sends each record's distinct IDs on a 64-bit valid/ready report stream. Rule tables are loaded over 32-bit AXI4-Lite. The block is built in ASAP7 at 800 MHz in three levels: the top `rsm_top`, the hardened tile `rsm_tile` (placed four times) and the hardened reporter `rsm_reporter`, with 44 SRAMs in all.

![top level, merged GDS of the fifth routing run after its repair ECO](runs/rsm_top_route5.png)

## Targets and results

The tile's figures come from its fifth routing run (runs/rsm_tile_route5.rst, flow of commit a79b2e5), the reporter's from its fourth (runs/rsm_reporter_route4.rst, sign-off again at commit ac96557 with the top's feed points), the top's from its fifth routing run after the repair ECO and the slew ECO by threshold voltage, variant `repaired` (runs/rsm_top_route5.rst, base flow of commit 4038c6e, ECO of commit 3023761, sign-off at commit ae6aba9), and revision B's from its ECO on that database, variant `revb` (runs/rsm_top_revb3.rst, sign-off at commit a72a951). Each was judged by a full sign-off run with `--record`, and the project's checks ran on the same final databases. Every timing figure rests on the SRAMs' typical-only views, derated by 10%, and is an estimate. `make signoff` has not been run whole on these commits.

| target | required | tile | reporter | top, base revision | top, revision B |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (28 checks) | SIGNOFF PASS (28 checks) | SIGNOFF OPEN, 25 passed; open: routing, drc, lvs, electrical | SIGNOFF OPEN, 26 passed; open: routing, drc, lvs, electrical |
| `core_clk` setup at SS 0.63 V 100 C, 5% OCV | 1,250 ps, 40 ps uncertainty | +23.8 ps | +78.2 ps | +92.9 ps (TT +267.0, FF +347.8) | +11.0 ps on a report port at 685 ps (TT +180.7, FF +272.9) |
| hold, 10 ps uncertainty | not negative at any corner | +9.6 ps | +11.6 ps | +15.9 ps SS, +12.6 ps TT, +9.1 ps FF | +10.4 ps SS, +8.1 ps TT, +5.0 ps FF |
| `rec_` and `rpt_` ports, revision B | 685 ps each way | -- | -- | -- | met: `rec_` inputs +176.5 ps, outputs +2.7 ps, `rpt_` inputs +59.7 ps, outputs +8.6 ps (project port check) |
| port skew at the port registers | at most 62.5 ps | met | met | met | met |
| slew | at most 0.32 ns | met | met | 31 pins over at SS, up to 0.432 ns; 1 at TT and FF | 30 pins over at SS, up to 0.429 ns; 1 at TT and FF |
| static IR drop | 1% each partition, 2% top | 0.26% VDD, 0.26% VSS | 0.22% VDD, 0.37% VSS | 1.32% VDD, 1.25% VSS | 1.32% VDD, 1.25% VSS |
| router markers, shorts in the merged layout | none | 0, 0 | 0, 0 | 57, 4 | 61, 6 |
| DRC, no class of error beyond a stock block's | met | met | met | two rules, 6 markers (M4.S.1, M6.AUX.3) at the reporter's west pins | four rules, 8 markers (M4.AUX.3, M4.S.1, M6.AUX.3, M6.S.1) at the reporter's west pins |
| power on the sustained workload | -- | 39.4 mW | 27.1 mW | 188.5 mW as sign-off counts it, each partition with its own run's power (3.8 mW of the top's own cells) | 188.5 mW as sign-off counts it |
| utilization at placement (final beside it) | tile 52%, reporter 54%, within 1 point | 51.9% (54.9%) | 54.1% (57.8%) | -- | -- |
| outline (die area goal) | 26,000, 10,500, 175,000 um2 | 188.03 x 137.70 um, 25,891 um2 | 176.04 x 58.86 um, 10,362 um2 | L of 376.17 x 463.33 um, 174,288 um2 bounding box | the same |
| register clock after the tree, final SPEF | short and alike | 313.5 ps mean, 44.4 ps skew | 307.5 ps mean, 26.0 ps skew | the top's registers 560.2 to 664.4 ps (104.2 ps spread), tiles' means 609.4 to 669.7 ps, the reporter's 636.9 ps (flat, SS) | the top's registers 558.6 to 664.9 ps (106.3 ps spread, flat, SS) |
| plain channels | at most 12 um | -- | -- | 11.988 um beside the reporter, the widest | the same |
| scan shift through every chain | passes | 2 chains, 6,827 flops | 2 chains, 2,749 flops | 12 chains, 31,768 flops | 12 chains, 31,768 flops |
| flat timing across the levels (project check) | no negative slack | -- | -- | SS setup +29.5 ps, hold +15.9 ps; FF setup +352.4 ps, hold +9.1 ps; shift mode FF +1,023.4 and +9.1 ps | SS setup +29.5 ps, hold +10.4 ps; FF setup +353.3 ps, hold +5.0 ps; shift mode FF +1,021.1 and +5.0 ps |
| no cycle added by revision B | the base's latency at every port | -- | -- | -- | 48 gate-level runs give the base's port digests, cycle counts and record delays |
| cells added or moved by revision B | at most 3% of the top's own | -- | -- | -- | 0 added, 0 moved, 4 spares connected (one at LVT) |
| scan rate | at least 3,200 MB/s | 3,200 MB/s | 3,200 MB/s | 3,200 MB/s | 3,200 MB/s |
| line and branch coverage | at least 90% | 100%, 100% | 100%, 100% | 99.4%, 98.9% | 99.4%, 98.9% |
| mutants | 26 of 30 and 14 of 20 in control logic | sign-off's check passes | 27 of 30, 17 of 20 | sign-off's check passes | sign-off's check passes |

The clock figures of the partitions come from `make check-clock-BLOCK CLOCKED=6_final`, the top's from flat timing (`make check-flat-timing-slow TOP_VARIANT=repaired`), utilization from `make check-utilization-BLOCK`, revision B's port figures from `make check-revb-final-top` and its latency from `make check-revb-latency`.

## Status

`rsm_tile` and `rsm_reporter` are signed off: `signoff run signoff/NAME.toml` gives SIGNOFF PASS on the databases of runs/rsm_tile_route5.rst and runs/rsm_reporter_route4.rst. The top is not signed off: its sign-off run is SIGNOFF OPEN, with timing, clocks, drop, power and every functional check passing and four items open (below). Revision B is taken by ECO on the repaired base (`make revb-top`, runs/rsm_top_revb3.rst): the 66 `rpt_` pins stand on the notch edge, no cell was added or moved, four spare buffers were connected (one swapped to LVT after routing), the clock is unchanged, its frozen check passes, its ports meet 685 ps, and 48 gate-level runs show the base's cycle-exact behaviour at every port; its sign-off is SIGNOFF OPEN with 26 checks passed, open only where the base is. The hand-off views of both revisions were built again from these final databases (`make handoff`, doc/integration.rst), with timing models that now carry the wires; they describe layouts that are not signed off.

RTL: the RTL was frozen at commit 5d9c7c0. Two changes have been made since, each with its reason and with the tests run again (doc/verification.rst): the reset synchronizers hold their outputs released in shift, so that no reset pin reaches an output port there, and the reporter's register files have their clocks gated by their enables (runs/rsm_reporter_power.rst).

Closed in this round (runs/rsm_top_route5.rst):

- Top timing: setup, hold and port skew pass at every corner and in both modes, at sign-off and in flat timing. The hold misses of the fourth run came from the repair ECO's reroute moving the clock nets after the repair had timed them; the ECO now keeps the routed base's clock arrivals and trims each branch's delay chain by threshold voltage after the reroute where it moved (none needed this run), repairs hold with 20 ps of margin, and makes the drivers of pins over the slew limit stronger before hold repair.
- The partitions' timing views, the hand-off models, the revision B port check and the routed clock report had been computed without wire delay, since `extract_parasitics` reaches the timer only through a SPEF; all four now read it (the tile's clock tree path 201.7 against 269.6 ps at SS).
- The top's abstracts show the partitions' own wires in their opened pin strips, the two south windows are one, M7 is kept out of tile 1's whole east edge, and the reporter stands 11.988 um from tile 1: shorts in the merged layout fell from 21 to 4, DRC from six rules and 124 markers to two rules and 6 markers, and the channel check passes.
- Revision B: its port check on the routed database at 685 ps, a spare at LVT where a report port still missed, and a latency check that compares every gate-level run's port digests between the base's and revision B's final netlists (`make check-revb-latency`, seen to fail on a bad input).

Open, each with its figure in `signoff/pending`:

- Top layout: 57 router markers, 43 of them at the reporter's west pins, where the reporter's own router jogs the pins' nets on M5 and M6 within 0.5 um of its edge beside the neighbouring pins, and 14 in the south strip and just above it in tile 2; from them come the 4 shorts in the merged layout and the 6 DRC markers. Keeping only each pin's own rectangle in the abstract left a reporter pin without access (`DRT-0073`, runs/rsm_top_route5.rst). Next: a routing keep-out along the reporter's pin edges in its own flow. Global routing still ends with 4,692 of wire overflow, whose place has not been read.
- Top slew: 31 pins over 0.32 ns at SS, up to 0.432 ns, on repeaters that the repair ECO sized on estimated wires before routing them, on scan links in the record input stage, and on south-edge inputs over tile 2 whose driver lies outside the block.
- Revision B: open where the base is (router markers, shorts, DRC at the reporter's west pins and in the south strip, slew), since it starts from the base's routed database; it does not carry the base's 12 drivers of the slew ECO by threshold voltage, which came after. The locked limits' `rec_` and `rpt_` port entries (500 and 560 ps) bind ahead of revision B's own 685 ps, so sign-off's sdc check does not judge revision B's budgets; its slack check and the project's port check time them at 685 ps.
- The top's own registers spread over 104.2 ps at SS (flat timing); port skew passes, and no limit is set for the spread.
- `make signoff` has not been run whole, and release 1.0 is not named, since no `make signoff` run from a clean checkout exists.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesizes the reporter and the top, places the tile through global placement with the floorplan check, and runs the early sign-off check on every level.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make BLOCK-place` | synthesis, floorplan and placement of `rsm_tile` or `rsm_reporter` |
| `make BLOCK-cts`, `make BLOCK-grt`, `make BLOCK-route`, `make BLOCK-final` | the partitions' clock tree, global routing, detailed routing, fill and GDS (`VARIANT=NAME` for a flow variant) |
| `make BLOCK-views` | abstract LEF and one Liberty model per corner of a routed partition, each corner in a session of its own |
| `make BLOCK-ir-sources` | the partition's IR feed points for its sign-off configuration |
| `make BLOCK-eco-hold VARIANT=NAME FROM=NAME` | hold repair on a routed partition as a new variant, then the flow's routing, fill and GDS (its routing does not complete yet, see runs/rsm_tile_route3.rst) |
| `make BLOCK-eco-repair VARIANT=NAME FROM=NAME` | slew, capacitance, fanout, setup and hold repair on a routed database at all three corners, then routing, at the top a clock trim by threshold voltage, fill and GDS (runs/rsm_top_eco1.rst, runs/rsm_top_route5.rst) |
| `make BLOCK-eco-vt` | the slew ECO by threshold voltage on a final database, which `make BLOCK-views` and `make repair-top` run |
| `make BLOCK-picture` | a picture of the routed level from its GDS |
| `make means-top`, `make budgets-top` | the partitions' register means that the top's tree balances to, and the port budgets measured on the routed top |
| `make handoff` | the hand-off views of every level (doc/integration.rst, Hand-off views) |
| `make place-top`, `make final-top`, `make repair-top` | the top on the partitions' views through placement, to GDS, and the repair ECO and slew ECO that give its sign-off variant `repaired` |
| `make revb-top`, `make check-revb-top`, `make check-revb-final-top` | revision B by ECO on the repaired base (its spares on report paths that still miss go to LVT, `make revb-spares-top`), and its port check at 685 ps on the placed base or its final database |
| `make check-revb-latency` | revision B adds no cycle: the port digests of every gate-level run of both revisions' sign-off compared |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, and every project check |
| `make BLOCK-checks`, `make BLOCK-check-floorplan` | the placed-design checks and the floorplan check |
| `make check-four-state`, `make check-scan-BLOCK` (also `rsm_top`), `make check-slvt-BLOCK`, `make check-clock-BLOCK`, `make check-utilization-BLOCK`, `make check-channels-top`, `make check-flat-timing` | the project's own checks (runs/checks.rst) |
| `signoff run signoff/BLOCK.toml -D variant=NAME` | sign-off of a flow variant's databases |
| `python3 model/make_cases.py` | regenerates the testbench's cases in tests/cases |

The project needs the tools installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform, Yosys with its built-in slang front end, OpenROAD, Verilator 5, Icarus Verilog and KLayout. Only SIGNOFF PASS from `signoff run signoff/NAME.toml` counts as signed off.

## Layout

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file |
| sram/ | the project's own models of the SRAMs that ship none or ship wrong ones |
| tb/ | the top-level testbench |
| model/ | the reference model and the case generator |
| tests/cases/ | generated test inputs |
| constraints/ | SDC for each level, both modes |
| flow/ | the Tcl flow library and each level's settings |
| signoff/, designs/ | sign-off configurations, locked limits and pending items |
| scripts/ | the project's own checks and the CI driver |
| doc/ | the specification, the interfaces, integration notes and the design review |
| runs/ | run records with their figures and layout pictures |
