Design review
=============

The plan was read by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it by hand and reported the faults they could show. Nothing was simulated at that point. A second reading later added the cases D1 to D4. A review of the first signed-off pass (top T12, slice B6) read the README, the run records, the constraints, the floorplan documents and both layout pictures, ran nothing, and added the cases F1 to F4. Each case is covered by a bench run, a model, a script or a layout run, named in the last column. The bench runs are described in :doc:`verification`.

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
     - A waiter woken by a completion can be held back for as long as the source offers a non-conflicting arrival in every cycle to banks that no completion touches, because every merge slot and ``iss_`` slot of its slice then goes to a fast tag. The bench's workload offers an arrival in every cycle, but its uniform addresses bring conflicts and bank stalls, and no run fills every cycle with non-conflicting arrivals while wakes are pending.
     - serious
     - Open. Planned for the first release after 1.0 as a functional ECO of the top, with the slices unchanged: after a set number of consecutive accepted arrivals, or while a woken tag has waited in the merge past a set age, ``rx_ready`` is held low for one cycle, and that bubble reaches the ``iss_`` bus and the merge of every slice as a free slot. The bound on the wait is to be derived in the specification.
     - planned: a bench run offering an arrival in every cycle with wakes pending, asserting the bound, and failing with the guard disabled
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
