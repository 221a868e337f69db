Slice input ports: hold against setup
=====================================

In B2 (:doc:`slice_backend`) the slice missed hold by 21.2 ps at the fast corner on 52 input port registers, while the same registers had about 15 ps of setup slack at the slow corner. This record follows the clock-tree runs that found the cause and the fix. All figures below are the flow's own, after the tree and its repair, on placement parasitics, with both corners loaded. C1 was the first full build at the derived outline, whose ECO then stopped (see :doc:`slice_backend`). C2 to C5 were clock-tree stages from C1's placement in a scratch build folder, each with ``make cts-aou_slice`` at six threads.

Cause
-----

Every input budget counts from the mean register arrival (``at_mean_arrival``), through a reference pin, so the timer gives no common-path credit between that reference and the capturing register. At the fast corner the hold check then carries the 5% derates on both clock paths (about 10 ps on a tree of 105 ps), 10 ps of uncertainty and the flop's hold time, about 28 ps in all for a register clocked at the mean. At the slow corner the setup check keeps 150 ps less the derates (19 ps), 27 ps of uncertainty and the setup time, about 85 ps. The input buffer and any hold buffer cost about 2.2 times as much at the slow corner as at the fast one, so the window between the two checks is only a few ps wide, and the smallest hold buffer (BUFx2, 12 ps fast, 27 ps slow) is coarser than the window. The repair then inserts nothing (RSZ-0064):

.. code-block:: text

   [INFO RSZ-0046] Found 53 endpoints with hold violations.
       final |       0 |       0 |            0 |    +0.0% | -13.656 | -255.290 | disp_valid_q$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

A clock wire is worse than useless here, because wire delay is the same at both corners while the tree's cell delays halve at the fast one. In C1 the port registers were hung straight on tree nets up to tens of microns away, and came out early at the slow corner but late at the fast one, the worst combination.

Fix
---

``flow/lib/clock_taps.tcl`` gives the input port registers clock leaves of their own, about 37 ps before the mean at the slow corner (19 ps at the fast one), which moves the window onto the hold side. The registers are grouped by location, twelve at most, and each group gets a BUFx8 among its registers, hung on the tree net one level above the ordinary leaves. The registers are also swapped to SDFHx4, whose hold time is about 4 ps shorter than that of SDFHx1, for about 3.5 ps more setup time. Sign-off allows registers on port paths to stand up to 45.45 ps (5% of the period) from the mean.

Four registers (``disp_valid_q``, ``cmp_valid_q``, ``iss_credit_q``, ``iss_fast_credit_q``) took their input through an AND with the slice's run state, which costs about 15 ps at the slow corner. On the early leaves they missed setup by up to 12.7 ps, and on tree nets at their own target by up to 6.9 ps. The RTL now registers these inputs as they come, and applies the run state of the cycle they arrived in after the register, through a new flop ``run_q``. Each valid and credit bit reaches the logic in the same cycle as before, gated by the same run state. The benches, coverage and mutant checks of both levels pass on the new RTL (``make function-aou_slice function-aou``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Port registers
     - Arrival, slow (ps)
     - Worst port hold, fast (ps)
     - Worst port setup, slow (ps)
   * - C1
     - on tree nets near 8 ps before the mean, wire at 0.2 ps a micron
     - 164.8 to 178.0
     - -18.7
     - +27.1
   * - C2
     - as C1, 25 ps before the mean, wire at 1 ps a micron
     - 160.3 to 165.4
     - -6.2 (-14.1 on the gated four)
     - +21.1
   * - C3
     - as C2, 32 ps before, SDFHx4
     - 157.5 to 167.8
     - -3.4
     - -0.5 (gated)
   * - C4
     - own leaves, 37 ps before, SDFHx4
     - 152.3 to 157.0
     - +5.7
     - -12.7 (gated)
   * - C5
     - as C4, gated four on tree nets 18 ps before
     - 152.3 to 162.0
     - +6.6 (+13.4 gated)
     - +8.0 (-6.9 gated)
   * - B3
     - as C4, gates moved behind the registers in the RTL
     - 152.0 to 157.9
     - +2.8
     - +7.7

The flop mean was 189 to 190 ps at the slow corner in every trial. B3 is the full build of :doc:`slice_backend`, whose routed figures are listed there.
