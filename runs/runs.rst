Runs
====

Every run that decided something is listed here, failed ones too. Timing is at the slow corner with 5% OCV, the 10% derate on the typical-only memory views and 27 ps of setup uncertainty, so every figure that involves a memory is an estimate. Placed figures are after global placement and ``repair_design``, before any setup repair, with ideal clocks. Hold, global-route overflow and DRC markers do not exist before routing and are left blank. Routed slice figures are ``signoff run``'s own, and DRC counts markers beyond the kit's stock ones. The top's routed figures up to T9 come from the flow's final report on extracted parasitics, with the slices as views, and from T10 on they are ``signoff run``'s own, setup at the slow corner and hold at the worst corner and mode. Cell area is the standard-cell area without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - S1
     - ``aou_slice``, ``aou``
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - slice 2,770, top 2,376
     - :doc:`first_synthesis`
   * - P1
     - ``aou_slice`` (depth 32)
     - global placement
     - -36.4
     - -241.8
     - \-
     - \-
     - \-
     - 2,081
     - :doc:`first_placement`
   * - P2
     - ``aou_slice``
     - global placement
     - -35.0
     - -122.5
     - \-
     - \-
     - \-
     - 3,153
     - :doc:`first_placement`
   * - P3
     - ``aou_slice``
     - global placement
     - -50.2
     - -194.7
     - \-
     - \-
     - \-
     - 3,191
     - :doc:`first_placement`
   * - P4
     - ``aou_slice``
     - global placement
     - -13.4
     - -51.5
     - \-
     - \-
     - \-
     - 3,137
     - :doc:`first_placement`
   * - P5
     - ``aou``
     - global placement
     - -111.8
     - -9,331
     - \-
     - \-
     - \-
     - 2,494
     - :doc:`first_placement`
   * - P8
     - ``aou``
     - global placement
     - -116.5
     - -9,498
     - \-
     - \-
     - \-
     - 2,528
     - :doc:`first_placement`
   * - P9a
     - ``aou``
     - global placement
     - -92.3
     - -8,795
     - \-
     - \-
     - \-
     - 2,529
     - :doc:`top_host_output`
   * - P9b
     - ``aou``
     - global placement
     - +26.7
     - 0
     - \-
     - \-
     - \-
     - 2,557
     - :doc:`top_host_output`
   * - B1
     - ``aou_slice``
     - GDS, whole sign-off
     - +7.1
     - 0
     - -14.6
     - 0
     - 0
     - 3,389
     - :doc:`slice_backend`
   * - B2
     - ``aou_slice``
     - GDS, whole sign-off
     - +10.0
     - 0
     - -21.2
     - 0
     - 0
     - 3,378
     - :doc:`slice_backend`
   * - T6
     - ``aou``
     - detailed route
     - -116.6
     - -426.3
     - +0.2
     - 0
     - 0
     - \-
     - :doc:`top_backend`
   * - C1
     - ``aou_slice``
     - ECO (stopped)
     - -11.9
     - \-
     - -20.2
     - 0
     - \-
     - \-
     - :doc:`slice_ports`
   * - C2 to C5
     - ``aou_slice``
     - clock tree
     - -12.7 to +11.1
     - \-
     - -14.1 to +6.6
     - \-
     - \-
     - \-
     - :doc:`slice_ports`
   * - B3
     - ``aou_slice``
     - GDS, whole sign-off
     - +0.95
     - 0
     - +2.4
     - 0
     - 0
     - 3,341
     - :doc:`slice_backend`
   * - T7
     - ``aou``
     - final report (stopped, PSM-0069)
     - +25.6
     - 0
     - +9.2
     - 0
     - \-
     - \-
     - :doc:`top_backend`
   * - T8
     - ``aou``
     - global route (overflow)
     - \-
     - \-
     - \-
     - 69
     - \-
     - \-
     - :doc:`top_backend`
   * - T9
     - ``aou``
     - GDS, whole sign-off
     - +14.5
     - 0
     - +6.1
     - 0
     - 0
     - \-
     - :doc:`top_backend`
   * - B4
     - ``aou_slice``
     - GDS, whole sign-off (pass)
     - +3.2
     - 0
     - +2.4
     - 0
     - 0
     - 3,341
     - :doc:`slice_backend`
   * - T10
     - ``aou``
     - GDS, whole sign-off (IR drop open)
     - +2.1
     - 0
     - +1.3
     - 0
     - 0
     - 2,678
     - :doc:`top_backend`
   * - B5
     - ``aou_slice``
     - GDS, whole sign-off (pass), rebuilt on a new machine
     - +3.2
     - 0
     - +2.4
     - 0
     - 0
     - 3,341
     - :doc:`slice_backend`
   * - T11
     - ``aou``
     - GDS, whole sign-off (IR drop open), rebuilt on a new machine
     - +2.1
     - 0
     - +1.3
     - 0
     - 0
     - 2,678
     - :doc:`top_backend`
   * - T12
     - ``aou``
     - GDS, whole sign-off (pass)
     - +14.0
     - 0
     - +7.6
     - 0
     - 0
     - 2,685
     - :doc:`top_backend`
   * - V1
     - ``aou`` bench
     - RTL simulation, seeds 1 to 8 (3 of 96 runs failed on a bench fault, fixed)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`bench_seeds`
   * - V2
     - ``aou_slice`` bench
     - RTL simulation of the new slice bench (every run failed on a pipeline register missing from the specification, which was corrected)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`slice_bench`
   * - B6
     - ``aou_slice``
     - whole sign-off with the slice bench (pass, 28 of 30 mutants)
     - +3.2
     - 0
     - +2.4
     - 0
     - 0
     - 3,341
     - :doc:`slice_bench`
   * - M1
     - ``aou_slice``, ``aou``
     - clean ``make signoff`` of 38d7c0c (pass at both levels, project checks pass)
     - slice +1.83, top +16.68
     - 0
     - slice +2.48, top +11.02
     - 0
     - 0
     - slice 3,341, top 2,674
     - :doc:`clean_rebuild`
   * - M2
     - ``aou_slice``, ``aou``
     - clean ``make signoff`` of 5f72bec (slice pass, top fails port skew, 47.9 ps)
     - slice +4.34, top +21.09
     - 0
     - slice +2.59, top +1.40
     - 0
     - 0
     - slice 3,341, top 2,686
     - :doc:`clean_rebuild`
   * - M3
     - ``aou_slice``, ``aou``
     - clean ``make signoff`` of d0ac70a, release build (pass at both levels, project checks pass)
     - slice +4.34, top +17.99
     - 0
     - slice +2.59, top +6.26
     - 0
     - 0
     - slice 3,341, top 2,672
     - :doc:`clean_rebuild`
   * - R1
     - ``aou_slice``, ``aou``
     - ``signoff run --record`` and ``--release`` on the M3 build (SIGNOFF PASS at both levels in each)
     - slice +4.34, top +17.99
     - 0
     - slice +2.59, top +6.26
     - 0
     - 0
     - slice 3,341, top 2,672
     - :doc:`release`
   * - X1
     - ``aou`` (ECO)
     - the ECO stage on the M3 top; ``signoff run`` without DRC and the new bench case (fails ``parasitics`` on 16 nets of the new flops, and ``frozen`` on two unused exceptions)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - :doc:`eco`
   * - X2
     - ``aou`` (ECO)
     - the ECO stage again, whole ``signoff run`` of ``aou_eco`` (every check passes but ``record``, which had no row)
     - +17.33
     - 0
     - +6.26
     - 0
     - 0
     - 2,676
     - :doc:`eco`
   * - X3
     - ``aou`` (ECO)
     - ``signoff run --record`` of ``aou_eco`` on the X2 database (SIGNOFF PASS)
     - +17.33
     - 0
     - +6.26
     - 0
     - 0
     - 2,676
     - :doc:`eco`
   * - N1
     - ``aou_slice``, ``aou``, ``aou`` (ECO)
     - ``make signoff-eco`` of 8890f37 from an empty build folder (SIGNOFF PASS for the slice, the 1.0 top and the ECO's top; project checks pass)
     - slice +4.34, top +17.33
     - 0
     - slice +2.59, top +6.26
     - 0
     - 0
     - slice 3,341, top 2,676
     - :doc:`release_1v1`
   * - R2
     - ``aou_slice``, ``aou`` (ECO)
     - ``signoff run --record`` and ``--release`` on the N1 build (SIGNOFF PASS at both levels in each)
     - slice +4.34, top +17.33
     - 0
     - slice +2.59, top +6.26
     - 0
     - 0
     - slice 3,341, top 2,676
     - :doc:`release_1v1`
   * - Y1
     - ``aou`` (1.2)
     - the north-edge stage with the moved cells' timing extracted in its own session (stopped by hand: the router reported 242,361 violations over the die)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`north`
   * - Y2
     - ``aou`` (1.2)
     - the north-edge stage, final report and GDS on the development build of 1.1 (tap rule and outline check pass, 0 router violations)
     - \-
     - \-
     - \-
     - 0
     - 0
     - 2,676
     - :doc:`north`
   * - Y3
     - ``aou`` (1.2)
     - whole ``signoff run`` of ``aou_1v2`` on Y2 (FAIL: ``frozen`` with the deleted taps listed, ``levels`` and ``record``)
     - +17.41
     - 0
     - +5.47
     - 0
     - 0
     - 2,676
     - :doc:`north`
   * - Y4, Y5
     - ``aou`` (1.2)
     - ``signoff run --only frozen``: PASS with the two moved cells excepted (Y4); FAIL on the core with ``outline`` kept (Y5)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`north`
   * - Y6
     - ``aou`` (1.2)
     - ``signoff run --record`` of ``aou_1v2`` on Y2 after the slice's sign-off (SIGNOFF PASS)
     - +17.41
     - 0
     - +5.47
     - 0
     - 0
     - 2,676
     - :doc:`north`
   * - N2
     - ``aou_slice``, ``aou``, ``aou`` (1.1), ``aou`` (1.2)
     - ``make signoff-1v2`` of 7beae85 from an empty build folder (SIGNOFF PASS for the slice and the 1.0, 1.1 and 1.2 tops; project checks of all three tops pass)
     - slice +4.34, top +17.41
     - 0
     - slice +2.59, top +5.47
     - 0
     - 0
     - slice 3,341, top 2,676
     - :doc:`release_1v2`
   * - R3
     - ``aou_slice``, ``aou`` (1.2)
     - ``signoff run --record`` and ``--release`` on the N2 build
     - slice +4.34, top +17.41
     - 0
     - slice +2.59, top +5.47
     - 0
     - 0
     - slice 3,341, top 2,676
     - :doc:`release_1v2`
   * - Z1
     - ``aou_slice`` (1.3)
     - spare stage on the routed 1.0 slice, hops mended to 25 ps on estimates: two hops at 24.4 ps extracted; tie nets named like their cells stopped ``frozen``
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - :doc:`spares`
   * - Z2
     - ``aou_slice`` (1.3)
     - spare stage as committed: 12 clusters, 213 cells, 105 nets routed again
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - :doc:`spares`
   * - Z3
     - ``aou_slice``
     - ``signoff run --only parasitics,slack`` of the 1.0 slice (before)
     - +4.34
     - 0
     - +2.59
     - \-
     - \-
     - \-
     - :doc:`spares`
   * - Z4
     - ``aou_slice`` (1.3)
     - ``make signoff-aou_slice_1v3`` on Z2: 28 checks pass; ``frozen`` fails at the 12 chain successors, ``record`` has no row
     - +3.45
     - 0
     - +2.23
     - 0
     - 0
     - 3,361
     - :doc:`spares`
   * - Z5
     - ``aou_slice`` (1.3)
     - ``signoff run --only frozen`` with the successors excepted: PASS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`spares`
   * - Z6
     - ``aou`` (1.2)
     - ``signoff run --only parasitics,slack`` of the 1.2 top (before)
     - +17.41
     - 0
     - +5.47
     - \-
     - \-
     - \-
     - :doc:`spares`
   * - Z7
     - ``aou`` (1.3)
     - spare stage on the routed 1.2 top: clusters on macros legalized up to 25 um away, distance check fails at 46.5 um
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - :doc:`spares`
   * - Z8
     - ``aou`` (1.3)
     - spare stage as committed: 27 clusters, 463 cells, 212 nets; distance 27.1 um; two hops at 23.1 and 24.8 ps extracted
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - :doc:`spares`
   * - Z9
     - ``aou`` (1.3)
     - ``signoff run`` of ``aou_1v3`` on Z8: ``frozen`` passes; setup misses at SS and slew on 12 pins from the hop into the distant spare flop of cluster 21
     - -11.76
     - -16.61
     - \-
     - \-
     - \-
     - \-
     - :doc:`spares`
   * - Z10
     - ``aou_slice`` (1.3 trial)
     - metal-only trial on a copy of Z2 and its ``signoff run``: every check but ``record`` passes, ``base_layers`` and ``logic`` kept
     - +4.00
     - 0
     - +1.99
     - 0
     - 0
     - \-
     - :doc:`spares`
   * - Z11
     - ``aou`` (1.3)
     - stage with the nearest pair and hop buffers, on the 1.2 top, stopped after hold repair: 13 hops over 15 um buffered
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`spares`
   * - Z12
     - ``aou_slice`` (1.3)
     - spare stage of 078df2e (leaf copies, 33 ps hop margin): 12 clusters; superseded by Z16
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - :doc:`spares`
   * - Z13
     - ``aou_slice`` (1.3)
     - ``signoff run --record`` of ``aou_slice_1v3`` on Z12: SIGNOFF PASS; superseded by Z17
     - +3.86
     - 0
     - +2.12
     - \-
     - 0
     - 3361.3
     - :doc:`spares`
   * - Z14
     - ``aou`` (1.3)
     - spare stage of 078df2e on the 1.2 top, scratch folder: routed to 0 violations, stopped on an unrouted net (cluster 21's leaf copy had no guides)
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - :doc:`spares`
   * - Z15
     - ``aou`` (1.3)
     - stage stopped before detailed routing to list nets without guides: one before the fix, none with the incremental window opened first
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`spares`
   * - Z16
     - ``aou_slice`` (1.3)
     - spare stage of dfa1fc4: 12 clusters, 218 cells, 110 nets, distance 26.3 um, hops 31.2 ps and up extracted
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - :doc:`spares`
   * - Z17
     - ``aou_slice`` (1.3)
     - ``signoff run --record`` of ``aou_slice_1v3`` on Z16: SIGNOFF PASS, 29 checks
     - +3.85
     - 0
     - +2.12
     - \-
     - 0
     - 3361.3
     - :doc:`spares`
   * - Z18
     - ``aou`` (1.3)
     - spare stage of dfa1fc4 over Z16: 27 clusters, 506 cells, 258 nets, distance 27.1 um, hops 29.7 ps and up extracted
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - :doc:`spares`
   * - Z19
     - ``aou`` (1.3)
     - ``signoff run --record`` of ``aou_1v3`` on Z18: SIGNOFF PASS, 31 checks; hold at FF +5.47 to +0.30 ps (traced)
     - +17.45
     - 0
     - +0.30
     - \-
     - 0
     - 2724.8
     - :doc:`spares`
   * - Z20
     - ``aou_slice``, ``aou`` (1.3)
     - ``make checks-1v3`` on Z16 to Z19: flush, clock latency, flat timing, utilization, pin map, X-check, hop hold pass; spare distance and spare-levels failed on faults of the checks, corrected and passing
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`spares`
   * - Z21
     - ``aou_slice`` (1.3 trial)
     - metal-only trial on a copy of Z16 and ``signoff run --record``: SIGNOFF PASS, ``base_layers`` and ``logic`` kept
     - +4.40
     - 0
     - +1.93
     - \-
     - 0
     - \-
     - :doc:`spares`
   * - Z22
     - ``aou`` (1.3 trial)
     - metal-only trial on a copy of Z18 and ``signoff run --record``: SIGNOFF PASS, ``base_layers`` and ``logic`` kept
     - +17.54
     - 0
     - +0.30
     - \-
     - 0
     - \-
     - :doc:`spares`
   * - L1
     - ``aou`` (1.2 RTL)
     - bench of 5e2a72f on the 1.2 RTL: drain, BIST restart, sticky clear, broken-run and exhaust cases fail as expected; a Gray-step assertion fails at the core reset and BIST entry
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`release_1v4`
   * - L2
     - ``aou_slice``, ``aou``
     - build of 5e2a72f from an empty build folder, slice and new top to GDS, ``--record`` sign-off (SIGNOFF PASS at both levels after the crossing names of 14aa840), project checks and views pass
     - slice +4.34, top +9.55
     - 0
     - slice +2.59, top +4.63
     - 0
     - 0
     - slice 3,341, top 2,667
     - :doc:`release_1v4`
   * - L3
     - ``aou_slice``, ``aou``
     - ``signoff run --release`` on the build of L2
     - slice +4.34, top +9.55
     - 0
     - slice +2.59, top +4.63
     - 0
     - 0
     - slice 3,341, top 2,667
     - :doc:`release_1v4`
   * - W1
     - ``aou`` (1.4 and 1.5 RTL)
     - bench of 174303a on the 1.4 RTL: the first-access write case loses every write whose setup phase begins at the rise or the first edge after it, and the admission-run case sees runs of 22; on the RTL of 0a88127 every run passes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`release_1v5`
   * - W2
     - ``aou_slice``, ``aou``
     - the top's flow from synthesis to GDS on 0a88127, layout checks of the top (``levels`` failed until the slice was signed off again), ``--record`` sign-off of both levels at 174303a (SIGNOFF PASS), project checks and views pass
     - slice +4.34, top +36.85
     - 0
     - slice +2.59, top +9.17
     - 0
     - 0
     - slice 3,341, top 2,700
     - :doc:`release_1v5`
   * - W3
     - ``aou_slice``, ``aou``
     - ``signoff run --release`` on the build of W2
     - slice +4.34, top +36.85
     - 0
     - slice +2.59, top +9.17
     - 0
     - 0
     - slice 3,341, top 2,700
     - :doc:`release_1v5`
