# Keelson-AOU

Keelson-AOU is the address-hazard ordering unit of an HPC NIC. It sits behind the NIC's two 400 Gb/s ports and lets operations to the same 256-byte line leave for the host one at a time, in arrival order, while operations to other lines pass freely. It is built in ASAP7 for a 1.1 GHz core clock as a top level (`aou`) and four copies of one hardened partition (`aou_slice`), with 19 SRAM macros, memory BIST at speed and full scan.

![Top level after detailed routing: four slices as blocks (blue), the central column with the descriptor macros and the tag map (orange), registers (dark green) and logic (light green)](runs/aou_6_final.png)

The picture is the routed top of the release build M3, drawn by `scripts/layout_picture.tcl` and `scripts/layout_picture.py` (`make picture-<level>`). The slices appear as their abstracts, and `runs/aou_slice_6_final.png` shows the routed slice. Release 1.1 changes only the receive stage, which lies in the channel above the south-west slice, next to the central column:

![Receive stage of the 1.1 top, 24 x 16 um: the 28 cells that the ECO added in red, among the 1.0 registers (dark green) and logic (light green), with a slice (blue) and the central column (orange)](runs/aou_eco_receive.png)

Release 1.2 removes the top row, which reached the north edge. The pictures show the north edge of the central column between the descriptor macros (orange), 38 x 2.7 um, in 1.1 and in 1.2: taps and fill in grey, the two clock delay buffers that moved in red. In 1.2 the top row is empty and the core ends 0.27 um below the edge (`make picture-north`).

![North edge of the 1.1 top](runs/aou_1v1_north.png)

![North edge of the 1.2 top](runs/aou_1v2_north.png)

## Status

Release 1.2 is built from commit 7beae85. It removes the top row of the routed 1.1 top as a physical ECO (`flow/aou/eco_north.tcl`, `runs/north.rst`), so that the layout lies inside its outline on every edge (review cases G2, H1 and K1 to K3). Its netlist and function are those of 1.1, and the outline, the pins, the slices and macros, the clock tree and every other cell are unchanged: two clock delay buffers moved 0.54 um and seven tap cells and the row's fill went with the row. One `make signoff-1v2` of that commit from an empty build folder (run N2, `runs/release_1v2.rst`) built and signed off releases 1.0 and 1.1 as their targets do, applied the ECO and signed off the 1.2 top with `signoff/aou_1v2.toml`. It gave SIGNOFF PASS for the slice and the 1.0, 1.1 and 1.2 tops, with an empty pending list, and every project check passed on all three tops. `signoff run --record` and `--release` then passed for the slice and the 1.2 top on that build. The read-back of the 1.2 views passes with nothing outside the outline. The integration notes are in `doc/integration.rst`, and the pin, scan and BIST map in `doc/pin_map.rst`.

Release 1.3, spare cells at both levels and a metal-only trial that uses them, is in development and not released. Its stages (`flow/aou_slice/eco_spare.tcl`, `flow/aou/eco_spare.tcl`, `doc/physical.rst`, Release 1.3 ECO), sign-off configurations (`signoff/aou_slice_1v3.toml`, `signoff/aou_1v3.toml`), checks, trial procedure (`flow/lib/spare_eco.tcl`) and spare-cell map (`doc/spare_map.rst`) are in place. On a development build (runs Z16 to Z22 in `runs/spares.rst`, stage of commit dfa1fc4 over the 1.0 to 1.2 results of a rebuild of c48a4dd), both 1.3 levels give SIGNOFF PASS with `--record` (slice Z17: 12 clusters, 218 spare cells; top Z19: 27 clusters, 506 spare cells), every check of `make checks-1v3` passes after two of the project's checks were corrected (Z20), and the metal-only trials give SIGNOFF PASS with `base_layers` and `logic` kept at both levels (slice Z21, top Z22). The top's hold at FF fell from +5.47 to +0.30 ps on a path whose launching flop lost load to a hop buffer, and four spare flops at the top arrive 5 to 12 ps after their chain successors. No clean release run of 1.3 has been made, so `--release` has not been run for it. The figures below are those of release 1.2.

Closed: function, coverage and mutants at both levels; setup and hold in every mode at SS and FF; slew, capacitance and fanout; port budgets and port skew; DRC, LVS and equivalence; static IR drop with the bump feed points; clock-domain crossings; the goals, the outline and the bound on the woken wait among them; the frozen table of the 1.2 top against the 1.1 database; clock insertion and skew across both levels; flat timing of both levels together; utilization, SLVT share, the scan flush and the four-state reset simulation; the views' read-back, the outline check among them. Release 1.1 added the forward-progress guard (F1), the bench cases of G1, parasitics counted by net (G4) and generated integration figures (G3). Release 1.2 closes G2.

