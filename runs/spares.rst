Release 1.3 spare cells
=======================

Spare clusters were added to the routed 1.0 slice and to the routed 1.2 top by the stages of :doc:`../doc/physical` (Release 1.3 ECO). All runs below were made on one development build on this machine: its 1.0 to 1.2 levels were rebuilt from an empty build folder at commit c48a4dd (release 1.2), and the stages and sign-off runs were then made at later commits over those results, whose inputs had not changed. The first part records the stage as committed at dfa1fc4 (Z12 to Z22). The runs of the earlier stages (Z1 to Z11) follow it, with what failed. No clean release run of 1.3 has been made yet.

The stage as committed (Z12 to Z22)
-----------------------------------

Z12 and Z14 ran the stage of 078df2e, which added the leaf copies of far spare flops, the 33 ps hop margin and the buffer names. Z12 (slice, 30 min) was signed off (Z13: SIGNOFF PASS). Z14, the top in a scratch folder, routed to 0 violations in 45.3 min and then stopped: ``FLW-0987 spares: design has unrouted nets``. A run stopped ahead of detailed routing (Z15) listed the nets without routing guides: only ``spare_c21_clk_0_net``, the new leaf of cluster 21's flop. The leaf copies and hop buffers had been made before the global router's incremental window was opened, and the router routes again only the nets that change while the window is open. With the window opened first (dfa1fc4), a second run to the same point found no net without guides. The change also made the slice stage run again (its file is shared), so Z16 and Z17 replace Z12 and Z13.

Slice
~~~~~

Z16 (``make spare-slice-abstract`` at dfa1fc4, 6 threads, 30 min, ``build/slice_1v3``):

.. list-table::
   :header-rows: 1

   * - Item
     - Z16
   * - Grid
     - 4 by 3 over the core, every grid cell holding logic, so 12 clusters
   * - Threshold and masters
     - RVT (16,687 RVT and 5,624 LVT logic cells): ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``XOR2x2``, ``AO22x1``, ``OAI22x1``, flop ``SDFHx2``, tie ``TIELOx1``
   * - Cells added, by kind (counted in the routed database)
     - 218: ``inv`` 36, ``buf`` 24, ``nand2`` 24, ``nor2`` 24, ``xor2`` 12, ``ao22`` 12, ``oai22`` 12, ``flop`` 12, ``tie`` 36 (each driving 8 inputs), ``hold`` 25, ``hop`` 1
   * - Fill removed before placement
     - 2,000 cells, put back after routing
   * - Existing cells moved
     - none (the stage stops otherwise)
   * - Spare flops by chain
     - chain 0: 3, 1: 1, 2: 4, 3: 0, 4: 1, 5: 3; chains now 663 to 667 flops, all ``clk``
   * - Leaves
     - median flop arrival 179.5 ps (slow, extracted); the two leaves of the ``cmp_bucket_q`` registers barred; successors 172.8 to 188.4 ps; no spare flop over 30 um from its leaf's driver, so no leaf copy
   * - Clock arrival, spare flop against successor (slow, extracted)
     - -0.34 to +1.51 ps
   * - Hop hold, stage (estimate)
     - 24 hops, before buffers 16.0 ps and up, after 33.5 ps and up
   * - Hop hold, flow constraints, extracted (``spare_timing_6_1_fill.rpt``)
     - 31.24 ps and up
   * - Nets routed again
     - 110, 0 violations, 18.2 min
   * - Tap rule and outline
     - holds in 534 rows (farthest site 24.948 um); every shape inside the die
   * - Farthest logic cell from its nearest cluster
     - 26.325 um (``clkbuf_leaf_255_clk``)
   * - Abstract
     - the 1.3 slice's LEF equals the 1.0 slice's

Sign-off of the 1.3 slice (Z17, ``signoff run signoff/aou_slice_1v3.toml -j 4 --record``, 27 min): SIGNOFF PASS, 29 checks passed, ``record`` not applicable since the run wrote the configuration's 23 figures to ``runs/signoff.csv``. ``frozen`` passed all 8 items with ``spare_*`` and the twelve chain successors excepted. Setup +3.855 ps, hold +2.12 ps. Timing by mode and corner against the 1.0 slice (Z3, ``signoff run --only parasitics,slack`` of ``signoff/aou_slice.toml`` on the same 1.0 database), from ``scripts/timing_compare.py``: no move above 1 ps. The largest are setup at SS, +4.34 to +3.85 ps, and hold at FF, +2.59 to +2.12 ps.

