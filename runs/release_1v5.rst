Release 1.5
===========

Release 1.5 mends two faults of the 1.4 mends (review cases Q1 and Q2 in ``doc/design_review.rst``) in the RTL and builds the top again from synthesis to GDS. The slice's sources are those of release 1.0, so its databases are those of the 1.0 flow, and only its sign-off is run again, because its bench is the top's.

Q1. ``aou_apb_regs`` acted on a write only at the end of its setup phase. The registers are held by the APB reset from the two-flop synchronizer of ``presetn``, which is still asserted at the first ``pclk`` edge after the rise, so a write whose setup phase ended there changed nothing and then completed without ``apb_pslverr`` once the first access was allowed to finish. A write now acts once, at the end of its setup phase or at the end of the first access-phase cycle after the reset, with the refusal that its setup phase decided (register ``write_done``).

Q2. The forward-progress guard of ``aou_receive`` counted transfers alone. A forced gap then freed no admission slot while the receive stage still held arrivals, and those were admitted ahead of the next full run of 20 transfers, so admission ran for 22 cycles. The guard now counts admissions in consecutive cycles (``admit_run``). A transfer taken while the head entry is full takes place ``admit_run + 2`` of the run, and the transfer at place 20 holds ``rx_ready`` low for one cycle. The stage takes an arrival only with its tail entry empty, so that transfer is admitted in the next cycle at the latest and the cycle after has no admission. The bound on a woken waiter is 5,074 cycles again, and the goal ``bench_woken_wait_max_cycles`` of ``signoff/aou.toml`` is back at that figure.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Run
     - What was run
   * - W1
     - The top bench of commit 174303a, built by Verilator with sign-off's timescale, on the RTL of release 1.4 and on the RTL of 0a88127, seeds 1 to 5 for ``hot``, ``apb_reset`` and ``mbist`` and seed 1 for the other runs.
   * - W2
     - The build of 0a88127 in the build folder of L2: the top's flow from synthesis to GDS (the slice's stages were skipped, since their inputs' content is unchanged), ``signoff run --only`` of the layout checks into ``build/signoff/aou.layout31``, then ``signoff run --record`` of the slice and of the top at 174303a, the project's checks, the pin map and the layout picture.
   * - W3
     - ``signoff run --release`` of both levels on the build of W2, each in its own output folder, after the records of W2 had been written.

Function (W1)
-------------

The two new cases fail on the RTL of release 1.4 and pass on the mended RTL, at every seed. On 1.4 every write whose setup phase begins at the edge of the rise or at the first edge after it is lost, and none later:

.. code-block:: text

   run apb_reset: first-access write case, CTRL writes with the setup phase from edge 0, 12 of 12 failed
   run apb_reset: first-access write case, CTRL writes with the setup phase from edge 1, 0 of 12 failed
   run apb_reset: first-access write case, STATUS writes with the setup phase from edge 0, 12 of 12 failed
   BENCH ERROR ... CTRL write first after an apb reset, presetn low 4 pclk cycles, rising 0.1 ns after
     an edge, setup from edge -1: completed without pslverr after 4 wait states, then CTRL read 0 and
     65 arrivals were taken
   BENCH ERROR cycle 37484: MBIST_CTRL.START first after an apb reset, presetn low 4 pclk cycles,
     rising 0.1 ns after an edge, setup from edge -1: MBIST_STATUS read BUSY 0 DONE 1 FAIL 0 at once,
     expected 1, 0, 0
   BENCH ERROR cycle 14376: admission run, trial 0: 22 host transfers in consecutive cycles from
     cycle 14354, above PROGRESS_RUN = 20 admissions in a row
   run hot: admission run, trial 1, longest run of host transfers 22, 9 runs of 20, 9 longer

On the mended RTL every trial of the first-access write case passes (CTRL and STATUS 42 trials each, 15 starts), the first-access writes take three to four wait states, and in each of the four admission-run trials the longest run of host transfers is 20, reached 20 or 21 times. Every other run passes at both RTLs. The workload rate fell from 933.2 to 928.0 operations per 1,000 cycles (default seed), since a run that begins with an arrival held now ends one transfer sooner. The outstanding average is 497.88.

