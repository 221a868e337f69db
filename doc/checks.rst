Project checks
==============

The sign-off command judges each level on its own. Five checks of the project cover what it does not measure: a scan shift through every chain, the clock insertion delay and skew across both levels, flat timing of both levels together, the utilization and threshold mix of each partition, and the top's shapes against its outline with the tap rule. Each is a make target in ``scripts/checks.mk`` and writes its results to ``build/checks``. A check that cannot run, because a tool, database, netlist, report or parasitics file is missing or a session ends without its result line, fails.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Limit
     - Bad input
   * - ``scan-flush-aou_slice``, ``scan-flush-aou``
     - ``scripts/scan_flush.tcl``, ``scripts/scan_flush.py``
     - every chain shifts with its reported length and holds flops of one clock
     - ``tests/cases/scan_flush_bad.sh``, and a ``clk`` flop in the ``pclk`` chain (``tests/cases/chain_clocks_bad.sh``)
   * - ``clock-latency``
     - ``scripts/clock_latency.tcl``
     - 600 ps insertion, 100 ps skew
     - ``tests/cases/clock_latency_bad.sh``
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - no negative setup or hold slack
     - ``tests/cases/flat_timing_bad.sh``
   * - ``util-slvt-aou_slice``, ``util-slvt-aou``
     - ``scripts/util_slvt.tcl``
     - 54% within 3 points, at most 35% SLVT cells
     - ``tests/cases/util_slvt_bad.sh``
   * - ``outline-aou``
     - ``scripts/north_checks.tcl``, ``flow/lib/north_checks.tcl``
     - no shape outside the die; in every row, each site within 25 um of a tap of that row
     - the 1.1 database, and the 1.2 database with a tap deleted (``tests/cases/north_checks.sh``, at the commit of release 1.2)

``make checks`` runs the scan flush of both levels, the clock and flat-timing checks, the utilization of both levels and the outline check, and fails if any fails. Every target takes the latest database of each level, in the order ``6_final``, ``5_3_fillcell``, ``5_2_route``, ``5_1_grt``, ``4_cts``, ``3_4_place_resized``, unless ``CHECKS_ODB_aou_slice`` or ``CHECKS_ODB_aou`` names one. OpenROAD and OpenSTA sessions use at most ``CHECKS_THREADS`` threads (default 3).

The checks of the ECO releases 1.1 to 1.3 (``make checks-eco``, ``checks-1v2``, ``checks-1v3``, the north-edge and spare checks) run at the commits named in the README, and are kept in the tree outside the build.

Scan shift
----------

The chains are simulated in shift mode on the stitched netlist that ``scripts/scan_flush.tcl`` writes from the database. Taps, fillers and decaps are left out of the netlist because they have no model. The bench holds ``test_mode`` and ``scan_en`` high, ``mbist_mode`` low and both resets inactive, ties every other input low and runs ``clk`` and ``pclk`` in phase at 5 ns. A fixed pseudo-random sequence (Python ``random`` with seed 7) is shifted into every ``scan_in`` for the longest chain plus 128 cycles. After each rising edge the bench records ``scan_out``.

A chain of *L* flops shows at ``scan_out`` the bit that entered *L* edges earlier. ``SDFH`` has only ``QN``, so every stage inverts, and the bit is inverted when *L* is odd. The expected *L* of each chain is read from the stitcher's report ``scan_chains.rpt`` of the level. Every sample from edge *L* on must match, and an unknown value is a mismatch. When a chain fails, the script searches for the length and polarity that the samples do fit and prints it as ``seen``, or ``none`` for a chain that is broken or shorted.

At the top the slices are blocks, so the top's netlist is simulated with the slice's stitched netlist as module ``aou_slice``. Top bits ``[6s+5:6s]`` must then show the lengths of the slice's own chains, which checks the wiring between the south pins and each slice as well. Bits 24 to 30 are the top's own chains.

The simulator is Icarus Verilog (``iverilog -g2012``). The ASAP7 cell models are read at run time from ``$FLOW_HOME/platforms/asap7/verilog/stdcell``, and the memories are the project's models in ``rtl/macros``, which need ``tb/aou_fault_pkg.sv``. The kit has models of the RVT cells only, so the simulated copy of each netlist names every LVT and SLVT cell by its RVT twin, which has the same function. The models carry no delay, and a clock that reaches one flop through more cells than its neighbour could see that neighbour's new value in the same time step. Such a race would show as a chain that is one flop short, so it can make the check fail but never pass.

