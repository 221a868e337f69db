diff -ruN a/model/aou_ref_model.sv b/model/aou_ref_model.sv
--- a/model/aou_ref_model.sv
+++ b/model/aou_ref_model.sv
@@ -7,6 +7,12 @@
 
   localparam int SCHEDULE = 32;
 
+  // forward progress
+  localparam int PROGRESS_RUN = 20;
+  localparam int WAKE_PIPELINE = 13;
+  localparam int MERGE_FAST_LIMIT = SLICES * FAST_ENTRIES;
+  localparam int AHEAD_LIMIT = WAIT_DEPTH - 1 + SLOW_ENTRIES;
+
   typedef struct {
     logic [DESC_WIDTH-1:0] desc;
     int hash;
@@ -17,6 +23,10 @@
     bit quiet;
     bit stall_risk;
     bit scarce;
+    longint woken;
+    int wake_fast;
+    int wake_ahead;
+    int wait_bound;
   } op_t;
 
   function automatic int line_hash(logic [63:0] addr);
@@ -33,6 +43,12 @@
     return (hash >> 2) & 3;
   endfunction
 
+  // cycles from the completion that wakes a waiter to its host transfer, with host_ready high,
+  // given the fast entries queued at the merge and the slow tags ahead of it in its slice
+  function automatic int woken_wait_bound(int fast, int ahead);
+    return WAKE_PIPELINE + (PROGRESS_RUN + 1) * (fast + SLICES * (ahead + 1) + 1);
+  endfunction
+
   class ref_model;
 
     op_t ops[$];
@@ -43,6 +59,7 @@
     int tag_op[TAGS];
     longint tag_freed[TAGS];
     int unissued[SLICES];
+    int unissued_idle[SLICES];
     int outstanding;
     int at_host;
     int drops;
@@ -64,11 +81,21 @@
     int max_bucket_count;
     int max_slice_unissued;
 
+    // receive port run and woken waiters
+    int receive_run;
+    int receive_overruns;
+    bit tracking_wakes;
+    int wake_list[$];
+    int wakes_seen;
+    int wakes_delivered;
+    int wakes_late;
+
     int errors;
     string last_error;
 
     function new();
       errors = 0;
+      receive_overruns = 0;
       reset();
     endfunction
 
@@ -92,8 +119,10 @@
         tag_op[t] = -1;
         tag_freed[t] = -1000;
       end
-      for (int s = 0; s < SLICES; s++)
+      for (int s = 0; s < SLICES; s++) begin
         unissued[s] = 0;
+        unissued_idle[s] = 0;
+      end
       for (int s = 0; s < SLICES; s++) begin
         arrival_queue[s].delete();
         for (int i = 0; i < SCHEDULE; i++) begin
@@ -114,6 +143,23 @@
       completed_total = 0;
       max_bucket_count = 0;
       max_slice_unissued = 0;
+      receive_run = 0;
+      tracking_wakes = 0;
+      wake_list.delete();
+      wakes_seen = 0;
+      wakes_delivered = 0;
+      wakes_late = 0;
+    endfunction
+
+    // after PROGRESS_RUN transfers in consecutive cycles, rx_ready is low in the next cycle
+    function void receive_cycle(longint now, bit ready, bit transfer);
+      if (ready && receive_run >= PROGRESS_RUN) begin
+        if (receive_overruns == 0)
+          fail(now, $sformatf("rx_ready high after %0d transfers in consecutive cycles, above PROGRESS_RUN = %0d (reported once)",
+                              receive_run, PROGRESS_RUN));
+        receive_overruns++;
+      end
+      receive_run = transfer ? receive_run + 1 : 0;
     endfunction
 
     // s2 arbitration for cycle now, before the events of this cycle
@@ -156,6 +202,10 @@
       op.conflict = count[op.hash] > 0;
       op.quiet = !op.conflict && last_completion[op.hash] < now - 8;
       op.stall_risk = 0;
