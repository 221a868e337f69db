Interface
=========

All ports of ``aou`` are synchronous to ``clk`` except the APB, BIST and scan pins. A transfer on a valid/ready port takes place in a cycle in which both are high. Every output of both levels is driven directly by a flop, scan outputs aside. A valid, once asserted, is not required to stay high, and the unit does not drop its own valid without a transfer except on a core reset.

Ports of aou
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous at the pin, at least 3 ``clk`` cycles
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asynchronous at the pin, at least 3 ``pclk`` cycles
   * - ``rx_valid``
     - in
     - 1
     - ``clk``
     - an arrival is offered
   * - ``rx_ready``
     - out
     - 1
     - ``clk``
     - the unit takes an arrival in this cycle
   * - ``rx_desc``
     - in
     - 128
     - ``clk``
     - descriptor, target byte address in ``[63:0]``
   * - ``host_valid``
     - out
     - 1
     - ``clk``
     - an operation is issued to the host
   * - ``host_ready``
     - in
     - 1
     - ``clk``
     - the host takes it
   * - ``host_desc``
     - out
     - 128
     - ``clk``
     - the descriptor as received
   * - ``host_tag``
     - out
     - 9
     - ``clk``
     - the operation's tag, to be returned on completion
   * - ``cpl_valid``
     - in
     - 1
     - ``clk``
     - a completion is offered
   * - ``cpl_ready``
     - out
     - 1
     - ``clk``
     - the unit takes completions (high whenever the core is ready)
   * - ``cpl_tag``
     - in
     - 9
     - ``clk``
     - tag of the completed operation
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits ``[1:0]`` ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - access refused, with no effect
   * - ``mbist_mode``
     - in
     - 1
     - static
     - selects the BIST collars and holds the functional logic in reset
   * - ``mbist_start``
     - in
     - 1
     - ``pclk``
     - a rising edge starts BIST
   * - ``mbist_done``
     - out
     - 1
     - ``pclk``
     - BIST has finished
   * - ``mbist_fail``
     - out
     - 1
     - ``pclk``
     - BIST found a fault in some macro
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     - scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 31
     - shift clock
     - scan chains

Ports of aou_slice
------------------

Every input is registered at the slice's port and every output comes from a flop. ``disp_``, ``cmp_`` and ``mbist_cmd`` are broadcast by the top to all four slices with a valid per slice.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's stretched core reset, low during BIST mode
   * - ``disp_valid``, ``disp_tag``, ``disp_bucket``
     - in
     - 1, 9, 12
     - dispatch of an arrival
   * - ``cmp_valid``, ``cmp_bucket``
     - in
     - 1, 12
     - completion of an operation of this bucket
   * - ``iss_valid``, ``iss_fast``, ``iss_tag``
     - out
     - 1, 1, 9
     - issued tag, and whether it takes a fast merge entry
   * - ``iss_credit``
     - in
     - 1
     - one slow merge entry freed (at most one a cycle)
   * - ``iss_fast_credit``
     - in
     - 1
     - one fast merge entry freed (at most one a cycle)
   * - ``init_done``
     - out
     - 1
     - the counter clear has finished
   * - ``err_underflow``
     - out
     - 1
     - one cycle high for each completion that found its counter at zero
   * - ``mbist_mode``
     - in
     - 1
     - synchronized BIST mode from the top
   * - ``mbist_cmd``
     - in
     - 14
     - BIST command (see :doc:`specification`)
   * - ``mbist_fail``
     - out
     - 4
     - sticky fail bit of bank 0 to 3
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - scan test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6, 6
     - scan chains

A slice sends at most one tag a cycle. It sends ``iss_fast`` = 1 only while it holds a fast credit, and ``iss_fast`` = 0 only while it holds a slow credit. After reset a slice holds ``FAST_ENTRIES`` fast and ``SLOW_ENTRIES`` slow credits.

Registers
---------

The registers are in the ``pclk`` domain. An access takes two ``pclk`` cycles (setup and access) unless it takes wait states, in which ``apb_pready`` stays low in the access phase. Unmapped addresses read 0 and complete with ``apb_pslverr``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x414F5501
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - ``[0]`` STOP: the receive port takes no new arrival
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - see bits
     - ``[0]`` READY: core out of reset, counters cleared, not in BIST mode. ``[1]`` CORE_RESET. ``[2]`` DROP (sticky, W1C). ``[3]`` UNDERFLOW (sticky, W1C). ``[4]`` MBIST_MODE.
   * - 0x00C
     - ``OUTSTANDING``
     - RO
     - 0
     - ``[9:0]`` operations taken at the receive port and not yet completed, at most 514 (512 tags and the two receive entries)
   * - 0x010
     - ``DROP_COUNT``
     - RO
     - 0
     - ``[15:0]`` completions dropped, saturating
   * - 0x014
     - ``MBIST_CTRL``
     - WO
     - 0
     - ``[0]`` START: write 1 to start BIST. Reads 0, and a write of 0 has no effect.
   * - 0x018
     - ``MBIST_STATUS``
     - RO
     - 0
     - ``[0]`` BUSY, ``[1]`` DONE, ``[2]`` FAIL (any macro)
   * - 0x01C
     - ``MBIST_FAIL``
     - RO
     - 0
     - ``[18:0]`` fail bit per macro