.. code-block:: sh

   make -f scripts/checks.mk scan-flush-aou_slice
   make -f scripts/checks.mk scan-flush-aou

``tests/cases/scan_flush_bad.sh`` writes the slice's netlist, moves the ``SI`` of one flop in the second half of the netlist onto the scan input of the flop before it (``tests/cases/move_scan_input.py``), so that the chain skips a flop, and expects the flush to fail.

One clock per chain
~~~~~~~~~~~~~~~~~~~

The simulation runs ``clk`` and ``pclk`` in phase and without delays, so a chain that mixes the two clocks shifts there like any other. On a tester such a hop races without a lockup latch, and the shift constraints false-path hold between the clocks, so timing does not show it either. Before the simulation, ``scripts/scan_flush.py`` traces every chain through the netlist. From ``scan_in[i]`` it follows the net through buffers and inverters to the ``SI`` pin of the next flop, and from that flop's ``QN`` on, until it reaches ``scan_out[i]``. At the top, a chain that reaches a ``scan_in`` pin of a slice instance follows that slice chain in the slice's netlist and goes on from the instance's ``scan_out`` pin. The ``CLK`` pin of every flop on the way is traced back through buffers, inverters and clock gates (``GCLK`` to ``CLK``) to an input port of its level. A flop inside a slice reaches the slice's ``clk``, which is traced on at the top.

The rule fails when a chain holds flops of more than one clock, when a flop's clock cannot be traced to a port, when a trace branches, ends or reaches another ``scan_out`` than its own, when the flop count or the clock of a chain differs from the chain report, and when a flop of either netlist lies on no chain. It also fails when a net has the name of an instance, because Verilog readers (Icarus among them) refuse such a netlist. The clock and flop count of every chain are written to ``chain_clocks.rpt`` beside the flush report. The simulation runs whatever the rule finds, and the flush fails if either fails.

``tests/cases/chain_clocks_bad.sh`` writes the netlists of both levels and has ``tests/cases/mix_scan_clock.py`` move the middle flop of the top's first ``clk`` chain into the middle of the ``pclk`` chain (chain 30). The flop's old neighbours are joined, so the ``clk`` chain stays whole, and a copy of the chain report gets both new lengths. The flush must then fail on the clock mix alone, with one failure of the rule, while the simulation passes.

.. code-block:: sh

   make -f scripts/spare_checks.mk chain-clocks-bad

Clock insertion delay and skew
------------------------------

``scripts/clock_latency.tcl`` links both levels' netlists in one OpenSTA session, with each slice's netlist under its instance. It reads the top's parasitics and each slice's parasitics with ``read_spef -path``, the ``func`` constraints and propagated clocks, one corner a session (slow and fast). Every register clock pin and every macro clock pin (``clk``, ``rclk``, ``wclk``) of both levels is a sink. Insertion delay is the latest rising arrival at a sink, and skew is the latest less the earliest, both with the 5% late derate of the constraints. Each clock has its own figures, and ``clk`` is listed by level and by kind (flops and macros). For each slice the report also gives the arrival at the first cell on its clock input and the spread of its own tree.

The limits are 600 ps of insertion and 100 ps of skew. The check also fails when a net lacks parasitics and when a level has no clock tree. A level is taken to have no tree when a clock input (``clk`` or ``pclk`` at the top, ``clk`` inside a slice) drives more than 16 pins directly, because a built tree leaves only its root buffers there.

Parasitics are counted by net on each level's own netlist. Every net that has a driver and at least one load must have a ``*D_NET`` in the SPEF of its level, where a port of the level counts as a driver or a load, and so does a pin of a slice instance at the top. A net that drives only an output port is therefore counted. The names are read from the SPEF itself, because OpenSTA files the parasitics of a slice net on a port under the top net, where they cannot be told apart from the top's own. The four slices share one netlist and one SPEF, so the nets of ``u_slice_0`` stand for all four. A failure gives the count and the first five names. The check fails as well when OpenSTA reports a driver as partly annotated.