Top
~~~

Z18 (``make spare-top-final`` at dfa1fc4, 8 threads, 36 min, ``build/top_1v3``, over the slice of Z16):

.. list-table::
   :header-rows: 1

   * - Item
     - Z18
   * - Grid
     - strip 114.048 to 201.312 um cut into 3 by 7, channels 76.176 to 86.4 um into 3 each; six points on macros went to the nearest logic cell; 27 clusters
   * - Threshold and masters
     - RVT (14,957 RVT and 5,389 LVT logic cells): as the slice, with ``AO22x1`` (7 in the netlist) and ``OAI22x1`` (12)
   * - Cells added, by kind (counted in the routed database)
     - 506: ``inv`` 81, ``buf`` 54, ``nand2`` 54, ``nor2`` 54, ``xor2`` 27, ``ao22`` 27, ``oai22`` 27, ``flop`` 27, ``tie`` 81, ``hold`` 52, ``hop`` 17 (BUFx4), ``clk`` 5 (BUFx8 in LVT, copies of leaf drivers)
   * - Fill removed before placement
     - 3,420 cells, put back after routing
   * - Existing cells moved
     - none
   * - Spare flops by chain
     - all on ``clk`` chains: 24: 5, 25: 4, 26: 3, 27: 6, 28: 5, 29: 4; chains now 460 to 468 flops, the ``pclk`` chain unchanged at 136
   * - Leaves
     - median arrival 314.0 ps; the leaves of the worst hold endpoints of both corners (``u_host_out.host_desc[113]``, ``u_merge.iss_fast_credit[3]``) barred; successors 304.1 to 323.4 ps
   * - Long hops and far leaves
     - 17 hops over 15 um buffered (up to 86.6 um, at clusters 00, 02, 16, 18 to 22 and 26); the flops of clusters 16, 18, 19, 20 and 21 lie 30.7, 50.7, 56.6, 66.6 and 90.3 um from their leaf's driver and got a leaf copy
   * - Clock arrival, spare flop against successor (slow, extracted)
     - -0.68 to +1.96 ps for the 22 flops on their successor's leaf; +3.47 ps at cluster 26; +5.20, +4.98 and +6.01 ps at clusters 18 to 20 and **+12.31 ps at cluster 21**, whose copy drives a 90 um wire
   * - Hop hold, stage (estimate)
     - 54 hops, before buffers 9.6 ps and up, after 33.1 ps and up
   * - Hop hold, flow constraints, extracted
     - 29.74 ps and up (``spare_c03_flop_0/SI``)
   * - Nets routed again
     - 258, 0 violations, 20.4 min
   * - Tap rule and outline
     - holds in 1,359 rows (farthest site 24.948 um); every shape inside the die
   * - Farthest logic cell from its nearest cluster
     - 27.135 um (``_18511_``)
   * - Worst slack, flow constraints, extracted, before and after
     - setup slow +129.22 to +124.28 ps, hold slow +10.28 to +10.46 ps, hold fast +5.47 to +0.30 ps

