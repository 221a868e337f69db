First synthesis and the wait-buffer depth
=========================================

The slice was synthesized at three wait-buffer depths with Yosys (slang frontend, ASAP7 RVT and LVT cells at the slow corner, ``DFFHQx4`` excluded, the bank macro as a black box). These runs used a scratch script, not the committed flow, and only the cell counts were taken from them.

.. list-table::
   :header-rows: 1

   * - ``WAIT_DEPTH``
     - Cells
     - Flops
   * - 16
     - 6,860
     - 1,243
   * - 32
     - 12,360
     - 2,459
   * - 48
     - 19,419
     - 3,930

The plan estimated 26,000 cells for a slice. Every depth in the accepted range falls short of it, and 48 comes nearest, so ``WAIT_DEPTH`` is 48. At 32 the wait buffer was about 5,800 cells, the arrival queue 3,100, the issue queue 2,100, the four collars 900 and the four update units 830. The wait buffer and the two queues grow with the depth, so the gap is not in one unit. No logic was added to reach the estimate.

The committed flow (``make synth-aou_slice``, ``make synth-aou``) then gave these counts, which set the outlines in the physical design manual (``doc/physical.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Estimate
   * - ``aou_slice`` at 48
     - 20,308 (banks included)
     - 3,967
     - 26,000
   * - ``aou``, own cells
     - 17,557
     - 2,883 (2,747 on ``clk``, 136 on ``pclk``)
     - 16,000

The total is 4 x 20,308 + 17,557 = 98,789 cells, against about 120,000 in the plan. The slices' flops give six chains of 661 or 662, under the 800-flop limit and a little over the planned 600. The top's own flops give six ``clk`` chains of 457 or 458 and one ``pclk`` chain of 136.

At 48 the first placed run showed the wait-buffer search (bucket compare of every entry, oldest select through the age matrix, tag mux) 37 ps short. The search was restructured to compare a cycle earlier, as recorded in :doc:`first_placement`.