.. code-block:: sh

   make -f scripts/checks.mk clock-latency
   make -f scripts/checks.mk CHECKS_INPUTS=estimate clock-latency

``tests/cases/clock_latency_bad.sh`` runs the check with a slice parasitics file that does not exist, with a slice copy that lacks the ``clk`` net, and with a top copy that lacks a net whose only load is an output port, and expects each to fail for its reason. The copies are made by ``tests/cases/strip_spef_net.sh``, which removes a net by name or, given the name ``output-only``, the first net that connects one driver to one output port and nothing else.

Flat timing
-----------

``scripts/flat_timing.tcl`` times both levels together in OpenSTA, in the same way as the clock check, in one session for each corner and mode: ``aou_func.sdc``, ``aou_shift.sdc``, ``aou_capture.sdc`` and ``aou_bist.sdc``, at the slow and fast corners. The constraints bring their own uncertainty and 5% OCV. Setup and hold are checked at both corners. The top's port delays count from the top register nearest the mean clock arrival of the top's own registers, as they do in the top's own runs. The script reads the clock part of each constraint file first, finds that register, and then reads the rest with the register named as the reference pin in place of ``at_mean_arrival``, because in a flat run that call would take in the slices' 33,924 flops as well. It fails when a constraint file has no ``at_mean_arrival`` call. The worst path to every endpoint is sorted by the level of its start and its end:

.. list-table::
   :header-rows: 1

   * - Class
     - Paths
   * - ``top``
     - start and end in the top
   * - ``slice``
     - start and end in the same slice
   * - ``top to slice``
     - start in the top (a register or an input port), end in a slice
   * - ``slice to top``
     - start in a slice, end in the top (a register or an output port)

The report of each session (``build/checks/flat_timing/CORNER_MODE.rpt``) gives the worst slack and the failing endpoints of each class, and the worst five paths of each crossing class in full. The check fails on any negative slack, on a class with no paths, on a level without a clock tree (the clocks then stay ideal) and on a net without parasitics, counted by net as in the clock check. Eight sessions take about two and a half minutes on four threads at the current size.

By default the targets read the sign-off command's outputs of each level, ``build/signoff/LEVEL/layout/final.v`` and ``build/signoff/LEVEL/parasitics/CORNER.spef``, and fail while they do not exist. With ``CHECKS_INPUTS=estimate`` the target ``checks-estimate`` first writes each level's netlist and parasitics estimated from placement (``estimate_parasitics -placement``) into ``build/checks/estimate``. Estimated figures are for work before extraction and never stand for sign-off.

.. code-block:: sh

   make -f scripts/checks.mk flat-timing
   make -f scripts/checks.mk CHECKS_INPUTS=estimate flat-timing

``tests/cases/flat_timing_bad.sh`` runs the slow ``func`` session with a slice parasitics file that does not exist, with a slice copy that lacks one net, with a top copy that lacks a net whose only load is an output port, and with constraints that have no ``at_mean_arrival`` call, and expects each to fail for its reason.

Utilization and SLVT share
--------------------------

``scripts/util_slvt.tcl`` reads one level's database. Cell area is the area of every standard cell, tap and memory, without fillers and decaps and, at the top, without the slices. It is divided by the core area of the slice, or at the top by the central column, which spans the core height between the slices' inner edges less one channel width (``CHANNEL_WIDTH`` in ``flow/aou/config.mk``) on each side. The utilization of the routed level must be 54% within 3 points. The floorplan check applies 48% to 57% before routing, because the clock tree, hold buffers and repair add 3 to 4 points after placement. SLVT cells (``*_ASAP7_75t_SL``) may be at most 35% of the standard cells, taps, fillers and decaps excluded.

.. code-block:: sh

   make -f scripts/checks.mk util-slvt-aou_slice util-slvt-aou

``tests/cases/util_slvt_bad.sh`` makes two copies of the placed slice with ``tests/cases/util_slvt_swap.tcl``, one with 40% of its cells swapped to their SLVT twins and one with every fourth cell removed, and expects the check to fail on each.

Pin map
-------

