# SANTOOR-RSM

SANTOOR-RSM is a regular-expression set-match reporter for a query offload chip. Records arrive on a 64-bit AXI4-Stream and are handed whole, round robin, to four identical match tiles. Each tile steps two DFA lanes in lockstep on one byte per cycle, and every state that a lane enters reports the pattern IDs listed for it. A reporter drops the IDs already reported for the same record and sends each record's distinct IDs on a 64-bit valid/ready report stream. Rule tables are loaded over 32-bit AXI4-Lite. The block is built in ASAP7 at 800 MHz in three levels: the top `rsm_top`, the hardened tile `rsm_tile` (placed four times) and the hardened reporter `rsm_reporter`, with 44 SRAMs in all.

![top level, merged GDS of the repaired top from the seventh and eighth whole sign-off runs, which gave the same file](runs/signoff_run7.png)

## Current design

The figures below come from the eighth `make signoff` run (runs/signoff_run8.rst), which built every level of both revisions from a clean checkout of 75ce9be with build/ empty, on 2026-12-24 from 04:08 UTC, on a machine of 15 cores; the top's shift-mode constraints of 73ac4c2 were put into it during the top's repair, before any step that reads them. Both partitions sign off. Both top revisions were built, passed every project check, and got SIGNOFF FAIL: 48 pins over the slew limit, and two failures that need no change of the design (a crossing entry, fixed in 7f5176a, and, at the base, a partition verdict read while it was being written). After the run, a new slew ECO (75fbd12) took the base's slew misses from 48 pins to 9, and the base's sign-off on that database failed the slew limit alone (28 checks passed); revision B's stage on it stopped on a routing marker against the clock root, so that revision has no database of its own from it. Every timing figure rests on the SRAMs' typical-only views, derated by 10%, and is an estimate.

The design differs from release 1.0 (c83953d, tag `release-1.0`) in three ways, each in its RTL or constraints and laid out afresh at every level:

- `STATUS` bit 2 is `REPORT_STALL` (doc/interface.rst, STATUS bit 2) on both revisions. It was first taken in metal on release 1.0's layout (runs/rsm_top_status1.rst); that metal form is kept in eco/ and the scripts that `eco/eco1.mk` names, runs at commit f32e17b, and is no longer built or checked.
- The core reset's asynchronous assertion is sampled by one flop in each domain where its synchronized output is used as data: `core_down` in the configuration side, from which the AXI4-Lite slave takes every decision and its ready outputs, and `partition_reset_n`, which feeds the partitions' reset flops (doc/plan.rst, Clocks and resets). The ready outputs now fall by the second rising edge of `cfg_clk` after `core_rst_n` is asserted, and an OKAY answer to a caught transaction rises within three `cfg_clk` cycles (doc/interface.rst, Resets).
- `scan_en` is timed in the shift mode at every level, with the 2.5 ns shift budget at every scan flop's SE pin and every clock gate's test enable, and the clock gates pass the clock there, so every register is clocked. The top holds `scan_mode` and both reset pins at 1 in shift; its crossing bounds start at each clock's registers there, so that `scan_en`'s arrival against one clock at the other clock's registers is timed for setup, and its hold is timed against each register's own clock. The hand-off timing models carry `scan_en`'s arcs (doc/integration.rst, Clocks and resets).

## Targets and results

Top columns: the base revision's sign-off on its database after the second slew ECO (75fbd12), and revision B's on the eighth run's database (the first slew ECO), unless a row says otherwise.