Sign-off (W2, W3)
-----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/aou.toml --only`` layout checks (W2, ``build/signoff/aou.layout31``)
     - 23 checks passed; ``levels`` failed, because the slice's last sign-off predates the new top RTL, which its bench reads
   * - ``signoff run signoff/aou_slice.toml --record`` (W2)
     - SIGNOFF PASS, 28 checks passed, frozen, antenna, rebuilt, levels, faults and record not applicable
   * - ``signoff run signoff/aou.toml --record`` (W2)
     - SIGNOFF PASS, 30 checks passed, frozen, antenna, rebuilt and record not applicable; mutants 29 of 30 and 17 of 20, the survivors those of 1.4
   * - ``signoff run signoff/aou_slice.toml --release`` (W3)
     - SIGNOFF PASS, 29 checks passed, record among them (run into a folder outside ``build/signoff`` while the top's record ran, then moved to ``build/signoff/aou_slice.release``, so that the top's ``levels`` check could not meet a half-written slice run)
   * - ``signoff run signoff/aou.toml --release`` (W3)
     - SIGNOFF PASS, 31 checks passed, record and faults among them (the guard_off fault fails the bench), with an empty pending list
   * - project checks on W2 (``make -f scripts/checks.mk checks``)
     - every check passed: scan flush of 6 and 31 chains (791 shift cycles), clock insertion and skew, flat timing in four modes at both corners, utilization and SLVT share of both levels, the outline and tap rule
   * - ``make views`` on W2
     - the read-back passes, and no shape of the GDS on any layer and no pin shape or obstruction of the LEF lies past the outline (``runs/views_readback.rst``)

Figures against release 1.4
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (L2)
     - 1.5 (W2)
   * - top setup / hold slack
     - +9.55 / +4.63 ps
     - +36.85 / +9.17 ps
   * - flat setup / hold slack, both levels
     - +4.2 / +4.6 ps
     - +4.3 (inside the slice) / +8.5 ps (top to slice, fast, shift)
   * - clock insertion / skew across both levels, slow
     - 363.1 / 68.9 ps
     - 394.1 / 82.7 ps
   * - clock insertion / skew across both levels, fast
     - 218.4 / 46.0 ps
     - 229.3 / 55.9 ps
   * - port skew
     - 15.6 ps
     - 15.2 ps
   * - top IR drop (VDD)
     - 1.81%
     - 1.81%
   * - power, top with four slices
     - 105.81 mW
     - 105.86 mW
   * - top cells synthesized
     - 18,131
     - 18,344
   * - column utilization
     - 54.2%
     - 54.6%
   * - ``pclk`` scan chain
     - 126 flops
     - 127 flops
   * - bench rate, outstanding, woken wait
     - 933.2, 497.7, 998 cycles
     - 928.0, 497.9, 998 cycles

The top's worst setup path is no longer the ``rx_valid`` class. In W2 it runs from ``host_ready`` through its input buffer and the output select of ``u_host_out`` to ``u_host_out.host_tag[1]`` at +36.9 ps, and the worst hold path from ``rx_desc[90]`` to ``u_receive.tail_desc[90]`` at +9.2 ps (FF). The take term now feeds only the hold gate of ``rx_ready``, and the admission count runs on ``admit``, so ``rx_valid`` has fewer loads than in 1.4. How much of the 27 ps comes from that and how much from the new placement was not separated. Clock skew across both levels rose from 68.9 to 82.7 ps at the slow corner with the new tree of the top, inside the 100 ps limit.

Not checked
-----------

The bench checks Q1 at the ports, where a write that acted twice cannot be told from one that acted once, and it drives the APB signals at falling edges only, so a setup phase always begins 5 ns after an edge. The upper bounds of the wait states (12, and 8 after an APB reset) are still not checked. The ``apb`` run's window for ``DROP_COUNT`` reads allows 48 drops behind the model where the interface's lag of two to eight ``pclk`` cycles allows about 88 at one drop a cycle, so the check is tighter than the interface. In W1, bench builds without sign-off's timescale failed it by three to five drops on both RTLs, and it passed in every sign-off run of W2 and W3. The admission-run case infers admissions from host transfers through the fixed length of the fast path.