``scripts/pin_map.tcl`` reads the routed databases of both levels (``6_final.odb``) in one OpenROAD session and writes :doc:`pin_map`. For every port it gives the edge, layer, centre, direction, clock and modes, the clock and modes taken from the four mode constraint files. It lists every scan chain with its ports, clock and length from the stitcher's reports, and traces each top ``scan_in`` and ``scan_out`` of a slice chain through the top's buffers to the slice instance's scan pins. The order of the BIST fail bits is read from the RTL, and each bit is given its macro's placed location at both levels. The edge rule of each interface is the floorplan check's. The script fails, and leaves the document as it was, when a port has no pin shape, a pin sits off its interface's edge or outside the die, a slice instance's pins at the top differ from the routed slice's own, a chain report is missing or has a line that cannot be read, a constraint command is unknown to it, or a macro has no fail bit or more than one.

.. code-block:: sh

   make -f scripts/checks.mk pin-map

``tests/cases/pin_map_bad.sh`` makes copies of the routed databases with ``tests/cases/pin_map_damage.tcl`` (``rx_valid`` moved to the south edge, the pin shapes of ``mbist_fail`` removed, ``rx_ready`` moved outside the die), one slice chain report with a line that cannot be read and a missing top report, and expects the script to fail on each with its reason.

Views read-back
---------------

``make views`` collects the hand-off views of each level with ``scripts/views.sh``, lists them with their sizes and SHA-256 sums in ``runs/views_manifest.rst`` (``scripts/views_manifest.py``), and reads them back (``make views-readback``, ``scripts/views_readback.py`` and ``scripts/views_readback.tcl``) into ``runs/views_readback.rst``. The read-back reads each LEF in OpenROAD and compares its size with the outline and with the die area of the GDS, which KLayout reads, and it requires the top's GDS to hold the slice's cell four times. It reads each Liberty view alone in OpenSTA and requires the median delay to fall from slow through typical to fast, which catches a fast view written with slow delays. Each netlist is read with the SPEF and the resolved constraints of every mode at both extraction corners, and every net with a driver and a load, a port counting as either, must have a ``*D_NET`` in the SPEF. The collection fails when sign-off's parasitics are missing or were extracted from another layout.

Every shape of both views must lie inside the outline, and there is no tolerance. In the GDS every layer of the top cell, with its children, is held to the die area (layer 235/0). KLayout's bounding box per layer takes in every child instance, so it is the extent of the flattened layout on that layer. In the LEF every pin shape and obstruction is held to the box given by ``SIZE``. A shape on the edge is inside. Each layer that reaches past the outline is listed in the report with its worst overhang and the edge it crosses.

``tests/cases/views_readback_bad.sh`` builds a view set with the slice's fast Liberty over its slow one, a slice LEF made wider than the outline, a top GDS whose slice cell is empty, a slice SPEF without a net whose only load is an output port and a missing top SPEF. The top's LEF is the released one, and the GDS copy keeps the top's own shapes, so both must fail at the north edge. The script expects the read-back to fail on each of these, and requires the slice's GDS and the shapes of its wider LEF to pass the outline check.

North-edge checks
-----------------

The ECO stage of release 1.2 ends with two checks of its own, in ``flow/lib/north_checks.tcl``, and stops on either failure. ``scripts/north_checks.tcl`` runs the same procedures on any database, and ``make north-checks`` runs it through ``tests/cases/north_checks.sh``.

* Outline: every shape of the database is held to the die. A cell's shapes are its master's pin and obstruction shapes on each layer, mirrored by the cell's orientation and placed at its corner, so the rail shapes that a cell draws half outside its row count. Supply wires and each layer of every supply via, port pin shapes, obstructions, fill, rows and the block's bounding box, which odb takes over every net's wires, are compared too. A shape on the edge is inside. Each layer and edge with a shape outside is printed with its worst overhang.
* Taps: the platform's tap step places a tap at both ends of every row and at 50 um along it, staggered from row to row, so every site lies within 25 um of a tap of its own row. The check finds the farthest site from a tap in every row and fails above 25 um, or on a row without a tap.

``tests/cases/north_checks.sh`` requires both checks to pass on the 1.2 database, the outline check to fail on the 1.1 database (13 layers past the north edge, up to 0.023 um) and the tap check to fail on the 1.2 database with one tap deleted, the one whose neighbours in its row are farthest apart (99.8 um, leaving a site 49.9 um from a tap). Both bad inputs failed as expected on the development build of release 1.2 (``runs/north.rst``).

