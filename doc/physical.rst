Physical design
===============

Both levels are built in ASAP7 with OpenROAD-flow-scripts (ORFS) as the engine. ``aou_slice`` is hardened first, and ``aou`` places it four times as a block, read through an abstract LEF and Liberty views of the slice. Each level has its own settings and hooks in ``flow/<level>/``, and the work shared by both levels is in ``flow/lib/``. The flow runs from RTL to GDS and writes the hand-off views of both levels. In this document a placed design means global placement followed by ``repair_design`` (buffering and sizing, with cells not yet legalized).

Flow
----

The make fragment ``flow/flow.mk`` drives ORFS with ``WORK_HOME`` set to ``build/<level>``, so every result, log and report of a level stays in its own folder. Each stage is a file target that is rebuilt when the content of its inputs changes (RTL, SDC, settings, hooks and the shared library). The inputs of each stage are hashed into a stamp under ``build/stamps/``, which is rewritten only when a hash changes, so a fresh checkout with new file dates redoes no stage whose inputs are unchanged.

.. list-table::
   :header-rows: 1

   * - Target
     - Work
     - Result
   * - ``synth-<level>``
     - Yosys with the slang frontend, slow corner libraries
     - ``1_synth.odb``
   * - ``floorplan-<level>``
     - outline, scan swap, macros, pins, taps, power grid, then ``scripts/check_floorplan.tcl``
     - ``2_floorplan.odb``
   * - ``place-<level>``
     - global placement, chain stitching, ``repair_design``, then ``flow/lib/check_place.tcl`` and ``scripts/check_floorplan.tcl``
     - ``3_4_place_resized.odb``
   * - ``placed-odb-<level>``
     - copies the placed database for ``signoff run --early``
     - ``build/<level>/placed.odb``
   * - ``cts-<level>``
     - detailed placement, clock tree, memory gates and port leaves onto the tree, setup and hold repair
     - ``4_cts.odb``
   * - ``grt-<level>``
     - global routing with repair
     - ``5_1_grt.odb``
   * - ``route-<level>``
     - detailed routing, fill, then the ECO stage on extracted parasitics
     - ``5_route.odb``
   * - ``final-<level>``
     - final report, GDS with the memories and, at the top, the slices merged
     - ``6_final.gds``, ``6_final.odb``
   * - ``abstract-aou_slice``, ``abstract-aou``
     - abstract LEF and slow, typical and fast Liberty views, one session per corner (``FLOW_SLICE_STAGE`` names the slice's stage, ``6_final`` for the hand-off)
     - ``build/<level>/abstract/``
   * - ``views-<level>`` (top Makefile)
     - GDS, LEF, Liberty by corner, netlist, SPEF and SDC of the routed level
     - ``build/views/<level>/``
   * - ``bumps`` (top Makefile)
     - feed points of the top's bumps on its M9 straps, from the floorplan
     - ``signoff/aou_bumps.toml``

Each level's flow runs at a thread count pinned in ``flow/flow.mk`` (six for ``aou_slice``, eight for ``aou``), since a run repeats exactly only at the same count. From a clean checkout, ``place-aou_slice`` takes about five minutes on six threads, and ``placed-odb-aou`` about four and a half more.

Settings by stage
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Setting
     - Reason
   * - synthesis
     - ``CORNER = WC``, ``ASAP7_USE_VT = LVT RVT``
     - The clock is set in synthesis, so it maps at the slow corner. The first threshold named gives the flops and buffers.
   * - synthesis
     - ``ADDER_MAP_FILE`` empty, ``SYNTH_ARGS = -noabc``
     - The stock adder map gives slow carry chains at this size.
   * - synthesis
     - ``DFFHQx4`` and ``SDF*`` in ``DONT_USE_CELLS``
     - Flops must map to ``DFFHQN``, which has a scan twin. The list is given on make's command line because the platform overwrites it.
   * - floorplan onwards
     - ``DFFHQN*`` in place of ``SDF*`` in ``DONT_USE_CELLS``
     - Repair may size the scan flops but never brings back a plain one.
   * - all
     - ``CORNERS = slow fast``
     - Timing-driven placement and repair see both corners.
   * - all
     - ``setup.tcl``: platform layer RC, clock wires as M5
     - The platform's clock wire estimate (51 ohm/um) averages all layers, and the tree will be routed on M5 and above.
   * - routing
     - ``MAX_ROUTING_LAYER`` M6 for the slice, M7 for the top
     - The top crosses a slice only on M7.

SLVT is not used. It can be added to ``ASAP7_USE_VT`` if timing needs it, up to 35% of the cells.

Slice floorplan
---------------

Outline
~~~~~~~

The outline is derived from the synthesized netlist at the start of the floorplan stage (``flow/lib/outline.tcl``). Every ``DFFHQNx1`` is counted as the ``SDFHx1`` that replaces it, and the four banks are added. The sum at 54% utilization gives the core area. The core height holds the two bank pairs stacked, and the width follows. Widths are rounded up to a multiple of 0.432 um, where the site width (0.054 um) and the M4, M5 and M6 track pitches meet. The die adds 0.432 um on each side and 0.54 um (two rows) at the bottom and top. The floorplan log prints the derivation on its ``outline:`` lines. Once ``DIE_AREA`` and ``CORE_AREA`` are set, the script leaves them alone. They are now frozen in ``flow/aou_slice/outline.mk`` (see Frozen outline below).

.. list-table:: Slice outline from synthesis, before the freeze
   :header-rows: 1

   * - Item
     - Value
   * - synthesized cells, banks included
     - 20,308
   * - standard cell area, synthesized
     - 2,770.3 um2
   * - flops swapped to ``SDFHx1`` (3,967 at 0.0729 um2 each)
     - +289.2 um2
   * - four banks, 8.36 x 33.6 um
     - 1,123.6 um2
   * - total, at 54%
     - 4,183.1 um2, needing 7,746.4 um2
   * - core height, 276 rows
     - 74.52 um
   * - core width, 7,746.4 / 74.52 rounded up
     - 104.112 um
   * - die
     - 104.976 x 75.6 um

The plan estimated 118 x 75 um from 26,000 cells at 0.14 um2. The RTL synthesizes to 20,308 cells and 2,770 um2, which gives the narrower slice. Taps and endcaps (1,368 cells) and the buffers of ``repair_design`` add about half a point each, so the placed slice stood at 54.9%.

Frozen outline
~~~~~~~~~~~~~~

The outline was frozen at RTL freeze from the first routed pass, so that the routed slice, not the synthesized one, stands at 54%. In B2 (``runs/slice_backend.rst``) the cells, taps and banks of the routed slice took 4,541.5 um2, 58.5% of the 104.112 x 74.52 um core, because the clock tree, hold buffers and the ``scan_en`` tree came on top of the synthesized area. At 54% they need 8,410 um2, which at the same core height is 112.86 um, rounded up to 113.184 um.

.. list-table:: Frozen slice outline (``flow/aou_slice/outline.mk``)
   :header-rows: 1

   * - Item
     - Value
   * - core
     - 113.184 x 74.52 um, from (0.432, 0.54)
   * - die
     - 114.048 x 75.6 um, 8,621.9 um2
   * - routed utilization, B3
     - 53.4% (4,507.8 um2 of cells, taps and banks)

Banks
~~~~~

The four ``fakeregfile_128x64`` banks have all their signal pins on the left edge (M4). They stand in two facing pairs against the west edge, which is the slice's outer edge in both the R0 and the MY placement at the top. In each pair the west bank is mirrored (MY), so both pin edges face a 12.96 um strip that holds that pair's forward registers, lane muxes, incrementers and BIST collars. The north pair is placed at the top of the core and the south pair at its bottom, with 7.3 um of rows between them. The wait buffer, queues and port registers fill the 74 um east of the banks.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
   * - ``u_bank_0.u_macro``
     - MY
     - 0.432, 41.424
   * - ``u_bank_1.u_macro``
     - R0
     - 21.752, 41.424
   * - ``u_bank_2.u_macro``
     - MY
     - 0.432, 0.576
   * - ``u_bank_3.u_macro``
     - R0
     - 21.752, 0.576

The banks are found by their master and placed with ``place_macro``, which keeps their pins on the M4 tracks. Their y positions are multiples of 0.048 um for the same reason. Each bank has a halo of 1.08 um recorded on the instance, and no row is cut within it.

Pins
~~~~

Every port is on the east edge, which faces the top's central column. The pins alternate between M4 and M6, 0.192 um apart, and are grouped by interface around the clock at mid-height (37.8 um).

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - y (um)
   * - dispatch
     - ``disp_valid``, ``disp_tag``, ``disp_bucket``
     - 48.0 to 44.0
   * - completion
     - ``cmp_valid``, ``cmp_bucket``
     - 42.8 to 40.5
   * - clock and reset
     - ``clk`` (M6), ``rst_n`` (M4)
     - 37.8, 37.2
   * - issue
     - ``iss_*``, ``init_done``, ``err_underflow``
     - 36.2 to 33.5
   * - BIST
     - ``mbist_mode``, ``mbist_cmd``, ``mbist_fail``
     - 32.0 to 28.5
   * - scan
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 27.0 to 24.5

Top floorplan
-------------

Outline
~~~~~~~

Before the freeze, the top's outline was derived by the same script from the slice's abstract and the top's own netlist. The die is two slices high with a horizontal channel of 10.224 um between them, rounded up to whole rows. The central column holds the top's cells and its three memories at 54%, and the width is two slices, two channels of 10.152 um and the column. The channels are multiples of the site width, and every slice must stand on a multiple of 0.192 um, where the M4 and M6 tracks of both levels coincide.

.. list-table:: Top outline from synthesis, before the freeze
   :header-rows: 1

   * - Item
     - Value
   * - top cells after the scan swap
     - 2,376.1 um2 (17,557 cells synthesized, 2,883 flops)
   * - two ``fakeram_256x128`` and one ``fakeregfile_128x64``
     - 3,089.9 um2
   * - total, at 54%
     - 5,466.0 um2, needing 10,122.2 um2
   * - die height, 2 x 75.6 + 10.224 rounded up to 598 rows
     - 161.46 um
   * - column width, 10,122.2 / 161.46 rounded up
     - 63.072 um
   * - die width, 2 x 104.976 + 2 x 10.152 + 63.072
     - 293.328 um

Frozen outline
~~~~~~~~~~~~~~

The top's outline was frozen with the slice's, from the first routed pass of the top (T6 in ``runs/top_backend.rst``). There the cells and memories of the column took 5,815 um2, 57.1% of a column 63.072 um wide. At 54% they need 10,769 um2, a column 66.70 um wide over the core height, rounded up to 66.96 um. The rows start 0.54 um (two rows) above the die's south edge, because a rail on the die's edge gets no via to the straps above it, and the final report then failed on VSS in the bottom row (PSM-0069). The south slices stand on the first multiple of 0.192 um inside the core and the north slices one channel above them, which sets the die height. The rows end one row below the north edge, at 161.73 um (see Where the core ends).

.. list-table:: Frozen top outline (``flow/aou/outline.mk``)
   :header-rows: 1

   * - Item
     - Value
   * - south slices, lower edge
     - 0.576 um
   * - north slices, lower edge, 0.576 + 75.6 + 10.224
     - 86.4 um
   * - die height, to the north slices' upper edge
     - 162.0 um (rows from 0.54 um to 161.73 um, 597 rows)
   * - column
     - 66.96 um
   * - die width, 2 x 114.048 + 2 x 10.152 + 66.96
     - 315.36 um
   * - die
     - 315.36 x 162.0 um, 51,088 um2, 1.95:1

The slice cannot be lower than about 70 um, because its banks stand two high, so the die comes to 1.95:1 rather than exactly 2:1.

Where the core ends
~~~~~~~~~~~~~~~~~~~

The rows are 0.27 um high, and the followpin rails on M1 and M2 are centred on every row boundary, 0.018 um wide. A rail on the outermost boundary of the core is therefore half outside the core, and its via stacks to the M5 straps (up to 0.023 um from the rail's centre on M5) and the cells of that row, whose own rail shapes straddle the row's edge, reach as far. Where that boundary is a die edge, they reach past the die.

.. list-table:: Core edges of the top
   :header-rows: 1

   * - Edge
     - Core edge
     - Reason
   * - south
     - y = 0.54 um, two rows above the die edge
     - A rail on the die's edge gets no via to the straps above it, and the final report failed on ``VSS`` in the bottom row (PSM-0069).
   * - north
     - y = 161.73 um, one row below the die edge
     - With the rows up to the die's edge, the rail on that edge (``VSS``), its via stacks, the M5 ends around them and the top-row cells reached up to 0.023 um past the die, and the views' read-back failed on them.
   * - west and east
     - the die edges, x = 0 and 315.36 um
     - The rows run horizontally, so their rails end on these edges and do not cross them. The slices stand against both edges.

``CORE_AREA`` in ``flow/aou/outline.mk`` reaches the north edge, because ``place_macro`` refuses a macro outside the core, and the north slices and descriptor macros stand against that edge. Their own shapes stay inside their outlines. Once they are placed, ``flow/aou/floorplan.tcl`` deletes the row on the north edge and sets the stored core to the remaining rows, so that the power grid and the tap cells follow the rows. ``make -f scripts/checks.mk outline-aou`` checks every shape of the routed top against the die and the tap rule in every row.

Blocks and memories
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
     - Place
   * - ``u_slice_0``
     - R0
     - 0, 86.4
     - north-west
   * - ``u_slice_1``
     - R0
     - 0, 0.576
     - south-west
   * - ``u_slice_2``
     - MY
     - 201.312, 86.4
     - north-east
   * - ``u_slice_3``
     - MY
     - 201.312, 0.576
     - south-east
   * - ``u_desc_ram_0.u_macro``
     - MY
     - 124.2, 78.0
     - column, upper half, west
   * - ``u_desc_ram_1.u_macro``
     - R0
     - 174.44, 78.0
     - column, upper half, east
   * - ``u_tag_map.u_macro``
     - R0
     - 182.8, 42.24
     - column, below the east descriptor macro

The descriptor macros stand against the north edge with their pin edges facing a 33.52 um logic strip between them. The tag map stands below the east one with its pins facing the completion logic in the lower half of the column. Every block and memory has a 1.08 um halo. The places above are read from the routed top (T12), and the generated :doc:`pin_map` gives every macro's place with its fail bit.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Place
     - Layers and spacing
   * - west
     - ``rx_valid``, ``rx_ready``, ``rx_desc`` (130)
     - channel between ``u_slice_0`` and ``u_slice_1``, centred at 81.3 um
     - M4 and M6 alternating, 0.064 um a pin
   * - east
     - ``cpl_*``, ``host_valid``, ``host_ready``, ``host_tag``, ``host_desc`` (150)
     - channel between ``u_slice_2`` and ``u_slice_3``, centred at 81.3 um
     - M4 and M6 alternating, 0.064 um a pin
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (64)
     - west part of the column
     - M5 and M7 alternating, 0.128 um a pin
   * - south
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - middle of the column
     - M7, 0.384 um apart
   * - south
     - ``apb_*``, ``mbist_*`` (85)
     - east part of the column
     - M5 and M7 alternating, 0.128 um a pin

At 0.064 um a pin the M6 pins are two tracks apart and the M4 pins two or three, so the 150 east pins take 9.6 um of the 10.224 um channel. The south pins are on the vertical layers, since a horizontal layer cannot leave the south edge.

Power grid
----------

.. list-table:: Slice
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails on every row
   * - M5
     - 0.12
     - 4.32
     - straps over the whole core, banks included
   * - M6
     - 0.288
     - 8.64
     - straps, and the slice's supply pins

The banks' supply pins are M4 bars across the macro. The M5 straps that pass over a bank reach them through a macro grid that adds only the M4 to M5 vias.

.. list-table:: Top
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails
   * - M5
     - 0.12
     - 4.32
     - straps in the column and channels, and over the memories
   * - M6
     - 0.288
     - 8.64
     - straps in the column and channels
   * - M7
     - 0.544
     - 8.64
     - straps over the column and channels
   * - M7
     - 0.544
     - 4.32
     - straps over the slices, joining their M6 pins, with one pair astride each slice's middle
   * - M8
     - 1.6
     - 10.8
     - supply
   * - M9
     - 1.6
     - 5.4
     - supply, and the top's supply pins under the bumps

The vias between M6 and M7 and between M7 and M8 use a cut pitch of 0.078 um, and those between M8 and M9 0.114 um, because pdngen's default arrays break the via spacing rules. The platform gives M8 and M9 no resistance, so ``flow/aou/setup.tcl`` must set their RC before any drop analysis.

The static drop is judged by the sign-off command with the bumps' feed points as sources (``signoff/aou_bumps.toml``, written by ``scripts/bump_sources.tcl``). Its limit is 1% inside a slice and 2% at the top. The sign-off solver draws the whole current of each slice at the middle of every M6 supply pin, so the drop at the top depends mostly on the distance from that column to the nearest M7 strap of each rail. With the core's M7 at 8.64 um that distance was 3.5 um for VSS, and 9 of the 16.4 mV read at the worst slice lay along its M6 pins (run T11). The slices' own grid therefore carries M7 at 4.32 um, offset so that a VDD and a VSS strap stand on either side of the middle of the slice in both orientations.

Scan
----

Every ``DFFHQNx1``, ``x2`` and ``x3`` is replaced in the floorplan stage by the ``SDFH`` of the same drive and threshold, which has the same ``QN`` output and adds ``SE`` and ``SI``. Any other flop is an error, since no other ASAP7 flop has a scan twin. The swap rebuilds each instance under its own name, because odb refuses ``swapMaster`` between masters with different pins.

After global placement the flops are stitched by location (``flow/lib/scan.tcl``). The flops of each clock domain are cut into bands of equal count, parallel to the level's port edge, and each band becomes one chain that runs out along one half of the band and back along the other, so both its ends are near the scan pins. ``SE`` of every scan flop is ``scan_en``. A chain never ends on a flop that samples a port or another clock domain directly, which covers every synchronizer's first stage, nor on a flop that drives an output port, whose timing would suffer from the extra load. The RTL ties ``scan_out`` low, and the stitcher moves the port onto the last flop and removes the tie. Chain lengths are written to ``reports/asap7/<level>/base/scan_chains.rpt`` in the level's build folder.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Pins
     - Flops per chain
   * - ``aou_slice``
     - 6 on ``clk``
     - ``scan_in[5:0]``, ``scan_out[5:0]``
     - 663
   * - ``aou``
     - 6 on ``clk``
     - ``scan_in[29:24]``, ``scan_out[29:24]``
     - 459 or 460
   * - ``aou``
     - 1 on ``pclk``
     - ``scan_in[30]``, ``scan_out[30]``
     - 126

The slices' chains pass from top pins ``[6s+5:6s]`` straight to slice *s* in the RTL. No chain is over the 800-flop limit.

Clock plan
----------

Each level's tree is built by the tree builder from BUFx8 and BUFx12 (LVT) on M5 and above, with the wire estimate set to M5. Two kinds of sinks are then moved onto tree nets of their choice by ``flow/lib/clock_taps.tcl``, before the flow SDC is read again and timing is repaired.

* Memory clock gates. The ICGx1 gate of every macro clock pin is taken off the clock before the tree is built (``flow/lib/macro_clocks.tcl``) and placed next to its macro with a BUFx8 after it, because the tree builder would otherwise give each gate a macro tree of its own. Afterwards each gate hangs on the tree net that brings its macro pin nearest the mean flop arrival, with about 85 ps counted for the gate and its buffer and 0.5 ps a micron of wire. In the routed slice (B3) the bank pins arrive at 176 to 185 ps and the flops at 180 ps on average.
* Slice input port registers. Every slice input is registered at the port, and its minimum delay counts from the mean register arrival with no common-path credit, so hold at the fast corner and setup at the slow corner leave a window of a few ps, narrower than the smallest hold buffer. The port registers are swapped to ``SDFHx4``, which has the shortest hold time, and get BUFx8 leaves of their own, twelve registers at most, hung one level above the ordinary leaves, so that they are clocked about 37 ps before the mean at the slow corner. Sign-off allows up to 45.45 ps. ``runs/slice_ports.rst`` gives the derivation and the trials.

At the top, the tree builder hangs the slice clock pins two buffers below the clock port and the top's registers on a branch of their own. ``flow/aou/clock.tcl`` then balances the two against a target: each slice pin 171 ps before the mean arrival of the top's flops, as estimated at this stage. The target comes from the flat clock report of run T11, in which the slices' trees spread from 150.6 to 207.4 ps after their clock inputs (their view gives 129.8 to 189.8 ps, without the derate and the slew at the pin) and the top's flops from 292.2 to 360.3 ps around a mean of 313.1 ps. Their middles meet with the slice inputs 166 ps before the top's mean, and this stage's estimate reads the slice inputs 5 ps later against the mean than the flat run. The register branch gets delay buffers while the slices stand late, and each slice pin while it stands early. Each memory clock gate is then hung as described above, measured, and delayed by buffers in front of its clock pin while its memory pin is still more than 8 ps early, because the estimate of 0.5 ps a micron left ``u_desc_ram_0``, whose gate is 113 um from its tap, 50 ps early in T11. The top's own input ports keep their ordinary leaves, since their hold closes there.

``scan_en`` is built at both levels as a balanced buffer tree before ``repair_design`` (``flow/lib/scan_enable.tcl``): BUFx4 leaves of up to 24 loads, BUFx8 levels above them and a BUFx12 at the port, with each slice pin on its own BUFx12 from the root at the top. ``repair_design`` had made it a chain of up to 27 buffers. The runs are recorded in ``runs/slice_backend.rst``, ``runs/slice_ports.rst`` and ``runs/top_backend.rst``.

``clk`` enters on the south edge at the middle of the column. The top's tree will run up the column and branch to the four slice clock pins, which sit at mid-height on each slice's inner edge. Inside a slice the macro clock pins (behind their clock gates) are to hang on the register tree, not on a separate macro tree. About 250 ps is planned inside a slice and 200 ps from the top pin to a slice pin, with the top's own flops and memories balanced to the same arrival. The limits are 600 ps of insertion delay and 100 ps of skew across both levels. ``pclk`` enters beside ``clk`` and clocks only the APB block in the lower column.

Checks
------

``flow/lib/check_place.tcl`` runs on every placed level and exits non-zero on any of these:

* a constraint in the level's SDC that matches nothing (the SDC is read again and every "not found" or "no valid objects" warning counts);
* an unconstrained endpoint or an unclocked register pin (``check_setup``);
* a memory or block that is not fixed, is placed other than R0 or MY, lies outside the core, is off the manufacturing grid, overlaps another, or has a signal pin off its layer's tracks;
* a supply pin of any instance that is not on a net of its kind, a supply net without a block pin, or a macro whose supply pins the grid does not reach (``check_power_grid``).

It also reports slack at the slow corner by path group, the worst functional paths with their logic depth, and the size. ``scripts/check_floorplan.tcl`` holds the database and the level's ``config.mk`` to the floorplan and scan targets:

* utilization between 48% and 57%, of the core for the slice and of the central column for the top, since the clock tree, hold buffers and repair add 3 to 4 points on the way to 54% after routing;
* a halo on every memory, with no row inside it;
* every pin on its interface's edge, and at the top, the side pins inside the channels between slices;
* memory and block orientations R0 or MY only;
* once stitched, every chain from its ``scan_in`` to its ``scan_out``, at most 800 flops, not ending on a synchronizer's first stage, and every scan flop on a chain;
* the test enable of every clock gate and every stitched scan flop traced back through buffers to ``scan_en``, so that capture uses the functional enables;
* ``MAX_ROUTING_LAYER`` M6 for the slice and M7 for the top, with no signal pin above it and no supply pin above M6 (slice) or M9 (top).

``tests/cases/check_floorplan_bad.sh`` makes four bad inputs from a placed slice (a copy of the database with a bank turned R180, a copy with one clock gate's test enable moved to ``test_mode``, a copy with 2,000 BUFx24 added, which reads 60.6%, and a copy of the settings with ``MAX_ROUTING_LAYER`` M7) and expects the check to fail on each.

Placement results
-----------------

Figures are at the slow corner with the scan flops in place, before any setup repair. They rest on typical-only memory views and, at the top, on the slice's views from its own placement, so they are estimates. The ``scan`` group holds the paths from ``scan_en``, ``test_mode`` and ``scan_in``, whose real period is the 5 ns of shift.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells and taps
     - Cell area (um2)
     - Utilization
     - WNS, ``clk`` (ps)
     - TNS, ``clk`` (ps)
     - WNS, ``scan`` (ps)
   * - ``aou_slice``
     - 21,058
     - 3,137
     - 54.9% of the core
     - -13.4
     - -51.5
     - -955.2
   * - ``aou``
     - 21,298
     - 2,557
     - 55.2% of the column
     - +26.7
     - 0
     - -615.8

In the slice the eight failing ``clk`` endpoints are output ports (``iss_fast``, ``init_done``, ``mbist_fail``, ``iss_tag[8]``, ``err_underflow``). Each is driven by a flop through one inverter, and the flop is placed too far from the east edge for its 150 ps budget. The placer's routability estimate ends at a weighted congestion of 1.01 in the slice and 1.05 at the top. At the top about 21% of the estimator's tiles are over capacity during the routability passes, which global routing has yet to confirm or clear. At the top the first placement missed by 116.5 ps, every failing path starting at ``host_ready`` (450 ps input delay) and ending at ``u_host_out.host_desc[*]`` through eight cells, because ``host_ready`` selected the next value of all 137 output bits. The host output stage now computes both next values from registers and the read data, and ``host_ready`` drives only a 2:1 select in front of each flop (``aou_late_select``, kept as its own module so that synthesis cannot pull the select back into the logic cone). The worst paths are now ``rx_valid`` into the receive buffer at +26.7 ps, seven cells deep. In both levels the ``scan`` group misses because ``repair_design`` buffers ``scan_en`` as a long chain of buffers rather than a tree. ``scan_en`` is static in every mode and sign-off holds it by case analysis, but the chain must become a balanced tree before the clock tree is built.

Earlier releases
----------------

Releases 1.1 and 1.2 were ECOs of the routed 1.0 top, and 1.3 was a development of spare cells that was never released. Releases 1.4 and 1.5 build the top again from synthesis, so none of these stages is part of the build or of continuous integration. Their scripts, patches and sign-off configurations stay in the tree and run at the commits named in the README (Releases), where ``make signoff-eco``, ``make signoff-1v2`` and ``make signoff-1v3`` build them from an empty build folder.

Release 1.1 ECO
~~~~~~~~~~~~~~~

Release 1.1 adds the forward-progress guard of the receive stage (specification, Forward progress) to the routed top of release 1.0 as a functional ECO. The slices, the 1.0 RTL and the 1.0 flow are unchanged, and ``make signoff`` still builds release 1.0. ``make eco-src`` applies ``eco/progress_guard.patch`` to a copy of ``rtl/``, ``tb/`` and ``model/`` under ``build/eco/src``, ``make eco-synth`` synthesizes the patched top with the 1.0 flow settings for equivalence and gate-level simulation, and ``make eco-final`` runs the ECO stage ``flow/aou/eco_progress.tcl`` on the routed 1.0 database and writes the final database, netlist, parasitics and GDS under ``build/eco``. ``make signoff-aou_eco`` signs it off with ``signoff/aou_eco.toml``, and ``make signoff-eco`` does the whole release from an empty build folder: both 1.0 levels and their sign-off, then the ECO and its sign-off, then the project's checks on both tops.

The stage works on the released database in this order:

#. Every 1.0 cell is recorded and locked. Fill and decap cells within 6 um of the ``rx_ready`` register are removed to make room.
#. Six scan flops (the 5-bit admission count and the hold flop, named as synthesis names them) and 16 gates are created beside the receive stage. The count's enable ANDs the nearest buffered copy of the admit term with the buffered functional reset, and the incrementer works on the flops' inverted outputs.
#. The hold flop's inverted output is ANDed with the inverted ``stop`` register ahead of the existing AND3 at the ``rx_ready`` register's input (pin A), so the force stays off the path from ``rx_valid`` through the take.
#. The new flops are clocked from the leaf that clocks the ``rx_ready`` register and take its scan enable. They are stitched ahead of the ``rx_ready`` register on its chain (chain 24, 457 to 463 flops).
#. Detailed placement moves only the new cells, and the stage stops if a 1.0 cell has moved.
#. Hold is mended on the new endpoints only (the new flops' D and SI inputs and the ``rx_ready`` register's SI input) with BUFx2 cells until each reads 25 ps at the fast corner on global-route estimates. The ``rx_ready`` register's D input is reported, not buffered.
#. The wires of every net that gained or lost a pin are removed, and those nets alone are routed again. The router still checks the whole die.
#. Supply strap ends that reach past the die are cut back to the edge, except where they meet a via outside it. The rail on the north row boundary and its via stacks to the M5 straps stay, because the grid centres that rail on the edge.
#. The window is filled again, the chain report is rewritten with the new length, and the database is written as ``6_1_fill.odb`` of ``build/eco``, from which the stock final report and GDS merge run.

``signoff/aou_eco.toml`` includes the locked limits of ``aou`` and the same modes, ports, macros and crossings (``signoff/aou_common.toml``, which ``signoff/aou.toml`` includes too). Its ``[frozen]`` table holds the ports, pin shapes and pin order, the outline, the placement and the clock tree to the 1.0 database, with the six new flops excepted as new clock sinks. The window's fill comes back with the same cells and names, so it needs no exception.

Release 1.2 ECO
~~~~~~~~~~~~~~~

Release 1.2 removes the top row of the routed 1.1 top, so that the layout lies inside the outline on every edge (review cases H1 and K1 to K3). The outline, the pins, the slices and macros, the clock tree and every other cell stay where they are, and the netlist is that of 1.1 less the removed row's tap cells. ``make north-final`` runs the stage ``flow/aou/eco_north.tcl`` on the routed 1.1 database (``build/eco``), then the stock final report and the GDS merge, all under ``build/north``. ``make signoff-aou_1v2`` signs it off with ``signoff/aou_1v2.toml``, and ``make signoff-1v2`` does the whole release from an empty build folder.

The stage works in this order:

#. It finds by query every row whose upper edge lies on the die's north edge, and every cell inside those rows, and prints each cell with its kind (logic, tap, fill, clock, scan or tie). In 1.1 these are three row segments at y = 161.73 to 162.0 um (x = 115.128 to 123.12, 142.02 to 173.34 and 192.24 to 200.232 um), holding 7 tap cells, 47 fill and decap cells and two clock cells, the BUFx4 delay buffers behind the clock gates of the two descriptor macros.
#. The tap and fill cells are deleted, then the rows. The stored core is set to the bounding box of the remaining rows, which ends at 161.73 um.
#. Fill and decap cells within 6 um of each clock cell are removed, every other cell is locked, and the two clock cells, which now stand on no row, are placed by the legalizer into free sites below. The stage stops if any other cell moved. The order matters: a cell that is still legal is left where it is (case K3).
#. The shapes centred on the north edge are deleted: the ``VSS`` rail on M1 and M2 of the removed row's upper boundary, its M1 to M2 vias, and the via stacks from M2 to M5 with their M3 pads. Every other supply wire that reaches past the die is cut back to it: the M5 straps of ``VSS`` to the top of their last via inside the core, and the M9 straps and their pin shapes to the edge. No strap is deleted, and the stage stops on a supply via that still reaches past the die. The M7 straps, which end on the edge, are left as they are (case K1). The rails of the new top row (``VSS`` at 161.46 um and ``VDD`` at 161.73 um) keep their vias.
#. The wires of the moved cells' nets are removed and those nets alone are routed again.
#. The die is filled again, supplies are connected, and the stage checks the tap rule in every remaining row and that every shape of the database lies inside the die (``flow/lib/north_checks.tcl``), and stops on either failure. It writes ``6_1_fill.odb``, from which the final report and the GDS merge run.
#. In sessions of their own, ``flow/aou/north_timing.tcl`` extracts the parasitics of the 1.1 database and of the stage's result and reports the worst setup and hold slack through each pin of the moved cells. Parasitics extracted in the stage's own session made the router report violations over the whole die (run Y1 in ``runs/north.rst``).

``signoff/aou_1v2.toml`` includes the locked limits of ``aou``, the shared top configuration and the same modes, reads the patched 1.1 sources, and keeps the 1.1 fault and the goal on ``bench_woken_wait_max_cycles``. Its ``[frozen]`` table holds the ports, pin shapes and pin order, the placement and the clock tree to the routed 1.1 database, with the two moved clock cells excepted by name. The deleted tap and fill cells are physical-only cells, which ``frozen`` does not compare: listed as exceptions, the seven tap cells failed the check as names that match no change (run Y3). ``outline`` (die and core) is not kept, because the stored core follows the rows. The die is held by the locked die-area goal, the frozen pins and their order, and the read-back of the views against the outline. The run and its figures are in ``runs/north.rst``.

Release 1.3 ECO
~~~~~~~~~~~~~~~

Release 1.3 adds spare cells to both levels, so that a logic fix found after tape-out can be made in metal alone. It is a base-layer ECO of the released databases: every existing cell keeps its place, and only the new and re-stitched nets are routed again. ``make spare-slice-final`` runs ``flow/aou_slice/eco_spare.tcl`` on the routed 1.0 slice and writes the 1.3 slice under ``build/slice_1v3``, and ``make spare-slice-abstract`` writes its views there, one session per corner. ``make spare-top-final`` runs ``flow/aou/eco_spare.tcl`` on the routed 1.2 top, with the 1.3 slice as its block, and writes the 1.3 top under ``build/top_1v3``. Both level scripts set the grid and then share ``flow/lib/spare_stage.tcl``. The 1.0 slice stays where it is, because 1.0 to 1.2 keep building and signing off against it.

A cluster holds 12 gates, one scan flop and the tie cells for their inputs. The gates are three inverters, two buffers, two NAND2, two NOR2, one XOR2, one AND-OR or OR-AND cell with two pairs of inputs and one AOI22 or OAI22. For each kind the stage takes the master that the level's netlist uses most in the level's own threshold, and it skips every master of the flow's don't-use list. The flop is the level's most used scan flop in that threshold. Each TIELO drives at most 8 inputs, so a cluster has three. Gate outputs are left open. Every added cell is named ``spare_cNN_<kind>_<n>`` (``spare_c03_nand2_1``, ``spare_c03_tie_0``, ``spare_c03_flop_0``), and so is any hold buffer, so that an ECO finds them by query and the sign-off exceptions can name them as ``spare_*``.

The grid
^^^^^^^^

No logic cell of a level may lie more than 30 um (Manhattan) from the centre of its nearest cluster. Each level's standard-cell area is cut into grid cells, and a grid cell that holds logic gets a cluster at its centre, pulled into the box of the logic cells inside it. No cell is then farther from its cluster than half the grid cell's width plus half its height, and the rest of the 30 um is left for legalization. A grid point that falls on a macro or a slice goes to the nearest logic cell instead, because a cluster placed on a macro is legalized wherever the macro's edge has room: in the first top run (Z7) five clusters landed up to 25 um from their points and 847 cells were left beyond 30 um. After the grid, any logic cell still more than 27 um from every point gets a cluster of its own, farthest first. The stage stops if a logic cell ends more than 30 um from its nearest cluster.

.. list-table::
   :header-rows: 1

   * - Level
     - Region
     - Grid
     - Grid cell (um)
     - Bound (um)
   * - ``aou_slice``
     - core
     - 4 by 3
     - 28.3 by 24.8
     - 26.6
   * - ``aou``
     - strip between the west and east slices
     - 3 by 7
     - 29.1 by 23.0
     - 26.1
   * - ``aou``
     - west and east channels between the slices
     - 3 by 1 each
     - 38.0 by 10.2
     - 24.1

The stage works in this order:

#. The timing session ``flow/lib/spare_timing.tcl`` reads the start database with extracted parasitics and writes the clock arrival of every scan flop and the worst hold endpoint of each corner.
#. The masters are chosen and the grid points found. Fill and decap cells in a 10 by 4 um window at each point are removed, and every existing cell is locked.
#. Each cluster's gates, flop and ties are created at the point and the gate inputs and the flop's D input are tied low.
#. The flop is stitched into a chain between two flops. Its successor is the scan flop nearest the cluster, counting the distance to its predecessor too, whose scan input comes from another flop, whose clock arrives within 10 ps of the level's median (so it is no port register, which is clocked early on purpose) and whose leaf clocks none of the level's worst hold endpoints (the slice's ``cmp_bucket_q`` registers, and the worst hold endpoint of each corner). The spare flop takes the successor's leaf and scan enable, its scan input takes the successor's old scan net, and its output drives the successor's scan input. A spare flop therefore joins only a chain of its own clock.
#. Detailed placement moves only the new cells, and the stage stops if an existing cell moved.
#. A hop longer than 15 um, into the spare flop or out of it, gets a ``spare_cNN_hop_n`` BUFx4 beside its driver, so that the predecessor's output, which also drives functional logic, sees a short wire (run Z9 missed setup by 11.8 ps where a spare flop 94 um away loaded it).
#. A spare flop more than 30 um from its leaf's driver gets a leaf of its own: ``spare_cNN_clk_0``, a copy of the leaf driver (the tree's BUFx8 in LVT), beside that driver on the same input net, drives only the spare flop. The flop then arrives with the leaf it would have joined, and the leaf itself keeps its wire and its load. On the first top run a spare flop 94 um from its successor read 62.8 ps of clock slew on its successor's leaf. The copy is a tree cell, not a spare gate, so it takes the tree's threshold. The timing session after the stage gives each spare flop's clock arrival against its successor's.
#. The hold of each re-stitched hop, into the spare flop and out of it, is read at the fast corner on global-route estimates, and ``spare_cNN_hold_n`` buffers are added ahead of the scan input until it reads 33 ps. The 8 ps above the 25 ps that a hop must keep cover the estimate, which read up to 1.6 ps more than extraction on the slice's first run (Z1) and up to 6.1 ps more on the top's (Z8, where two hops mended to 28 ps read 23.1 and 24.8 ps). The stage logs each hop's setup and hold slack in ``spare_hops.rpt``. ``insert_buffer`` appends a number to the names that it is given, so the stage renames each hop and hold buffer and its output net afterwards.
#. The wires of the new nets, the successor's old scan net, the leaf and the scan-enable net are removed, and those nets alone are routed again.
#. The windows are filled again, supplies connected, and the stage checks the tap rule in every row and that every shape lies inside the die (``flow/lib/north_checks.tcl``).
#. The spare cells and their tie nets are marked ``dont_touch``, after the stage's own connections. The chain report is rewritten with the new lengths, and the database is written as ``6_1_fill.odb``, from which the stock final report and the GDS merge run.
#. The timing session runs again on the result and reads the worst setup and hold slack of each corner and the slack of each re-stitched hop.

``signoff/aou_slice_1v3.toml`` includes the slice's locked limits and the shared slice configuration (``signoff/aou_slice_common.toml``, which ``signoff/aou_slice.toml`` includes too), reads the 1.0 synthesis, and keeps ports, pin shapes and pin order, the outline, the placement, the clock tree and ``logic`` to the routed 1.0 slice. ``signoff/aou_1v3.toml`` does the same for the top against the routed 1.2 top, with the 1.1 sources, fault and goal, and names the 1.3 slice's LEF, GDS, Liberty and sign-off report in its own ``[[macro]]``. The slice's ``[[macro]]`` was moved out of the shared top configuration into each top's file for this, because an included file cannot be overridden. Both ``[frozen]`` tables except ``spare_*`` and, by name, each chain successor, whose scan input now comes from a spare flop.

Metal-only fixes with the spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A logic fix found after the masks of a release are made is built from the spare cells of the 1.3 databases, so that only the metal and via layers change. Every spare is named ``spare_cNN_<kind>_<n>``, where ``NN`` is its cluster and the kind is one of ``inv``, ``buf``, ``nand2``, ``nor2``, ``xor2``, ``ao22`` (or ``oa22``), ``oai22`` (or ``aoi22``), ``flop``, ``tie`` and ``hold``. A spare gate is unused while its output is open and every input is on a tie net of its cluster (``spare_cNN_tie_<n>_net``), which the procedures know by its driver, a spare tie cell. The spare flop is always on a scan chain, and it is unused while its D is tied. Spare cells and tie nets are dont_touch in the database, and OpenROAD refuses pin edits on them (ODB-0370 for the cell, ODB-0372 and ODB-0373 for the net), so the mark is lifted on exactly the objects that a fix edits and set again at its end.

The fix is a script on a copy of the routed database that sources ``flow/lib/spare_eco.tcl``. It adds, removes, moves and resizes no cell, fill included, and it never calls ``detailed_placement`` or ``filler_placement``.

.. list-table::
   :header-rows: 1

   * - Procedure
     - Work
   * - ``spare_begin``
     - records every cell (master, place, orientation) and the dont_touch marks of the spares and tie nets, then starts incremental global routing
   * - ``spare_nearest kind where ?skip?``
     - the nearest unused spare of a kind to a point ``{x y}`` in um or to a cell given by name, by Manhattan distance between cell centres, passing over the cells named in ``skip``
   * - ``spare_release cell ?pins?``
     - lifts dont_touch on a spare and on the tie nets that the named inputs leave (every input if none is named)
   * - ``spare_release_net net``
     - lifts dont_touch on any other net that the fix edits
   * - ``spare_new_net name``
     - creates a net
   * - ``spare_connect_input cell pin net``
     - moves a spare's input from its tie net to a signal net
   * - ``spare_connect_output cell pin net``
     - connects a spare's open output
   * - ``spare_move cell pin net``
     - moves any pin, a load of an existing net for example, to another net
   * - ``spare_touch net``
     - adds a net whose wires must be routed again
   * - ``spare_finish``
     - ends incremental global routing, removes the wires of every touched net, routes them, sets the lifted marks again and checks the result

Every net that a pin leaves or joins is routed again. ``spare_finish`` stops with an error on a routing or antenna violation on the touched nets, an unrouted net, a mark that was not set again, or a cell that was added, removed, moved, resized or turned.

Making a fix
^^^^^^^^^^^^

#. Copy the released level's ``6_final.odb`` and ``6_final.sdc`` as ``6_start.odb`` and ``6_start.sdc`` into the results folder of a build folder of the fix's own (``build/<fix>/results/asap7/<level>/base``).

#. Write the fix script. It loads the start database, makes its edits between ``spare_begin`` and ``spare_finish`` and writes ``6_1_fill.odb`` with its SDC. The metal-only trial (``flow/lib/spare_trial.tcl``, edit phase) puts two inverters in series between the driver of ``$net`` and its loads (``$loads``, a list of cell and pin pairs read beforehand):

   .. code-block:: tcl

      source $::env(SCRIPTS_DIR)/load.tcl
      source $::env(AOU_FLOW)/lib/spare_eco.tcl
      load_design 6_start.odb 6_start.sdc
      spare_begin

      set first [spare_nearest inv [$driver getName]]
      set second [spare_nearest inv [$first getName] [list [$first getName]]]
      spare_release $first A
      spare_release $second A

      set middle [spare_new_net [$first getName]_y]
      set end [spare_new_net [$second getName]_y]
      foreach load $loads {
        spare_move {*}$load $end
      }
      spare_connect_input $first A $net
      spare_connect_output $first Y $middle
      spare_connect_input $second A $middle
      spare_connect_output $second Y $end

      spare_finish
      write_db $::env(RESULTS_DIR)/6_1_fill.odb
      write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

#. Run the script in ORFS with the level's configuration, then the final report and the GDS merge. For the slice (the top adds ``SLICE_ABSTRACT=build/slice_1v3/abstract``):

   .. code-block:: sh

      orfs="make -C $FLOW_HOME -f Makefile DESIGN_CONFIG=$PWD/flow/aou_slice/config.mk \
        WORK_HOME=$PWD/build/<fix> FLOW_VARIANT=base NUM_CORES=4 \
        DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFHQN*'"
      eval $orfs run RUN_SCRIPT=$PWD/eco/<fix>.tcl RUN_LOG_NAME_STEM=6_0_fix
      eval $orfs do-6_report
      cp build/<fix>/results/asap7/aou_slice/base/6_1_fill.sdc build/<fix>/results/asap7/aou_slice/base/6_final.sdc
      eval $orfs do-gds

#. Read the timing of the changed paths before and after, each database in a session of its own, with parasitics extracted from its routing and read for each corner, as the select and after phases of ``flow/lib/spare_trial.tcl`` do. Timing must not be read in the fix's own session: parasitics extracted there left the detailed router with violations over the whole die in the 1.2 stage.

#. Sign the fix off with a configuration of its own that includes the level's locked limits and shared configuration, names the synthesis of the fixed RTL as ``files.synth``, so that equivalence proves the fix, and holds ``base_layers``, ports, pins, outline and clock tree to the released database under ``[frozen]``. A change that leaves the logic as it was, such as the trial, also keeps ``logic``. At the top the configuration names the slice's views and report under ``[[macro]]``, as ``signoff/aou_trial.toml`` does.

Notes
^^^^^

Only the touched nets lose their wires, but the detailed router checks the whole die, and it rewires pieces of neighbouring nets, clock nets among them, while it clears its violations. ``frozen`` counts them as ``nets_rerouted``. In the slice trial the router started from 19 violations and took 24 min 49 s on four threads for four touched nets. If it stops with DRT-1231 (a pin without an access point) on nets that were not touched, those nets are given to ``spare_touch`` as well and the script is run again.

A freed input leaves a tie with fewer loads, and a tie drives at most 8 inputs, so the wires to the remaining inputs stay short. A spare flop's QN net is its chain hop, so a fix that uses the flop adds its loads to that net with ``spare_move`` after ``spare_release_net``, and its clock is already its chain successor's leaf or a copy of that leaf's driver.
