# SANTOOR-RSM

SANTOOR-RSM is a regular-expression set-match reporter for a query offload chip. Records arrive on a 64-bit AXI4-Stream and are handed whole, round robin, to four identical match tiles. Each tile steps two DFA lanes in lockstep on one byte per cycle, and every state that a lane enters reports the pattern IDs listed for it. A reporter drops the IDs already reported for the same record and sends each record's distinct IDs on a 64-bit valid/ready report stream. Rule tables are loaded over 32-bit AXI4-Lite. The block is built in ASAP7 at 800 MHz in three levels: the top `rsm_top`, the hardened tile `rsm_tile` (placed four times) and the hardened reporter `rsm_reporter`, with 44 SRAMs in all.

![top level, merged GDS of the third whole sign-off run's repaired top after the slew ECO](runs/signoff_run3.png)

## Targets and results

Every figure below comes from the third `make signoff` run (runs/signoff_run3.rst, 2026-12-21 and 22). It started from a clean checkout of 1921616 with build/ empty; the partitions' stages and the top's base and repair ECO ran in a first session, and the run was resumed on the same build folder in a second session, which added the top's slew ECO (c04200a), read flat timing's port budgets as sign-off does (4c23fb5) and built revision B. The partitions' figures are those of a clean run of 1921616 (no later commit changes a file that their stages read), the top's are c04200a's and 4c23fb5's, and the repaired top was routed at 14 threads, its slew ECO at 12 and revision B at 10, so those results need not repeat at the default of eight. Every timing figure rests on the SRAMs' typical-only views, derated by 10%, and is an estimate.

| target | required | tile | reporter | top, base revision | top, revision B |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (27 checks) | SIGNOFF PASS (27 checks) | SIGNOFF PASS (29 checks) | SIGNOFF OPEN, 29 passed; open: slack (hold -0.9 ps at FF) |
| `core_clk` setup at SS 0.63 V 100 C, 5% OCV | 1,250 ps, 40 ps uncertainty | +170.2 ps | +229.8 ps | +43.2 ps (TT +282.7, FF +385.3) | +22.0 ps (TT +193.0, FF +289.3) |
| hold, 10 ps uncertainty | not negative at any corner | +8.1 ps | +12.6 ps | +27.0 ps SS, +12.7 ps TT, +1.0 ps FF | +25.6 ps SS, +10.8 ps TT, -0.9 ps FF on the base's worst hold path |
| `rec_` and `rpt_` ports, revision B | 685 ps each way | -- | -- | -- | met: `rec_` inputs +181.7 ps, outputs +30.2 ps, `rpt_` inputs +104.2 ps, outputs +80.4 ps (project port check) |
| port skew at the port registers | at most 62.5 ps | 28.2 ps | 13.4 ps | 52.4 ps | 53.0 ps |
| slew | at most 0.32 ns | met (worst 0.273 ns) | met (worst 0.320 ns) | met, no pin over at any corner | met, no pin over at any corner |
| static IR drop | 1% each partition, 2% top | 0.26% VDD, 0.26% VSS | 0.33% VDD, 0.55% VSS | 1.32%, worst rail | 1.32%, worst rail |
| router markers, shorts in the merged layout | none | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| DRC, no class of error beyond a stock block's | met | met | met | met | met |
| power on the sustained workload | -- | 39.30 mW | 27.07 mW | 188.0 mW as sign-off counts it, each partition with its own run's power | 188.0 mW as sign-off counts it |
| utilization at placement (final beside it) | tile 52%, reporter 54%, within 1 point | 52.1% (54.8%) | 54.3% (57.6%) | 66.1% (66.1%), no target | -- |
| outline (die area goal) | 26,000, 10,500, 175,000 um2 | 188.03 x 137.70 um, 25,891 um2 | 176.04 x 58.86 um, 10,362 um2 | L of 376.17 x 463.33 um, 174,288.5 um2 bounding box | the same |
| register clock after the tree, final SPEF, SS | short and alike | 307.7 ps mean, 79.5 ps skew | 310.2 ps mean, 33.0 ps skew | the top's registers 607.8 to 726.5 ps (118.8 ps spread, flat) | the top's registers 607.8 to 726.2 ps (118.4 ps spread, flat) |
| plain channels | at most 12 um | -- | -- | 12.000 um, the widest | the same |
| scan shift through every chain | passes | 2 chains, 6,827 flops | 2 chains, 2,749 flops | 12 chains, 31,768 flops | 12 chains, 31,768 flops |
| flat timing across the levels (project check) | no negative slack | -- | -- | SS setup +43.2 ps, hold +19.4 ps; FF setup +364.4 ps, hold +1.0 ps; shift mode FF +1,068.0 and +1.0 ps | SS setup +43.2 ps, hold +20.9 ps; FF setup +359.9 ps, hold -0.9 ps (fails), both with the base's SDC |
| no cycle added by revision B | the base's latency at every port | -- | -- | -- | 48 gate-level runs give the base's port digests, cycles and delays |
| cells added or moved by revision B | at most 3% of the top's own | -- | -- | -- | 0 added, 0 moved, 0 resized, 0 spares connected |
| scan rate | at least 3,200 MB/s | 3,200 MB/s | 3,200 MB/s | 3,200 MB/s | 3,200 MB/s |
| line and branch coverage | at least 90% | 100%, 100% | 100%, 100% | 99.4%, 98.9% | 99.4%, 98.9% |
| mutants killed | 26 of 30 and 14 of 20 in control logic | 29 of 30, 19 of 20 | 27 of 30, 17 of 20 | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 |

The clock figures of the partitions come from `make check-clock-BLOCK CLOCKED=6_final`, the top's from flat timing, utilization from `make check-utilization-BLOCK`, revision B's port figures from `make check-revb-final-top` and its latency from `make check-revb-latency`. The partitions' and the top's base figures are steps of the run's first session or, for the top after the slew ECO, the same commands run by hand in the second session (runs/signoff_run3.rst lists each).

## Status

`rsm_tile`, `rsm_reporter` and `rsm_top` are signed off: `signoff run signoff/NAME.toml` gives SIGNOFF PASS on the third whole run's databases, the top's with `-D variant=repaired`, and every project check passes on them (scan shift through all 12 chains, SLVT share, clocks, channels, utilization, and flat timing at both corners and in the shift mode). The run could not go through in one session on this machine, which runs the flow about 1.8 times slower than the one of the second run: it was resumed across two sessions on the same build folder, and three of the top's stages were run by hand at more threads than the default (runs/signoff_run3.rst). One `make signoff` from a clean checkout with every step in one go has not been run on the signed-off commit.

Revision B is taken by ECO on the signed-off base (`make revb-top`): its 66 `rpt_` pins stand on the notch edge, no cell is added, moved or resized and no spare connected, the clock network is unchanged, and only the 66 report nets are routed again. In the third run's revision B the router, routing them in the ECO's session, also routed again the roots of the clocks, and hold missed by 0.9 ps at FF (SIGNOFF OPEN, 29 checks passed). Revision B's report nets are now routed in a session of their own in which every other routed net is held, and their wires are then encoded into the ECO's database from that session's DEF (`flow/rsm_top/eco_revb_route.tcl`, `eco_revb_splice.tcl`). The first version of that session (a85c04c) routed the 66 nets in a minute with no marker, and sign-off's slack and frozen checks alone passed on it (hold +0.9 ps at FF, runs/rsm_top_revb4.rst), but its full sign-off failed LVS with 44 shorts: the held nets were special without special wires, and the router reads only a special net's special wires, so it saw none of their shapes and routed the report nets across them (runs/rsm_top_revb5.rst). The session now gives each held net the shapes of its wire as special wires (`flow/common/hold_wires.tcl`). On the flow's gcd example with 16 pins moved, this leaves no overlap where the old session left 74 (`make check-held-wires`, part of `make ci`); In the fourth whole run (make signoff from a clean checkout on a new machine, 2026-12-22, runs/rsm_top_revb5.rst) revision B's LVS and DRC pass with it, but its sign-off fails on one M4 corner-spacing marker between a held net and `rpt_data[56]` that the router did not report (SIGNOFF FAIL, 29 passed); that run's base levels repeat the third run's figures and sign off.

The hand-off views of both revisions were built from the third run's final databases after its sign-off (`make handoff`, doc/integration.rst, Hand-off views).

RTL: the RTL was frozen at commit 5d9c7c0. Two changes have been made since, each with its reason and with the tests run again (doc/verification.rst): the reset synchronizers hold their outputs released in shift, so that no reset pin reaches an output port there, and the reporter's register files have their clocks gated by their enables (runs/rsm_reporter_power.rst).

Closed in this round (runs/signoff_run3.rst):

- Top slew: a slew ECO on the final database (`make BLOCK-eco-slew`, the last step of `make repair-top`) gives the drivers of the nets near the limit their stronger twins, or a buffer where the wire dominates, and routes only their nets again, in its own session around every other wire. On the third run's top it made 4 SDFHx1 flops SDFHx2 and added 1 buffer; its routing of 22 nets ended with no marker, and no pin is over the limit at any corner (36 at SS before).
- The top signs off: SIGNOFF PASS with 29 checks passed; setup +43.2 ps at SS, hold +1.0 ps at FF.
- Flat timing counts the port budgets from the same reference pin as sign-off (the mean over the top's own registers); it read hold 18 ps worse on `rec_tdata` port paths before, and passes at both corners and in the shift mode now.
- Revision B routes only its 66 report nets again, around the base's wires, where the second run's revision B routed every signal net again: its slews are gone (37 in the second run).

Closed in the rounds before (runs/signoff_run2.rst, runs/signoff_run3.rst): the repair ECO's reroute ends with no marker; the repair ECO times its new nets on placement estimates; hold swaps by threshold voltage run in the flow; the top's south pins, the reporter's west pins and DRC at the top are clean.

Open, each with its figure in `signoff/pending`:

- Revision B is not signed off. The third run's revision B is SIGNOFF OPEN on hold (-0.9 ps at FF, the router also rerouted the clocks' roots); with the held wires fixed (no LVS short, DRC passes) its sign-off fails on one M4 corner-spacing marker between net1198 and `rpt_data[56]` in the fourth whole run (runs/rsm_top_revb5.rst). The row `rsm_top_revb:routing` in `signoff/pending` holds it.
- The top's hold margin is 1.0 ps at FF on sign-off's slack check and in flat timing, on the channel stage's `reg_idle_out[1]` into the register master; a later change near those paths has no room.
- The locked limits' `rec_` and `rpt_` port entries (500 and 560 ps) bind ahead of revision B's own 685 ps, so sign-off's sdc check does not judge revision B's budgets; its slack check and the project's port check time them at 685 ps.
- The top's own registers spread over 118.8 ps at SS in flat timing; port skew passes, and no limit is set for the spread.
- The machine was replaced before 2026-12-22 11:18 UTC with an empty build folder; the fourth whole run rebuilt every level from a clean checkout in about 3 hours on the new machine (runs/rsm_top_revb5.rst). Its figures are not yet in the table above, which still gives the third run's.
- On this machine a whole `make signoff` takes longer than a session (about seven hours now that revision B routes in minutes): the release run has to be resumed across sessions, which make allows since each stage restarts from the last database that is up to date.
- Release 1.0 is not named: its `make signoff` run from a clean checkout has not ended.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesizes the reporter and the top, places the tile through global placement with the floorplan check, runs the early sign-off check on every level, and runs revision B's routing and splice sessions on the flow's gcd example (`make check-held-wires`).

| command | what it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make BLOCK-place` | synthesis, floorplan and placement of `rsm_tile` or `rsm_reporter` |
| `make BLOCK-cts`, `make BLOCK-grt`, `make BLOCK-route`, `make BLOCK-final` | the partitions' clock tree, global routing, detailed routing, fill and GDS (`VARIANT=NAME` for a flow variant) |
| `make BLOCK-views` | abstract LEF and one Liberty model per corner of a routed partition, each corner in a session of its own |
| `make BLOCK-ir-sources` | the partition's IR feed points for its sign-off configuration |
| `make BLOCK-eco-hold VARIANT=NAME FROM=NAME` | hold repair on a routed partition as a new variant, then the flow's routing, fill and GDS (its routing does not complete yet, see runs/rsm_tile_route3.rst) |
| `make BLOCK-eco-repair VARIANT=NAME FROM=NAME` | slew, capacitance, fanout, setup and hold repair on a routed database at all three corners, then routing, at the top a clock trim by threshold voltage, fill and GDS (runs/rsm_top_eco1.rst, runs/rsm_top_route5.rst) |
| `make BLOCK-eco-slew` | the slew ECO on a final database: stronger drivers or buffers at the nets near the slew limit, only their nets routed again, then the SPEF and the threshold-voltage ECO; `make repair-top` runs it |
| `make BLOCK-eco-vt` | the slew ECO by threshold voltage on a final database, which also meets setup and then hold on register paths by the same kind of swaps; `make BLOCK-views` and `make repair-top` run it |
| `make BLOCK-picture` | a picture of the routed level from its GDS |
| `make means-top`, `make budgets-top` | the partitions' register means that the top's tree balances to, and the port budgets measured on the routed top |
| `make handoff`, `make handoff-revb` | the hand-off views of every level of the base and of revision B (doc/integration.rst, Hand-off views) |
| `make place-top`, `make final-top`, `make repair-top` | the top on the partitions' views through placement, to GDS, and the repair ECO, the threshold-voltage ECO and the slew ECO that give its sign-off variant `repaired` |
| `make revb-top`, `make check-revb-top`, `make check-revb-final-top` | revision B by ECO on the repaired base, its report nets routed again in a session of their own with every other wire held (its spares on report paths that still miss go to LVT, `make revb-spares-top`), and its port check at 685 ps on the placed base or its final database |
| `make check-held-wires` | revision B's routing and splice sessions on the flow's gcd example with 16 pins moved: no overlap with the held wires, and overlaps when the held nets lack their special wires (runs/rsm_top_revb5.rst) |
| `make check-revb-latency` | revision B adds no cycle: the port digests of every gate-level run of both revisions' sign-off compared |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, every project check and the hand-off views of both revisions |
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
| tests/held_wires/ | the sessions of the held-wire test on the flow's gcd example |
| constraints/ | SDC for each level, both modes |
| flow/ | the Tcl flow library and each level's settings |
| signoff/, designs/ | sign-off configurations, locked limits and pending items |
| scripts/ | the project's own checks and the CI driver |
| doc/ | the specification, the interfaces, integration notes and the design review |
| runs/ | run records with their figures and layout pictures |