``scripts/north_ir.py`` (``make north-ir``) reads the voltage files of sign-off's ``ir`` check of the 1.1 and 1.2 tops and the stage's log, and prints the worst drop on each rail among the cell terminals on the rails of the top row of each database: the removed row in 1.1 and the row below it in 1.2. It fails when a file, a column or the rows in the log are missing, or when no terminal lies in the row.

Spare clusters
--------------

Release 1.3 adds spare clusters to both levels. The checks find them by name alone. A cell named ``spare_cNN_<kind>_<n>`` belongs to cluster ``NN``, where the kind ``flop`` is the cluster's scan flop, ``tie`` a tie cell, ``hold`` a hold buffer on a re-stitched scan hop and any other kind a gate. The kinds ``hop`` and ``clk`` are a buffer beside the driver of a long scan hop and a copy of a leaf driver that clocks a far spare flop. The centre of a cluster is the midpoint of the bounding box of its cells without the hold, hop and clock buffers, which stand by the flop's chain neighbours or by the drivers that they serve, up to 90 um away.

The targets are in ``scripts/spare_checks.mk``. They read the routed databases and chain reports of both levels from ``SPARE_ODB_aou_slice``, ``SPARE_ODB_aou``, ``SPARE_CHAINS_aou_slice`` and ``SPARE_CHAINS_aou``, which default to the 1.3 build folders ``build/slice_1v3`` and ``build/top_1v3``, and write to ``build/checks_1v3``. OpenROAD runs on ``SPARE_CHECKS_THREADS`` threads (default 2).

Distance to the nearest cluster
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/spare_distance.tcl`` reads one database (``SPARE_ODB``) and measures, for every placed standard cell of the level, the Manhattan distance from the cell's centre to the nearest cluster centre. Taps, fillers, decaps, macros, the slice instances and the spare cells themselves are not measured. The limit is 30 um. The check also fails when the database has no cluster, when a cluster has no ``SDFH`` flop or no ``TIELO`` tie, and when a cell named ``spare_*`` does not follow the pattern. It prints the centre and cell count of every cluster and the largest distance with its cell and cluster.

.. code-block:: sh

   make -f scripts/spare_checks.mk spare-distance

``tests/cases/spare_distance_bad.sh`` runs the check on a database, which must pass, and again with one cluster deleted in the session (``SPARE_REMOVE``), which must fail on distance. By default the deleted cluster is the one whose loss raises the largest distance most, and a cluster number can be given instead. ``make -f scripts/spare_checks.mk spare-distance-bad`` runs it on both levels.

Spare-cell map
~~~~~~~~~~~~~~

``scripts/spare_map.tcl`` reads the routed databases of both levels in one OpenROAD session and writes ``doc/spare_map.rst``. For every cluster it gives the centre, the gates and hold buffers by kind and master, each tie with the number of inputs that it drives, and the flop with its clock leaf net, the driver of that net, its chain and its position in the chain. The position is found by walking from the ``scan_in`` port through ``SI`` and ``QN`` and the buffers and inverters between flops. A top chain that passes through a slice instance counts the length of that slice chain from the slice's report. The script fails, and leaves the document as it was, when a chain report is missing or has a line that cannot be read, a walked chain differs from its report, a level has no cluster, a cluster has no flop or more than one, or a spare flop is on no chain or has no driven clock.

.. code-block:: sh

   make -f scripts/spare_checks.mk spare-map

``tests/cases/spare_map_bad.sh`` (``make -f scripts/spare_checks.mk spare-map-bad``) requires the map to be written from the given databases, and to be refused for the 1.2 top and the 1.0 slice, which have no clusters, and for a copy of the slice's chain report with one chain a flop longer.

``tests/cases/spare_clusters.tcl`` stands in for a spare stage where none has run. It copies a routed database with a cluster at the middle of the level's own cells in every square of a grid (``SPARE_FIXTURE_PITCH``, 28 um by default), unrouted and over the existing cells. Each flop is stitched ahead of the nearest chained flop, on that flop's clock leaf and scan enable, the first through a hold buffer, and a copy of the chain report gets the new lengths.

Results
-------

