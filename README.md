# SANTOOR-RSM

SANTOOR-RSM is a regular-expression set-match reporter for a query offload chip. Records arrive on a 64-bit AXI4-Stream and are handed whole, round robin, to four identical match tiles. Each tile steps two DFA lanes in lockstep on one byte per cycle, and every state that a lane enters reports the pattern IDs listed for it. A reporter drops the IDs already reported for the same record and sends each record's distinct IDs on a 64-bit valid/ready report stream. Rule tables are loaded over 32-bit AXI4-Lite. The block is built in ASAP7 at 800 MHz in three levels: the top `rsm_top`, the hardened tile `rsm_tile` (placed four times) and the hardened reporter `rsm_reporter`, with 44 SRAMs in all.

![top level, merged GDS of the fourth routing run after its repair ECO](runs/rsm_top_route4.png)

## Targets and results

The tile's figures come from its fifth routing run (runs/rsm_tile_route5.rst, flow of commit a79b2e5), the reporter's from its fourth (runs/rsm_reporter_route4.rst, sign-off again at commit ac96557 with the top's new feed points) and the top's from its fourth routing run after the repair ECO, variant `repaired` (runs/rsm_top_route4.rst, flow of commit ac96557, sign-off at commit 901c7fb). Each was judged by a full sign-off run with `--record`, and the project's checks ran on the same final databases. Every timing figure rests on the SRAMs' typical-only views, derated by 10%, and is an estimate. `make signoff` has not been run whole on these commits.

| target | required | tile | reporter | top (base revision) |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (28 checks) | SIGNOFF PASS (28 checks) | not signed off, see Status |
| `core_clk` setup at SS 0.63 V 100 C, 5% OCV | 1,250 ps, 40 ps uncertainty | +23.8 ps | +78.2 ps | -17.1 ps, 1 endpoint (distributor into the record input stage) |
| hold, 10 ps uncertainty | not negative at any corner | +9.6 ps | +11.6 ps | -30.6 ps SS, -25.8 ps FF (channel stage into the register master) |
| port skew at the port registers | at most 62.5 ps | met | met | 78.4 ps (channel stage) |
| slew | at most 0.32 ns | met | met | 51 pins over at SS, up to 0.401 ns |
| static IR drop | 1% each partition, 2% top | 0.26% VDD, 0.26% VSS | 0.22% VDD, 0.37% VSS | 1.32% VDD, 1.25% VSS |
| router markers, shorts in the merged layout | none | 0, 0 | 0, 0 | 34, 21 |
| DRC, no class of error beyond a stock block's | met | met | met | six rules (124 markers) where the top's wires enter the partitions' pin strips; no M7.W.2 left |
| power on the sustained workload | -- | 39.4 mW | 27.1 mW | 30.8 mW as sign-off counts it, with each partition by its own run |
| utilization at placement (final beside it) | tile 52%, reporter 54%, within 1 point | 51.9% (54.9%) | 54.1% (57.8%) | -- |
| outline (die area goal) | 26,000, 10,500, 175,000 um2 | 188.03 x 137.70 um, 25,891 um2 | 176.04 x 58.86 um, 10,362 um2 | L of 376.17 x 463.33 um, 174,288 um2 bounding box |
| register clock after the tree, final SPEF | short and alike | 313.5 ps mean, 44.4 ps skew | 307.5 ps mean, 26.0 ps skew | 666.9 ps mean at the top's registers, tiles 614.4 to 671.6 ps, reporter 650.7 ps (flat, SS) |
| plain channels | at most 12 um | -- | -- | 12.036 um between tile 1 and the reporter |
| scan shift through every chain | passes | 2 chains, 6,827 flops | 2 chains, 2,749 flops | 12 chains, 31,768 flops |
| scan rate | at least 3,200 MB/s | 3,200 MB/s | 3,200 MB/s | 3,200 MB/s |
| line and branch coverage | at least 90% | 100%, 100% | 100%, 100% | 99.4%, 98.9% |
| mutants | 26 of 30 and 14 of 20 in control logic | sign-off's check passes | 27 of 30, 17 of 20 | sign-off's check passes |

The clock figures of the partitions come from `make check-clock-BLOCK CLOCKED=6_final`, the top's from flat timing (`make check-flat-timing-slow TOP_VARIANT=repaired`), and utilization from `make check-utilization-BLOCK`.

## Status

`rsm_tile` and `rsm_reporter` are signed off: `signoff run signoff/NAME.toml` gives SIGNOFF PASS on the databases of runs/rsm_tile_route5.rst and runs/rsm_reporter_route4.rst. The top is not signed off. Revision B is taken by ECO on the repaired base (`make revb-top`, runs/rsm_top_revb2.rst): the 66 `rpt_` pins stand on the notch edge, no cell was added or moved, one spare buffer was connected, the clock is unchanged, its frozen check passes and its port check passes at 685 ps; its sign-off fails only where the base's does (setup -15.6 ps, hold -32.4 ps, 49 slews, 20 router markers), so it is not signed off either. The hand-off views of both revisions were built from these databases (`make handoff`, doc/integration.rst), and they describe layouts that are not signed off.

RTL: the RTL was frozen at commit 5d9c7c0. Two changes have been made since, each with its reason and with the tests run again (doc/verification.rst): the reset synchronizers hold their outputs released in shift, so that no reset pin reaches an output port there, and the reporter's register files have their clocks gated by their enables (runs/rsm_reporter_power.rst).

Closed in this round: the tile's slew at FF, by a fanout limit in the flow's own mode (sign-off passes at every corner), and a slew ECO that reads all three corners; the reporter's M7 straps within the deck's width (no M7.W.2 marker left); the top's tree balanced to the partitions' routed register means (tile-to-top hold from -76.9 to within the top's own registers); the repair ECO as the top's last stage (`make repair-top`), which took setup from -104.8 to -17.1 ps and slew misses from 239 to 51; the top's scan chains simulated through all twelve; revision B's ECO (`make revb-top`), constraints and sign-off configuration.

Open, each with its figure in `signoff/pending`:

- Top timing: eight hold paths from the channel stage into the register master miss by up to 30.6 ps, and the channel stage's port register is clocked 78.4 ps before the mean, because the ECO's full reroute also routes the clock nets again after the repair has timed them. Setup misses by 17.1 ps on one path and 51 pins miss the slew limit on nets that cross a partition on M7.
- Top layout: 34 router markers and 21 shorts in the merged layout, at the L's inner corner beside tile 1, in tile 2 above the south strip where 1.5 um between the pin windows stays blocked, and at the reporter's west pins, where top nets short through the reporter's own wires in its opened pin strip. Opening the abstracts on the pin layer alone left pins without access (runs/rsm_top_route4.rst). Global routing still ends with 5,172 of wire overflow, whose place has not been read.
- The channel between tile 1 and the reporter is 12.036 um against 12 um.
- Revision B: sign-off's sdc check holds its `rec_` and `rpt_` ports to the locked limits' base budgets, whose port entries bind ahead of its own 685 ps; its slack check times them at 685 ps. It has not run on the repaired base.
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
| `make BLOCK-eco-repair VARIANT=NAME FROM=NAME` | slew, capacitance, fanout, setup and hold repair on a routed database at all three corners, then routing, fill and GDS (runs/rsm_top_eco1.rst) |
| `make BLOCK-eco-vt` | the slew ECO by threshold voltage on a final database, which `make BLOCK-views` runs |
| `make BLOCK-picture` | a picture of the routed level from its GDS |
| `make means-top`, `make budgets-top` | the partitions' register means that the top's tree balances to, and the port budgets measured on the routed top |
| `make handoff` | the hand-off views of every level (doc/integration.rst, Hand-off views) |
| `make place-top`, `make final-top`, `make repair-top` | the top on the partitions' views through placement, to GDS, and the repair ECO that gives its signed-off variant `repaired` |
| `make revb-top`, `make check-revb-top`, `make check-revb-final-top` | revision B by ECO on the repaired base, and its port check at 685 ps on the placed base or its final database |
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