Sign-off of the 1.3 top (Z19, ``signoff run signoff/aou_1v3.toml -j 9 --record``, 31 min, after Z17): SIGNOFF PASS, 31 checks passed (``levels`` against Z17's report among them), ``record`` not applicable since the run wrote the configuration's figures. ``frozen`` passed all 8 items with ``spare_*`` and the 27 chain successors excepted. Setup +17.45 ps, hold +0.30 ps. Timing by mode and corner against the 1.2 top (Z6): every figure within 0.51 ps but hold at FF, which fell from +5.47 to +0.30 ps in every mode. The path is ``u_receive.head_desc[67]/QN`` to ``u_desc_ram_1.u_macro/wd_in[67]``. That flop is the predecessor of cluster 19's spare flop, 64.4 um away, and the stage put the hop buffer ``spare_c19_hop_0`` beside it. Its ``QN`` net used to carry the wire to its old successor; with the buffer beside it, the load fell from 5.62 to 3.06 fF and the clock-to-output at FF from 41.81 to 35.74 ps (flow constraints, extracted, before and after). The path had +8.54 ps before the stage under the flow's constraints and +0.30 ps after. The hold still passes; the stage mends only the hops, not the functional paths of the flops whose load it changes (listed under Open).

Checks of both levels
~~~~~~~~~~~~~~~~~~~~~

``make checks-1v3 CHECKS_THREADS=6`` on Z16 to Z19 (Z20):

- Scan flush with the one-clock-per-chain rule: both levels pass (top: 31 chains, 795 shift cycles, 0 failed; ``chain_clocks: 31 chains, 0 failures``).
- Clock insertion and skew across both levels, with the spare flops as sinks: ``clk`` 362.4 ps and 74.2 ps of skew at the slow corner, 218.1 and 46.6 ps at the fast one (18,774 sinks); ``pclk`` 90.2 and 3.5 ps, 52.4 and 3.9 ps (136 sinks). Limits 600 and 100 ps.
- Flat timing of both levels in every mode at both corners passes. Worst at the slow corner: setup +17.5 ps in the top, +3.7 ps in the slice. At the fast corner: hold +0.3 ps in the top (the path traced above), +10.8 ps in the slice, +11.6 ps top to slice, +23.1 ps slice to top.
- Utilization 53.7% of the slice's core and 54.8% of the top's column (54% within 3 points), SLVT share 0% at both levels.
- Pin map, X-propagation of the four-state reset simulation (``XCHECK PASS: 239 issued``), outline of both levels: pass. ``doc/pin_map.rst`` and ``doc/spare_map.rst`` now describe the 1.3 levels.
- Hop hold at FF in shift on sign-off's results (``make hop-hold``): 24 hops in the slice, worst 31.24 ps; 54 at the top, worst 29.75 ps; limit 25 ps.
- Spare distance (``make spare-distance``) failed on the top in this run: 45.2 um from ``wire4505`` to cluster 21. The check took the centre of all of a cluster's ``spare_*`` cells, and cluster 21's hop buffers and leaf copy stand 86 to 90 um away beside the drivers they serve. The check and the spare map now take the centre from the gates, flop and ties alone, as the stage does: 26.325 um in the slice and 27.135 um at the top (pass), and 67.527 um with cluster 21 removed (``make spare-distance-bad``, fails as expected).
- ``make spare-levels`` failed in this run on a correct result: the 1.3 top's GDS carries 218 spare cells in 12 clusters under each of the four slice copies (the 1.2 top's fails that count), and ``levels`` failed with the slice's run moved aside, but the script compared the whole verdict line with ``SIGNOFF FAIL``. It now takes the line's prefix and requires ``levels`` among the failed checks, and passed when run again.

Metal-only trials
~~~~~~~~~~~~~~~~~

Slice (``make trial-slice`` on a copy of Z16, 4 threads; sign-off Z21, after Z20, ``signoff run signoff/aou_slice_trial.toml -j 4 --record``): the selection session took net ``_13769_`` (driver ``_29219_``, an OR3x1) from 14 candidates with at least 200 ps of setup and 100 ps of hold, and the edit put ``spare_c03_inv_2`` and ``spare_c03_inv_1`` in series into it; the edited nets (the two inverter outputs, ``_13769_`` and the freed tie net) routed in 25.5 min. SIGNOFF PASS, 29 checks (the run without ``--record`` before it failed only ``record``). ``frozen`` kept ``base_layers``, ``logic``, ports, pins, outline and clock tree with 0 changes each; cells added, removed, resized and moved 0; 15 nets rerouted. ``equiv`` proved 17 of 17 outputs and 3,998 of 3,998 registers' next states equal to the 1.0 synthesis. The level's setup moved from +3.855 to +4.404 ps and its hold from +2.12 to +1.93 ps. The touched path (flow constraints, extracted, ``spare_trial_timing.rpt``):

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
     - 286.60
     - 252.09
     - 249.52
     - 280.86
   * - ``_29219_/Y``
     - fast
     - 587.11
     - 570.63
     - 111.08
     - 125.26