The checks below ran as the last step of ``make signoff THREADS=8 CHECKS_THREADS=8`` in the release build M3 (``runs/clean_rebuild.rst``), on sign-off's netlists and SS and FF parasitics of both routed levels. Every figure through a memory rests on typical-only memory views.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``scan-flush-aou_slice``
     - pass
     - 6 chains of 663 flops, 791 shift cycles
   * - ``scan-flush-aou``
     - pass
     - 31 chains (24 through the slices), 791 shift cycles
   * - ``clock-latency``, slow
     - pass
     - ``clk`` 362.7 ps insertion and 74.0 ps skew over 18,693 sinks, ``pclk`` 89.9 ps and 2.6 ps
   * - ``clock-latency``, fast
     - pass
     - ``clk`` 218.1 ps insertion and 46.4 ps skew, ``pclk`` 52.0 ps and 2.9 ps
   * - ``flat-timing``
     - pass
     - worst setup +4.2 ps inside a slice (slow, ``func``), worst hold +6.3 ps in the top (fast, ``shift``); top to slice +421.6 ps setup and +11.7 ps hold
   * - ``util-slvt-aou_slice``
     - pass
     - 53.4% of the core, no SLVT cells
   * - ``util-slvt-aou``
     - pass
     - 54.2% of the central column, no SLVT cells
   * - ``pin-map`` (run after the checks)
     - pass
     - 130 pins west, 150 east, 153 south at the top, 85 east in the slice, no pin off its edge

The bad-input scripts of the pin map and the view read-back need a routed build and are not run in continuous integration, like those of the other checks that read routed databases.

After parasitics were counted by net, ``clock-latency`` and ``flat-timing`` were run again on the same sign-off outputs with ``CHECKS_THREADS=4``. Both passed with the figures above. At each corner all 20,631 top nets and 22,270 slice nets with a driver and a load had their ``*D_NET``, and the read-back counted the same nets in each level's views. Counted by pins, the clock check had passed on the top parasitics without ``scan_out[3]``, a net from an output buffer to its port. The read-back of the release 1.0 views (``build/views``) now fails on the top's outline and on nothing else. The top's GDS reaches past the north edge of the die on 15 layers, by up to 0.023 um on M5 (50/0), 0.022 um on GCut (10/0) and 0.017 um on M3 (30/0). Every obstruction of the top's LEF reaches to 162.023 um, 0.023 um past the north edge, on all 13 of its layers, and the supply pins on M9 reach to 162.009 um. In the GDS these shapes are the decaps, taps and M1 rails of the top row, and the ends of the M5 straps with their via stacks. ``runs/views_readback.rst`` was written before the outline check and records a pass. A copy of the release views with the top's GDS clipped to the die in KLayout and its LEF clipped to ``SIZE`` passed the read-back, and the slice's views lie inside their outline.

Each bad input was run once and failed as expected. The clock and flat-timing scripts were given sign-off's netlists and SS parasitics of the release under the file names of the estimate.

.. list-table::
   :header-rows: 1

   * - Script
     - Failure seen
   * - ``scan_flush_bad.sh``
     - chain 3: 661 flops expected, 660 seen, 76 of 130 samples wrong
   * - ``clock_latency_bad.sh``
     - missing slice parasitics file, the slice's ``clk`` net without parasitics, and the top's ``scan_out[3]``, which drives only its output port, without parasitics
   * - ``flat_timing_bad.sh``
     - missing slice parasitics file, one slice net without parasitics, the top's ``scan_out[3]`` without parasitics, and constraints without a port reference
   * - ``util_slvt_bad.sh``
     - 40.0% SLVT cells, then 44.9% utilization
   * - ``pin_map_bad.sh``
     - ``rx_valid`` on the south edge, ``mbist_fail`` without pin shapes, ``rx_ready`` outside the die, an unreadable chain report line and a missing report each failed with its reason
   * - ``views_readback_bad.sh``
     - the fast Liberty over the slow one, a slice LEF of the wrong size, an empty slice cell in the top GDS, a slice SPEF without ``mbist_fail[3]``, which drives only its output port, a missing SPEF, and the released top GDS and LEF 0.023 um past the north edge each failed with its reason

Spare checks
~~~~~~~~~~~~

