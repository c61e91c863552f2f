# SANTOOR-RSM

SANTOOR-RSM is a regular-expression set-match reporter for a query offload chip. Records arrive on a 64-bit AXI4-Stream and are handed whole, round robin, to four identical match tiles. Each tile steps two DFA lanes in lockstep on one byte per cycle, and every state that a lane enters reports the pattern IDs listed for it. A reporter drops the IDs already reported for the same record and sends each record's distinct IDs on a 64-bit valid/ready report stream. Rule tables are loaded over 32-bit AXI4-Lite. The block is built in ASAP7 at 800 MHz in three levels: the top `rsm_top`, the hardened tile `rsm_tile` (placed four times) and the hardened reporter `rsm_reporter`, with 44 SRAMs in all.

![top level, merged GDS of the repaired top from the ninth sign-off run](runs/signoff_run9.png)

## Current design

The figures below come from the ninth sign-off run (runs/signoff_run9.rst), on 2026-12-24, at commit aed529f: the eighth run's build folder (a `make signoff` from a clean checkout of 75ce9be) continued with `make repair-top`, which ran the top's slew ECO twice more, and then every later step of `make signoff` (revision B, both top sign-offs, every project check, both hand-off views). The partitions were not built or signed off again there: their layouts and figures are the eighth run's (runs/signoff_run8.rst), and none of their inputs changed after it. Every level of both revisions gives SIGNOFF PASS. No `make signoff` from a clean checkout of aed529f has been run. Every timing figure rests on the SRAMs' typical-only views, derated by 10%, and is an estimate.

The design differs from release 1.0 (c83953d, tag `release-1.0`) in three ways, each in its RTL or constraints and laid out afresh at every level:

- `STATUS` bit 2 is `REPORT_STALL` (doc/interface.rst, STATUS bit 2) on both revisions. It was first taken in metal on release 1.0's layout (runs/rsm_top_status1.rst); that metal form is kept in eco/ and the scripts that `eco/eco1.mk` names, runs at commit f32e17b, and is no longer built or checked.
- The core reset's asynchronous assertion is sampled by one flop in each domain where its synchronized output is used as data: `core_down` in the configuration side, from which the AXI4-Lite slave takes every decision and its ready outputs, and `partition_reset_n`, which feeds the partitions' reset flops (doc/plan.rst, Clocks and resets). The ready outputs now fall by the second rising edge of `cfg_clk` after `core_rst_n` is asserted, and an OKAY answer to a caught transaction rises within three `cfg_clk` cycles (doc/interface.rst, Resets).
- `scan_en` is timed in the shift mode at every level, with the 2.5 ns shift budget at every scan flop's SE pin and every clock gate's test enable, and the clock gates pass the clock there, so every register is clocked. The top holds `scan_mode` and both reset pins at 1 in shift; its crossing bounds start at each clock's registers there, so that `scan_en`'s arrival against one clock at the other clock's registers is timed for setup, and its hold is timed against each register's own clock. The hand-off timing models carry `scan_en`'s arcs (doc/integration.rst, Clocks and resets).

## Targets and results

Partition columns: the eighth run. Top columns: the ninth run.

