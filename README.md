# Keelson-AOU

Keelson-AOU is the address-hazard ordering unit of an HPC NIC. It sits behind the NIC's two 400 Gb/s ports and lets operations to the same 256-byte line leave for the host one at a time, in arrival order, while operations to other lines pass freely. It is built in ASAP7 for a 1.1 GHz core clock as a top level (`aou`) and four copies of one hardened partition (`aou_slice`), with 19 SRAM macros, memory BIST at speed and full scan.

![Placed top level: four slices (blue), the central column with the descriptor macros and tag map (orange), registers (dark green) and logic (light green)](runs/aou_3_4_place_resized.png)

The picture is the top level after global placement, drawn by `make picture-aou` (`scripts/layout_picture.tcl` and `scripts/layout_picture.py`). The slices appear as their abstracts.

## Status

The design is **not signed off**. The RTL of both levels is complete at full size and passes its testbench, and both levels are placed on their designed floorplans. Clock trees, routing, GDS and the whole sign-off run are the next work. Every open item is listed in `signoff/pending`.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained rate, uniform addresses | at least 910 ops per 1,000 cycles | 936.8 | bench `test=workload`, `make function-aou` |
| Receive to host, no conflict, no bank stall | at most 13 cycles | 10 | bench `test=workload` and `test=hot` |
| False conflicts, 512 outstanding | under 4% | 3.02% | bench `test=workload` |
| Memory BIST, 19 macros | at most 10,000 cycles | 3,373 | bench `test=mbist` |
| Core clock | 0.909 ns at SS, 0.63 V, 100 C | placed WNS: slice -13.4 ps, top see below | `make place-aou_slice`, `make place-aou` |
| Clock insertion, top pin to every sink | at most 600 ps | not measured (no tree yet) | |
| Clock skew across both levels | at most 100 ps | not measured (no tree yet) | |
| Partition utilization | 54% | slice 54.9%, central column 55.2% (placed) | `make place-aou_slice`, `make place-aou` |
| Scan chains | at most 800 flops | slice 661 or 662, top 457 or 458 (`clk`) and 136 (`pclk`) | `make place-aou_slice`, `make place-aou` |
| SLVT share | at most 35% of cells | 0% (no SLVT cell is used) | flow settings |
| Static IR drop | 1% slice, 2% top | not measured | |
| Cells | about 120,000 | 98,789 synthesized (4 x 20,308 + 17,557) | `make synth-aou_slice`, `make synth-aou` |
| Outline | about 2:1 | 293.3 x 161.5 um (1.82:1) | `make floorplan-aou` |

The figures come from the runs recorded in `runs/`. Figures that involve the SRAM macros rest on their typical-only Liberty views and are estimates.

## Tools

The project needs the `signoff` command, which is its sign-off: only its SIGNOFF PASS counts as signed off. It also uses OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with the slang frontend, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of the flow, all found on `PATH` or in `$FLOW_HOME`. `make model` needs rumur (Debian package `rumur`).

## Use

The test command, which continuous integration runs through `.ci/run`:

```
make ci
```

It runs `signoff run --only lock,design,bench,mutants` on both levels, the four-state reset simulation, the flow of `aou_slice` through global placement with its checks, `signoff run --early` on the placed slice and on the top's synthesized netlist, and the floorplan check on bad inputs. It takes about 15 minutes on 8 threads.

| Target | Work |
|---|---|
| `make function-<level>` | testbench, mutants |
| `make xcheck` | four-state reset simulation in Icarus |
| `make model` | the Murphi models of the ordering protocol |
| `make synth-<level>`, `floorplan-<level>`, `place-<level>` | the flow through global placement, with its checks |
| `make early-<level>` | `signoff run --early` |
| `make picture-<level>` | the layout picture in `runs/` |
| `make signoff` | a whole `signoff run` of both levels |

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
