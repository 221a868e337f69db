Constraints
===========

Both levels are timed in the four modes of the specification, each from its own SDC, and the physical flow of each level reads one more SDC that covers all modes at once. The files are in ``flow/constraints``. Times are in ps and loads in fF, the units of the ASAP7 libraries.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``aou``
     - ``aou_slice``
   * - ``func``
     - ``aou_func.sdc``
     - ``aou_slice_func.sdc``
   * - ``shift``
     - ``aou_shift.sdc``
     - ``aou_slice_shift.sdc``
   * - ``capture``
     - ``aou_capture.sdc``
     - ``aou_slice_capture.sdc``
   * - ``bist``
     - ``aou_bist.sdc``
     - ``aou_slice_bist.sdc``
   * - physical flow
     - ``aou.sdc``
     - ``aou_slice.sdc``

Clocks and held pins
--------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk`` (ps)
     - ``pclk`` (ps)
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - ``scan_in``
   * - ``func``
     - 909
     - 10,000
     - 0
     - 0
     - 0
     - 0
   * - ``capture``
     - 909
     - 10,000
     - 1
     - 0
     - 0
     - 0
   * - ``bist``
     - 909
     - 10,000
     - 0
     - 0
     - 1
     - 0
   * - ``shift``
     - 5,000
     - 5,000
     - 1
     - 1
     - 0
     - timed

The pins are held by ``set_case_analysis``. The slice has no ``pclk``, and its ``mbist_mode`` is the top's synchronized copy of the pin, so it is held at the same value in each mode. ``scan_in`` is held in every mode but shift, because the tester holds the chain inputs while it pulses the capture clock and the board ties them in functional use.

Every clock has 27 ps of setup and 10 ps of hold uncertainty. Every input, clocks included, is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. Cell and net delays are derated by 5% early and late. The Liberty views of ``fakeram_256x128`` and ``fakeregfile_128x64`` are typical only, so their cell delays are derated by 10%, and every timing figure through them is an estimate. The slice's views at the top have slow, typical and fast corners and take the 5% derate of ordinary cells.

Port budgets
------------

Port delays count from the mean clock arrival at the level's registers (``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``), so the insertion delay of the clock tree does not eat into them. Before the tree is built they count from the ideal clock. Every minimum delay is 0 ps. Because the reference is the mean and not the capturing register's own clock, the timer gives no common-path credit on these checks, and with 0 ps of minimum delay the slice's input port registers are clocked about 35 ps before the mean by the flow to meet hold (``runs/slice_ports.rst``).

.. list-table:: Ports of ``aou``
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Delay
     - Modes
   * - Receive (west edge)
     - ``rx_valid``, ``rx_ready``, ``rx_desc``
     - ``clk``
     - 360
     - all
   * - Host issue and completion (east edge)
     - ``host_*``, ``cpl_*``
     - ``clk``
     - 450
     - all
   * - APB and BIST (south edge)
     - ``apb_*``, ``mbist_start``, ``mbist_done``, ``mbist_fail``
     - ``pclk``
     - 4,000
     - all
   * - Scan, chains 0 to 29
     - ``scan_in[29:0]``, ``scan_out[29:0]``
     - ``clk``
     - 4,000
     - ``shift``
   * - Scan, chain 30
     - ``scan_in[30]``, ``scan_out[30]``
     - ``pclk``
     - 4,000
     - ``shift``
   * - Scan outputs, chains 0 to 29
     - ``scan_out[29:0]``
     - ``clk``
     - 100
     - ``func``, ``capture``, ``bist``
   * - Scan output, chain 30
     - ``scan_out[30]``
     - ``pclk``
     - 4,000
     - ``func``, ``capture``, ``bist``

The functional ports keep their budgets in shift mode, where the 5 ns clocks leave them ample time. Outside shift the chain outputs carry no data but are still timed, so that no endpoint is left unconstrained. With 100 ps outside, 909 - 27 - 100 = 782 ps remain inside, the same as for a top-to-slice path. The specification gives no budget for these two cases, so the sign-off configuration states them as the project's own.

Partition budgets
~~~~~~~~~~~~~~~~~

Every top-to-slice net runs from a register to a register in one core cycle. The budget is split as follows:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Core period
     - 909
   * - Setup uncertainty
     - 27
   * - Clock skew allowed between the levels
     - 100
   * - Left for both sides
     - 782
   * - Slice side (register at the port)
     - 150
   * - Top side
     - 632

The slice's port delay is therefore 909 - 150 = 759 ps, and the slice's own timing takes the 27 ps uncertainty out of its 150 ps. The slice side is a register at the port in both directions, so it takes the smaller share. The same 759 ps applies in shift mode, where it is loose.