Top (``make trial-top`` on a copy of Z18, 4 threads; sign-off Z22, ``signoff run signoff/aou_trial.toml -j 8 --record``, 36 min, against Z17 of the slice): the selection session took net ``_15365_`` (driver ``_18039_``, a NOR2x1 at 194.400 79.650 um) from 27 candidates, and the edit put ``spare_c11_inv_2`` and ``spare_c11_inv_0`` in series into it; the edited nets routed in 34.8 min. SIGNOFF PASS, 31 checks (``levels`` among them), ``record`` not applicable since the run wrote the configuration's figures. ``frozen`` kept ``base_layers``, ``logic``, ports, pins, outline and clock tree with 0 changes each; cells added, removed, resized and moved 0; 13 nets rerouted. ``equiv`` proved 176 of 176 outputs and 2,918 of 2,918 registers' next states equal to the 1.1 synthesis. The level's setup moved from +17.45 to +17.54 ps and its hold stayed at +0.30 ps. The touched path (flow constraints, extracted):

.. list-table::
   :header-rows: 1

   * - Pin
     - Corner
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - ``_18039_/Y``
     - slow
     - 391.71
     - 360.66
     - 244.04
     - 270.83
   * - ``_18039_/Y``
     - fast
     - 625.69
     - 612.58
     - 114.72
     - 126.75

Both trials are recorded here and not released. The figures of their configurations in ``runs/signoff.csv`` come from Z21 and Z22.


Earlier development runs (Z1 to Z11)
------------------------------------

These runs used the stage before the leaf copies, the 33 ps margin and the nearest pair of chain neighbours. Their figures are not those of the committed stage.

Slice
~~~~~

Z2 was the stage as then committed (``make spare-slice-abstract``, 6 threads). From its log (``build/slice_1v3/logs/asap7/aou_slice/base/6_0_spare.log``) and reports:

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
~~~

Z7 was the top stage's first run on the routed 1.2 top (``make spare-top-final``, 8 threads), with the strip between the slices cut into 3 columns by 7 rows and each channel into 3 columns. It placed 27 clusters and 456 cells and routed 205 nets with 0 violations, but five grid points lay on the descriptor macros and the tag map, and the legalizer put those clusters where the macros' edges had room, up to 25 um away (cluster 12 spread over 31.7 by 19.2 um). The project's distance check failed on it:

.. code-block:: text

   spare_distance: largest distance 46.467 um, from hold4246 (BUFx2_ASAP7_75t_R) at 198.909 117.045 um to cluster 17
   spare_distance: 847 cells lie more than 30.0 um from their nearest cluster
   spare_distance FAIL

The stage had logged the same figure and gone on. A grid point on a macro now goes to the nearest logic cell, any logic cell still more than 27 um from every point gets a cluster of its own, and the stage stops over 30 um. In Z8 the six points on macros moved to logic cells beside them (for example 186.768 81.135 um to 192.942 81.135 um), and no cluster had to be added.

Z8, the stage as then committed (``make spare-top-final``, 8 threads), from its log and reports under ``build/top_1v3``:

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

At the top the estimate read up to 6.1 ps more hold than extraction on a hop, twice the 3 ps that the stage allows, so the top misses the 25 ps hop rule on two hops. The stage's hold repair has to read extracted parasitics, which cannot be read in the routing session (Y1 in :doc:`north`): a second pass that takes the hops below 25 ps from the timing session after the stage, buffers them and routes those nets again was the fix then planned. It was not written: the committed stage reads 33 ps on the estimate instead, and Z18's hops read 29.74 ps and up extracted.

Other checks on Z2 and Z8: the flush with the one-clock rule passes on both levels (31 chains, ``chain_clocks: 31 chains, 0 failures``), and fails as expected with a ``clk`` flop in the ``pclk`` chain (``make chain-clocks-bad``); every slice copy in the 1.3 top's GDS holds the 1.3 slice's 213 spare cells in 12 clusters, and the same count fails on the 1.2 top's GDS (``scripts/gds_spares.py``); ``doc/spare_map.rst`` was generated from Z2 and Z8. Utilization (``util-slvt``) is 53.7% in the slice (53.4% in 1.0) and 54.7% in the column (54.3% in 1.2), and the SLVT share 0% at both levels.

