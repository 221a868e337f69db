# Keelson-AOU

Keelson-AOU is the address-hazard ordering unit of an HPC NIC. It sits behind the NIC's two 400 Gb/s ports and lets operations to the same 256-byte line leave for the host one at a time, in arrival order, while operations to other lines pass freely. It is built in ASAP7 for a 1.1 GHz core clock as a top level (`aou`) and four copies of one hardened partition (`aou_slice`), with 19 SRAM macros, memory BIST at speed and full scan.

![Top level after detailed routing: four slices as blocks (blue), the central column with the descriptor macros and the tag map (orange), registers (dark green) and logic (light green)](runs/aou_6_final.png)

The picture is the routed top of release 1.5 (build W2), drawn by `scripts/layout_picture.tcl` and `scripts/layout_picture.py` (`make picture-<level>`). The slices appear as their abstracts, and `runs/aou_slice_6_final.png` shows the routed slice.

## Status

Release 1.5 is built from commit 174303a, whose flow inputs are those of 0a88127. It mends two faults of the 1.4 function in the RTL (review cases Q1 and Q2). A write whose setup phase ended while the synchronized APB reset still held the registers completed without `apb_pslverr` and without effect, and the forward-progress guard, which counted transfers, let admission run 22 cycles, so the bound on a woken waiter had risen to 5,556 cycles. A write now acts at the end of its setup phase or, after such a reset, at the end of the first access-phase cycle after it, and the guard counts admissions in consecutive cycles, so that a cycle without admission comes at least every 21 cycles and the bound is 5,074 cycles again. The mends of 1.4 stand: writes to `CTRL` and `STATUS` take wait states until their effect shows in reads, `OUTSTANDING` counts from the receive transfer, a BIST start hides the old result until the core has taken it, and both counts cross as one held word with a handshake (`doc/interface.rst`, Registers). The top is a new run from synthesis to GDS over the slice of release 1.0, whose sources and databases are unchanged, and its rows end one row below the north edge, so that the layout lies inside its outline. The build W2 (`runs/release_1v5.rst`) gave SIGNOFF PASS for both levels with `--record`, and every project check passed. The read-back of its views (`make views`) passes with nothing outside the outline, and `signoff run --release` then gave SIGNOFF PASS for both levels on that build (W3), with an empty pending list. The integration notes are in `doc/integration.rst`, and the pin, scan and BIST map in `doc/pin_map.rst`.

Closed: function, coverage and mutants at both levels; setup and hold in every mode at SS and FF; slew, capacitance and fanout; port budgets and port skew; DRC, LVS and equivalence; static IR drop with the bump feed points; clock-domain crossings, the held count word among them; the goals, the outline and the bound on the woken wait among them; clock insertion and skew across both levels; flat timing of both levels together; utilization, SLVT share, the scan flush, the outline check and the four-state reset simulation; review cases P1 to P4, Q1 and Q2.

Open: nothing from the review. The known weaknesses below remain.

## Targets and results

