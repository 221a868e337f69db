Model checking
==============

The ordering rule of :doc:`specification` is checked by two Murphi models in ``model/``, explored exhaustively by Rumur. ``aou_messages.m`` holds the messages between the top, the slices and the host. ``aou_slice_pipeline.m`` holds one slice clock by clock, with its counter banks, forward registers, bank arbitration, arrival queue, wait buffer, issue queue and credits. Both were written from the specification, without reference to the RTL.

Neither model found a counterexample to the specification. Their writer had to decide some points that the specification leaves open. These are listed under Decisions, and the first of them must be added to the specification.

Message model
-------------

Each message is taken in one step, and the steps of different agents interleave in every order. Channels keep their order, but the dispatch and completion channels into a slice are independent, so a completion may pass an arrival on its way to the counter or follow it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Agent
     - Contents
   * - Top
     - Free vector, tag map, descriptor store, at-host vector, dispatch credits per slice, fast and slow merge queues per slice, merge (fast entries first, by slice number, then slow entries round robin), read-tag register, host output buffer, completion check.
   * - Slice
     - Counters, dispatch channel (the port register and the arrival queue), wait buffer in age order, issue queue, fast and slow credits, issued-tag register.
   * - Host
     - Takes the head of the output buffer at any time, and completes the tags it holds in any order through an in-order completion channel.
   * - Misbehaving host
     - With ``BAD_HOST`` set, completions of any tag at any time replace the host's own. Each is checked at once, so a duplicate can reach the top before the completion that it copies. This covers completions of free tags, of tags that are waiting, merging or in the output buffer, and duplicates of completed or reused tags.

Any message that its receiver does not expect stops the run with an error: a completion of a tag that is not at the host while the host behaves, a completion that finds its counter at zero, a wake that finds no waiter, an issued tag that is free, a merge-queue entry without room, and a credit above its maximum.

Slice pipeline model
--------------------

