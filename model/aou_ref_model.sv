package aou_ref_model;

  import aou_pkg::*;

  localparam int HASH_WIDTH = 14;
  localparam int BUCKETS = 1 << HASH_WIDTH;

  localparam int SCHEDULE = 32;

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

  class ref_model;

    op_t ops[$];
    int pending[BUCKETS][$];
    int count[BUCKETS];
    int holder[BUCKETS];
    longint last_completion[BUCKETS];
    int tag_op[TAGS];
    longint tag_freed[TAGS];
    int unissued[SLICES];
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

    int errors;
    string last_error;

    function new();
      errors = 0;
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
      for (int s = 0; s < SLICES; s++)
        unissued[s] = 0;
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
      return 1;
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