+      op.woken = -1;
+      op.wake_fast = 0;
+      op.wake_ahead = 0;
+      op.wait_bound = 0;
       slice = hash_slice(op.hash);
 
       // false conflicts
@@ -177,6 +227,8 @@
       // observable limits of tags and credits
       outstanding++;
       unissued[slice]++;
+      if (!op.conflict)
+        unissued_idle[slice]++;
       count[op.hash]++;
       accepted_total++;
       if (outstanding > TAGS + 2)
@@ -224,9 +276,65 @@
       completed_total++;
       slice = hash_slice(ops[id].hash);
       completion_at[slice][int'((now + 4) % SCHEDULE)] = hash_bank(ops[id].hash);
+      if (tracking_wakes && count[ops[id].hash] > 0 && pending[ops[id].hash].size() > 0)
+        track_wake(now, pending[ops[id].hash][0]);
       return 1;
     endfunction
 
+    // Every fast merge entry holds an operation that found its bucket idle and has not reached the
+    // host, at most FAST_ENTRIES a slice, so this bounds the fast entries queued at the merge.
+    function int fast_queued_limit();
+      int total;
+      total = 0;
+      foreach (unissued_idle[s])
+        total += unissued_idle[s] < FAST_ENTRIES ? unissued_idle[s] : FAST_ENTRIES;
+      return total < MERGE_FAST_LIMIT ? total : MERGE_FAST_LIMIT;
+    endfunction
+
+    // A slow tag ahead of a woken waiter is the oldest unissued operation of its own bucket, with no
+    // operation of that bucket at the host, so counting such buckets bounds them.
+    function int slow_ahead_limit(int slice, int id);
+      int total;
+      total = 0;
+      for (int b = slice; b < BUCKETS; b += SLICES)
+        if (pending[b].size() > 0 && holder[b] < 0 && pending[b][0] != id)
+          total++;
+      return total < AHEAD_LIMIT ? total : AHEAD_LIMIT;
+    endfunction
+
+    function void track_wake(longint now, int id);
+      int fast;
+      int ahead;
+      fast = fast_queued_limit();
+      ahead = slow_ahead_limit(hash_slice(ops[id].hash), id);
+      ops[id].woken = now;
+      ops[id].wake_fast = fast;
+      ops[id].wake_ahead = ahead;
+      ops[id].wait_bound = woken_wait_bound(fast, ahead);
+      wake_list.push_back(id);
+      wakes_seen++;
+    endfunction
+
+    // a woken waiter older than its bound must be at the host
+    function void check_wakes(longint now);
+      int left[$];
+      int id;
+      foreach (wake_list[i]) begin
+        id = wake_list[i];
+        if (ops[id].issued >= 0) begin
+          wakes_delivered++;
+        end else if (now - ops[id].woken >= ops[id].wait_bound) begin
+          wakes_late++;
+          fail(now, $sformatf("woken waiter %0d of slice %0d not at the host %0d cycles after the completion of cycle %0d, its bound with F = %0d and A = %0d",
+                              id, hash_slice(ops[id].hash), ops[id].wait_bound, ops[id].woken, ops[id].wake_fast,
+                              ops[id].wake_ahead));
+        end else begin
+          left.push_back(id);
+        end
+      end
+      wake_list = left;
+    endfunction
+
     // returns the operation's id, or -1 for a descriptor that was never pending
     function int issue(longint now, logic [DESC_WIDTH-1:0] desc, int tag);
       int hash;
@@ -264,6 +372,8 @@
       ops[id].tag = tag;
       ops[id].issued = now;
       unissued[hash_slice(hash)]--;
+      if (!ops[id].conflict)
+        unissued_idle[hash_slice(hash)]--;
       at_host++;
       issued_total++;
       return id;
diff -ruN a/rtl/top/aou_receive.sv b/rtl/top/aou_receive.sv
--- a/rtl/top/aou_receive.sv
+++ b/rtl/top/aou_receive.sv
@@ -17,6 +17,7 @@
 );
 
   localparam int HASH_WIDTH = 2 + BUCKET_WIDTH;
