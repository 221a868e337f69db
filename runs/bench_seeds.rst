Bench seeds
===========

Run V1 built the top-level bench of commit bcac858 with Verilator in ``build/lead_seeds`` (the command in :doc:`verification`) and ran all twelve runs with ``+seed=1`` to ``+seed=8``, four at a time, 96 runs in all. Seeds 2 to 8 had not been run since the directed cases were added.

Failure
-------

93 runs passed. ``backpressure`` failed with seeds 4, 5 and 7, each in case M8:

.. code-block:: text

   BENCH ERROR cycle 5035: M8: operation 16 of 17 not at the host 60 cycles after the host resumed
   BENCH ERROR cycle 4315: M8: operation 10 of 17 not at the host 60 cycles after the host resumed
   BENCH ERROR cycle 4315: M8: operation 15 of 17 not at the host 60 cycles after the host resumed
   BENCH ERROR cycle 4855: M8: operation 10 of 17 not at the host 60 cycles after the host resumed

The three runs still accepted, issued and completed every operation (seed 4: 1,889 of each, 0 dropped).

Cause
-----

M8 offers 17 arrivals to one slice while the host is stalled and completes none of them before it checks that all 17 have reached the host. A copy of the bench that printed the bucket of each arrival at the failure showed that the late arrival always shared its bucket with an earlier one of the same case (seed 4: bucket 0x3723 for operations 0 and 16, seed 5: 0x2308 and 0x086c twice each, seed 7: 0x1c6a). The case draws each line at random among 256 buckets of a bank, with four or five arrivals a bank, so about one case in ten drew a bucket twice. The design held the second arrival of the bucket until the first completed, as the ordering rule requires, and the bench expected it at the host. The design was right and the case broke its own premise of idle buckets.

Fix
---

``case_m8`` now draws the line again while its bucket is already used by the case. With seed 1 no bucket was drawn twice, so the bench's random sequence and every output of all twelve seed-1 runs are unchanged, and the sign-off runs of the default seed (B5, T12) stand. After the fix all 96 runs pass.

.. list-table::
   :header-rows: 1

   * - Figure (``workload``)
     - Seed 1
     - Seeds 2 to 8
   * - ``ops_per_kcycle``
     - 942.0
     - 932.8 to 941.6
   * - ``latency_cycles``
     - 10
     - 10
   * - ``false_conflict_pct``
     - 3.44
     - 2.77 to 3.77
   * - ``outstanding_mean``
     - 502.31
     - 501.29 to 503.13
   * - ``mbist_cycles`` (``mbist``)
     - 3,373
     - 3,373

Seeds 2 to 8 were run in RTL simulation only. No mutant, coverage or gate-level run was made with them.
