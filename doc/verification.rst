Verification
============

The unit is verified at its ports by a self-checking testbench, ``aou_tb``, written from :doc:`specification` and :doc:`interface` without reference to the RTL. A second testbench, ``aou_slice_tb``, drives one slice at its own ports (see Slice bench below). The design stands once as ``dut``. The bench drives the receive, host, completion, APB and BIST pins, and a transaction-level reference model (package ``aou_ref_model``, class ``ref_model``) predicts what the ports must show. The bench has twelve runs, selected by ``+test=NAME``. Each run ends with ``BENCH PASS`` as its last line, or with ``BENCH FAIL`` after the errors it found. A short four-state simulation under Icarus checks that no control output is unknown after reset.

Building and running
--------------------

The bench is built by Verilator from the project's root. The build outputs go to ``build/tb``.

.. code-block:: sh

   verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module aou_tb -Mdir build/tb/obj \
       rtl/common/aou_pkg.sv tb/aou_fault_pkg.sv \
       rtl/common/aou_clock_gate.sv rtl/common/aou_ram_256x128.sv \
       rtl/common/aou_rf_128x64.sv rtl/common/aou_sync.sv \
       rtl/slice/*.sv rtl/top/*.sv rtl/macros/*.v \
       $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
       model/aou_ref_model.sv tb/aou_tb.sv
   build/tb/obj/Vaou_tb +test=workload +period_ns=0.909

``+period_ns`` sets the core clock period (default 0.909 ns). ``+seed=N`` (default 1) changes the bench's own random sequence, which does not depend on the simulator. ``pclk`` always runs at 10 ns, offset from ``clk`` so that the two clocks drift against each other. The four-state check is run by ``scripts/xcheck.sh``.

The bench
---------

Port timing
~~~~~~~~~~~

Every core-side input is changed at the falling edge of ``clk``. A transfer is counted for the cycle whose rising edge sees valid and ready both high, so the bench judges values that are stable for that edge and needs no knowledge of the design's internal timing. The APB master works the same way on ``pclk``. Outputs are not judged until each reset has been low for several cycles, because gate-level runs start every flop and memory at a random value.

The host model takes every issued operation and returns its tag on the completion port after a delay drawn from a range that each run sets. Completions that are due in the same cycle wait in a queue, one is offered each cycle, and they are offered in due order, so tags complete out of issue order. Runs may also hold tags, inject tags of their own choosing, or return a tag in the very cycle in which the host takes it.

Every descriptor carries a serial number in bits ``[127:96]``, so a descriptor is never offered twice and a corrupted or duplicated one is recognised.

Reference model
~~~~~~~~~~~~~~~

The model hashes each target address as the specification states and keeps, for every one of the 16,384 buckets, a FIFO of operations that were accepted and not yet issued, the operation at the host and a count of operations accepted and not completed. It checks each event at the ports as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Event
     - Check
   * - Arrival accepted
     - At most 514 operations are accepted and not completed (512 tags and two receive entries). A bucket holds at most ``WAIT_DEPTH`` + 3 such operations. A slice holds at most ``WAIT_DEPTH`` + ``FAST_ENTRIES`` + ``SLOW_ENTRIES`` + ``HOST_ENTRIES`` + 6 operations that have not reached the host.
   * - Host transfer
     - The descriptor is the oldest waiting one of its bucket, unchanged. No other operation of the bucket is at the host, and the previous one completed in an earlier cycle. The tag is held by no operation at the host, and its last completion was at least eight cycles earlier.
   * - Completion accepted
     - Taken if the tag is at the host, otherwise counted as a drop. A completion in the cycle in which the host takes the same tag is a drop.
   * - Core reset or BIST entry
     - Every operation, tag and drop is discarded.

At the end of each run the bench stops the source, returns every held tag and waits until every accepted operation has been issued and completed. It then reads ``OUTSTANDING`` (0), ``STATUS`` (``READY`` set, ``UNDERFLOW`` clear, ``DROP`` as predicted) and ``DROP_COUNT`` (the predicted count).

Rules checked in every cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Rule
     - Check
   * - Ports closed
     - From the fifth rising edge of ``clk`` after ``rst_n`` falls or ``mbist_mode`` rises until the ports open, ``rx_ready``, ``cpl_ready`` and ``host_valid`` are low, because a port may close within four cycles. Transfers before then are not judged.
   * - Counter clear
     - After a core reset or BIST exit the ports open no sooner than 128 cycles after the release, and ``cpl_ready`` opens first or with ``rx_ready``.
   * - Completion port
     - Once open, ``cpl_ready`` stays high until the next core reset or BIST entry.
   * - Host port
     - An offer that is not taken stays, with the same descriptor and tag, until it is taken.
   * - Receive port stopped
     - No arrival is taken from 12 cycles after a write of ``CTRL.STOP`` completes until the write that clears it begins.
   * - APB reset
     - ``apb_pready`` is low from the fourth ``pclk`` cycle of ``presetn`` low.
   * - Latency
     - A qualifying operation reaches the host exactly 10 cycles after it was received (see below).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - Stimulus
     - Checks beyond the model and the rules
   * - ``workload``
     - Uniform 64-bit addresses. First 2,600 cycles at 0.91 arrivals a cycle with a host round trip of 200 to 320 cycles, then an arrival offered every cycle with a round trip of 450 to 570 cycles, which keeps about 500 operations outstanding. ``host_ready`` falls for 1 to 6 cycles about once in 400.
     - ``ops_per_kcycle`` at least 910, ``false_conflict_pct`` at most 3.99, ``latency_cycles`` at most 10 over at least 500 operations, at least 490 operations outstanding on average in the loaded window.
   * - ``hot``
     - 48 arrivals to one line, then 64 to eight lines of one bucket, then ``6 * WAIT_DEPTH`` arrivals to two buckets in every slice, so that wait-buffer entries are freed out of order and reused. Then 3,000 cycles in which half the arrivals go to 12 busy buckets spread over every slice and bank, with completions after 0 to 4 cycles, so that waiters wake in most cycles. Then D1 and the full wait buffer in every slice, the broken-run cases, the progress case and the admission-run case (see Forward progress).
     - Latency of the other arrivals (``wake_latency_cycles``) at most 10, at least 1,000 woken issues, every busy counter back at zero.
   * - ``bank``
     - 20 arrivals to one line in consecutive cycles with immediate completions, then four to one line in each of the 16 slice and bank pairs. The eight lanes of one row and eight rows of one lane back to back. Two counters of one bank with arrivals and completions in every alignment. Then 1,500 cycles of arrivals and completions all on bank 0 of slice 0.
     - Every touched counter back at zero. The forced bank traffic holds the receive port for at least 300 cycles. Slice 0 has all its credits afterwards.
   * - ``backpressure``
     - 1,500 cycles with ``host_ready`` high half the time, 30% gaps in ``rx_valid`` and 10% of offers withdrawn, then ``host_ready`` held low for 500 cycles, then toggling every cycle, then high 10% of the time. Then M8 (each arrival in a bucket of its own) and two issue-queue fills in every slice, and the full issue queue in slice 1. Then the stall-order case (Cases added after release 1.0).
     - While the host is held low, no operation leaves and the receive port closes within 400 cycles.
   * - ``exhaust``
     - 520 arrivals to different buckets with every tag held at the host, then one completion, then the rest in random order. A second completion of each of the 512 tags. Then the credit probe of slice 2.
     - Exactly 514 arrivals taken, 512 operations at the host with different tags, ``OUTSTANDING`` reads 514 (the two receive entries count), one completion admits exactly one more. Every second completion is dropped.
   * - ``completions``
     - Completions of a free tag, of the one tag held by a waiting operation (511 tags held at the host), of a completed tag, of a tag offered at the host port but not taken, and of a tag in the cycle in which the host takes it. 300 completions of free tags back to back. Then traffic with 20 idle tags thrown in.
     - Each is dropped. ``DROP_COUNT`` and ``STATUS.DROP`` follow, ``DROP`` clears by writing 1. The waiter stays until its bucket completes and then leaves with the last free tag.
   * - ``apb``
     - Every register after reset, address bits ``[1:0]``, seven unmapped addresses, writes to read-only registers, ``MBIST_CTRL.START`` outside BIST mode, back-to-back reads under traffic, ``CTRL.STOP`` under traffic. Then the ``DROP_COUNT`` saturation and ``UNDERFLOW`` clear cases (Cases added after release 1.0).
     - Reset values, wait states only on accepted writes to ``CTRL`` and ``STATUS`` and on the first access after an APB reset, ``apb_pslverr`` exactly where the interface states it, writes to read-only registers complete without error or effect, ``OUTSTANDING`` within the range the ports saw in the last 128 cycles, arrivals stop and resume with ``CTRL.STOP``, and when ``OUTSTANDING`` reads 0 under ``CTRL.STOP`` every accepted operation has completed.
   * - ``core_reset``
     - Traffic, one sticky clear, drain with ``CTRL.STOP`` until ``OUTSTANDING`` reads 0, then ``rst_n`` low for about 190 cycles with APB accesses during it. An arrival and a stale completion are offered from the first cycle after the release, and ``CTRL`` is written at once. Then traffic, a ``rst_n`` pulse of 3.2 cycles in mid-traffic with a stale completion of a tag that was at the host, more traffic and the credit probe of slice 1.
     - ``STATUS.CORE_RESET`` reads 1 and writes to ``CTRL`` and ``STATUS`` give ``apb_pslverr`` until ``READY``. ``CTRL.STOP`` survives the core reset. Each stale completion is dropped and counted from zero. When ``OUTSTANDING`` reads 0 under ``CTRL.STOP`` every accepted operation has completed.
   * - ``apb_reset``
     - Traffic, then ``presetn`` low for 4 ``pclk`` cycles in mid-traffic with ``DROP`` set and one sticky clear behind it, then with ``CTRL.STOP`` set and three sticky clears behind it, then for exactly three ``pclk`` cycles (from 0.05 ns after one edge to 0.1 ns after the third) with ``DROP`` set and one sticky clear behind it. An APB read of ``ID`` starts in the first ``pclk`` cycle after each release. Then the first-access write case in mid-traffic: ``presetn`` low for 3 or 4 ``pclk`` cycles and rising at one of six phases from 0.1 to 9.8 ns after an edge, then a write as the first access, with its setup phase beginning at the first, second or third ``pclk`` edge after the rise. For each of these edges, twelve trials write 1 to ``CTRL`` and twelve write 4 to ``STATUS`` with ``DROP`` set. Six more of each, for rises in the first half of a cycle, begin the setup phase at the falling edge in the cycle of the rise.
     - The first access waits for the synchronized reset and then returns ``ID``. ``DROP`` and ``DROP_COUNT`` survive, ``CTRL.STOP`` returns to 0 and arrivals resume, no traffic is lost. Every first-access write takes wait states, completes without ``apb_pslverr`` and has acted. After a ``CTRL`` write ``CTRL`` reads 1 and no arrival is taken from the completing edge until ``STOP`` is written back to 0, and after a ``STATUS`` write ``DROP`` reads 0 in the next access.
   * - ``mbist``
     - ``mbist_mode`` rises in mid-traffic. BIST is started by APB, then ``rst_n`` is pulsed with one start behind it. Further runs are started by the ``mbist_start`` pin, by APB with a core reset 500 cycles into the run, by APB with an APB reset 1,000 cycles into the run, by APB before an APB reset, and by APB before an APB reset of exactly three ``pclk`` cycles timed as in ``apb_reset``. Each toggle scheme (one toggle for both starts, or one per source) sees an odd count before at least one reset of each domain. Then fifteen runs are started by ``MBIST_CTRL.START`` as the first access after an APB reset, placed as in the first-access write case of ``apb_reset`` (three in the cycle of the rise, six from the first edge after it, three each from the second and third). Then ``mbist_mode`` falls and traffic runs with no core reset, followed by a zero probe of 64 buckets and the credit probe of slice 3. Then the abandoned-BIST case (Cases added after release 1.0).
     - ``STATUS.MBIST_MODE``, ``BUSY`` then ``DONE``, no fail bit, ``mbist_done`` high and ``mbist_fail`` low. ``MBIST_CTRL.START`` gives ``apb_pslverr`` while ``rst_n`` is low. A core reset clears ``BUSY`` and ``DONE``. No run starts by itself after either reset, and the run across the APB reset is not repeated. Each first-access start completes without ``apb_pslverr`` and begins a run, checked as in the BIST restart case. Every operation issues after BIST.
   * - ``mbist_faults``
     - One fault at a time in each of the 19 macros: data bit stuck at 0 or 1 in all 19, and a write-mask bit that always writes in the 17 register files. Then a run with no fault.
     - Exactly the macro's own ``MBIST_FAIL`` bit, ``MBIST_STATUS.FAIL`` and ``mbist_fail``. The clean run after the faults reports no fail bit.
   * - ``stress``
     - Six phases of 600 cycles with random mixes of hot and uniform lines, gaps, withdrawals, host readiness (30% to 100%) and completion delays (0 to 420 cycles), with idle tags thrown in.
     - ``OUTSTANDING`` within the range the ports saw, four times a phase.

Directed cases
~~~~~~~~~~~~~~

Directed cases run at the end of their run, after the random stimulus and a drain. Each offers its arrivals and completions for chosen cycles, checks that the ports took them in exactly those cycles, and holds every tag at the host until the case completes it. Lines that differ in address bit 12 differ only in lane, bit 15 only in row, and bit 10 only in bank. Lines that differ in bits 8 and 22 share a bucket. An arrival to an idle bucket must reach the host in exactly 10 cycles. A woken operation must reach the host within 40 cycles of the completion that frees it, which is the bench's own bound for an idle unit.

The cases M1 to M11 are the traces listed under test cases in :doc:`model_checking`, moved to the unit's ports. A completion reaches S2 four cycles after its transfer and an arrival three cycles after its own, so an arrival offered one cycle after a completion meets it in S2, and an arrival offered in the same cycle reaches S3 one cycle ahead of it.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Case
     - Run
     - Stimulus and check
   * - M1
     - ``bank``
     - Two arrivals to one idle bucket in consecutive cycles, in every slice. The first takes 10 cycles, the second waits until the first completes.
   * - M2
     - ``bank``
     - Lane 0 and lane 1 of one row in consecutive cycles, then lane 0 again. Both take 10 cycles. The third waits through the completion of lane 1 and issues after lane 0 completes.
   * - M3
     - ``bank``
     - A holder's completion, and one cycle later an arrival to the same bucket (another line) or to another lane of the same bank. The arrival issues, later than 10 cycles.
   * - M4
     - ``bank``
     - Three arrivals to one bucket. The second issues only after the first completes, the third only after the second.
   * - M5
     - ``bank``
     - A completion in bank B, an arrival to bucket A of bank B one cycle later and a second arrival to A one cycle after that. The first issues and the second waits for its completion.
   * - M6
     - ``bank``
     - A holder and a waiter of bucket A in bank 0, a held bucket B in bank 1. A's completion and a new arrival to B reach S3 in one cycle. The waiter issues, the arrival waits for B's completion.
   * - M7
     - ``bank``
     - As M6, with B's holder completed one cycle earlier, so an arrival to an idle bucket of bank 1 waits in the arrival queue and reaches S3 with A's completion. Both issue, later than 10 cycles, and the woken waiter reaches the host first.
   * - M8
     - ``backpressure``
     - ``host_ready`` low, 16 arrivals to idle buckets of one slice, then one more. None leaves while the host is stalled, all reach the host within 60 cycles once it resumes, and a later arrival to an idle bucket takes 10 cycles. In every slice.
   * - M9
     - ``exhaust``
     - ``WAIT_DEPTH`` + 8 arrivals to one bucket of slice 1. Exactly ``WAIT_DEPTH`` + 3 are taken. After the holder's completion in cycle *c* the next arrival is taken no earlier than *c* + 8 and within 60 cycles.
   * - M10
     - ``exhaust``
     - 511 tags at the host and the last one held by bucket A, two more arrivals to A waiting in the receive stage. A's completion, and a second completion of the same tag one cycle later, which is dropped. The first waiting arrival issues with the freed tag, the second waits through the release of another tag until the reused tag completes, and that completion is taken.
   * - M11
     - ``completions``
     - ``host_ready`` low and 12 operations in the merge queues and the host output buffer, then completions of all 512 tags. All are dropped, ``DROP_COUNT`` follows, and a second arrival to each of the 12 buckets still waits after the host resumes. The other completions of M11 are in the ``completions`` run above, and the reused tag in M10.
   * - Enqueue and wake
     - ``bank``
     - A holder at the host, then an arrival to its bucket and the holder's completion offered in the same cycle, so the completion's wake searches the wait-buffer entry written at the edge before. Also with the completion one cycle later, and with a second arrival behind. The woken arrival issues and the second waits for its completion. In every slice.
   * - D1
     - ``hot``
     - ``host_ready`` high and arrivals to new lines in 10 of every 11 cycles, half of them to slice 0. Twice, five completions on successive cycles wake five waiters in slice 0, one in each bank. Every arrival that met no busy bucket and no bank stall must reach the host in exactly 10 cycles, with at least 250 checked and 15 of them to slice 0 in the 60 cycles after the first wakes.
   * - Full wait buffer
     - ``hot``
     - Two holders in two banks of one slice, then ``WAIT_DEPTH`` arrivals to their buckets in turn, so that the slice holds exactly ``WAIT_DEPTH`` waiting operations and entry *i* of the wait buffer belongs to bucket *i* mod 2. In each of ``WAIT_DEPTH`` / 2 rounds the two holders complete in successive cycles and each wakes its oldest waiter, which becomes the next holder. The order of the two completions alternates by round and is reversed in a second pass, so every entry is woken once by the second of two successive wakes. Every waiter issues within 40 cycles of its wake, in order, and the next waiter of each bucket stays. In every slice.
   * - Issue-queue fill
     - ``backpressure``
     - A holder and a waiter in each of 40 buckets of one slice, spread over the four banks. With ``host_ready`` low, the 40 holders complete in 40 successive cycles. At most ``SLOW_ENTRIES`` + ``HOST_ENTRIES`` + 2 woken operations can leave the slice, so at least 30 stay in its issue queue. No operation leaves while the host is stalled, and all 40 reach the host, each once, within 140 cycles once it resumes. Two such rounds in every slice move the queue's start by 40 entries between them.
   * - Full issue queue
     - ``backpressure``
     - ``WAIT_DEPTH`` + 16 holders at the host in slice 1 and a waiter behind each of the first ``WAIT_DEPTH``. With ``host_ready`` low every waiter is woken, then arrivals behind the 16 extra holders take the credits that the merge returned, until the receive port closes with two of them in the receive stage. The others are woken, so the issue queue holds exactly ``WAIT_DEPTH`` operations and the merge holds no fast tag. In each of ``WAIT_DEPTH`` + 4 steps ``host_ready`` is high for one cycle, an arrival to the bucket of the operation that the host took joins the receive stage, and 40 cycles later the holder of the oldest waiting arrival completes. Each step therefore takes one operation out of the full queue and wakes one into it, so the head stands on every entry once. Exactly one operation is taken in each step, and every operation reaches the host once.
   * - D4
     - ``core_reset``
     - ``rst_n`` low for exactly three ``clk`` cycles in mid-traffic, starting 0.1 and 0.9 of a period after a rising edge, with ``rx_valid`` and ``cpl_valid`` high throughout. No transfer is taken while the ports are closed, both valids are high in every closed cycle, the ports stay closed for the counter clear, and an arrival and a stale completion are taken when they open. The stale completion is dropped.

The zero probe sends one arrival to each listed bucket after all traffic has completed, with no completions. Each must reach the host within 20 cycles, which shows that its counter is zero. The credit probe sends ``WAIT_DEPTH`` + 8 arrivals to one line of a slice with no completions. Exactly ``WAIT_DEPTH`` + 3 must be taken (one issued, ``WAIT_DEPTH`` waiting on credits, two in the receive stage), with one operation at the host and ``rx_ready`` low afterwards. The probe then completes each operation as it reaches the host while ``3 * WAIT_DEPTH`` more arrivals go to the same line, so the full wait buffer drains in order while every entry is reused.

Cases added after release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four cases were added as further phases of existing runs, each after the run's own stimulus and before its end checks.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Case
     - Run
     - Stimulus and check
   * - ``DROP_COUNT`` saturation
     - ``apb``
     - After a drain, 65,534 completions of idle tags, one a cycle, with ``DROP_COUNT`` read every 2,048 cycles. It then reads 0xFFFE, and a clear of ``STATUS.DROP`` leaves it there. One more drop brings it to 0xFFFF, and 400 more, with reads back to back, leave it at 0xFFFF with ``DROP`` set. A write of 0 to ``DROP_COUNT`` and a clear of ``DROP`` leave 0xFFFF, and the next drop sets ``DROP`` again. Every read lies between the model's count 48 drops before the read and its count after it, capped at 0xFFFF, and is no lower than the read before. The end checks read 0xFFFF.
   * - ``UNDERFLOW`` clear
     - ``apb``
     - With ``DROP`` set, three writes of 1 to ``STATUS.UNDERFLOW`` alone, a write of 0, a write of both sticky clears, and after one more drop a further ``UNDERFLOW`` clear. Every write completes without ``apb_pslverr``. ``UNDERFLOW`` reads 0 throughout, the ``UNDERFLOW`` clears leave ``DROP`` and ``DROP_COUNT`` unchanged, and only the write of both clears ``DROP``.
   * - Stall order
     - ``backpressure``
     - Three rounds of ``FAST_ENTRIES`` arrivals to idle buckets of every slice with ``host_ready`` low, so that all take the fast path. The slices arrive in the order 3, 2, 1, 0 repeated, then in blocks from slice 3 down, then shuffled. No operation leaves during the stall. Once the host resumes, the operations that passed the merge before the host output buffer filled leave first in arrival order, and there are at most ``HOST_ENTRIES`` + 2 of them. The rest must reach the host lowest slice first, and in arrival order within a slice.
   * - Abandoned BIST
     - ``mbist``
     - BIST mode and a start by APB with data bit 56 of bank 2 of slice 1 stuck at 1 (fail bit 9). After 1,000 cycles ``MBIST_STATUS`` shows ``BUSY`` and ``FAIL`` and ``MBIST_FAIL`` shows bit 9 alone. The fault is removed and ``mbist_mode`` falls. After four cycles and the status lag, ``BUSY`` and ``DONE`` read 0, ``FAIL`` and bit 9 stay, ``mbist_done`` is low, ``mbist_fail`` is high and ``MBIST_CTRL.START`` gives ``apb_pslverr``. The ports open after the counter clear, traffic runs on slice 1 bank 2 and elsewhere, and a zero probe of 64 buckets passes. Once the rest of the run would have ended, and again after ``mbist_mode`` rises with no start, ``DONE`` still reads 0 and bit 9 is kept. A new start then clears the fail bits and runs to ``DONE`` with none set, and traffic follows.

``STATUS.UNDERFLOW`` cannot be set from the ports of ``aou``, so only its clear and its staying at 0 are checked. Every run but ``mbist_faults`` reads ``STATUS`` in its end checks, and several runs read it after resets and BIST, always with ``UNDERFLOW`` expected clear. A slice pulses ``err_underflow`` only for a completion that finds its counter at zero. The top passes a completion to a slice only for a tag at the host, and that tag's operation incremented its counter in S3 before it could issue. The at-host bit is cleared by the first completion, so a second completion of the tag is dropped at C2. Every event that clears the counters (a core reset, BIST entry and exit) also clears the top's tag state, because the slices take their reset from the top's stretched core reset, which BIST mode also holds. Stale completions are therefore dropped at C2 and never reach a slice. The set path is covered by the slice bench (``underflow``).

Each case was seen to fail on a deliberate fault of its behaviour. The patches in ``tests/faults/`` apply with ``patch -p1`` to a copy of the sources, and ``tests/cases/bench_faults.sh [folder]`` builds a clean copy and one copy per patch, runs the affected run in each, and exits nonzero if the clean copy fails or a fault is not caught. It takes about 25 minutes with four threads and is not part of ``make ci``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 14 36

   * - Patch
     - Fault
     - Failing run
     - First error
   * - ``g1_drop_count``
     - ``DROP_COUNT`` wraps from 0xFFFF to 0
     - ``apb``
     - ``DROP_COUNT read 23, expected 65521 to 65535 and no less than the last read 65535``
   * - ``g1_underflow_clear``
     - a clear of ``UNDERFLOW`` also clears ``DROP``
     - ``apb``
     - ``STATUS read 0x00000001, expected 0x00000005 under mask 0x0000001f``
   * - ``g1_stall_order``
     - the merge gives slice 3 priority among fast entries
     - ``backpressure``
     - ``stall order, round 0: host transfer 5 was operation 8 of slice 3, expected operation 7 of slice 0``
   * - ``g1_bist_abandon``
     - the controller ignores the fall of ``mbist_mode`` and runs to ``DONE``
     - ``mbist``
     - ``MBIST_STATUS after mbist_mode fell in a run read 0x00000005, expected 0x00000004 under mask 0x00000007``

The saturation case needs more than 65,535 cycles of drops, so it sets the length of ``apb``. The times below are wall times of the RTL runs built by Verilator 5.046, each run on one thread, measured twice on a shared machine.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Run
     - Cycles before
     - Cycles after
     - Seconds before
     - Seconds after
   * - ``apb``
     - 4,062
     - 72,687
     - 0.4 to 0.5
     - 6.1 to 6.7
   * - ``backpressure``
     - 11,488
     - 12,148
     - 0.9 to 1.3
     - 1.0 to 1.1
   * - ``mbist``
     - 29,167
     - 38,133
     - 2.8 to 3.0
     - 3.5 to 4.7
   * - All twelve
     -
     -
     - 23.9 to 27.0
     - 29.9 to 33.1

Sign-off's own figure for the RTL simulation of the bench (``rtl_simulation_s``) went from 16.3 s in the release 1.0 sign-off to 24.9 s in a function check (``--only lock,design,bench,coverage,mutants``) with the new cases, which gave the same coverage (100% of lines and branches) and the same mutant results (29 of 30 drawn and 16 of 20 control mutants caught) as release 1.0.

Cases of the mended register and receive behaviour
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five cases cover the faults P1 to P4 of :doc:`design_review`. Each was run on the RTL of release 1.2 with this bench and fails there as the last column shows, except the count reads, which a simulation without delays cannot fail.

.. list-table::
   :header-rows: 1
   :widths: 14 10 46 30

   * - Case
     - Run
     - Stimulus and check
     - On the 1.2 RTL
   * - Drain
     - ``core_reset``
     - Eight pairs of arrivals, both of a pair on one line, one a cycle, with ``host_ready`` high and each tag completed 20 to 60 cycles after its host transfer. The offers start at every ``clk`` edge from 13 before to 2 after the edge that completes the ``CTRL.STOP`` write, and again from the end of its setup phase. An ``OUTSTANDING`` read starts in the next ``pclk`` cycle and repeats until it reads 0, then ``rst_n`` is low for four cycles. No transfer may follow the completing edge, and when the read gives 0 every arrival taken must have completed at the host.
     - 8 of 16 arrivals never reach the host, at every offset from -13 to +2
   * - BIST restart
     - ``mbist``
     - A run with a stuck bit ends with ``DONE`` and ``FAIL``, then a new start without the fault, once by ``MBIST_CTRL`` and once by ``mbist_start``. ``MBIST_STATUS`` read at once must show ``BUSY`` alone and ``MBIST_FAIL`` 0, and ``mbist_done`` and ``mbist_fail`` must stay low in every ``pclk`` cycle from the second edge after the start until the run can have ended.
     - ``mbist_done`` 1 one cycle after the start, and the read gives ``DONE`` and ``FAIL``
   * - Sticky clear
     - ``apb``
     - Five clears of ``DROP`` and ``UNDERFLOW`` in several combinations, each followed at once by a ``STATUS`` read, with no completion offered between them. A cleared bit must read 0.
     - ``DROP`` still reads 1 after each clear
   * - Broken run
     - ``hot``
     - Arrivals to idle buckets with no completions, so that no stall can occur. Runs of 18 and of 19 transfers end in a cycle without an offer, and the next run must take 20 transfers before ``rx_ready`` falls. Bursts of 19 with one idle cycle between them must take 190 transfers in 199 cycles with no forced gap. A monitor flags ``rx_ready`` low after fewer than 20 transfers in a row when no other cause applies.
     - the next run gets one or no transfer, and the bursts take 206 cycles
   * - Count reads
     - ``core_reset``, ``apb_reset``
     - 497 operations at the host and 10 drops, then ``OUTSTANDING``, ``DROP_COUNT`` and ``STATUS`` read back to back while ``rst_n`` is low for 3 and for 40 cycles and while ``mbist_mode`` rises. Every value read must be one the count held in the last 256 cycles, and every read after ``READY`` returns must read 0. After an APB reset the first reads of both counts must also give held values.
     - passes

The fault of P4 is a race between bits that a simulation without delays does not have. ``aou_apb_regs`` therefore asserts that the count word equals its value at the previous ``pclk`` edge whenever it is captured. On the 1.2 RTL, an assertion that each Gray code changes in at most one bit a cycle fails in the ``core_reset`` and ``mbist`` runs (``outstanding_gray`` from 0x065 to 0 at the core reset). The bench does not check the upper bounds of the wait states (12 on a ``CTRL`` or ``STATUS`` write, 8 after an APB reset), and it judges an ``OUTSTANDING`` read against 128 cycles of the ports' history, against the 88 cycles (eight ``pclk`` cycles) that the interface allows.

Forward progress
~~~~~~~~~~~~~~~~

One rule checked in every cycle and the progress and admission-run cases of ``hot`` cover the forward-progress guard.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Rule
     - Check
   * - Receive run
     - After ``PROGRESS_RUN`` = 20 transfers in consecutive cycles, ``rx_ready`` is low in the next cycle. The first break of a run is reported with its cycle, and later ones are counted.
   * - Woken waiters
     - At each wake in the progress case the model sets the waiter's bound, and in every cycle a woken waiter older than its bound must have reached the host.

The progress case follows the broken-run cases in ``hot``. Every slice has a holder at the host and three waiters behind it in one bucket. With ``host_ready`` low, 11 to 14 arrivals to idle buckets of each slice fill its fast merge queue and leave the rest in its slow merge queue and issue queue. ``host_ready`` then rises and stays high, and a new line of slice 0 is offered in every cycle. The merge serves slice 0 first, so these arrivals keep their fast credits and the stream has no cycle without a transfer except those that the receive stage forces. The holders complete 40 to 60 cycles later, and each woken waiter is completed once it is at the host, which wakes the next. A tag is completed only when the arrival that could meet its completion in S2 is in another slice or bank, so that no completion makes a bank stall that would free a slot.

The bound of each waiter is the specification's, 13 + 21 x (*F* + 4 x (*A* + 1) + 1) cycles (specification, Bound on the wait of a woken waiter), with the bench's own *F* and *A*. *F* counts the operations of each slice that found their bucket idle and have not reached the host, at most 8 a slice. *A* counts the other buckets of the waiter's slice whose oldest unissued operation has no operation of its bucket at the host. Both are upper bounds of the specification's *F* and *A*, so the check is looser than the bound itself. No stall can occur in the stream, so each arrival is admitted in the cycle after its transfer and a forced gap follows exactly 20 transfers. The case fails on a late waiter, on fewer than 12 wakes, on a cycle without a transfer that does not follow a run of exactly 20, and on an arrival of the stream that met a bank stall. ``FIGURE woken_wait_max_cycles`` gives the largest wait, which ``signoff/aou.toml`` holds to the specification's 5,074 cycles. In RTL simulation with the default seed the largest wait is 998 cycles. A copy of the RTL whose admission count stays at zero (``tests/faults/guard_off.patch``, a ``[[fault]]`` of ``signoff/aou.toml``) must fail the bench. The case is directed, and its seeds move the timing of the wakes and the number of arrivals a slice, not its structure. A guard at a much longer run might still pass it.

The admission-run case is the last phase of ``hot`` and runs four trials with ``host_ready`` high. In each, 512 arrivals to idle buckets of slices 0 and 1 take every tag and are held at the host. A stream to idle buckets of slices 2 and 3 then offers an arrival in every cycle, and exactly two arrivals must be taken before ``rx_ready`` falls. The held tags are then completed one a cycle, so tags come free as fast as admission takes them and runs of admissions begin with arrivals still held in the receive stage. After every 40 to 120 completions a pause of 1 to 40 cycles drains the free tags wholly or in part, so that the completions resume at another place in the runs. Every arrival of the stream takes the fast path, whose length from admission to the host is fixed, so a run of host transfers in consecutive cycles is a run of admissions. From the first completion until the stream has been held off by the tags for 40 cycles, the case fails on more than ``PROGRESS_RUN`` = 20 host transfers in consecutive cycles, on a host transfer that is not a fast tag of the stream, and on a trial without a run of exactly 20.

Figures
-------

Each figure is printed as ``FIGURE NAME VALUE``.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Figure
     - Run
     - Definition
   * - ``ops_per_kcycle``
     - ``workload``
     - Host transfers per 1,000 cycles in the loaded window of 2,500 cycles.
   * - ``latency_cycles``
     - ``workload``
     - Largest number of cycles from the receive transfer to the host transfer over the qualifying operations.
   * - ``false_conflict_pct``
     - ``workload``
     - Arrivals in the loaded window that found their bucket busy although no operation of their own line was outstanding, in percent of all arrivals in the window. A completion accepted in the arrival's own cycle still counts as outstanding, because it reaches the counter later.
   * - ``mbist_cycles``
     - ``mbist``
     - Core cycles from the completion of the APB write of ``MBIST_CTRL.START`` to the rise of ``mbist_done``, both synchronizers included.

An operation qualifies for the latency figure only when nothing that the specification allows can delay it:

* its bucket held no operation at its arrival and saw no completion in the eight cycles before;
* no completion reached its counter bank in its S2 cycle, and its slice's arrival queue was empty (a completion is in S2 four cycles after its transfer, an arrival three cycles after its own);
* at least 16 tags were free and its slice held fewer than ``WAIT_DEPTH`` - 4 unissued operations, in the 16 cycles before its arrival;
* ``host_ready`` was high from the arrival to the host transfer, and ``host_valid`` had been low at least once since ``host_ready`` last fell, so that the host output buffer was empty.

The workload also prints ``latency_samples`` and ``outstanding_mean``, and a line with the number of operations skipped for each reason. The host round trip of the loaded window sets the rate through the tag pool. With 512 tags and a round trip of about 535 cycles, Little's law allows about 957 operations per 1,000 cycles, so ``ops_per_kcycle`` shows that the unit adds little to the host's own limit. It does not measure the unit's peak rate alone.

Other figures (``wake_latency_cycles``, ``wake_latency_samples``, ``bank_blocked_cycles``, ``drops``, ``cycles``) describe the other runs.

Fault injection
---------------

Faults are set through the variables of package ``aou_fault_pkg``, which the macro models read. A model applies the fault when its instance path contains both ``fault_scope`` and ``fault_macro``.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - ``MBIST_FAIL`` bit
     - ``fault_scope``
     - ``fault_macro``
     - Data bit, mask bit
   * - 0
     - ``dut``
     - ``u_desc_ram_0``
     - 5, none
   * - 1
     - ``dut``
     - ``u_desc_ram_1``
     - 42, none
   * - 2
     - ``dut``
     - ``u_tag_map``
     - 29, 23
   * - 3 + 4 *s* + *b*
     - ``u_slice_``\ *s*
     - ``u_bank_``\ *b*
     - (13 *m* + 3) mod 64, (11 *m* + 1) mod 64, with *m* the fail bit

Data faults are stuck at 0 on even fail bits and stuck at 1 on odd ones. The mask bits cover both even and odd positions, so both halves of the mask elements are exercised.

Four-state check
----------------

``scripts/xcheck.sh`` compiles ``tb/aou_xcheck_tb.sv`` with the RTL, the macro models and the ASAP7 sequential cell model from ``$FLOW_HOME`` under Icarus (``iverilog -g2012``), and fails if that cell model is missing. The run applies both resets, sends 200 arrivals with completions, pulses ``rst_n`` for five cycles and ``presetn`` for four ``pclk`` cycles in mid-traffic, and reads four registers. From the thirteenth core cycle and the sixth ``pclk`` cycle it samples ``rx_ready``, ``cpl_ready``, ``host_valid``, ``apb_pready``, ``apb_pslverr``, ``mbist_done`` and ``mbist_fail``, and fails if any is X or Z. It prints ``XCHECK PASS`` or ``XCHECK FAIL`` and exits nonzero on failure. Output goes to ``build/tb/xcheck``.

A copy of the bench that drove ``apb_psel`` to X during a read failed as expected (``apb_pready`` unknown, then a time-out).

Slice bench
-----------

``aou_slice_tb`` (``tb/aou_slice_tb.sv``) holds one ``aou_slice`` as ``dut`` and drives its dispatch, completion, credit and BIST pins with inputs that the top never sends, such as completions that find their counter at zero. It was written from :doc:`specification` and :doc:`interface` by someone who did not write the slice. Its model follows every stage of the slice's pipeline at the ports and predicts every ``iss_`` output exactly: fast tags three edges after their dispatch, the fast credit count, the issue queue order with the woken waiter first, slow issues under the slow credits, bank stalls and the arrival queue. It is an ``[[extra_bench]]`` of ``signoff/aou_slice.toml``, so sign-off runs it in the coverage and mutant checks of the slice. All six runs together take under one second of simulation.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Stimulus and checks
   * - ``order``, ``order +seed=2``
     - Random dispatches and completions over eight buckets (two lanes of one row, another row of the same lane, every bank) in seven phases, with the fast and slow credits and the host held back at times. Every issued tag is checked against the model, and every counter is probed back to zero at the end.
   * - ``underflow``
     - Completions to counters at zero while idle, in bursts over the banks and on one bucket, at offsets of -3 to +3 cycles from an arrival to the same bucket, next to a bucket with waiters, and in 8% of the cycles of random traffic. Each must give exactly one ``err_underflow`` pulse at a fixed delay and no issue. Later traffic on the same buckets is checked.
   * - ``reset``
     - Four resets in mid-traffic, one during the counter clear, with random inputs during reset. The outputs are low from the second reset edge, ``init_done`` rises 128 to 136 cycles after the release, the credits are back at 8 fast and 4 slow, and nothing from before the reset is issued.
   * - ``full``
     - ``WAIT_DEPTH`` operations in the slice: the wait buffer full on one bucket and over 16 buckets, the issue queue full, and the arrival queue full while completions hold bank 0 in every cycle. Then drain and probe.
   * - ``mbist``
     - BIST entered in mid-traffic. The clear command and March C- with the mask elements, a wrong pattern that sets every fail bit until the next clear, and a stuck-at-0, stuck-at-1 and mask fault in each bank that sets only that bank's bit. After BIST every one of the 4,096 counters is probed at zero.

The bounds of 8 cycles on ``init_done`` after the 128-cycle clear, of 3 cycles on the ``err_underflow`` pulse after S3 and of 6 cycles on the fail bits after the last BIST command are the bench's own, because the specification gives no cycle for them. Scan, dispatches during the counter clear, ``iss_tag`` while ``iss_valid`` is low and ``mbist_fail`` across ``rst_n`` are not checked.

The first version of the bench failed every run on the RTL, because it let a tag bound for the issue queue leave one edge earlier than the design does. The specification's pipeline had left out the register in front of the issue queue, which the RTL has had since its first version. The specification was corrected and the bench follows it (``runs/slice_bench.rst``). A copy of the bench that expected fast tags one edge late failed ``order``, ``underflow`` and ``full``, and so did a copy whose model woke the youngest waiter.

Results
-------

The whole sign-off runs B5 (``aou_slice``) and T12 (``aou``) ran the bench with the default seed on the RTL, on the synthesized netlists and on the final netlists of both levels. All twelve runs pass in each. The RTL runs take about 17 s of CPU time together, of which ``mbist_faults`` takes about 10 s. Line and branch coverage of all runs together is 100% at both levels. The gate-level check (``gatesim``) passed every run on both netlists of each level from three random starts and from all ones. D1 checks 333 of 360 arrivals at exactly 10 cycles, with 27 skipped for a bank stall.

Run V1 (``runs/bench_seeds.rst``) repeated all twelve runs with seeds 1 to 8 in RTL simulation. Three ``backpressure`` runs failed there because case M8 drew one bucket twice, and the case was corrected. The seed-1 runs are unchanged by the correction. The figures below are from T12 for the default seed and from V1 for seeds 2 to 8, which were not run at gate level or with mutants. ``scripts/xcheck.sh`` runs in ``make ci``.

On release 1.5 the sign-off runs of W2 and W3 (``runs/release_1v5.rst``) ran the bench with the default seed on the RTL and both netlists of each level, and every run passed, with ``ops_per_kcycle`` 928.0, ``latency_cycles`` 10, ``false_conflict_pct`` 2.58 and ``mbist_cycles`` 3,362. Of the other seeds, only 2 to 5 of ``hot``, ``apb_reset`` and ``mbist`` were run on the 1.5 RTL (W1), and they pass.

.. list-table::
   :header-rows: 1
   :widths: 34 16 26 24

   * - Figure
     - Default seed
     - Goal
     - Seeds 2 to 8
   * - ``ops_per_kcycle``
     - 942.0
     - at least 910
     - 932.8 to 941.6
   * - ``latency_cycles``
     - 10
     - at most 13 (specified 10)
     - 10
   * - ``false_conflict_pct``
     - 3.44
     - at most 3.99
     - 2.77 to 3.77
   * - ``mbist_cycles``
     - 3,373
     - at most 10,000
     - 3,373
   * - ``outstanding_mean``
     - 502.3
     - at least 490
     - 501.3 to 503.1

Mutants
~~~~~~~

The mutant check of T12 caught 29 of the 30 drawn mutants and 16 of the 20 control mutants, against bars of 26 and 14. One drawn mutant was proved to change no output and was replaced. The table lists the survivors of T12 and two mutants of an earlier run that the directed cases were written to catch. Mutant 30 first survived in run T10. The ``bist_window`` case was added for it, and the mutant run repeated with that case (same 30 drawn and 20 control mutants) caught the same 29 and 16.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Outcome
   * - 29
     - In the wait buffer of slice 0, entry 46 is cleared from the next search when a wake passes it over, instead of when the wake frees it.
     - Caught by ``hot`` in the full wait buffer case. The second of two successive wakes finds no waiter, tag 0 reaches the host, and the waiter in entry 46 never issues.
   * - 108
     - In the issue queue of slice 1, one entry is written by every first write, wherever the write pointer stands.
     - Caught by ``backpressure`` in the issue-queue fill. The host receives the tag of one woken operation a second time, and another woken operation never issues.
   * - 90
     - The first stage of the synchronizer of the BIST-start toggle is inverted.
     - Survives. The receiver acts only on a change of its synchronized input and follows that input through either reset, so an inverted level gives the same pulses in the same cycles.
   * - 93
     - The first bit of the four-cycle hold on the APB reset state in the core domain is stuck at 1, so the hold is three cycles.
     - Survives. The toggle cleared by an APB reset and the released reset state pass through synchronizers of equal length, so in simulation they reach the receiver within one cycle of each other and a hold of one cycle already hides the edge. The minimum APB resets in ``apb_reset`` and ``mbist`` pass with this mutant. The fourth cycle covers synchronizer settling, which a zero-delay simulation does not model.
   * - 97
     - The read enable of counter bank 2 of slice 1 is stuck at 1, at the macro pin and at its clock gate.
     - Survives. The bank reads its row on every clock edge, but the slice uses the read data only in the cycle after it requested a read of that row, and the BIST collar compares only after its own reads, so extra reads reach no output.
   * - 100
     - The reset term of the write clock gate of counter bank 1 of slice 3 is inverted, so the gate is open whenever the slice is out of reset.
     - Survives. The enable changes only in cycles in which the write enable is low, and the macro writes nothing on those edges, so only clock activity changes.
   * - 30
     - The registered run state of slice 2 is stuck at 1, so valid and credit inputs registered while the slice is in reset or in BIST mode pass the run gate.
     - Survives, and no legal input at the ports of ``aou`` can show it. The slices share the core's stretched reset, which BIST mode also holds, so the top's dispatch, completion and credit registers are cleared with them and send nothing while a slice's run state is low. A scratch analysis bench, not kept in the repository, with two copies of ``aou`` on the same pins and this mutant forced in one of them, ran 8 seeds of about 22,000 cycles with random traffic, about 370 core resets of 3 to 14 cycles and about 220 BIST entries and exits, and the copies never differed at an output. Sign-off's equivalence proof of this mutant stopped at its CPU limit. The ``bist_window`` case of ``mbist`` holds both valids high through BIST entry and exit while slice 2 is busy and checks that nothing is taken while the ports are closed, that every queued completion is dropped and that the slice's counters return to zero. It passes with and without this mutant.

Slice mutants
~~~~~~~~~~~~~

The slice's check, ``make function-aou_slice THREADS=4`` (``signoff run signoff/aou_slice.toml --only lock,design,bench,coverage,mutants -j 4``), mutates the module ``aou_slice`` and runs the top-level bench, in which each mutant is present in all four slices, and the slice bench. In run B6 (``runs/slice_bench.rst``) it caught 28 of the 30 drawn mutants and 19 of the 20 control mutants, against bars of 26 and 14, and control mutant 99 was proved equivalent and replaced. The top-level bench alone catches 27 and 19. The table lists the mutants that survived an earlier run and what became of them.

.. list-table::
   :header-rows: 1
   :widths: 8 35 57

   * - Mutant
     - Change
     - Outcome
   * - 94
     - In the issue queue, entry 5 is written by the second write port whenever the second pointer stands on it, with or without a second write.
     - Caught by ``backpressure`` in the full issue queue case. The second pointer reaches a live entry only when the queue is full, or full but one with a first write, and then it stands on the head. The host receives a descriptor that is not waiting (tag 13), and the operation whose entry was overwritten never issues. A first version of the case filled the queue with arrivals alone, so the full queue stood on one entry only and this mutant survived. Run on a copy of the RTL with the mutant placed on each of the 48 entries in turn, the final case fails on every one.
   * - 0
     - In counter bank 1, bit 7 of the value loaded into the forward register is stuck at 0.
     - Survives, and no legal input can show it. A counter never exceeds ``WAIT_DEPTH`` + 1 = 49 (see Credits in :doc:`specification`), so bit 7 of every value that the forward register takes is 0 in the unmutated design as well. The bit is set only from a count of 128.
   * - 6
     - In counter bank 0, the write clock gate's test enable is inverted, so in functional mode the gate passes every clock edge.
     - Survives, and no legal input can show it. The register-file model writes only on an edge with ``wen_in`` high, and every such edge passes in both designs, because the gate's enable contains the write enable. Only clock activity changes, as for top-level mutant 100. With ``scan_en`` high the gate follows its enable instead, and the same holds.
   * - 13
     - The S3 wake loses its ``cmp_old_zero`` term, so a completion that finds its counter at zero also wakes a waiter.
     - Caught by the slice bench (``reset``, and also ``underflow`` and ``full``), which sends completions to counters at zero. With the mutant such a completion wakes a waiter and the slice issues a tag that was never dispatched. No legal input at the ports of ``aou`` can show it, because the top passes a completion to a slice only for a tag at the host, whose counter is at least 1. For the same reason ``STATUS.UNDERFLOW`` is never set at the top.
   * - 96
     - In counter bank 2, the reset term of the read clock gate's enable is inverted, so the gate is open whenever the slice runs and follows the read enable in reset.
     - Survives, and no legal input can show it. The model reads only on an edge with ``ren_in`` high, and the gate's enable contains the read enable in both designs, so every read happens as before, in BIST too. Only clock activity changes. This is the read-gate form of top-level mutant 100.

Limits of the bench
-------------------

* ``STATUS.UNDERFLOW`` is only checked to stay clear and to clear as the register map states. No legal input sequence at the top's ports sets it (see Cases added after release 1.0). The slice bench checks the slice's ``err_underflow`` pulses.
* A false sticky clear when the core leaves reset cannot be seen, because the core reset itself clears ``DROP``.
* The stall-order case checks fast tags alone. The order of fast against slow tags after a stall is left to the model, which treats different buckets as unordered.
* The latency rule trusts the specification's receive and completion pipelines. An arrival that the design delays for a reason outside the list above is reported as a latency miss.
* ``ops_per_kcycle`` is bounded by the host round trip that the bench chooses, as explained under Figures.
* The scan pins are held at 0, so scan shift is outside this bench.
