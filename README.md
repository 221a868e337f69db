# Keelson-AOU

Keelson-AOU is the address-hazard ordering unit of an HPC NIC. It sits behind the NIC's two 400 Gb/s ports and lets operations to the same 256-byte line leave for the host one at a time, in arrival order, while operations to other lines pass freely. It is built in ASAP7 for a 1.1 GHz core clock as a top level (`aou`) and four copies of one hardened partition (`aou_slice`), with 19 SRAM macros, memory BIST at speed and full scan.

![Top level after detailed routing: four slices as blocks (blue), the central column with the descriptor macros and the tag map (orange), registers (dark green) and logic (light green)](runs/aou_6_final.png)

The picture is the top level after routing and fill, from run T12 recorded in `runs/top_backend.rst`, drawn by `scripts/layout_picture.tcl` and `scripts/layout_picture.py` (`make picture-<level>` draws a level from its own build folder). The slices appear as their abstracts. `runs/aou_slice_6_final.png` shows the routed slice.

## Status

The RTL is frozen (see "RTL freeze" in `doc/specification.rst`); a later RTL change needs a reason from a report, a review or a failing test. Both levels have been taken to GDS with the slices merged into the top.

`aou_slice` is **signed off**: its whole `signoff run` (runs B4 to B6) gives SIGNOFF PASS with 27 checks, setup +3.19 ps, hold +2.45 ps, IR drop 0.43%. Its function checks run the top-level bench and a bench of the slice alone at its own ports.

`aou` is **signed off**: its whole `signoff run` in all four modes (run T12) gives SIGNOFF PASS with 29 checks, timing, IR drop, DRC, LVS, equivalence and the gate-level BIST simulation of all 19 macros among them, with setup +13.97 ps, hold +7.59 ps and a worst drop of 1.82%. The project's own checks across both levels pass: clock skew 67.0 ps and insertion 357.2 ps at the slow corner, flat timing in every mode at both corners, utilization, SLVT share and the scan flush of every chain. `signoff/pending` lists one item, a locked limit that is looser than the specification.

## Targets and results

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Sustained rate, uniform addresses | at least 910 ops per 1,000 cycles | 942.0 | bench `test=workload` in `make function-aou` | 9cc6dcf |
| Receive to host, no conflict, no bank stall | at most 13 cycles | 10, also with wakes in every cycle | bench `test=workload`, `test=hot` | 9cc6dcf |
| False conflicts, 512 outstanding | under 4% | 3.44% | bench `test=workload` | 9cc6dcf |
| Memory BIST, 19 macros | at most 10,000 cycles | 3,373 | bench `test=mbist` | 9cc6dcf |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass (100%); top 29 of 30 and 16 of 20 (survivor 30, `run_q` of a slice stuck at 1, cannot be shown at the top's ports, see `doc/verification.rst`); slice 28 of 30 and 19 of 20 | `signoff run`, T12; B6 | 1151cb0; 991aa9c |
| Core clock, slice | 0.909 ns at SS, 0.63 V, 100 C | setup +3.19 ps; hold +2.45 ps | `signoff run`, B5 | 1151cb0 |
| Core clock, top | 0.909 ns | setup +13.97 ps; hold +7.59 ps (views); flat: setup +3.1 ps, hold +7.6 ps, boundary paths +419.4 ps setup and +8.2 ps hold | `signoff run`, T12; `make -f scripts/checks.mk flat-timing` | 1151cb0 |
| Clock insertion, top pin to every sink | at most 600 ps | 357.2 ps (slow), 223.5 ps (fast) | `make -f scripts/checks.mk clock-latency`, T12 | 1151cb0 |
| Clock skew across both levels | at most 100 ps | 67.0 ps (slow), 54.5 ps (fast) | `make -f scripts/checks.mk clock-latency`, T12 | 1151cb0 |
| Static IR drop | 1% slice, 2% top | slice 0.43%; top 1.82% (VDD at the tag map), slices 1.33% at the top plus 0.43% of their own | `signoff run`, B5, T12 | 1151cb0 |
| Partition utilization | 54% | routed: slice 53.4%, column 54.3% | `make -f scripts/checks.mk util-slvt-<level>`, B5, T12 | 1151cb0 |
| Scan chains | at most 800 flops | slice 663, top 457 or 458 (`clk`) and 136 (`pclk`); flush passes on both routed levels | `make -f scripts/checks.mk scan-flush-<level>`, B5, T12 | 1151cb0 |
| SLVT share | at most 35% of cells | 0% at both levels | `make -f scripts/checks.mk util-slvt-<level>`, B5, T12 | 1151cb0 |
| Cells | about 120,000 | 98,767 synthesized (4 x 20,194 + 17,991) | `signoff run`, B5, T12 | 1151cb0 |
| Outline | about 2:1 | die 315.36 x 162.0 um, 51,088 um2 (1.95:1); slice 114.048 x 75.6 um | `signoff run`, T12 | 1151cb0 |

The figures come from the runs recorded in `runs/`. Figures that involve the SRAM macros rest on their typical-only Liberty views and are estimates.

## Tools

The project needs the `signoff` command, which is its sign-off: only its SIGNOFF PASS counts as signed off. It also uses OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with the slang frontend, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of the flow, all found on `PATH` or in `$FLOW_HOME`. `make model` needs rumur (Debian package `rumur`).

## Use

The test command, which continuous integration runs through `.ci/run`:

```
make ci
```

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the four-state reset simulation, the flow of `aou_slice` through global placement with its checks, `signoff run --early` on the placed slice and on the top's synthesized netlist, and the floorplan check on bad inputs. It took about 17 minutes from a clean checkout.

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
| `make layout` | both levels to GDS |
| `make views`, `make views-<level>` | hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC |
| `make views-readback` | reads the views back in OpenROAD, OpenSTA and KLayout against each other and the outline, into `runs/views_readback.rst` |
| `make signoff` | both levels to GDS, the whole `signoff run` of each, and the project's own checks |

`THREADS` (default 8) sets the thread count of `signoff run`. The flow's thread counts are pinned in `flow/flow.mk` (six for `aou_slice`, eight for `aou`), since its results repeat exactly only at the same count. From a clean checkout, `make layout` took 60 minutes. Everything is built under `build/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, the wrappers and the project's own macro models |
| `tb/`, `model/` | the testbenches of both levels, the reference model and the Murphi models |
| `flow/` | constraints by mode and level, and the flow scripts of both levels |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/`, `tests/` | the project's own checks and their bad inputs |
| `doc/` | specification, interface, verification, constraints, physical design and the design review |
| `runs/` | the run table, run records and layout pictures |
