Keelson-AOU specification
=========================

The address-hazard ordering unit (AOU) orders the puts and atomics that the NIC's two 400 Gb/s ports deliver, at most 1.0 G operations per second. Operations to the same 256-byte line leave for the host one at a time, in arrival order. Operations to different lines are not ordered against each other. The unit is built in ASAP7 for a 1.1 GHz core clock as a top level (``aou``) and four copies of one hardened partition (``aou_slice``), with 19 SRAM macros, one memory BIST controller and full scan.

Ports and registers are specified in :doc:`interface`. The design review's findings are kept in :doc:`design_review`.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level (module and sign-off name)
     - ``aou``
   * - Partition (module and sign-off name)
     - ``aou_slice``
   * - Slice instances
     - ``u_slice_0`` (north-west), ``u_slice_1`` (south-west), ``u_slice_2`` (north-east), ``u_slice_3`` (south-east)
   * - Core clock
     - ``clk``, 0.909 ns
   * - APB clock
     - ``pclk``, 10 ns, asynchronous to ``clk``
   * - Resets
     - ``rst_n`` (core) and ``presetn`` (APB), active low, asynchronous at the pins
   * - Modes
     - ``func``, ``shift``, ``capture``, ``bist``
   * - Wait-buffer depth
     - ``WAIT_DEPTH`` in package ``aou_pkg``, accepted range 16 to 48, set to 48 (the depth that brings the slice nearest its cell estimate)

Operation
---------

Buckets and the hash
~~~~~~~~~~~~~~~~~~~~

An arrival carries a 128-bit descriptor. Its bits ``[63:0]`` are the target byte address, and the rest is carried unchanged. The line address ``addr[63:8]`` is folded into a 14-bit hash by XOR of four 14-bit fields:

.. code-block:: text

   hash = addr[21:8] ^ addr[35:22] ^ addr[49:36] ^ addr[63:50]

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - Slice
     - ``hash[1:0]``
     - selects ``u_slice_0`` to ``u_slice_3``
   * - Bucket
     - ``hash[13:2]``
     - slice-local bucket index, 4,096 per slice
   * - Bank
     - ``bucket[1:0]`` (``hash[3:2]``)
     - counter bank within the slice
   * - Lane
     - ``bucket[4:2]`` (``hash[6:4]``)
     - 8-bit counter within the 64-bit bank word
   * - Row
     - ``bucket[11:5]`` (``hash[13:7]``)
     - bank word address

Consecutive lines therefore go to different slices, then to different banks. Two different lines that hash to the same bucket are ordered as if they were one line. This is a false conflict. With 512 operations outstanding on uniformly spread addresses, a new arrival finds its bucket held by another line with a probability of about 511 / 16,384 = 3.1%, under the 4% bound.

Tags and the descriptor store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each admitted operation holds one of 512 tags until its completion. The descriptor is kept in the descriptor store at the tag's address. The store is two single-port ``fakeram_256x128`` macros. Tag bit 8 selects the macro and bits ``[7:0]`` the word.

The store serves one host read and one allocation write per cycle. Reads for the host have priority. The read tag is a register output (the T2 register below), so the macro that it uses is known at the start of the cycle. The tag allocator keeps a 512-bit free vector and one precomputed free tag for each macro, and allocates from the macro that the read does not use. If that macro has no free tag, the arrival waits one cycle. Read and write therefore never meet in one macro.

