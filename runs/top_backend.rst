Top through clock tree and routing
==================================

The top was taken through clock tree, global and detailed routing in a build folder of its own (``FLOW_BUILD=build/top_backend``, six threads), with the slices as their views from the slice's clock-tree database and placement parasitics, because the routed slice was not yet available. No GDS was written, and ``signoff run`` was not run on the top. Figures are at the slow corner unless stated.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage
     - WNS / TNS (ps)
     - Hold (ps)
     - Other
   * - T1
     - first ``scan_en`` tree
     - placement
     - scan -515.2, ``clk`` +26.5
     - \-
     - 
   * - T2
     - placement's buffers on ``scan_en`` removed, slices on their own branch
     - placement
     - scan -194.4
     - \-
     - 
   * - T4
     - trunk left to ``repair_design``
     - clock tree
     - -169.7 / -594.1
     - +14.8
     - insertion 481 ps, skew 153 ps (a descriptor macro clock at 328 ps)
   * - T6
     - memory gates hung at the mean flop arrival plus 20 ps
     - clock tree
     - -142.7 / -458.5
     - +12.6
     - insertion 481 ps, skew 100.2 ps (fast 270 ps, 57 ps)
   * - T6
     - 
     - global route
     - -144.5 / -532.8
     - +10.4
     - overflow 0
   * - T6
     - 
     - detailed route, extracted
     - -116.6 / -426.3
     - +0.2
     - 0 DRC, insertion 445 ps, skew 102.0 ps (fast 250 ps, 58 ps)

``repair_design`` had buffered ``scan_en`` as a chain of up to 27 buffers, so whichever flops landed at its end failed. ``flow/aou/scan_enable.tcl`` now builds it as a balanced tree before ``repair_design``: 128 BUFx4 leaves of up to 24 loads, BUFx8 levels above them and a BUFx12 at the port, with each slice pin on its own BUFx12 from the root. ``flow/aou/clock.tcl`` hangs each memory clock gate on the tree net that brings its macro pin nearest 20 ps after the mean flop arrival, and adds delay buffers in front of the slice clock pins until the top's flops sit in the middle of the slice's earliest and latest sinks.

The remaining setup misses are four ``scan_en`` inputs of the slices. The slice's view asks for 616 ps of setup at ``scan_en``, because its own ``scan_en`` is still the long chain, and the top's input delay leaves about 56 ps. The balanced tree of ``flow/aou/scan_enable.tcl`` must be used in the slice too. The skew of 102.0 ps is the slice's own spread, from its flops at 173 ps to its banks at 273 ps. The ECO stage stops with RSZ-0074 on a ``scan_en`` trunk net. Column utilization after routing is 57.1%, of which about 1,266 of 1,530 hold buffers drive scan ``SI`` pins. All figures rest on the slice's clock-tree views and on typical-only memory views, so they are estimates.

Frozen outline
--------------

From T7 on, the top is built in its own build folder (``make final-aou FLOW_SLICE_STAGE=6_final``, eight threads) from the routed slice of B3 (:doc:`slice_backend`), whose views were written one corner per session, and with the frozen outline. The balanced ``scan_en`` tree is now in the slice too, and the memory gates at both levels hang level with the mean flop arrival.

T7 used the outline as first frozen, with the rows from the die's south edge. It routed with no overflow and no router violations, and the ECO stage found nothing to mend (routed setup +25.6 ps, hold +9.2 ps on the flow's extraction, so the slices' ``scan_en`` misses of T6 are gone). The final report then stopped:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance FILLER_0_3157/VSS at location (171.072um, 0.000um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The VSS rail of the bottom row lies on the die's edge, and pdngen places no via stack from it to the M5 straps, since that would reach outside the die, so 112 cells between the south slices were left on a floating rail. The core now starts two rows up. ``place_macro`` then refused the south slices at y = 0 (MPL-0034, outside the core), so they stand at 0.576 um, the first multiple of 0.192 um inside the core. With the north slices where they were, the side channels shrank to 9.648 um and the floorplan check found three ``host_desc`` pins off the east channel, so the north slices moved up by the same amount and the die grew to 162.0 um (T8).

T8 overflowed global routing by 69 (M2 16, M4 23, M5 6, M6 24), all at the west channel:

.. code-block:: text

   violation type: Horizontal congestion
        srcs: net:rx_desc[80]
        comment: capacity:0 usage:1 overflow:1
        bbox = (110.5800, 72.9600) - (111.1500, 73.5300) on Layer -

The side pins were still centred on the old channel, 0.29 um low, so the lowest receive pins sat 0.37 um above the south slice and their wires spilled over its edge. The pins are now centred on the channel as placed (T9).
