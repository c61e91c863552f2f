# SANTOOR-RSM

SANTOOR-RSM is a regular-expression set-match reporter for a query offload chip. Records arrive on a 64-bit AXI4-Stream and are handed whole, round robin, to four identical match tiles. Each tile steps two DFA lanes in lockstep on one byte per cycle, and every state that a lane enters reports the pattern IDs listed for it. A reporter drops the IDs already reported for the same record and sends each record's distinct IDs on a 64-bit valid/ready report stream. Rule tables are loaded over 32-bit AXI4-Lite. The block is built in ASAP7 at 800 MHz in three levels: the top `rsm_top`, the hardened tile `rsm_tile` (placed four times) and the hardened reporter `rsm_reporter`, with 44 SRAMs in all.

![top level at global routing](runs/rsm_top_route1.png)

## Targets and results

The partitions' figures come from their first routed databases and the sign-off runs on them (runs/rsm_tile_route2.rst, runs/rsm_reporter_route2.rst, recorded in commit d0cff73). The top's come from its placement, clock tree and global routing (runs/rsm_top_place6.rst, rsm_top_cts1.rst, rsm_top_route1.rst), since the top is not yet routed. Each run record names its own commit. Every timing figure rests on the SRAMs' typical-only views, derated by 10%, and is an estimate.

| target | required | measured | run |
|---|---|---|---|
| scan rate | at least 3,200 MB/s | 3,200 MB/s | testbench `test=workload` (doc/verification.rst) |
| `core_clk` setup at SS 0.63 V 100 C, 5% OCV | 1,250 ps with 40 ps uncertainty | +131 ps tile, +321 ps reporter (sign-off, extracted); +41.3 ps top at global route | rsm_tile_route2, rsm_reporter_route2, rsm_top_route1 |
| hold, 10 ps uncertainty | not negative at any corner | -3.9 ps tile (three `scan_in[0]` paths at FF), +12.1 ps reporter (sign-off); -4.9 ps top at global route | same records |
| `rec_` ports | 500 ps each way | met at 685 ps at the top's first global route: inputs +237 ps, `rec_tready` +154 ps | rsm_top_route1 |
| `rpt_` ports | 560 ps each way | met at 685 ps at the top's global route: inputs +60.2 ps, outputs +87.2 ps | rsm_top_route1 |
| `axil_` ports | 1,000 ps each way | met at placement | rsm_top_place6 |
| SLVT share | at most 35% of cells | 8.2% tile, 4.1% reporter (final), 0% top (placed) | runs/checks.rst |
| utilization | tile 52%, reporter 54% | 54.6% tile, 59.2% reporter (final) | rsm_tile_route2, rsm_reporter_route2 |
| plain top channels | at most 12 um | 12.000 um | runs/checks.rst |
| static IR drop | top 2%, each partition 1% | 1.2% tile, 2.7% reporter; top not run | rsm_tile_route2, rsm_reporter_route2 |
| memory clocks against their registers | balanced | +35 to +88 ps tile, -52 to +36 ps reporter; second pass -3.1 to +7.6 ps and -9.8 to +14.4 ps | runs/checks.rst, rsm_tile_pass2, rsm_reporter_pass2 |
| line and branch coverage | at least 90% | 99.4% lines, 98.9% branches (top) | `signoff run --only coverage` (doc/verification.rst) |
| mutants | 26 of 30, and 14 of 20 in control logic, at each level | top 28/30 and 16/20, tile 29/30 and 19/20, reporter 27/30 and 17/20, on the testbench of d023736 | doc/verification.rst |
| cells | tile 21,000, reporter 20,000, top 10,000 (estimates) | 45,205 tile, 21,489 reporter placed at the final stage; 7,357 top | rsm_tile_route2, rsm_reporter_route2, rsm_top_place5 |

## Status

The design is not signed off. No level reaches SIGNOFF PASS or OPEN yet.

RTL freeze: the RTL (`rtl/`, `sram/`) is frozen at commit 5d9c7c0, whose last change gave the report output stage a reset synchronizer of its own so that `rpt_valid` meets the revision B budget. A later change to the RTL needs a reason from a report, a review finding or a failing test, stated in its commit.

Closed: the specification (doc/), the reference model and the self-checking testbench, the full RTL with all 44 SRAMs, constraints for both modes at every level, scan chains at every level (two per partition, one per clock domain in the top), and both partitions routed to GDS with their timing views (slow, fast and typical, one corner a session) and a full sign-off run each. Coverage runs in CI. The project's own checks run on the final databases: SLVT share, utilization, scan shift simulation of both partitions, clock report, top channels, four-state simulation of the RTL, and flat timing across the hierarchy, which has run on the partitions' final databases with the top's clock-tree database (runs/checks.rst). `make signoff` rebuilds every level and runs the sign-off command and every project check, and has not been run whole.

Open, each with its figure in `signoff/pending`:

- The top is placed, has a clock tree balanced against the partitions' views and reaches global routing, but the global router puts long vertical runs over the partitions on layers that they block (101,385 of overflow), and detailed routing was stopped in its first iteration. The top has no routed database, GDS or sign-off run on a layout (runs/rsm_top_route1.rst).
- Tile: two M4 router markers at the pointer memories, -3.9 ps of hold from `scan_in[0]`, slew up to 0.388 ns on wide nets against 0.32 ns, and 1.2% drop. Gate-level simulation passes on the settled testbench.
- Reporter: slew at tile 2's input buffers, which the placer had pulled 128 um from their pins, `scan_out[0]` without a buffer of its own, 2.7% drop and utilization 59.2%.
- The second pass of the partition flow (port buffers at their pins, memory clocks balanced, a scan output buffer) has run to global routing in the tile (runs/rsm_tile_pass2.rst) and to GDS and a sign-off run in the reporter (runs/rsm_reporter_pass2.rst), where it cleared the far-input slews and left 5 pins within 5 ps of the limit. It is not yet the base that the top reads.
- Flat timing missed hold between tile 3 and the reporter on the top's first clock tree, before that tree was balanced against the partitions' routed views, and has not run since. The top's scan chains are not simulated. The revision B ECO has not started, and revision B's pins under the notch need an outline that the pin placer can reach.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesizes the reporter and the top, places the tile through global placement with the floorplan check, and runs the early sign-off check on every level.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make BLOCK-place` | synthesis, floorplan and placement of `rsm_tile` or `rsm_reporter` |
| `make BLOCK-cts`, `make BLOCK-grt`, `make BLOCK-route`, `make BLOCK-final` | the partitions' clock tree, global routing, detailed routing, fill and GDS (`VARIANT=NAME` for a flow variant) |
| `make BLOCK-views` | abstract LEF and one Liberty model per corner of a routed partition, each corner in a session of its own |
| `make BLOCK-ir-sources` | the partition's IR feed points for its sign-off configuration |
| `make place-top`, `make final-top`, `make check-revb-top` | the top on the partitions' views through placement and to GDS, and its revision B port check |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, and every project check |
| `make BLOCK-checks`, `make BLOCK-check-floorplan` | the placed-design checks and the floorplan check |
| `make check-four-state`, `make check-scan-BLOCK`, `make check-slvt-BLOCK`, `make check-clock-BLOCK`, `make check-utilization-BLOCK`, `make check-channels-top`, `make check-flat-timing` | the project's own checks (runs/checks.rst) |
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
