package aou_ref_model;

  import aou_pkg::*;

  localparam int HASH_WIDTH = 14;
  localparam int BUCKETS = 1 << HASH_WIDTH;

  localparam int SCHEDULE = 32;

  // forward progress
  localparam int PROGRESS_RUN = 20;
  localparam int WAKE_PIPELINE = 13;
  localparam int MERGE_FAST_LIMIT = SLICES * FAST_ENTRIES;
  localparam int AHEAD_LIMIT = WAIT_DEPTH - 1 + SLOW_ENTRIES;

  typedef struct {
    logic [DESC_WIDTH-1:0] desc;
    int hash;
    longint accepted;
    longint issued;
    int tag;
    bit conflict;
    bit quiet;
    bit stall_risk;
    bit scarce;
    longint woken;
    int wake_fast;
    int wake_ahead;
    int wait_bound;
  } op_t;

  function automatic int line_hash(logic [63:0] addr);
    logic [HASH_WIDTH-1:0] hash;
    hash = addr[21:8] ^ addr[35:22] ^ addr[49:36] ^ addr[63:50];
    return int'(hash);
  endfunction

  function automatic int hash_slice(int hash);
    return hash & 3;
  endfunction

  function automatic int hash_bank(int hash);
    return (hash >> 2) & 3;
  endfunction

  // cycles from the completion that wakes a waiter to its host transfer, with host_ready high,
  // given the fast entries queued at the merge and the slow tags ahead of it in its slice
  function automatic int woken_wait_bound(int fast, int ahead);
    return WAKE_PIPELINE + (PROGRESS_RUN + 1) * (fast + SLICES * (ahead + 1) + 1);
  endfunction

  class ref_model;

    op_t ops[$];
    int pending[BUCKETS][$];
    int count[BUCKETS];
    int holder[BUCKETS];
    longint last_completion[BUCKETS];
    int tag_op[TAGS];
    longint tag_freed[TAGS];
    int unissued[SLICES];
    int unissued_idle[SLICES];
    int outstanding;
    int at_host;
    int drops;
    longint scarce_until;

    // bank arbitration estimate
    int arrival_at[SLICES][SCHEDULE];
    int completion_at[SLICES][SCHEDULE];
    int arrival_queue[SLICES][$];

    // statistics
    bit measuring;
    int measured_arrivals;
    int measured_conflicts;
    int measured_false;
    int accepted_total;
    int issued_total;
    int completed_total;
    int max_bucket_count;
    int max_slice_unissued;

    // receive port run and woken waiters
    int receive_run;
    int receive_overruns;
    bit tracking_wakes;
    int wake_list[$];
    int wakes_seen;
    int wakes_delivered;
    int wakes_late;

    int errors;
    string last_error;

    function new();
      errors = 0;
      receive_overruns = 0;
      reset();
    endfunction

    function void fail(longint now, string text);
      errors++;
      last_error = text;
      if (errors <= 20)
        $display("BENCH ERROR cycle %0d: %s", now, text);
    endfunction

    // a core reset discards every operation and tag
    function void reset();
      ops.delete();
      for (int b = 0; b < BUCKETS; b++) begin
        pending[b].delete();
        count[b] = 0;
        holder[b] = -1;
        last_completion[b] = -1000;
      end
      for (int t = 0; t < TAGS; t++) begin
        tag_op[t] = -1;
        tag_freed[t] = -1000;
      end
      for (int s = 0; s < SLICES; s++) begin
        unissued[s] = 0;
        unissued_idle[s] = 0;
      end
      for (int s = 0; s < SLICES; s++) begin
        arrival_queue[s].delete();
        for (int i = 0; i < SCHEDULE; i++) begin
          arrival_at[s][i] = -1;
          completion_at[s][i] = -1;
        end
      end
      outstanding = 0;
      at_host = 0;
      drops = 0;
      scarce_until = -1000;
      measuring = 0;
      measured_arrivals = 0;
      measured_conflicts = 0;
      measured_false = 0;
      accepted_total = 0;
      issued_total = 0;
      completed_total = 0;
      max_bucket_count = 0;
      max_slice_unissued = 0;
      receive_run = 0;
      tracking_wakes = 0;
      wake_list.delete();
      wakes_seen = 0;
      wakes_delivered = 0;
      wakes_late = 0;
    endfunction

    // after PROGRESS_RUN transfers in consecutive cycles, rx_ready is low in the next cycle
    function void receive_cycle(longint now, bit ready, bit transfer);
      if (ready && receive_run >= PROGRESS_RUN) begin
        if (receive_overruns == 0)
          fail(now, $sformatf("rx_ready high after %0d transfers in consecutive cycles, above PROGRESS_RUN = %0d (reported once)",
                              receive_run, PROGRESS_RUN));
        receive_overruns++;
      end
      receive_run = transfer ? receive_run + 1 : 0;
    endfunction

    // s2 arbitration for cycle now, before the events of this cycle
    function void tick(longint now);
      int slot;
      int arriving;
      int bank;
      int head;
      slot = int'(now % SCHEDULE);
      for (int s = 0; s < SLICES; s++) begin
        arriving = arrival_at[s][slot];
        bank = completion_at[s][slot];
        arrival_at[s][slot] = -1;
        completion_at[s][slot] = -1;
        if (arrival_queue[s].size() > 0) begin
          head = arrival_queue[s][0];
          if (bank < 0 || hash_bank(ops[head].hash) != bank)
            void'(arrival_queue[s].pop_front());
          if (arriving >= 0) begin
            arrival_queue[s].push_back(arriving);
            ops[arriving].stall_risk = 1;
          end
        end else if (arriving >= 0 && bank >= 0 && hash_bank(ops[arriving].hash) == bank) begin
          arrival_queue[s].push_back(arriving);
          ops[arriving].stall_risk = 1;
        end
      end
    endfunction

    function int arrival(longint now, logic [DESC_WIDTH-1:0] desc);
      op_t op;
      int id;
      int slice;
      bit same_line;
      op.desc = desc;
      op.hash = line_hash(desc[63:0]);
      op.accepted = now;
      op.issued = -1;
      op.tag = -1;
      op.conflict = count[op.hash] > 0;
      op.quiet = !op.conflict && last_completion[op.hash] < now - 8;
      op.stall_risk = 0;
      op.woken = -1;
      op.wake_fast = 0;
      op.wake_ahead = 0;
      op.wait_bound = 0;
      slice = hash_slice(op.hash);

      // false conflicts
      if (measuring) begin
        measured_arrivals++;
        if (op.conflict) begin
          measured_conflicts++;
          same_line = 0;
          if (holder[op.hash] >= 0 && ops[holder[op.hash]].desc[63:8] == desc[63:8])
            same_line = 1;
          foreach (pending[op.hash][i])
            if (ops[pending[op.hash][i]].desc[63:8] == desc[63:8])
              same_line = 1;
          if (!same_line)
            measured_false++;
        end
      end

      // observable limits of tags and credits
      outstanding++;
      unissued[slice]++;
      if (!op.conflict)
        unissued_idle[slice]++;
      count[op.hash]++;
      accepted_total++;
      if (outstanding > TAGS + 2)
        fail(now, $sformatf("%0d operations accepted and not completed, above %0d tags and 2 receive entries",
                            outstanding, TAGS));
      if (count[op.hash] > WAIT_DEPTH + 3)
        fail(now, $sformatf("bucket 0x%04x holds %0d operations, above the credit limit",
                            op.hash, count[op.hash]));
      if (unissued[slice] > WAIT_DEPTH + FAST_ENTRIES + SLOW_ENTRIES + HOST_ENTRIES + 6)
        fail(now, $sformatf("slice %0d holds %0d unissued operations, above its credit limit",
                            slice, unissued[slice]));
      if (count[op.hash] > max_bucket_count)
        max_bucket_count = count[op.hash];
      if (unissued[slice] > max_slice_unissued)
        max_slice_unissued = unissued[slice];

      // few free tags or credits can hold arrivals in the receive stage
      if (TAGS - outstanding < 16 || unissued[slice] > WAIT_DEPTH - 4)
        scarce_until = now + 16;
      op.scarce = now <= scarce_until;

      ops.push_back(op);
      id = ops.size() - 1;
      pending[op.hash].push_back(id);
      arrival_at[slice][int'((now + 3) % SCHEDULE)] = id;
      return id;
    endfunction

    // returns 1 when the completion is taken, 0 when it must be dropped
    function bit completion(longint now, int tag);
      int id;
      int slice;
      id = tag_op[tag];
      if (id < 0) begin
        drops++;
        return 0;
      end
      tag_op[tag] = -1;
      tag_freed[tag] = now;
      holder[ops[id].hash] = -1;
      count[ops[id].hash]--;
      last_completion[ops[id].hash] = now;
      outstanding--;
      at_host--;
      completed_total++;
      slice = hash_slice(ops[id].hash);
      completion_at[slice][int'((now + 4) % SCHEDULE)] = hash_bank(ops[id].hash);
      if (tracking_wakes && count[ops[id].hash] > 0 && pending[ops[id].hash].size() > 0)
        track_wake(now, pending[ops[id].hash][0]);
      return 1;
    endfunction

    // Every fast merge entry holds an operation that found its bucket idle and has not reached the
    // host, at most FAST_ENTRIES a slice, so this bounds the fast entries queued at the merge.
    function int fast_queued_limit();
      int total;
      total = 0;
      foreach (unissued_idle[s])
        total += unissued_idle[s] < FAST_ENTRIES ? unissued_idle[s] : FAST_ENTRIES;
      return total < MERGE_FAST_LIMIT ? total : MERGE_FAST_LIMIT;
    endfunction

    // A slow tag ahead of a woken waiter is the oldest unissued operation of its own bucket, with no
    // operation of that bucket at the host, so counting such buckets bounds them.
    function int slow_ahead_limit(int slice, int id);
      int total;
      total = 0;
      for (int b = slice; b < BUCKETS; b += SLICES)
        if (pending[b].size() > 0 && holder[b] < 0 && pending[b][0] != id)
          total++;
      return total < AHEAD_LIMIT ? total : AHEAD_LIMIT;
    endfunction

    function void track_wake(longint now, int id);
      int fast;
      int ahead;
      fast = fast_queued_limit();
      ahead = slow_ahead_limit(hash_slice(ops[id].hash), id);
      ops[id].woken = now;
      ops[id].wake_fast = fast;
      ops[id].wake_ahead = ahead;
      ops[id].wait_bound = woken_wait_bound(fast, ahead);
      wake_list.push_back(id);
      wakes_seen++;
    endfunction

    // a woken waiter older than its bound must be at the host
    function void check_wakes(longint now);
      int left[$];
      int id;
      foreach (wake_list[i]) begin
        id = wake_list[i];
        if (ops[id].issued >= 0) begin
          wakes_delivered++;
        end else if (now - ops[id].woken >= ops[id].wait_bound) begin
          wakes_late++;
          fail(now, $sformatf("woken waiter %0d of slice %0d not at the host %0d cycles after the completion of cycle %0d, its bound with F = %0d and A = %0d",
                              id, hash_slice(ops[id].hash), ops[id].wait_bound, ops[id].woken, ops[id].wake_fast,
                              ops[id].wake_ahead));
        end else begin
          left.push_back(id);
        end
      end
      wake_list = left;
    endfunction

    // returns the operation's id, or -1 for a descriptor that was never pending
    function int issue(longint now, logic [DESC_WIDTH-1:0] desc, int tag);
      int hash;
      int id;
      int position;
      hash = line_hash(desc[63:0]);
      position = -1;
      foreach (pending[hash][i])
        if (position < 0 && ops[pending[hash][i]].desc == desc)
          position = i;
      if (position < 0) begin
        fail(now, $sformatf("host got descriptor %032x tag %0d that is not waiting in bucket 0x%04x",
                            desc, tag, hash));
        return -1;
      end
      id = pending[hash][position];
      if (position != 0)
        fail(now, $sformatf("bucket 0x%04x issued its operation %0d ahead of %0d older ones",
                            hash, id, position));
      pending[hash].delete(position);

      if (holder[hash] >= 0)
        fail(now, $sformatf("bucket 0x%04x issued operation %0d while operation %0d is at the host",
                            hash, id, holder[hash]));
      if (last_completion[hash] >= now)
        fail(now, $sformatf("bucket 0x%04x issued in the cycle of its completion", hash));
      if (tag_op[tag] >= 0)
        fail(now, $sformatf("tag %0d given to operation %0d while operation %0d holds it at the host",
                            tag, id, tag_op[tag]));
      if (tag_freed[tag] > now - 8)
        fail(now, $sformatf("tag %0d reused %0d cycles after its completion", tag, now - tag_freed[tag]));

      holder[hash] = id;
      tag_op[tag] = id;
      ops[id].tag = tag;
      ops[id].issued = now;
      unissued[hash_slice(hash)]--;
      if (!ops[id].conflict)
        unissued_idle[hash_slice(hash)]--;
      at_host++;
      issued_total++;
      return id;
    endfunction

    function int waiting();
      int total;
      total = 0;
      foreach (unissued[s])
        total += unissued[s];
      return total;
    endfunction

    function int drop_count();
      return drops > 65535 ? 65535 : drops;
    endfunction

  endclass

endpackage
