Slice bench
===========

Slice mutant 13 (the S3 wake without its ``cmp_old_zero`` term) had survived every mutant run of ``aou_slice``, because the slice's sign-off ran only the top-level bench, and the top never sends a completion to a counter at zero. ``tb/aou_slice_tb.sv`` was written from the specification to drive one slice at its own ports (see Slice bench in ``doc/verification.rst``), and was added to ``signoff/aou_slice.toml`` as an ``[[extra_bench]]``.

Failure
-------

Run V2 was ``signoff run`` with ``--only lock,design,bench,coverage,mutants`` on a copy of the configuration with the new bench, on the unchanged RTL. Coverage and mutants stopped, because every run of the new bench failed on the unmutated RTL:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 128 s
           error run: run test=order of aou_slice_tb does not pass: BENCH FAIL cycle 164: tag 301 written into the issue queue at cycle 163 held back with a slow credit and no fast tag

Every tag bound for the issue queue (a woken waiter, or an arrival that found zero without a fast credit) reached ``iss_`` one edge later than the bench expected, and nothing else differed. In ``order`` with seed 1, tag 287 found its counter at zero in S3 at edge 170 with no fast credit, S4 ended at edge 171 with one of the four slow credits in use and no fast tag, and the port showed it at edge 173 where the bench expected 172.

Cause
-----

The specification's pipeline put the issue queue write at the end of S4. The RTL registers woken waiters and non-fast arrivals once at the end of S4 and writes the queue at the next edge, so that the wait buffer's search ends in a flop and both writes stay in order. It has done so since its first version, and the register was never written into the specification. The Murphi pipeline model follows the specification and has no such register either. No requirement sets the latency of the issue queue path. Only the fast path has a fixed latency, and the top-level bench measures it at 10 cycles.

Fix
---

The RTL is frozen and the register serves timing, so the specification was corrected: the S4 row of the pipeline table and the issue queue section now state the register, and that a tag bound for the queue reaches the issued-tag register two edges after S4 at the earliest. ``doc/model_checking.rst`` states that the model leaves the register out, and why this was reasoned, not checked, to leave its results unchanged. The bench's delay constant follows the corrected specification, and its message names the S4 cycle.

Run B6 was the whole ``signoff run signoff/aou_slice.toml -j 8 --record`` with the corrected bench, on the routed slice of B5.

.. list-table::
   :header-rows: 1

   * - Figure
     - B5
     - B6
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks
   * - Drawn mutants caught
     - 27 of 30
     - 28 of 30 (13 caught by ``aou_slice_tb`` ``test=reset``)
   * - Control mutants caught
     - 19 of 20
     - 19 of 20
   * - Lines, branches
     - 100%, 100%
     - 100%, 100%
   * - Setup, hold
     - +3.19 ps, +2.45 ps
     - +3.19 ps, +2.45 ps

Run alone with mutant 13, ``underflow``, ``reset`` and ``full`` fail (first in ``underflow`` at cycle 148, a slow issue with the issue queue empty), while ``order`` and ``mbist`` pass, since they send no completion to a counter at zero. Survivors 0, 6 and 96 are unchanged (see Slice mutants in ``doc/verification.rst``).

``gatesim`` ran 24 items, the twelve runs of ``aou_tb`` on both netlists, so the new bench was not run at gate level. Its bounds on ``init_done``, on the ``err_underflow`` pulse and on the BIST fail bits are its own, because the specification gives no cycle for them.
