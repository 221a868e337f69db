Release 1.3 spare cells
=======================

Spare clusters were added to the routed 1.0 slice and to the routed 1.2 top by the stages of :doc:`../doc/physical` (Release 1.3 ECO). The runs Z1 to Z10 below were made on a development build of commit c48a4dd (release 1.2), rebuilt from an empty build folder on this machine, with the stages applied to its slice and its 1.2 top. No clean release run of 1.3 has been made yet.

Slice
-----

Z2 is the stage as committed (``make spare-slice-abstract``, 6 threads). From its log (``build/slice_1v3/logs/asap7/aou_slice/base/6_0_spare.log``) and reports:

.. list-table::
   :header-rows: 1

   * - Item
     - Z2
   * - Grid
     - 4 by 3 over the core, grid cells of 28.3 by 24.8 um, every one holding logic, so 12 clusters
   * - Threshold and masters
     - RVT (16,687 RVT and 5,624 LVT logic cells): ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``XOR2x2``, ``AO22x1``, ``OAI22x1``, flop ``SDFHx2``, tie ``TIELOx1``
   * - Cells added
     - 213: per cluster 3 inverters, 2 buffers, 2 NAND2, 2 NOR2, 1 XOR2, 1 AO22, 1 OAI22, 1 flop and 3 ties (8, 8 and 8 inputs), and 21 hold buffers in all
   * - Fill removed before placement
     - 2,000 cells in 10 by 4 um windows, put back after routing
   * - Existing cells moved
     - none (the stage stops otherwise)
   * - Spare flops by chain
     - chain 0: 3, 1: 1, 2: 4, 3: 0, 4: 0, 5: 4; chains now 663 to 667 flops
   * - Leaves
     - median flop arrival 179.4 ps (slow, extracted); the two leaves of the ``cmp_bucket_q`` registers barred, which also hold the worst hold endpoint of both corners; every successor within 10 ps of the median (172.5 to 188.3 ps)
   * - Hop hold, stage (estimate)
     - before buffers 17.1 to 32.6 ps; after 28.5 to 40.0 ps
   * - Hop hold, FF in shift on Z4's results (``make hop-hold``)
     - 24 hops, worst 27.25 ps (``g_bank[0].u_update.waddr[5]``), limit 25 ps
   * - Nets routed again
     - 105 (tie nets, spare output nets, the successors' old scan nets, leaves, scan-enable nets and hold-buffer nets), 0 violations after 7 router iterations, 25.6 min
   * - Tap rule and outline
     - holds in 534 rows (farthest site 24.948 um); every shape inside the die
   * - Farthest logic cell from its nearest cluster
     - 26.3 um (``clkbuf_leaf_255_clk``)
   * - Abstract
     - the 1.3 slice's LEF equals the 1.0 slice's; the slow Liberty gains 20 um2 of area and 0.04 fF on ``clk``, and its clock arcs move by up to 0.16 ps

Sign-off of the 1.3 slice (Z4, ``make signoff-aou_slice_1v3``, 6 threads): 28 checks passed. ``frozen`` failed on ``logic`` with twelve changes, one at each chain successor ("its logic differs from spare_c08_flop_0.QN on"), because its scan input now comes from a spare flop. Those twelve flops were then excepted by name in ``signoff/aou_slice_1v3.toml``, and ``frozen`` alone passed (Z5: ``logic`` allows 24 changes, ``clock_tree`` 12). ``record`` failed because ``runs/signoff.csv`` has no row for the new configuration yet, which the release run's ``--record`` adds. Timing of the 1.0 slice (Z3, ``signoff run --only parasitics,slack`` of ``signoff/aou_slice.toml``) against Z4:

.. list-table::
   :header-rows: 1

   * - Check
     - Mode
     - Corner
     - 1.0, Z3 (ps)
     - 1.3, Z4 (ps)
     - Move (ps)
   * - hold
     - bist
     - SS
     - +14.71
     - +14.43
     - -0.28
   * - hold
     - bist
     - TT
     - +6.84
     - +6.50
     - -0.34
   * - hold
     - bist
     - FF
     - +2.59
     - +2.23
     - -0.36
   * - hold
     - capture
     - SS
     - +14.71
     - +14.43
     - -0.28
   * - hold
     - capture
     - TT
     - +6.84
     - +6.50
     - -0.34
   * - hold
     - capture
     - FF
     - +2.59
     - +2.23
     - -0.36
   * - hold
     - func
     - SS
     - +14.71
     - +14.43
     - -0.28
   * - hold
     - func
     - TT
     - +6.84
     - +6.50
     - -0.34
   * - hold
     - func
     - FF
     - +2.59
     - +2.23
     - -0.36
   * - hold
     - shift
     - SS
     - +14.71
     - +14.43
     - -0.28
   * - hold
     - shift
     - TT
     - +6.84
     - +6.50
     - -0.34
   * - hold
     - shift
     - FF
     - +2.59
     - +2.23
     - -0.36
   * - setup
     - bist
     - SS
     - +4.34
     - +3.45
     - -0.89
   * - setup
     - bist
     - TT
     - +43.25
     - +43.39
     - +0.14
   * - setup
     - bist
     - FF
     - +60.70
     - +60.47
     - -0.23
   * - setup
     - capture
     - SS
     - +4.34
     - +3.45
     - -0.89
   * - setup
     - capture
     - TT
     - +43.25
     - +43.39
     - +0.14
   * - setup
     - capture
     - FF
     - +60.70
     - +60.47
     - -0.23
   * - setup
     - func
     - SS
     - +4.34
     - +3.45
     - -0.89
   * - setup
     - func
     - TT
     - +43.25
     - +43.39
     - +0.14
   * - setup
     - func
     - FF
     - +60.70
     - +60.47
     - -0.23
   * - setup
     - shift
     - SS
     - +195.98
     - +195.86
     - -0.12
   * - setup
     - shift
     - TT
     - +253.84
     - +253.65
     - -0.20
   * - setup
     - shift
     - FF
     - +285.54
     - +285.30
     - -0.23

No figure moved by more than 1 ps. The slow-corner setup slack moved the most, from +4.34 to +3.45 ps on the same path (``u_wait_buffer.match[14]`` to ``woken_tag[0]``), which passes through no spare cell and no re-stitched net. What moved it (a leaf that gained a spare flop, or a wire the router rewired) was not traced.

Failed on the way:

- Z1, the stage's first run with hops mended to 25 ps on global-route estimates. The timing session on the result read 24.40 and 24.38 ps of hold on two hops (``u_arrival_queue.ring_bucket[29][8]`` and ``[22][2]``) that the estimate had put at 26.0 and 25.1 ps. The margin read on estimates became 28 ps (Z2: 21 hold buffers instead of 17, every hop 27.25 ps or more on extracted parasitics).
- Z1 also named each tie net like its tie cell (``spare_c00_tie_0``). Sign-off's ``frozen`` stopped in the netlist's read ("Cannot add cell ... because a signal with the same name was already created"), and Icarus refuses such a netlist too. Tie nets are now ``spare_cNN_tie_N_net``, and the flush's chain check fails on a net that has an instance's name.

Top
---

Z7 was the top stage's first run on the routed 1.2 top (``make spare-top-final``, 8 threads), with the strip between the slices cut into 3 columns by 7 rows and each channel into 3 columns. It placed 27 clusters and 456 cells and routed 205 nets with 0 violations, but five grid points lay on the descriptor macros and the tag map, and the legalizer put those clusters where the macros' edges had room, up to 25 um away (cluster 12 spread over 31.7 by 19.2 um). The project's distance check failed on it:

.. code-block:: text

   spare_distance: largest distance 46.467 um, from hold4246 (BUFx2_ASAP7_75t_R) at 198.909 117.045 um to cluster 17
   spare_distance: 847 cells lie more than 30.0 um from their nearest cluster
   spare_distance FAIL

The stage had logged the same figure and gone on. A grid point on a macro now goes to the nearest logic cell, any logic cell still more than 27 um from every point gets a cluster of its own, and the stage stops over 30 um. In Z8 the six points on macros moved to logic cells beside them (for example 186.768 81.135 um to 192.942 81.135 um), and no cluster had to be added.

Z8, the stage as committed (``make spare-top-final``, 8 threads), from its log and reports under ``build/top_1v3``:

.. list-table::
   :header-rows: 1

   * - Item
     - Z8
   * - Grid
     - strip 114.048 to 201.312 um cut into 3 by 7, channels 76.176 to 86.4 um into 3 each; 27 grid cells hold logic, six of their points lay on macros and went to the nearest logic cell; no cluster added
   * - Threshold and masters
     - RVT (14,957 RVT and 5,389 LVT logic cells): ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``XOR2x2``, ``AO22x1`` (7 in the netlist), ``OAI22x1`` (12), flop ``SDFHx2``, tie ``TIELOx1``
   * - Cells added
     - 463: 27 clusters of 16 cells and 31 hold buffers
   * - Fill removed before placement
     - 3,420 cells, put back after routing
   * - Existing cells moved
     - none
   * - Spare flops by chain
     - all on ``clk`` chains: 24: 5, 25: 3, 26: 3, 27: 6, 28: 5, 29: 5; chains now 460 to 468 flops, the ``pclk`` chain unchanged at 136
   * - Leaves
     - median arrival 314.0 ps; the leaves of the worst hold endpoints of both corners (``u_host_out.host_desc[113]``, ``u_merge.iss_fast_credit[3]``) barred
   * - Hop hold, stage (estimate)
     - before buffers 9.6 ps and up; after 28.1 ps and up
   * - Hop hold, flow constraints, extracted (timing session after the stage)
     - **two hops below 25 ps**: ``spare_c00_flop_0/SI`` 23.14 ps (29.2 ps on the estimate) and ``spare_c12_flop_0/SI`` 24.83 ps; the next is 25.52 ps
   * - Nets routed again
     - 212, 0 violations after 6 router iterations, 23.1 min
   * - Tap rule and outline
     - holds in 1,359 rows (farthest site 24.948 um); every shape inside the die
   * - Farthest logic cell from its nearest cluster
     - 27.135 um (``_18511_``, ``make spare-distance``: PASS); with cluster 21 removed 67.662 um (``make spare-distance-bad``: fails as expected)
   * - Worst slack, flow constraints, extracted, before and after
     - setup slow +129.22 to +128.51 ps, hold slow +10.28 to +10.26 ps, hold fast +5.47 to +5.49 ps

At the top the estimate read up to 6.1 ps more hold than extraction on a hop, twice the 3 ps that the stage allows, so the top misses the 25 ps hop rule on two hops. The stage's hold repair has to read extracted parasitics, which cannot be read in the routing session (Y1 in :doc:`north`): a second pass that takes the hops below 25 ps from the timing session after the stage, buffers them and routes those nets again is the planned fix. It has not been written.

Other checks on Z2 and Z8: the flush with the one-clock rule passes on both levels (31 chains, ``chain_clocks: 31 chains, 0 failures``), and fails as expected with a ``clk`` flop in the ``pclk`` chain (``make chain-clocks-bad``); every slice copy in the 1.3 top's GDS holds the 1.3 slice's 213 spare cells in 12 clusters, and the same count fails on the 1.2 top's GDS (``scripts/gds_spares.py``); ``doc/spare_map.rst`` was generated from Z2 and Z8. Utilization (``util-slvt``) is 53.7% in the slice (53.4% in 1.0) and 54.7% in the column (54.3% in 1.2), and the SLVT share 0% at both levels.

Sign-off of the 1.3 top (Z9, ``signoff run signoff/aou_1v3.toml -j 9`` on Z8, after Z4 of the slice) fails setup and slew. ``frozen`` passes with the 27 successors and ``spare_*`` excepted, as do bench, crossings, corners, the grid and placement; the rest of the run had not ended when this record was written.

.. code-block:: text

   FAIL  electrical   21 of 25 items passed
           fail slew/func/SS: 12 pins over; worst spare_c21_flop_0/SI 0.3548 ns (at most 0.32), _25038_/A 0.3469 ns (at most 0.32)
   FAIL  slack        69 of 72 items passed
           fail setup/func/SS: -0.01176 ns (at least 0), _31551_/QN to u_merge.read_tag[1]$_DFFE_PP_/D; 4 of 6428 endpoints miss, by 0.01661 ns in all

Cluster 21 stands at the west end of the west channel (6.75 um), where its only logic cell is a port buffer (``wire4505``). The nearest chain flop on an ordinary leaf, ``_31551_``, stands far from it in the column, and the stage hung the spare flop's scan input on that flop's ``QN`` net, which also drives its functional loads. The net's load rose to 27.3 fF and its slew to 0.347 ns at SS, which costs the functional path to ``u_merge.read_tag[1]`` 11.8 ps. The hop into a spare flop must not load a functional net with a long wire. Two changes to the stage followed, and were run on the 1.2 top through placement and hold repair only (Z11, stopped before routing): the chain position is now the pair of neighbours nearest the cluster (the sum of both distances), not the nearest successor, and a hop longer than 15 um gets a ``spare_cNN_hop_n`` BUFx4 beside its driver, so that the predecessor's output sees a short wire and the spare flop does not drive a long one. In Z8 the hops into the spare flops reached 96 um; in Z11 13 hops were still longer than 15 um (up to 86.6 um, at cluster 21 and at the three clusters on the north edge of the strip) and each got its buffer. Neither level has been run to the end with these changes, so Z2 and Z8 are not what the committed stage now builds.

Metal-only trial on the slice (Z10, ``make trial-slice`` and ``signoff run signoff/aou_slice_trial.toml`` on a copy of Z2): the selection session took net ``_13769_`` (driver ``_29219_``, an OR3x1 at 101.088 11.340 um, three loads), with 286.57 ps of setup at SS and 111.13 ps of hold at FF, and the edit put ``spare_c03_inv_2`` and ``spare_c03_inv_1`` of cluster 03 in series into it. All 29 checks that ran passed but ``record``, which has no row for the configuration. ``frozen`` kept ``base_layers``, ``logic``, ports, pins, outline and clock tree with 0 changes each (cells added, removed, moved and resized 0, 15 nets rerouted), and ``equiv`` against the 1.0 synthesis passed. Setup +4.00 ps and hold +1.99 ps for the level. The touched path's slack moved as follows (flow constraints, extracted, ``spare_trial_timing.rpt``):

.. list-table::
   :header-rows: 1

   * - Pin
     - Corner
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - ``_29219_/Y``
     - slow
     - 286.57
     - 251.24
     - 249.66
     - 281.73
   * - ``_29219_/Y``
     - fast
     - 587.09
     - 570.14
     - 111.13
     - 125.68

Open
----

- The two top hops below 25 ps, and the post-route hop repair above.
- The setup and slew misses of Z9 at the hops of distant spare flops; the stage's fix (Z11) has not been run to the end or signed off.
- ``make hop-hold`` on the top, ``levels`` without the slice's run (``make spare-levels``), flat timing and clock latency across both 1.3 levels, the four-state simulation and the views of 1.3 have not been run on this build.
- The metal-only trial on the top: on a copy of Z8, net ``_15365_`` (a NOR2x1 with two loads) through ``spare_c11_inv_2`` and ``spare_c11_inv_0``, routed to 0 violations in 43.6 min. Its sign-off kept ``frozen`` (6 of 6, 13 nets rerouted), ``equiv``, ``drc`` and ``lvs``, and failed ``slack``, ``electrical`` and ``clocks`` on Z8's own misses at cluster 21 (``clocks``: 62.8 ps of clock slew at ``spare_c21_flop_0/CLK`` at TT), ``levels`` (the 1.3 slice's run Z4 failed ``frozen`` before its exceptions) and ``record``. The touched path moved from +392.08 to +360.48 ps of setup at SS and from +114.37 to +126.62 ps of hold at FF. It must run again on the rebuilt top.
- The release run ``make signoff-1v3`` from an empty build folder, with ``--record`` and ``--release``.
