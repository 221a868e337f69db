Design review
=============

The plan was read by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it by hand and reported the faults they could show. Nothing was simulated at that point. A second reading later added the cases D1 to D4. A review of the first signed-off pass (top T12, slice B6) read the README, the run records, the constraints, the floorplan documents and both layout pictures, ran nothing, and added the cases F1 to F4. A review of release 1.0 read its README, records, integration notes and layout pictures and added G1 to G4, and a review of the forward-progress change read the requirements, the plan's section on it and the parts of the specification and RTL that it changes, worked cases by hand, simulated nothing, and added E1 to E3. A review of release 1.1 and of the plan's section on north edge clearance raised G2 again as H1 and added K1 to K3, by reading the plan and the 1.1 read-back; it ran nothing. A review of release 1.2 and of the plan's section on spare cells and metal-only ECOs added S1 to S5 by reading the plan; it ran nothing. The cases P1 to P4 are faults of the function of release 1.2, shown at the top's ports with a failing input each, and were mended together in the RTL of release 1.4. The cases Q1 and Q2 are faults of those mends, shown the same way and mended in the RTL of release 1.5. Each case is covered by a bench run, a model, a script or a layout run, named in the last column. The bench runs are described in :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A completion wins the counter bank over an arrival in S2 while the next arrival is already in S1 and a third follows. One is overwritten, its tag and credit never return, and the receive port closes for good after ``WAIT_DEPTH`` losses.
     - serious
     - Arrival queue of ``WAIT_DEPTH`` entries in each slice, bypassed when empty and covered by the dispatch credits.
     - bench ``test=bank``; pipeline model
   * - R2
     - Wakes in other slices put two tags a cycle into the merge, so a later non-conflicting arrival leaves the host port 14 or more cycles after it was received.
     - serious
     - Fast path with priority on the issued-tag bus, in the merge and at the descriptor read, with its own merge entries and credits (see D1).
     - bench ``test=workload`` (``latency_cycles``), ``test=hot``
   * - R3
     - A completion for a tag that is allocated but still waiting passes a free-vector check, the waiter issues while the real holder is at the host, and the counter later goes through zero.
     - serious
     - 512-bit at-host vector. Other completions are dropped and counted. A decrement of a zero counter is ignored and flagged.
     - bench ``test=completions``; message model
   * - R4
     - A core reset in mid-traffic leaves the host holding old tags, and a stale completion completes a new operation with the same tag early.
     - serious
     - The completion source is reset with the core or drained first. ``CTRL.STOP`` and ``OUTSTANDING`` support draining, and the at-host check drops stale completions of tags not yet reused.
     - bench ``test=core_reset``
   * - R5
     - Reset released with ``mbist_mode`` high leaves BIST patterns in the counters, so every first arrival waits forever. The ports are also open during BIST.
     - serious
     - ``mbist_mode`` is synchronized and holds the functional logic in reset with the ports closed. The counter clear runs again when it falls.
     - bench ``test=mbist``
   * - R6
     - With one clock domain in reset, an APB write to a core register completes, a toggle synchronizer sees a false edge on reset exit, and an access right after ``presetn`` rises completes too early.
     - serious
     - Each domain's reset state is synchronized into the other, toggle receivers follow without acting during reset, ``apb_pready`` comes from a flop cleared by the synchronized ``presetn``, and core-register writes complete with ``apb_pslverr`` while the core is not ready.
     - bench ``test=core_reset``, ``test=apb_reset``
   * - R7
     - Four 33.6 um counter banks in a row need 134 um against the slice's 75 um outer edge.
     - serious
     - Two facing pairs (MY and R0) sharing a logic strip, stacked near the outer edge.
     - slice floorplan; ``scripts/check_floorplan``
   * - R8
     - Each macro clock pin costs 1.345 pJ an edge. Ungated, the 19 macros draw about 134 mW, beyond the top's share of IR drop.
     - serious
     - Each macro clock pin is gated by its own enable in the wrapper.
     - ``signoff run`` power and ir of both levels: B5 (19.86 mW, 0.43%) and T12 (106.3 mW, 1.82%)
   * - R9
     - A descriptor read under host back-pressure is lost, because a single-port macro's output lasts one cycle.
     - minor
     - Host output buffer of four entries, with reads started only for a free entry counted in a register.
     - bench ``test=backpressure``
   * - R10
     - The hash bit count gave 16 bits.
     - minor
     - 14 bits: 2 slice bits and a 12-bit bucket.
     - reference model; bench ``test=workload``
   * - R11
     - 130 receive pins and 150 host and completion pins at two-track spacing need more than a 12 um channel.
     - minor
     - Pins on M4 and M6 at one or two tracks, channels up to 12 um.
     - top floorplan; ``scripts/check_floorplan``
   * - R12
     - Both levels can meet their halves of a crossing while flat timing misses by up to 73 ps, because of 100 ps of skew between the levels.
     - minor
     - The slice takes the smaller share, and the shares leave 127 ps for uncertainty and skew.
     - ``make -f scripts/checks.mk flat-timing`` on T12 and B5: boundary paths pass with +419.4 ps of setup and +8.2 ps of hold, skew 67.0 ps (``clock-latency``)
   * - R13
     - A flop behind a clock gate that is closed during reset keeps a stale value.
     - minor
     - Every clock gate's enable includes the synchronous reset. Ordinary flops are not clock gated.
     - four-state simulation ``scripts/xcheck.sh``; bench ``test=core_reset``
   * - D1
     - Woken waiters fill a slice's merge entries and credits at one host slot in eleven cycles, so a later non-conflicting arrival joins the issue queue and misses the 13-cycle bound. The top also cannot tell fast tags from woken ones.
     - serious
     - ``iss_fast`` on the issued-tag bus, with eight fast merge entries and their own credits per slice, which woken tags never use.
     - bench ``test=hot`` (latency with wakes in every cycle)
   * - D2
     - With the clock gates' test enable on ``test_mode``, capture forces every gate open, so a dead functional enable passes scan test.
     - serious
     - The test enable is driven by ``scan_en``. Gates are open in shift, and capture uses the functional enables.
     - ``scripts/check_floorplan`` (every ICG test pin on ``scan_en``)
   * - D3
     - March C- with full-word writes never exercises the write masks, so a mask bit that always writes passes BIST and later corrupts a neighbouring counter.
     - serious
     - Four mask elements after March C-, with the mask in ``mbist_cmd``.
     - bench ``test=mbist_faults`` (mask fault in each register file)
   * - D4
     - A one-cycle synchronized core reset lets the top take a stale ``init_done`` from a slice that is only now resetting, and accept traffic during the counter clear.
     - serious
     - The top stretches the synchronized core reset to at least eight cycles and drives the slices' reset from it.
     - bench ``test=core_reset`` (reset of minimum width)
   * - F1
     - A waiter woken by a completion can be held back for as long as the source offers a non-conflicting arrival in every cycle to banks that no completion touches, because every merge slot and ``iss_`` slot of its slice then goes to a fast tag. The bench's workload offers an arrival in every cycle, but its uniform addresses bring conflicts and bank stalls, and no run filled every cycle with non-conflicting arrivals while wakes were pending.
     - serious
     - Closed in release 1.1 by a functional ECO of the routed top, with the slices unchanged: after ``PROGRESS_RUN`` = 20 admissions in a row, ``rx_ready`` is held low for one cycle, and that gap reaches every slice's ``iss_`` bus and the merge as a free slot. The specification derives the bound on the wait, 5,074 cycles with ``host_ready`` high.
     - bench ``test=hot``, progress case of the 1.1 bench (``woken_wait_max_cycles``, held to the bound by ``signoff/aou_eco.toml``), which fails with the guard disabled (the configuration's ``[[fault]]``) and on the 1.0 RTL
   * - F2
     - The pending list held a row calling the cell ceilings looser than the specification, so a release run could not pass, though no requirement was missed: the cell figures were estimates and ``WAIT_DEPTH`` is at the top of its range.
     - minor
     - The planned size is corrected to the synthesized size (specification, Size), the slice's ceiling is locked at twice it (40,400), and the row is removed.
     - ``signoff run`` of both levels with an empty pending list (runs M3 and R1)
   * - F3
     - The signed-off databases were built stage by stage on three machines (slice B5, top T12 on B5), and no single clean rebuild of one commit had gone through ``make signoff``.
     - minor
     - One ``make signoff`` from an empty build folder of the release commit, with its figures in the README. The first such rebuild (M1) showed that the port registers' clock pins were connected in an order that followed memory addresses, so rebuilds did not repeat, and the second (M2) that the top's host output registers had met the port skew limit by chance. Both were fixed in the flow.
     - runs M1 to M3 (``runs/clean_rebuild.rst``), with a repeat of the slice flow that gave the same routed database
   * - F4
     - The pin and chain facts were spread over the specification, the interface and the constraints, and no document told an integrator how to place, power, clock, reset, test and time the block.
     - minor
     - :doc:`integration`, and :doc:`pin_map` generated from the routed layouts by ``scripts/pin_map.tcl``, which fails on a missing pin or a pin off its interface's edge.
     - ``make -f scripts/checks.mk pin-map`` on the routed databases of M3, checked against the floorplan check's edge rule (no pin off its edge at either level); ``tests/cases/pin_map_bad.sh``
   * - G1
     - The integration notes listed bench gaps: ``DROP_COUNT`` saturation, ``STATUS.UNDERFLOW`` at the top, the order of fast tags of different slices after a host stall, and ``mbist_mode`` falling during a BIST run were checked by no test, so a fault in any of them would ship unseen.
     - minor
     - Bench cases for each, written from the specification and the interface, as further phases of ``apb``, ``backpressure`` and ``mbist``. The behaviour of an abandoned BIST run is now specified (Memory BIST). None found a fault in 1.0. ``UNDERFLOW`` cannot be set from the top's ports, so only its clears are checked there.
     - bench ``test=apb``, ``test=backpressure``, ``test=mbist``; each seen to fail on its deliberate fault in ``tests/faults/g1_*.patch`` (``tests/cases/bench_faults.sh``)
   * - G2
     - The top's GDS and LEF reached 0.023 um past the north edge, and the read-back compared sizes only, so it passed.
     - minor
     - The read-back fails on any shape or obstruction outside the outline. The 1.1 ECO cut the M9 strap ends at the die edge, but the rail on the north row boundary, its via stacks and the top-row cells still reached past it. Closed in release 1.2, whose ECO removes the top row (H1).
     - ``tests/cases/views_readback_bad.sh`` (fails on the 1.0 views); read-back of the 1.1 views (``runs/views_readback_1v1.rst``, fails at the north edge); read-back of the 1.2 views (``runs/views_readback_1v2.rst``), which passes with nothing outside the outline
   * - G3
     - The integration notes' port-slack, IR-per-rail and power tables came from T12, B5 and B6, not from the release build.
     - minor
     - The tables are generated from the release run's sign-off folders by ``scripts/integration_figures.py`` into ``doc/integration_figures.rst``, each naming its run.
     - the release 1.1 run N1 (``runs/release_1v1.rst``); ``tests/cases/integration_figures_bad.sh``
   * - G4
     - The clock and flat-timing checks and the read-back counted a net as annotated by its pins, so a net that drives only an output port and has no parasitics passed them.
     - minor
     - Each counts annotation by net: every net with a driver and a load must have a ``*D_NET`` in its level's SPEF.
     - ``tests/cases/clock_latency_bad.sh``, ``flat_timing_bad.sh`` and ``views_readback_bad.sh``, each failing on a SPEF without one output-only net
   * - E1
     - ``host_ready`` low for 30 cycles while non-conflicting arrivals come in every cycle fills the top's fast merge queues (up to 8 a slice). When ``host_ready`` rises each forced gap is taken by a queued fast entry, so a woken tag waits about 24 to 32 more gaps beyond a bound that counts only the issue-queue and slow-queue depths and the round robin.
     - serious
     - The bound counts the fast entries queued at the merge (at most 32), one gap each (specification, Bound on the wait of a woken waiter).
     - bench ``test=hot``, progress case: the fast queues are filled with ``host_ready`` low before the stream starts, and every woken waiter's bound is asserted in every cycle
   * - E2
     - With ``PROGRESS_RUN`` = 11 the guard, not the tag pool, limits the loaded workload to 11 of 12 cycles, and about 487 to 490 operations stay outstanding against the run's bar of 490.
     - minor
     - ``PROGRESS_RUN`` derived from the rate and the outstanding bar, then measured: 14 missed the bar (489.6), and 20 was chosen (specification, Forward progress; ``runs/progress_run.rst``).
     - bench ``test=workload`` of the 1.1 bench, seeds 1 to 5 (``runs/progress_run.rst``) and in the release run
   * - E3
     - A force gate after ``tail_next`` would sit on the path from ``rx_valid`` through the take, whose slack 1.0 did not report, and the ECO may not move or resize the cells on it.
     - minor
     - The force joins the registered ``stop`` term ahead of the existing gate at the ``rx_ready`` register's input, and the ECO adds no hold buffer at that register's D input.
     - the ECO's sign-off timing and ``make receive-paths``, which reads the slack of the path from ``rx_valid`` to ``rx_ready`` before and after (``runs/eco.rst``)
   * - H1
     - G2 is still open in 1.1: the GDS and the abstract reach 0.023 um past the north edge on 15 and 13 layers (the ``VSS`` rail on the top row's upper boundary, its via stacks, the M5 ends and the top-row cells). A block abutted there gets shapes inside its area, and the views' read-back fails.
     - serious for the hand-off
     - Release 1.2 removes the top row by a physical ECO of the 1.1 top (``flow/aou/eco_north.tcl``), so that the core ends one row below the edge.
     - read-back of the 1.2 views (``runs/views_readback_1v2.rst``); the stage's own outline check, which fails on the 1.1 database (``make north-checks``); ``[frozen]`` of ``signoff/aou_1v2.toml`` against the 1.1 database (``runs/north.rst``)
   * - K1
     - Deleting every supply shape past the edge would delete whole M9 straps, so the bump feed points would stand on no wire and the supply pins would leave the abstract; the M7 straps end exactly on the edge, and deleting them would cut the north slices from M8.
     - serious
     - The stage deletes only the shapes centred on the edge (the removed row's M1 and M2 rail, its vias and the via stacks with their M3 pads), cuts the M5 ends to their last via inside the core and the M9 straps and pin shapes to the edge, and leaves M7 as it is. It stops if a supply via still reaches past the die.
     - read-back of the 1.2 views on every layer; sign-off's ``grid``, ``ir`` (with the bump feed points) and ``lvs`` checks of the 1.2 top; the static drop at the north row before and after (``make north-ir``, ``runs/north.rst``)
   * - K2
     - ``outline`` in ``[frozen]`` compares die and core, and the core's north edge moves from 162.0 to 161.73 um, so keeping it with exceptions by cell name fails.
     - serious
     - The stored core follows the rows, and ``outline`` leaves the keep list with that reason. The die stays held by the locked die-area goal, the frozen pins and their order, and the read-back.
     - ``frozen`` of the 1.2 sign-off run; a run with ``outline`` kept failed on the core alone (Y5 in ``runs/north.rst``)
   * - K3
     - Legalizing the top row's cells before the row is deleted leaves them where they are, since they are legal, and deleting the row and its rail then leaves them on no row and without ``VSS``.
     - minor
     - The stage deletes the row's taps and fill and then the row, and only then unlocks the two cells and legalizes them.
     - the stage's placement check and its stop on any other moved cell; ``frozen`` with both exceptions used (``runs/north.rst``)
   * - S1
     - ASAP7's Liberty sets no fanout limit, so "room under the fanout limit" picks no leaf, and a spare flop on an input-port leaf (37 ps early at SS, 19 ps at FF) launches into its chain successor on an ordinary leaf with about -10 ps of hold in shift at FF. Leaf arrivals in the slice spread over about 50 ps, and an extra pin on the leaf of the slice's worst hold endpoint (``cmp_bucket_q``) eats its margin.
     - serious
     - Each spare flop takes its chain successor's leaf, and the successor must arrive within 10 ps of the level's median (no port register) and sit on no leaf of a worst hold endpoint. A spare flop more than 30 um from that leaf's driver is clocked by a copy of the driver beside it on the same net, so that it arrives with the leaf without loading it. Every re-stitched hop is mended with ``spare_*`` buffers to 33 ps at the fast corner on global-route estimates, which read up to 6.1 ps more than extraction, so that it keeps 25 ps extracted. The tie fanout of 8 is the project's own rule.
     - the stage's hop log and the timing session after it (``spare_hops.rpt``, ``spare_timing_6_1_fill.rpt``); ``make hop-hold``, which reads each hop's hold at FF in shift on sign-off's results of both levels and fails on a hop below 25 ps (``make hop-hold-bad``); sign-off hold at FF in shift (``runs/spares.rst``)
   * - S2
     - The spare's clock and its chain are chosen apart, so at the top a ``clk`` spare can join the ``pclk`` chain or the reverse, and the chain then shifts one bit short on a tester. Nothing in sign-off or the flush would see it.
     - serious
     - A spare joins only the chain of its successor, whose leaf it takes. The flush's chain check gains the rule "one clock per chain".
     - ``make chain-clocks-bad``: the flush fails on a copy of the top's netlist with a ``clk`` flop stitched into the ``pclk`` chain; the flush of both 1.3 levels passes (``runs/spares.rst``)
   * - S3
     - The shared top configuration named the 1.0 slice's views in its ``[[macro]]``, which no including file can override, and the flow's abstract, GDS merge, the flush and ``levels`` default to the 1.0 slice's folder. A 1.3 top written like 1.2's would be merged, timed and passed against the 1.0 slice.
     - serious
     - The 1.3 slice is written under ``build/slice_1v3``. The slice's ``[[macro]]`` moved into each top's own configuration, and the 1.3 top names the 1.3 slice's views and sign-off report. The 1.3 stage, GDS merge, sign-off and checks read the 1.3 slice.
     - ``make spare-levels``: ``levels`` of the 1.3 top fails with the 1.3 slice's run moved away, and every slice copy in the 1.3 top's GDS holds the 1.3 slice's spare cells, while the 1.2 top's holds none
   * - S4
     - Spare cells and tie nets marked ``dont_touch`` refuse pin edits (ODB-0370, ODB-0373), so a fix that follows the script stops at its first disconnect.
     - minor
     - The stage sets the marks after its own connections, and the ECO procedure (``flow/lib/spare_eco.tcl``) lifts them on what it edits and sets them again.
     - the metal-only trials on both 1.3 levels (``runs/spares.rst``)
   * - S5
     - Sixteen clusters cannot keep every top cell within 30 um, since the top's cells fill an 87 um strip split by the descriptor macros and two 114 um channels.
     - minor
     - The count follows from the grid and the distance rule.
     - ``make spare-distance`` on both 1.3 levels, which fails on a database with one cluster removed (``make spare-distance-bad``)
   * - P1
     - The drain procedure loses arrivals. The ``CTRL`` write that sets ``STOP`` completed at the edge that set the stop level, about four ``clk`` cycles before ``rx_ready`` fell, and an ``OUTSTANDING`` read showed the core of two to three ``pclk`` cycles before, counting only admitted operations. With 16 arrivals in eight same-line pairs offered from 12 cycles before the write, the read returned 0 while the second of each pair still waited, and the reset lost eight.
     - serious
     - A write to ``CTRL`` or ``STATUS`` acts at the end of its setup phase and completes only when a count word with the applied stop, or the echoes of its clears, have crossed back. ``OUTSTANDING`` counts from the receive transfer (tags in use plus the receive entries).
     - bench: drain case (see :doc:`verification`); fails on the 1.2 RTL with eight arrivals lost
   * - P2
     - After a new BIST start, ``DONE`` and ``mbist_done`` showed the previous run for about three ``pclk`` cycles after the write completed, since they followed the synchronized done, which fell only after a round trip. A tester that follows the procedure took the old ``MBIST_FAIL`` and dropped ``mbist_mode``, which abandoned the new run.
     - serious
     - From the edge that takes a start until the controller's echo of it has crossed back, the APB side shows ``BUSY`` and neither ``DONE`` nor fail bits, and holds ``mbist_done`` and ``mbist_fail`` low.
     - bench: BIST restart case (see :doc:`verification`); fails on the 1.2 RTL
   * - P3
     - The guard decided the forced gap at the 18th admission in a row, two cycles before the run's 19th and 20th transfers were known, and an idle cycle then cleared the count but not the decision. 18 transfers, one idle cycle and a new stream gave ``rx_ready`` low after one transfer of the new run.
     - minor
     - The hold is decided in the cycle of the transfer, beside the tail's next state, so a cycle that breaks the run clears the count before it can act. The count itself is the subject of Q2.
     - bench: forced-gap case in the ``hot`` run (see :doc:`verification`); fails on the 1.2 RTL
   * - P4
     - ``OUTSTANDING`` and ``DROP_COUNT`` crossed as Gray codes, one synchronizer a bit, but a core reset or BIST entry cleared them in one cycle, so several bits changed at once and a read could return a value the count never held (496, 511 or 14 after 497).
     - minor
     - Both counts cross as one held word with a toggle handshake, loaded by the core only after the APB side has taken the previous one.
     - an RTL assertion that the word holds still for the ``pclk`` cycle before each capture; on the 1.2 RTL the same runs fail an assertion that each Gray code changes in at most one bit a cycle (``runs/release_1v4.rst``); bench: reads around a core reset and a BIST entry
   * - Q1
     - A write whose setup phase ended while the synchronized APB reset still held the registers changed nothing, since writes acted only at the end of the setup phase, and then completed without ``apb_pslverr`` once the first access after the reset was allowed to finish. With ``presetn`` rising just before the setup phase, a ``CTRL`` write of 1 left ``STOP`` at 0 and ``rx_ready`` high, a ``STATUS`` clear left ``DROP`` at 1, and a ``MBIST_CTRL.START`` write started no run.
     - serious
     - A write acts once, at the end of its setup phase or, where the reset held the registers then, at the end of the first access-phase cycle after the release, with the refusal that the setup phase decided.
     - bench: first-access write case in the ``apb_reset`` and ``mbist`` runs (see :doc:`verification`); fails on the 1.4 RTL
   * - Q2
     - The guard counted transfers alone, so a forced gap freed no admission slot while the receive stage still held arrivals, and those were admitted on top of the next run of 20 transfers. With every tag in use and tags freed one a cycle, admission ran 22 cycles, the host port showed 22 operations in consecutive cycles, and the bound on a woken waiter rose to 5,556 cycles.
     - minor
     - The guard counts admissions in consecutive cycles and places each transfer after the admissions so far and the head entry, so a run of admissions ends after at most 20 cycles and the bound is 5,074 cycles again (:doc:`specification`, Forward progress).
     - bench: admission-run case in the ``hot`` run (see :doc:`verification`); fails on the 1.4 RTL with 22 in a row; RTL assertion that the count never exceeds 20; goal ``bench_woken_wait_max_cycles`` of 5,074
