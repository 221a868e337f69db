Release 1.4
===========

Release 1.4 mends four faults of the function of release 1.2 (review cases P1 to P4 in ``doc/design_review.rst``) in the RTL and builds the top again from synthesis to GDS. The slice's sources are those of release 1.0, so its flow repeats the 1.0 slice. The forward-progress guard of 1.1 is part of ``rtl/``, and the top's last row, on the north die edge, is deleted in the floorplan (``flow/aou/floorplan.tcl``), as the 1.2 ECO did on the routed 1.1 top.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Run
     - What was run
   * - L1
     - The bench of commit 5e2a72f on the RTL of release 1.2, and the same RTL with an assertion that each Gray code of the count crossing changes in at most one bit a cycle. Verilator, default seed.
   * - L2
     - The build of commit 5e2a72f on a new machine with an empty build folder: ``make final-aou_slice``, the slice's abstract, ``make final-aou``, ``signoff run`` of both levels with ``--record``, and the project's checks. The flow inputs have not changed since. The first sign-off of the top failed in ``crossings`` alone, because the list named the toggle receivers' echo registers by their internal name (``last``) and not by their output net (``echo``). The list was corrected in 14aa840, ``--only crossings`` passed, and the top was signed off again whole with ``--record``.
   * - L3
     - ``signoff run --release`` of both levels on the build of L2, each in its own output folder, after the record of L2 had been written.

Function on the 1.2 RTL (L1)
----------------------------

The five new cases fail on the RTL of release 1.2, except the count reads, which a simulation without delays cannot fail.

.. code-block:: text

   run core_reset: drain with offers from edge -13 of the STOP write's completion, 0 wait states,
     16 of 16 arrivals taken, 3 after the write, 1 reads of OUTSTANDING to 0, then 16 not completed
     and 8 never at the host
   BENCH ERROR cycle 12313: bist restarted by apb: mbist_done 1 in pclk cycle 1 after the start was
     accepted, before the run can have finished
   run mbist: 8 errors, last: bist restarted by pin: MBIST_STATUS read BUSY 0 DONE 1 FAIL 1 at once,
     expected 1, 0, 0
   BENCH ERROR cycle 72511: DROP cleared: STATUS read 0x05 right after the write of 0x4 completed,
     expected 0x01
   BENCH ERROR cycle 11586: run of 18 transfers broken by a cycle without an offer: the next run took
     1 transfers before a gap, expected 20
   run hot: 9 errors, last: bursts of 19 transfers: 190 transfers took 206 cycles, expected 199
   BENCH ERROR cycle 982: OUTSTANDING with every tag in use and both receive entries full read
     0x00000200, expected 0x00000202 under mask 0x000003ff

With the Gray-step assertion added to the 1.2 RTL, the ``core_reset`` and ``mbist`` runs stop at the core reset and at the BIST entry:

.. code-block:: text

   %Error: aou_core_regs.sv:118: Assertion failed in aou_tb.dut.u_core_regs:
     outstanding_gray changed from 065 to 000
   %Error: aou_core_regs.sv:118: Assertion failed in aou_tb.dut.u_core_regs:
     outstanding_gray changed from 0de to 000

On the RTL of 1.4 every run passes, and the assertion of the held count word in ``aou_apb_regs`` never fires. ``CTRL`` writes took one to seven wait states and ``STATUS`` writes four.

