Release 1.0
===========

Release 1.0 is built from commit d0ac70a, in run M3 (:doc:`clean_rebuild`). On that build both levels were run again whole, first with ``--record``, which wrote ``runs/signoff.csv``, and then with ``--release``, which judges the release bars with nothing open. Each was started in the checkout of the build, after the record had been written.

.. code-block:: sh

   signoff run signoff/aou_slice.toml -j 8 --record
   signoff run signoff/aou.toml -j 8 --record
   signoff run signoff/aou_slice.toml -j 6 --release --out build/signoff/aou_slice.release
   signoff run signoff/aou.toml -j 8 --release --out build/signoff/aou.release

.. code-block:: text

   SIGNOFF PASS aou_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aou: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS aou_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aou: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A release run leaves out the slice's own bench (``[[extra_bench]]``), so the slice's coverage and mutants were judged on the top-level bench alone. Coverage stayed at 100% of lines (220) and branches (108). The drawn mutants fell from 28 to 27 of 30, because mutant 13 (a completion to a counter at zero that wakes a waiter) is caught only by the slice bench: the top drops every completion for a tag that is not at the host, so no input at the top's ports sends a slice a completion to a zero counter. The bar is 85%, and 27 of 30 is 90%. The control mutants stayed at 19 of 20. No test was added to the top-level bench, since the bars held and the mutant cannot be reached from the top's ports.

Neither level lists a ``[[fault]]`` or a ``[[rebuilt]]`` view, and neither freezes anything, so those checks were not applicable. The kit has no antenna rules. The top has no extra bench, so its release run judged the same bench as the whole run (29 of 30 drawn and 16 of 20 control mutants). Its ``levels`` check read the report of the slice's release run (``build/signoff/aou_slice.release/report.json``).

The views of the release were collected by ``make views`` in the same checkout after the record runs, listed in ``runs/views_manifest.rst`` and read back in ``runs/views_readback.rst``. The manifest notes one changed tracked file, which was ``runs/signoff.csv`` as the record runs had written it, so the views were built from d0ac70a's design and flow.
