Clean rebuilds
==============

The signed-off databases of B5 and T12 were built stage by stage on three machines, each stage redone only where its inputs had changed. Runs M1 to M3 rebuild both levels from nothing with ``make signoff THREADS=8 CHECKS_THREADS=8`` in a fresh clone of one commit, with an empty build folder and the pinned flow thread counts (six for ``aou_slice``, eight for ``aou``). The target runs the flow of both levels to GDS, the whole ``signoff run`` of each and the project's own checks (``make -f scripts/checks.mk checks``). Every line of its output was stamped with the time, which gives the wall times below.

M1: the closure commit
----------------------

M1 was built from commit 38d7c0c, which holds the corrected limits and an empty pending list. Both levels gave SIGNOFF PASS and every project check passed.

.. code-block:: text

   SIGNOFF PASS aou_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aou: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   clk: insertion 394.4 ps (limit 600), skew 82.7 ps (limit 100), 18693 sinks
   clock_latency slow: passed

Several figures moved against B5 and T12 although no design or flow file had changed:

.. list-table::
   :header-rows: 1

   * - Figure
     - B5, B6 and T12
     - M1
   * - Slice setup, SS
     - +3.19 ps (``match[14]`` to ``woken_tag[0]``)
     - +1.83 ps (``match[43]`` to ``woken_tag[0]``)
   * - Slice hold, FF
     - +2.45 ps
     - +2.48 ps
   * - Top setup, SS
     - +13.97 ps
     - +16.68 ps
   * - Top hold, FF
     - +7.59 ps
     - +11.02 ps
   * - Mean flop arrival at the top, clock tree stage
     - 348.3 ps
     - 366.1 ps
   * - Delay buffers in front of each slice clock pin
     - none
     - one, 24.1 ps past the target
   * - Clock insertion and skew across both levels, slow
     - 357.2 and 67.0 ps
     - 394.4 and 82.7 ps

The slice's databases of B5 and M1 were the same up to placement and differed first after the clock tree, where a DEF of each showed one difference: the order of the register pins on the port leaf net ``port_clock_1``. ``flow/lib/clock_taps.tcl`` sorted the input port registers by their odb handles, and a handle names a memory address, which changes from run to run. The router followed the new pin order, the slice routed differently, and its ECO stage found nothing to repair, where in B5 it had mended a -0.8 ps path. The top is placed against the slice's timing views, so it moved too: its register tree came out 18 ps later, the balancing step then put a delay buffer in front of every slice clock pin, which overshot its target by 24 ps, and the skew across both levels rose to 82.7 ps.

Commit 5f72bec sorts the port registers by name. A second run of the slice flow of that commit in another folder gave the same clock tree database byte for byte, the same placement and routing guides after global routing, and the same DEF after routing and ECO as M2.

M2: runs in name order
----------------------

M2 was built from 5f72bec. The slice gave SIGNOFF PASS with setup +4.34 ps and hold +2.59 ps. The top failed one check:

.. code-block:: text

   FAIL  clocks       23 of 32 items passed, 274 s
           fail port_skew/func/SS/clk: 0.047947 ns (at most 0.04545), u_host_out.host_desc[61]$_DFF_P_/CLK at 0.3428, mean 0.2948; 51 of 453 port registers over
   SIGNOFF FAIL aou (not signed off): 29 passed; failed: clocks

Every late register was a ``host_desc`` output register. They stand at the host pins in the east channel between ``u_slice_2`` and ``u_slice_3``, 60 to 100 um from the column, on 17 clock leaves of their own. The tree builder balances leaves on estimated wire and left these up to 51 ps after the mean flop arrival at the clock tree stage. The same registers had stood 38.9 ps after the port reference in T12 and 9.3 ps in M1, so the class had always been close to its limit of 45.45 ps, and the limit was met by chance.

Commit d0ac70a adds a step to the top's clock tree stage (``flow/aou/clock.tcl``). Every leaf that clocks a port register more than 15 ps after the mean flop arrival is hung on the branch net, never another leaf, that brings its registers nearest the mean. On M2's placement the step moved all 17 leaves and left them 7.6 ps before to 17.3 ps after the mean, and the latest flop of the top came from 411.8 to 378.1 ps. Timing at that stage stayed at +16 ps of setup and +15 ps of hold, with 1,386 hold buffers against 1,570. The make run did not reach the project's checks, since the top's sign-off failed.

M3: the release build
---------------------

