Integration notes
=================

``aou`` is delivered as one hard block for the NIC floorplan. It holds the top's logic, its three SRAM macros and four placed copies of the hardened partition ``aou_slice``, and it closes at 0.909 ns in the ASAP7 PDK. The receive pipeline lies to its west and the host interface to its east, and the APB, test, clock and reset signals enter from the south. Function, ports and registers are specified in :doc:`specification` and :doc:`interface`, and the position of every pin, chain and macro is listed in :doc:`pin_map`.

Release 1.5 was built in run W2 (``runs/release_1v5.rst``). Its top is a new run from synthesis to GDS of the RTL with the forward-progress guard on admissions and the mended register writes, and its slices are the slices of release 1.0, built from the same sources. Every figure that involves an SRAM macro rests on typical-only Liberty views and is an estimate.

The tables of run figures below are generated into ``doc/integration_figures.rst`` from the sign-off folders of both levels and the project's own check outputs, and each caption names the run that made its figures:

.. code-block:: sh

   scripts/integration_figures.py --slice build/signoff/aou_slice --top build/signoff/aou \
     --checks build/checks --run RUN --commit COMMIT

The script stops with a message, and writes nothing, when a file, a report section or a value is missing or cannot be read (``tests/cases/integration_figures_bad.sh``). The figures in this version come from W2, the build of release 1.5, with the slice's and the top's sign-off and the project's checks of that build (``runs/release_1v5.rst``).

.. include:: integration_figures.rst
   :start-after: .. begin sources
   :end-before: .. end sources

The block
---------

Outline and orientation
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 315.36 x 162.0 um (51,088 um2), fixed at RTL freeze
   * - Origin
     - lower-left corner of the outline (``FOREIGN aou 0 0`` in the LEF)
   * - Orientation
     - R0, the only orientation built and signed off
   * - Standard-cell rows
     - from y = 0.54 um to 161.73 um, one row inside the north edge
   * - Slices
     - ``u_slice_0`` and ``u_slice_1`` on the west, ``u_slice_2`` and ``u_slice_3`` (MY) on the east, 114.048 x 75.6 um each
   * - Central column
     - x = 124.2 to 191.16 um, descriptor macros against the north edge, APB block nearest the south pins

Placed in any other orientation, the receive and host interfaces leave their edges, and the bump positions assumed for the IR analysis (see Power) no longer match. That case would need the floorplan and sign-off repeated.

Layers and keep-outs
~~~~~~~~~~~~~~~~~~~~

The slices route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry only the supply grid, and the bumps connect to its M9 straps. The LEF abstract obstructs every layer from M1 to M9 over the whole outline, so no chip-level wire may cross the block. Only V9 and the pad layer above M9 are left, for the bump connections.

The layout lies inside the outline on every edge. The read-back of the views checks every shape of the GDS, on every layer, and every pin shape and obstruction of the LEF against the outline (``runs/views_readback.rst``). The core ends two rows above the south edge and one row below the north edge, so no rail of a row boundary lies on a die edge. Neighbours may abut on every edge with no clearance of their own. No DRC across an abutment has been run.

Neighbours
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Edge
     - Ports
     - What the block expects of it
   * - Receive pipeline
     - west
     - ``rx_valid``, ``rx_ready``, ``rx_desc``
     - Offers arrivals and honours ``rx_ready`` in every cycle. ``rx_ready`` can fall at any time (tags, credits, ``CTRL.STOP``, resets and the forward-progress gap).
   * - Host interface
     - east
     - ``host_*``, ``cpl_*``
     - Takes issued operations and returns each tag once on the completion port, no earlier than the cycle after the host transfer of that tag. It is reset with ``rst_n`` and with a BIST entry (``mbist_mode`` rising), or the block is drained first (see Resets).
   * - APB master
     - south
     - ``apb_*``
     - APB at 100 MHz on ``pclk``, with wait states (:doc:`interface`, Registers).
   * - Test and BIST control
     - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_*``
     - Holds ``test_mode``, ``scan_en`` and ``mbist_mode`` static within a mode, and ``scan_in`` low outside shift.
   * - Clock and reset sources
     - south
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - Brings ``clk`` to the block's pin so that the neighbours' registers stand at the port reference (see Clocks).

