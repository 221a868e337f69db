Choice of PROGRESS_RUN
======================

The forward-progress guard of release 1.1 holds ``rx_ready`` low for one cycle after ``PROGRESS_RUN`` admissions in a row (specification, Forward progress). Its value was chosen from the loaded window of the bench's ``workload`` run, which offers an arrival in every cycle with a host round trip that keeps about 500 operations outstanding. The bars are 910 operations per 1,000 cycles and a mean of 490 outstanding in that window.

The runs below are RTL simulations (Verilator) of the release-1.0 bench on the patched receive stage, one build for each value, with the value set in the source. The guard's counter was four bits wide in the first builds, so values above 15 wrapped. Those builds were discarded, and the counter was given ``$clog2(PROGRESS_RUN + 1)`` bits before the runs in the table. The ``hot`` run's own load check needs at least 1,000 woken issues in its 3,000-cycle wake phase.

.. list-table::
   :header-rows: 1

   * - ``PROGRESS_RUN``
     - Seeds
     - ``ops_per_kcycle``
     - ``outstanding_mean``
     - ``hot``: woken issues
   * - none (release 1.0, M3)
     - 1
     - 942.0
     - 502.31
     - 1,213
   * - 14
     - 1
     - 915.2
     - 489.57 (fails)
     - 939 (fails)
   * - 16
     - 1 to 5
     - 918.4 to 928.8
     - 491.39 to 493.77
     - 992 to 1,077 (seeds 1 and 5 fail)
   * - 20
     - 1 to 5
     - 926.0 to 935.6
     - 496.53 to 499.25
     - 1,050 to 1,125
   * - 24
     - 1 to 5
     - 928.0 to 932.8
     - 498.56 to 500.12
     - 1,071 to 1,195
   * - 31
     - 1
     - 934.0
     - 501.08
     - 1,164

Forced gaps alone would cap admission at 14/15 (933 per 1,000 cycles) for 14, yet the run reached only 915. The loaded window also has natural gaps, mostly when the only free tags lie in the descriptor macro that the host read is using, and forced and natural gaps add. At 14 the mean outstanding count falls below its bar. The value 20 is the smallest tried that passes both bars and the ``hot`` run's load check in every seed, with 16 per 1,000 cycles and 6.5 operations of margin in its worst seed. Its bound on the wait of a woken waiter is 5,074 cycles (specification, Bound on the wait of a woken waiter).