The tag map holds the slice and bucket of every tag, 16 bits a tag, four tags a word, in one ``fakeregfile_128x64`` macro. Word ``tag[8:2]`` holds tag ``tag`` in bits ``[16*tag[1:0] +: 16]`` as ``{2'b00, slice[1:0], bucket[11:0]}``. It is written with its bit mask at allocation and read at completion.

Counters and the ordering rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has 4,096 8-bit counters in four ``fakeregfile_128x64`` banks (128 words of eight counters). A counter equals the number of operations of its bucket in that slice that are admitted and not yet completed. An operation is admitted when its counter is updated in stage S3.

* An arrival increments its counter. If the old value was zero, the operation is issued. Otherwise it waits in the wait buffer.
* A completion decrements its counter. If the new value is nonzero, the oldest waiter of that bucket is issued.
* A completion that finds its counter at zero is ignored, and the slice reports it with a one-cycle pulse on ``err_underflow``. The top keeps it as the sticky status bit ``UNDERFLOW``.

At most one operation of a bucket is therefore at the host, and the others leave in arrival order.

Credits
~~~~~~~

A slice holds at most ``WAIT_DEPTH`` operations that it has not yet issued. The top keeps a dispatch credit counter per slice. It starts at ``WAIT_DEPTH``, is decremented on dispatch and incremented when an issued tag from that slice enters the top's T1 register. An arrival whose slice has no credit waits in the receive stage, and later arrivals wait behind it. Every unissued operation in a slice holds a credit, so the arrival queue, the wait buffer and the issue queue, each of ``WAIT_DEPTH`` entries, never overflow, and a counter never exceeds ``WAIT_DEPTH + 1``. Eight bits never overflow at the largest accepted depth.

Issued tags cross to the top on the ``iss_`` bus. The top has two merge queues per slice, and each has its own credits, held by the slice:

.. list-table::
   :header-rows: 1

   * - Queue
     - Entries per slice
     - Credit return
     - Used by
   * - Fast
     - ``FAST_ENTRIES`` = 8
     - ``iss_fast_credit``
     - tags that take the fast path
   * - Slow
     - ``SLOW_ENTRIES`` = 4
     - ``iss_credit``
     - the slice's issue queue

A credit returns when the top takes the entry into its T2 register. The fast credits cover the round trip from the slice's S4 stage to the top's T2 register and back (6 cycles), so with ``host_ready`` high a slice never runs out of fast credits. Woken waiters cannot use fast entries.

Latency and throughput
----------------------

Pipeline
~~~~~~~~

The table lists the register that each stage ends in. Edge A0 is the edge at which the receive handshake is taken.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Level
     - Work, ending in
   * - A0
     - R1
     - top
     - receive register with the registered hash
   * - A1
     - R2
     - top
     - tag allocation, descriptor and tag-map write, dispatch register
   * - A2
     - S1
     - slice
     - dispatch input register
   * - A3
     - S2
     - slice
     - bank arbitration, counter read address (the macro's own address register), S2 register
   * - A4
     - S3
     - slice
     - counter read, forward select, increment or decrement, zero detect, counter write, forward register, S3 register
   * - A5
     - S4, S5
     - slice
     - issue decision, ending in the issued-tag output register (fast path), the wait buffer, or the register in front of the issue queue
   * - A6
     - T1
     - top
     - issued-tag input register
   * - A7
     - T2
     - top
     - merge of the four slices, read-tag register
   * - A8
     - T3
     - top
     - descriptor macro takes the read address
   * - A9
     - T3
     - top
     - read data into the host output buffer

An operation that finds its counter at zero and meets no bank stall is accepted in cycle *n* and shows ``host_valid`` in cycle *n* + 10, provided ``host_ready`` is high from then on and the host output buffer is empty. This is the latency figure ``latency_cycles``. The bound is 13.

Fast path
~~~~~~~~~

An arrival that finds zero in S3 without having waited in the arrival queue, and whose slice holds a fast credit, takes the fast path. An arrival that entered the arrival queue counts as having waited, even if it leaves in the next cycle. The fast credit is tested on the slice's registered count in S4, and a returned credit counts one edge after the slice's port register takes it. It bypasses the issue queue and goes straight into the issued-tag output register. It has priority over the issue queue on the ``iss_`` bus, in the top's merge and at the descriptor read. The receive port takes at most one arrival a cycle and the fast path has a fixed length, so at most one fast tag reaches the merge in a cycle and its latency is fixed. Woken waiters, arrivals that waited in the arrival queue and arrivals without a fast credit enter the issue queue and take the host slots that remain. Under host back-pressure only order and loss are guaranteed.

Throughput
~~~~~~~~~~

The unit accepts one arrival and one completion every cycle. A completion wins its counter bank over an arrival in S2. The arrival then waits in the slice's arrival queue. With uniform traffic this happens in one cycle of about four per slice that sees both, and the slack between 1.0 G operations per second and the 1.1 GHz clock absorbs it. The bench figure ``ops_per_kcycle`` (host issues per 1,000 cycles, sustained) must be at least 910.

Forward progress
~~~~~~~~~~~~~~~~

A cycle in which the receive stage admits nothing sends no fast tag down any slice's pipeline. Four cycles later no slice's ``iss_`` bus carries a fast tag, so every issue queue that holds a slow credit can send its head, and one cycle after that the merge sees no new fast tag and takes a queued fast entry or, if none is queued, a slow entry. The receive stage forces such a cycle: admission runs for at most ``PROGRESS_RUN`` = 20 cycles in a row, so a cycle without admission comes at least every ``PROGRESS_RUN + 1`` = 21 cycles. The stage counts admissions in consecutive cycles, and every cycle without admission clears the count. A transfer into an empty stage begins a run of its own. A transfer taken while the head entry is full is admitted after the admissions counted so far and after the head, if the run goes on. The transfer that takes place ``PROGRESS_RUN`` of the run holds ``rx_ready`` low in the next cycle.

The stage takes an arrival only while its tail entry is empty, so a transfer finds at most the head entry ahead of it. The transfer at place ``PROGRESS_RUN`` is therefore admitted in the next cycle at the latest, and with no transfer in that cycle the stage is empty in the cycle after, which has no admission. A run of transfers that follows a cycle without a transfer, with the stage empty, gets its 20 transfers. A run that begins while arrivals are held, or while admissions are already running, ends that many transfers sooner.

The count of admissions in a row is kept in a 5-bit register. The place of a transfer is known only in its own cycle, so the hold term is taken from the transfer, the head entry's valid bit and the registered count at the gate of the ``rx_ready`` register's input, beside the tail's next state, which already depends on ``rx_valid``. An RTL assertion checks that the count never exceeds ``PROGRESS_RUN``.

.. list-table::
   :header-rows: 1

   * - Event
     - Admission count
   * - Core reset (``rst_n``)
     - Cleared, and held clear until the ports open.
   * - ``mbist_mode`` high
     - Held clear, as the rest of the functional logic.
   * - ``CTRL.STOP`` set
     - Cleared once the held arrivals have been admitted, since ``CTRL.STOP`` only closes ``rx_ready``.
   * - APB reset (``presetn``)
     - No direct effect. ``CTRL.STOP`` returns to 0.

``PROGRESS_RUN`` is chosen from both figures of the loaded workload. Forced gaps alone cap admission at ``PROGRESS_RUN / (PROGRESS_RUN + 1)``. The rate bar of 910 per 1,000 cycles needs at least 11. In the loaded window an operation spends about 533 cycles in the system, so by Little's law an average of 490 outstanding needs a rate of 919 per 1,000 cycles, which needs at least 12. Forced and natural gaps add, however, since the tag stalls of the loaded window recur in runs that the guard has already shortened, and RTL simulation of the workload run over five seeds gave an outstanding average below the bar at 14 and a margin of about 6 at 20 (``runs/progress_run.rst``). A larger value lengthens the bound below in proportion to ``PROGRESS_RUN + 1``.

A forced gap delays one arrival at the port by one cycle and changes nothing after the handshake, so the no-conflict latency from the handshake stays at 10 cycles.

Bound on the wait of a woken waiter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let the wait of a woken waiter *W* be the time from the cycle in which the completion that wakes it is accepted to the cycle in which ``host_valid`` shows *W*'s descriptor, with ``host_ready`` high throughout. Its parts are:

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles or gaps
   * - Pipeline: completion C1 to C3, slice S1 to S4, the issue queue's register and write, ``iss_`` register, T1, T2, T3 and the read into the host output buffer
     - 13 cycles at the least
   * - Free slots: a cycle without admission at least every ``PROGRESS_RUN + 1`` = 21 cycles
     - one gap each
   * - Fast entries queued at the merge (*F*), at most ``SLICES * FAST_ENTRIES`` = 32: a free slot takes a queued fast entry before any slow one, and fast arrivals in other cycles replace what they take
     - *F* gaps
   * - Slow tags ahead of *W* in its slice (*A*): the issue queue, at most ``WAIT_DEPTH - 1`` = 47, and the slow merge queue with the tags in flight to it, at most ``SLOW_ENTRIES`` = 4
     - *A* + 1 turns of *W*'s slice
   * - Round robin over the four slices: each turn of a slice comes within four slow picks, and its issue queue refills its slow queue at the same free slot, since a credit returns within the 21 cycles
     - 4 gaps a turn
   * - Alignment of the wake with the next free slot
     - one gap

The wait of *W* is therefore at most 13 + 21 x (*F* + 4 x (*A* + 1) + 1) cycles. With *F* = 32 and *A* = 51 this is 13 + 21 x 241 = 5,074 cycles, the bound ``woken_wait_max_cycles``. Natural gaps only shorten it. When ``host_ready`` is low the bound does not apply, and only order and loss are guaranteed. After ``host_ready`` rises, *F* counts the fast entries queued at that moment. Other operations that enter the issue queue have no stated bound.

The slice
---------

Inputs
~~~~~~

The dispatch (``disp_valid``, ``disp_tag``, ``disp_bucket``) and completion (``cmp_valid``, ``cmp_bucket``) inputs are registered at the port (S1). In S2 the completion always proceeds. The arrival proceeds if the arrival queue is empty and its bank differs from the completion's. Otherwise it joins the arrival queue. The queue has ``WAIT_DEPTH`` entries and is bypassed when empty. Its head is tried in S2 ahead of a new dispatch, with the same rule against the completion. Arrivals therefore enter S3 in dispatch order.

Counter banks and the forward register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank does one read-modify-write per cycle. In S2 the row goes to the read address. In S3 the row's 64-bit word arrives, the lane's 8 bits are selected, and the forward register replaces them if it holds the same row and lane of the same bank. The value is incremented or decremented, compared with zero, and written back to the same row with the write mask set on the lane's 8 bits only. The written value is also kept in the bank's forward register (valid, row, lane, value). A read that the macro takes at the same edge as a write to the same row returns the row's old contents, and the forward register covers the one counter that the write changed.

The path from the macro's read data through the lane select, forward mux, incrementer, zero detect and the BIST collar's write-data mux to the macro's write pins is the design's critical path. It must close in one cycle at the slow corner.

The forward register is valid only in the cycle after its write, so it is used only by the very next update. An update two cycles later reads the macro after the write. A completion that finds its counter at zero leaves it at zero.

Wait buffer
~~~~~~~~~~~

The wait buffer has ``WAIT_DEPTH`` entries of tag, bucket and valid bit, with an age matrix. In S4 it takes at most one enqueue (a waiting arrival) and one wake. A wake removes the oldest entry whose bucket equals the completion's. The compare is made a stage early, in S3, against the completion's bucket from S2, and registered as one match bit per entry, so the S4 search starts from flops. The entry written at the same edge is compared on the enqueue bus, and the entry freed by a wake at that edge is cleared from the match bits. An enqueue in one cycle is therefore visible to the search in the next. A wake that finds no match is a design fault and is checked by an assertion in the RTL.

Issue queue
~~~~~~~~~~~

Woken waiters and non-fast issues enter the issue queue of ``WAIT_DEPTH`` entries. A woken waiter and an arrival that finds zero but cannot take the fast path can reach S4 in the same cycle (in different banks), so the queue takes two writes a cycle, the woken waiter first. Both are registered at the end of S4 and written into the queue at the next edge, so that the wait buffer's search ends in a flop. An empty queue is not bypassed. Its head goes out on the ``iss_`` bus when the slice holds a slow credit and no fast tag uses the bus in that cycle. A tag bound for the queue therefore reaches the issued-tag register two edges after S4 at the earliest, where a fast tag reaches it at S4. A stall of the host port never stalls a completion.

The fast path always wins the ``iss_`` bus and the merge, so a woken waiter is only sure to leave in cycles without a fast tag. The receive stage makes such cycles (see Forward progress).

Model checking
~~~~~~~~~~~~~~

The ordering protocol and the slice's pipeline are model-checked in Murphi (``make model``). The models, their sizes, what they leave out and the test cases taken from them are described in :doc:`model_checking`. The decisions above on the issue queue, the forward register and the fast credit were made while writing them.

Counter clear
~~~~~~~~~~~~~

After its reset is released, and again after ``mbist_mode`` falls, the slice writes zero into all 128 words of its four banks (128 cycles), then raises ``init_done``.

The top
-------

Receive
~~~~~~~

``rx_ready`` is a register output. The receive stage holds two arrivals. It admits the oldest when every condition below holds, and keeps later ones behind it:

* all four slices report ``init_done``, the core is out of reset and not in BIST mode;
* no arrival that was taken before ``CTRL.STOP`` was set is held back by it (``CTRL.STOP`` only closes ``rx_ready``, so the drain procedure below loses nothing);
* the target slice has a dispatch credit;
* a tag is free in the macro that the host read does not use.

Completion
~~~~~~~~~~

``cpl_ready`` is a register output, high whenever the core is ready. Completions are never held beyond the port.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - C1
     - completion input register
   * - C2
     - at-host lookup, at-host bit cleared, tag-map read address, result register
   * - C3
     - slice and bucket from the tag map, completion register to the slices, tag freed

The tag map is read for every completion, so the 512-bit at-host lookup only feeds registers. A tag is marked at the host one cycle after the host handshake takes it, so a completion offered in the same cycle as that handshake is dropped. A completion whose tag is not at the host is dropped. It increments the saturating 16-bit count ``DROP_COUNT`` and sets the sticky bit ``DROP``. The tag returns to the free vector only after its tag-map entry has been read.

Host output
~~~~~~~~~~~

The host output buffer has ``HOST_ENTRIES`` = 4 entries after T3. A descriptor read is started only when a registered count shows a free entry for its data, counting reads in flight. A single-port macro's read data lasts for one cycle, so no read is started without a place for its data. A tag is marked at the host when the host handshake takes it.

The merge picks, in this order: a fast entry (fixed priority slice 0 to 3), then a slow entry (round robin over the slices).

Reset and initialisation
------------------------

Each reset pin is synchronized in its own domain by a two-flop synchronizer, and every other flop takes its reset synchronously. ASAP7's scan flop has no asynchronous reset, so every flop stays scannable with no reset bypass. Each reset must be held low for at least three cycles of its own clock. A port closes within four cycles after its reset pin falls (two synchronizer stages, the stretched reset register and the port's own register), and a transfer that it takes before then is processed as usual and then discarded with the rest of the state. Writes to read-only registers complete without error or effect.

The top stretches the synchronized core reset to at least eight cycles. The slices' ``rst_n`` comes from the same stretched reset, so every slice is in reset, and its old outputs have cleared, before the top leaves reset. While the synchronized ``mbist_mode`` is high the functional logic of both levels is held in reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Core domain
     - APB domain
   * - ``rst_n`` low alone
     - All operations and tags are discarded. ``rx_ready``, ``cpl_ready`` and ``host_valid`` are low. After release the slices clear their counters and the ports open once all four report ``init_done``.
     - Keeps running. ``STATUS.CORE_RESET`` reads 1. Writes to registers that act on the core complete with ``apb_pslverr`` and no effect.
   * - ``presetn`` low alone
     - Keeps running. ``CTRL.STOP`` returns to 0, so arrivals resume. A BIST run in progress continues.
     - Registers return to their reset values. The first access waits until the synchronized reset has been released, the core side has followed the cleared toggles and the first count word has crossed.

A core reset discards every outstanding operation, but the host may still hold their tags. The completion source must therefore be reset with the core, or drained first. To drain: set ``CTRL.STOP``, wait until ``OUTSTANDING`` reads 0, then reset. A stale completion whose tag has not been allocated again is dropped by the at-host check.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every level and toggle that crosses between ``clk`` and ``pclk`` goes through ``aou_sync``, a two-flop synchronizer, and every crossing is bounded by ``set_max_delay`` in the constraints. The counts cross as one word with a handshake.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - ``CTRL.STOP``, ``mbist_mode`` pin
     - to ``clk``
     - level
   * - BIST start, sticky clear
     - ``pclk`` to ``clk``
     - toggle
   * - APB reset state (from the ``presetn`` pin)
     - to ``clk``
     - level
   * - core reset state (from the ``rst_n`` pin), core ready, ``DROP``, ``UNDERFLOW``, BIST busy, done and 19 fail bits
     - ``clk`` to ``pclk``
     - level
   * - ``mbist_mode`` pin (for ``STATUS.MBIST_MODE``)
     - to ``pclk``
     - level
   * - echoes of the BIST start and the sticky clears
     - ``clk`` to ``pclk``
     - level, three stages
   * - count word: ``OUTSTANDING``, ``DROP_COUNT`` and the applied ``CTRL.STOP``
     - ``clk`` to ``pclk``
     - held word, captured when the synchronized count toggle differs from the acknowledgement
   * - count acknowledgement
     - ``pclk`` to ``clk``
     - level

The core loads the count word and flips the count toggle only when the synchronized acknowledgement equals the toggle, that is after the APB side has captured the previous word. The word is therefore held from at least one ``pclk`` cycle before its capture until the capture, and every value read is one that the counts held. The handshake is reset only by the APB reset, on both sides, and a core reset changes the counts behind it, so the next word carries the cleared counts whole. The stop bit of the word is the synchronized ``CTRL.STOP`` one cycle late, when ``OUTSTANDING`` already holds every arrival taken while ``rx_ready`` was open. ``OUTSTANDING`` is the tags in use plus the arrivals held in the receive stage.

A write that acts on the core is held with wait states until its effect shows in the ``pclk`` domain. A ``CTRL`` write waits for a count word whose stop bit equals the written ``STOP``. A ``STATUS`` write waits for the echoes of its clears. The echo of a toggle is the receiver's last-seen register, which flips at the ``clk`` edge where the command acts on the core and its status, and it passes a third stage in the ``pclk`` domain, so that it is never seen before that status. A BIST start is not held, because the APB side hides ``DONE`` and the fail bits itself from the start until the echo returns.

A toggle receiver follows its input without acting while either domain is in reset, so it sees no edge when either side leaves reset. The reset states are synchronized from the reset pins directly, so the receiver learns of a reset before the sender's toggle flop is cleared. The APB reset state seen in the ``clk`` domain is held for four more cycles after its synchronizer releases it, because a toggle flop cleared at the sender's third ``pclk`` edge would otherwise race the receiver's release when ``presetn`` is held for the minimum of three cycles.

Memory BIST
-----------

One March controller at the top, in the core domain, tests all 19 macros in parallel at the core clock. It broadcasts a registered 14-bit command to its three local collars and, on ``mbist_cmd``, to the slices, where it is registered again at the port. Each collar drives its macro's pins from the command while ``mbist_mode`` is high, compares its own read data with the expected pattern one cycle after the read, and keeps a sticky fail bit.

.. list-table::
   :header-rows: 1

   * - Bits of ``mbist_cmd``
     - Field
     - Values
   * - ``[1:0]``
     - operation
     - 0 idle, 1 write, 2 read and compare, 3 clear the fail bits
   * - ``[9:2]``
     - address
     - 0 to 255
   * - ``[11:10]``
     - pattern (write data or expected data)
     - 0 all zeros, 1 all ones, 2 ones on even bits, 3 ones on odd bits
   * - ``[13:12]``
     - write mask
     - 0 all bits, 1 even bits only, 2 odd bits only

A register-file collar acts only when address bit 7 is zero. A descriptor-macro collar, whose macro has no mask, acts only when the mask field is zero. The algorithm is March C- over 256 addresses, then four mask elements over 128 addresses:

.. code-block:: text

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
   up(w1 even); up(r even, w0 odd); up(r even, w0); up(r0)

One operation is issued per cycle. The first six elements take 10 x 256 cycles and the mask elements 6 x 128, about 3,330 cycles with the start and drain, within the 10,000-cycle limit. The mask elements catch a mask bit that writes when it should not, which March C- with full-word writes cannot see. BIST is started by ``MBIST_CTRL.START`` or a rising edge on ``mbist_start``, and requires ``mbist_mode`` high. A start while ``BUSY`` is 1 is ignored. From the edge that takes a start until the controller has taken it, the APB side shows ``BUSY`` and neither ``DONE`` nor any fail bit, and holds ``mbist_done`` and ``mbist_fail`` low. The 19 fail bits, busy and done are readable in ``MBIST_STATUS`` and ``MBIST_FAIL``, and the pins ``mbist_done`` and ``mbist_fail`` show the summary.

A run that loses ``mbist_mode`` before ``DONE`` is abandoned. The controller returns to idle within four cycles of the pin's fall, ``BUSY`` falls and ``DONE`` stays 0. The fail bits keep what the run had found by then, and the macros' contents are undefined. The slices clear their counters and the ports open as after any BIST exit. A new run needs ``mbist_mode`` high again and a new start, which clears ``DONE`` and the fail bits.

Scan
----

Every flop is on a scan chain, collars included. Chains are built per clock domain and stitched by location, at most 800 flops a chain (planned 600). No chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Pins
     - Length (flops)
   * - ``aou_slice``
     - 6, core clock
     - ``scan_in[5:0]``, ``scan_out[5:0]``
     - 663 each (3,978)
   * - ``aou``
     - 24 slice chains, 6 core-clock chains, 1 APB-clock chain
     - ``scan_in[30:0]``, ``scan_out[30:0]``
     - slice chains 663, core-clock chains 459 or 460 (2,755), APB-clock chain 126

The lengths are those of the frozen RTL, from the stitcher's report (``scan_chains.rpt``) of each level's build.

Top bits ``[6s+5:6s]`` connect to slice *s*, bits ``[29:24]`` are the top's core-clock chains and bit 30 its APB-clock chain. Clock gates take their test enable from ``scan_en``, so they are open during shift, while capture uses and tests the functional enables. ``test_mode`` keeps ``mbist_mode`` low inside the design.

Memories and wrappers
---------------------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Wrapper
     - Use
   * - ``fakeram_256x128``
     - 2
     - ``aou_ram_256x128``
     - descriptor store
   * - ``fakeregfile_128x64``
     - 1 + 16
     - ``aou_rf_128x64``
     - tag map, counter banks

The macro instances are named so that the BIST fail bits and the scan pin map can refer to them. In the top they are ``u_desc_ram_0``, ``u_desc_ram_1`` and ``u_tag_map`` (fail bits 0, 1 and 2), and in a slice ``u_bank_0`` to ``u_bank_3`` (fail bits 0 to 3 of the slice). Each of these is a wrapper instance whose macro is ``u_macro``.

Each wrapper holds its macro's BIST collar and the clock gates of its clock pins. ``rclk`` is gated by the read enable, ``wclk`` by the write enable and ``clk`` by the chip enable, because each clock edge costs about 1.3 pJ in the macros' Liberty views. Each gate's enable also includes the synchronous reset. Clock gates (``aou_clock_gate``, the ASAP7 ICG cell) and synchronizers (``aou_sync``) have wrappers too.

The project writes its own simulation models of both macros, because the kit's register-file model has the wrong ports. The register file reads on ``rclk`` when ``ren_in`` is high and writes the bits whose ``wmask_in`` is high on ``wclk`` when ``wen_in`` is high. A read and a write of the same word at the same edge return the old word. The RAM reads or writes on ``clk`` when ``ce_in`` is high. A write replaces the word and leaves ``rd_out`` undefined. Read data stays until the next clocked operation. For the bench, both models can inject one fault, chosen by the variables of package ``aou_fault_pkg``: a model whose instance path contains both ``fault_scope`` and ``fault_macro`` applies ``fault_kind`` (stuck-at-0 or stuck-at-1 on data bit ``fault_bit``, or, for the register file, mask bit ``fault_bit`` that always writes). The macros' Liberty views are typical only, so every timing figure that involves a macro is an estimate.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - Held pins
   * - ``func``
     - 0.909 ns
     - 10 ns
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_mode`` 0
   * - ``bist``
     - 0.909 ns
     - 10 ns
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_mode`` 1
   * - ``capture``
     - 0.909 ns
     - 10 ns
     - ``test_mode`` 1, ``scan_en`` 0, ``mbist_mode`` 0
   * - ``shift``
     - 5 ns
     - 5 ns
     - ``test_mode`` 1, ``scan_en`` 1, ``mbist_mode`` 0

The clock enters on the south edge below the central column. The top's tree runs up the column and branches to the four slice clock pins near the middle of each slice's inner edge. Inside a slice the macro clock pins hang on the register tree. About 250 ps is planned inside a slice and 200 ps from the top pin to a slice pin, with the top's own flops and macros balanced to the same arrival. The limits are 600 ps of insertion delay from the top clock pin to every flop and macro clock pin, and 100 ps of skew, across both levels.

Partition budgets
~~~~~~~~~~~~~~~~~

Both ends of every top-to-slice net are registers. A path from a top register to a slice register has 909 - 27 = 882 ps after uncertainty, and up to 100 ps of skew between the levels leaves 782 ps for both sides. The slice side is a port register and takes 150 ps (input pin to register, including setup). Its output side is a register driving the port and takes 150 ps. The rest, 632 ps, is the top's. In the slice's constraints the port delays are therefore 909 - 150 = 759 ps before the 27 ps uncertainty.

Size
----

The plan estimated 26,000 cells for each slice, 16,000 for the top's own logic and about 120,000 in all. These were estimates made before the RTL. The sizing parameter ``WAIT_DEPTH`` stands at 48, the top of its accepted range, and every depth in the range gives fewer cells than the slice's estimate (``runs/first_synthesis.rst``). The planned size is therefore corrected to what the design synthesizes to. Nothing was added to reach the first estimates and nothing was removed to meet the corrected ones.

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Planned size
     - Cell ceiling in sign-off
   * - ``aou_slice``
     - 26,000
     - about 20,200
     - 40,400
   * - ``aou`` (own cells)
     - 16,000
     - about 18,000
     - 32,000
   * - Block (four slices and the top)
     - about 120,000
     - about 98,800
     -

The cell ceiling in each level's locked limits is twice its planned size (the top's 32,000 covers 16,000 to 18,000). It bounds growth and does not restate the planned size. The cell counts of each sign-off run are in the README.