One Murphi rule is one clock edge. The rule takes the inputs of the cycle (at most one dispatch, one completion, and whether the top's read-tag register takes a fast or a slow merge entry) and moves every register of the slice and of the top around it. The stages are those of the specification:

* S1: dispatch, completion and the two credit inputs are registered at the port.
* S2: the completion always proceeds. The arrival queue head, or a new dispatch when the queue is empty, proceeds if its bank differs from the completion's, and otherwise waits in the queue. A new dispatch joins the queue whenever the queue is not empty. Each bank with an update takes its read row.
* S3: the lane is taken from the forward register when it holds the same row and lane, and otherwise from the word read at the last edge. The counter is incremented or decremented, written back under a one-lane mask, and copied into the forward register. A read at the same edge as a write of the same row returns the old word.
* S4 and S5: a waiting arrival enters the wait buffer, a wake removes the oldest entry of its bucket, and issued tags go to the issue queue or, on the fast path, straight to the issued-tag register. The issue queue head uses the bus when no fast tag does and a slow credit is held.

The design registers woken waiters and non-fast arrivals once more before they enter the issue queue (see Issue queue in :doc:`specification`), where the model writes them at S4. That register delays both kinds by one cycle alike, keeps the woken waiter first and takes no credit, so it was reasoned to leave the model's results unchanged. The model itself does not contain it.

The top around the slice registers the issued tag in T1 (which returns the dispatch credit), keeps the fast and slow merge queues, and returns a merge credit when its read-tag register takes an entry, fast entries first. Completions are sent for tags that the read-tag register has taken, at any later cycle, which includes round trips shorter than the real host can make. The top frees a tag in the cycle in which it sends the tag's completion, and does not allocate it again in that cycle.

Sizes
-----

The models are at the smallest sizes at which requests collide. Four tags are the fewest with which a wait-buffer enqueue and a wake meet in one cycle (a holder and a waiter in one bucket, a holder and an arrival in another).

.. list-table::
   :header-rows: 1

   * - Parameter
     - Design
     - Message model
     - Pipeline model
   * - Slices
     - 4
     - 2
     - 1
   * - Buckets
     - 4,096 per slice
     - 3 (two in slice 0, one in slice 1)
     - 4 used of 8 (see below)
   * - Banks, rows, lanes
     - 4, 128, 8
     - not modeled
     - 2, 2, 2
   * - Tags
     - 512
     - 4
     - 4
   * - ``WAIT_DEPTH`` (arrival queue, wait buffer, issue queue, dispatch credits)
     - 32
     - 2
     - 2
   * - ``FAST_ENTRIES``
     - 8
     - 1
     - 2
   * - ``SLOW_ENTRIES``
     - 4
     - 1
     - 1
   * - ``HOST_ENTRIES``
     - 4
     - 2
     - not modeled
   * - Counter
     - 8 bits
     - 0 to 255
     - 0 to 255

In the pipeline model arrivals use four counters: lanes 0 and 1 of row 0 and lane 0 of row 1 in bank 0, so that updates of one lane, of two lanes of one row and of two rows of one bank meet in consecutive cycles, and lane 0 of row 0 in bank 1, so that an arrival and a completion update different banks in one cycle. With all eight counters in use the run did not finish in 15 minutes.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Property
     - Check
     - Models
   * - Ownership: at most one operation of a bucket issued and not completed, counting completions on their way to the counter
     - Invariant. The message model also checks the at-host vector pairwise.
     - both
   * - Data: the host gets the descriptor of the operation that was dispatched with the tag
     - Assertion at the host handshake against the tag map and the bucket's dispatch order. Invariant that every allocated tag is in exactly one place and a free tag in none.
     - message (tag places in both)
   * - Order: oldest first in each bucket
     - Assertion against a record of each bucket's dispatch order, at the host handshake (messages) and at the issued-tag register (pipeline).
     - both
   * - Counts: each counter equals the operations of its bucket admitted and not completed
     - Invariant. In the pipeline model the macro word is compared, and completions still in S1 and S2 count as not completed.
     - both
   * - No loss
     - Deadlock detection (stuttering), and a liveness property that from every state the unit can return to no outstanding operation.
     - both
   * - Credits never negative or above their maxima
     - Assertions at every increment, range checks at every decrement, and invariants that dispatch, fast and slow credits are conserved.
     - both
   * - No overflow
     - Assertions on every queue (arrival queue, wait buffer, issue queue, merge queues, completion channel), on the counter at ``WAIT_DEPTH + 1`` and at 255.
     - both
   * - One update per bank and cycle, forward register equal to the last write, age matrix orders every pair
     - Error and invariants.
     - pipeline

Rumur stops with an error on any read of an undefined value, so a stage that uses a register that no earlier stage loaded is also reported. Idle fields (free slots, empty queue entries, invalid registers, the read data of a bank that was not read) are undefined.

Decisions
---------

The specification leaves these points open. The models take the choice shown.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Choice
   * - Issue queue writes per cycle
     - Two. A wake (bank of the completion) and an arrival that finds zero without taking the fast path (another bank) reach S4 in the same cycle, and the pipeline model reaches this case. The woken waiter is written first. The specification must state that the issue queue takes two entries a cycle.
   * - Fast credit test
     - On the registered count in S4. A credit returned on ``iss_fast_credit`` is registered at the port and counted at the next edge.
   * - Forward register lifetime
     - Valid only for the cycle after a write of its bank. A run in which it stays valid until the next write also passed.
   * - Completion that finds zero
     - Writes neither the counter nor the forward register. The models treat it as an error, because the at-host check must prevent it.
   * - Wait-buffer slot
     - The lowest slot free at the start of the cycle. A slot freed by a wake is reused from the next cycle. The new entry is younger than every valid entry.
   * - Waited in the arrival queue
     - An arrival that entered the queue has waited, even if it leaves in the next cycle.
   * - Issue queue
     - The head is taken from the contents at the start of the cycle. An empty queue is not bypassed.
   * - Dispatch credit return
     - At the edge at which T1 takes the issued tag.
   * - Fast path in the message model
     - An arrival that finds zero and holds a fast credit may take either path, because the message model does not know whether it waited in the arrival queue.

Results
-------

The runs below were made with ``make model`` on the build host with two threads.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``aou_messages``
     - 418,880
     - 2,471,928
     - 41 s
     - no error
   * - ``aou_messages`` with ``BAD_HOST``
     - 302,736
     - 2,911,560
     - 43 s
     - no error
   * - ``aou_slice_pipeline``
     - 189,443
     - 1,005,967
     - 99 s
     - no error

Cover properties show that the collisions occur. Every one was reached, for example a wake that passes over a younger waiter of its bucket, an arrival dispatched while a completion of its bucket is on its way, a fast entry merged ahead of a waiting slow entry and a slice out of dispatch credit (message model), and in the pipeline model a wait-buffer enqueue and a wake in one cycle (180 times), two issue-queue writes in one cycle (84), a full wait buffer, a dispatch and a queued arrival stalled by a completion in their bank, an arrival that found zero without a fast credit, and a read and a write of one row at one edge in the same lane, in another lane, and of another row.

To show that the checks can fail, broken copies of the models were run once by hand. The copies are not kept. Each was caught, in the number of states shown (one thread, so the trace is a shortest one).

.. list-table::
   :header-rows: 1
   :widths: 40 44 16

   * - Broken copy
     - Reported
     - States
   * - Pipeline: forward register never used
     - counter equals admitted minus completed
     - 61
   * - Pipeline: counter write of the whole word read in S3
     - counter equals admitted minus completed
     - 63
   * - Pipeline: arrival ignores the completion's bank
     - two updates of one bank in one cycle
     - 10,449
   * - Pipeline: wake takes the youngest waiter
     - issued tag overtook an older operation
     - 40,281
   * - Pipeline: no wake
     - deadlock
     - 40,281
   * - Pipeline: new dispatch tried ahead of the arrival queue head
     - issued tag overtook an older operation
     - 44,919
   * - Messages, misbehaving host: completion taken for any allocated tag
     - counter equals admitted minus completed
     - 9
   * - Messages, misbehaving host: at-host bit set at the descriptor read
     - an allocated tag is in exactly one place
     - 182
   * - Messages: wake takes the youngest waiter
     - operation overtook an older one of its bucket
     - 51,622
   * - Messages: dispatch credit returned when an arrival enters the issue queue
     - dispatch credits cover every unissued operation
     - 8
   * - Messages: fast path without a fast credit
     - write of an out-of-range value into the fast credit
     - 177
   * - Messages: no wake
     - deadlock
     - 290,789

Test cases
----------

Each trace of a broken copy, and each collision that only a cover shows, is a case that the testbench must include. They are given at the slice's ports. A completion meets in S2 an arrival that was accepted one cycle after it at the unit's ports. Lines that differ in address bit 12 differ only in lane, bit 15 only in row, bit 10 only in bank, and lines that differ in both bits 8 and 22 share a bucket.

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - Case
     - Stimulus
     - Expected
   * - M1
     - Two arrivals of one idle bucket in consecutive cycles.
     - The first issues on the fast path and the second waits. The second issues only after the first completes.
   * - M2
     - Arrivals to lane 0 and then lane 1 of one row in consecutive cycles, then a third arrival to lane 0 while the first is at the host.
     - The first two issue. The third waits until the first completes.
   * - M3
     - An operation of bucket A at the host. Its completion and an arrival to bucket A, or to another bucket of the same bank, meet in S2.
     - The completion updates first. The arrival goes through the arrival queue and leaves with ``iss_fast`` low.
   * - M4
     - Three arrivals to one bucket. The first is completed, then the second.
     - The second issues after the first completion and the third after the second. Neither is lost.
   * - M5
     - An arrival to bucket A held in the arrival queue by a completion in its bank, and a second arrival to bucket A dispatched in the next cycle.
     - The first arrival reaches the counter first and issues first.
   * - M6
     - A waiter of bucket A in bank 0 and a held bucket B in bank 1. The completion of A's holder and a new arrival to B reach S3 in one cycle.
     - The waiter of A issues, and the arrival to B waits in the wait buffer.
   * - M7
     - A completion that wakes a waiter in bank 0, and an arrival from the arrival queue that finds zero in bank 1, in the same S3 cycle.
     - Both issue through the issue queue, the woken waiter first. Neither is lost.
   * - M8
     - The host stops taking operations until the fast credits are used up, then an arrival to an idle bucket.
     - The arrival issues with ``iss_fast`` low and reaches the host once the host resumes.
   * - M9
     - ``WAIT_DEPTH`` waiters in one slice, then more arrivals to that slice.
     - The receive port holds the next arrival of that slice until an issued tag of the slice reaches T1.
   * - M10
     - With every other tag in use, a completion of bucket A on its way to the slice and its tag allocated again at once to a new arrival of bucket A.
     - The new arrival issues only after the completion has reached the counter, and the order within A holds.
   * - M11
     - Completions of a free tag, of a waiting tag, of a tag in a merge queue, of a tag in the host output buffer, and of a completed tag that is reused and again at the host.
     - Every completion of a tag not at the host is dropped and no counter changes. The completion of a reused tag at the host completes the new operation.

Limits
------

The models leave out the counter clear, both resets, BIST mode and scan. They also leave out the descriptor store's choice of macro, the two-entry receive stage and the order of arrivals behind a held one, the host output buffer's registered count, APB and the ``DROP_COUNT`` and ``OUTSTANDING`` counters. The message model has no cycle timing, so the top's own pipelines (R1 and R2, C1 to C3, T1 to T3) are not checked clock by clock. The pipeline model has one slice. Cases that need more entries than the sizes above, such as three waiters of one bucket in a full wait buffer, are not explored.

No loss is checked as the ability to return to an idle unit from every state, not as progress under fair scheduling. The fast path has fixed priority on the ``iss_`` bus and in the merge, so while fast tags arrive in every cycle a woken waiter in the issue queue or a slow merge queue can be passed over without bound. This cannot occur at four tags, because the round trip of the tags in use leaves idle cycles. In the design it is bounded only by the idle receive cycles that the 1.0 G operations per second limit of the NIC leaves at 1.1 GHz, one in eleven on average. Latency and throughput are not checked.

Running
-------

``make model`` generates each verifier with ``rumur --threads 2``, compiles it with ``cc -O2 -mcx16``, and runs the three verifiers one after another under a limit of five minutes each. The misbehaving-host run is the message model with ``BAD_HOST`` set by ``sed``. The target fails on any error, deadlock, liveness failure, cover that is never reached, or time-out, and when a log lacks Rumur's ``No error found``. Logs are in ``build/model/``. The target is not part of CI.