Open: nothing from the review. The known weaknesses below remain.

## Targets and results

Release 1.2. The top's figures are those of the 1.2 top (`aou_1v2`), and the slice's are the slice's own sign-off in the same run. The bench figures are those of 1.1, whose netlist 1.2 keeps.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Sustained rate, uniform addresses | at least 910 ops per 1,000 cycles | 929.6 (942.0 in 1.0) | bench `test=workload` in `signoff run`, N2 | 7beae85 |
| Outstanding in the loaded window | at least 490 on average | 497.04 (502.31 in 1.0) | bench `test=workload`, N2 | 7beae85 |
| Receive to host, no conflict, no bank stall | at most 13 cycles | 10, also with wakes in every cycle | bench `test=workload`, `test=hot`, N2 | 7beae85 |
| Woken waiter to host, `host_ready` high | at most 5,074 cycles (specification) | 922 in the progress case; every waiter within its own bound; fails with the guard disabled | bench `test=hot`, goal `bench_woken_wait_max_cycles` and fault `eco_guard_off` of `signoff/aou_1v2.toml`, N2 | 7beae85 |
| False conflicts, 512 outstanding | under 4% | 3.13% | bench `test=workload`, N2 | 7beae85 |
| Memory BIST, 19 macros | at most 10,000 cycles | 3,373 | bench `test=mbist`, N2 | 7beae85 |
| Coverage, mutants | 90% lines and branches; 85% of drawn and 70% of control mutants | 100% lines and branches at both levels; top 29 of 30 and 16 of 20; slice 28 of 30 and 19 of 20 | `signoff run`, N2 | 7beae85 |
| Core clock, slice | 0.909 ns at SS, 0.63 V, 100 C | setup +4.34 ps; hold +2.59 ps | `signoff run`, N2 | 7beae85 |
| Core clock, top | 0.909 ns | setup +17.41 ps; hold +5.47 ps (slice views); flat: see `doc/integration.rst` | `signoff run`, N2; `make checks-1v2` | 7beae85 |
| Clock insertion, top pin to every sink | at most 600 ps | 362.0 ps (slow), 217.8 ps (fast) | `make checks-1v2`, N2 | 7beae85 |
| Clock skew across both levels | at most 100 ps | 74.0 ps (slow), 46.5 ps (fast) | `make checks-1v2`, N2 | 7beae85 |
| Static IR drop | 1% slice, 2% top | slice 0.43% (VSS); top 1.81% (VDD at the tag map); at the new top row 0.51% (VDD) and 0.39% (VSS), against 0.53% and 0.28% at the 1.1 top row | `signoff run`, `make north-ir`, N2 | 7beae85 |
| Power, workload | none set | slice 19.85 mW, top with four slices 106.21 mW | `signoff run`, N2 | 7beae85 |
| Partition utilization | 54% | routed: slice 53.4%, column 54.3% | `make checks-1v2`, `make -f scripts/checks.mk util-slvt-aou_slice`, N2 | 7beae85 |
| Scan chains | at most 800 flops | slice 663, top 457 to 463 (`clk`) and 136 (`pclk`); flush passes on both routed levels | `make checks-1v2`, N2 | 7beae85 |
| SLVT share | at most 35% of cells | 0% at both levels | `make checks-1v2`, N2 | 7beae85 |
| Cells | planned about 98,800 (specification, Size) | 98,892 synthesized (4 x 20,194 + 18,116) | `signoff run`, N2 | 7beae85 |
| Outline | about 2:1; goals 8,622 to 8,623 and 51,088 to 51,089 um2 | die 315.36 x 162.0 um, 51,088.32 um2 (1.95:1), core to 161.73 um; slice 114.048 x 75.6 um, 8,622.03 um2 | `signoff run`, N2 | 7beae85 |
| Layout inside the outline | every shape of the views inside the outline (hand-off) | GDS on every layer and LEF pins and obstructions inside; the 1.1 views still fail | `make views-1v2`, `make views-eco`, N2 | 7beae85 |