+  localparam int PROGRESS_RUN = 20;
 
   // line hash
   logic [HASH_WIDTH-1:0] rx_hash;
@@ -49,6 +50,25 @@
   assign head_next = tail_valid | take | (head_valid & ~admit);
   assign tail_next = (tail_valid & ~admit) | tail_load;
 
+  // forward progress
+  // after PROGRESS_RUN admissions in a row, rx_ready is held low for one
+  // cycle, so the stream leaves a cycle without a fast tag for the woken
+  // waiters. the hold joins the registered stop term, off the rx_valid path.
+  localparam int RUN_WIDTH = $clog2(PROGRESS_RUN + 1);
+
+  logic [RUN_WIDTH-1:0] run_count;
+  logic                 run_hold;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      run_count <= '0;
+      run_hold <= 1'b0;
+    end else begin
+      run_count <= admit ? run_count + 1'b1 : '0;
+      run_hold <= admit && run_count == RUN_WIDTH'(PROGRESS_RUN - 3);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       head_valid <= 1'b0;
@@ -57,7 +77,7 @@
     end else begin
       head_valid <= head_next;
       tail_valid <= tail_next;
-      rx_ready <= ~tail_next & core_ready & ~stop;
+      rx_ready <= ~tail_next & core_ready & ~(stop | run_hold);
     end
   end
 
@@ -89,6 +109,7 @@
   always_ff @(posedge clk) begin
     if (checking && !reset) begin
       assert (!(take && tail_valid && !admit));