Receive port
~~~~~~~~~~~~

The receive neighbour sees at most 20 transfers in a row (``PROGRESS_RUN``). Admission runs for at most 20 cycles in a row, and ``rx_ready`` is low for one cycle after the transfer that takes the 20th place of a run. A run of transfers that follows a cycle without a transfer, with the receive stage empty, gets its 20 transfers. One that begins while the stage still holds arrivals, or while admissions are already running, ends that many transfers sooner. The arrival that the neighbour holds during the gap is taken in the next cycle, and its latency after the handshake is unchanged (10 cycles without conflict).

The gap frees a slot for the woken waiters, so with ``host_ready`` high a woken waiter reaches the host within 5,074 cycles of the completion that wakes it (:doc:`specification`, Bound on the wait of a woken waiter). The progress case of the ``hot`` run checks each waiter against its own bound under a stream that offers an arrival in every cycle, and the sign-off configuration holds the largest wait, ``woken_wait_max_cycles``, to 5,074 cycles.

.. include:: integration_figures.rst
   :start-after: .. begin progress
   :end-before: .. end progress

Pins and budgets
----------------

Pins by edge
~~~~~~~~~~~~

The side pins alternate between M4 and M6 at 0.064 um a pin. They sit at mid-height in the channels between the north and south slices, because the slices take M1 to M6 along the rest of the west and east edges. The south pins alternate between M5 and M7 at 0.128 um a pin, because a horizontal layer cannot leave the south edge. The clock and reset pins are on M7, 0.384 um apart. Exact ranges and per-pin coordinates are in :doc:`pin_map`.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Ports
     - Pins
     - Place
   * - west
     - receive
     - ``rx_valid``, ``rx_ready``, ``rx_desc[127:0]``
     - 130
     - channel between ``u_slice_0`` and ``u_slice_1``
   * - east
     - host issue
     - ``host_valid``, ``host_ready``, ``host_tag[8:0]``, ``host_desc[127:0]``
     - 139
     - channel between ``u_slice_2`` and ``u_slice_3``
   * - east
     - completion
     - ``cpl_valid``, ``cpl_ready``, ``cpl_tag[8:0]``
     - 11
     - same channel, above the host pins
   * - south
     - scan
     - ``test_mode``, ``scan_en``, ``scan_in[30:0]``, ``scan_out[30:0]``
     - 64
     - west part of the column
   * - south
     - clocks and resets
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - 4
     - middle of the column
   * - south
     - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - 81
     - east part of the column
   * - south
     - BIST
     - ``mbist_mode``, ``mbist_start``, ``mbist_done``, ``mbist_fail``
     - 4
     - east of the APB pins

Port budgets
~~~~~~~~~~~~

The budgets are the external delays of the mode constraints in ``flow/constraints`` and of the port entries of the sign-off limits. Every minimum delay is 0 ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget outside (ps)
     - Left inside (ps)
     - Modes
   * - Receive
     - ``rx_*``, in and out
     - ``clk``
     - 360
     - 522
     - all
   * - Host issue and completion
     - ``host_*``, ``cpl_*``, in and out
     - ``clk``
     - 450
     - 432
     - all
   * - APB and BIST
     - ``apb_*``, ``mbist_start``, ``mbist_done``, ``mbist_fail``
     - ``pclk``
     - 4,000
     - 5,973 (973 in shift)
     - all
   * - Scan, chains 0 to 29
     - ``scan_in[29:0]``, ``scan_out[29:0]``
     - ``clk``
     - 4,000
     - 973
     - ``shift``
   * - Scan, chain 30
     - ``scan_in[30]``, ``scan_out[30]``
     - ``pclk``
     - 4,000
     - 973
     - ``shift``
   * - Scan outputs outside shift
     - ``scan_out[29:0]``
     - ``clk``
     - 100
     - 782
     - ``func``, ``capture``, ``bist``
   * - Scan output outside shift
     - ``scan_out[30]``
     - ``pclk``
     - 4,000
     - 5,973
     - ``func``, ``capture``, ``bist``
   * - Resets
     - ``rst_n``, ``presetn``
     - none
     - asynchronous
     - 909 from the pin to the first synchronizer stage
     - all

