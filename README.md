# Keelson-AOU

Keelson-AOU is the address-hazard ordering unit of an HPC NIC. It sits behind the NIC's two 400 Gb/s ports and lets operations to the same 256-byte line leave for the host one at a time, in arrival order, while operations to other lines pass freely. It is built in ASAP7 for a 1.1 GHz core clock as a top level (`aou`) and four copies of one hardened partition (`aou_slice`), with 19 SRAM macros, memory BIST at speed and full scan.

![Top level after detailed routing: four slices as blocks (blue), the central column with the descriptor macros and the tag map (orange), registers (dark green) and logic (light green)](runs/aou_6_final.png)

The picture is the routed top of the release build M3, drawn by `scripts/layout_picture.tcl` and `scripts/layout_picture.py` (`make picture-<level>`). The slices appear as their abstracts, and `runs/aou_slice_6_final.png` shows the routed slice.

## Status

Release 1.0 is built from commit d0ac70a. One `make signoff` of that commit from an empty build folder (run M3, `runs/clean_rebuild.rst`) built both levels to GDS and gave SIGNOFF PASS at both, with an empty pending list, and every project check passed. `signoff run --release` then passed at both levels on that build (`runs/release.rst`). The integration notes for placing the block are in `doc/integration.rst`, and the pin, scan and BIST map in `doc/pin_map.rst`.

Closed: function, coverage and mutants at both levels; setup and hold in every mode at SS and FF; slew, capacitance and fanout; port budgets and port skew; DRC, LVS and equivalence; static IR drop with the bump feed points; clock-domain crossings; the goals, the outline among them; clock insertion and skew across both levels; flat timing of both levels together; utilization, SLVT share, the scan flush and the four-state reset simulation. `runs/closure.rst` follows each class from the first routed pass to the release build.

Open: woken waiters can be held back without bound by a source that offers a non-conflicting arrival in every cycle (review case F1). The fix is planned as a functional ECO of the top for the first release after 1.0.

## Targets and results

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Sustained rate, uniform addresses | at least 910 ops per 1,000 cycles | 942.0 | bench `test=workload` in `signoff run` | d0ac70a |
| Receive to host, no conflict, no bank stall | at most 13 cycles | 10, also with wakes in every cycle | bench `test=workload`, `test=hot` | d0ac70a |
| False conflicts, 512 outstanding | under 4% | 3.44% | bench `test=workload` | d0ac70a |
| Memory BIST, 19 macros | at most 10,000 cycles | 3,373 | bench `test=mbist` | d0ac70a |
| Coverage, mutants | 90% lines and branches; 85% of drawn and 70% of control mutants | 100% lines and branches at both levels; top 29 of 30 and 16 of 20; slice 28 of 30 and 19 of 20 (27 of 30 in the release run, which leaves out the slice bench) | `signoff run`, M3 | d0ac70a |
| Core clock, slice | 0.909 ns at SS, 0.63 V, 100 C | setup +4.34 ps; hold +2.59 ps | `signoff run`, M3 | d0ac70a |
| Core clock, top | 0.909 ns | setup +17.99 ps; hold +6.26 ps (slice views); flat: setup +4.2 ps (inside a slice), hold +6.3 ps (top, shift, fast); top to slice +421.6 ps setup and +11.7 ps hold | `signoff run`, M3; `make -f scripts/checks.mk flat-timing` | d0ac70a |
| Clock insertion, top pin to every sink | at most 600 ps | 362.7 ps (slow), 218.1 ps (fast) | `make -f scripts/checks.mk clock-latency`, M3 | d0ac70a |
| Clock skew across both levels | at most 100 ps | 74.0 ps (slow), 46.4 ps (fast) | `make -f scripts/checks.mk clock-latency`, M3 | d0ac70a |
| Static IR drop | 1% slice, 2% top | slice 0.43% (VSS); top 1.82% (VDD at the tag map) | `signoff run`, M3 | d0ac70a |
| Power, workload | none set | slice 19.85 mW, top with four slices 106.34 mW | `signoff run`, M3 | d0ac70a |
| Partition utilization | 54% | routed: slice 53.4%, column 54.2% | `make -f scripts/checks.mk util-slvt-<level>`, M3 | d0ac70a |
| Scan chains | at most 800 flops | slice 663, top 457 or 458 (`clk`) and 136 (`pclk`); flush passes on both routed levels | `make -f scripts/checks.mk scan-flush-<level>`, M3 | d0ac70a |
| SLVT share | at most 35% of cells | 0% at both levels | `make -f scripts/checks.mk util-slvt-<level>`, M3 | d0ac70a |
| Cells | planned about 98,800 (specification, Size) | 98,767 synthesized (4 x 20,194 + 17,991) | `signoff run`, M3 | d0ac70a |
| Outline | about 2:1; goals 8,622 to 8,623 and 51,088 to 51,089 um2 | die 315.36 x 162.0 um, 51,088.32 um2 (1.95:1); slice 114.048 x 75.6 um, 8,622.03 um2 | `signoff run`, M3 | d0ac70a |