Sign-off (L2, L3)
-----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/aou_slice.toml --record`` (L2)
     - SIGNOFF PASS, 28 checks passed, frozen, antenna, rebuilt, levels, faults and record not applicable
   * - ``signoff run signoff/aou.toml --record`` (L2, first)
     - SIGNOFF FAIL in ``crossings`` only (three echo registers unlisted), 29 checks passed
   * - ``signoff run signoff/aou.toml --record`` (L2, after 14aa840)
     - SIGNOFF PASS, 30 checks passed, frozen, antenna, rebuilt and record not applicable
   * - ``signoff run signoff/aou_slice.toml --release`` (L3)
     - SIGNOFF PASS, 29 checks passed, record among them
   * - ``signoff run signoff/aou.toml --release`` (L3)
     - SIGNOFF PASS, 31 checks passed, record and faults among them, with an empty pending list
   * - project checks on L2 (``make checks``)
     - every check passed: scan flush of 6 and 31 chains (791 shift cycles), clock insertion and skew, flat timing in four modes at both corners, utilization and SLVT share of both levels, the outline and tap rule
   * - ``make views`` on L2
     - the read-back passes, and no shape of the GDS on any layer and no pin shape or obstruction of the LEF lies past the outline (``runs/views_readback.rst``)

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - N2 (1.2)
     - L2 (1.4)
   * - Top setup / hold (sign-off)
     - +17.41 / +5.47 ps
     - +9.55 / +4.63 ps
   * - Slice setup / hold
     - +4.34 / +2.59 ps
     - +4.34 / +2.59 ps
   * - Clock insertion / skew, slow
     - 362.0 / 74.0 ps
     - 363.1 / 68.9 ps
   * - Clock insertion / skew, fast
     - 217.8 / 46.5 ps
     - 218.4 / 46.0 ps
   * - Flat timing, worst setup / hold across both levels
     - see ``runs/release_1v2.rst``
     - +4.2 ps (inside the slice) / +4.6 ps
   * - Top cells (synthesis)
     - 18,116
     - 18,131
   * - Top cell area, column utilization
     - 2,676 um2, 54.3%
     - 2,667 um2, 54.2%
   * - Scan chains of the top
     - 457 to 463 (``clk``), 136 (``pclk``)
     - 459 or 460 (``clk``), 126 (``pclk``)
   * - Power, top with four slices
     - 106.21 mW
     - 105.81 mW
   * - Bench: rate, outstanding, woken wait
     - 929.6, 497.04, 922 cycles
     - 933.2, 497.7, 998 cycles
   * - Top mutants, drawn / control
     - 29 of 30, 16 of 20
     - 29 of 30, 17 of 20

The slice's timing, area and layout figures are those of release 1.0, and its power moved from 19.85 to 19.80 mW with the activity of the new bench. The top's worst setup path is the same class as in every earlier release, from ``rx_valid`` through its input buffer and one gate to a ``head_desc`` register of the receive stage, now at +9.6 ps (``u_receive.head_desc[121]``) against +17.4 ps in 1.2:

.. code-block:: text

                                    0.3600    0.6811 v input external delay
           1   38.5087    0.1328    0.0779    0.7590 v rx_valid (in)
           2    1.9776    0.0221    0.0561    0.8151 v input176/Y (BUFx2_ASAP7_75t_L)
           1    1.4418    0.0260    0.1313    1.0938 v _19641_/Y (OA211x2_ASAP7_75t_R)
                                              1.1162   data arrival time
                                              0.0096   slack (MET)

The guard now counts transfers, so the take term (``rx_valid`` and ``rx_ready``) also drives the transfer count and the hold gate of ``rx_ready``, which the specification accepts for an exact rule at the port. Its share of the 8 ps was not separated from the new placement's own spread. Port skew is 15.6 ps (limit 45.45) and the top's worst static drop 1.81% (VDD, limit 2%).

Open
----

- The first access after an APB reset and the writes to ``CTRL`` and ``STATUS`` take wait states, and the bench does not check their upper bounds (12 and 8).
- The bench judges an ``OUTSTANDING`` read against 128 cycles of history, against the 88 that the interface allows.
- The bench's bound on each woken waiter counts 21 cycles a gap, tighter than the specification's 23, and passes.
- Control mutants that survive at the top: a stuck bit of the APB reset's hold in the core domain (``u_reset.apb_release[0]``), a bank's read enable stuck at 1 and an inverted reset in a bank's write gate. Drawn mutant 30 is the known unobservable one.