``test_mode``, ``scan_en`` and ``mbist_mode`` have no budget, because every mode holds them by case analysis. The two rows for scan outputs outside shift are the project's own, since the specification gives no budget there. The functional ports keep their budgets in shift mode.

Each delay counts from the port reference, which is the mean clock arrival at the block's own registers (see Clocks), so the block's insertion delay does not come out of the budget. For an input, the budget is the time after the reference edge by which the new value must stand at the pin. The neighbour's clock-to-output, its wire and any offset of its clock from the reference must fit in it. For an output, the budget is what the neighbour may use after the pin for its wire, its setup and its clock offset. The block keeps the period less the budget and the 27 ps setup uncertainty, which is the column "Left inside". With minimum delays of 0 ps, an input must not change before the reference edge, and an output does not change before it.

Drivers and loads
~~~~~~~~~~~~~~~~~

Every input of both levels was timed as driven by ``BUFx4_ASAP7_75t_R`` at the pin, and every output as driving 4 fF. The neighbour must drive each input at least that strongly, with little wire before the pin. The slew limit is 320 ps. In T12, M3 and X2 the worst slew inside the block stood at the input buffer of an ``rx_desc`` bit at the slow corner, so a weaker driver on the receive inputs would break the slew limit. A load above 4 fF slows an output, and the difference must come out of the output slack below.

.. include:: integration_figures.rst
   :start-after: .. begin slew
   :end-before: .. end slew

The next table gives what the block has left against each budget, setup at the slow corner and hold at the fast corner, in ``func`` and in ``shift``. It is read from sign-off's endpoint tables (``timing/<mode>/<corner>/sta.tsv``). The slack of an input is the worst over the endpoints whose worst path starts at that input, and the slack of an output is that of its port. A dash marks inputs that the mode holds constant (``scan_in`` outside shift). The slack belongs to the block and is no allowance for the neighbour.

.. include:: integration_figures.rst
   :start-after: .. begin port_slack
   :end-before: .. end port_slack

Partition budgets
~~~~~~~~~~~~~~~~~

Both ends of every core-clock net between the top and a slice are registers, and the scan chains of a slice run to the south pins with no register at the top. The cycle is split between the levels as follows, and the slice's constraints carry the rest of the cycle as port delays.

.. list-table::
   :header-rows: 1

   * - Item
     - Core paths (ps)
     - Scan paths in shift (ps)
   * - Period
     - 909
     - 5,000
   * - Kept by the tester outside the pin
     - \-
     - 4,000
   * - Setup uncertainty
     - 27
     - 27
   * - Skew allowed between the levels
     - 100
     - 100
   * - Left for both sides
     - 782
     - 873
   * - Slice side
     - 150
     - 400
   * - Top side
     - 632
     - 473
   * - Port delay in the slice's constraints
     - 759
     - 4,600 (509 on ``scan_out`` outside shift)

Flat timing of both levels together, on sign-off's netlists and parasitics (``make -f scripts/checks.mk flat-timing``), confirms the split. The table gives the worst slack of each class over the four modes, with the modes that reach it in parentheses where not all four do.

.. include:: integration_figures.rst
   :start-after: .. begin flat_timing
   :end-before: .. end flat_timing

Clocks
------

``clk`` is the core clock, 909 ps in ``func``, ``capture`` and ``bist``. ``pclk`` is the APB clock, 10 ns and asynchronous to ``clk``. There is no separate shift clock pin. In ``shift`` the tester drives both ``clk`` and ``pclk`` at 5 ns, chains 0 to 29 shift on ``clk`` and chain 30 on ``pclk``, and no chain crosses between them. Both clocks enter on the south edge below the column. The ``clk`` tree runs up the column to the four slice clock pins, and the top's own registers and macros are balanced to the slices' registers. ``pclk`` clocks only the APB block. ``pclk`` may stop between accesses, and the core runs on with the last ``CTRL.STOP``.