| target | required | tile | reporter | top, base revision | top, revision B |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (28 checks) | SIGNOFF PASS (28 checks) | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks) |
| `core_clk` setup at SS 0.63 V 100 C, 5% OCV | 1,250 ps, 40 ps uncertainty | +170.2 ps | +229.8 ps | +8.0 ps | +8.0 ps |
| hold, 10 ps uncertainty | not negative at any corner | +8.1 ps | +12.6 ps | +12.6 ps (FF) | +12.6 ps (FF) |
| `scan_en` in shift, 2.5 ns budget (flat timing, every SE pin and clock gate) | met, setup at SS, hold at FF | -- | -- | SE pins setup +5,815.7 ps SS, hold +206.6 ps FF; clock gates +5,297.1 ps and +426.2 ps | SE pins hold +206.6 ps FF, setup +6,463.1 ps FF (SS not run in shift) |
| every register clocked in shift (`make check-clocked-BLOCK`) | all | 6,835 of 6,835 (3,232 missed an edge with release 1.0's shift mode) | 2,761 of 2,761 (12 missed) | 1,726 of 1,726; flat 31,822 of 31,822 (12,940 missed) | flat 31,822 of 31,822 |
| `rec_` and `rpt_` ports, revision B | 685 ps each way | -- | -- | -- | met: `rec_` inputs +193.0 ps, outputs +71.7 ps, `rpt_` inputs +85.6 ps, outputs +49.0 ps (project port check) |
| slew | at most 0.32 ns | met (worst 0.273 ns) | met (worst 0.320 ns) | met (worst 0.309 ns at SS) | met (worst 0.309 ns at SS) |
| static IR drop | 1% each partition, 2% top | 0.26% VDD, 0.26% VSS | 0.33% VDD, 0.55% VSS | 1.32% VDD, 1.25% VSS | 1.32% VDD, 1.25% VSS |
| DRC, no class of error beyond a stock block's | met | met | met | met (0 violations) | met (0 violations) |
| LVS | clean | clean | clean | clean | clean |
| power on the sustained workload | -- | 39.30 mW | 27.07 mW | 188.02 mW | 188.02 mW |
| utilization at placement (final beside it) | tile 52%, reporter 54%, within 1 point | 52.1% (54.8%) | 54.3% (57.6%) | 66.1% (66.1%), no target | -- |
| outline (die area goal) | 26,000, 10,500, 175,000 um2 | 188.03 x 137.70 um, 25,891 um2 | 176.04 x 58.86 um, 10,362 um2 | L of 376.17 x 463.33 um, 174,288.5 um2 bounding box | the same |
| register clock after the tree, final SPEF, SS | short and alike | 307.7 ps mean, 79.5 ps skew | 310.2 ps mean, 33.0 ps skew | the top's registers 584.0 to 675.3 ps (91.3 ps spread, flat); sign-off's clock skew 84.8 ps, port skew 55.0 ps | 584.0 to 675.6 ps (91.7 ps, flat); 85.2 ps, 55.2 ps |
| plain channels | at most 12 um | -- | -- | 12.000 um, the widest | the same |
| scan shift through every chain | passes | 2 chains, 6,827 flops | 2 chains, 2,749 flops | 12 chains, 31,770 flops | 12 chains, 31,770 flops |
| flat timing across the levels (project check) | no negative slack | -- | -- | SS setup +8.0 ps, hold +26.1 ps; FF setup +350.4 ps, hold +7.3 ps; shift SS setup +801.8 ps, FF hold +7.3 ps | SS setup +8.0 ps, hold +26.0 ps; FF setup +350.2 ps, hold +7.3 ps |
| no cycle added by revision B | the base's latency at every port | -- | -- | -- | met (`make check-revb-latency`) |
| cells added or moved by revision B | at most 3% of the top's own | -- | -- | -- | 0 added, 0 moved, 0 resized, 0 spares connected (0.00%) |
| scan rate | at least 3,200 MB/s | 3,200 MB/s | 3,200 MB/s | 3,200 MB/s | 3,200 MB/s |
| line and branch coverage | at least 90% | 100%, 100% | 100%, 100% | 99.6%, 99.1% | 99.6%, 99.1% |
| mutants killed | 26 of 30 and 14 of 20 in control logic | 29 of 30, 19 of 20 | 27 of 30, 17 of 20 | 93.3% (28 of 30), 80.0% in control logic (16 of 20) | the same |

The partitions' layouts repeat the sixth and seventh runs' to the last figure; their clock figures are from `make check-clock-BLOCK CLOCKED=6_final`. The top's register spread comes from flat timing, utilization from `make check-utilization-BLOCK`, revision B's port figures from `make check-revb-final-top` and its latency from `make check-revb-latency`; everything else is sign-off's. runs/signoff.csv holds the eighth run's partition rows and the ninth run's top rows.

## Status

Signed off: `rsm_tile` and `rsm_reporter` (eighth run), and both revisions of `rsm_top` (ninth run), each SIGNOFF PASS. Every project check passes on those databases: scan shift through all 12 chains, SLVT share, clocks, channels, utilization, flat timing at both corners in func and shift, every register clocked in shift at every level, the top's slew after its repair (`make check-slew-top`), revision B's port check at 685 ps, its latency check and its cell count. The hand-off views of both revisions were built in the ninth run (`make handoff`, `make handoff-revb`).

The top's sign-off variant `repaired` is the repair ECO on its routed base, the threshold-voltage ECO, and the slew ECO run again on its own result until a pass finds nothing to mend (at most four passes; the ninth run's database took three, the last of which changed nothing). Revision B is taken by ECO on it (`make revb-top`): its 66 `rpt_` pins stand on the notch edge, no cell is added, moved or resized and no spare connected, and the clock network is unchanged. Its report nets are routed in a session of their own in which every other routed net is held as fixed special wires (`flow/rsm_top/eco_revb_route.tcl`); a held net with a marker of the routing check against a report net is routed again with them in a next round, and a marker against a clock net becomes a routing blockage of the next round (runs/rsm_top_revb6.rst, runs/signoff_run9.rst).