Release 1.5, build W2 of commit 174303a. The slice's figures are the slice's own sign-off in the same build.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Sustained rate, uniform addresses | at least 910 ops per 1,000 cycles | 928.0 | bench `test=workload` in `signoff run`, W2 | 174303a |
| Outstanding in the loaded window | at least 490 on average | 497.9 | bench `test=workload`, W2 | 174303a |
| Receive to host, no conflict, no bank stall | at most 13 cycles | 10, also with wakes in every cycle | bench `test=workload`, `test=hot`, W2 | 174303a |
| Woken waiter to host, `host_ready` high | at most 5,074 cycles (specification) | 998 in the progress case; every waiter within its own bound; fails with the guard disabled | bench `test=hot`, goal `bench_woken_wait_max_cycles` and fault `guard_off` of `signoff/aou.toml`, W2 | 174303a |
| Drain, BIST restart, sticky clears, broken runs | as the interface states | every case passes; on the 1.2 RTL 8 of 16 drained arrivals are lost, `DONE` reads 1 after a restart and the next run gets one transfer | bench `core_reset`, `mbist`, `apb`, `hot`, L1 and W2 | 174303a |
| First-access writes after an APB reset, admission runs | as the interface and specification state | every trial passes, and the longest admission run is 20; on the 1.4 RTL every write whose setup phase begins at the rise of `presetn` or at the first edge after it is lost, and admission runs 22 cycles | bench `apb_reset`, `mbist`, `hot`, W1 and W2 | 174303a |
| False conflicts, 512 outstanding | under 4% | 2.58% | bench `test=workload`, W2 | 174303a |
| Memory BIST, 19 macros | at most 10,000 cycles | 3,362 | bench `test=mbist`, W2 | 174303a |
| Coverage, mutants | 90% lines and branches; 85% of drawn and 70% of control mutants | 100% lines and branches at both levels; top 29 of 30 and 17 of 20; slice 28 of 30 and 19 of 20 | `signoff run`, W2 | 174303a |
| Core clock, slice | 0.909 ns at SS, 0.63 V, 100 C | setup +4.34 ps; hold +2.59 ps | `signoff run`, W2 | 174303a |
| Core clock, top | 0.909 ns | setup +36.85 ps; hold +9.17 ps (slice views); flat: setup +4.3 ps, hold +8.5 ps | `signoff run`, `make checks`, W2 | 174303a |
| Clock insertion, top pin to every sink | at most 600 ps | 394.1 ps (slow), 229.3 ps (fast) | `make checks`, W2 | 174303a |
| Clock skew across both levels | at most 100 ps | 82.7 ps (slow), 55.9 ps (fast) | `make checks`, W2 | 174303a |
| Port skew | 45.45 ps | 15.2 ps | `signoff run`, W2 | 174303a |
| Static IR drop | 1% slice, 2% top | slice 0.42%; top 1.81% (VDD) | `signoff run`, W2 | 174303a |
| Power, workload | none set | slice 19.79 mW, top with four slices 105.86 mW | `signoff run`, W2 | 174303a |
| Partition utilization | 54% | routed: slice 53.4%, column 54.6% | `make checks`, W2 | 174303a |
| Scan chains | at most 800 flops | slice 663, top 459 or 460 (`clk`) and 127 (`pclk`); flush passes on both routed levels | `make checks`, W2 | 174303a |
| SLVT share | at most 35% of cells | 0% at both levels | `make checks`, W2 | 174303a |
| Cells | planned about 98,800 (specification, Size) | 99,120 synthesized (4 x 20,194 + 18,344) | `signoff run`, W2 | 174303a |
| Outline | about 2:1; goals 8,622 to 8,623 and 51,088 to 51,089 um2 | die 315.36 x 162.0 um, 51,088.32 um2 (1.95:1), rows to 161.73 um; slice 114.048 x 75.6 um, 8,622.03 um2 | `signoff run`, W2 | 174303a |
| Layout inside the outline | every shape inside the outline (hand-off) | no shape of the database, the GDS or the LEF past the outline, on any layer; tap rule in all 1,359 rows | `make -f scripts/checks.mk outline-aou`, `make views`, W2 | 174303a |

Figures that involve the SRAM macros rest on their typical-only Liberty views and are estimates. `runs/signoff.csv` holds the figures that `signoff run --record` wrote. The figures of earlier releases are in `runs/clean_rebuild.rst` (1.0, M3), `runs/release_1v1.rst` (1.1, N1) and `runs/release_1v2.rst` (1.2, N2).

## Known weaknesses

Those of the block are described with their cause in `doc/integration.rst` (Known weaknesses), and those of the bench in `runs/release_1v5.rst` (Not checked):

- The bound on a woken waiter's wait holds with `host_ready` high. Under host back-pressure only order and loss are guaranteed.
- Top mutant 30, a slice's registered run state stuck at 1, cannot be shown at the top's ports. Slice mutant 13 is caught only by the slice's own bench, which a release run does not count. Three control mutants of the top survive (`runs/release_1v5.rst`).
- The fault of P4 is a race between bits, which a simulation without delays cannot show; it is covered by an RTL assertion on the held count word and by reasoning, not by a bench failure.
- The bench does not check the upper bounds of the wait states, judges `OUTSTANDING` against 128 cycles of history where the interface allows 88, and judges `DROP_COUNT` reads against 48 drops of history where the interface allows about 88 at one drop a cycle, a check tighter than the interface that bench builds with another timescale failed by a few drops.
- The first-access write case sees each write's effect at the ports, so a write that acted twice would pass it, and its APB signals change at falling edges of `pclk` only.
- The slice's bench and the top bench's seeds 2 to 8 run in RTL simulation only.
- The IR margin at the top is small, and the slices' drop under the top is added by reasoning, not solved as one grid.
- The kit's SRAM macros have no layout and typical-only timing views, and the kit has no antenna rules and no device-level LVS.
- No DRC across an abutment with a neighbour has been run.

## Releases