The first table was measured across both levels by ``make -f scripts/checks.mk clock-latency`` (every flop and macro clock pin, late rising arrival with the 5% derate). The second comes from the ``clocks`` check of sign-off, whose port reference is the mean register arrival midway between early and late. The limits are 600 ps for insertion and 100 ps for skew across both levels.

.. include:: integration_figures.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

.. include:: integration_figures.rst
   :start-after: .. begin reference
   :end-before: .. end reference

A neighbour is balanced to the block when its port registers are clocked at the same time as the block's port reference, which follows the edge at the block's ``clk`` pin by the reference figure above. A neighbour clocked earlier or later moves the edge against which the budgets count, and the difference comes out of its own share.

Resets
------

Both reset pins are asynchronous and active low. Each is synchronized in its own domain by a two-flop synchronizer, every other flop takes its reset synchronously, and each domain's reset state is synchronized into the other.

.. list-table::
   :header-rows: 1

   * - Event
     - ``rst_n`` low alone
     - ``presetn`` low alone
   * - Minimum width
     - 3 ``clk`` cycles
     - 3 ``pclk`` cycles
   * - Ports
     - ``rx_ready``, ``cpl_ready`` and ``host_valid`` low within 4 cycles of the fall. A transfer taken before then is discarded with the rest.
     - ``apb_pready`` low. The first access after the release waits for the two synchronizer stages and then for the core side to follow (:doc:`interface`, Registers).
   * - Lost
     - every operation and tag, ``DROP``, ``DROP_COUNT``, BIST busy, done and fail bits
     - register values, so ``CTRL.STOP`` returns to 0 and arrivals resume
   * - Kept
     - APB registers, including ``CTRL.STOP``
     - core traffic, ``DROP`` and ``DROP_COUNT``, a BIST run in progress
   * - Meanwhile
     - ``STATUS.CORE_RESET`` reads 1. Writes to ``CTRL``, ``STATUS`` and ``MBIST_CTRL.START`` complete with ``apb_pslverr`` and no effect.
     - The core runs on.
   * - Release
     - The top stretches the reset to at least eight cycles, the slices clear their counters (128 cycles), and the ports open when all four report ``init_done``. ``STATUS.READY`` then reads 1.
     - Accesses complete as usual.

The specification gives no exact cycle for the ports to open after ``rst_n`` rises, so software should wait for ``STATUS.READY`` rather than count cycles. ``mbist_mode`` rising acts on the core like ``rst_n`` (see Memory BIST).

Drain before a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset discards every outstanding operation, but the host interface may still hold their tags. Either reset the completion source together with ``rst_n``, or drain the block first:

#. Write 1 to ``CTRL.STOP``. The write completes once ``rx_ready`` is low and ``OUTSTANDING`` counts every arrival that the port has taken. Arrivals already taken go on.
#. Keep the host port and the completion port running, and read ``OUTSTANDING`` until it reads 0.
#. Assert ``rst_n`` for at least three ``clk`` cycles.
#. After the release, wait three ``pclk`` cycles, then read ``STATUS`` until ``READY`` is 1. A write to ``CTRL`` before then is refused.
#. Write 0 to ``CTRL.STOP``, which survived the core reset.

A stale completion of a tag that has not been allocated again is dropped and counted in ``DROP_COUNT``.

.. list-table:: Registers used in the procedures
   :header-rows: 1

   * - Offset
     - Register
     - Fields
   * - 0x004
     - ``CTRL``
     - ``[0]`` STOP
   * - 0x008
     - ``STATUS``
     - ``[0]`` READY, ``[1]`` CORE_RESET, ``[4]`` MBIST_MODE
   * - 0x00C
     - ``OUTSTANDING``
     - ``[9:0]`` operations admitted and not completed
   * - 0x014
     - ``MBIST_CTRL``
     - ``[0]`` START, write 1
   * - 0x018
     - ``MBIST_STATUS``
     - ``[0]`` BUSY, ``[1]`` DONE, ``[2]`` FAIL
   * - 0x01C
     - ``MBIST_FAIL``
     - ``[18:0]`` one fail bit per macro

