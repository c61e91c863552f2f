# SANTOOR-RSM

SANTOOR-RSM is a regular-expression set-match reporter for a query offload chip. Records arrive on a 64-bit AXI4-Stream and are handed whole, round robin, to four identical match tiles. Each tile steps two DFA lanes in lockstep on one byte per cycle, and every state that a lane enters reports the pattern IDs listed for it. A reporter drops the IDs already reported for the same record and sends each record's distinct IDs on a 64-bit valid/ready report stream. Rule tables are loaded over 32-bit AXI4-Lite. The block is built in ASAP7 at 800 MHz in three levels: the top `rsm_top`, the hardened tile `rsm_tile` (placed four times) and the hardened reporter `rsm_reporter`, with 44 SRAMs in all.

![top level, merged GDS of the second whole sign-off run's repaired top](runs/signoff_run2.png)

## Targets and results

Every figure below comes from the second `make signoff` run (runs/signoff_run2.rst, 2026-12-21), which started from a clean checkout of commit 9bad8f3 with build/ empty and was moved forward to commit e698ef1 before any stage of the top had started; no commit in between changes a file that the partitions' stages read, so the partitions' figures are those of a clean run of either commit and the top's are e698ef1's. Each partition's verdict file was set to PASS by hand after sign-off had given SIGNOFF PASS, since the run's script compared the whole verdict line with two words (fixed in 09367f1). Commits after e698ef1 add the hold swaps of the slew ECO (a5fb17e), measured on a copy of the run's repaired top and not yet through a whole run; where such a figure stands beside the run's it says so. Every timing figure rests on the SRAMs' typical-only views, derated by 10%, and is an estimate.

| target | required | tile | reporter | top, base revision | top, revision B |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (27 checks) | SIGNOFF PASS (27 checks) | SIGNOFF FAIL, 23 passed; failed: drc (a pending row with nothing left under it); open: routing, lvs, slack, electrical | SIGNOFF FAIL, 23 passed; failed: frozen (an except that matched no change, since no spare was connected; the except is removed and the frozen check passes on the same database), routing, drc and lvs (pending rows with nothing left under them), slack; open: electrical |
| `core_clk` setup at SS 0.63 V 100 C, 5% OCV | 1,250 ps, 40 ps uncertainty | +170.2 ps | +229.8 ps | +22.0 ps (TT +284.1, FF +388.8) | +19.7 ps (TT +194.1, FF +286.3) |
| hold, 10 ps uncertainty | not negative at any corner | +8.1 ps | +12.6 ps | -2.9 ps SS, -4.0 ps TT, -7.4 ps FF on one path; +25.5, +20.2 and +7.4 ps with the hold swaps of a5fb17e on a copy of the database | +0.3 ps SS, -1.7 ps TT, -5.4 ps FF on the base's path |
| `rec_` and `rpt_` ports, revision B | 685 ps each way | -- | -- | -- | met: `rec_` inputs +177.9 ps, outputs +32.3 ps, `rpt_` inputs +93.1 ps, outputs +63.0 ps (project port check) |
| port skew at the port registers | at most 62.5 ps | 28.2 ps | 13.4 ps | 50.7 ps | 50.3 ps |
| slew | at most 0.32 ns | met (worst 0.273 ns) | met (worst 0.320 ns) | 32 pins over at SS, up to 0.799 ns, 16 of them on one scan-enable net; 21 at TT and FF | 37 pins over at SS, up to 0.832 ns, the base's nets; 21 at TT, 38 at FF |
| static IR drop | 1% each partition, 2% top | 0.26% VDD, 0.26% VSS | 0.33% VDD, 0.55% VSS | 1.32% VDD, 1.25% VSS | 1.32% VDD, 1.25% VSS |
| router markers, shorts in the merged layout | none | 0, 0 | 0, 0 | 3, 1 (in the register master) | 0, 0 |
| DRC, no class of error beyond a stock block's | met | met | met | met, no marker in a judged rule | met, no marker in a judged rule |
| power on the sustained workload | -- | 39.30 mW | 27.07 mW | 188.0 mW as sign-off counts it, each partition with its own run's power | 188.0 mW as sign-off counts it |
| utilization at placement (final beside it) | tile 52%, reporter 54%, within 1 point | 52.1% (54.8%) | 54.3% (57.6%) | 66.1%, no target | -- |
| outline (die area goal) | 26,000, 10,500, 175,000 um2 | 188.03 x 137.70 um, 25,891 um2 | 176.04 x 58.86 um, 10,362 um2 | L of 376.17 x 463.33 um, 174,288.5 um2 bounding box | the same |
| register clock after the tree, final SPEF, SS | short and alike | 307.7 ps mean, 79.5 ps skew | 310.2 ps mean, 33.0 ps skew | the top's registers 615.9 to 730.8 ps (114.9 ps spread, flat) | the top's registers 615.6 to 731.5 ps (115.9 ps spread, flat) |
| plain channels | at most 12 um | -- | -- | 12.000 um, the widest | the same |
| scan shift through every chain | passes | 2 chains, 6,827 flops | 2 chains, 2,749 flops | 12 chains, 31,768 flops | 12 chains, 31,768 flops |
| flat timing across the levels (project check) | no negative slack | -- | -- | SS setup +22.0 ps, hold -2.9 ps; FF setup +385.6 ps, hold -7.4 ps; shift mode FF +1,070.4 and -7.4 ps (fails); with the hold swaps on a copy SS passes (+22.0, +13.3 ps) and FF misses by 1.1 ps (func) and 3.9 ps (shift) on `rec_tdata` port paths | SS setup +19.7 ps, hold +0.3 ps; FF setup +390.4 ps, hold -5.4 ps (fails) |
| no cycle added by revision B | the base's latency at every port | -- | -- | -- | 48 gate-level runs give the base's port digests, cycles and delays (run by hand after the run, since the run's script waited for both top sign-offs to pass) |
| cells added or moved by revision B | at most 3% of the top's own | -- | -- | -- | 0 added, 0 moved, 0 spares connected |
| scan rate | at least 3,200 MB/s | 3,200 MB/s | 3,200 MB/s | 3,200 MB/s | 3,200 MB/s |
| line and branch coverage | at least 90% | 100%, 100% | 100%, 100% | 99.4%, 98.9% | 99.4%, 98.9% |
| mutants killed | 26 of 30 and 14 of 20 in control logic | 29 of 30, 19 of 20 | 27 of 30, 17 of 20 | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 |

The clock figures of the partitions come from `make check-clock-BLOCK CLOCKED=6_final`, the top's from flat timing, utilization from `make check-utilization-BLOCK`, revision B's port figures from `make check-revb-final-top` and its latency from `make check-revb-latency`, each as a step of the same run unless the row says otherwise.

## Status

A third `make signoff` (runs/signoff_run3.rst, 2026-12-21/22) started from a clean checkout of 1921616, was moved forward to c091230 before any top stage had started, and was stopped after the top's repair ECO, since this machine runs the flow about 1.8 times slower than the one of the second run and the whole run would take about nine hours. Its partitions give SIGNOFF PASS again with the second run's figures. Its repaired top (the repair run by hand at 14 threads) was judged by sign-off's slack, electrical, routing and LVS checks alone: routing passes with no marker and slack passes in both modes at every corner (setup +43.8 ps at SS, hold +0.4 ps at FF), slew is open (36 pins at SS, up to 0.403 ns), and LVS passes (the router's short of the second run is gone). The top's full sign-off, revision B and the project's checks on that database were not run. The table below is still the second run's.

`rsm_tile` and `rsm_reporter` are signed off from a clean checkout: the second whole run rebuilt both from their sources, the reporter now with pins of the layer's width, and `signoff run signoff/NAME.toml` gives SIGNOFF PASS on their databases. The top is not signed off: its sign-off run is SIGNOFF FAIL, on a stale pending row for DRC, with routing (3 markers), LVS (1 short), hold (up to -7.4 ps) and slew (32 pins) open. Revision B is taken by ECO on the repaired base in the same run (`make revb-top`): its 66 `rpt_` pins stand on the notch edge, no cell was added or moved and no spare connected, the clock is unchanged, its ports meet 685 ps, 48 gate-level runs show the base's behaviour at every port, and its reroute of every signal net ended with no router marker, so its routing, DRC and LVS are clean. Its sign-off is SIGNOFF FAIL on a frozen except that matched no change (now removed; the frozen check passes on the same database), on pending rows with nothing left under them, and on hold (-5.4 ps at FF), with slew open (37 pins). The hand-off views of the base were built from this run's final databases after it (`make handoff`, which now derives the partition budgets itself); they describe a layout that is not signed off at the top.

RTL: the RTL was frozen at commit 5d9c7c0. Two changes have been made since, each with its reason and with the tests run again (doc/verification.rst): the reset synchronizers hold their outputs released in shift, so that no reset pin reaches an output port there, and the reporter's register files have their clocks gated by their enables (runs/rsm_reporter_power.rst).

Closed in this round (runs/signoff_run3.rst):

- The repair ECO times the nets that it creates or changes on placement estimates, not on wire-load models with no wire (`EST-0027`), and a net whose pins are unchanged and still inside its guides keeps its guides.
- The top's detailed routing may take forty iterations. The repair ECO's reroute then ended with no marker at its thirteenth iteration in the third run, where the second run's stopped at three markers and one short in the register master; sign-off's routing and LVS checks pass on that database.
- Hold at the top: the hold swaps of the slew ECO (a5fb17e) ran in the flow for the first time, 7 swaps, and sign-off's slack check passes on the repaired top at every corner in both modes (+0.4 ps at FF).

Closed in the round before (runs/signoff_run2.rst):

- The top's south pins: each south pin's buffer now stands in the first row above tile 2 at the pin's x, and the strip is open under the whole of tile 2. Global routing takes every south net but one straight north over tile 2 on its pin's track, the top's detailed routing ends with no marker, and no router marker, short or DRC marker is left at the south pin window (10 markers and 2 shorts in the first run) (runs/rsm_top_route6.rst).
- The reporter's west pins: with 24 nm pins no marker is left there in the whole run (10 in the first).
- DRC at the top: no marker in any judged rule (11 in four rules in the first run).
- Setup at the top: +22.0 ps at SS (-5.6 ps in the first run).
- `make signoff` counts a level as passed on a verdict line that starts with SIGNOFF PASS, and `make handoff` derives the partition budgets from the top's final database when they are missing or older.

Open, each with its figure in `signoff/pending`:

- Top slew: 36 pins over 0.32 ns at SS in the third run (16 at TT and FF), up to 0.403 ns: 16 scan-enable pins of the channel stage behind a repeater that the repair ECO inserted, whose new net is timed on estimates and routed anew, and 20 loads of four SDFHx1 scan flops at SS only. Each of these nets came within 10% of the limit only after the reroute; a buffer for far loads at the repair's stage caught none of them. A repair on the rerouted wires (stronger scan flops, a buffer near the channel stage's loads) with only the touched nets routed again is the missing step.
- Top hold margin: +0.4 ps at FF on sign-off's slack check; flat timing, which reads hold inside a level a few picoseconds worse, was not run on the third run's database, and on the second run's copy with the hold swaps it missed at FF by 1.1 ps (func) and 3.9 ps (shift) on `rec_tdata` input paths.
- Revision B was not run in the third run; its second-run figures stand: hold -5.4 ps at FF and -1.7 ps at TT on the base's path after its own reroute, and 37 slews at SS on the base's nets.
- The locked limits' `rec_` and `rpt_` port entries (500 and 560 ps) bind ahead of revision B's own 685 ps, so sign-off's sdc check does not judge revision B's budgets; its slack check and the project's port check time them at 685 ps.
- The top's own registers spread over 114.9 ps at SS in the second run's flat timing; port skew passes, and no limit is set for the spread.
- On this machine a whole `make signoff` at eight threads takes about nine hours, longer than a session: the release run has to be resumed across sessions, which make allows since each stage restarts from the last database that is up to date.
- Release 1.0 is not named, since the top and revision B are not signed off.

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
| `make BLOCK-eco-vt` | the slew ECO by threshold voltage on a final database, which also meets setup and then hold on register paths by the same kind of swaps; `make BLOCK-views` and `make repair-top` run it |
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