Sign-off of the 1.3 top (Z9, ``signoff run signoff/aou_1v3.toml -j 9`` on Z8, after Z4 of the slice) fails setup and slew. ``frozen`` passes with the 27 successors and ``spare_*`` excepted, as do bench, crossings, corners, the grid and placement; the rest of the run had not ended when this record was written.

.. code-block:: text

   FAIL  electrical   21 of 25 items passed
           fail slew/func/SS: 12 pins over; worst spare_c21_flop_0/SI 0.3548 ns (at most 0.32), _25038_/A 0.3469 ns (at most 0.32)
   FAIL  slack        69 of 72 items passed
           fail setup/func/SS: -0.01176 ns (at least 0), _31551_/QN to u_merge.read_tag[1]$_DFFE_PP_/D; 4 of 6428 endpoints miss, by 0.01661 ns in all

Cluster 21 stands at the west end of the west channel (6.75 um), where its only logic cell is a port buffer (``wire4505``). The nearest chain flop on an ordinary leaf, ``_31551_``, stands far from it in the column, and the stage hung the spare flop's scan input on that flop's ``QN`` net, which also drives its functional loads. The net's load rose to 27.3 fF and its slew to 0.347 ns at SS, which costs the functional path to ``u_merge.read_tag[1]`` 11.8 ps. The hop into a spare flop must not load a functional net with a long wire. Two changes to the stage followed, and were run on the 1.2 top through placement and hold repair only (Z11, stopped before routing): the chain position is now the pair of neighbours nearest the cluster (the sum of both distances), not the nearest successor, and a hop longer than 15 um gets a ``spare_cNN_hop_n`` BUFx4 beside its driver, so that the predecessor's output sees a short wire and the spare flop does not drive a long one. In Z8 the hops into the spare flops reached 96 um; in Z11 13 hops were still longer than 15 um (up to 86.6 um, at cluster 21 and at the three clusters on the north edge of the strip) and each got its buffer. Both levels were then built again with these changes and more (Z16, Z18).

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

The metal-only trial on the top (Z8's copy): net ``_15365_`` (a NOR2x1 with two loads) through ``spare_c11_inv_2`` and ``spare_c11_inv_0``, routed to 0 violations in 43.6 min. Its sign-off kept ``frozen`` (6 of 6, 13 nets rerouted), ``equiv``, ``drc`` and ``lvs``, and failed ``slack``, ``electrical`` and ``clocks`` on Z8's own misses at cluster 21 (``clocks``: 62.8 ps of clock slew at ``spare_c21_flop_0/CLK`` at TT), ``levels`` (the 1.3 slice's run Z4 had failed ``frozen`` before its exceptions) and ``record``. The touched path moved from +392.08 to +360.48 ps of setup at SS and from +114.37 to +126.62 ps of hold at FF.

Open
----

- The release run ``make signoff-1v3`` from an empty build folder of one commit, with ``--record`` and ``--release`` for both levels, and ``make views-1v3``. The figures above are from the development build.
- Hold at FF of the top is +0.30 ps (Z19), down from +5.47 ps in 1.2, on ``u_receive.head_desc[67]`` to ``u_desc_ram_1.u_macro/wd_in[67]``: the hop buffer beside a predecessor unloads its output, and the stage does not read the hold of the functional paths of the flops whose load it changes.
- The spare flops of clusters 18 to 21 at the top arrive 5.0 to 12.3 ps after their chain successors (cluster 21: +12.31 ps), more than "a few ps": their leaf copies drive 50 to 90 um of wire. The hops of those flops keep 29.75 ps of hold or more.
- Cluster 21 guards one port buffer (``wire4505``) at the west end of the west channel, far from any flop, and its flop's hops and clock run 86 to 90 um.
- The top has 27 clusters against the plan's estimate of 20 to 22, from the grid with a 3 um legalization margin.