Figures that involve the SRAM macros rest on their typical-only Liberty views and are estimates. `runs/signoff.csv` holds the figures that `signoff run --record` wrote. The figures of release 1.0 are in `runs/clean_rebuild.rst` (M3) and those of release 1.1 in `runs/release_1v1.rst` (N1).

## Known weaknesses

Each is described with its cause in `doc/integration.rst` (Known weaknesses):

- The bound on a woken waiter's wait holds with `host_ready` high. Under host back-pressure only order and loss are guaranteed.
- Top mutant 30, a slice's registered run state stuck at 1, cannot be shown at the top's ports. Slice mutant 13 is caught only by the slice's own bench, which a release run does not count.
- The slice's bench and the top bench's seeds 2 to 8 run in RTL simulation only.
- The IR margin at the top is small, and the slices' drop under the top is added by reasoning, not solved as one grid.
- The kit's SRAM macros have no layout and typical-only timing views, and the kit has no antenna rules and no device-level LVS.
- No DRC across an abutment with a neighbour has been run.
- Release 1.3 (in development): the top's hold at FF is +0.30 ps, down from +5.47 ps, because a spare hop buffer unloads the flop `u_receive.head_desc[67]`; the spare flops of the top's clusters 18 to 21 arrive 5.0 to 12.3 ps after their chain successors; cluster 21 guards a single port buffer at the west end of a channel, 86 to 90 um from its flop's chain neighbours and leaf (`runs/spares.rst`).
- Spare gates take the level's majority threshold (RVT at both levels), while the flops and clock buffers are LVT, and their choice of masters follows the netlist's counts, so the AO22 and OAI22 of the top are kinds that its netlist uses only 7 and 12 times.
- The 1.2 ECO's router rewired pieces of 14 nets that the stage did not touch, among them the clock roots, and the top's worst hold moved from +6.26 to +5.47 ps on a path through no moved cell; which rewired net moved it was not traced (`runs/north.rst`).

## Releases

| Release | Commit of the build | Build run | Verdicts | Notes |
|---|---|---|---|---|
| 1.0 | d0ac70a | M3 (`make signoff` from an empty build folder) | SIGNOFF PASS at both levels, in the whole run and with `--release` | F1 open |
| 1.1 | 8890f37 | N1 (`make signoff-eco` from an empty build folder, 1.0 rebuilt and signed off in the same run) | SIGNOFF PASS for the slice, the 1.0 top and the ECO's top; `--record` and `--release` pass for the slice and the ECO's top | F1 closed by the forward-progress guard; G2 open |
| 1.2 | 7beae85 | N2 (`make signoff-1v2` from an empty build folder, 1.0 and 1.1 rebuilt and signed off in the same run) | SIGNOFF PASS for the slice and the 1.0, 1.1 and 1.2 tops; `--record` and `--release` pass for the slice and the 1.2 top | G2 closed: the layout lies inside the outline |

## Tools

The project needs the `signoff` command, which is its sign-off: only its SIGNOFF PASS counts as signed off. It also uses OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with the slang frontend, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of the flow, all found on `PATH` or in `$FLOW_HOME`. `make views-readback` needs a Python that imports `klayout.db` (`PYTHON_EXE`). `make model` needs rumur (Debian package `rumur`).

## Use

The test command, which continuous integration runs through `.ci/run`:

```
make ci
```

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, `signoff run --only lock,design,bench` on the patched sources of release 1.1 (`signoff/aou_eco.toml`), `signoff validate` on the 1.2 configuration (`signoff/aou_1v2.toml`, whose sources and bench are those of 1.1), the four-state reset simulation of both releases, the flow of `aou_slice` through global placement with its checks, `signoff run --early` on the placed slice and on the top's synthesized netlist, and the floorplan check on bad inputs. `.ci/run` on a clean clone of 7beae85 with an empty HOME took 18 minutes, on a machine shared with the first part of N2.

