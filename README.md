# SANTOOR-RSM

SANTOOR-RSM is a regular-expression set-match reporter for a query offload chip. Records arrive on a 64-bit AXI4-Stream and are handed whole, round robin, to four identical match tiles. Each tile steps two DFA lanes in lockstep on one byte per cycle, and every state that a lane enters reports the pattern IDs listed for it. A reporter drops the IDs already reported for the same record and sends each record's distinct IDs on a 64-bit valid/ready report stream. Rule tables are loaded over 32-bit AXI4-Lite. The block is built in ASAP7 at 800 MHz in three levels: the top `rsm_top`, the hardened tile `rsm_tile` (placed four times) and the hardened reporter `rsm_reporter`, with 44 SRAMs in all.

![top level, final database](runs/rsm_top_route2.png)

## Targets and results

The figures come from the partitions' third routing runs and the top's second routing run, each taken to GDS and judged by a full sign-off run (runs/rsm_tile_route3.rst, runs/rsm_reporter_route3.rst, runs/rsm_top_route2.rst), and from the project's checks on those final databases (runs/checks.rst). The figures come from the runs made at the commits that each record names: the tile at 77788d7, the reporter at 1ee2506 with its feed points of 1069e77, and the top as flow variant `fix` at c2a9c61. Every timing figure rests on the SRAMs' typical-only views, derated by 10%, and is an estimate.

| target | required | measured | run |
|---|---|---|---|
| scan rate | at least 3,200 MB/s | 3,200 MB/s | testbench `test=workload` (doc/verification.rst) |
| `core_clk` setup at SS 0.63 V 100 C, 5% OCV | 1,250 ps with 40 ps uncertainty | +119.2 ps tile, +259.7 ps reporter, -146 ps top (90 band endpoints) | rsm_tile_route3, rsm_reporter_route3, rsm_top_route2 |
| hold, 10 ps uncertainty | not negative at any corner | -9.5 ps tile (28 port paths at FF), +7.7 ps reporter, -36 ps top | same records |
| `rec_` ports | 500 ps each way | met at 685 ps on the routed top: inputs +306.7 ps, `rec_tready` +289.5 ps | runs/checks.rst |
| `rpt_` ports | 560 ps each way | met at 685 ps on the routed top: inputs +310.0 ps, outputs +298.2 ps | runs/checks.rst |
| `axil_` ports | 1,000 ps each way | every output port meets its budget in func at every corner (+210 ps worst, at `rpt_data`); input paths are inside the setup figure above | rsm_top_route2 |
| SLVT share | at most 35% of cells | 8.4% tile, 4.2% reporter, 0.0% top | runs/checks.rst |
| utilization | tile 52%, reporter 54% | 54.4% tile, 58.4% reporter | runs/checks.rst |
| plain top channels | at most 12 um | 11.964 um | runs/checks.rst |
| static IR drop | top 2%, each partition 1% | 1.17% tile, 0.70% reporter, 6.19% top | rsm_tile_route3, rsm_reporter_route3, rsm_top_route2 |
| router markers | none | 2 tile, 0 reporter, 165 top | same records |
| memory clocks against their registers | balanced | tile memories 17 to 39 ps before the registers' mean, reporter's 12 ps after on average | runs/checks.rst |
| line and branch coverage | at least 90% | 99.4% lines, 98.9% branches (top) | `signoff run --only coverage` (doc/verification.rst) |
| mutants | 26 of 30, and 14 of 20 in control logic, at each level | sign-off's mutant check passes at every level; top 28/30 and 16/20, tile 29/30 and 19/20, reporter 27/30 and 17/20 on the testbench of d023736 | doc/verification.rst |
| cells | tile 21,000, reporter 20,000, top 10,000 (estimates) | 44,198 tile, 20,499 reporter, 8,686 top in the final databases, as the SLVT check counts them | runs/checks.rst |

## Status

`rsm_reporter` is signed off: `signoff run signoff/rsm_reporter.toml` gives SIGNOFF PASS on the database of runs/rsm_reporter_route3.rst (with the configuration and pending list of commit 1f277bc). The tile and the top are not signed off.

RTL freeze: the RTL (`rtl/`, `sram/`) is frozen at commit 5d9c7c0, whose last change gave the report output stage a reset synchronizer of its own so that `rpt_valid` meets the revision B budget. A later change to the RTL needs a reason from a report, a review finding or a failing test, stated in its commit. None has been made since.

Closed: the specification (doc/), the reference model and the self-checking testbench, the full RTL with all 44 SRAMs, constraints for both modes at every level, scan chains at every level (two per partition, one per clock domain in the top), every level routed to GDS with a full sign-off run in both modes, the partitions' timing views (slow, fast and typical, one corner a session), coverage in CI, and the project's checks on every final database: SLVT share, utilization, the scan shift simulation of every level (the top's with all five partitions and both clocks), the clock report, the top's channels, the revision B port check on the routed top, four-state simulation of the RTL, and flat timing across the hierarchy at both corners (runs/checks.rst).

Open, each with its figure in `signoff/pending`:

- Top: setup -146 ps in the band and hold -36 ps, slew up to 0.66 ns on 185 pins and two scan inputs without a port buffer, since the top's flow runs no timing or design repair after global routing. 165 router markers and 19 shorts in the merged layout, most of them M6 jogs inside tile 2 at the south pins. 6.2% drop at the reporter against 2%, and 155 design rule markers (22 of them between tiles 2 and 3, which stand 36 nm apart). Eighteen constant outputs and four unread inputs of the interface definitions are not yet listed with their reasons. Its tree, balanced on estimated wires, clocks the partitions' registers 75 to 150 ps after its own once routed.
- Tile: hold -9.5 ps on port paths, two router markers where the list and pointer tables abut, and 1.17% drop. Its third pass (`make rsm_tile-final VARIANT=pass3`), which parts the tables by a row, moves the core a row up and takes the reporter's grid, routed with no marker and 0.70% drop, but misses hold by 20.7 ps on the same port paths (runs/rsm_tile_route3.rst), so it is not yet the base that the top reads. The scripted hold ECO (`make rsm_tile-eco-hold`) repairs the misses but its detailed routing stops on DRT-0206.
- Reporter: utilization 58.4% against 54%, which sign-off does not judge.
- `make signoff` has not been run whole. The revision B ECO has not started, and revision B's pins under the notch need an outline that the pin placer can reach. The locked cell limits are twice the requirements' estimates (pending `limit_cells`).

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
| `make rsm_tile-final VARIANT=pass3` | the tile's third pass: the list and pointer tables parted by a row, the core a row higher and the reporter's grid |
| `make place-top`, `make final-top`, `make check-revb-top` | the top on the partitions' views through placement and to GDS, and its revision B port check |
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