M3 was built from d0ac70a. Both levels gave SIGNOFF PASS, and every project check passed.

.. code-block:: text

   SIGNOFF PASS aou_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aou: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan_flush: 31 chains, 791 shift cycles, 0 failed
   clk: insertion 362.7 ps (limit 600), skew 74.0 ps (limit 100), 18693 sinks
   clock_latency slow: passed

The slice flow had not changed since M2, and M3's slice repeated M2's: the clock tree database was the same byte for byte, and the routed database gave the same DEF. The top differed from M2 only from its clock tree stage on, where the new step moved the 17 host leaves as it had on M2's placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - B6 and T12
     - M1
     - M2
     - M3
   * - Slice setup, SS (ps)
     - +3.19
     - +1.83
     - +4.34
     - +4.34
   * - Slice hold, FF (ps)
     - +2.45
     - +2.48
     - +2.59
     - +2.59
   * - Top setup, SS (ps)
     - +13.97
     - +16.68
     - +21.09
     - +17.99
   * - Top hold, FF (ps)
     - +7.59
     - +11.02
     - +1.40
     - +6.26
   * - Top port skew, SS (ps, limit 45.45)
     - 38.9
     - 21.1
     - 47.9
     - 25.7
   * - IR drop, slice and top (VDD)
     - 0.41%, 1.82%
     - 0.41%, 1.82%
     - 0.41%, 1.82%
     - 0.41%, 1.82%
   * - Power, slice and top (mW)
     - 19.86, 106.32
     - 19.86, 106.29
     - 19.85, 106.33
     - 19.85, 106.34
   * - Clock insertion and skew across both levels, slow (ps)
     - 357.2, 67.0
     - 394.4, 82.7
     - not run
     - 362.7, 74.0
   * - Clock insertion and skew across both levels, fast (ps)
     - 223.5, 54.5
     - 229.1, 48.6
     - not run
     - 218.1, 46.4
   * - Flat timing, worst setup and hold (ps)
     - +3.1, +7.6
     - +1.8, +7.2
     - not run
     - +4.2, +6.3
   * - Utilization, slice and column
     - 53.4%, 54.3%
     - 53.4%, 54.2%
     - not run
     - 53.4%, 54.2%

The cell counts (20,194 and 17,991) and the bench figures are the same in every run, since synthesis and simulation do not depend on the layout. The top's hold moved from +7.59 ps in T12 to +6.26 ps in M3 on a scan input of ``u_merge`` at FF, a path that the repair after the tree leaves with a margin of 2 ps, and its setup from +13.97 to +17.99 ps on the receive inputs. The skew across both levels came out at 74.0 ps against 67.0 ps in T12, from a top tree built again on other slice views, and stays inside its limit of 100 ps.

The whole run of M3 was then repeated on the same build with ``--record``, which wrote ``runs/signoff.csv``, and with ``--release`` (see :doc:`release`).

Wall times
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - M1
     - M2
     - M3
   * - ``aou_slice`` synthesis to placement
     - 4 min 9 s
     - 3 min 46 s
     - 3 min 54 s
   * - ``aou_slice`` clock tree and global route
     - 5 min 17 s
     - 5 min 5 s
     - 4 min 54 s
   * - ``aou_slice`` detailed route, ECO, final and GDS
     - 20 min 59 s
     - 32 min 59 s
     - 29 min 32 s
   * - ``aou_slice`` timing views, three sessions
     - 31 s
     - 36 s
     - 30 s
   * - ``aou`` synthesis to placement
     - 3 min 14 s
     - 3 min 44 s
     - 3 min 10 s
   * - ``aou`` clock tree and global route
     - 4 min 43 s
     - 8 min 13 s
     - 7 min 52 s
   * - ``aou`` detailed route, ECO, final and GDS
     - 18 min 27 s
     - 17 min 35 s
     - 15 min 1 s
   * - ``signoff run`` of ``aou_slice``
     - 7 min 42 s
     - 7 min 2 s
     - 6 min 58 s
   * - ``signoff run`` of ``aou``
     - 16 min 33 s
     - 14 min 48 s
     - 14 min 46 s
   * - Project checks
     - 6 min 53 s
     - not reached
     - 5 min 25 s
   * - Whole run
     - 88 min
     - 93 min, stopped at the top's sign-off
     - 92 min

M2 shared the machine with M1's top flow and a repeat of the slice flow, and M3 with a trial of the top's clock tree step, so their times are longer than the flow alone needs.