+      assert (run_count <= RUN_WIDTH'(PROGRESS_RUN));
     end
   end
 
diff -ruN a/tb/aou_tb.sv b/tb/aou_tb.sv
--- a/tb/aou_tb.sv
+++ b/tb/aou_tb.sv
@@ -405,7 +405,9 @@
       end
       if (rx_valid && !rx_ready)
         rx_blocked_cycles++;
+      model.receive_cycle(cycle, rx_ready, rx_fire);
     end
+    model.check_wakes(cycle);
     outstanding_history[int'(cycle % 64)] = model.outstanding;
     if (window_on) begin
       window_cycles++;
@@ -2126,6 +2128,211 @@
     drain(3000);
   endtask
 
+  // Woken waiters in every slice while a stream of fast tags offers an arrival every cycle. The
+  // stream goes to slice 0 alone, whose fast entries the merge takes first, so none of its arrivals
+  // runs out of fast credits and the stream never stops by itself.
+  localparam int CHAIN_WAITERS = 3;
+  localparam int FILL_EXTRA = 4;
+  localparam int STREAM_SETTLE = 40;
+  localparam int PROGRESS_PHASE_LIMIT = 8000;
+
+  int stream_index = 0;
+
+  // slice 0, rows 32 and up, eight arrivals to a bank before the next
+  function automatic logic [63:0] stream_operation();
+    int hash;
+    do begin
+      hash = make_hash(0, (stream_index / 8) % BANKS, stream_index % 8, 32 + (stream_index / 32) % 96);
+      stream_index++;
+    end while (model.count[hash] > 0);
+    return operation(line_address(hash, random32()));
+  endfunction
+
+  function automatic bit same_counter_bank(logic [63:0] addr, int hash);
+    return (line_hash(addr) & 15) == (hash & 15);
+  endfunction
+
+  // A completion taken in cycle n meets the arrival taken in cycle n + 1 in S2, and that arrival is the
+  // one on the port now or one of the next two in the script.
+  function automatic bit meets_arrival(int hash);
+    if (rx_valid && same_counter_bank(rx_desc[63:0], hash))
+      return 1;
+    for (int i = 0; i < 2 && i < script.size(); i++)
+      if (same_counter_bank(script[i], hash))
+        return 1;
+    return 0;
+  endfunction
+
+  // oldest held tag that may complete now, other than the kept ones
+  task automatic complete_next(const ref int kept[int]);
+    int id;
+    if (inject.size() > 0)
+      return;
+    foreach (held[i]) begin
+      id = model.tag_op[held[i]];
+      if (id < 0 || kept.exists(id) || meets_arrival(model.ops[id].hash))
+        continue;
+      inject.push_back(held[i]);
+      held.delete(i);
+      return;
+    end
+  endtask
+
+  task automatic case_progress();
+    logic [63:0] line[SLICES];
+    logic [63:0] holder_addr[SLICES];
+    logic [63:0] waiter_addr[SLICES][$];
+    logic [63:0] fill_addr[$];
+    int holders[SLICES];
+    int kept[int];
+    int id;
+    int hash;
+    int row;
+    int per_slice;
+    int release_at;
+    int first_stream;
+    int fill_taken;
+    int stalled;
+    int run;
+    int gaps;
+    int forced;
+    int natural;
+    int wait_length;
+    int longest;
+    int margin;
+    longint stream_start;
+    longint watched;
+    string name;
+    name = "progress";
+    directed_setup();
+
+    // a holder at the host and a chain of waiters behind it in every slice
+    for (int s = 0; s < SLICES; s++) begin
+      line[s] = line_address(make_hash(s, BANKS - 1, random_below(8), random_below(32)), random32());
+      holder_addr[s] = operation(line[s]);
+      offer(holder_addr[s]);
+    end
+    for (int i = 0; i < CHAIN_WAITERS; i++)
+      for (int s = 0; s < SLICES; s++) begin
+        waiter_addr[s].push_back(operation(i % 2 == 0 ? line[s] ^ BUCKET_BITS : line[s]));
+        offer(waiter_addr[s][i]);
+      end
+    wait_cycles(40);
+    for (int s = 0; s < SLICES; s++) begin
+      holders[s] = taken(holder_addr[s], -1, name);
+      if (holders[s] < 0 || model.ops[holders[s]].issued < 0) begin
+        fail($sformatf("%s: holder of slice %0d not at the host", name, s));
+        drain(3000);
+        return;
+      end
+      kept[holders[s]] = 1;
+      foreach (waiter_addr[s][i])
+        expect_waiting(taken(waiter_addr[s][i], -1, name), name);
+    end
+
+    // With the host stalled, the fast merge queues fill and the rest go to the issue queues. Two
+    // arrivals a slice cover those that pass the merge before the stall holds it.
+    host_mode = HOST_LOW;
+    wait_cycles(4);
+    row = random_below(32);
+    per_slice = FAST_ENTRIES + 2 + random_range(1, FILL_EXTRA);
+    for (int i = 0; i < per_slice; i++)
+      for (int s = 0; s < SLICES; s++) begin
+        hash = make_hash(s, i % (BANKS - 1), i / (BANKS - 1), row);
+        fill_addr.push_back(operation(line_address(hash, random32())));
+        offer(fill_addr[$]);
+      end
+    wait_cycles(fill_addr.size() + 40);
+    fill_taken = 0;
+    foreach (fill_addr[i])
+      if (find_op(fill_addr[i]) >= 0)
+        fill_taken++;
+    if (fill_taken != fill_addr.size())
+      fail($sformatf("%s: %0d of %0d arrivals taken under the host stall", name, fill_taken, fill_addr.size()));
+    if (cycle - last_host_fire < fill_addr.size() + 40)
+      fail($sformatf("%s: an operation left while host_ready was low", name));
+
+    // The host resumes with a stream behind it. The holders complete once slice 0 has its fast
+    // credits back, at a random place in the run of transfers, and from then every woken waiter is
+    // held to its own bound.
+    release_at = STREAM_SETTLE + random_below(PROGRESS_RUN + 1);
+    model.tracking_wakes = 1'b1;
+    host_mode = HOST_HIGH;
+    first_stream = model.ops.size();
+    stream_start = cycle;
+    run = 0;
+    gaps = 0;
+    forced = 0;
+    natural = 0;
+    watched = 0;
+    while (cycle - stream_start < PROGRESS_PHASE_LIMIT) begin
+      while (script.size() < 3)
+        script.push_back(stream_operation());
+      if (cycle - stream_start == release_at)
+        kept.delete();
+      complete_next(kept);
+      @(posedge clk);
+
+      // cycles without a transfer once the waiters are awake
+      if (cycle - stream_start > release_at) begin
+        watched++;
+        if (last_rx_fire == cycle) begin
+          run++;
+        end else begin
+          gaps++;
+          if (run == PROGRESS_RUN)
+            forced++;
+          else if (gaps > 1)
+            natural++;
+          run = 0;
+        end
+      end
+      if (model.wakes_seen > 0 && model.wake_list.size() == 0
+          && (model.wakes_late > 0 || model.wakes_delivered == SLICES * CHAIN_WAITERS))
+        break;
+    end
+    model.tracking_wakes = 1'b0;
+    src_mode = SRC_OFF;
+    script.delete();
+
+    stalled = 0;
+    for (int i = first_stream; i < model.ops.size(); i++)
+      if (model.ops[i].stall_risk)
+        stalled++;
+    $display("run %s: %s, %0d woken waiters, %0d at the host within their bounds, %0d late", test_name, name,
+             model.wakes_seen, model.wakes_delivered, model.wakes_late);
+    $display("run %s: %s, %0d cycles watched, %0d without a transfer (%0d after a run of %0d, %0d natural), %0d arrivals with a bank stall",
+             test_name, name, watched, gaps, forced, PROGRESS_RUN, natural, stalled);
+    if (model.wakes_seen < SLICES * CHAIN_WAITERS && model.wakes_late == 0)
+      fail($sformatf("%s: only %0d woken waiters, too few to test the bound", name, model.wakes_seen));
+    if (natural > 0 || stalled > 0)
+      fail($sformatf("%s: the stream stopped by itself in %0d cycles and %0d arrivals met a bank stall, so free slots came from outside the guard",
+                     name, natural, stalled));
+
+    // waits, including those of late waiters once the stream has stopped
+    drain(4000);
+    longest = 0;
+    margin = PROGRESS_PHASE_LIMIT;
+    for (int s = 0; s < SLICES; s++)
+      foreach (waiter_addr[s][i]) begin
+        id = find_op(waiter_addr[s][i]);
+        if (id < 0 || model.ops[id].woken < 0)
+          continue;
+        wait_length = model.ops[id].issued < 0 ? -1 : int'(model.ops[id].issued - model.ops[id].woken);
+        $display("run %s: %s, slice %0d waiter %0d woken in cycle %0d with F %0d and A %0d, bound %0d, at the host after %0d cycles",
+                 test_name, name, s, i, model.ops[id].woken, model.ops[id].wake_fast, model.ops[id].wake_ahead,
+                 model.ops[id].wait_bound, wait_length);
+        if (wait_length < 0)
+          continue;
+        if (wait_length > longest)
+          longest = wait_length;
+        if (model.ops[id].wait_bound - wait_length < margin)
+          margin = model.ops[id].wait_bound - wait_length;
+      end
+    $display("run %s: %s, smallest margin to a bound %0d cycles", test_name, name, margin);
+    $display("FIGURE woken_wait_max_cycles %0d", longest);
+  endtask
+
   // runs
   task automatic run_workload();
     real rate;
@@ -2259,6 +2466,9 @@
     for (int s = 0; s < SLICES; s++)
       for (int order = 0; order < 2; order++)
         case_full_wake(s, order);
+
+    // woken waiters under a stream that only the guard breaks
+    case_progress();
     end_checks();
   endtask
 