The one-clock rule, the distance check and the map were run on the development builds of release 1.0 and on the routed 1.3 databases of both levels (Z2 and Z7, then Z8, then Z16 and Z18 of the committed stage, in ``runs/spares.rst``), with the targets' own variables pointed at a scratch folder. Before the 1.3 top existed, the routed 1.0 top with 35 clusters from ``tests/cases/spare_clusters.tcl`` stood in for it. ``doc/spare_map.rst`` was generated from the 1.3 databases.

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - Result
   * - ``scan-flush-aou_slice``
     - routed 1.0 slice
     - pass, 6 ``clk`` chains of 663 flops, 791 shift cycles
   * - ``scan-flush-aou``
     - routed 1.0 top and slice
     - pass, 30 ``clk`` chains and chain 30 on ``pclk`` (136 flops)
   * - ``scan-flush-aou_slice``
     - routed 1.3 slice
     - pass, chains of 666, 664, 667, 663, 663 and 667 flops, 795 shift cycles
   * - ``scan-flush-aou``
     - routed 1.3 top and slice
     - pass on Z8, top chains 24 to 29 of 468, 461, 460, 464, 462 and 463 ``clk`` flops, chain 30 of 136 ``pclk`` flops (on Z7 it passed with its own lengths)
   * - ``chain-clocks-bad``
     - routed 1.0 top, and routed 1.3 top and slice
     - failed as expected on both, for example ``chain 30 mixes clocks: clk (1 flop, u_receive.head_desc[38]$_DFFE_PP_), pclk (136 flops)`` on 1.3, with the shift passing
   * - ``spare-distance-aou_slice``
     - routed 1.3 slice
     - pass, 12 clusters, largest distance 26.325 um (``clkbuf_leaf_255_clk`` to cluster 07)
   * - ``spare-distance-aou``
     - first 1.3 top (Z7 in ``runs/spares.rst``)
     - fail, 27 clusters, largest distance 46.467 um (``hold4246`` at 198.909 117.045 um to cluster 17), 847 cells beyond 30 um, because five clusters had been legalized off macros; the stage was changed
   * - ``spare-distance-aou``
     - routed 1.3 top (Z8)
     - pass, 27 clusters, largest distance 27.135 um (``_18511_`` to cluster 13)
   * - ``spare-distance-bad``
     - routed 1.3 slice
     - failed as expected with cluster 03 removed: 46.440 um, 879 cells beyond 30 um
   * - ``spare-distance-bad``
     - routed 1.3 top (Z8)
     - failed as expected with cluster 21 removed: 67.662 um (``wire4505``, a buffer at the west end of the channel)
   * - ``spare-map``, ``spare-map-bad``
     - routed 1.3 top and slice
     - map written (27 and 12 clusters), refused for the 1.0 slice and 1.2 top (no clusters) and for a chain report one flop off
   * - ``spare-distance-aou``
     - routed 1.3 top of the committed stage (Z18), as the check then stood
     - fail, largest distance 45.198 um (``wire4505`` to cluster 21), 24 cells beyond 30 um: the centre then counted cluster 21's hop buffers and leaf copy, 86 to 90 um away; the check was corrected
   * - ``spare-distance-aou_slice``, ``spare-distance-aou``
     - routed 1.3 slice and top (Z16, Z18)
     - pass, 26.325 um and 27.135 um (``_18511_`` to cluster 13)
   * - ``spare-distance-bad``
     - routed 1.3 top (Z18)
     - failed as expected with cluster 21 removed: 67.527 um (``wire4505``)
   * - ``scan-flush-aou_slice``, ``scan-flush-aou``
     - routed 1.3 slice and top (Z16, Z18)
     - pass, 31 chains, 795 shift cycles, one clock per chain
   * - ``spare-map``
     - routed 1.3 top and slice (Z16, Z18)
     - map written (27 and 12 clusters)

The cells of the 1.3 top beyond 30 um lie in two places of the central column, about x 110 to 130 um with y 80 to 100 um (236 cells) and x 170 to 200 um with y 50 to 130 um (611 cells, 357 of them at x 190 to 200 um and y 90 to 100 um). The stage's own log gives the same farthest cell and figure (``spares: farthest logic cell from its nearest cluster: hold4246, 46.467 um``).

An earlier database of the 1.3 slice named each tie net like its tie cell (``spare_c00_tie_0``). The rule reported 36 such names, and Icarus refused the netlist. The current stage names the nets ``spare_cNN_tie_<n>_net``, and that database passes.
