Release 1.1
===========

Release 1.1 was built in run N1: one ``make signoff-eco THREADS=8 CHECKS_THREADS=8`` of commit 8890f37 from a fresh clone with an empty build folder. The target builds release 1.0 as ``make layout`` does, signs off the slice, the 1.0 top and the ECO's top (``signoff/aou_eco.toml``) after the ECO stage, and runs the project's checks on both tops. The slice and the ECO's top were then signed off again with ``--record`` and with ``--release`` on that build, each run in its own output folder.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/aou_slice.toml`` in N1
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/aou.toml`` (release 1.0 top) in N1
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/aou_eco.toml`` (release 1.1 top) in N1
     - SIGNOFF PASS, 32 checks, ``record`` against the rows of X3 included
   * - the project's checks of both tops in N1 (``checks-1v0``, ``checks-eco``, ``xcheck-eco``)
     - every check passed
   * - ``--record``, slice and ECO top (R2)
     - SIGNOFF PASS at both; ``runs/signoff.csv`` came out unchanged
   * - ``--release``, slice and ECO top (R2)
     - SIGNOFF PASS at both, with an empty pending list

The 1.0 top of N1 has the same routed DEF and netlist as M3, and N1's ECO stage gave the same routed DEF as the development build X2, byte for byte.

Figures against M3
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - M3 (1.0)
     - N1 (1.1)
   * - Top setup / hold (sign-off)
     - +17.99 / +6.26 ps
     - +17.33 / +6.26 ps
   * - Slice setup / hold
     - +4.34 / +2.59 ps
     - +4.34 / +2.59 ps
   * - ``rx_valid`` to ``rx_ready`` (``make receive-paths``)
     - +157.26 ps
     - +160.77 ps
   * - Clock insertion / skew, slow
     - 362.7 / 74.0 ps
     - 362.1 / 74.0 ps
   * - Top IR drop, VDD
     - 1.82%
     - 1.81%
   * - Top power, workload
     - 106.34 mW
     - 106.21 mW
   * - ``ops_per_kcycle`` / ``outstanding_mean``
     - 942.0 / 502.31
     - 929.6 / 497.04
   * - ``woken_wait_max_cycles``
     - unbounded (F1)
     - 922 (bound 5,074)
   * - Top cells synthesized
     - 17,991
     - 18,116 (28 cells added to the layout)
   * - Chain 24
     - 457 flops
     - 463 flops

Wall time
---------

``make signoff-eco`` took 98 minutes of wall time (M3's ``make signoff`` took 92). The flow of both 1.0 levels took about 61 minutes, the ECO stage with its final report and GDS about 20 minutes beside the slice's sign-off, the sign-off of the 1.0 top and of the ECO's top about 15 minutes side by side, and the checks of both tops the rest. The two ``--record`` runs took 18 minutes together and the two ``--release`` runs, beside ``make views-eco``, 19 minutes.

Views
-----

``make views-eco FLOW_SLICE_STAGE=6_final`` wrote the views of both levels (``runs/views_manifest_1v1.rst``). The read-back (``runs/views_readback_1v1.rst``) passed every item but two: the top's GDS has shapes on 15 layers and its LEF on 13 layers up to 0.023 um past the north edge. These are the rail on the north row boundary, its via stacks and the M5 ends around them, and the top-row cells' own layout, which the ECO could not cut (review case G2, open).

What was not run
----------------

The slice bench and the top bench's seeds 2 to 8 ran in RTL simulation only, as in 1.0. ``tests/cases/bench_faults.sh`` (about 25 minutes) was run on the working tree before N1, not in N1. No DRC across an abutment with a neighbour was run.
