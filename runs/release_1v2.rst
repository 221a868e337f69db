Release 1.2
===========

Release 1.2 was built in run N2: one ``make signoff-1v2 THREADS=8`` of commit 7beae85 from a fresh clone with an empty build folder. The target builds release 1.0 as ``make layout`` does, signs off the slice, applies the 1.1 ECO and signs off the 1.1 top, applies the north-edge ECO (``flow/aou/eco_north.tcl``) to the routed 1.1 top, signs off the 1.0 and 1.2 tops (``signoff/aou.toml``, ``signoff/aou_1v2.toml``), and runs the project's checks on all three tops. The slice and the 1.2 top were then signed off again with ``--record`` and with ``--release`` on that build (R3), each run in its own output folder.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/aou_slice.toml`` in N2
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/aou.toml`` (release 1.0 top) in N2
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/aou_eco.toml`` (release 1.1 top) in N2
     - SIGNOFF PASS, 32 checks
   * - ``signoff run signoff/aou_1v2.toml`` (release 1.2 top) in N2
     - SIGNOFF PASS, 32 checks, ``frozen`` against the 1.1 database and ``record`` against the rows of Y6 included
   * - the project's checks of the three tops in N2 (``checks-1v0``, ``checks-eco``, ``checks-1v2``)
     - every check passed, the north-edge checks with their two bad inputs and the four-state reset simulation among them
   * - ``--record``, slice and 1.2 top (R3)
     - SIGNOFF PASS at both; ``runs/signoff.csv`` came out unchanged
   * - ``--release``, slice and 1.2 top (R3)
     - SIGNOFF PASS at both, with an empty pending list

The pending list was empty. The 1.2 top of N2 has the same routed DEF and netlist as the development run Y2, and its 1.1 top the same routed DEF as the development build of 1.1, byte for byte.

Figures against N1
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - N1 (1.1)
     - N2 (1.2)
   * - Top setup / hold (sign-off)
     - +17.33 / +6.26 ps
     - +17.41 / +5.47 ps
   * - Slice setup / hold
     - +4.34 / +2.59 ps
     - +4.34 / +2.59 ps
   * - Port skew (func, SS)
     - 25.5 ps
     - 25.5 ps
   * - Clock insertion / skew, slow
     - 362.1 / 74.0 ps
     - 362.0 / 74.0 ps
   * - Clock insertion / skew, fast
     - 217.8 / 46.4 ps
     - 217.8 / 46.5 ps
   * - Top IR drop, worst point (VDD / VSS)
     - 1.81% / 1.56%
     - 1.81% / 1.56%, at the tag map as before
   * - IR drop at the top row (VDD / VSS), ``make north-ir``
     - 3.72 mV (0.53%) / 1.94 mV (0.28%), row at 161.73 to 162.0 um
     - 3.60 mV (0.51%) / 2.74 mV (0.39%), row at 161.46 to 161.73 um
   * - Top power, workload
     - 106.21 mW
     - 106.21 mW
   * - Central column utilization
     - 54.2%
     - 54.3% (the core ends one row lower)
   * - Stored core
     - 0, 0.54 to 315.36, 162.0 um
     - 0, 0.54 to 315.36, 161.73 um
   * - ``frozen``
     - 28 cells added, 83 nets rerouted (against 1.0)
     - 2 cells moved, 18 nets rerouted (against 1.1)
   * - ``ops_per_kcycle`` / ``woken_wait_max_cycles``
     - 929.6 / 922
     - 929.6 / 922

At the new top row the worst ``VSS`` drop rose by 0.8 mV, since that row's ``VSS`` rail at 161.46 um is now the topmost and the rail at 162.0 um with its 11 via stacks is gone. The worst ``VDD`` point of that area is a clock buffer of a descriptor macro (``u_desc_ram_1.u_clock_gate.clock_buffer2847``) in both releases. Both are far below the top's worst point at the tag map.

Wall time
---------

``make signoff-1v2`` took 147 minutes of wall time, from 18:14 to 20:41 (N1's ``make signoff-eco`` took 98). By the dates of the files in the build folder: the flow of both 1.0 levels took 80 minutes (61 in N1; a clean-clone run of ``.ci/run`` shared the machine for the first 18 of them), the 1.1 ECO 16 minutes beside the slice's sign-off, the north-edge stage with its timing reads, final report and GDS 16 minutes beside the 1.1 top's sign-off (21 minutes), the sign-off of the 1.0 and 1.2 tops 19 minutes side by side, and the checks of the three tops 11 minutes. The ``--record`` and ``--release`` runs of the 1.2 top started beside the last checks and took 30 minutes side by side; those of the slice followed, 35 minutes in all, beside ``make views-1v2`` and ``make views-eco``.

Views
-----

``make views-1v2 FLOW_SLICE_STAGE=6_final`` wrote the views of both levels (``runs/views_manifest_1v2.rst``). The read-back (``runs/views_readback_1v2.rst``) passed every item: no shape of the top's GDS on any layer, and no pin shape or obstruction of its LEF, lies outside the outline; the GDS top cell's box is 0, 0 to 315.36, 162.0 um. ``make views-eco`` on the same build wrote the 1.1 views again, and their read-back still fails at the north edge (``runs/views_readback_1v1.rst``), as the north-edge checks fail on the 1.1 database.

After N2, ``make -f scripts/checks.mk scan-flush-aou_slice`` was run into ``build/checks_1v2`` on the N2 build, because ``scripts/integration_figures.py`` reads the slice's flush from the checks folder of the top; N2's ``checks-1v0`` had flushed the same slice database. ``make -f scripts/checks.mk pin-map`` was run on the 1.2 database of the same build: ``doc/pin_map.rst`` changed only in the names of its source databases, since no pin, chain or macro moved. ``make checks-1v2`` now includes both.

What was not run
----------------

The slice bench and the top bench's seeds 2 to 8 ran in RTL simulation only, as before. ``tests/cases/bench_faults.sh`` was not run again, since 1.2 changes no RTL or bench. No DRC across an abutment with a neighbour was run. Which of the 14 nets that the router rewired moved the top's worst hold by 0.79 ps was not traced (``runs/north.rst``).
