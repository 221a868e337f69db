# Keelson-AOU

Keelson-AOU is the address-hazard ordering unit of an HPC NIC. It sits behind the NIC's two 400 Gb/s ports and lets operations to the same 256-byte line leave for the host one at a time, in arrival order, while operations to other lines pass freely. It is built in ASAP7 for a 1.1 GHz core clock as a top level (`aou`) and four copies of one hardened partition (`aou_slice`), with 19 SRAM macros, memory BIST at speed and full scan.

![Top level after detailed routing: four slices as blocks (blue), the central column with the descriptor macros and the tag map (orange), registers (dark green) and logic (light green)](runs/aou_5_3_fillcell.png)

The picture is the top level after detailed routing, from the run recorded in `runs/top_backend.rst`, drawn by `scripts/layout_picture.tcl` and `scripts/layout_picture.py` (`make picture-<level>` draws a level from its own build folder). The slices appear as their abstracts. `runs/aou_slice_6_final.png` shows the routed slice.

## Status

The design is **not signed off**. The RTL of both levels is complete at full size and passes its testbench, its coverage and mutant bars and the Murphi models of the ordering protocol. The RTL is not frozen yet. `aou_slice` has been taken to GDS, and in its whole `signoff run` 26 checks pass, including DRC, LVS, equivalence, gate-level simulation, crossings, IR drop and power. The one miss is hold at its input port registers (-21.2 ps at the fast corner), which stands in `signoff/pending`, so the slice is SIGNOFF OPEN, not signed off. Its figures are recorded in `runs/signoff.csv`. The top has been routed in a scratch build with the slices as views, with 0 DRC markers but -116.6 ps of setup on the slices' `scan_en` inputs, and it has no GDS or sign-off run yet. Every open item is listed in `signoff/pending`.

## Targets and results

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Sustained rate, uniform addresses | at least 910 ops per 1,000 cycles | 942.0 | bench `test=workload` in `make function-aou` | 9cc6dcf |
| Receive to host, no conflict, no bank stall | at most 13 cycles | 10, also with wakes in every cycle | bench `test=workload`, `test=hot` | 9cc6dcf |
| False conflicts, 512 outstanding | under 4% | 3.44% | bench `test=workload` | 9cc6dcf |
| Memory BIST, 19 macros | at most 10,000 cycles | 3,373 | bench `test=mbist` | 9cc6dcf |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass (100%); 30 of 30 and 16 of 20 | coverage: `signoff run --only ...,coverage,mutants`; mutants after the survivor tests | 9cc6dcf, d2b65dd |
| Core clock, slice | 0.909 ns at SS, 0.63 V, 100 C | setup +10.0 ps; hold -21.2 ps at FF (port registers) | `runs/slice_backend.rst`, B2 | 2758624 |
| Core clock, top | 0.909 ns | placed +26.7 ps; routed -116.6 ps (slice `scan_en` inputs) | `runs/top_host_output.rst`, `runs/top_backend.rst` | 4c3fdbd, 2758624 |
| Clock insertion, top pin to every sink | at most 600 ps | 445 ps (slow), estimate | `runs/top_backend.rst`, T6 | 2758624 |
| Clock skew across both levels | at most 100 ps | 102.0 ps (slow), estimate | `runs/top_backend.rst`, T6 | 2758624 |
| Static IR drop | 1% slice, 2% top | slice 0.41%; top not measured | `runs/slice_backend.rst`, B2 | 2758624 |
| Partition utilization | 54% | placed: slice 54.9%, column 55.2%; routed: 58.5%, 57.1% | `make place-<level>`, B2, T6 | 2758624 |
| Scan chains | at most 800 flops | slice 662 or 663, top 457 or 458 (`clk`) and 136 (`pclk`); flush passes on the routed slice | `make -f scripts/checks.mk scan-flush-aou_slice` | 2758624 |
| SLVT share | at most 35% of cells | 0% | `make -f scripts/checks.mk util-slvt-aou_slice` | 2758624 |
| Cells | about 120,000 | 98,789 synthesized (4 x 20,308 + 17,557) | `runs/first_synthesis.rst` | 5e6be95 |
| Outline | about 2:1 | 293.3 x 161.5 um (1.82:1) | `make floorplan-aou` | 5e6be95 |

The figures come from the runs recorded in `runs/`. Figures that involve the SRAM macros rest on their typical-only Liberty views and are estimates.

## Tools

The project needs the `signoff` command, which is its sign-off: only its SIGNOFF PASS counts as signed off. It also uses OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with the slang frontend, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of the flow, all found on `PATH` or in `$FLOW_HOME`. `make model` needs rumur (Debian package `rumur`).

## Use

The test command, which continuous integration runs through `.ci/run`:

```
make ci
```

It runs `signoff run --only lock,design,bench,mutants` on both levels, the four-state reset simulation, the flow of `aou_slice` through global placement with its checks, `signoff run --early` on the placed slice and on the top's synthesized netlist, and the floorplan check on bad inputs. It took 14 minutes on 8 threads from a clean checkout.

| Target | Work |
|---|---|
| `make function-<level>` | testbench, mutants |
| `make xcheck` | four-state reset simulation in Icarus |
| `make model` | the Murphi models of the ordering protocol |
| `make synth-<level>`, `floorplan-<level>`, `place-<level>` | the flow through global placement, with its checks |
| `make early-<level>` | `signoff run --early` |
| `make picture-<level>` | the layout picture in `runs/` |
| `make -f flow/flow.mk cts-<level> grt-<level> route-<level> final-<level>` | clock tree, routing, ECO and GDS |
| `make -f scripts/checks.mk <check>` | the project's own checks (`doc/checks.rst`) |
| `make signoff` | both levels to GDS, the whole `signoff run` of each, and the project's own checks (not yet run whole) |

`THREADS` (default 8) and `FLOW_THREADS` (default 6) set the thread counts. Results repeat exactly at a given count. Everything is built under `build/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, the wrappers and the project's own macro models |
| `tb/`, `model/` | the testbench, the reference model and the Murphi models |
| `flow/` | constraints by mode and level, and the flow scripts of both levels |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/`, `tests/` | the project's own checks and their bad inputs |
| `doc/` | specification, interface, verification, constraints, physical design and the design review |
| `runs/` | the run table, run records and layout pictures |