Figures that involve the SRAM macros rest on their typical-only Liberty views and are estimates. `runs/signoff.csv` holds the figures that `signoff run --record` wrote on the M3 build.

## Known weaknesses

Each is described with its cause in `doc/integration.rst` (Known weaknesses):

- Woken waiters have no bound on their wait while a source offers a non-conflicting arrival in every cycle (F1, planned fix after 1.0).
- Top mutant 30, a slice's registered run state stuck at 1, cannot be shown at the top's ports. Slice mutant 13 is caught only by the slice's own bench, which a release run does not count.
- The slice's bench and the top bench's seeds 2 to 8 run in RTL simulation only.
- The IR margin at the top is small, and the slices' drop under the top is added by reasoning, not solved as one grid.
- The top's GDS and abstract reach 0.023 um beyond the north edge (rails and strap ends of the top row).
- The kit's SRAM macros have no layout and typical-only timing views, and the kit has no antenna rules and no device-level LVS.

## Releases

| Release | Commit of the build | Build run | Verdicts | Notes |
|---|---|---|---|---|
| 1.0 | d0ac70a | M3 (`make signoff` from an empty build folder) | SIGNOFF PASS at both levels, in the whole run and with `--release` | F1 open, planned as a functional ECO of the top |

## Tools

The project needs the `signoff` command, which is its sign-off: only its SIGNOFF PASS counts as signed off. It also uses OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with the slang frontend, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of the flow, all found on `PATH` or in `$FLOW_HOME`. `make views-readback` needs a Python that imports `klayout.db` (`PYTHON_EXE`). `make model` needs rumur (Debian package `rumur`).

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
| `make -f scripts/checks.mk pin-map` | the pin, scan and BIST map in `doc/pin_map.rst`, from the routed databases |
| `make layout` | both levels to GDS |
| `make signoff` | both levels to GDS, the whole `signoff run` of each, and the project's own checks |
| `make views`, `make views-<level>` | hand-off views after `make signoff`: GDS, LEF, Liberty by corner, netlist, SPEF by corner, SDC by mode, with the manifest `runs/views_manifest.rst` |
| `make views-readback` | reads the views back in OpenROAD, OpenSTA and KLayout against each other and the outline, into `runs/views_readback.rst` |

`THREADS` (default 8) sets the thread count of `signoff run`. The flow's thread counts are pinned in `flow/flow.mk` (six for `aou_slice`, eight for `aou`), and at those counts a rebuild repeats the databases exactly (`runs/clean_rebuild.rst`). From an empty build folder, `make signoff THREADS=8 CHECKS_THREADS=8` took 92 minutes, of which the flow of both levels took 65. Everything is built under `build/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, the wrappers and the project's own macro models |
| `tb/`, `model/` | the testbenches of both levels, the reference model and the Murphi models |
| `flow/` | constraints by mode and level, and the flow scripts of both levels |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/`, `tests/` | the project's own checks, the pin map and view scripts, and their bad inputs |
| `doc/` | specification, interface, integration notes, pin map, verification, constraints, physical design, checks and the design review |
| `runs/` | the run table, run records, the closure record, the view manifest and read-back, and layout pictures |