Closed (runs/signoff_run7.rst, runs/signoff_run8.rst, runs/signoff_run9.rst):

- The AXI4-Lite slave took the core reset's asynchronous assertion as data in several flops and at its ready outputs, so that a core reset inside a setup window could stop the port until a configuration reset. One flop now samples it in the configuration domain, and one feeds the partitions' resets. `make check-config-split` splits the reset at every flop that takes it as data and passes, and fails on the slave of f32e17b; `make check-core-reset-sweep` measures OKAY answers up to 7.487 ns (third `cfg_clk` edge) after the assertion, inside the three cycles that the interface now gives.
- `scan_en` is timed in the shift mode at every level, and every register is clocked there (`make check-clocked-BLOCK`: 3,232 of the tile's 6,835 register clock pins and 12 of the reporter's lacked a rising edge with release 1.0's shift mode, none now). Flat timing in shift gives `scan_en` +5,815.7 ps of setup at SS and +206.6 ps of hold at FF at the scan flops' SE pins, and +5,297.1 and +426.2 ps at the clock gates. Sign-off's shift-mode reports list `scan_en` paths at every level (the partitions' worst shift setup, +6.9 ns, is `scan_en` to a clock gate), and the top's constrained, exceptions and sdc checks pass with the shift mode's bounds from the registers.
- The top's slew limit: the eighth run's 48 pins over (0.427 ns at SS) and the grouped slew ECO's 9 are mended; both top revisions pass electrical with 0 pins over (worst 0.309 ns at SS).
- `STATUS` bit 2 is in the RTL and the layout of both revisions; its metal-only form is kept outside the build.
- The interface states what the design does where it was silent or wrong: OKAY answers to a caught transaction, unlisted offsets, list wrap, `CTRL.ALIGN`, `STATUS` bits, when a report word counts, the ready outputs' bound, the throughput averages' span and the partition links.

Open, each with its figure:

- **No clean `make signoff` at aed529f.** The ninth run's top is the eighth run's folder continued by make at that commit; a run from a clean checkout, which would take about four hours on this machine, has not been made.
- Revision B's routing check now turns a marker against a clock net into a blockage of the next round. The ninth run had no such marker, so that path has not run on a design, and the held-wire test on the flow's gcd example does not reach it.
- Flat timing's setup margin at SS is +8.0 ps (from +43.2 ps at release 1.0), on `u_distributor/current[0]` to the record input's `main_beat[37]`.
- The top's hold margin at FF is +7.3 ps in flat timing (both revisions), 12.6 ps at sign-off.
- tool: the locked limits' `rec_` and `rpt_` port entries (500 and 560 ps) bind in sign-off's sdc check ahead of revision B's own 685 ps, in either order of the files. Tried again with signoff 1.6d on the ninth run's revision B: a copy of its configuration with a 600 ps SDC still passes the sdc check. The slack check and the project's port check (`make check-revb-top`) time them at 685 ps and stand in (`signoff/pending`, `revb_port_budgets`).
- The spare set: the top's nine clusters hold no flop and the partitions hold no spares, so a change that needs state, or one inside a tile or the reporter, cannot be taken in metal.
- The top's own registers spread over 91.3 ps at SS in flat timing (118.8 ps at release 1.0); no limit is set for the spread (`signoff/pending`, `clock_skew`).
- Revision B's routing check leaves markers that name no routed net to sign-off (49 in the ninth run's round; sign-off's routing check reads 0 violations).
- The reset tests model each flop's resolution as clean at one edge and do not model a late-resolving `core_down`; the sweep covers three accesses with the block idle (doc/verification.rst, Reset assertion tests).
- CI's early sign-off of the top reads the synthesized netlist, which has no scan flops, so it did not show the shift mode's crossing failure that the placed top showed.
- The slew ECO's passes route the upsized flops' clock leaf nets again, so each pass can move the top's clock arrivals a little; the check after the passes reads slew alone.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesizes the reporter and the top, places the tile through global placement with the floorplan check, runs the early sign-off check on every level, runs revision B's routing, splice and routing-check sessions on the flow's gcd example (`make check-held-wires`), runs the reset-split test, the core reset sweep and the clocked-register check, each with its bad input, and runs the top's slew check on its bad input (`make check-slew-bad`).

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
| `make place-top`, `make final-top`, `make repair-top` | the top on the partitions' views through placement, to GDS, and the repair ECO, the threshold-voltage ECO and the slew ECO, run again until a pass finds nothing to mend, that give its sign-off variant `repaired`; `make check-slew-top` (and `make check-slew-bad`, its bad input) ends it |
| `make revb-top`, `make check-revb-top`, `make check-revb-final-top` | revision B by ECO on the repaired base, its report nets routed again in a session of their own with every other wire held, in up to three rounds that the routing check on the spliced database extends to held nets with a marker (its spares on report paths that still miss go to LVT, `make revb-spares-top`), and its port check at 685 ps on the placed base or its final database |
| `make check-held-wires` | revision B's routing, splice and routing-check sessions on the flow's gcd example with 16 pins moved: no overlap with the held wires and no marker on a routed net, overlaps when the held nets lack their special wires, and a second round that routes two held nets again cleanly (runs/rsm_top_revb5.rst, runs/rsm_top_revb6.rst) |
| `make check-revb-latency` | revision B adds no cycle: the port digests of every gate-level run of both revisions' sign-off compared |
| `make check-metal-only`, `make check-metal-only-bad` | the metal-only check between two merged GDS files (`METAL_BASE_GDS`, `METAL_ECO_GDS`), and the check seen to fail on a copy of the base with one spare moved by a site |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, every project check and the hand-off views of both revisions |
| `make check-config-split`, `make check-core-reset-sweep`, `make check-clocked-BLOCK` (each with a `-bad` target) | the reset-split test of the AXI4-Lite slave, the core reset sweep on the top's RTL, and every register clocked in shift (doc/verification.rst, Reset assertion tests; runs/checks.rst) |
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
| eco/ | the metal-only form of `STATUS` bit 2 on release 1.0 (its patches, now applied to rtl/ and tb/, and `eco1.mk`), kept as a record and run at commit f32e17b |
| model/ | the reference model and the case generator |
| tests/cases/ | generated test inputs |
| tests/held_wires/ | the sessions of the held-wire test on the flow's gcd example |
| constraints/ | SDC for each level, both modes |
| flow/ | the Tcl flow library and each level's settings |
| signoff/, designs/ | sign-off configurations, locked limits and pending items |
| scripts/ | the project's own checks and the CI driver |
| doc/ | the specification, the interfaces, integration notes and the design review |
| runs/ | run records with their figures and layout pictures |