| Release | Commit of the build | Build run | Verdicts | Notes |
|---|---|---|---|---|
| 1.0 | d0ac70a | M3 (`make signoff` from an empty build folder) | SIGNOFF PASS at both levels, in the whole run and with `--release` | F1 open |
| 1.1 | 8890f37 | N1 (`make signoff-eco` from an empty build folder, 1.0 rebuilt and signed off in the same run) | SIGNOFF PASS for the slice, the 1.0 top and the ECO's top; `--record` and `--release` pass for the slice and the ECO's top | F1 closed by the forward-progress guard; G2 open |
| 1.2 | 7beae85 | N2 (`make signoff-1v2` from an empty build folder, 1.0 and 1.1 rebuilt and signed off in the same run) | SIGNOFF PASS for the slice and the 1.0, 1.1 and 1.2 tops; `--record` and `--release` pass for the slice and the 1.2 top | G2 closed: the layout lies inside the outline |
| 1.3 | not released | development runs Z1 to Z22 at d87487c (`runs/spares.rst`) | both levels SIGNOFF PASS with `--record` on a development build | spare cells and a metal-only trial; no release run |
| 1.4 | 14aa840 | L2 (slice and top flows, sign-off and checks from an empty build folder) | SIGNOFF PASS at both levels with `--record` and with `--release` (L3); every project check and the views' read-back pass | P1 to P4 closed; the top built again from synthesis |
| 1.5 | 174303a | W2 (the top's flow from synthesis in the build folder of L2, whose slice stages are unchanged; sign-off of both levels and the checks) | SIGNOFF PASS at both levels with `--record` and with `--release` (W3); every project check and the views' read-back pass | Q1 and Q2 closed; the top built again from synthesis |

The ECO stages of 1.1 and 1.2 and the spare-cell stages of 1.3 are no longer part of the build or of `make ci`, because releases 1.4 and 1.5 build the top from its RTL. Their scripts, patches, sign-off configurations and checks stay in the tree (`eco/`, `flow/aou/eco_*.tcl`, `flow/aou/north_timing.tcl`, `flow/aou_slice/eco_spare.tcl`, `flow/lib/spare_*.tcl`, `signoff/aou_eco.toml`, `signoff/aou_1v2.toml`, `signoff/*_1v3.toml`, `signoff/*_trial.toml`, `scripts/spare_checks.mk` and the scripts it calls) and run at the commits in the table above: `make signoff-eco` at 8890f37, `make signoff-1v2` at 7beae85 and `make signoff-1v3` at d87487c.

## Tools

The project needs the `signoff` command, which is its sign-off: only its SIGNOFF PASS counts as signed off. It also uses OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with the slang frontend, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of the flow, all found on `PATH` or in `$FLOW_HOME`. `make views-readback` needs a Python that imports `klayout.db` (`PYTHON_EXE`). `make model` needs rumur (Debian package `rumur`).

## Use

The test command, which continuous integration runs through `.ci/run`:

```
make ci
```

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the four-state reset simulation, the flow of `aou_slice` through global placement with its checks, `signoff run --early` on the placed slice and on the top's synthesized netlist, and the floorplan check on bad inputs. `.ci/run` on a clean clone of 1fcdb0a with an empty HOME passed in 33 minutes, on a machine shared with W3's top sign-off.

| Target | Work |
|---|---|
| `make function-<level>` | testbenches, coverage, mutants |
| `make xcheck` | four-state reset simulation in Icarus |
| `make model` | the Murphi models of the ordering protocol |
| `make synth-<level>`, `floorplan-<level>`, `place-<level>` | the flow through global placement, with its checks |
| `make early-<level>` | `signoff run --early` |
| `make picture-<level>` | the layout picture in `runs/` |
| `make -f flow/flow.mk cts-<level> grt-<level> route-<level> final-<level>` | clock tree, routing, ECO and GDS |
| `make -f scripts/checks.mk <check>` | the project's own checks (`doc/checks.rst`), `make -f scripts/checks.mk checks` all of them |
| `make -f scripts/checks.mk pin-map` | the pin, scan and BIST map in `doc/pin_map.rst`, from the routed databases |
| `make layout` | both levels to GDS |
| `make signoff` | both levels to GDS, the whole `signoff run` of each, and the project's own checks |
| `make views`, `make views-<level>` | hand-off views after `make signoff`: GDS, LEF, Liberty by corner, netlist, SPEF by corner, SDC by mode, with the manifest `runs/views_manifest.rst` |
| `make views-readback` | reads the views back in OpenROAD, OpenSTA and KLayout against each other and the outline, into `runs/views_readback.rst` |

`THREADS` (default 8) sets the thread count of `signoff run`. The flow's thread counts are pinned in `flow/flow.mk` (six for `aou_slice`, eight for `aou`), and at those counts a rebuild repeats the databases exactly (`runs/clean_rebuild.rst`). In L2, from an empty build folder, the slice's flow with its abstract took 49 minutes. In W2 the top's flow from synthesis to GDS took 32 minutes, and the sign-off of the top 33 minutes at `-j 10`, beside the slice's release run. Everything is built under `build/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, the wrappers and the project's own macro models |
| `tb/`, `model/` | the testbenches of both levels, the reference model and the Murphi models |
| `eco/` | the patch and make rules of the ECO releases 1.1 to 1.3, outside the build |
| `flow/` | constraints by mode and level, and the flow scripts of both levels |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/`, `tests/` | the project's own checks, the pin map and view scripts, and their bad inputs |
| `doc/` | specification, interface, integration notes, pin map, verification, constraints, physical design, checks and the design review |
| `runs/` | the run table, run records, the closure record, the view manifest and read-back, and layout pictures |