| target | required | tile | reporter | top, base revision | top, revision B |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (28 checks) | SIGNOFF PASS (28 checks) | SIGNOFF FAIL: electrical (slew) alone; 28 passed (eighth run's database: also crossings and levels) | SIGNOFF FAIL: electrical (slew), crossings; 28 passed |
| `core_clk` setup at SS 0.63 V 100 C, 5% OCV | 1,250 ps, 40 ps uncertainty | +170.2 ps | +229.8 ps | +11.4 ps | +7.2 ps |
| hold, 10 ps uncertainty | not negative at any corner | +8.1 ps | +12.6 ps | +14.3 ps (FF) | +14.4 ps (FF) |
| `scan_en` in shift, 2.5 ns budget (flat timing, every SE pin and clock gate) | met, setup at SS, hold at FF | -- | -- | SE pins setup +5,814.6 ps SS, hold +206.3 ps FF; clock gates +5,296.2 ps and +426.6 ps | SE pins hold +206.3 ps FF, setup +6,453.3 ps FF (SS not run in shift) |
| every register clocked in shift (`make check-clocked-BLOCK`) | all | 6,835 of 6,835 (3,232 missed an edge with release 1.0's shift mode) | 2,761 of 2,761 (12 missed) | 1,726 of 1,726; flat 31,822 of 31,822 (12,940 missed) | flat 31,822 of 31,822 |
| `rec_` and `rpt_` ports, revision B | 685 ps each way | -- | -- | -- | met: `rec_` inputs +192.8 ps, outputs +68.3 ps, `rpt_` inputs +84.4 ps, outputs +48.7 ps (project port check) |
| slew | at most 0.32 ns | met (worst 0.273 ns) | met (worst 0.320 ns) | **missed**: 9 pins, worst 0.339 ns at SS (48 pins, 0.427 ns, on the eighth run's database) | **missed**: 48 pins, worst 0.427 ns at SS |
| static IR drop | 1% each partition, 2% top | 0.26% VDD, 0.26% VSS | 0.33% VDD, 0.55% VSS | 1.32% | 1.32% |
| DRC, no class of error beyond a stock block's | met | met | met | met (0 violations) | met (0 violations) |
| LVS | clean | clean | clean | clean | clean |
| power on the sustained workload | -- | 39.30 mW | 27.07 mW | 188.01 mW | 188.02 mW |
| utilization at placement (final beside it) | tile 52%, reporter 54%, within 1 point | 52.1% (54.8%) | 54.3% (57.6%) | 66.1% (66.1%), no target | -- |
| outline (die area goal) | 26,000, 10,500, 175,000 um2 | 188.03 x 137.70 um, 25,891 um2 | 176.04 x 58.86 um, 10,362 um2 | L of 376.17 x 463.33 um, 174,288.5 um2 bounding box | the same |
| register clock after the tree, final SPEF, SS | short and alike | 307.7 ps mean, 79.5 ps skew | 310.2 ps mean, 33.0 ps skew | the top's registers 581.4 to 675.3 ps (93.9 ps spread, flat); sign-off's clock skew 87.5 ps, port skew 57.4 ps | 581.4 to 676.4 ps (95.0 ps, flat); 88.3 ps, 57.6 ps |
| plain channels | at most 12 um | -- | -- | 12.000 um, the widest | the same |
| scan shift through every chain | passes | 2 chains, 6,827 flops | 2 chains, 2,749 flops | 12 chains, 31,770 flops | 12 chains, 31,770 flops |
| flat timing across the levels (project check) | no negative slack | -- | -- | SS setup +11.4 ps, hold +23.4 ps; FF setup +350.4 ps, hold +8.1 ps; shift SS setup +801.8 ps, FF hold +8.1 ps | SS setup +7.2 ps, hold +23.4 ps; FF setup +349.4 ps, hold +8.1 ps |
| no cycle added by revision B | the base's latency at every port | -- | -- | -- | met (`make check-revb-latency`) |
| cells added or moved by revision B | at most 3% of the top's own | -- | -- | -- | 0 added, 0 moved, 0 resized, 0 spares connected (0.00% of 10,098) |
| scan rate | at least 3,200 MB/s | 3,200 MB/s | 3,200 MB/s | 3,200 MB/s | 3,200 MB/s |
| line and branch coverage | at least 90% | 100%, 100% | 100%, 100% | 99.6%, 99.1% | 99.6%, 99.1% |
| mutants killed | 26 of 30 and 14 of 20 in control logic | 29 of 30, 19 of 20 | 27 of 30, 17 of 20 | 93.3% (28 of 30), 80.0% in control logic (16 of 20) | the same |

The partitions' layouts repeat the sixth and seventh runs' to the last figure; their clock figures are from `make check-clock-BLOCK CLOCKED=6_final`. The top's register spread comes from flat timing, utilization from `make check-utilization-BLOCK`, revision B's port figures from `make check-revb-final-top` and its latency from `make check-revb-latency`; everything else is sign-off's. runs/signoff.csv keeps release 1.0's rows for the two tops, since neither signed off in the eighth run.

## Status

Signed off: `rsm_tile` and `rsm_reporter` give SIGNOFF PASS in the eighth run. Not signed off: both revisions of `rsm_top` (see Open). Every project check passes on the eighth run's databases: scan shift through all 12 chains, SLVT share, clocks, channels, utilization, flat timing at both corners in func and shift, every register clocked in shift at every level, revision B's port check at 685 ps, its latency check and its cell count. The hand-off views of both revisions were built as steps of that run (`make handoff`, `make handoff-revb`).

Revision B is taken by ECO on the base (`make revb-top`): its 66 `rpt_` pins stand on the notch edge, no cell is added, moved or resized and no spare connected, and the clock network is unchanged. Its report nets are routed in a session of their own in which every other routed net is held as fixed special wires (`flow/rsm_top/eco_revb_route.tcl`), and a held net with a marker of the routing check against a report net is routed again with them in a next round (runs/rsm_top_revb6.rst).

Closed (runs/signoff_run7.rst, runs/signoff_run8.rst):

- The AXI4-Lite slave took the core reset's asynchronous assertion as data in several flops and at its ready outputs, so that a core reset inside a setup window could stop the port until a configuration reset. One flop now samples it in the configuration domain, and one feeds the partitions' resets. `make check-config-split` splits the reset at every flop that takes it as data and passes, and fails on the slave of f32e17b; `make check-core-reset-sweep` measures OKAY answers up to 7.487 ns (third `cfg_clk` edge) after the assertion, inside the three cycles that the interface now gives.
- `scan_en` is timed in the shift mode at every level, and every register is clocked there (`make check-clocked-BLOCK`: 3,232 of the tile's 6,835 register clock pins and 12 of the reporter's lacked a rising edge with release 1.0's shift mode, none now). Flat timing in shift gives `scan_en` +5,797.4 ps of setup at SS and +206.3 ps of hold at FF at the scan flops' SE pins, and +5,273.2 and +425.4 ps at the clock gates. Sign-off's shift-mode reports list `scan_en` paths at every level (the partitions' worst shift setup, +6.9 ns, is `scan_en` to a clock gate; the top's setup report lists 21 lines with `scan_en`), and the top's constrained, exceptions and sdc checks pass with the shift mode's bounds from the registers.
- `STATUS` bit 2 is in the RTL and the layout of both revisions; its metal-only form is kept outside the build.
- The interface states what the design does where it was silent or wrong: OKAY answers to a caught transaction, unlisted offsets, list wrap, `CTRL.ALIGN`, `STATUS` bits, when a report word counts, the ready outputs' bound, the throughput averages' span and the partition links.

Open, each with its figure:

- **Top slew.** Sign-off of both top revisions fails its slew limit: 48 pins at SS, worst 0.427 ns against 0.32 ns, on the scan-enable net of one buffer that the slew ECO gave 38 loads, on two SDFHx1 scan flops in the distributor, and on `tile_rdata[112]` from `u_tile3`. No project step checked the count that the flow's threshold-voltage ECO logs (`FLW-0966`). The slew ECO now groups loads and buffers partitions' nets (75fbd12); on the repaired base it left 9 pins over (two loads of an SDFHx1 flop, seven scan-enable pins on a BUFx24 net whose wires the router changed during the ECO). That form has not been signed off.
- **Revision B on the new slew ECO.** `make revb-top` on the base with the new slew ECO stops in its routing check (`FLW-1064`): a marker between `rpt_data[1]` and the clock root net on M4. So `make signoff` at 75fbd12 and later fails at revision B's stage.
- **Top sign-off verdicts.** The crossing entry of the shift mode that matched no crossing is gone (7f5176a), and the base's levels failure and power figure came from a partition's sign-off that was run again beside the top's (runs/signoff_run8.rst). The base's sign-off after the second slew ECO passed crossings and levels; neither has been seen in a whole `make signoff` run yet.
- Flat timing's setup margin at SS is +7.2 ps (from +43.2 ps at release 1.0) on the record input's `main_beat` paths, after the repair ECO read -71.0 ps there before repair.
- The top's hold margin at FF is +8.1 ps in flat timing (the base and revision B).
- tool: the locked limits' `rec_` and `rpt_` port entries (500 and 560 ps) bind in sign-off's sdc check ahead of revision B's own 685 ps, in either order of the files. Tried again with signoff 1.6d on 2026-12-24: a copy of revision B's configuration with a 600 ps SDC still passes the early sdc check. The slack check and the project's port check (`make check-revb-top`) time them at 685 ps and stand in (`signoff/pending`, `revb_port_budgets`).
- The spare set: the top's nine clusters hold no flop and the partitions hold no spares, so a change that needs state, or one inside a tile or the reporter, cannot be taken in metal.
- The top's own registers spread over 93.9 ps at SS in flat timing (118.8 ps at release 1.0); no limit is set for the spread (`signoff/pending`, `clock_skew`).
- Revision B's routing check leaves a marker between two fixed shapes to sign-off (runs/rsm_top_revb6.rst).
- The reset tests model each flop's resolution as clean at one edge and do not model a late-resolving `core_down`; the sweep covers three accesses with the block idle (doc/verification.rst, Reset assertion tests).
- CI's early sign-off of the top reads the synthesized netlist, which has no scan flops, so it did not show the shift mode's crossing failure that the placed top showed.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesizes the reporter and the top, places the tile through global placement with the floorplan check, runs the early sign-off check on every level, runs revision B's routing, splice and routing-check sessions on the flow's gcd example (`make check-held-wires`), and runs the reset-split test, the core reset sweep and the clocked-register check, each with its bad input.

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