The scan chains of a slice reach the top's south pins through the top's wiring with no register in between. In shift mode the tester keeps 4,000 ps of the 5,000 ps period at each end, so 1,000 ps remain inside the top. Less the 27 ps uncertainty and the 100 ps allowed between the levels, 873 ps remain for both sides. The slice takes 400 ps, enough to reach a chain head or tail anywhere along its port edge, and the top keeps 473 ps for the route between the south pins and the slice. The slice's scan port delay in shift mode is 5,000 - 400 = 4,600 ps, and outside shift its scan outputs have 909 - 400 = 509 ps, which leaves the same 400 ps inside.

.. list-table:: Ports of ``aou_slice``
   :header-rows: 1

   * - Ports
     - Direction
     - Delay
     - Modes
   * - ``rst_n``, ``disp_*``, ``cmp_*``, ``iss_credit``, ``iss_fast_credit``, ``mbist_cmd``
     - in
     - 759
     - all
   * - ``iss_valid``, ``iss_fast``, ``iss_tag``, ``init_done``, ``err_underflow``, ``mbist_fail``
     - out
     - 759
     - all
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4,600
     - ``shift``
   * - ``scan_out``
     - out
     - 509
     - ``func``, ``capture``, ``bist``

The slice's ``rst_n`` comes from a register of the top (the stretched core reset), so it is an ordinary synchronous input. Neither level's own run sees the other's clock tree, so a flat timing run across both levels is needed to confirm that the two shares add up. That run has not been made yet.

Exceptions
----------

Each exception has its reason in a comment right above it in the SDC.

.. list-table::
   :header-rows: 1

   * - Exception
     - Level and modes
     - Reason
   * - ``set_case_analysis`` on ``test_mode``, ``scan_en``, ``mbist_mode``
     - both, every mode
     - The pins are static within a mode, with the values in the table above.
   * - ``set_case_analysis 0`` on ``scan_in``
     - both, every mode but shift
     - The chain inputs are held whenever the chains do not shift.
   * - ``set_max_delay 909 -ignore_clock_latency -from`` ``rst_n`` and ``presetn``, each with ``set_false_path -hold``
     - top, every mode
     - The reset pins are asynchronous and are sampled only by the first stage of an ``aou_sync`` in each domain.
   * - ``set_max_delay 909 -ignore_clock_latency`` from ``clk`` to ``pclk`` and back, each with ``set_false_path -hold``
     - top, every mode
     - The clocks are asynchronous. Every crossing ends on the first stage of an ``aou_sync``, or on the capture register of the count word (``OUTSTANDING``, ``DROP_COUNT``), which a synchronized toggle enables. One core period keeps the level and toggle crossings short, and the count word has been held for at least one ``pclk`` cycle when it is captured.

No clock groups and no full false path are used, so every crossing keeps a bound. Because ``mbist_mode`` is held in every mode, its synchronizers are never timed in sign-off and no crossing of it is seen there. Its path is bounded in the flow SDC, and its behaviour is left to the testbench.

Flow constraints
----------------

The flow SDC of each level holds no pin by case analysis. ``test_mode`` and ``scan_en`` are timed as inputs, so that the shift paths through the scan flops get hold repair, and ``mbist_mode`` is left free, so that both sides of the BIST collars are timed. The differences from the sign-off modes are these:

* ``pclk`` runs at its 5 ns shift period, the tighter of its two, so that the APB logic closes in shift mode too.
* At the top, ``test_mode``, ``scan_en`` and the core-clock scan pins have a delay of 0 ps on ``clk``, which leaves 882 ps inside, a little less than the 973 ps of shift mode. Chain 30 keeps 4,000 ps on ``pclk``.
* At the top, ``mbist_mode`` is bounded like the reset pins. The three asynchronous pins also get a 0 ps input delay on ``clk``, because OpenROAD reports the synchronizer inputs behind them as unconstrained without one. The maximum delay still decides their timing.
* In the slice, ``test_mode``, ``scan_en`` and the scan pins have 509 ps on ``clk``, which leaves the same 400 ps as in shift mode. ``mbist_mode`` is a port register input with the 759 ps budget.
* The slice's ``clk`` port has no driving cell. The top reads timing views of the slice written from this file, and a driver on the clock port would be counted into every arc of the views.

Checks run
----------

The mode SDCs were checked with ``signoff run --early`` on both levels. The slice was checked on the flow's synthesized netlist (``1_2_yosys.v``) and on its placed database (``3_3_place_gp.odb``, scan flops swapped in and chains stitched). The top was checked on a netlist synthesized with Yosys alone, with the slice as a black box, first without the slice's timing views and then with the slow and fast views written from the placed slice. The flow does not write a typical view yet, so for that run one was written from the placed slice by the same abstract script. In every run ``sdc``, ``constrained`` and ``exceptions`` passed. The flow SDCs were read in OpenSTA on the synthesized netlists, and ``check_setup`` reported no unconstrained endpoint other than those behind the slice while it had no views. No routed database of either level has been timed with these constraints.