Bits not listed read 0 and ignore writes. ``MBIST_FAIL`` bit 0 is descriptor macro 0, bit 1 descriptor macro 1, bit 2 the tag map, and bit 3 + 4 *s* + *b* bank *b* of slice *s*.

A read of a status bit returns the core's state of two to three ``pclk`` cycles before the edge that completes it. ``OUTSTANDING`` and ``DROP_COUNT`` cross to the ``pclk`` domain together as one word, so a read returns a value that the count held, of two to eight ``pclk`` cycles before that edge. Reads complete without wait states and never fail on a mapped address. After an APB reset, the first access waits until the core side has followed the reset and the first count word has crossed, for up to eight wait states, and ``mbist_done`` and ``mbist_fail`` stay low until then.

A write to ``CTRL`` or ``STATUS`` acts on the core. It completes with ``apb_pslverr`` and no effect while ``STATUS.READY`` reads 0. Otherwise it acts at the end of its setup phase, or at the end of the first access-phase cycle after an APB reset that still held the registers at the end of the setup phase, and takes one to twelve wait states, until its effect shows in reads. Every write that completes without ``apb_pslverr`` has acted. Once a ``CTRL`` write has completed, ``rx_ready`` is low (``STOP`` = 1) or free to rise (``STOP`` = 0), and ``OUTSTANDING`` counts every arrival that the receive port has taken. Once a ``STATUS`` write has completed, the sticky bits that it cleared read 0 unless a new event has set them again.

A write of 1 to ``MBIST_CTRL.START`` completes with ``apb_pslverr`` and no effect unless the core is out of reset and ``STATUS.MBIST_MODE`` reads 1. It completes without wait states. From the edge that completes it, or from the second ``pclk`` edge after a rising edge of ``mbist_start``, ``MBIST_STATUS`` reads ``BUSY`` = 1, ``DONE`` = 0 and ``FAIL`` = 0, ``MBIST_FAIL`` reads 0, and ``mbist_done`` and ``mbist_fail`` are low until the controller has taken the start, after which they follow the controller. A start that the controller ignores, because it is busy or not in BIST mode, therefore hides the previous result for about six ``pclk`` cycles and changes nothing else.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Arrival and completion for the same bucket in one cycle at the ports
     - Order is free between the two ports. Each follows its own pipeline. The completion reaches the slice's S1 one cycle after the arrival (C1 to C3 against R1 and R2), and both update the counter in the order they reach S3.
   * - Arrival and completion for the same counter bank in one S2 cycle
     - The completion is taken. The arrival waits in the arrival queue and is not a fast-path arrival.
   * - Updates to one counter on consecutive cycles
     - The second update uses the forward register. Any sequence of increments and decrements gives the same count as one at a time.
   * - Host read and allocation write on the descriptor store in one cycle
     - The allocation uses the other macro. If that macro has no free tag, the arrival waits.
   * - Completion for a tag that is free, allocated but not at the host, or already completed
     - Dropped. ``DROP_COUNT`` increments and ``STATUS.DROP`` is set. Other traffic is unaffected.
   * - Completion for a tag in the same cycle as that tag is taken by the host
     - Not possible in a correct system. The tag is not yet at the host, so the completion is dropped.
   * - Arrivals offered in every cycle
     - Admission runs for at most 20 cycles in a row (``PROGRESS_RUN``). ``rx_ready`` is low for one cycle after the transfer that takes the 20th place of a run, so the receive neighbour sees at most 20 transfers in a row, and fewer when the run began while the receive stage still held arrivals. A cycle without a transfer that leaves the stage empty starts a new run. The held arrival is taken in the next cycle, and its latency after the handshake is unchanged.
   * - All 512 tags in use
     - ``rx_ready`` falls until a completion frees a tag.
   * - A slice out of dispatch credit
     - The arrival waits in the receive stage, and ``rx_ready`` falls when the receive stage is full. Arrivals to other slices wait behind it.
   * - Host port stalled
     - Issued operations wait in the merge queues, the slices' issue queues and the host output buffer. Completions and arrivals continue until credits run out. No operation is lost or reordered within a bucket.
   * - Two slices issue fast tags in one cycle
     - Cannot happen while ``host_ready`` is high. Otherwise the lower slice number goes first.
   * - Core reset in mid-traffic
     - As in :doc:`specification` under reset. The first cycle after the reset ends has ``rx_ready`` and ``cpl_ready`` low. They rise only after the counter clear.
   * - APB reset in mid-traffic
     - ``CTRL.STOP`` clears. Traffic continues. The first APB access after ``presetn`` rises waits until the synchronized reset is released.
   * - BIST entry (``mbist_mode`` rises)
     - The functional logic of both levels enters reset within 4 ``clk`` cycles. Outstanding operations are discarded as on a core reset.
   * - BIST exit (``mbist_mode`` falls)
     - The slices clear their counters again, and the ports open once all report ``init_done``.