Floorplan
---------

The die is a rectangle of about 2:1. Slices 0 and 1 stand on the west and slices 2 and 3 (mirrored, MY) on the east of a central column that holds the top's logic and its three macros. Every slice faces the column with its port edge. Channels between partitions, and between a partition and the column, are plain and at most 12 um wide (planned 10 um).

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - Derivation
   * - Slice
     - about 118 x 75 um
     - 26,000 cells at 0.14 um2 and four 8.36 x 33.6 um macros, at 54% utilization, 8,800 um2
   * - Central column
     - about 62 x 160 um
     - 16,000 cells, two 16.72 x 84 um and one 8.36 x 33.6 um macro, at 54%, 9,900 um2
   * - Die
     - about 320 x 160 um
     - two slices and a channel on each side of the column

The estimates above set the plan. The outline was derived from the first routed pass and frozen with the RTL, so that the routed partitions stand at 54%, as described in :doc:`physical`.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Item
     - Size
   * - Slice
     - 114.048 x 75.6 um (core 113.184 x 74.52 um)
   * - Central column
     - 66.96 x 162.0 um
   * - Channels
     - 10.152 um (vertical), 10.224 um (horizontal)
   * - Die
     - 315.36 x 162.0 um, 51,088 um2 (1.95:1)

The slice cannot be lower than about 70 um, because its banks stand two high, so the die comes to 1.95:1 rather than exactly 2:1.

RTL freeze
~~~~~~~~~~

The RTL is frozen from the commit that wrote this section. The last changes before the freeze came from the first full pass: the slice's valid and credit inputs are registered before the run gate (``runs/slice_ports.rst``). After the freeze an RTL change needs a reason from a report, a review finding or a failing test, named in its commit and in the run record that follows it.

The receive pins sit on the west edge in the channel between slices 0 and 1, and the host and completion pins on the east edge between slices 2 and 3, both at mid-height, on M4 and M6 at one or two tracks' pitch. APB, BIST, scan, clock and reset pins sit on the south edge below the column. The descriptor macros stand side by side in the upper half of the column with their pin edges facing a logic strip between them (west MY, east R0). The tag map, the completion path, the BIST controller and the APB block sit in the lower half, the APB block nearest the south pins. Inside a slice the four counter banks stand in two facing pairs (MY and R0), each pair sharing one strip of forwarding logic and collars between its pin edges. The wait buffer lies between the banks and the port edge. Macros are placed R0 or MY only.

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power at the top. The slice's grid ends in M6 straps, which the top joins through M7. The static IR-drop limit of 3% is shared as 1% inside a slice and 2% at the top, with 1.2 mW for each 128x64 and 2.5 mW for each 256x128 macro.