| Target | Work |
|---|---|
| `make function-<level>` | testbenches, coverage, mutants |
| `make xcheck` | four-state reset simulation in Icarus |
| `make model` | the Murphi models of the ordering protocol |
| `make synth-<level>`, `floorplan-<level>`, `place-<level>` | the flow through global placement, with its checks |
| `make early-<level>` | `signoff run --early` |
| `make picture-<level>` | the layout picture in `runs/` |
| `make -f flow/flow.mk cts-<level> grt-<level> route-<level> final-<level>` | clock tree, routing, ECO and GDS |
| `make -f scripts/checks.mk <check>` | the project's own checks (`doc/checks.rst`) |
| `make -f scripts/checks.mk pin-map` | the pin, scan and BIST map in `doc/pin_map.rst`, from the routed databases |
| `make layout` | both levels to GDS |
| `make signoff` | both levels to GDS, the whole `signoff run` of each, and the project's own checks |
| `make views`, `make views-<level>` | hand-off views after `make signoff`: GDS, LEF, Liberty by corner, netlist, SPEF by corner, SDC by mode, with the manifest `runs/views_manifest.rst` |
| `make views-readback` | reads the views back in OpenROAD, OpenSTA and KLayout against each other and the outline, into `runs/views_readback.rst` |
| `make eco-src`, `eco-synth`, `eco-final` | release 1.1: the patched copy of the sources under `build/eco/src`, its synthesis, and the ECO stage on the routed 1.0 top with the final report and GDS |
| `make bench-eco`, `xcheck-eco`, `signoff-aou_eco`, `checks-eco` | release 1.1: bench, four-state reset simulation, the whole `signoff run` and the project's checks of the ECO's top |
| `make signoff-eco` | release 1.1 from an empty build folder: `make signoff`'s levels and sign-off of 1.0, the ECO and its sign-off, and the checks of both tops |
| `make views-eco`, `receive-paths`, `picture-eco` | release 1.1: hand-off views with `runs/views_manifest_1v1.rst` and `runs/views_readback_1v1.rst`, the receive stage's slack before and after the ECO, and `runs/aou_eco_receive.png` |
| `make north-stage`, `north-final` | release 1.2: the ECO stage on the routed 1.1 top (`flow/aou/eco_north.tcl`), with the moved cells' timing before and after, then the final report and GDS under `build/north` |
| `make signoff-aou_1v2`, `checks-1v2`, `north-checks`, `north-ir` | release 1.2: the whole `signoff run`, the project's checks of the 1.2 top, the stage's own checks on its database and on two bad inputs, and the static drop at the north row before and after |
| `make signoff-1v2` | release 1.2 from an empty build folder: 1.0 and 1.1 as their targets build them, the ECO, the sign-off of the slice and all three tops, and the checks of all three tops |
| `make views-1v2`, `picture-north` | release 1.2: hand-off views with `runs/views_manifest_1v2.rst` and `runs/views_readback_1v2.rst`, and the pictures of the north edge before and after |
| `make spare-slice-final`, `spare-slice-abstract`, `spare-top-final` | release 1.3: the spare stages on the routed 1.0 slice (`build/slice_1v3`, with its views) and on the routed 1.2 top over the 1.3 slice (`build/top_1v3`), with timing before and after |
| `make signoff-aou_slice_1v3`, `signoff-aou_1v3`, `checks-1v3` | release 1.3: the whole `signoff run` of each level and the project's checks of both 1.3 levels |
| `make spare-distance`, `spare-distance-bad`, `chain-clocks-bad`, `hop-hold`, `hop-hold-bad`, `spare-levels`, `spare-map` | release 1.3: distance to the nearest cluster, one clock per chain, hold of the re-stitched scan hops, the 1.3 top carrying the 1.3 slice, and the spare-cell map `doc/spare_map.rst` |
| `make trial-slice`, `trial-top`, `signoff-trial-slice`, `signoff-trial-top` | release 1.3: the metal-only trial on a copy of each 1.3 database and its sign-off, not released |
| `make signoff-1v3`, `views-1v3` | release 1.3 from an empty build folder, and its hand-off views |

`THREADS` (default 8) sets the thread count of `signoff run`. The flow's thread counts are pinned in `flow/flow.mk` (six for `aou_slice`, eight for `aou`), and at those counts a rebuild repeats the databases exactly (`runs/clean_rebuild.rst`). From an empty build folder, `make signoff THREADS=8 CHECKS_THREADS=8` took 92 minutes, of which the flow of both levels took 65. Everything is built under `build/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, the wrappers and the project's own macro models |
| `tb/`, `model/` | the testbenches of both levels, the reference model and the Murphi models |
| `eco/` | the patch of release 1.1 and the make rules of both ECO releases |
| `flow/` | constraints by mode and level, and the flow scripts of both levels |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/`, `tests/` | the project's own checks, the pin map and view scripts, and their bad inputs |
| `doc/` | specification, interface, integration notes, pin map, verification, constraints, physical design, checks and the design review |
| `runs/` | the run table, run records, the closure record, the view manifest and read-back, and layout pictures |
