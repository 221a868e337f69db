module aou_slice_tb;

  import aou_pkg::*;

  localparam int BUCKETS = 1 << BUCKET_WIDTH;
  localparam int ROWS = 1 << ROW_WIDTH;
  localparam int LANES = 1 << LANE_WIDTH;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int CLEAR_CYCLES = 128;
  localparam int FAST_CYCLES = 3;

  // a tag bound for the issue queue is registered at s4 and written at the next
  // edge, so it can take the issued-tag register two edges after s4
  localparam int QUEUE_CYCLES = 2;

  // bench bounds where the specification gives no cycle
  localparam int CLEAR_SLACK = 8;
  localparam int PULSE_SLACK = 3;
  localparam int BIST_SETTLE = 6;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic disp_valid = 1'b0;
  logic [TAG_WIDTH-1:0] disp_tag = '0;
  logic [BUCKET_WIDTH-1:0] disp_bucket = '0;
  logic cmp_valid = 1'b0;
  logic [BUCKET_WIDTH-1:0] cmp_bucket = '0;
  logic iss_valid;
  logic iss_fast;
  logic [TAG_WIDTH-1:0] iss_tag;
  logic iss_credit = 1'b0;
  logic iss_fast_credit = 1'b0;
  logic init_done;
  logic err_underflow;
  logic mbist_mode = 1'b0;
  logic [MBIST_CMD_WIDTH-1:0] mbist_cmd = '0;
  logic [BANKS-1:0] mbist_fail;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  aou_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .disp_valid(disp_valid),
    .disp_tag(disp_tag),
    .disp_bucket(disp_bucket),
    .cmp_valid(cmp_valid),
    .cmp_bucket(cmp_bucket),
    .iss_valid(iss_valid),
    .iss_fast(iss_fast),
    .iss_tag(iss_tag),
    .iss_credit(iss_credit),
    .iss_fast_credit(iss_fast_credit),
    .init_done(init_done),
    .err_underflow(err_underflow),
    .mbist_mode(mbist_mode),
    .mbist_cmd(mbist_cmd),
    .mbist_fail(mbist_fail),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  real period_ns = 0.909;
  real clk_high_ns = 0.455;
  real clk_low_ns = 0.454;
  string test_name = "order";
  int unsigned seed = 1;
  longint cycle_limit = 40000;
  longint cycle = 0;
  int errors = 0;
  string first_error = "";

  // bench random source, independent of the simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors == 1)
      first_error = $sformatf("cycle %0d: %s", cycle, text);
    if (errors <= 20)
      $display("BENCH ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void fatal(string text);
    $display("BENCH ERROR cycle %0d: %s", cycle, text);
    $display("BENCH FAIL %s", text);
    $finish;
  endfunction

  // bucket fields
  function automatic int make_bucket(int row, int lane, int bank);
    return (row << (LANE_WIDTH + BANK_BITS)) | (lane << BANK_BITS) | bank;
  endfunction

  function automatic int bank_of(int bucket);
    return bucket % BANKS;
  endfunction

  // reference model of the slice, one call per rising edge
  int count[BUCKETS] = '{default: 0};
  bit port_disp_valid = 1'b0;
  int port_disp_tag = 0;
  int port_disp_bucket = 0;
  bit port_cmp_valid = 1'b0;
  int port_cmp_bucket = 0;
  bit port_fast_credit = 1'b0;
  int arrival_tag[$];
  int arrival_bucket[$];
  bit s2_arrival_valid = 1'b0;
  int s2_arrival_tag = 0;
  int s2_arrival_bucket = 0;
  bit s2_arrival_waited = 1'b0;
  bit s2_cmp_valid = 1'b0;
  int s2_cmp_bucket = 0;
  bit s3_arrival_valid = 1'b0;
  int s3_arrival_tag = 0;
  int s3_arrival_bucket = 0;
  bit s3_arrival_waited = 1'b0;
  bit s3_arrival_zero = 1'b0;
  bit s3_wake = 1'b0;
  int s3_wake_bucket = 0;
  int wait_tag[$];
  int wait_bucket[$];
  int issue_tag[$];
  longint issue_edge[$];
  int fast_count = FAST_ENTRIES;
  int slow_used = 0;
  int slow_back_1 = 0;
  int slow_back_2 = 0;
  longint pulse_due[$];
  int pulse_delay = -1;
  longint disp_edge[TAGS] = '{default: 0};
  longint update_edge[BUCKETS] = '{default: -2};

  // model statistics
  int pulses_expected = 0;
  int pulses_seen = 0;
  int fast_issues = 0;
  int slow_issues = 0;
  int wakes = 0;
  int double_writes = 0;
  int stalls = 0;
  int arrival_peak = 0;
  int wait_peak = 0;
  int issue_peak = 0;
  int fast_latency_max = 0;
  int back_to_back = 0;
  int late_tag = -1;
  int late_issues = 0;

  function automatic void model_reset();
    foreach (count[i])
      count[i] = 0;
    port_disp_valid = 1'b0;
    port_cmp_valid = 1'b0;
    port_fast_credit = 1'b0;
    arrival_tag.delete();
    arrival_bucket.delete();
    s2_arrival_valid = 1'b0;
    s2_cmp_valid = 1'b0;
    s3_arrival_valid = 1'b0;
    s3_wake = 1'b0;
    wait_tag.delete();
    wait_bucket.delete();
    issue_tag.delete();
    issue_edge.delete();
    fast_count = FAST_ENTRIES;
    slow_used = 0;
    slow_back_1 = 0;
    slow_back_2 = 0;
    pulse_due.delete();
  endfunction

  function automatic bit model_idle();
    return !port_disp_valid && !port_cmp_valid && arrival_tag.size() == 0 && !s2_arrival_valid
           && !s2_cmp_valid && !s3_arrival_valid && !s3_wake && wait_tag.size() == 0
           && issue_tag.size() == 0 && pulse_due.size() == 0;
  endfunction

  function automatic void model_edge();
    bit fast_now;
    int fast_tag;
    bit head_ready;
    bit slow_allowed;
    bit slow_required;
    int found;
    int old;
    bit arrival_go;

    // s4 and s5: wake, enqueue, issue decision
    fast_now = 1'b0;
    fast_tag = 0;
    if (s3_wake) begin
      found = -1;
      foreach (wait_bucket[i])
        if (found < 0 && wait_bucket[i] == s3_wake_bucket)
          found = i;
      if (found < 0) begin
        fail($sformatf("bench model: wake of bucket %0d without a waiter", s3_wake_bucket));
      end else begin
        issue_tag.push_back(wait_tag[found]);
        issue_edge.push_back(cycle);
        wait_tag.delete(found);
        wait_bucket.delete(found);
        wakes++;
      end
    end
    if (s3_arrival_valid) begin
      if (!s3_arrival_zero) begin
        wait_tag.push_back(s3_arrival_tag);
        wait_bucket.push_back(s3_arrival_bucket);
      end else if (!s3_arrival_waited && fast_count > 0) begin
        fast_now = 1'b1;
        fast_tag = s3_arrival_tag;
      end else begin
        if (s3_wake)
          double_writes++;
        issue_tag.push_back(s3_arrival_tag);
        issue_edge.push_back(cycle);
      end
    end
    if (wait_tag.size() > wait_peak)
      wait_peak = wait_tag.size();
    if (issue_tag.size() > issue_peak)
      issue_peak = issue_tag.size();
    if (wait_tag.size() > WAIT_DEPTH || issue_tag.size() > WAIT_DEPTH)
      fatal("bench broke the dispatch credit rule (wait buffer or issue queue over WAIT_DEPTH)");

    // issued-tag register
    head_ready = issue_tag.size() > 0 && issue_edge[0] + QUEUE_CYCLES <= cycle;
    slow_allowed = slow_used - slow_back_1 < SLOW_ENTRIES;
    slow_required = slow_used - slow_back_2 < SLOW_ENTRIES;
    if (fast_now) begin
      if (!iss_valid || !iss_fast || int'(iss_tag) != fast_tag)
        fail($sformatf("fast issue of tag %0d expected, port shows valid %0b fast %0b tag %0d",
                       fast_tag, iss_valid, iss_fast, iss_tag));
      fast_issues++;
      if (cycle - disp_edge[fast_tag] != FAST_CYCLES)
        fail($sformatf("fast issue of tag %0d %0d cycles after its dispatch", fast_tag, cycle - disp_edge[fast_tag]));
      if (cycle - disp_edge[fast_tag] > fast_latency_max)
        fast_latency_max = int'(cycle - disp_edge[fast_tag]);
    end else if (iss_valid && iss_fast) begin
      fail($sformatf("fast issue of tag %0d not expected (fast credits %0d)", iss_tag, fast_count));
    end else if (iss_valid) begin
      if (!head_ready)
        fail($sformatf("slow issue of tag %0d with the issue queue empty", iss_tag));
      else if (!slow_allowed)
        fail($sformatf("slow issue of tag %0d without a slow credit", iss_tag));
      else if (int'(iss_tag) != issue_tag[0])
        fail($sformatf("slow issue of tag %0d, the issue queue head is tag %0d", iss_tag, issue_tag[0]));
      if (head_ready) begin
        void'(issue_tag.pop_front());
        void'(issue_edge.pop_front());
        slow_issues++;
      end
    end else if (head_ready && slow_required && issue_tag[0] != late_tag) begin
      fail($sformatf("tag %0d, bound for the issue queue at s4 in cycle %0d, held back with a slow credit and no fast tag",
                     issue_tag[0], issue_edge[0]));
      late_tag = issue_tag[0];
      late_issues++;
    end

    // credits follow what the port sent, right or wrong
    fast_count = fast_count - int'(iss_valid && iss_fast) + int'(port_fast_credit);
    slow_used += int'(iss_valid && !iss_fast);
    port_fast_credit = iss_fast_credit;
    slow_back_2 = slow_back_1;
    slow_back_1 += int'(iss_credit);
    if (fast_count > FAST_ENTRIES || slow_used - slow_back_1 < 0)
      fatal("bench returned more merge credits than it holds");

    // s3: counter update
    s3_arrival_valid = s2_arrival_valid;
    s3_wake = 1'b0;
    if (s2_arrival_valid) begin
      s3_arrival_tag = s2_arrival_tag;
      s3_arrival_bucket = s2_arrival_bucket;
      s3_arrival_waited = s2_arrival_waited;
      s3_arrival_zero = count[s2_arrival_bucket] == 0;
      count[s2_arrival_bucket]++;
      if (update_edge[s2_arrival_bucket] == cycle - 1)
        back_to_back++;
      update_edge[s2_arrival_bucket] = cycle;
    end
    if (s2_cmp_valid) begin
      old = count[s2_cmp_bucket];
      if (old == 0) begin
        pulse_due.push_back(cycle);
        pulses_expected++;
      end else begin
        if (update_edge[s2_cmp_bucket] == cycle - 1)
          back_to_back++;
        update_edge[s2_cmp_bucket] = cycle;
        count[s2_cmp_bucket] = old - 1;
        if (old > 1) begin
          s3_wake = 1'b1;
          s3_wake_bucket = s2_cmp_bucket;
        end
      end
    end

    // s2: bank arbitration against the completion
    s2_cmp_valid = port_cmp_valid;
    s2_cmp_bucket = port_cmp_bucket;
    s2_arrival_valid = 1'b0;
    if (arrival_tag.size() > 0) begin
      arrival_go = !port_cmp_valid || bank_of(arrival_bucket[0]) != bank_of(port_cmp_bucket);
      if (arrival_go) begin
        s2_arrival_valid = 1'b1;
        s2_arrival_tag = arrival_tag.pop_front();
        s2_arrival_bucket = arrival_bucket.pop_front();
        s2_arrival_waited = 1'b1;
      end
      if (port_disp_valid) begin
        arrival_tag.push_back(port_disp_tag);
        arrival_bucket.push_back(port_disp_bucket);
      end
    end else if (port_disp_valid) begin
      arrival_go = !port_cmp_valid || bank_of(port_disp_bucket) != bank_of(port_cmp_bucket);
      if (arrival_go) begin
        s2_arrival_valid = 1'b1;
        s2_arrival_tag = port_disp_tag;
        s2_arrival_bucket = port_disp_bucket;
        s2_arrival_waited = 1'b0;
      end else begin
        arrival_tag.push_back(port_disp_tag);
        arrival_bucket.push_back(port_disp_bucket);
        stalls++;
      end
    end
    if (arrival_tag.size() > arrival_peak)
      arrival_peak = arrival_tag.size();
    if (arrival_tag.size() > WAIT_DEPTH)
      fatal("bench broke the dispatch credit rule (arrival queue over WAIT_DEPTH)");

    // s1: port registers
    port_disp_valid = disp_valid;
    port_disp_tag = int'(disp_tag);
    port_disp_bucket = int'(disp_bucket);
    port_cmp_valid = cmp_valid;
    port_cmp_bucket = int'(cmp_bucket);
    if (disp_valid)
      disp_edge[int'(disp_tag)] = cycle;
  endfunction

  // underflow pulses keep the delay of the first one
  function automatic void check_pulses();
    longint delay;
    if (err_underflow) begin
      pulses_seen++;
      if (pulse_due.size() == 0) begin
        fail("err_underflow high without a completion that found zero");
      end else begin
        delay = cycle - pulse_due[0];
        if (pulse_delay < 0) begin
          if (delay > PULSE_SLACK)
            fail($sformatf("err_underflow %0d cycles after the counter update", delay));
          pulse_delay = int'(delay);
        end else if (delay != pulse_delay) begin
          fail($sformatf("err_underflow %0d cycles after the counter update, earlier pulses %0d",
                         delay, pulse_delay));
        end
        void'(pulse_due.pop_front());
      end
    end
    if (pulse_due.size() > 0 && cycle - pulse_due[0] > (pulse_delay < 0 ? PULSE_SLACK : pulse_delay)) begin
      fail($sformatf("no err_underflow pulse for the completion that found zero at cycle %0d", pulse_due[0]));
      void'(pulse_due.pop_front());
    end
  endfunction

  // the top around the slice: dispatch credits, merge queues and the host
  int disp_credits = WAIT_DEPTH;
  int issued_last = 0;
  int free_tags[$];
  int tag_bucket[TAGS] = '{default: 0};
  longint fast_entries[$];
  longint slow_entries[$];
  longint due_cycle[$];
  int due_tag[$];
  int held_tags[$];
  int disp_request[$];
  int cmp_request[$];
  int dispatches = 0;

  // traffic settings
  bit random_on = 1'b0;
  int disp_pct = 0;
  int buckets_used[$];
  int uniform_pct = 0;
  int zero_buckets[$];
  int zero_pct = 0;
  int any_pct = 0;
  int host_min = 2;
  int host_max = 10;
  bit host_hold = 1'b0;
  int fast_take_pct = 100;
  int slow_take_pct = 100;
  bit fast_hold = 1'b0;
  bit slow_hold = 1'b0;

  // reset and bist control
  int reset_left = 0;
  int reset_edges = 0;
  bit reset_noise = 1'b0;
  bit bist_reset = 1'b0;
  bit bist_mode_next = 1'b0;
  logic [MBIST_CMD_WIDTH-1:0] bist_queue[$];

  // port state
  bit judge = 1'b0;
  bit open = 1'b0;
  longint release_edge = -1;
  int clear_cycles = 0;
  bit bist_judge = 1'b0;
  logic [BANKS-1:0] fail_seen = '0;

  function automatic void top_reset();
    disp_credits = WAIT_DEPTH;
    issued_last = 0;
    free_tags.delete();
    for (int t = 0; t < TAGS; t++)
      free_tags.push_back(t);
    fast_entries.delete();
    slow_entries.delete();
    due_cycle.delete();
    due_tag.delete();
    held_tags.delete();
  endfunction

  function automatic int take_tag();
    int index;
    int tag;
    index = random_below(free_tags.size());
    tag = free_tags[index];
    free_tags.delete(index);
    return tag;
  endfunction

  function automatic int pick_bucket();
    if (buckets_used.size() == 0 || chance(uniform_pct))
      return random_below(BUCKETS);
    return buckets_used[random_below(buckets_used.size())];
  endfunction

  // one call per cycle at the falling edge: inputs for the next rising edge
  function automatic void drive();
    bit entering;
    int pick;

    entering = rst_n && (reset_left > 0 || bist_reset);
    disp_valid = 1'b0;
    cmp_valid = 1'b0;
    iss_credit = 1'b0;
    iss_fast_credit = 1'b0;
    mbist_mode = bist_mode_next;
    mbist_cmd = bist_queue.size() > 0 ? bist_queue.pop_front() : '0;

    // reset: noise on the inputs in its first cycle, and in every cycle if asked
    if (reset_left > 0 || bist_reset) begin
      rst_n = 1'b0;
      if (reset_left > 0)
        reset_left--;
      if (entering || reset_noise) begin
        disp_valid = random32() & 1;
        disp_tag = TAG_WIDTH'(random32());
        disp_bucket = BUCKET_WIDTH'(random32());
        cmp_valid = random32() & 1;
        cmp_bucket = BUCKET_WIDTH'(random32());
        iss_credit = random32() & 1;
        iss_fast_credit = random32() & 1;
      end
      return;
    end
    rst_n = 1'b1;
    if (!open)
      return;

    // merge credits, at most one of each kind a cycle
    if (fast_entries.size() > 0 && fast_entries[0] <= cycle && !fast_hold && chance(fast_take_pct)) begin
      iss_fast_credit = 1'b1;
      void'(fast_entries.pop_front());
    end
    if (slow_entries.size() > 0 && slow_entries[0] <= cycle && !slow_hold && chance(slow_take_pct)) begin
      iss_credit = 1'b1;
      void'(slow_entries.pop_front());
    end

    // completion
    if (cmp_request.size() > 0) begin
      cmp_valid = 1'b1;
      cmp_bucket = BUCKET_WIDTH'(cmp_request.pop_front());
    end else if (zero_buckets.size() > 0 && chance(zero_pct)) begin
      cmp_valid = 1'b1;
      cmp_bucket = BUCKET_WIDTH'(zero_buckets[random_below(zero_buckets.size())]);
    end else if (buckets_used.size() > 0 && chance(any_pct)) begin
      cmp_valid = 1'b1;
      cmp_bucket = BUCKET_WIDTH'(buckets_used[random_below(buckets_used.size())]);
    end else begin
      pick = -1;
      foreach (due_cycle[i])
        if (due_cycle[i] <= cycle && (pick < 0 || due_cycle[i] < due_cycle[pick]))
          pick = i;
      if (pick >= 0) begin
        cmp_valid = 1'b1;
        cmp_bucket = BUCKET_WIDTH'(tag_bucket[due_tag[pick]]);
        free_tags.push_back(due_tag[pick]);
        due_cycle.delete(pick);
        due_tag.delete(pick);
      end
    end

    // dispatch within the top's credit
    if (disp_credits > 0 && free_tags.size() > 0) begin
      pick = -1;
      if (disp_request.size() > 0)
        pick = disp_request.pop_front();
      else if (random_on && chance(disp_pct))
        pick = pick_bucket();
      if (pick >= 0) begin
        disp_valid = 1'b1;
        disp_tag = TAG_WIDTH'(take_tag());
        disp_bucket = BUCKET_WIDTH'(pick);
        tag_bucket[int'(disp_tag)] = pick;
        disp_credits--;
        dispatches++;
      end
    end
  endfunction

  // the top's side of an issued tag
  function automatic void take_issue();
    if (iss_fast) begin
      fast_entries.push_back(cycle + 2);
      if (fast_entries.size() > FAST_ENTRIES)
        fail("fast merge queue overflow");
    end else begin
      slow_entries.push_back(cycle + 2);
      if (slow_entries.size() > SLOW_ENTRIES)
        fail("slow merge queue overflow");
    end
    if (host_hold) begin
      held_tags.push_back(int'(iss_tag));
    end else begin
      due_cycle.push_back(cycle + random_range(host_min, host_max));
      due_tag.push_back(int'(iss_tag));
    end
  endfunction

  function automatic void step();
    bit reset_edge;

    cycle++;
    if (cycle > cycle_limit)
      fatal($sformatf("watchdog: %0d cycles", cycle_limit));
    reset_edge = !rst_n;

    // outputs after this edge
    if (reset_edge) begin
      reset_edges++;
      if (judge && reset_edges > 1 && (iss_valid || err_underflow || init_done))
        fail($sformatf("outputs not cleared in reset: iss_valid %0b err_underflow %0b init_done %0b",
                       iss_valid, err_underflow, init_done));
      judge = 1'b1;
      open = 1'b0;
      release_edge = -1;
      model_reset();
      top_reset();
    end else if (judge) begin
      reset_edges = 0;
      if (release_edge < 0)
        release_edge = cycle;
      if (!open) begin
        if (iss_valid || err_underflow)
          fail($sformatf("iss_valid %0b or err_underflow %0b during the counter clear", iss_valid, err_underflow));
        if (init_done) begin
          clear_cycles = int'(cycle - release_edge);
          if (clear_cycles < CLEAR_CYCLES || clear_cycles > CLEAR_CYCLES + CLEAR_SLACK)
            fail($sformatf("init_done rose %0d cycles after the reset release", clear_cycles));
          open = 1'b1;
        end
      end else begin
        if (!init_done)
          fail("init_done fell outside reset");
        model_edge();
        check_pulses();
        disp_credits += issued_last;
        issued_last = int'(iss_valid);
        if (iss_valid)
          take_issue();
      end
    end

    // bist fail bits
    if (bist_judge)
      fail_seen |= mbist_fail;

    drive();
  endfunction

  always @(negedge clk)
    step();

  // clock
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 0.909;
    clk_high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  task automatic wait_cycles(int number);
    repeat (number) @(posedge clk);
  endtask

  task automatic wait_open(int limit);
    int waited;
    waited = 0;
    while (!(open && rst_n) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!open)
      fatal($sformatf("init_done not seen within %0d cycles", limit));
  endtask

  task automatic reset_pulse(int length, bit noise);
    reset_left = length;
    reset_noise = noise;
    wait (reset_left == 0);
    wait_cycles(1);
    reset_noise = 1'b0;
  endtask

  function automatic void release_held();
    host_hold = 1'b0;
    while (held_tags.size() > 0) begin
      due_cycle.push_back(cycle + random_range(host_min, host_max));
      due_tag.push_back(held_tags.pop_front());
    end
  endfunction

  function automatic void quiet();
    random_on = 1'b0;
    zero_pct = 0;
    any_pct = 0;
    fast_hold = 1'b0;
    slow_hold = 1'b0;
    fast_take_pct = 100;
    slow_take_pct = 100;
    release_held();
  endfunction

  function automatic bit unit_idle();
    return model_idle() && disp_request.size() == 0 && cmp_request.size() == 0 && due_tag.size() == 0
           && held_tags.size() == 0 && fast_entries.size() == 0 && slow_entries.size() == 0
           && free_tags.size() == TAGS && !disp_valid && !cmp_valid;
  endfunction

  // every operation issued and completed, every credit home
  task automatic drain(int limit);
    int waited;
    quiet();
    waited = 0;
    while (!unit_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
      if (held_tags.size() > 0)
        quiet();
    end
    if (!unit_idle())
      fatal($sformatf("not drained after %0d cycles: %0d waiting, %0d queued, %0d tags out",
                      limit, wait_tag.size(), issue_tag.size(), TAGS - free_tags.size()));
    wait_cycles(4);
  endtask

  // the host completes its held operation of a bucket
  function automatic void complete_held(int bucket);
    foreach (held_tags[i]) begin
      if (tag_bucket[held_tags[i]] == bucket) begin
        cmp_request.push_back(bucket);
        free_tags.push_back(held_tags[i]);
        held_tags.delete(i);
        return;
      end
    end
    fatal($sformatf("bench: no held operation of bucket %0d", bucket));
  endfunction

  function automatic int busy_buckets();
    int busy;
    busy = 0;
    foreach (count[i])
      if (count[i] != 0)
        busy++;
    return busy;
  endfunction

  // one arrival to each bucket of an idle slice, each of which must find its counter at zero
  task automatic probe(int buckets[$], string what);
    int prior;
    int expected;
    if (busy_buckets() != 0)
      fail($sformatf("bench model: %0d counters nonzero before the %s probe", busy_buckets(), what));
    prior = fast_issues;
    expected = buckets.size();
    host_min = 1;
    host_max = 3;
    foreach (buckets[i])
      disp_request.push_back(buckets[i]);
    drain(expected * 4 + 200);
    $display("probe %s: %0d buckets, %0d fast issues", what, expected, fast_issues - prior);
  endtask

  function automatic void settings(int dispatch, int uniform, int low, int high, int fast_take, int slow_take);
    random_on = 1'b1;
    disp_pct = dispatch;
    uniform_pct = uniform;
    host_min = low;
    host_max = high;
    fast_take_pct = fast_take;
    slow_take_pct = slow_take;
  endfunction

  // few buckets: two lanes of one row, another row of that lane, and every bank
  function automatic void few_buckets(int row);
    buckets_used.delete();
    buckets_used.push_back(make_bucket(row, 0, 0));
    buckets_used.push_back(make_bucket(row, 1, 0));
    buckets_used.push_back(make_bucket((row + 9) % ROWS, 0, 0));
    buckets_used.push_back(make_bucket(row, 0, 1));
    buckets_used.push_back(make_bucket((row + 1) % ROWS, 7, 1));
    buckets_used.push_back(make_bucket(row, 3, 2));
    buckets_used.push_back(make_bucket(ROWS - 1, LANES - 1, 3));
    buckets_used.push_back(make_bucket(0, 0, 3));
  endfunction

  task automatic start_up();
    reset_left = 10;
    wait (reset_left == 0);
    wait_open(CLEAR_CYCLES + 40);
  endtask

  // runs
  task automatic run_order();
    few_buckets(17);
    for (int phase = 0; phase < 7; phase++) begin
      case (phase)
        0: settings(50, 10, 2, 12, 100, 100);
        1: settings(85, 5, 0, 4, 20, 100);
        2: settings(70, 10, 1, 8, 100, 8);
        3: settings(80, 5, 0, 6, 15, 15);
        4: begin
          buckets_used.delete();
          buckets_used.push_back(make_bucket(40, 2, 1));
          buckets_used.push_back(make_bucket(41, 5, 1));
          settings(95, 0, 0, 2, 100, 100);
        end
        5: begin
          few_buckets(90);
          settings(random_range(30, 95), 10, random_range(0, 4), random_range(5, 40),
                   random_range(10, 100), random_range(5, 100));
        end
        default: begin
          few_buckets(3);
          settings(90, 20, 0, 30, 50, 50);
        end
      endcase
      for (int slot = 0; slot < 10; slot++) begin
        fast_hold = chance(20);
        slow_hold = chance(20);
        host_hold = chance(10);
        wait_cycles(250);
        release_held();
      end
      fast_hold = 1'b0;
      slow_hold = 1'b0;
    end
    drain(3000);
    few_buckets(17);
    probe(buckets_used, "order");
  endtask

  task automatic run_underflow();
    int prior;
    int bucket;
    int zero_set[$];

    // idle: one completion, then bursts over banks and on one bucket
    cmp_request.push_back(make_bucket(5, 2, 1));
    wait_cycles(12);
    if (pulses_seen != 1 || pulses_expected != 1)
      fail($sformatf("one idle completion at zero gave %0d pulses", pulses_seen));
    for (int b = 0; b < BANKS; b++)
      cmp_request.push_back(make_bucket(6, b, b));
    for (int i = 0; i < 3; i++)
      cmp_request.push_back(make_bucket(7, 4, 2));
    cmp_request.push_back(make_bucket(7, 5, 2));
    cmp_request.push_back(make_bucket(8, 4, 2));
    wait_cycles(20);
    if (pulses_seen != 10)
      fail($sformatf("ten completions at zero gave %0d pulses", pulses_seen));
    if (fast_issues + slow_issues != 0)
      fail("tag issued with no dispatch");

    // a completion at zero and an arrival of that bucket, offsets -3 to 3
    for (int offset = -3; offset <= 3; offset++) begin
      bucket = make_bucket(20 + offset + 3, 6, (offset + 3) % BANKS);
      prior = pulses_expected;
      for (int t = -3; t <= 3; t++) begin
        if (t == 0)
          cmp_request.push_back(bucket);
        if (t == offset)
          disp_request.push_back(bucket);
        wait_cycles(1);
      end
      drain(200);
      $display("race offset %0d: %0d pulses", offset, pulses_expected - prior);
    end

    // a completion at zero beside a bucket with waiters in the same bank
    host_hold = 1'b1;
    for (int i = 0; i < 4; i++)
      disp_request.push_back(make_bucket(30, 1, 3));
    wait_cycles(10);
    cmp_request.push_back(make_bucket(31, 1, 3));
    cmp_request.push_back(make_bucket(30, 2, 3));
    disp_request.push_back(make_bucket(30, 1, 3));
    wait_cycles(10);
    drain(300);

    // traffic with completions at zero thrown in
    for (int i = 0; i < 16; i++)
      zero_set.push_back(make_bucket(100 + i, i % LANES, i % BANKS));
    few_buckets(60);
    zero_buckets = zero_set;
    for (int phase = 0; phase < 4; phase++) begin
      settings(70, 5, 0, 10, phase == 1 ? 30 : 100, phase == 2 ? 20 : 100);
      zero_pct = 8;
      any_pct = phase == 3 ? 2 : 0;
      wait_cycles(1200);
    end
    drain(2000);

    // later traffic on the same buckets
    zero_buckets.delete();
    buckets_used = zero_set;
    settings(80, 0, 0, 8, 70, 70);
    wait_cycles(1500);
    drain(2000);
    if (busy_buckets() != 0)
      fail($sformatf("bench model: %0d counters nonzero after the drain", busy_buckets()));
    probe(zero_set, "underflow");
    wait_cycles(8);
    if (pulses_seen != pulses_expected)
      fail($sformatf("%0d underflow pulses, %0d completions found zero", pulses_seen, pulses_expected));
    $display("FIGURE underflow_pulses %0d", pulses_seen);
    $display("FIGURE underflow_delay_cycles %0d", pulse_delay);
  endtask

  task automatic run_reset();
    int busy[$];
    int others[$];

    for (int round = 0; round < 4; round++) begin
      few_buckets(10 + 20 * round);
      settings(80, 30, 5, 30, 60, 40);
      fast_hold = round == 1;
      slow_hold = round != 0;
      wait_cycles(random_range(300, 700));

      // reset in mid traffic, noise on the inputs in round 2
      busy.delete();
      foreach (count[i])
        if (count[i] != 0)
          busy.push_back(i);
      foreach (issue_tag[i])
        busy.push_back(tag_bucket[issue_tag[i]]);
      foreach (arrival_bucket[i])
        busy.push_back(arrival_bucket[i]);
      busy = busy.unique();
      if (busy.size() < 2)
        fail("bench: reset came with fewer than two busy buckets");
      $display("reset %0d: %0d busy buckets, %0d waiting, %0d queued", round, busy.size(),
               wait_tag.size(), issue_tag.size());
      quiet();
      reset_pulse(random_range(8, 16), round == 2);

      // round 3 resets again in the middle of the counter clear
      if (round == 3) begin
        wait_cycles(60);
        if (init_done)
          fail("init_done high 60 cycles after a reset release");
        reset_pulse(8, 1'b1);
      end

      // first cycle after the clear: an arrival and a completion on buckets busy before
      disp_request.push_back(busy[0]);
      cmp_request.push_back(busy[1]);
      wait_open(CLEAR_CYCLES + 40);
      if (clear_cycles < CLEAR_CYCLES)
        fail("clear too short");
      wait_cycles(12);

      // credits are back at their reset values
      fast_hold = 1'b1;
      slow_hold = 1'b1;
      host_hold = 1'b1;
      others.delete();
      for (int i = 0; i < FAST_ENTRIES + SLOW_ENTRIES + 6; i++) begin
        others.push_back(busy.size() > i + 2 ? busy[i + 2] : make_bucket(120, i % LANES, i % BANKS));
      end
      others = others.unique();
      foreach (others[i])
        disp_request.push_back(others[i]);
      wait_cycles(others.size() + 12);
      if (fast_issues + slow_issues == 0)
        fail("nothing issued after the reset");
      drain(500);
      probe(busy, $sformatf("reset %0d", round));
    end
  endtask

  task automatic run_full();
    int prior;
    int group[$];

    // one bucket: a holder and WAIT_DEPTH waiters
    host_hold = 1'b1;
    for (int i = 0; i < WAIT_DEPTH + 2; i++)
      disp_request.push_back(make_bucket(12, 3, 1));
    wait_cycles(WAIT_DEPTH + 20);
    if (wait_tag.size() != WAIT_DEPTH || disp_credits != 0 || disp_request.size() != 1)
      fail($sformatf("one bucket: %0d waiting, %0d credits left, %0d arrivals held",
                     wait_tag.size(), disp_credits, disp_request.size()));
    $display("full wait buffer on one bucket: %0d waiting", wait_tag.size());

    // drain it while 3 * WAIT_DEPTH more arrivals reuse the entries
    host_hold = 1'b0;
    quiet();
    host_min = 0;
    host_max = 3;
    for (int i = 0; i < 3 * WAIT_DEPTH; i++)
      disp_request.push_back(make_bucket(12, 3, 1));
    drain(6000);

    // sixteen buckets, three waiters each, completed in random order
    host_hold = 1'b1;
    for (int i = 0; i < 16; i++)
      group.push_back(make_bucket(50 + i, i % LANES, i % BANKS));
    for (int k = 0; k < 4; k++)
      foreach (group[i])
        disp_request.push_back(group[i]);
    wait_cycles(90);
    if (wait_tag.size() != WAIT_DEPTH)
      fail($sformatf("sixteen buckets: %0d waiting", wait_tag.size()));
    $display("full wait buffer on sixteen buckets: %0d waiting", wait_tag.size());
    host_min = 0;
    host_max = 60;
    release_held();
    buckets_used = group;
    settings(60, 0, 0, 60, 100, 100);
    wait_cycles(1500);
    drain(3000);

    // issue queue: merge credits held, WAIT_DEPTH arrivals that find zero
    fast_hold = 1'b1;
    slow_hold = 1'b1;
    host_hold = 1'b1;
    for (int i = 0; i < FAST_ENTRIES + SLOW_ENTRIES + WAIT_DEPTH; i++)
      disp_request.push_back(make_bucket(i / 8, i % LANES, (i / 2) % BANKS));
    wait_cycles(FAST_ENTRIES + SLOW_ENTRIES + WAIT_DEPTH + 20);
    if (issue_tag.size() != WAIT_DEPTH)
      fail($sformatf("issue queue holds %0d", issue_tag.size()));
    $display("full issue queue: %0d queued", issue_tag.size());
    slow_hold = 1'b0;
    slow_take_pct = 30;
    wait_cycles(100);
    drain(1000);

    // issue queue fed by wakes and arrivals together
    host_hold = 1'b1;
    for (int i = 0; i < 24; i++) begin
      disp_request.push_back(make_bucket(70 + i, 0, 0));
      disp_request.push_back(make_bucket(70 + i, 0, 0));
    end
    wait_cycles(70);
    fast_hold = 1'b1;
    slow_hold = 1'b1;
    prior = double_writes;
    for (int i = 0; i < 24; i++) begin
      complete_held(make_bucket(70 + i, 0, 0));
      disp_request.push_back(make_bucket(100 + i, 1, 1 + i % 3));
    end
    wait_cycles(60);
    $display("issue queue from wakes and arrivals: %0d queued, %0d double writes",
             issue_tag.size(), double_writes - prior);
    if (double_writes - prior == 0)
      fail("bench: no cycle with a wake and an arrival into the issue queue");
    slow_hold = 1'b0;
    drain(1500);

    // arrival queue: a completion in bank 0 every cycle holds WAIT_DEPTH arrivals of bank 0
    for (int i = 0; i < WAIT_DEPTH + 24; i++)
      cmp_request.push_back(make_bucket(120 + i % 8, i % LANES, 0));
    wait_cycles(2);
    for (int i = 0; i < WAIT_DEPTH; i++)
      disp_request.push_back(make_bucket(i % 40, (i * 3) % LANES, 0));
    wait_cycles(WAIT_DEPTH + 10);
    if (arrival_tag.size() != WAIT_DEPTH)
      fail($sformatf("arrival queue holds %0d", arrival_tag.size()));
    $display("full arrival queue: %0d held", arrival_tag.size());
    drain(1500);

    group.delete();
    for (int i = 0; i < 40; i++)
      group.push_back(make_bucket(i, (i * 3) % LANES, 0));
    group.push_back(make_bucket(12, 3, 1));
    probe(group, "full");
    $display("queue peaks: arrival %0d, wait %0d, issue %0d", arrival_peak, wait_peak, issue_peak);
  endtask

  // bist commands
  function automatic logic [MBIST_CMD_WIDTH-1:0] bist(logic [1:0] op, int addr, int pattern, int mask);
    return {2'(mask), 2'(pattern), 8'(addr), op};
  endfunction

  function automatic void march_element(bit down, int read_pattern, int write_pattern, int write_mask,
                                        int first, int last);
    int addr;
    for (int i = first; i <= last; i++) begin
      addr = down ? last - (i - first) : i;
      if (read_pattern >= 0)
        bist_queue.push_back(bist(MBIST_OP_READ, addr, read_pattern, 0));
      if (write_pattern >= 0)
        bist_queue.push_back(bist(MBIST_OP_WRITE, addr, write_pattern, write_mask));
    end
  endfunction

  task automatic wait_bist();
    while (bist_queue.size() > 0)
      @(posedge clk);
  endtask

  task automatic bist_run(logic [BANKS-1:0] expected, string what);
    bist_queue.push_back(bist(MBIST_OP_CLEAR, 0, 0, 0));
    wait_bist();
    wait_cycles(BIST_SETTLE);
    if (mbist_fail != '0)
      fail($sformatf("%s: mbist_fail %b after the clear", what, mbist_fail));
    fail_seen = '0;
    bist_judge = 1'b1;

    // march c- over the register-file rows, then the mask elements
    march_element(0, -1, 0, 0, 0, ROWS - 1);
    march_element(0, -1, 1, 0, ROWS, 2 * ROWS - 1);
    march_element(0, 0, 1, 0, 0, ROWS - 1);
    march_element(0, 1, 0, 0, 0, ROWS - 1);
    march_element(1, 0, 1, 0, 0, ROWS - 1);
    march_element(1, 1, 0, 0, 0, ROWS - 1);
    march_element(0, 0, -1, 0, 0, ROWS - 1);
    march_element(0, -1, 1, 1, 0, ROWS - 1);
    march_element(0, 2, 0, 2, 0, ROWS - 1);
    march_element(0, 2, 0, 0, 0, ROWS - 1);
    march_element(0, 0, -1, 0, 0, ROWS - 1);
    march_element(0, 3, -1, 0, ROWS, 2 * ROWS - 1);
    wait_bist();
    wait_cycles(BIST_SETTLE);
    bist_judge = 1'b0;
    if (mbist_fail != expected || fail_seen != expected)
      fail($sformatf("%s: mbist_fail %b (seen %b), expected %b", what, mbist_fail, fail_seen, expected));
  endtask

  task automatic run_mbist();
    int all[$];
    logic [BANKS-1:0] sticky;
    string name;

    // traffic in flight at bist entry
    few_buckets(33);
    settings(80, 20, 5, 40, 60, 60);
    wait_cycles(400);
    quiet();
    bist_reset = 1'b1;
    wait_cycles(2);
    bist_mode_next = 1'b1;
    wait_cycles(8);

    bist_run('0, "bist without a fault");

    // address bit 7 set: no register-file collar compares
    bist_queue.push_back(bist(MBIST_OP_READ, ROWS + 5, 1, 0));
    wait_bist();
    wait_cycles(BIST_SETTLE);
    if (mbist_fail != '0)
      fail($sformatf("read of address %0d with a wrong pattern set mbist_fail %b", ROWS + 5, mbist_fail));

    // a wrong expectation sets every bank, sticky until the clear command
    bist_queue.push_back(bist(MBIST_OP_READ, 5, 1, 0));
    bist_queue.push_back(bist(MBIST_OP_READ, 6, 0, 0));
    wait_bist();
    wait_cycles(BIST_SETTLE);
    sticky = mbist_fail;
    bist_queue.push_back(bist(MBIST_OP_READ, 7, 0, 0));
    wait_bist();
    wait_cycles(BIST_SETTLE);
    if (sticky != '1 || mbist_fail != '1)
      fail($sformatf("read with a wrong pattern: mbist_fail %b, then %b after a good read", sticky, mbist_fail));
    bist_queue.push_back(bist(MBIST_OP_CLEAR, 0, 0, 0));
    wait_bist();
    wait_cycles(BIST_SETTLE);
    if (mbist_fail != '0)
      fail($sformatf("mbist_fail %b after the clear command", mbist_fail));

    // one fault at a time in each bank
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int kind = aou_fault_pkg::FAULT_DATA_STUCK_0; kind <= aou_fault_pkg::FAULT_MASK_ALWAYS; kind++) begin
        @(negedge clk);
        aou_fault_pkg::fault_scope = "dut";
        aou_fault_pkg::fault_macro = $sformatf("u_bank_%0d", bank);
        aou_fault_pkg::fault_kind = kind;
        aou_fault_pkg::fault_bit = (13 * bank + 7 * kind + 3) % 64;
        name = $sformatf("fault %0d in u_bank_%0d bit %0d", kind, bank, aou_fault_pkg::fault_bit);
        bist_run(BANKS'(1) << bank, name);
      end
    end
    @(negedge clk);
    aou_fault_pkg::fault_kind = aou_fault_pkg::FAULT_NONE;
    aou_fault_pkg::fault_scope = "";
    aou_fault_pkg::fault_macro = "";
    bist_run('0, "bist with the faults removed");

    // leave bist: the counters are cleared again
    bist_mode_next = 1'b0;
    wait_cycles(8);
    bist_reset = 1'b0;
    wait_open(CLEAR_CYCLES + 40);
    for (int i = 0; i < BUCKETS; i++)
      all.push_back((i * 5) % BUCKETS);
    probe(all, "every bucket after bist");
  endtask

  // main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(random32());
    top_reset();
    model_reset();
    case (test_name)
      "order": cycle_limit = 25000;
      "mbist": cycle_limit = 45000;
      default: cycle_limit = 20000;
    endcase
    $display("run %s: seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    start_up();
    case (test_name)
      "order": run_order();
      "underflow": run_underflow();
      "reset": run_reset();
      "full": run_full();
      "mbist": run_mbist();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    $display("run %s: %0d dispatches, %0d fast and %0d slow issues, %0d wakes, %0d stalls, %0d pulses",
             test_name, dispatches, fast_issues, slow_issues, wakes, stalls, pulses_seen);
    $display("run %s: %0d updates of one counter on consecutive edges, %0d double issue-queue writes",
             test_name, back_to_back, double_writes);
    $display("FIGURE slice_cycles %0d", cycle);
    $display("FIGURE slice_fast_latency_cycles %0d", fast_latency_max);
    $display("FIGURE slice_clear_cycles %0d", clear_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d errors, %0d tags left the issue queue late", test_name, errors, late_issues);
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  end

  // time watchdog in case the clock stops counting
  initial begin
    #1;
    #(2.0 * cycle_limit * period_ns);
    fatal("time watchdog");
  end

endmodule