The other registers and the access rules are in :doc:`interface`.

Power
-----

Supply and grid
~~~~~~~~~~~~~~~

The block has one supply domain with the nets ``VDD`` and ``VSS``. The slices' grid ends in M6 straps, which the top joins through M7, and the top's grid ends in M9 straps under the bumps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of each rail (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails on every row
   * - M5
     - 0.12
     - 4.32
     - straps over the whole core and the memories
   * - M6
     - 0.288
     - 8.64
     - straps, and the slices' supply pins
   * - M7
     - 0.544
     - 8.64 over the column and channels, 4.32 over the slices
     - joins the slices' M6 pins to M8
   * - M8
     - 1.6
     - 10.8
     - horizontal supply straps
   * - M9
     - 1.6
     - 5.4
     - vertical supply straps, the block's supply pins

Bumps and feed points
~~~~~~~~~~~~~~~~~~~~~

The IR analysis assumes that the die's area array of microbumps stands over the block at a 43.2 um pitch, with the two rails in a checkerboard. Each bump is a 16 um pad centred on an M9 strap of its own rail and feeds every strap of that rail under the pad at five points 3 um apart. ``scripts/bump_sources.tcl`` (``make bumps``) derives the feed points from the top's grid and writes them to ``signoff/aou_bumps.toml``, 230 for ``VDD`` and 240 for ``VSS``.

.. list-table:: Bump centres (um)
   :header-rows: 1

   * - Row y
     - ``VDD`` bumps, x
     - ``VSS`` bumps, x
   * - 21.6 and 108.0
     - 3.48, 89.88, 176.28, 262.68
     - 49.68, 136.08, 222.48, 308.88
   * - 64.8 and 151.2
     - 46.68, 133.08, 219.48, 305.88
     - 6.48, 92.88, 179.28, 265.68

The chip's bump array must land on these points. Other bump positions need the feed points written again and the IR check repeated.

IR drop and power
~~~~~~~~~~~~~~~~~

The static drop limit is 3% a rail, shared as 1% inside a slice and 2% at the top. Sign-off solves each level on its own at 0.70 V with the power of the workload run. At the top each slice is one load drawn at the middle of every M6 supply pin, and the drop read there is the top's share. The slice's own drop, solved from its M6 pins, is then added by reasoning. The two levels were never solved as one grid.

.. include:: integration_figures.rst
   :start-after: .. begin ir_drop
   :end-before: .. end ir_drop

The worst points come from the ``ir`` check of each level's report, and the drop at the slices' pins from the voltage files of the top's sign-off (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``). The power is sign-off's, from the activity of the ``workload`` run of the testbench at the typical corner in ``func`` mode, and the top counts each slice with the power of the slice's own sign-off. The activity comes from a simulation without cell delays, so glitch power is left out. The SRAM figures are what their typical Liberty views and the macro powers of the specification (1.2 mW a 128x64 and 2.5 mW a 256x128 macro) state, so the power and the drop are estimates. The SRAM column of the top is sign-off's macro power less the four slices.

.. include:: integration_figures.rst
   :start-after: .. begin power
   :end-before: .. end power

Test
----

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints (``flow/constraints``)
     - ``clk``, ``pclk`` (ns)
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - ``scan_in``
   * - ``func``
     - ``aou_func.sdc``, ``aou_slice_func.sdc``
     - 0.909, 10
     - 0
     - 0
     - 0
     - 0
   * - ``shift``
     - ``aou_shift.sdc``, ``aou_slice_shift.sdc``
     - 5, 5
     - 1
     - 1
     - 0
     - shifting
   * - ``capture``
     - ``aou_capture.sdc``, ``aou_slice_capture.sdc``
     - 0.909, 10
     - 1
     - 0
     - 0
     - 0
   * - ``bist``
     - ``aou_bist.sdc``, ``aou_slice_bist.sdc``
     - 0.909, 10
     - 0
     - 0
     - 1
     - 0

Sign-off holds ``test_mode``, ``scan_en`` and ``mbist_mode`` by case analysis in every mode. The change of ``scan_en`` between shift and capture is therefore not timed in sign-off, and neither are the synchronizers of ``mbist_mode``. The physical flow's constraints time both on ``clk`` (see :doc:`constraints`). In functional use ``test_mode``, ``scan_en``, ``mbist_mode`` and ``scan_in`` must be held low.

Scan
~~~~

Every flop of both levels, the BIST collars included, is a scan flop on one of 31 chains, built per clock domain and stitched by location. ``scan_en`` selects shift and drives the test enable of every clock gate, so the gates are open in shift and capture uses the functional enables. ``test_mode`` keeps ``mbist_mode`` low inside the block. Every flop takes its reset synchronously, so the chains need no reset bypass.

.. include:: integration_figures.rst
   :start-after: .. begin scan
   :end-before: .. end scan

Chains 0 to 29 shift on ``clk`` and chain 30 on ``pclk``. A bit enters at ``scan_in`` on a rising edge of the chain's clock and reaches ``scan_out`` as many edges later as the chain has flops. Every stage inverts, because the ASAP7 scan flop (``SDFH``) has only a ``QN`` output, so a chain of odd length returns the complement of what was shifted in. The wiring between the south pins and the slices adds no inversion. The first and last flop of each chain are named in the stitcher's report ``scan_chains.rpt`` of each level's build, and the chains are listed in :doc:`pin_map`.

The lengths are those that ``make -f scripts/checks.mk scan-flush-aou_slice scan-flush-aou`` found when it shifted a random sequence through every chain of the routed netlists, and the script requires each at its reported length with no error. That simulation has no cell delays and held both resets inactive. No ATPG was run, so the fault coverage of the chains is not known.


Memory BIST
~~~~~~~~~~~

One March controller at the top tests all 19 macros in parallel at the core clock, with March C- followed by four write-mask elements (see :doc:`specification`). It is run over APB or from the BIST pins:

#. With ``test_mode`` and ``scan_en`` low and ``rst_n`` high, drive ``mbist_mode`` high and keep it high for the whole run. The functional logic of both levels enters reset within four ``clk`` cycles and the ports close, so outstanding operations are lost as in a core reset. As before a core reset, drain the block first or reset the completion source with the BIST entry.
#. Read ``STATUS`` until ``MBIST_MODE`` is 1.
#. Write 1 to ``MBIST_CTRL.START``, or give ``mbist_start`` a rising edge. A start write completes with ``apb_pslverr`` and no effect while the core is in reset or ``MBIST_MODE`` reads 0.
#. Read ``MBIST_STATUS`` until ``DONE`` is 1, or wait for ``mbist_done``. From the start until the run has finished, ``BUSY`` reads 1, ``DONE``, ``FAIL`` and ``MBIST_FAIL`` read 0, and ``mbist_done`` and ``mbist_fail`` are low.
#. Read ``MBIST_FAIL``. ``MBIST_STATUS.FAIL`` and ``mbist_fail`` give the OR of its bits.
#. Drive ``mbist_mode`` low. The slices clear their counters again, and the ports open when ``STATUS.READY`` reads 1.

The bench figure ``mbist_cycles`` counts the core cycles from the completion of the ``START`` write to the rise of ``mbist_done``, both synchronizers included. The limit is 10,000.

.. include:: integration_figures.rst
   :start-after: .. begin mbist
   :end-before: .. end mbist

The RTL keeps ``DONE`` and the fail bits until the next start or a core reset. A run that loses ``mbist_mode`` before ``DONE`` is abandoned (:doc:`specification`, Memory BIST). The controller returns to idle within four cycles of the fall, ``BUSY`` falls and ``DONE`` stays 0. The fail bits keep what the run had found by then, and the macros' contents are undefined. The ports open after the counter clear as after any BIST exit, and a new run needs ``mbist_mode`` high again and a new start. The ``mbist`` run of the testbench checks this with a fault injected in one bank (:doc:`verification`, Cases added after release 1.0).

.. list-table:: Fail bits of ``MBIST_FAIL``
   :header-rows: 1

   * - Bit
     - Macro instance
     - Bit
     - Macro instance
   * - 0
     - ``u_desc_ram_0.u_macro``
     - 10
     - ``u_slice_1/u_bank_3.u_macro``
   * - 1
     - ``u_desc_ram_1.u_macro``
     - 11
     - ``u_slice_2/u_bank_0.u_macro``
   * - 2
     - ``u_tag_map.u_macro``
     - 12
     - ``u_slice_2/u_bank_1.u_macro``
   * - 3
     - ``u_slice_0/u_bank_0.u_macro``
     - 13
     - ``u_slice_2/u_bank_2.u_macro``
   * - 4
     - ``u_slice_0/u_bank_1.u_macro``
     - 14
     - ``u_slice_2/u_bank_3.u_macro``
   * - 5
     - ``u_slice_0/u_bank_2.u_macro``
     - 15
     - ``u_slice_3/u_bank_0.u_macro``
   * - 6
     - ``u_slice_0/u_bank_3.u_macro``
     - 16
     - ``u_slice_3/u_bank_1.u_macro``
   * - 7
     - ``u_slice_1/u_bank_0.u_macro``
     - 17
     - ``u_slice_3/u_bank_2.u_macro``
   * - 8
     - ``u_slice_1/u_bank_1.u_macro``
     - 18
     - ``u_slice_3/u_bank_3.u_macro``
   * - 9
     - ``u_slice_1/u_bank_2.u_macro``
     -
     -

Bits 0 and 1 are the ``fakeram_256x128`` descriptor macros and the others ``fakeregfile_128x64``. The position of each macro is in :doc:`pin_map`.

Views
-----

``make views`` first brings both levels up to date through GDS and writes the abstracts, then copies the views of each level into ``build/views/<level>/`` (``make views-aou_slice`` and ``make views-aou`` do one level). The parasitics and resolved constraints come from the whole ``signoff run`` of each level, so ``make signoff`` must have run on the same layout, and the collection fails otherwise. The files of each build are listed with their sizes and SHA-256 sums in the generated manifest ``runs/views_manifest.rst``, and their read-back in OpenROAD, OpenSTA and KLayout is recorded in ``runs/views_readback.rst``.

The views of release 1.5, from ``make views`` on the build of W2, are the ones to integrate.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made by
   * - GDS
     - ``aou.gds`` with the four slices merged, ``aou_slice.gds``
     - the flow's final stage
   * - LEF abstract
     - ``aou.lef``, ``aou_slice.lef``
     - ``write_abstract_lef`` in the slow-corner session
   * - Liberty
     - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - ``write_timing_model``, one OpenROAD session per corner, from constraints without ``set_driving_cell``
   * - Netlist
     - ``aou.v`` (instances of ``aou_slice``), ``aou_slice.v``
     - the routed netlist, scan flops in place and chains stitched
   * - SPEF
     - ``<level>_slow.spef``, ``<level>_fast.spef``
     - sign-off's extraction of the routed level at SS and FF
   * - SDC
     - ``<level>_<mode>.sdc`` for ``func``, ``shift``, ``capture`` and ``bist``, and ``<level>_<mode>_slow.sdc``, ``<level>_<mode>_fast.sdc``
     - the mode constraints of ``flow/constraints`` as written, and as sign-off resolved them at each corner

Each view has limits that an integrator must know:

* The SRAM macros have typical-only Liberty views, so every timing and power figure through them is an estimate. The 10% derate that the constraints put on them stays inside the block's Liberty views, while the 5% derate of ordinary cells is taken out, so the reader applies its own.
* The kit's SRAM macros have no layout. Their cells in both GDS files are empty, and sign-off's DRC and LVS took them as their LEF pins. Real macro layouts must be merged before tape-out.
* ASAP7 has one set of extraction rules, so the slow and fast SPEF of a level hold the same parasitics.
* The mode constraints as written take the port reference from a procedure of the sign-off installation (``at_mean_arrival``), which picks the register nearest the mean clock arrival once the tree is built. The resolved files name that register's clock pin, which differs between the corners, and read without the installation. They carry the 5% OCV and the uncertainty of the mode.
* The netlists have no supply pins.

Known weaknesses
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Weakness
     - Cause
     - Effect on integration
   * - A woken waiter can wait up to 5,074 cycles while the source offers a non-conflicting arrival in every cycle (review cases F1 and Q2 in :doc:`design_review`).
     - The fast path has fixed priority on a slice's ``iss_`` bus and in the top's merge. The receive stage ends a run of admissions after 20 cycles by a cycle without a transfer, so a cycle without admission comes at least every 21 cycles, and each gives the woken waiters a free slot (:doc:`specification`, Forward progress).
     - With ``host_ready`` high the wait is bounded by 5,074 cycles (``woken_wait_max_cycles``). The progress case of the ``hot`` run checks every waiter against its own bound, and sign-off holds the largest wait to the bound (see Receive port). With ``host_ready`` low no bound holds, and only order and loss are guaranteed.
   * - Top mutant 30 (a slice's registered run state stuck at 1) survives.
     - The slices share the top's stretched core reset, so the top sends nothing to a slice whose run state is low, and no legal input at the ports of ``aou`` can show the fault. Sign-off's equivalence proof of the mutant stopped at its CPU limit.
     - None expected, but no test at the block's ports can tell a faulty run gate of a slice from a good one (:doc:`verification`).
   * - The slice testbench was not run at gate level.
     - Sign-off's gate-level check runs the twelve runs of the top-level testbench only (B6).
     - The slice's inputs that the top never sends are checked in RTL only.
   * - Seeds 2 to 8 of the top-level testbench were run in RTL simulation only (V1).
     - Sign-off runs the default seed. The other seeds were not run at gate level or with mutants.
     - Gate-level coverage rests on one seed.
   * - Small IR margin at the top (see Power).
     - The solver draws the tag map's current at one point, and the worst drop of ``VDD`` stands there. The slices' share is added by reasoning, not solved together, and the SRAM powers are estimates.
     - A different bump pattern, supply voltage or macro power must be checked again before it is accepted.
   * - Small timing margins (see Port slack and Flat timing).
     - The slices close with a few ps of setup and hold, and ``rx_valid`` and ``host_ready`` leave little setup slack against their budgets of 360 and 450 ps. Paths through the SRAMs rest on typical-only views.
     - The receive and host neighbours must meet their input budgets exactly.
   * - Other mutants survive in the top (93, 97, 100 in W2) and the slice (0, 6, 96).
     - Each changes only clock activity, extra reads, the polarity of a synchronizer stage or values that no legal input reaches. Mutant 93 shortens the hold on the APB reset state from four cycles to three, which a simulation without delays cannot tell apart (:doc:`verification`).
     - None expected.
   * - The testbench holds the scan pins at 0.
     - The testbench checks function only. The four other gaps of release 1.0 (``DROP_COUNT`` saturation, ``STATUS.UNDERFLOW`` at the top, the order of fast tags of different slices after a host stall and ``mbist_mode`` falling in a BIST run) are closed by cases in the ``apb``, ``backpressure`` and ``mbist`` runs (:doc:`verification`, Cases added after release 1.0).
     - Scan is checked only by the flush, which has no delays.
   * - Checks that the kit cannot make.
     - ASAP7 has no antenna rules and no LVS deck, so sign-off traced metal and vias to the cells' pins without extracting devices. In T12 and B6 its DRC ran on 109 of the top's 544 windows and 36 of the slice's 96, and did not judge the rules that stock blocks also break (19 at the top, 12 in the slice). Equivalence was proved with ``scan_en`` at 0 only, so the scan outputs were not compared.
     - Antenna, device-level LVS and a full DRC are left to the chip's own decks.
