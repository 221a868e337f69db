module aou_tb;

  import aou_pkg::*;
  import aou_ref_model::*;

  localparam int LATENCY = 10;
  localparam int CLEAR_CYCLES = 128;
  localparam int DUE_SLOTS = 2048;

  // source modes
  localparam int SRC_OFF = 0;
  localparam int SRC_UNIFORM = 1;
  localparam int SRC_HOT = 2;
  localparam int SRC_BANK = 3;
  localparam int SRC_SCRIPT = 4;

  // host modes
  localparam int HOST_HIGH = 0;
  localparam int HOST_LOW = 1;
  localparam int HOST_RANDOM = 2;
  localparam int HOST_BURSTY = 3;
  localparam int HOST_TOGGLE = 4;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic rx_valid = 1'b0;
  logic rx_ready;
  logic [DESC_WIDTH-1:0] rx_desc = '0;
  logic host_valid;
  logic host_ready = 1'b0;
  logic [DESC_WIDTH-1:0] host_desc;
  logic [TAG_WIDTH-1:0] host_tag;
  logic cpl_valid = 1'b0;
  logic cpl_ready;
  logic [TAG_WIDTH-1:0] cpl_tag = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic mbist_mode = 1'b0;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic mbist_fail;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  aou dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_desc(rx_desc),
    .host_valid(host_valid),
    .host_ready(host_ready),
    .host_desc(host_desc),
    .host_tag(host_tag),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_tag(cpl_tag),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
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
  string test_name = "workload";
  int unsigned seed = 1;
  longint cycle_limit = 30000;
  longint cycle = 0;
  ref_model model;

  // receive source
  int src_mode = SRC_OFF;
  int src_gap_pct = 0;
  int src_withdraw_pct = 0;
  int src_gap_period = 0;
  bit src_quiet[longint];
  int hot_pct = 0;
  logic [63:0] hot_lines[$];
  logic [63:0] script[$];
  int unsigned serial = 0;

  // host and completion source
  int host_mode = HOST_HIGH;
  int host_ready_pct = 100;
  int host_low_left = 0;
  bit cpl_auto = 1'b1;
  int cpl_min = 0;
  int cpl_max = 0;
  int due[DUE_SLOTS][$];
  int cpl_queue[$];
  int held[$];
  int inject[$];
  bit cpl_flush = 1'b0;
  bit same_cycle_request = 1'b0;

  // port state
  bit judge = 1'b0;
  bit closed = 1'b0;
  bit cpl_open = 1'b0;
  longint grace_until = 0;
  longint release_cycle = -1;
  longint open_cycle = -1;
  longint stop_from = -1;
  logic prev_host_valid = 1'b0;
  logic prev_host_ready = 1'b0;
  logic [DESC_WIDTH-1:0] prev_host_desc = '0;
  logic [TAG_WIDTH-1:0] prev_host_tag = '0;
  logic prev_done = 1'b0;
  longint done_rise = -1;
  longint last_rx_fire = -1;
  longint last_host_fire = -1;
  int rx_blocked_cycles = 0;
  bit drop_sticky = 1'b0;
  localparam int OUTSTANDING_WINDOW = 128;
  int outstanding_history[OUTSTANDING_WINDOW] = '{default: 0};
  localparam int COUNT_HISTORY = 256;
  int count_history[2][COUNT_HISTORY];

  // receive gaps and bist pins under watch
  bit gap_watch = 1'b0;
  int early_gaps = 0;
  bit bist_watch = 1'b0;
  longint bist_watch_from = 0;
  int bist_watch_min = 0;
  int bist_watch_errors = 0;
  string bist_watch_name = "";
  int presetn_low_cycles = 0;
  int closed_cycles = 0;
  int closed_rx_offers = 0;
  int closed_cpl_offers = 0;
  int closed_transfers = 0;

  // latency and rate figures
  bit latency_on = 1'b0;
  int latency_samples = 0;
  int latency_max = 0;
  int latency_min = 1000000;
  int skipped_busy = 0;
  int skipped_stall = 0;
  int skipped_scarce = 0;
  int skipped_host = 0;
  longint last_host_low = -1000000;
  longint drained = -1;
  bit window_on = 1'b0;
  int window_issues = 0;
  int window_cycles = 0;
  longint window_outstanding = 0;
  int woken_issues = 0;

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

  // a line with the given 14-bit hash, one per salt
  function automatic logic [63:0] line_address(int hash, int unsigned salt);
    logic [63:0] addr;
    addr[63:50] = salt[13:0];
    addr[49:36] = salt[27:14];
    addr[35:22] = {salt[31:28], salt[9:0]};
    addr[21:8] = hash[13:0] ^ addr[35:22] ^ addr[49:36] ^ addr[63:50];
    addr[7:0] = random32() & 8'hff;
    return addr;
  endfunction

  function automatic int make_hash(int slice, int bank, int lane, int row);
    return (row << 7) | (lane << 4) | (bank << 2) | slice;
  endfunction

  function automatic void fail(string text);
    model.fail(cycle, text);
  endfunction

  task automatic fatal(string text);
    $display("BENCH ERROR cycle %0d: %s", cycle, text);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic bit next_address(output logic [63:0] addr);
    addr = '0;
    case (src_mode)
      SRC_UNIFORM: addr = {random32(), random32()};
      SRC_HOT: begin
        if (hot_lines.size() > 0 && chance(hot_pct))
          addr = {hot_lines[random_below(hot_lines.size())][63:8], 8'(random32())};
        else
          addr = {random32(), random32()};
      end
      SRC_BANK: addr = line_address(make_hash(0, 0, random_below(8), random_below(128)), random32());
      SRC_SCRIPT: begin
        if (script.size() == 0)
          return 0;
        addr = script.pop_front();
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  // only operations that no allowed stall can reach are judged: an idle bucket, no bank stall,
  // free tags and credits, and a host ready since its buffer last ran empty
  function automatic void sample_latency(int id, op_t op, int latency);
    if (!op.quiet) begin
      skipped_busy++;
    end else if (op.stall_risk) begin
      skipped_stall++;
    end else if (op.scarce) begin
      skipped_scarce++;
    end else if (last_host_low >= op.accepted || drained < 0 || drained > op.accepted) begin
      skipped_host++;
    end else begin
      latency_samples++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
      if (latency > LATENCY)
        fail($sformatf("operation %0d without conflict or stall took %0d cycles to the host", id, latency));
    end
  endfunction

  // While gap_watch is set the stimulus rules out every stall, STOP and reset, so each arrival is
  // admitted in the cycle after its transfer and a run of transfers is a run of admissions. Only the
  // guard may then lower rx_ready, after PROGRESS_RUN transfers in a row.
  function automatic void receive_gap(int run);
    if (run >= PROGRESS_RUN)
      return;
    early_gaps++;
    if (early_gaps <= 4)
      fail($sformatf("rx_ready low after %0d transfers in consecutive cycles, fewer than PROGRESS_RUN = %0d, with no other cause",
                     run, PROGRESS_RUN));
  endfunction

  // one call per core cycle, at the falling edge: drives are set for the next rising edge,
  // and a transfer is counted when both sides show it before that edge
  bit rx_took = 1'b0;
  bit cpl_took = 1'b0;

  task automatic drive();
    logic [63:0] addr;

    // receive offer
    if (rx_valid && !rx_took && src_mode != SRC_OFF
        && (src_mode == SRC_SCRIPT || !chance(src_withdraw_pct))) begin
      rx_valid = 1'b1;
    end else begin
      rx_valid = 1'b0;
      if (src_mode != SRC_OFF && !chance(src_gap_pct)
          && !(src_gap_period > 0 && cycle % src_gap_period == 0) && !src_quiet.exists(cycle)
          && next_address(addr)) begin
        rx_valid = 1'b1;
        rx_desc = {serial, random32(), addr};
        serial++;
      end
    end

    // a completion offered in the cycle in which the host takes the same tag
    if (same_cycle_request && host_valid && !cpl_valid && !cpl_flush) begin
      same_cycle_request = 1'b0;
      host_ready = 1'b1;
      cpl_valid = 1'b1;
      cpl_tag = host_tag;
      return;
    end

    // host ready
    case (host_mode)
      HOST_HIGH: host_ready = 1'b1;
      HOST_LOW: host_ready = 1'b0;
      HOST_RANDOM: host_ready = chance(host_ready_pct);
      HOST_TOGGLE: host_ready = !host_ready;
      HOST_BURSTY: begin
        if (host_low_left > 0) begin
          host_low_left--;
          host_ready = 1'b0;
        end else if (random_below(400) == 0) begin
          host_low_left = random_below(6);
          host_ready = 1'b0;
        end else begin
          host_ready = 1'b1;
        end
      end
      default: host_ready = 1'b1;
    endcase

    // completion offer
    if (cpl_flush) begin
      cpl_flush = 1'b0;
      cpl_valid = 1'b0;
    end else if (!(cpl_valid && !cpl_took)) begin
      cpl_valid = 1'b0;
      if (inject.size() > 0) begin
        cpl_valid = 1'b1;
        cpl_tag = TAG_WIDTH'(inject.pop_front());
      end else if (cpl_queue.size() > 0) begin
        cpl_valid = 1'b1;
        cpl_tag = TAG_WIDTH'(cpl_queue.pop_front());
      end
    end
  endtask

  task automatic step();
    bit rx_fire;
    bit cpl_fire;
    bit host_fire;
    bit checking;
    bit taken;
    int id;
    int latency;
    op_t op;

    cycle++;
    if (cycle > cycle_limit)
      fatal($sformatf("watchdog: %0d cycles", cycle_limit));
    model.tick(cycle);
    drive();
    rx_fire = rx_valid && rx_ready;
    cpl_fire = cpl_valid && cpl_ready;
    host_fire = host_valid && host_ready;
    rx_took = rx_fire;
    cpl_took = cpl_fire;
    checking = judge && cycle > grace_until;

    // closed ports during reset, counter clear and bist mode
    if (checking && closed) begin
      if (cpl_ready && release_cycle >= 0) begin
        if (cycle - release_cycle < CLEAR_CYCLES)
          fail($sformatf("ports opened %0d cycles after reset or bist exit, before the counter clear",
                         cycle - release_cycle));
        closed = 1'b0;
        cpl_open = 1'b1;
        open_cycle = cycle;
      end else begin
        closed_cycles++;
        closed_rx_offers += int'(rx_valid);
        closed_cpl_offers += int'(cpl_valid);
        if (rx_fire || cpl_fire || host_fire)
          closed_transfers++;
        if (rx_ready || cpl_ready || host_valid)
          fail($sformatf("port open while closed: rx_ready %0b cpl_ready %0b host_valid %0b",
                         rx_ready, cpl_ready, host_valid));
      end
    end
    if (checking && cpl_open && !cpl_ready)
      fail("cpl_ready fell while the core is ready");

    // host port holds an offer until it is taken
    if (checking && !closed && prev_host_valid && !prev_host_ready) begin
      if (!host_valid)
        fail("host_valid dropped without a transfer");
      else if (host_desc != prev_host_desc || host_tag != prev_host_tag)
        fail("host_desc or host_tag changed while waiting for host_ready");
    end

    // transfers at the coming edge
    if (checking && !closed) begin
      if (rx_fire) begin
        id = model.arrival(cycle, rx_desc);
        last_rx_fire = cycle;
        if (stop_from >= 0 && cycle >= stop_from)
          fail("arrival taken while CTRL.STOP is set");
      end
      if (cpl_fire) begin
        taken = model.completion(cycle, int'(cpl_tag));
        if (!taken)
          drop_sticky = 1'b1;
      end
      if (host_fire) begin
        last_host_fire = cycle;
        id = model.issue(cycle, host_desc, int'(host_tag));
        if (id >= 0) begin
          op = model.ops[id];
          latency = int'(cycle - op.accepted);
          if (window_on)
            window_issues++;
          if (op.conflict)
            woken_issues++;
          if (latency_on)
            sample_latency(id, op, latency);
          if (cpl_auto)
            due[int'((cycle + random_range(cpl_min, cpl_max)) % DUE_SLOTS)].push_back(int'(host_tag));
          else
            held.push_back(int'(host_tag));
        end
      end
      if (rx_valid && !rx_ready)
        rx_blocked_cycles++;
      if (gap_watch && !rx_ready)
        receive_gap(model.receive_run);
      model.receive_cycle(cycle, rx_ready, rx_fire);
    end
    model.check_wakes(cycle);
    outstanding_history[int'(cycle % OUTSTANDING_WINDOW)] = model.outstanding;
    count_history[0][int'(cycle % COUNT_HISTORY)] = model.outstanding;
    count_history[1][int'(cycle % COUNT_HISTORY)] = model.drop_count();
    if (window_on) begin
      window_cycles++;
      window_outstanding += model.outstanding;
    end

    // host drain tracking for the latency rule
    if (!host_ready) begin
      last_host_low = cycle;
      drained = -1;
    end else if (!host_valid && drained < 0) begin
      drained = cycle;
    end

    // bist done pin
    if (mbist_done && !prev_done)
      done_rise = cycle;
    prev_done = mbist_done;

    prev_host_valid = host_valid;
    prev_host_ready = host_ready;
    prev_host_desc = host_desc;
    prev_host_tag = host_tag;

    // completions due now
    while (due[int'(cycle % DUE_SLOTS)].size() > 0)
      cpl_queue.push_back(due[int'(cycle % DUE_SLOTS)].pop_front());
  endtask

  always @(negedge clk)
    step();

  // apb side checks
  longint pclk_cycle = 0;
  longint apb_release_pclk = 0;

  always @(negedge pclk) begin
    pclk_cycle++;
    if (!presetn) begin
      presetn_low_cycles++;
    end else begin
      if (presetn_low_cycles > 0)
        apb_release_pclk = pclk_cycle;
      presetn_low_cycles = 0;
    end
    if (presetn_low_cycles >= 4 && apb_pready)
      fail("apb_pready high while presetn is low");
    if (bist_watch)
      watch_bist_pins();
  end

  // clocks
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

  initial begin
    #3.1;
    forever begin
      #5.0;
      pclk = !pclk;
    end
  end

  // apb master
  localparam int APB_WAIT_LIMIT = 40;
  localparam int COUNT_CROSSING_PCLK = 20;

  bit apb_back_to_back = 1'b0;
  longint apb_start_pclk = 0;
  longint apb_setup_cycle = 0;
  longint apb_done_cycle = 0;
  real apb_done_ns = 0.0;

  // the core cycle whose rising edge is the first at or after now
  function automatic longint next_clk_cycle();
    return clk ? cycle + 1 : cycle;
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int waits);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_start_pclk = pclk_cycle;
    @(posedge pclk);
    apb_setup_cycle = next_clk_cycle();
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      waits++;
      if (waits > APB_WAIT_LIMIT)
        fatal($sformatf("apb access to 0x%03x never completed", addr));
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    apb_done_ns = $realtime;
    apb_done_cycle = next_clk_cycle();
    if (!apb_back_to_back) begin
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  function automatic bit is_register(logic [11:0] addr, logic [11:0] register);
    return (addr & 12'hffc) == register;
  endfunction

  // Counts may wait for their first crossing after an apb reset, and writes that act on the core
  // wait until a read can see their effect. Every other access completes without wait states.
  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output bit error);
    int waits;
    bit count;
    apb_access(1'b0, addr, 32'h0, data, error, waits);
    count = is_register(addr, REG_OUTSTANDING) || is_register(addr, REG_DROP_COUNT);
    if (waits != 0 && !(count && apb_start_pclk - apb_release_pclk <= COUNT_CROSSING_PCLK))
      fail($sformatf("apb read of 0x%03x took %0d wait states", addr, waits));
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    int waits;
    apb_access(1'b1, addr, data, unused, error, waits);
    if (waits != 0 && !is_register(addr, REG_CTRL) && !is_register(addr, REG_STATUS))
      fail($sformatf("apb write of 0x%03x took %0d wait states", addr, waits));
  endtask

  task automatic apb_idle();
    apb_back_to_back = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                             input string name);
    logic [31:0] data;
    bit error;
    apb_read(addr, data, error);
    if (error)
      fail($sformatf("read of %s gave pslverr", name));
    if ((data & mask) != (value & mask))
      fail($sformatf("%s read 0x%08x, expected 0x%08x under mask 0x%08x", name, data, value, mask));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input bit error_expected,
                              input string name);
    bit error;
    apb_write(addr, data, error);
    if (error != error_expected)
      fail($sformatf("write of 0x%08x to %s gave pslverr %0b, expected %0b", data, name, error,
                     error_expected));
  endtask

  // core-domain status lags by up to three pclk cycles
  task automatic settle();
    repeat (5) @(posedge pclk);
  endtask

  task automatic check_status(input bit ready, input bit core_reset, input bit in_bist);
    logic [31:0] value;
    value = {27'h0, in_bist, 1'b0, drop_sticky, core_reset, ready};
    expect_read(REG_STATUS, 32'h1f, value, "STATUS");
  endtask

  // a read returns a count of up to eight pclk cycles before it completes, which the window covers
  task automatic check_outstanding_window();
    logic [31:0] data;
    bit error;
    int low;
    int high;
    apb_read(REG_OUTSTANDING, data, error);
    low = TAGS;
    high = 0;
    foreach (outstanding_history[i]) begin
      if (outstanding_history[i] < low)
        low = outstanding_history[i];
      if (outstanding_history[i] > high)
        high = outstanding_history[i];
    end
    if (error || int'(data[9:0]) < low - 2 || int'(data[9:0]) > high + 3)
      fail($sformatf("OUTSTANDING read %0d, the ports saw %0d to %0d in the last %0d cycles",
                     data[9:0], low, high, OUTSTANDING_WINDOW));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // resets and mode changes
  task automatic start_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    judge = 1'b0;
    model.reset();
    wait_cycles(12);
    judge = 1'b1;
    closed = 1'b1;
    release_cycle = -1;
    grace_until = cycle;
    wait_cycles(8);
    #(0.37 * period_ns);
    rst_n = 1'b1;
    release_cycle = cycle;
    wait (presetn_low_cycles >= 6);
    @(posedge pclk);
    #2.7;
    presetn = 1'b1;
    wait_open(1000);
  endtask

  task automatic wait_open(int limit);
    int waited;
    waited = 0;
    while (closed && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (closed)
      fatal($sformatf("ports still closed %0d cycles after release", limit));
  endtask

  task automatic flush_host();
    foreach (due[i])
      due[i].delete();
    cpl_queue.delete();
    held.delete();
    inject.delete();
    cpl_flush = 1'b1;
    drop_sticky = 1'b0;
  endtask

  task automatic core_reset_assert();
    @(posedge clk);
    #(0.37 * period_ns);
    rst_n = 1'b0;
    cpl_open = 1'b0;
    closed = 1'b1;
    release_cycle = -1;
    grace_until = cycle + 4;
    model.reset();
    flush_host();
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(0.61 * period_ns);
    rst_n = 1'b1;
    if (!mbist_mode)
      release_cycle = cycle;
  endtask

  task automatic bist_enter();
    @(posedge clk);
    #(0.23 * period_ns);
    mbist_mode = 1'b1;
    cpl_open = 1'b0;
    closed = 1'b1;
    release_cycle = -1;
    grace_until = cycle + 4;
    model.reset();
    flush_host();
  endtask

  task automatic bist_exit();
    @(posedge clk);
    #(0.23 * period_ns);
    mbist_mode = 1'b0;
    if (rst_n)
      release_cycle = cycle;
  endtask

  task automatic apb_reset_pulse(int low_cycles, real fall_ns = 3.3, real rise_ns = 3.9);
    @(posedge pclk);
    #(fall_ns);
    presetn = 1'b0;
    repeat (low_cycles) @(posedge pclk);
    #(rise_ns);
    presetn = 1'b1;
  endtask

  // an access in the first pclk cycle after presetn rises must wait for the synchronized reset
  task automatic apb_first_access();
    logic [31:0] data;
    bit error;
    int waits;
    apb_access(1'b0, REG_ID, 32'h0, data, error, waits);
    if (waits == 0)
      fail("apb access completed in the first cycle after presetn rose");
    if (error || data != ID_VALUE)
      fail($sformatf("first access after presetn read ID 0x%08x pslverr %0b", data, error));
  endtask

  // traffic helpers
  task automatic drain(int limit);
    int waited;
    src_mode = SRC_OFF;
    cpl_auto = 1'b1;
    cpl_min = 0;
    cpl_max = 4;
    host_mode = HOST_HIGH;
    while (held.size() > 0)
      inject.push_back(held.pop_front());
    waited = 0;
    while ((model.outstanding > 0 || rx_valid) && waited < limit) begin
      @(posedge clk);
      while (held.size() > 0)
        inject.push_back(held.pop_front());
      waited++;
    end
    if (model.outstanding > 0)
      fail($sformatf("drain: %0d operations never completed, %0d of them never issued",
                     model.outstanding, model.waiting()));
    wait_cycles(20);
  endtask

  task automatic end_checks();
    drain(4000);
    settle();
    expect_read(REG_OUTSTANDING, 32'h3ff, 32'h0, "OUTSTANDING");
    check_status(1'b1, 1'b0, 1'b0);
    expect_read(REG_DROP_COUNT, 32'hffff, model.drop_count(), "DROP_COUNT");
    $display("run %s: %0d accepted, %0d issued, %0d completed, %0d dropped, %0d issued after waiting",
             test_name, model.accepted_total, model.issued_total, model.completed_total, model.drops,
             woken_issues);
    $display("run %s: largest bucket count %0d, largest unissued in one slice %0d",
             test_name, model.max_bucket_count, model.max_slice_unissued);
  endtask

  // every listed bucket must be at zero: a lone arrival issues at once
  task automatic probe_zero(int hashes[$]);
    int first;
    int late;
    int unique_hashes[$];
    unique_hashes = hashes.unique();
    first = model.ops.size();
    cpl_auto = 1'b0;
    host_mode = HOST_HIGH;
    foreach (unique_hashes[i])
      script.push_back(line_address(unique_hashes[i], random32()));
    src_mode = SRC_SCRIPT;
    wait_cycles(unique_hashes.size() + 60);
    late = 0;
    for (int i = first; i < model.ops.size(); i++) begin
      if (model.ops[i].issued < 0 || model.ops[i].issued - model.ops[i].accepted > 2 * LATENCY)
        late++;
    end
    if (model.ops.size() - first != unique_hashes.size())
      fail($sformatf("zero probe: %0d of %0d arrivals taken", model.ops.size() - first,
                     unique_hashes.size()));
    if (late > 0)
      fail($sformatf("zero probe: %0d of %0d buckets did not issue at once, so a counter is not zero",
                     late, unique_hashes.size()));
    drain(1000);
  endtask

  // one bucket, no completions: the slice takes its credits and the receive stage fills
  task automatic credit_probe(int slice);
    int first;
    int accepted;
    logic [63:0] addr;
    first = model.accepted_total;
    addr = line_address(make_hash(slice, random_below(4), random_below(8), random_below(128)), random32());
    cpl_auto = 1'b0;
    host_mode = HOST_HIGH;
    repeat (WAIT_DEPTH + 8)
      script.push_back(addr);
    src_mode = SRC_SCRIPT;
    wait_cycles(20);
    while (cycle - last_rx_fire < 100)
      @(posedge clk);
    accepted = model.accepted_total - first;
    $display("run %s: slice %0d took %0d arrivals to one bucket before rx_ready stayed low",
             test_name, slice, accepted);
    if (accepted != WAIT_DEPTH + 3)
      fail($sformatf("slice %0d took %0d arrivals to one bucket, expected %0d (credits plus one issued plus two receive entries)",
                     slice, accepted, WAIT_DEPTH + 3));
    if (rx_ready)
      fail("rx_ready high with the slice out of credits and the receive stage full");
    if (model.issued_total == 0 || model.at_host != 1)
      fail($sformatf("%0d operations at the host during the credit probe, expected 1", model.at_host));

    // keep the bucket full while it drains, so every wait-buffer entry is reused in a new order
    cpl_auto = 1'b1;
    cpl_min = 0;
    cpl_max = 2;
    while (held.size() > 0)
      inject.push_back(held.pop_front());
    repeat (3 * WAIT_DEPTH)
      script.push_back(addr);
    wait (script.size() == 0);
    drain(4000);
  endtask

  task automatic apb_stop(bit value);
    if (!value)
      stop_from = -1;
    expect_write(REG_CTRL, {31'h0, value}, 1'b0, "CTRL");
    if (value)
      stop_from = cycle + 12;
  endtask

  task automatic wait_outstanding_zero(int limit_reads);
    logic [31:0] data;
    bit error;
    int reads;
    reads = 0;
    data = 32'hffff_ffff;
    while (data[9:0] != 0 && reads < limit_reads) begin
      apb_read(REG_OUTSTANDING, data, error);
      reads++;
    end
    if (data[9:0] != 0)
      fail($sformatf("OUTSTANDING still %0d after %0d reads", data[9:0], reads));
  endtask

  // a tag that the model holds neither at the host nor recently freed
  function automatic int idle_tag();
    int tag;
    tag = random_below(TAGS);
    while (model.tag_op[tag] >= 0)
      tag = (tag + 1) % TAGS;
    return tag;
  endfunction

  task automatic begin_figures();
    window_on = 1'b1;
    window_issues = 0;
    window_cycles = 0;
    window_outstanding = 0;
    model.measuring = 1'b1;
    latency_on = 1'b1;
  endtask

  task automatic end_figures();
    window_on = 1'b0;
    model.measuring = 1'b0;
    latency_on = 1'b0;
  endtask

  function automatic string fixed2(real value);
    return $sformatf("%0d.%02d", int'($floor(value)), int'($floor(value * 100.0)) % 100);
  endfunction

  // directed cases: an offer pushed after a rising edge goes out for the next edge
  localparam logic [63:0] LANE_BIT = 64'h1 << 12;
  localparam logic [63:0] ROW_BIT = 64'h1 << 15;
  localparam logic [63:0] BANK_BIT = 64'h1 << 10;
  localparam logic [63:0] BUCKET_BITS = (64'h1 << 8) | (64'h1 << 22);
  localparam int WAKE_LIMIT = 40;

  int directed_serial = 0;

  task automatic directed_setup();
    drain(3000);
    script.delete();
    src_mode = SRC_SCRIPT;
    src_gap_pct = 0;
    src_withdraw_pct = 0;
    host_mode = HOST_HIGH;
    cpl_auto = 1'b0;
    wait_cycles(4);
  endtask

  // a new line of the given slice and bank, lane and row bit 0 clear
  function automatic logic [63:0] fresh_line(int slice, int bank);
    logic [63:0] line;
    line = line_address(make_hash(slice, bank, 2 * random_below(4), 2 * random_below(64)), random32());
    return {line[63:8], 8'h00};
  endfunction

  // each operation gets its own byte offset, so its address finds it again
  function automatic logic [63:0] operation(logic [63:0] line);
    directed_serial++;
    return {line[63:8], 8'(directed_serial)};
  endfunction

  task automatic offer(logic [63:0] addr);
    script.push_back(addr);
    src_mode = SRC_SCRIPT;
  endtask

  function automatic int find_op(logic [63:0] addr);
    for (int i = model.ops.size() - 1; i >= 0; i--)
      if (model.ops[i].desc[63:0] == addr)
        return i;
    return -1;
  endfunction

  function automatic int taken(logic [63:0] addr, longint at, string name);
    int id;
    id = find_op(addr);
    if (id < 0)
      fail($sformatf("%s: arrival %016x was not taken", name, addr));
    else if (at >= 0 && model.ops[id].accepted != at)
      fail($sformatf("%s: arrival %016x taken in cycle %0d, offered for %0d", name, addr,
                     model.ops[id].accepted, at));
    return id;
  endfunction

  task automatic complete(int id);
    int position;
    position = -1;
    if (id < 0 || model.ops[id].tag < 0)
      return;
    foreach (held[i])
      if (held[i] == model.ops[id].tag)
        position = i;
    if (position >= 0)
      held.delete(position);
    inject.push_back(model.ops[id].tag);
  endtask

  function automatic void expect_fast(int id, string name);
    if (id < 0)
      return;
    if (model.ops[id].issued < 0)
      fail($sformatf("%s: operation %0d to an idle bucket never reached the host", name, id));
    else if (model.ops[id].issued - model.ops[id].accepted != LATENCY)
      fail($sformatf("%s: operation %0d to an idle bucket took %0d cycles, expected %0d", name, id,
                     model.ops[id].issued - model.ops[id].accepted, LATENCY));
  endfunction

  function automatic void expect_waiting(int id, string name);
    if (id >= 0 && model.ops[id].issued >= 0)
      fail($sformatf("%s: operation %0d reached the host in cycle %0d while its bucket was held", name, id,
                     model.ops[id].issued));
  endfunction

  task automatic wait_issue(int id, string name);
    int waited;
    waited = 0;
    while (id >= 0 && model.ops[id].issued < 0 && waited < WAKE_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (id >= 0 && model.ops[id].issued < 0)
      fail($sformatf("%s: operation %0d not at the host %0d cycles after it could issue", name, id, WAKE_LIMIT));
  endtask

  function automatic void expect_completed(int id, longint at, string name);
    if (id >= 0 && model.last_completion[model.ops[id].hash] != at)
      fail($sformatf("%s: completion of operation %0d not taken in cycle %0d", name, id, at));
  endfunction

  // m1: two arrivals of one idle bucket in consecutive cycles
  task automatic case_m1(int slice);
    logic [63:0] line;
    logic [63:0] addr[2];
    int id[2];
    longint now;
    line = fresh_line(slice, random_below(4));
    foreach (addr[i])
      addr[i] = operation(line);
    @(posedge clk);
    now = cycle;
    foreach (addr[i])
      offer(addr[i]);
    wait_cycles(30);
    foreach (id[i])
      id[i] = taken(addr[i], now + 1 + i, "M1");
    expect_fast(id[0], "M1 first");
    expect_waiting(id[1], "M1 second");
    complete(id[0]);
    wait_issue(id[1], "M1 second");
    complete(id[1]);
    wait_cycles(10);
  endtask

  // m2: lane 0 and lane 1 of one row back to back, then lane 0 again
  task automatic case_m2(int slice);
    logic [63:0] line;
    logic [63:0] addr[3];
    int id[3];
    longint now;
    line = fresh_line(slice, random_below(4));
    addr[0] = operation(line);
    addr[1] = operation(line ^ LANE_BIT);
    addr[2] = operation(line);
    @(posedge clk);
    now = cycle;
    offer(addr[0]);
    offer(addr[1]);
    wait_cycles(4);
    offer(addr[2]);
    wait_cycles(30);
    id[0] = taken(addr[0], now + 1, "M2");
    id[1] = taken(addr[1], now + 2, "M2");
    id[2] = taken(addr[2], -1, "M2");
    expect_fast(id[0], "M2 lane 0");
    expect_fast(id[1], "M2 lane 1");
    expect_waiting(id[2], "M2 lane 0 again");
    complete(id[1]);
    wait_cycles(30);
    expect_waiting(id[2], "M2 lane 0 again after lane 1 completed");
    complete(id[0]);
    wait_issue(id[2], "M2 lane 0 again");
    complete(id[2]);
    wait_cycles(10);
  endtask

  // m3: the holder's completion and an arrival of its bucket, or of its bank, meet in s2
  task automatic case_m3(int slice, bit same_bucket);
    logic [63:0] line;
    logic [63:0] holder_addr;
    logic [63:0] addr;
    int holder;
    int id;
    longint now;
    string name;
    name = same_bucket ? "M3 same bucket" : "M3 same bank";
    line = fresh_line(slice, random_below(4));
    holder_addr = operation(line);
    offer(holder_addr);
    wait_cycles(20);
    holder = taken(holder_addr, -1, name);
    expect_fast(holder, name);
    addr = operation(same_bucket ? line ^ BUCKET_BITS : line ^ LANE_BIT);
    @(posedge clk);
    now = cycle;
    complete(holder);
    @(posedge clk);
    offer(addr);
    wait_cycles(30);
    expect_completed(holder, now + 1, name);
    id = taken(addr, now + 2, name);
    wait_issue(id, name);
    if (id >= 0 && model.ops[id].issued >= 0 && model.ops[id].issued - model.ops[id].accepted <= LATENCY)
      fail($sformatf("%s: arrival stalled by a completion in its bank reached the host in %0d cycles", name,
                     model.ops[id].issued - model.ops[id].accepted));
    complete(id);
    wait_cycles(10);
  endtask

  // m4: three arrivals of one bucket, completed one by one
  task automatic case_m4(int slice);
    logic [63:0] line;
    logic [63:0] addr[3];
    int id[3];
    longint now;
    line = fresh_line(slice, random_below(4));
    foreach (addr[i])
      addr[i] = operation(i == 1 ? line ^ BUCKET_BITS : line);
    @(posedge clk);
    now = cycle;
    foreach (addr[i])
      offer(addr[i]);
    wait_cycles(30);
    foreach (id[i])
      id[i] = taken(addr[i], now + 1 + i, "M4");
    expect_fast(id[0], "M4 first");
    expect_waiting(id[1], "M4 second");
    expect_waiting(id[2], "M4 third");
    complete(id[0]);
    wait_issue(id[1], "M4 second");
    wait_cycles(30);
    expect_waiting(id[2], "M4 third");
    complete(id[1]);
    wait_issue(id[2], "M4 third");
    complete(id[2]);
    wait_cycles(10);
  endtask

  // m5: an arrival held in the arrival queue, and one more of its bucket right behind
  task automatic case_m5(int slice);
    logic [63:0] line;
    logic [63:0] holder_addr;
    logic [63:0] addr[2];
    int holder;
    int id[2];
    longint now;
    line = fresh_line(slice, random_below(4));
    holder_addr = operation(line ^ LANE_BIT);
    offer(holder_addr);
    wait_cycles(20);
    holder = taken(holder_addr, -1, "M5");
    addr[0] = operation(line);
    addr[1] = operation(line ^ BUCKET_BITS);
    @(posedge clk);
    now = cycle;
    complete(holder);
    @(posedge clk);
    offer(addr[0]);
    offer(addr[1]);
    wait_cycles(30);
    expect_completed(holder, now + 1, "M5");
    id[0] = taken(addr[0], now + 2, "M5");
    id[1] = taken(addr[1], now + 3, "M5");
    wait_issue(id[0], "M5 first");
    expect_waiting(id[1], "M5 second");
    complete(id[0]);
    wait_issue(id[1], "M5 second");
    complete(id[1]);
    wait_cycles(10);
  endtask

  // holder and waiter of one bucket, the holder at the host
  task automatic hold_with_waiter(logic [63:0] line, output int holder, output int waiter, input string name);
    logic [63:0] addr[2];
    addr[0] = operation(line);
    addr[1] = operation(line ^ BUCKET_BITS);
    offer(addr[0]);
    offer(addr[1]);
    wait_cycles(30);
    holder = taken(addr[0], -1, name);
    waiter = taken(addr[1], -1, name);
    expect_waiting(waiter, name);
  endtask

  // m6: a wake in bank 0 and a waiting arrival in bank 1 in one s3 cycle
  task automatic case_m6(int slice);
    logic [63:0] line;
    logic [63:0] other;
    logic [63:0] addr;
    int holder;
    int waiter;
    int other_holder;
    int id;
    longint now;
    line = fresh_line(slice, 0);
    hold_with_waiter(line, holder, waiter, "M6");
    other = operation(line ^ BANK_BIT);
    offer(other);
    wait_cycles(20);
    other_holder = taken(other, -1, "M6");
    addr = operation(line ^ BANK_BIT ^ BUCKET_BITS);
    @(posedge clk);
    now = cycle;
    complete(holder);
    @(posedge clk);
    offer(addr);
    wait_cycles(30);
    expect_completed(holder, now + 1, "M6");
    id = taken(addr, now + 2, "M6");
    wait_issue(waiter, "M6 woken waiter");
    expect_waiting(id, "M6 arrival to the held bucket");
    complete(other_holder);
    wait_issue(id, "M6 arrival to the held bucket");
    complete(waiter);
    complete(id);
    wait_cycles(10);
  endtask

  // m7: a wake in bank 0 and an arrival from the arrival queue that finds zero in bank 1, in one s3 cycle
  task automatic case_m7(int slice);
    logic [63:0] line;
    logic [63:0] other;
    logic [63:0] addr;
    int holder;
    int waiter;
    int other_holder;
    int id;
    longint now;
    line = fresh_line(slice, 0);
    hold_with_waiter(line, holder, waiter, "M7");
    other = operation(line ^ BANK_BIT);
    offer(other);
    wait_cycles(20);
    other_holder = taken(other, -1, "M7");
    addr = operation(line ^ BANK_BIT ^ LANE_BIT);
    @(posedge clk);
    now = cycle;
    complete(other_holder);
    @(posedge clk);
    offer(addr);
    complete(holder);
    wait_cycles(30);
    expect_completed(other_holder, now + 1, "M7");
    expect_completed(holder, now + 2, "M7");
    id = taken(addr, now + 2, "M7");
    wait_issue(waiter, "M7 woken waiter");
    wait_issue(id, "M7 arrival from the arrival queue");
    if (waiter >= 0 && id >= 0 && model.ops[waiter].issued >= 0 && model.ops[id].issued >= 0) begin
      if (model.ops[id].issued <= model.ops[waiter].issued)
        fail($sformatf("M7: arrival from the arrival queue (taken in cycle %0d) reached the host in cycle %0d, not after the waiter woken by the completion of cycle %0d (host in cycle %0d)",
                       model.ops[id].accepted, model.ops[id].issued, now + 2, model.ops[waiter].issued));
      if (model.ops[id].issued - model.ops[id].accepted <= LATENCY)
        fail("M7: arrival stalled in the arrival queue reached the host on the fixed path");
    end
    complete(waiter);
    complete(id);
    wait_cycles(10);
  endtask

  // m8: the host stalls until the fast credits are used up, then an arrival to an idle bucket
  task automatic case_m8(int slice);
    logic [63:0] addr[$];
    int id[$];
    int used[int];
    logic [63:0] line;
    int count;
    count = FAST_ENTRIES + HOST_ENTRIES + 4;
    host_mode = HOST_LOW;

    // every arrival needs a bucket of its own, since none completes before the check
    for (int i = 0; i <= count; i++) begin
      do
        line = fresh_line(slice, i % BANKS);
      while (used.exists(line_hash(line)));
      used[line_hash(line)] = 1;
      addr.push_back(operation(line));
    end
    for (int i = 0; i < count; i++)
      offer(addr[i]);
    wait_cycles(count + 40);
    offer(addr[count]);
    wait_cycles(40);
    foreach (addr[i])
      id.push_back(taken(addr[i], -1, "M8"));
    foreach (id[i])
      expect_waiting(id[i], "M8 while the host was stalled");
    host_mode = HOST_HIGH;
    wait_cycles(60);
    foreach (id[i])
      if (id[i] >= 0 && model.ops[id[i]].issued < 0)
        fail($sformatf("M8: operation %0d of %0d not at the host 60 cycles after the host resumed", i, count + 1));
    foreach (id[i])
      complete(id[i]);
    wait_cycles(40);
    addr[0] = operation(fresh_line(slice, 0));
    offer(addr[0]);
    wait_cycles(20);
    id[0] = taken(addr[0], -1, "M8 after the stall");
    expect_fast(id[0], "M8 after the stall");
    complete(id[0]);
    wait_cycles(10);
  endtask

  // m9: a slice full of waiters, then one issued tag lets exactly the next arrival in
  task automatic case_m9(int slice);
    logic [63:0] line;
    int first;
    int holder;
    longint now;
    longint reopened;
    line = fresh_line(slice, random_below(4));
    first = model.ops.size();
    repeat (WAIT_DEPTH + 8)
      offer(operation(line));
    wait_cycles(WAIT_DEPTH + 40);
    if (model.ops.size() - first != WAIT_DEPTH + 3)
      fail($sformatf("M9: %0d arrivals taken to one bucket, expected %0d", model.ops.size() - first,
                     WAIT_DEPTH + 3));
    holder = first;
    expect_fast(holder, "M9 holder");
    @(posedge clk);
    now = cycle;
    complete(holder);
    while (cycle - now < 60 && model.ops.size() - first == WAIT_DEPTH + 3)
      @(posedge clk);
    reopened = model.ops.size() - first > WAIT_DEPTH + 3 ? model.ops[model.ops.size() - 1].accepted : -1;
    $display("run %s: M9 completion in cycle %0d, next arrival of the slice taken in cycle %0d", test_name,
             now + 1, reopened);
    if (reopened < 0)
      fail("M9: no arrival taken within 60 cycles of the completion that woke a waiter");
    else if (reopened <= now + 1 + 7)
      fail($sformatf("M9: arrival taken %0d cycles after the completion, before the woken tag can reach T1",
                     reopened - now - 1));
    drain(3000);
    script.delete();
    src_mode = SRC_SCRIPT;
    cpl_auto = 1'b0;
  endtask

  // m10 and a reused tag: every tag in use, the last one completed and given to its own bucket again
  task automatic case_m10();
    logic [63:0] line;
    logic [63:0] addr[3];
    int id[3];
    int first;
    int other;
    int drops;
    longint now;
    line = line_address(14'h2a5a, random32());
    line[7:0] = 8'h00;
    first = model.ops.size();
    for (int i = 0; i < TAGS - 1; i++)
      offer({40'h0, 14'(i), 8'(i)});
    addr[0] = operation(line);
    offer(addr[0]);
    wait_cycles(TAGS + 40);
    if (model.at_host != TAGS)
      fail($sformatf("M10: %0d operations at the host, expected %0d", model.at_host, TAGS));
    addr[1] = operation(line ^ BUCKET_BITS);
    addr[2] = operation(line);
    offer(addr[1]);
    offer(addr[2]);
    wait_cycles(40);
    foreach (id[i])
      id[i] = taken(addr[i], -1, "M10");
    expect_waiting(id[1], "M10 arrival without a tag");
    expect_waiting(id[2], "M10 arrival without a tag");
    drops = model.drops;
    @(posedge clk);
    now = cycle;
    complete(id[0]);
    inject.push_back(model.ops[id[0]].tag);
    wait_issue(id[1], "M10 arrival given the freed tag");
    expect_completed(id[0], now + 1, "M10");
    if (model.drops != drops + 1)
      fail("M10: a second completion of the freed tag was not dropped");
    if (id[1] >= 0 && model.ops[id[1]].issued >= 0 && model.ops[id[1]].tag != model.ops[id[0]].tag)
      fail($sformatf("M10: arrival issued with tag %0d, the only free tag was %0d", model.ops[id[1]].tag,
                     model.ops[id[0]].tag));
    expect_waiting(id[2], "M10 third arrival");

    // a tag of another bucket frees, but the third arrival must wait for the reused tag's completion
    other = first;
    complete(other);
    wait_cycles(40);
    expect_waiting(id[2], "M10 third arrival after another tag was freed");
    drops = model.drops;
    complete(id[1]);
    wait_issue(id[2], "M10 third arrival");
    if (model.drops != drops)
      fail("M10: completion of the reused tag at the host was dropped");
    drain(3000);
    script.delete();
    src_mode = SRC_SCRIPT;
    cpl_auto = 1'b0;
  endtask

  // m11: with the host stalled, completions of every tag reach tags in merge queues and the output buffer
  task automatic case_m11();
    logic [63:0] first_addr[$];
    logic [63:0] second_addr[$];
    int id[$];
    int second[$];
    int drops;
    host_mode = HOST_LOW;
    for (int i = 0; i < 12; i++) begin
      first_addr.push_back(operation(fresh_line(i % SLICES, (i / SLICES) % BANKS)));
      second_addr.push_back(operation(first_addr[i] ^ BUCKET_BITS));
      offer(first_addr[i]);
    end
    wait_cycles(40);
    foreach (first_addr[i])
      id.push_back(taken(first_addr[i], -1, "M11"));
    drops = model.drops;
    for (int t = 0; t < TAGS; t++)
      inject.push_back(t);
    wait_cycles(TAGS + 20);
    if (model.drops != drops + TAGS)
      fail($sformatf("M11: %0d of %0d completions with no tag at the host dropped", model.drops - drops, TAGS));
    foreach (second_addr[i])
      offer(second_addr[i]);
    wait_cycles(30);
    foreach (second_addr[i])
      second.push_back(taken(second_addr[i], -1, "M11"));
    foreach (id[i])
      expect_waiting(id[i], "M11 while the host was stalled");
    host_mode = HOST_HIGH;
    wait_cycles(60);
    foreach (id[i])
      if (id[i] >= 0 && model.ops[id[i]].issued < 0)
        fail($sformatf("M11: operation %0d never reached the host after the stall", id[i]));
    foreach (second[i])
      expect_waiting(second[i], "M11 second arrival");
    settle();
    expect_read(REG_DROP_COUNT, 32'hffff, model.drop_count(), "DROP_COUNT after M11");
    drain(3000);
    script.delete();
    src_mode = SRC_SCRIPT;
    cpl_auto = 1'b0;
  endtask

  // an arrival and its bucket's completion offered in one cycle reach s3 one cycle apart,
  // so the wake searches the entry enqueued at the edge before
  task automatic case_enqueue_wake(int slice, int offset);
    logic [63:0] line;
    logic [63:0] addr[3];
    int id[3];
    longint now;
    string name;
    name = $sformatf("enqueue and wake, completion %0d cycles after the arrival", offset);
    line = fresh_line(slice, random_below(4));
    addr[0] = operation(line);
    addr[1] = operation(line ^ BUCKET_BITS);
    addr[2] = operation(line);
    offer(addr[0]);
    wait_cycles(20);
    id[0] = taken(addr[0], -1, name);
    expect_fast(id[0], name);
    @(posedge clk);
    now = cycle;
    offer(addr[1]);
    offer(addr[2]);
    repeat (offset)
      @(posedge clk);
    complete(id[0]);
    wait_cycles(30);
    id[1] = taken(addr[1], now + 1, name);
    id[2] = taken(addr[2], now + 2, name);
    expect_completed(id[0], now + 1 + offset, name);
    wait_issue(id[1], name);
    expect_waiting(id[2], name);
    complete(id[1]);
    wait_issue(id[2], name);
    complete(id[2]);
    wait_cycles(10);
  endtask

  // five holders in slice 0, each with one waiter
  task automatic wake_group(output int holders[$], output int waiters[$], input int group);
    int holder;
    int waiter;
    logic [63:0] line;
    for (int i = 0; i < 5; i++) begin
      line = line_address(make_hash(0, i % BANKS, 2 * random_below(4), 2 * (6 * (5 * group + i) + 1)), random32());
      hold_with_waiter({line[63:8], 8'h00}, holder, waiter, "D1 setup");
      holders.push_back(holder);
      waiters.push_back(waiter);
    end
  endtask

  // d1: arrivals in 10 of 11 cycles while completions wake five waiters in slice 0 on successive cycles
  task automatic case_d1();
    int holders[2][$];
    int waiters[2][$];
    int first;
    int last;
    int checked;
    int checked_slice0;
    int skipped;
    int latency;
    longint burst[2];
    for (int g = 0; g < 2; g++)
      wake_group(holders[g], waiters[g], g);

    // background: new lines, half of them in slice 0
    first = model.ops.size();
    for (int i = 0; i < 360; i++)
      offer(operation(fresh_line(i % 2 == 0 ? 0 : random_below(SLICES), random_below(BANKS))));
    src_gap_period = 11;
    for (int g = 0; g < 2; g++) begin
      wait_cycles(120);
      @(posedge clk);
      burst[g] = cycle + 1;
      foreach (holders[g][i])
        complete(holders[g][i]);
    end
    wait (script.size() == 0);
    wait_cycles(40);
    src_gap_period = 0;
    last = model.ops.size();

    for (int g = 0; g < 2; g++)
      foreach (holders[g][i]) begin
        expect_completed(holders[g][i], burst[g] + i, "D1 burst");
        if (waiters[g][i] >= 0 && model.ops[waiters[g][i]].issued < 0)
          fail($sformatf("D1: woken waiter %0d of burst %0d never reached the host", i, g));
      end

    // every arrival that met no busy bucket and no bank stall
    checked = 0;
    checked_slice0 = 0;
    skipped = 0;
    for (int i = first; i < last; i++) begin
      if (!model.ops[i].quiet || model.ops[i].stall_risk || model.ops[i].scarce) begin
        skipped++;
        continue;
      end
      checked++;
      if (hash_slice(model.ops[i].hash) == 0 && model.ops[i].accepted >= burst[0] && model.ops[i].accepted < burst[0] + 60)
        checked_slice0++;
      latency = model.ops[i].issued < 0 ? -1 : int'(model.ops[i].issued - model.ops[i].accepted);
      if (latency != LATENCY)
        fail($sformatf("D1: arrival %0d to slice %0d in cycle %0d reached the host after %0d cycles, expected %0d",
                       i, hash_slice(model.ops[i].hash), model.ops[i].accepted, latency, LATENCY));
    end
    $display("run %s: D1 latency checked on %0d of %0d arrivals (%0d to slice 0 after the first wakes), %0d skipped for a bank stall",
             test_name, checked, last - first, checked_slice0, skipped);
    if (checked < 250 || checked_slice0 < 15)
      fail($sformatf("D1: only %0d arrivals checked, %0d of them to slice 0 after the wakes", checked, checked_slice0));
    drain(3000);
  endtask

  // Two buckets of one slice take turns in every wait-buffer entry, and their holders complete on
  // successive cycles. The second wake then searches an entry that the first wake passed over, and
  // the two orders together put every entry in that place once.
  task automatic case_full_wake(int slice, int order);
    logic [63:0] line[2];
    logic [63:0] addr[2][$];
    int holder[2];
    int waiters[2][$];
    int first;
    int second;
    int held_back;
    longint now;
    string name;
    name = $sformatf("full wait buffer, slice %0d, order %0d", slice, order);
    line[0] = fresh_line(slice, 0);
    line[1] = fresh_line(slice, 1);

    // two holders, then every entry filled in turn, lowest entry first
    for (int b = 0; b < 2; b++) begin
      addr[b].push_back(operation(line[b]));
      offer(addr[b][0]);
    end
    for (int i = 0; i < WAIT_DEPTH; i++) begin
      addr[i % 2].push_back(operation(line[i % 2]));
      offer(addr[i % 2][$]);
    end
    wait_cycles(WAIT_DEPTH + 60);
    held_back = 0;
    for (int b = 0; b < 2; b++) begin
      holder[b] = taken(addr[b][0], -1, name);
      if (holder[b] >= 0 && model.ops[holder[b]].issued < 0)
        fail($sformatf("%s: holder of bucket %0d never reached the host", name, b));
      for (int i = 1; i < addr[b].size(); i++) begin
        waiters[b].push_back(taken(addr[b][i], -1, name));
        if (waiters[b][$] >= 0 && model.ops[waiters[b][$]].issued < 0)
          held_back++;
      end
    end
    if (held_back != WAIT_DEPTH)
      fail($sformatf("%s: %0d operations waiting in the slice, expected %0d", name, held_back, WAIT_DEPTH));

    // one wake of each bucket per round, on successive cycles
    for (int r = 0; r < WAIT_DEPTH / 2; r++) begin
      first = (r + order) % 2;
      second = 1 - first;
      @(posedge clk);
      now = cycle;
      complete(holder[first]);
      complete(holder[second]);
      wait_issue(waiters[first][r], name);
      wait_issue(waiters[second][r], name);
      expect_completed(holder[first], now + 1, name);
      expect_completed(holder[second], now + 2, name);
      for (int b = 0; b < 2; b++) begin
        if (r + 1 < waiters[b].size())
          expect_waiting(waiters[b][r + 1], name);
        holder[b] = waiters[b][r];
      end
    end
    complete(holder[0]);
    complete(holder[1]);
    wait_cycles(20);
  endtask

  // Wakes of many buckets while the host is stalled pile up in the issue queue, whose head waits
  // for slow merge credits. Rounds of 40 wakes move the queue's start by 40 entries, so two rounds
  // overwrite, pass over and wrap through every entry with most of the queue occupied.
  localparam int FILL_WAKES = 40;

  task automatic case_issue_fill(int slice);
    logic [63:0] line;
    logic [63:0] addr[2][$];
    int holders[$];
    int waiters[$];
    int row;
    int waited;
    int left;
    longint now;
    string name;
    name = $sformatf("issue queue fill, slice %0d", slice);
    row = 2 * random_below(60);
    for (int i = 0; i < FILL_WAKES; i++) begin
      line = line_address(make_hash(slice, i % BANKS, (i / BANKS) % 8, row + i / 32), random32());
      line = {line[63:8], 8'h00};
      addr[0].push_back(operation(line));
      addr[1].push_back(operation(line ^ BUCKET_BITS));
      offer(addr[0][i]);
      offer(addr[1][i]);
    end
    wait_cycles(2 * FILL_WAKES + 60);
    for (int i = 0; i < FILL_WAKES; i++) begin
      holders.push_back(taken(addr[0][i], -1, name));
      waiters.push_back(taken(addr[1][i], -1, name));
      if (holders[i] >= 0 && model.ops[holders[i]].issued < 0)
        fail($sformatf("%s: holder %0d never reached the host", name, i));
      expect_waiting(waiters[i], name);
    end

    // every holder completes back to back with the host stalled
    host_mode = HOST_LOW;
    wait_cycles(4);
    @(posedge clk);
    now = cycle;
    foreach (holders[i])
      complete(holders[i]);
    wait_cycles(FILL_WAKES + 60);
    foreach (holders[i])
      expect_completed(holders[i], now + 1 + i, name);
    foreach (waiters[i])
      expect_waiting(waiters[i], $sformatf("%s while the host was stalled", name));

    // every woken operation leaves once, when the host resumes
    host_mode = HOST_HIGH;
    waited = 0;
    left = FILL_WAKES;
    while (left > 0 && waited < FILL_WAKES + 100) begin
      @(posedge clk);
      waited++;
      left = 0;
      foreach (waiters[i])
        if (waiters[i] >= 0 && model.ops[waiters[i]].issued < 0)
          left++;
    end
    if (left > 0)
      fail($sformatf("%s: %0d of %0d woken operations not at the host %0d cycles after it resumed", name,
                     left, FILL_WAKES, waited));
    foreach (waiters[i])
      complete(waiters[i]);
    wait_cycles(FILL_WAKES + 20);
  endtask

  // Wakes fill the issue queue of one slice under a host stall, with no fast tag in the merge. Then in
  // each step the host takes one operation, the queue passes one to the merge and one more wake
  // refills it, so the full queue moves its head by one entry a step and stands on every entry once.
  localparam int FULL_EXTRAS = 16;

  task automatic case_issue_full(int slice);
    logic [63:0] line;
    logic [63:0] addr[2][$];
    logic [63:0] extra_addr[$];
    logic [63:0] leftover_addr[$];
    int holders[$];
    int waiters[$];
    int leftover_holder[$];
    int row;
    int taken_extras;
    int waited;
    int issued;
    int tag;
    int id;
    string name;
    name = $sformatf("full issue queue, slice %0d", slice);
    row = 2 * random_below(60);

    // holders at the host, the first WAIT_DEPTH with a waiter each
    for (int i = 0; i < WAIT_DEPTH + FULL_EXTRAS; i++) begin
      line = line_address(make_hash(slice, i % BANKS, (i / BANKS) % 8, row + i / 32), random32());
      line = {line[63:8], 8'h00};
      addr[0].push_back(operation(line));
      addr[1].push_back(operation(line ^ BUCKET_BITS));
      offer(addr[0][i]);
    end
    wait_cycles(WAIT_DEPTH + FULL_EXTRAS + 40);
    for (int i = 0; i < WAIT_DEPTH; i++)
      offer(addr[1][i]);
    wait_cycles(WAIT_DEPTH + 40);
    foreach (addr[0][i]) begin
      holders.push_back(taken(addr[0][i], -1, name));
      if (holders[i] >= 0 && model.ops[holders[i]].issued < 0)
        fail($sformatf("%s: holder %0d never reached the host", name, i));
    end
    for (int i = 0; i < WAIT_DEPTH; i++) begin
      waiters.push_back(taken(addr[1][i], -1, name));
      expect_waiting(waiters[i], name);
    end

    // every waiter woken with the host stalled
    host_mode = HOST_LOW;
    wait_cycles(4);
    for (int i = 0; i < WAIT_DEPTH; i++)
      complete(holders[i]);
    wait_cycles(WAIT_DEPTH + 60);

    // Arrivals behind the extra holders take the credits that the merge returned. The last two stay in
    // the receive stage, so the bench knows how many became waiters and wakes exactly those.
    for (int i = WAIT_DEPTH; i < WAIT_DEPTH + FULL_EXTRAS; i++) begin
      extra_addr.push_back(addr[1][i]);
      offer(addr[1][i]);
    end
    wait_cycles(20);
    waited = 0;
    while (cycle - last_rx_fire < 40 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    src_mode = SRC_OFF;
    script.delete();
    taken_extras = 0;
    foreach (extra_addr[i])
      if (find_op(extra_addr[i]) >= 0)
        taken_extras++;
    $display("run %s: %s, %0d arrivals taken behind the extra holders", test_name, name, taken_extras);
    if (taken_extras < 3 || taken_extras == FULL_EXTRAS || rx_ready) begin
      fail($sformatf("%s: %0d arrivals taken behind the extra holders, so the credits did not run out as expected",
                     name, taken_extras));
      drain(3000);
      return;
    end
    wait_cycles(4);
    src_mode = SRC_SCRIPT;
    for (int i = 0; i < taken_extras - 2; i++)
      complete(holders[WAIT_DEPTH + i]);
    for (int i = taken_extras - 2; i < taken_extras; i++) begin
      leftover_addr.push_back(extra_addr[i]);
      leftover_holder.push_back(holders[WAIT_DEPTH + i]);
    end
    wait_cycles(40);

    // one host transfer, one pop and one wake a step
    for (int step = 0; step < WAIT_DEPTH + 4; step++) begin
      issued = model.issued_total;
      @(posedge clk);
      host_mode = HOST_HIGH;
      @(posedge clk);
      host_mode = HOST_LOW;
      wait_cycles(2);
      if (model.issued_total != issued + 1) begin
        fail($sformatf("%s: step %0d, %0d host transfers in one cycle of host_ready", name, step,
                       model.issued_total - issued));
        break;
      end
      tag = held[$];
      id = model.tag_op[tag];
      leftover_addr.push_back(operation({model.ops[id].desc[63:8], 8'h00} ^ BUCKET_BITS));
      leftover_holder.push_back(id);
      offer(leftover_addr[$]);
      wait_cycles(40);
      void'(taken(leftover_addr[0], -1, name));
      expect_waiting(find_op(leftover_addr[0]), name);
      void'(leftover_addr.pop_front());
      complete(leftover_holder.pop_front());
      wait_cycles(12);
    end

    // the rest leaves once the host resumes
    drain(3000);
  endtask

  // minimum-width core reset in mid-traffic, with both valids held high through it
  task automatic case_reset_minimum(real phase);
    longint fall;
    int drops;
    src_mode = SRC_UNIFORM;
    src_gap_pct = 0;
    src_withdraw_pct = 0;
    host_mode = HOST_RANDOM;
    host_ready_pct = 95;
    cpl_auto = 1'b1;
    cpl_min = 10;
    cpl_max = 60;
    wait_cycles(300);
    repeat (12)
      inject.push_back(idle_tag());
    @(posedge clk);
    fall = cycle;
    #(phase * period_ns);
    rst_n = 1'b0;
    cpl_open = 1'b0;
    closed = 1'b1;
    release_cycle = -1;
    grace_until = fall + 4;
    model.reset();
    foreach (due[i])
      due[i].delete();
    cpl_queue.delete();
    held.delete();
    drop_sticky = 1'b0;
    closed_cycles = 0;
    closed_rx_offers = 0;
    closed_cpl_offers = 0;
    closed_transfers = 0;
    repeat (3)
      @(posedge clk);
    release_cycle = cycle + 1;
    #(phase * period_ns);
    rst_n = 1'b1;
    wait_open(1000);
    $display("run %s: rst_n low for 3 cycles from cycle %0d, ports open %0d cycles after release, offers while closed rx %0d cpl %0d of %0d cycles",
             test_name, fall, open_cycle - release_cycle, closed_rx_offers, closed_cpl_offers, closed_cycles);
    if (closed_rx_offers != closed_cycles || closed_cpl_offers != closed_cycles)
      fail("minimum reset: rx_valid or cpl_valid was not held high while the ports were closed");
    if (closed_transfers != 0)
      fail($sformatf("minimum reset: %0d transfers taken while the ports were closed", closed_transfers));
    wait_cycles(10);
    if (last_rx_fire < open_cycle || last_rx_fire > open_cycle + 10)
      fail("minimum reset: no arrival taken when the ports opened");
    if (model.drops == 0)
      fail("minimum reset: the stale completion offered through the reset was not dropped");
  endtask

  // bist mode entered and left while one slice's buckets are busy, with both valids held high
  task automatic case_bist_window(int slice, int stay);
    longint entry;
    int stale;
    int pending;
    int hashes[$];

    // traffic aimed at the slice, completions soon after issue
    hot_lines.delete();
    for (int i = 0; i < 8; i++) begin
      hashes.push_back(make_hash(slice, i % BANKS, random_below(8), random_below(128)));
      hot_lines.push_back(line_address(hashes[i], random32()));
    end
    src_mode = SRC_HOT;
    hot_pct = 70;
    src_gap_pct = 0;
    src_withdraw_pct = 0;
    host_mode = HOST_RANDOM;
    host_ready_pct = 95;
    cpl_auto = 1'b1;
    cpl_min = 0;
    cpl_max = 20;
    wait_cycles(300);
    stale = -1;
    foreach (model.tag_op[t])
      if (stale < 0 && model.tag_op[t] >= 0)
        stale = t;
    if (stale < 0)
      fail("bist window: no operation at the host before entry");

    // entry, with enough completions queued to keep cpl_valid high until the port closes
    @(posedge clk);
    entry = cycle;
    #(0.23 * period_ns);
    mbist_mode = 1'b1;
    cpl_open = 1'b0;
    closed = 1'b1;
    release_cycle = -1;
    grace_until = entry + 4;
    model.reset();
    foreach (due[i])
      due[i].delete();
    cpl_queue.delete();
    held.delete();
    inject.delete();
    repeat (6)
      inject.push_back(idle_tag());
    drop_sticky = 1'b0;
    closed_cycles = 0;
    closed_rx_offers = 0;
    closed_cpl_offers = 0;
    closed_transfers = 0;

    // a tag held at the host before entry is queued once the port has closed
    wait_cycles(6);
    inject.push_back(stale);
    wait_cycles(stay);
    pending = inject.size() + 1;
    bist_exit();
    wait_open(1000);
    $display("run %s: bist mode for %0d cycles from cycle %0d with slice %0d busy, ports open %0d cycles after exit, offers while closed rx %0d cpl %0d of %0d cycles",
             test_name, release_cycle - entry, entry, slice, open_cycle - release_cycle, closed_rx_offers, closed_cpl_offers,
             closed_cycles);
    if (closed_rx_offers != closed_cycles || closed_cpl_offers != closed_cycles)
      fail("bist window: rx_valid or cpl_valid was not held high while the ports were closed");
    if (closed_transfers != 0)
      fail($sformatf("bist window: %0d transfers taken while the ports were closed", closed_transfers));
    wait_cycles(10);
    if (last_rx_fire < open_cycle || last_rx_fire > open_cycle + 10)
      fail("bist window: no arrival taken when the ports opened");
    if (inject.size() != 0 || model.drops != pending)
      fail($sformatf("bist window: %0d of %0d completions offered through bist mode were dropped, the last for tag %0d held at the host before entry",
                     model.drops, pending, stale));

    // operations in flight at entry left no count behind
    drain(3000);
    probe_zero(hashes);
  endtask

  // Fast tags of every slice wait in the merge while the host is stalled. The first few pass the
  // merge in arrival order before the host output buffer fills, and the rest must leave lowest slice
  // first, each slice in arrival order.
  localparam int STALL_PREFIX_LIMIT = HOST_ENTRIES + 2;

  task automatic case_stall_order(int round);
    logic [63:0] line;
    logic [63:0] addr[$];
    int slices[$];
    int used[int];
    int id[$];
    int host_order[$];
    int expected[$];
    int prefix;
    int swap;
    int other;
    string name;
    name = $sformatf("stall order, round %0d", round);

    // FAST_ENTRIES arrivals per slice, in an order that differs from the merge priority
    for (int i = 0; i < SLICES * FAST_ENTRIES; i++) begin
      case (round)
        0: slices.push_back(SLICES - 1 - i % SLICES);
        1: slices.push_back(SLICES - 1 - i / FAST_ENTRIES);
        default: slices.push_back(i % SLICES);
      endcase
    end
    if (round > 1)
      for (int i = slices.size() - 1; i > 0; i--) begin
        other = random_below(i + 1);
        swap = slices[i];
        slices[i] = slices[other];
        slices[other] = swap;
      end
    foreach (slices[i]) begin
      do
        line = fresh_line(slices[i], random_below(BANKS));
      while (used.exists(line_hash(line)));
      used[line_hash(line)] = 1;
      addr.push_back(operation(line));
    end

    // all of them fast while the host is stalled
    cpl_auto = 1'b0;
    host_mode = HOST_LOW;
    wait_cycles(4);
    foreach (addr[i])
      offer(addr[i]);
    wait_cycles(addr.size() + 40);
    foreach (addr[i]) begin
      id.push_back(taken(addr[i], -1, name));
      expect_waiting(id[i], $sformatf("%s while the host was stalled", name));
    end
    host_mode = HOST_HIGH;
    wait_cycles(addr.size() + 60);
    foreach (id[i])
      if (id[i] < 0 || model.ops[id[i]].issued < 0) begin
        fail($sformatf("%s: operation %0d of %0d not at the host after the stall", name, i, id.size()));
        drain(3000);
        return;
      end

    // host order against the arrival prefix and then the merge priority
    host_order = id;
    host_order.sort() with (model.ops[item].issued);
    prefix = 0;
    while (prefix < id.size() && host_order[prefix] == id[prefix])
      prefix++;
    for (int i = 0; i < prefix; i++)
      expected.push_back(id[i]);
    for (int s = 0; s < SLICES; s++)
      for (int i = prefix; i < id.size(); i++)
        if (slices[i] == s)
          expected.push_back(id[i]);
    $display("run %s: %s, %0d operations passed the merge in arrival order before the stall held them",
             test_name, name, prefix);
    if (prefix > STALL_PREFIX_LIMIT)
      fail($sformatf("%s: the first %0d operations left in arrival order, more than the host output buffer and T2 hold",
                     name, prefix));
    foreach (expected[i])
      if (host_order[i] != expected[i]) begin
        fail($sformatf("%s: host transfer %0d was operation %0d of slice %0d, expected operation %0d of slice %0d",
                       name, i, host_order[i] - id[0], hash_slice(model.ops[host_order[i]].hash),
                       expected[i] - id[0], hash_slice(model.ops[expected[i]].hash)));
        break;
      end
    foreach (id[i])
      complete(id[i]);
    wait_cycles(addr.size() + 20);
  endtask

  // DROP_COUNT stops at its limit, and neither the sticky clear nor a write moves it
  localparam int DROP_LIMIT = 65535;

  int drop_count_last = 0;

  task automatic check_drop_count_window(string name);
    logic [31:0] data;
    bit error;
    int low;
    int high;
    low = model.drops - 48;
    apb_read(REG_DROP_COUNT, data, error);
    high = model.drops;
    low = low < 0 ? 0 : (low > DROP_LIMIT ? DROP_LIMIT : low);
    high = high > DROP_LIMIT ? DROP_LIMIT : high;
    if (error || int'(data[15:0]) < low || int'(data[15:0]) > high || int'(data[15:0]) < drop_count_last)
      fail($sformatf("%s: DROP_COUNT read %0d, expected %0d to %0d and no less than the last read %0d", name,
                     data[15:0], low, high, drop_count_last));
    drop_count_last = int'(data[15:0]);
  endtask

  task automatic idle_drops(int count, int read_every);
    for (int i = 0; i < count; i++)
      inject.push_back(random_below(TAGS));
    while (inject.size() > 0) begin
      wait_cycles(read_every);
      check_drop_count_window("DROP_COUNT on the way to its limit");
    end
    wait_cycles(10);
    settle();
  endtask

  task automatic case_drop_saturation();
    int first;
    drain(4000);
    if (drop_sticky)
      clear_drop();
    drop_count_last = 0;
    first = model.drops;

    // one below the limit, then a sticky clear that leaves the count
    idle_drops(DROP_LIMIT - 1 - first, 2048);
    $display("run %s: %0d drops in cycle %0d", test_name, model.drops, cycle);
    if (model.drops != DROP_LIMIT - 1)
      fail($sformatf("DROP_COUNT saturation: %0d of %0d completions of idle tags dropped", model.drops - first,
                     DROP_LIMIT - 1 - first));
    expect_read(REG_DROP_COUNT, 32'hffff, DROP_LIMIT - 1, "DROP_COUNT one below its limit");
    check_status(1'b1, 1'b0, 1'b0);
    clear_drop();
    expect_read(REG_DROP_COUNT, 32'hffff, DROP_LIMIT - 1, "DROP_COUNT after STATUS.DROP was cleared");

    // the limit, then more drops read back to back
    idle_drops(1, 1);
    expect_read(REG_DROP_COUNT, 32'hffff, DROP_LIMIT, "DROP_COUNT at its limit");
    check_status(1'b1, 1'b0, 1'b0);
    idle_drops(400, 1);
    expect_read(REG_DROP_COUNT, 32'hffff, DROP_LIMIT, "DROP_COUNT past its limit");
    check_status(1'b1, 1'b0, 1'b0);

    // neither a write nor the sticky clear moves a saturated count
    expect_write(REG_DROP_COUNT, 32'h0, 1'b0, "DROP_COUNT");
    expect_read(REG_DROP_COUNT, 32'hffff, DROP_LIMIT, "DROP_COUNT after a write of 0");
    clear_drop();
    expect_read(REG_DROP_COUNT, 32'hffff, DROP_LIMIT, "saturated DROP_COUNT after STATUS.DROP was cleared");
    make_drop();
    settle();
    check_status(1'b1, 1'b0, 1'b0);
    expect_read(REG_DROP_COUNT, 32'hffff, DROP_LIMIT, "DROP_COUNT after a drop with STATUS.DROP clear");
  endtask

  // A sticky clear must show in a read that starts in the pclk cycle after the write completes. No
  // completion is offered meanwhile, so no new drop can set DROP again.
  task automatic clear_and_read(logic [31:0] clear, string name);
    logic [31:0] data;
    logic [4:0] expected;
    bit error;
    apb_back_to_back = 1'b1;
    apb_write(REG_STATUS, clear, error);
    if (error)
      fail($sformatf("%s: the write to STATUS gave pslverr", name));
    if (clear[2])
      drop_sticky = 1'b0;
    apb_read(REG_STATUS, data, error);
    apb_idle();
    expected = {2'b00, drop_sticky, 2'b01};
    if (error || data[4:0] != expected)
      fail($sformatf("%s: STATUS read 0x%02x right after the write of 0x%01x completed, expected 0x%02x", name,
                     data[4:0], clear[3:0], expected));
  endtask

  task automatic case_sticky_clear_read();
    for (int i = 0; i < 4; i++) begin
      make_drop();
      settle();
      check_status(1'b1, 1'b0, 1'b0);
      clear_and_read(i % 2 == 0 ? 32'h4 : 32'hc, "DROP cleared");
      wait_cycles(7 * i);
    end
    make_drop();
    settle();
    clear_and_read(32'h8, "UNDERFLOW cleared with DROP set");
    clear_and_read(32'h4, "DROP cleared after the UNDERFLOW clear");
    settle();
    check_status(1'b1, 1'b0, 1'b0);
  endtask

  // No sequence at the ports sets UNDERFLOW, so its clear is checked for leaving the other bits alone.
  task automatic case_underflow_clear();
    int drops;
    if (!drop_sticky)
      make_drop();
    drops = model.drop_count();
    settle();
    check_status(1'b1, 1'b0, 1'b0);
    for (int i = 0; i < 3; i++) begin
      expect_write(REG_STATUS, 32'h8, 1'b0, "STATUS with the UNDERFLOW clear");
      settle();
      check_status(1'b1, 1'b0, 1'b0);
    end
    expect_read(REG_DROP_COUNT, 32'hffff, drops, "DROP_COUNT after UNDERFLOW clears");
    expect_write(REG_STATUS, 32'h0, 1'b0, "STATUS with no clear");
    settle();
    check_status(1'b1, 1'b0, 1'b0);
    expect_write(REG_STATUS, 32'hc, 1'b0, "STATUS with both sticky clears");
    drop_sticky = 1'b0;
    settle();
    check_status(1'b1, 1'b0, 1'b0);
    make_drop();
    expect_write(REG_STATUS, 32'h8, 1'b0, "STATUS with the UNDERFLOW clear");
    settle();
    check_status(1'b1, 1'b0, 1'b0);
  endtask

  // mbist_mode falls in the middle of a run that has already found a fault
  localparam int ABANDON_MACRO = 3 + 4 * 1 + 2;
  localparam int ABANDON_AFTER = 1000;

  task automatic case_bist_abandon(int full_cycles);
    logic [31:0] data;
    bit error;
    longint started;
    longint fall;
    int polls;
    int cycles;
    int hashes[$];
    logic [MBIST_MACROS-1:0] found;
    found = MBIST_MACROS'(1) << ABANDON_MACRO;
    drain(3000);
    bist_enter();
    settle();

    // a stuck-at-1 bit that the first read element finds
    aou_fault_pkg::fault_scope = "u_slice_1";
    aou_fault_pkg::fault_macro = "u_bank_2";
    aou_fault_pkg::fault_kind = aou_fault_pkg::FAULT_DATA_STUCK_1;
    aou_fault_pkg::fault_bit = (13 * ABANDON_MACRO + 3) % 64;
    bist_start(1'b0);
    started = cycle;
    polls = 0;
    data = 0;
    while (!data[0] && polls < 10) begin
      apb_read(REG_MBIST_STATUS, data, error);
      polls++;
    end
    if (!data[0])
      fail("abandoned bist: MBIST_STATUS.BUSY never rose");
    while (cycle - started < ABANDON_AFTER)
      @(posedge clk);
    expect_read(REG_MBIST_FAIL, 32'h7ffff, 32'(found), "MBIST_FAIL before mbist_mode falls");
    expect_read(REG_MBIST_STATUS, 32'h7, 32'h5, "MBIST_STATUS before mbist_mode falls");

    // the fall: idle within four cycles, done stays low, the fail bit stays
    aou_fault_pkg::fault_kind = aou_fault_pkg::FAULT_NONE;
    aou_fault_pkg::fault_scope = "";
    aou_fault_pkg::fault_macro = "";
    bist_exit();
    fall = cycle;
    wait_cycles(4);
    settle();
    expect_read(REG_MBIST_STATUS, 32'h7, 32'h4, "MBIST_STATUS after mbist_mode fell in a run");
    expect_read(REG_MBIST_FAIL, 32'h7ffff, 32'(found), "MBIST_FAIL after mbist_mode fell in a run");
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b1)
      fail($sformatf("abandoned bist: pins done %0b fail %0b, expected 0 and 1", mbist_done, mbist_fail));
    expect_write(REG_MBIST_CTRL, 32'h1, 1'b1, "MBIST_CTRL.START after mbist_mode fell");
    wait_open(1000);
    $display("run %s: mbist_mode fell %0d cycles into a run, ports open %0d cycles after the fall", test_name,
             fall - started, open_cycle - release_cycle);
    settle();
    check_status(1'b1, 1'b0, 1'b0);

    // traffic on cleared counters, in the faulty bank too
    hot_lines.delete();
    for (int i = 0; i < 8; i++)
      hot_lines.push_back(line_address(make_hash(1, 2, random_below(8), random_below(128)), random32()));
    src_mode = SRC_HOT;
    hot_pct = 30;
    host_mode = HOST_RANDOM;
    host_ready_pct = 95;
    cpl_auto = 1'b1;
    cpl_min = 10;
    cpl_max = 100;
    wait_cycles(1500);
    drain(3000);
    for (int i = 0; i < 32; i++)
      hashes.push_back(make_hash(1, 2, random_below(8), random_below(128)));
    for (int i = 0; i < 32; i++)
      hashes.push_back(random_below(BUCKETS));
    probe_zero(hashes);

    // the rest of the run never finishes by itself, in either mode
    while (cycle - fall < full_cycles - ABANDON_AFTER + 200)
      @(posedge clk);
    settle();
    expect_read(REG_MBIST_STATUS, 32'h7, 32'h4, "MBIST_STATUS a full run length after mbist_mode fell");
    expect_read(REG_MBIST_FAIL, 32'h7ffff, 32'(found), "MBIST_FAIL after traffic");
    bist_enter();
    settle();
    check_no_bist_start("mbist_mode rose again after an abandoned run");
    expect_read(REG_MBIST_STATUS, 32'h7, 32'h4, "MBIST_STATUS in bist mode before a new start");
    if (mbist_done !== 1'b0)
      fail("abandoned bist: mbist_done rose without a new start");

    // a new start clears the fail bits and runs to the end
    bist_run(1'b0, '0, cycles, "bist after an abandoned run");
    if (cycles > 10000)
      fail($sformatf("bist after an abandoned run took %0d cycles", cycles));
    bist_exit();
    wait_open(1000);
    src_mode = SRC_UNIFORM;
    cpl_min = 10;
    cpl_max = 100;
    wait_cycles(500);
    drain(3000);
  endtask

  // Woken waiters in every slice while a stream of fast tags offers an arrival every cycle. The
  // stream goes to slice 0 alone, whose fast entries the merge takes first, so none of its arrivals
  // runs out of fast credits and the stream never stops by itself.
  localparam int CHAIN_WAITERS = 3;
  localparam int FILL_EXTRA = 4;
  localparam int STREAM_SETTLE = 40;
  localparam int PROGRESS_PHASE_LIMIT = 8000;

  int stream_index = 0;

  // slice 0, rows 32 and up, eight arrivals to a bank before the next
  function automatic logic [63:0] stream_operation();
    int hash;
    do begin
      hash = make_hash(0, (stream_index / 8) % BANKS, stream_index % 8, 32 + (stream_index / 32) % 96);
      stream_index++;
    end while (model.count[hash] > 0);
    return operation(line_address(hash, random32()));
  endfunction

  function automatic bit same_counter_bank(logic [63:0] addr, int hash);
    return (line_hash(addr) & 15) == (hash & 15);
  endfunction

  // A completion taken in cycle n meets the arrival taken in cycle n + 1 in S2, and that arrival is the
  // one on the port now or one of the next two in the script.
  function automatic bit meets_arrival(int hash);
    if (rx_valid && same_counter_bank(rx_desc[63:0], hash))
      return 1;
    for (int i = 0; i < 2 && i < script.size(); i++)
      if (same_counter_bank(script[i], hash))
        return 1;
    return 0;
  endfunction

  // oldest held tag that may complete now, other than the kept ones
  task automatic complete_next(const ref int kept[int]);
    int id;
    if (inject.size() > 0)
      return;
    foreach (held[i]) begin
      id = model.tag_op[held[i]];
      if (id < 0 || kept.exists(id) || meets_arrival(model.ops[id].hash))
        continue;
      inject.push_back(held[i]);
      held.delete(i);
      return;
    end
  endtask

  task automatic case_progress();
    logic [63:0] line[SLICES];
    logic [63:0] holder_addr[SLICES];
    logic [63:0] waiter_addr[SLICES][$];
    logic [63:0] fill_addr[$];
    int holders[SLICES];
    int kept[int];
    int id;
    int hash;
    int row;
    int per_slice;
    int release_at;
    int first_stream;
    int fill_taken;
    int stalled;
    int run;
    int gaps;
    int forced;
    int natural;
    int wait_length;
    int longest;
    int margin;
    longint stream_start;
    longint watched;
    string name;
    name = "progress";
    directed_setup();

    // a holder at the host and a chain of waiters behind it in every slice
    for (int s = 0; s < SLICES; s++) begin
      line[s] = line_address(make_hash(s, BANKS - 1, random_below(8), random_below(32)), random32());
      holder_addr[s] = operation(line[s]);
      offer(holder_addr[s]);
    end
    for (int i = 0; i < CHAIN_WAITERS; i++)
      for (int s = 0; s < SLICES; s++) begin
        waiter_addr[s].push_back(operation(i % 2 == 0 ? line[s] ^ BUCKET_BITS : line[s]));
        offer(waiter_addr[s][i]);
      end
    wait_cycles(40);
    for (int s = 0; s < SLICES; s++) begin
      holders[s] = taken(holder_addr[s], -1, name);
      if (holders[s] < 0 || model.ops[holders[s]].issued < 0) begin
        fail($sformatf("%s: holder of slice %0d not at the host", name, s));
        drain(3000);
        return;
      end
      kept[holders[s]] = 1;
      foreach (waiter_addr[s][i])
        expect_waiting(taken(waiter_addr[s][i], -1, name), name);
    end

    // With the host stalled, the fast merge queues fill and the rest go to the issue queues. Two
    // arrivals a slice cover those that pass the merge before the stall holds it.
    host_mode = HOST_LOW;
    wait_cycles(4);
    row = random_below(32);
    per_slice = FAST_ENTRIES + 2 + random_range(1, FILL_EXTRA);
    for (int i = 0; i < per_slice; i++)
      for (int s = 0; s < SLICES; s++) begin
        hash = make_hash(s, i % (BANKS - 1), i / (BANKS - 1), row);
        fill_addr.push_back(operation(line_address(hash, random32())));
        offer(fill_addr[$]);
      end
    wait_cycles(fill_addr.size() + 40);
    fill_taken = 0;
    foreach (fill_addr[i])
      if (find_op(fill_addr[i]) >= 0)
        fill_taken++;
    if (fill_taken != fill_addr.size())
      fail($sformatf("%s: %0d of %0d arrivals taken under the host stall", name, fill_taken, fill_addr.size()));
    if (cycle - last_host_fire < fill_addr.size() + 40)
      fail($sformatf("%s: an operation left while host_ready was low", name));

    // The host resumes with a stream behind it. The holders complete once slice 0 has its fast
    // credits back, at a random place in the run of transfers, and from then every woken waiter is
    // held to its own bound.
    release_at = STREAM_SETTLE + random_below(PROGRESS_RUN + 1);
    model.tracking_wakes = 1'b1;
    host_mode = HOST_HIGH;
    first_stream = model.ops.size();
    stream_start = cycle;
    run = 0;
    gaps = 0;
    forced = 0;
    natural = 0;
    watched = 0;
    while (cycle - stream_start < PROGRESS_PHASE_LIMIT) begin
      while (script.size() < 3)
        script.push_back(stream_operation());
      if (cycle - stream_start == release_at)
        kept.delete();
      complete_next(kept);
      @(posedge clk);

      // Cycles without a transfer once the waiters are awake. The stream meets no stall, so its
      // admissions follow its transfers and a forced gap comes after exactly PROGRESS_RUN of them.
      if (cycle - stream_start > release_at) begin
        watched++;
        if (last_rx_fire == cycle) begin
          run++;
        end else begin
          gaps++;
          if (run == PROGRESS_RUN)
            forced++;
          else if (gaps > 1)
            natural++;
          run = 0;
        end
      end
      if (model.wakes_seen > 0 && model.wake_list.size() == 0
          && (model.wakes_late > 0 || model.wakes_delivered == SLICES * CHAIN_WAITERS))
        break;
    end
    model.tracking_wakes = 1'b0;
    src_mode = SRC_OFF;
    script.delete();

    stalled = 0;
    for (int i = first_stream; i < model.ops.size(); i++)
      if (model.ops[i].stall_risk)
        stalled++;
    $display("run %s: %s, %0d woken waiters, %0d at the host within their bounds, %0d late", test_name, name,
             model.wakes_seen, model.wakes_delivered, model.wakes_late);
    $display("run %s: %s, %0d cycles watched, %0d without a transfer (%0d after a run of %0d, %0d natural), %0d arrivals with a bank stall",
             test_name, name, watched, gaps, forced, PROGRESS_RUN, natural, stalled);
    if (model.wakes_seen < SLICES * CHAIN_WAITERS && model.wakes_late == 0)
      fail($sformatf("%s: only %0d woken waiters, too few to test the bound", name, model.wakes_seen));
    if (natural > 0 || stalled > 0)
      fail($sformatf("%s: the stream stopped by itself in %0d cycles and %0d arrivals met a bank stall, so free slots came from outside the guard",
                     name, natural, stalled));

    // waits, including those of late waiters once the stream has stopped
    drain(4000);
    longest = 0;
    margin = PROGRESS_PHASE_LIMIT;
    for (int s = 0; s < SLICES; s++)
      foreach (waiter_addr[s][i]) begin
        id = find_op(waiter_addr[s][i]);
        if (id < 0 || model.ops[id].woken < 0)
          continue;
        wait_length = model.ops[id].issued < 0 ? -1 : int'(model.ops[id].issued - model.ops[id].woken);
        $display("run %s: %s, slice %0d waiter %0d woken in cycle %0d with F %0d and A %0d, bound %0d, at the host after %0d cycles",
                 test_name, name, s, i, model.ops[id].woken, model.ops[id].wake_fast, model.ops[id].wake_ahead,
                 model.ops[id].wait_bound, wait_length);
        if (wait_length < 0)
          continue;
        if (wait_length > longest)
          longest = wait_length;
        if (model.ops[id].wait_bound - wait_length < margin)
          margin = model.ops[id].wait_bound - wait_length;
      end
    $display("run %s: %s, smallest margin to a bound %0d cycles", test_name, name, margin);
    $display("FIGURE woken_wait_max_cycles %0d", longest);
  endtask

  // Arrivals to idle buckets of every slice and bank, no completions and the host ready, so neither a
  // credit nor a tag runs short and only the guard can lower rx_ready. The source leaves the listed
  // cycles of the pattern without an offer.
  task automatic offer_pattern(input int transfers, input int quiet[$], output longint base);
    int used[int];
    logic [63:0] line;
    logic [63:0] addr[$];
    for (int i = 0; i < transfers; i++) begin
      do
        line = fresh_line(i % SLICES, (i / SLICES) % BANKS);
      while (used.exists(line_hash(line)));
      used[line_hash(line)] = 1;
      addr.push_back(operation(line));
    end
    @(posedge clk);
    base = cycle + 1;
    foreach (quiet[i])
      src_quiet[base + quiet[i]] = 1'b1;
    gap_watch = 1'b1;
    foreach (addr[i])
      offer(addr[i]);
    while (script.size() > 0)
      @(posedge clk);
    wait_cycles(2);
    gap_watch = 1'b0;
    src_quiet.delete();
  endtask

  // transfers in consecutive cycles from the given cycle
  function automatic int run_from(longint start);
    bit taken_at[longint];
    longint at;
    foreach (model.ops[i])
      taken_at[model.ops[i].accepted] = 1'b1;
    at = start;
    while (taken_at.exists(at))
      at++;
    return int'(at - start);
  endfunction

  task automatic case_run_break(int leading);
    int quiet[$];
    longint base;
    int first_run;
    int run;
    string name;
    name = $sformatf("run of %0d transfers broken by a cycle without an offer", leading);
    directed_setup();
    quiet.push_back(leading);
    gap_watch = 1'b0;
    early_gaps = 0;
    offer_pattern(leading + 2 * (PROGRESS_RUN + 1), quiet, base);
    first_run = run_from(base);
    run = run_from(base + leading + 1);
    $display("run %s: %s, the next run took %0d transfers before rx_ready fell", test_name, name, run);
    if (first_run != leading)
      fail($sformatf("%s: the first run took %0d transfers, expected %0d", name, first_run, leading));
    if (run != PROGRESS_RUN)
      fail($sformatf("%s: the next run took %0d transfers before a gap, expected %0d", name, run, PROGRESS_RUN));
    drain(3000);
  endtask

  // bursts of PROGRESS_RUN - 1 transfers with one idle cycle between them never meet the guard
  task automatic case_short_bursts(int bursts);
    int quiet[$];
    longint base;
    int first;
    int taken_count;
    longint last;
    string name;
    name = $sformatf("bursts of %0d transfers", PROGRESS_RUN - 1);
    directed_setup();
    for (int b = 1; b < bursts; b++)
      quiet.push_back(b * PROGRESS_RUN - 1);
    early_gaps = 0;
    first = model.ops.size();
    offer_pattern(bursts * (PROGRESS_RUN - 1), quiet, base);
    taken_count = model.ops.size() - first;
    last = taken_count > 0 ? model.ops[model.ops.size() - 1].accepted : base;
    $display("run %s: %s, %0d transfers in %0d cycles, %0d forced gaps", test_name, name, taken_count,
             last - base + 1, early_gaps);
    if (last - base + 1 != bursts * PROGRESS_RUN - 1)
      fail($sformatf("%s: %0d transfers took %0d cycles, expected %0d", name, taken_count, last - base + 1,
                     bursts * PROGRESS_RUN - 1));
    drain(3000);
  endtask

  // Every tag is held at the host while a stream to slices 2 and 3 offers an arrival in every
  // cycle. The held tags then complete one a cycle, so tags come free as fast as admission takes
  // them and runs of admissions begin with arrivals held in the receive stage. Each admission is a
  // fast tag with a fixed path to the host, so runs of host transfers are runs of admissions.
  localparam int ADMIT_TRIALS = 4;
  localparam int ADMIT_QUIET = 40;

  bit admit_used[int];

  // an idle bucket of slice first or first + 1, used once a trial
  function automatic int admit_hash(int first);
    int hash;
    do
      hash = make_hash(first + random_below(2), random_below(BANKS), random_below(8), random_below(128));
    while (model.count[hash] > 0 || admit_used.exists(hash));
    admit_used[hash] = 1'b1;
    return hash;
  endfunction

  task automatic case_admission_run(int trial);
    int completions[$];
    int first_stream;
    int held_taken;
    int until_pause;
    int pause_left;
    int pauses;
    int run;
    int longest;
    int at_limit;
    int over;
    int foreign;
    int id;
    int slowest;
    longint run_start;
    longint watched;
    longint waited;
    string name;
    name = $sformatf("admission run, trial %0d", trial);
    directed_setup();
    admit_used.delete();

    // every tag at the host, on slices 0 and 1
    for (int i = 0; i < TAGS; i++)
      offer(operation(line_address(admit_hash(0), random32())));
    waited = 0;
    while (model.at_host < TAGS && waited < 4 * TAGS) begin
      @(posedge clk);
      waited++;
    end
    if (model.at_host != TAGS) begin
      fail($sformatf("%s: %0d of %0d operations at the host", name, model.at_host, TAGS));
      drain(4000);
      return;
    end

    // the stream fills the receive stage and stops
    first_stream = model.ops.size();
    for (int i = 0; i < ADMIT_QUIET; i++) begin
      while (script.size() < 3)
        script.push_back(operation(line_address(admit_hash(2), random32())));
      @(posedge clk);
    end
    held_taken = model.ops.size() - first_stream;
    if (held_taken != 2 || rx_ready)
      fail($sformatf("%s: %0d arrivals taken with every tag in use and rx_ready %0b, expected 2 and 0", name,
                     held_taken, rx_ready));

    // Completions one a cycle, with pauses that drain the free tags wholly or in part, so that each
    // resumes at another place in the runs and with another number of arrivals held.
    until_pause = random_range(40, 120);
    pause_left = 0;
    pauses = 0;
    completions = held;
    held.delete();
    run = 0;
    longest = 0;
    at_limit = 0;
    over = 0;
    foreign = 0;
    watched = 0;
    run_start = -1;
    while (completions.size() > 0 || inject.size() > 0 || cycle - last_rx_fire < ADMIT_QUIET) begin
      while (script.size() < 3)
        script.push_back(operation(line_address(admit_hash(2), random32())));
      if (pause_left > 0) begin
        pause_left--;
      end else if (inject.size() == 0 && completions.size() > 0) begin
        inject.push_back(completions.pop_front());
        until_pause--;
        if (until_pause == 0) begin
          pause_left = random_range(1, 2 * PROGRESS_RUN);
          until_pause = random_range(40, 120);
          pauses++;
        end
      end
      @(posedge clk);
      watched++;

      // host transfers in consecutive cycles
      if (last_host_fire == cycle) begin
        if (run == 0)
          run_start = cycle;
        run++;
        id = model.tag_op[held[$]];
        if (id < first_stream || model.ops[id].conflict)
          foreign++;
      end else begin
        if (run > longest)
          longest = run;
        if (run == PROGRESS_RUN)
          at_limit++;
        if (run > PROGRESS_RUN) begin
          over++;
          if (over <= 3)
            fail($sformatf("%s: %0d host transfers in consecutive cycles from cycle %0d, above PROGRESS_RUN = %0d admissions in a row",
                           name, run, run_start, PROGRESS_RUN));
        end
        run = 0;
      end
      if (watched > 4 * TAGS)
        break;
    end
    src_mode = SRC_OFF;
    script.delete();

    slowest = 0;
    for (int i = first_stream; i < model.ops.size(); i++)
      if (model.ops[i].issued >= 0 && model.ops[i].issued - model.ops[i].accepted > slowest)
        slowest = int'(model.ops[i].issued - model.ops[i].accepted);
    $display("run %s: %s, %0d pauses in the completions, %0d cycles watched, %0d arrivals taken",
             test_name, name, pauses, watched, model.ops.size() - first_stream);
    $display("run %s: %s, longest run of host transfers %0d, %0d runs of %0d, %0d longer, slowest arrival %0d cycles to the host",
             test_name, name, longest, at_limit, PROGRESS_RUN, over, slowest);
    if (completions.size() > 0 || watched > 4 * TAGS)
      fail($sformatf("%s: the stream did not stop after the completions, %0d completions not offered", name,
                     completions.size()));
    if (foreign > 0)
      fail($sformatf("%s: %0d host transfers were not fast tags of the stream", name, foreign));
    if (at_limit == 0)
      fail($sformatf("%s: no run of %0d host transfers, so the guard was never reached", name, PROGRESS_RUN));
    drain(4000);
  endtask

  // runs
  task automatic run_workload();
    real rate;
    real false_pct;
    real conflict_pct;
    real mean_outstanding;

    // peak port rate of 0.91 arrivals a cycle, tags plentiful: latency
    src_mode = SRC_UNIFORM;
    src_gap_pct = 9;
    host_mode = HOST_BURSTY;
    cpl_auto = 1'b1;
    cpl_min = 200;
    cpl_max = 320;
    wait_cycles(600);
    latency_on = 1'b1;
    wait_cycles(2000);
    latency_on = 1'b0;
    $display("run workload: latency %0d to %0d cycles over %0d operations, %0d skipped for a busy bucket, %0d for a bank stall, %0d for few tags or credits, %0d for a host stall",
             latency_min, latency_max, latency_samples, skipped_busy, skipped_stall, skipped_scarce, skipped_host);

    // an arrival offered every cycle and a host round trip that keeps 512 operations outstanding
    src_gap_pct = 0;
    cpl_min = 450;
    cpl_max = 570;
    wait_cycles(800);
    begin_figures();
    latency_on = 1'b0;
    wait_cycles(2500);
    end_figures();
    rate = 1000.0 * window_issues / window_cycles;
    false_pct = model.measured_arrivals > 0 ? 100.0 * model.measured_false / model.measured_arrivals : 100.0;
    conflict_pct = model.measured_arrivals > 0 ? 100.0 * model.measured_conflicts / model.measured_arrivals : 100.0;
    mean_outstanding = real'(window_outstanding) / window_cycles;
    $display("run workload: %0d issued in %0d cycles, %0d arrivals, %0d waited, %0d of them behind another line",
             window_issues, window_cycles, model.measured_arrivals, model.measured_conflicts,
             model.measured_false);

    $display("FIGURE ops_per_kcycle %s", fixed2(rate));
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE false_conflict_pct %s", fixed2(false_pct));
    $display("FIGURE latency_samples %0d", latency_samples);
    $display("FIGURE outstanding_mean %s", fixed2(mean_outstanding));
    if (rate < 910.0)
      fail($sformatf("sustained rate %s operations per 1000 cycles, below 910", fixed2(rate)));
    if (false_pct > 3.99)
      fail($sformatf("false conflicts %s%%, above 3.99%%", fixed2(false_pct)));
    if (mean_outstanding < 490.0)
      fail($sformatf("only %s operations outstanding on average in the loaded window", fixed2(mean_outstanding)));
    if (latency_samples < 500)
      fail($sformatf("only %0d operations qualified for the latency figure", latency_samples));
    if (conflict_pct < 1.0)
      fail("fewer than 1% of arrivals found their bucket busy, so the workload is not loaded");
    end_checks();
  endtask

  task automatic run_hot();
    logic [63:0] line;
    int hash;
    int hot_hashes[$];

    // one line
    line = {random32(), random32()};
    repeat (48)
      script.push_back(line);
    src_mode = SRC_SCRIPT;
    cpl_auto = 1'b1;
    cpl_min = 0;
    cpl_max = 30;
    wait (script.size() == 0);
    drain(3000);

    // eight lines sharing one bucket
    hash = random_below(BUCKETS);
    hot_lines.delete();
    for (int i = 0; i < 8; i++)
      hot_lines.push_back(line_address(hash, random32()));
    repeat (64)
      script.push_back(hot_lines[random_below(8)]);
    src_mode = SRC_SCRIPT;
    cpl_min = 0;
    cpl_max = 12;
    wait (script.size() == 0);
    drain(3000);

    // two busy buckets in every slice share its wait buffer, so entries free out of order
    hot_lines.delete();
    for (int b = 0; b < 2 * SLICES; b++)
      hot_lines.push_back(line_address(make_hash(b % SLICES, random_below(4), random_below(8), random_below(128)),
                                       random32()));
    repeat (6 * WAIT_DEPTH)
      script.push_back(hot_lines[random_below(2 * SLICES)]);
    src_mode = SRC_SCRIPT;
    cpl_min = 0;
    cpl_max = 20;
    wait (script.size() == 0);
    drain(4000);

    // twelve busy buckets over every slice wake waiters in most cycles
    hot_lines.delete();
    for (int b = 0; b < 12; b++) begin
      hash = make_hash(b % 4, (b / 4) % 4, random_below(8), random_below(128));
      hot_hashes.push_back(hash);
      for (int i = 0; i < 3; i++)
        hot_lines.push_back(line_address(hash, random32()));
    end
    src_mode = SRC_HOT;
    hot_pct = 50;
    cpl_min = 0;
    cpl_max = 4;
    woken_issues = 0;
    latency_on = 1'b1;
    wait_cycles(3000);
    latency_on = 1'b0;
    $display("run hot: %0d woken issues in 3000 cycles", woken_issues);
    $display("FIGURE wake_latency_cycles %0d", latency_max);
    $display("FIGURE wake_latency_samples %0d", latency_samples);
    if (latency_samples < 100)
      fail($sformatf("only %0d operations qualified for the latency check under wakes", latency_samples));
    if (woken_issues < 1000)
      fail($sformatf("only %0d woken issues, too few to load the merge", woken_issues));
    drain(3000);
    probe_zero(hot_hashes);

    // wakes in slice 0 under arrivals in 10 of 11 cycles
    directed_setup();
    case_d1();

    // every wait-buffer entry searched by the second of two wakes in a row
    directed_setup();
    for (int s = 0; s < SLICES; s++)
      for (int order = 0; order < 2; order++)
        case_full_wake(s, order);

    // the guard counts unbroken runs of transfers only
    case_run_break(PROGRESS_RUN - 2);
    case_run_break(PROGRESS_RUN - 1);
    case_short_bursts(10);

    // woken waiters under a stream that only the guard breaks
    case_progress();

    // runs of admissions while every tag is in use
    for (int trial = 0; trial < ADMIT_TRIALS; trial++)
      case_admission_run(trial);
    end_checks();
  endtask

  task automatic run_bank();
    logic [63:0] line;
    int hash;
    int probe[$];
    int row;
    int slice;
    int bank;

    // one counter on consecutive cycles
    line = {random32(), random32()};
    probe.push_back(line_hash(line));
    repeat (20)
      script.push_back(line);
    src_mode = SRC_SCRIPT;
    cpl_auto = 1'b1;
    cpl_min = 0;
    cpl_max = 0;
    wait (script.size() == 0);
    drain(2000);

    // the same counter on consecutive cycles in every slice and bank
    for (int pair = 0; pair < SLICES * BANKS; pair++) begin
      hash = make_hash(pair % SLICES, pair / SLICES, random_below(8), random_below(128));
      probe.push_back(hash);
      line = line_address(hash, random32());
      repeat (4)
        script.push_back(line);
    end
    src_mode = SRC_SCRIPT;
    wait (script.size() == 0);
    drain(2000);

    // lanes of one row, then rows of one lane, back to back
    slice = random_below(4);
    bank = random_below(4);
    row = random_below(128);
    for (int round = 0; round < 3; round++) begin
      for (int lane = 0; lane < 8; lane++)
        script.push_back(line_address(make_hash(slice, bank, lane, row), 32'h100 + lane));
      for (int r = 0; r < 8; r++)
        script.push_back(line_address(make_hash(slice, bank, 3, (row + r) % 128), 32'h200 + r));
    end
    for (int lane = 0; lane < 8; lane++)
      probe.push_back(make_hash(slice, bank, lane, row));
    for (int r = 0; r < 8; r++)
      probe.push_back(make_hash(slice, bank, 3, (row + r) % 128));
    src_mode = SRC_SCRIPT;
    cpl_min = 0;
    cpl_max = 2;
    wait (script.size() == 0);
    drain(2000);

    // arrivals and completions of two counters of one bank in every alignment
    hot_lines.delete();
    hash = make_hash(slice, bank, 5, row);
    hot_lines.push_back(line_address(hash, 32'h300));
    hot_lines.push_back(line_address(make_hash(slice, bank, 5, (row + 1) % 128), 32'h301));
    src_mode = SRC_HOT;
    hot_pct = 60;
    src_gap_pct = 40;
    cpl_min = 0;
    cpl_max = 3;
    wait_cycles(600);
    src_gap_pct = 0;
    drain(2000);
    probe_zero(probe);

    // every arrival and completion on bank 0 of slice 0
    src_mode = SRC_BANK;
    cpl_min = 0;
    cpl_max = 8;
    rx_blocked_cycles = 0;
    wait_cycles(1500);
    $display("run bank: receive port held for %0d of 1500 cycles, %0d accepted", rx_blocked_cycles,
             model.accepted_total);
    $display("FIGURE bank_blocked_cycles %0d", rx_blocked_cycles);
    if (rx_blocked_cycles < 300)
      fail("forced bank traffic did not hold the receive port, so the bank stall was not reached");
    drain(4000);
    credit_probe(0);

    // model traces and the enqueue seen by the next wake
    directed_setup();
    for (int s = 0; s < SLICES; s++) begin
      case_m1(s);
      case_m2(s);
      case_m3(s, 1'b1);
      case_m3(s, 1'b0);
      case_m4(s);
      case_m5(s);
      case_m6(s);
      case_m7(s);
      case_enqueue_wake(s, 0);
      case_enqueue_wake(s, 1);
    end
    end_checks();
  endtask

  task automatic run_backpressure();
    int accepted;
    hot_lines.delete();
    for (int i = 0; i < 4; i++)
      hot_lines.push_back({random32(), random32()});
    src_mode = SRC_HOT;
    hot_pct = 20;
    src_gap_pct = 30;
    src_withdraw_pct = 10;
    host_mode = HOST_RANDOM;
    host_ready_pct = 50;
    cpl_auto = 1'b1;
    cpl_min = 0;
    cpl_max = 100;
    wait_cycles(1500);

    // host held low
    src_gap_pct = 0;
    src_withdraw_pct = 0;
    host_mode = HOST_LOW;
    accepted = model.accepted_total;
    wait_cycles(500);
    $display("run backpressure: %0d accepted while the host was held low for 500 cycles",
             model.accepted_total - accepted);
    if (cycle - last_rx_fire < 100)
      fail("arrivals still taken after 400 cycles of host stall, so credits did not run out");
    if (cycle - last_host_fire < 498)
      fail("an operation left while host_ready was low");

    // host ready toggling
    host_mode = HOST_TOGGLE;
    src_gap_pct = 20;
    wait_cycles(800);
    host_mode = HOST_RANDOM;
    host_ready_pct = 10;
    wait_cycles(800);

    // fast credits used up by a host stall
    directed_setup();
    for (int s = 0; s < SLICES; s++)
      case_m8(s);

    // issue queue filled by wakes under a host stall
    for (int s = 0; s < SLICES; s++)
      for (int round = 0; round < 2; round++)
        case_issue_fill(s);

    // full issue queue through every entry
    case_issue_full(1);

    // fast tags of different slices after a host stall
    for (int round = 0; round < 3; round++)
      case_stall_order(round);
    end_checks();
  endtask

  task automatic run_exhaust();
    int first;
    src_mode = SRC_SCRIPT;
    cpl_auto = 1'b0;
    host_mode = HOST_HIGH;
    first = model.accepted_total;
    for (int i = 0; i < TAGS + 8; i++)
      script.push_back({40'h0, 14'(i), 8'h00} | 64'(random32() & 8'hff));
    wait_cycles(TAGS + 20);
    while (cycle - last_rx_fire < 200)
      @(posedge clk);
    $display("run exhaust: %0d arrivals taken, %0d at the host", model.accepted_total - first, model.at_host);
    if (model.accepted_total - first != TAGS + 2)
      fail($sformatf("%0d arrivals taken with every tag in use, expected %0d (tags plus two receive entries)",
                     model.accepted_total - first, TAGS + 2));
    if (model.at_host != TAGS)
      fail($sformatf("%0d operations at the host, expected all %0d tags", model.at_host, TAGS));
    if (rx_ready)
      fail("rx_ready high with every tag in use");
    settle();
    expect_read(REG_OUTSTANDING, 32'h3ff, TAGS + 2, "OUTSTANDING with every tag in use and both receive entries full");

    // one completion frees exactly one tag
    first = model.accepted_total;
    inject.push_back(held[0]);
    held.delete(0);
    wait_cycles(100);
    if (model.accepted_total - first != 1)
      fail($sformatf("one completion let %0d arrivals in", model.accepted_total - first));

    // the rest in random order
    held.shuffle();
    while (held.size() > 0)
      inject.push_back(held.pop_front());
    drain(3000);
    script.delete();

    // every tag has been at the host and completed, so a second completion of each is dropped
    first = model.drops;
    for (int t = 0; t < TAGS; t++)
      inject.push_back(t);
    wait_cycles(TAGS + 20);
    if (model.drops - first != TAGS)
      fail($sformatf("%0d of %0d repeated completions dropped", model.drops - first, TAGS));
    settle();
    expect_read(REG_DROP_COUNT, 32'hffff, model.drop_count(), "DROP_COUNT after repeated completions");
    check_status(1'b1, 1'b0, 1'b0);
    credit_probe(2);

    // credits and tags run out
    directed_setup();
    case_m9(1);
    case_m10();
    end_checks();
  endtask

  task automatic run_completions();
    int known[TAGS];
    int free_tag;
    int first;
    int waiter;
    int holder_tag;
    int position;
    logic [63:0] holder_line;
    int drops;

    // free tag
    cpl_auto = 1'b0;
    inject.push_back(9'h1a5);
    wait_cycles(10);
    if (model.drops != 1)
      fail("completion of a free tag was not dropped");
    settle();
    check_status(1'b1, 1'b0, 1'b0);
    expect_read(REG_DROP_COUNT, 32'hffff, 1, "DROP_COUNT");
    expect_write(REG_STATUS, 32'h4, 1'b0, "STATUS");
    drop_sticky = 1'b0;
    settle();
    check_status(1'b1, 1'b0, 1'b0);
    expect_read(REG_DROP_COUNT, 32'hffff, 1, "DROP_COUNT");

    // allocated but waiting: 511 tags at the host leave one tag, which the waiter must hold
    src_mode = SRC_SCRIPT;
    host_mode = HOST_HIGH;
    first = model.ops.size();
    for (int i = 0; i < TAGS - 1; i++)
      script.push_back({40'h0, 14'(i), 8'h00});
    wait_cycles(TAGS + 40);
    if (model.at_host != TAGS - 1)
      fail($sformatf("%0d of %0d operations reached the host", model.at_host, TAGS - 1));
    foreach (known[t])
      known[t] = 0;
    foreach (held[i])
      known[held[i]] = 1;
    free_tag = -1;
    foreach (known[t])
      if (!known[t])
        free_tag = t;
    holder_line = 64'h0;
    holder_tag = model.ops[first].tag;
    script.push_back(holder_line | 64'h40);
    waiter = model.ops.size();
    wait_cycles(40);
    if (model.ops.size() != waiter + 1 || model.ops[waiter].issued >= 0)
      fail("the waiting arrival was not taken or did not wait");
    drops = model.drops;
    inject.push_back(free_tag);
    wait_cycles(60);
    if (model.drops != drops + 1)
      fail($sformatf("completion of waiting tag %0d was not dropped", free_tag));
    if (model.ops[waiter].issued >= 0)
      fail("a dropped completion let the waiter issue");

    // the holder completes and the waiter leaves with the last tag
    position = -1;
    foreach (held[i])
      if (held[i] == holder_tag)
        position = i;
    if (position >= 0)
      held.delete(position);
    inject.push_back(holder_tag);
    wait_cycles(40);
    if (model.ops[waiter].issued < 0)
      fail("waiter did not issue after its bucket completed");
    else if (model.ops[waiter].tag != free_tag)
      fail($sformatf("waiter issued with tag %0d, the only free tag was %0d", model.ops[waiter].tag, free_tag));

    // duplicate
    drops = model.drops;
    inject.push_back(holder_tag);
    wait_cycles(10);
    if (model.drops != drops + 1)
      fail("a second completion of one tag was not dropped");
    drain(3000);

    // offered to the host but not taken, then taken in the completion's cycle
    host_mode = HOST_LOW;
    cpl_auto = 1'b0;
    script.push_back({random32(), random32()});
    src_mode = SRC_SCRIPT;
    wait (host_valid);
    wait_cycles(4);
    drops = model.drops;
    inject.push_back(int'(host_tag));
    wait_cycles(10);
    if (model.drops != drops + 1)
      fail("completion of a tag waiting at the host port was not dropped");
    same_cycle_request = 1'b1;
    wait_cycles(10);
    if (same_cycle_request || model.drops != drops + 2)
      fail("completion in the cycle of the host transfer was not dropped");
    if (model.at_host != 1)
      fail("the operation did not reach the host");
    host_mode = HOST_HIGH;
    drain(1000);

    // back to back drops
    drops = model.drops;
    for (int i = 0; i < 300; i++)
      inject.push_back(random_below(TAGS));
    wait_cycles(320);
    if (model.drops != drops + 300)
      fail($sformatf("%0d of 300 completions of free tags dropped", model.drops - drops));
    settle();
    expect_read(REG_DROP_COUNT, 32'hffff, model.drop_count(), "DROP_COUNT");
    check_status(1'b1, 1'b0, 1'b0);

    // traffic continues with random tags thrown in
    src_mode = SRC_HOT;
    hot_lines.delete();
    for (int i = 0; i < 4; i++)
      hot_lines.push_back({random32(), random32()});
    hot_pct = 10;
    cpl_auto = 1'b1;
    cpl_min = 5;
    cpl_max = 60;
    for (int i = 0; i < 20; i++) begin
      wait_cycles(50);
      inject.push_back(idle_tag());
    end

    // completions of tags in merge queues and the host output buffer
    directed_setup();
    case_m11();
    end_checks();
    $display("FIGURE drops %0d", model.drops);
  endtask

  task automatic run_apb();
    logic [31:0] data;
    bit error;
    logic [11:0] unmapped[$];

    // reset values
    expect_read(REG_ID, 32'hffff_ffff, ID_VALUE, "ID");
    expect_read(REG_CTRL, 32'h1, 32'h0, "CTRL");
    check_status(1'b1, 1'b0, 1'b0);
    expect_read(REG_OUTSTANDING, 32'h3ff, 32'h0, "OUTSTANDING");
    expect_read(REG_DROP_COUNT, 32'hffff, 32'h0, "DROP_COUNT");
    apb_read(REG_MBIST_CTRL, data, error);
    if (error)
      fail("read of MBIST_CTRL gave pslverr");
    expect_read(REG_MBIST_STATUS, 32'h7, 32'h0, "MBIST_STATUS");
    expect_read(REG_MBIST_FAIL, 32'h7ffff, 32'h0, "MBIST_FAIL");

    // low address bits are ignored
    expect_read(12'h001, 32'hffff_ffff, ID_VALUE, "ID at 0x001");
    expect_read(12'h002, 32'hffff_ffff, ID_VALUE, "ID at 0x002");
    expect_read(12'h003, 32'hffff_ffff, ID_VALUE, "ID at 0x003");
    expect_read(12'h007, 32'h1, 32'h0, "CTRL at 0x007");

    // unmapped addresses
    unmapped = '{12'h020, 12'h024, 12'h03c, 12'h100, 12'h400, 12'h800, 12'hffc};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, error);
      if (!error || data != 0)
        fail($sformatf("read of unmapped 0x%03x gave 0x%08x pslverr %0b", unmapped[i], data, error));
      expect_write(unmapped[i], 32'hffff_ffff, 1'b1, $sformatf("unmapped 0x%03x", unmapped[i]));
    end

    // read-only registers take writes without error or effect
    expect_write(REG_ID, 32'h0, 1'b0, "ID");
    expect_write(REG_OUTSTANDING, 32'h3ff, 1'b0, "OUTSTANDING");
    expect_write(REG_DROP_COUNT, 32'hffff, 1'b0, "DROP_COUNT");
    expect_write(REG_MBIST_STATUS, 32'h7, 1'b0, "MBIST_STATUS");
    expect_write(REG_MBIST_FAIL, 32'h7ffff, 1'b0, "MBIST_FAIL");
    expect_read(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after write");
    expect_read(REG_OUTSTANDING, 32'h3ff, 32'h0, "OUTSTANDING after write");
    expect_read(REG_DROP_COUNT, 32'hffff, 32'h0, "DROP_COUNT after write");
    expect_read(REG_MBIST_STATUS, 32'h7, 32'h0, "MBIST_STATUS after write");
    expect_read(REG_MBIST_FAIL, 32'h7ffff, 32'h0, "MBIST_FAIL after write");
    expect_read(REG_CTRL, 32'h1, 32'h0, "CTRL after writes elsewhere");

    // bist start outside bist mode
    expect_write(REG_MBIST_CTRL, 32'h1, 1'b1, "MBIST_CTRL.START outside bist mode");
    expect_write(REG_MBIST_CTRL, 32'h0, 1'b0, "MBIST_CTRL with START clear");
    settle();
    expect_read(REG_MBIST_STATUS, 32'h7, 32'h0, "MBIST_STATUS after refused start");

    // status writes do not touch READY
    expect_write(REG_STATUS, 32'hffff_ffff, 1'b0, "STATUS");
    settle();
    check_status(1'b1, 1'b0, 1'b0);

    // back to back reads under traffic
    src_mode = SRC_UNIFORM;
    host_mode = HOST_RANDOM;
    host_ready_pct = 90;
    cpl_auto = 1'b1;
    cpl_min = 20;
    cpl_max = 300;
    wait_cycles(400);
    apb_back_to_back = 1'b1;
    for (int i = 0; i < 12; i++) begin
      check_outstanding_window();
      expect_read(REG_ID, 32'hffff_ffff, ID_VALUE, "ID under traffic");
    end
    apb_back_to_back = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    // stop and restart the receive port
    expect_write(REG_CTRL, 32'hffff_fffe, 1'b0, "CTRL");
    expect_read(REG_CTRL, 32'h1, 32'h0, "CTRL with STOP clear");
    apb_stop(1'b1);
    expect_read(REG_CTRL, 32'h1, 32'h1, "CTRL with STOP set");
    wait_outstanding_zero(200);
    if (model.outstanding != 0)
      fail($sformatf("OUTSTANDING read 0 with %0d accepted operations not completed", model.outstanding));
    apb_stop(1'b0);
    wait_cycles(100);
    if (cycle - last_rx_fire > 20)
      fail("arrivals did not resume after CTRL.STOP was cleared");
    for (int i = 0; i < 8; i++)
      check_outstanding_window();

    // saturated drop count, then the underflow clear beside a set DROP
    case_drop_saturation();
    case_underflow_clear();

    // sticky clears seen by the next read
    case_sticky_clear_read();
    end_checks();
  endtask

  // Drain before a core reset with arrivals offered around the STOP write, one a cycle. The two
  // operations of each pair share a line, so the second reaches the host only after the first has
  // completed. The offers start at a given edge from the end of the write's setup phase or from
  // the first core edge at or after its completion.
  localparam int DRAIN_PAIRS = 8;
  localparam int DRAIN_FIRST = -13;
  localparam int DRAIN_LAST = 2;

  // core edges from now to the first at or after the given time
  function automatic int edges_until(real at_ns);
    return int'($ceil((at_ns - $realtime) / period_ns - 0.001));
  endfunction

  longint first_offer = -1;

  task automatic drain_trial(input int offset, input bit at_setup, input int predicted_waits, output int actual,
                             output int waits);
    logic [63:0] addr[$];
    logic [63:0] line;
    logic [31:0] data;
    bit error;
    int first;
    int reads;
    int polls;
    int late;
    int lost;
    int left;
    real anchor_ns;
    longint anchor_cycle;
    longint done_cycle;
    string anchor;
    string name;
    for (int p = 0; p < DRAIN_PAIRS; p++) begin
      line = fresh_line(p % SLICES, (p / SLICES) % BANKS);
      addr.push_back(operation(line));
      addr.push_back(operation(line));
    end
    script.delete();
    src_mode = SRC_OFF;
    host_mode = HOST_HIGH;
    cpl_auto = 1'b1;
    cpl_min = 20;
    cpl_max = 60;
    stop_from = -1;
    first = model.ops.size();

    // the write's setup phase ends 20 ns after this edge, and each wait state adds a pclk cycle
    // to the 10 ns of the access phase
    @(posedge pclk);
    anchor_ns = $realtime + 20.0 + (at_setup ? 0.0 : 10.0 * (predicted_waits + 1));
    first_offer = -1;
    fork
      begin
        while (edges_until(anchor_ns) + offset > 1)
          @(posedge clk);
        first_offer = cycle + 1;
        foreach (addr[i])
          offer(addr[i]);
      end
    join_none
    @(posedge pclk);
    apb_back_to_back = 1'b1;
    apb_access(1'b1, REG_CTRL, 32'h1, data, error, waits);
    anchor_cycle = at_setup ? apb_setup_cycle : apb_done_cycle;
    done_cycle = apb_done_cycle;
    if (error)
      fail("drain: the write to CTRL gave pslverr");

    // OUTSTANDING from the next pclk cycle on, until it reads 0
    reads = 0;
    data = 32'hffff_ffff;
    while (data[9:0] != 0 && reads < 100) begin
      apb_read(REG_OUTSTANDING, data, error);
      reads++;
    end
    apb_idle();
    wait (first_offer >= 0);
    actual = int'(first_offer - anchor_cycle);
    anchor = at_setup ? "setup phase" : "completion";
    name = $sformatf("drain with offers from edge %0d of the STOP write's %s", actual, anchor);
    late = 0;
    lost = 0;
    for (int i = first; i < model.ops.size(); i++) begin
      if (model.ops[i].accepted >= done_cycle)
        late++;
      if (model.ops[i].issued < 0)
        lost++;
    end
    left = model.outstanding;
    $display("run %s: %s, %0d wait states, %0d of %0d arrivals taken, %0d after the write, %0d reads of OUTSTANDING to 0, then %0d not completed and %0d never at the host",
             test_name, name, waits, model.ops.size() - first, addr.size(), late, reads, left, lost);
    if (data[9:0] != 0)
      fail($sformatf("%s: OUTSTANDING still %0d after %0d reads", name, data[9:0], reads));
    if (late > 0)
      fail($sformatf("%s: %0d arrivals taken after the write had completed", name, late));
    if (left > 0 || lost > 0)
      fail($sformatf("%s: OUTSTANDING read 0 with %0d taken operations not completed, %0d of them never at the host",
                     name, left, lost));

    // rst_n low for four core cycles, then READY and a write of 0 to CTRL
    core_reset_assert();
    repeat (3) @(posedge clk);
    core_reset_release();
    wait_open(1000);
    polls = 0;
    data = 0;
    while (!data[0] && polls < 20) begin
      apb_read(REG_STATUS, data, error);
      polls++;
    end
    if (!data[0])
      fail($sformatf("%s: READY never returned after the reset", name));
    if (model.ops.size() > 0)
      fail($sformatf("%s: %0d arrivals taken after the reset with STOP set", name, model.ops.size()));
    script.delete();
    src_mode = SRC_OFF;
    wait_cycles(2);
    apb_stop(1'b0);
  endtask

  task automatic case_drain_offers();
    bit covered[int];
    int actual;
    int waits;
    int predicted;
    directed_setup();
    predicted = 0;
    for (int offset = DRAIN_FIRST; offset <= DRAIN_LAST; offset++) begin
      drain_trial(offset, 1'b1, 0, actual, waits);
      if (actual != offset)
        fail($sformatf("drain: offers started at edge %0d of the setup phase, planned %0d", actual, offset));
      predicted = waits;
    end

    // the completing edge moves with the wait states, so each trial predicts it from the last write
    for (int pass = 0; pass < 2; pass++)
      for (int offset = DRAIN_FIRST; offset <= DRAIN_LAST; offset++)
        if (!covered.exists(offset)) begin
          drain_trial(offset, 1'b0, predicted, actual, waits);
          covered[actual] = 1'b1;
          predicted = waits;
        end
    for (int offset = DRAIN_FIRST; offset <= DRAIN_LAST; offset++)
      if (!covered.exists(offset))
        fail($sformatf("drain: no trial offered from edge %0d of the write's completion", offset));
  endtask

  // Counts read back to back while a core reset or bist entry clears them. A value read must be one
  // that the count held at the ports within the history, and 0 once READY has returned.
  localparam int COUNT_OPERATIONS = 497;
  localparam int COUNT_DROPS = 10;

  function automatic bit count_held(int which, int value);
    foreach (count_history[which][i])
      if (count_history[which][i] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_count_read(int which, output int value, input bit zero, input string name);
    logic [31:0] data;
    bit error;
    apb_read(which == 0 ? REG_OUTSTANDING : REG_DROP_COUNT, data, error);
    value = which == 0 ? int'(data[9:0]) : int'(data[15:0]);
    if (error || !count_held(which, value) || (zero && value != 0))
      fail($sformatf("%s: %s read %0d%s", name, which == 0 ? "OUTSTANDING" : "DROP_COUNT", value,
                     zero ? " after READY returned" : ", a value the count did not hold"));
  endtask

  task automatic case_count_reset(bit by_bist, int hold);
    logic [31:0] data;
    bit error;
    bit ready_fell;
    bit ready_back;
    int after_ready;
    int rounds;
    int value;
    bit seen[2][int];
    string list[2];
    string name;
    name = by_bist ? "counts read across bist entry" : $sformatf("counts read across a core reset of %0d cycles", hold);
    directed_setup();
    for (int i = 0; i < COUNT_OPERATIONS; i++)
      offer(line_address(i, random32()));
    wait_cycles(COUNT_OPERATIONS + 60);
    if (model.at_host != COUNT_OPERATIONS)
      fail($sformatf("%s: %0d operations at the host, expected %0d", name, model.at_host, COUNT_OPERATIONS));
    for (int i = 0; i < COUNT_DROPS; i++)
      inject.push_back(idle_tag());
    wait_cycles(COUNT_DROPS + 20);
    settle();
    expect_read(REG_OUTSTANDING, 32'h3ff, COUNT_OPERATIONS, $sformatf("OUTSTANDING before the %s", name));
    expect_read(REG_DROP_COUNT, 32'hffff, model.drop_count(), $sformatf("DROP_COUNT before the %s", name));
    wait_cycles(COUNT_HISTORY);

    fork
      begin
        wait_cycles(100);
        if (by_bist) begin
          bist_enter();
          wait_cycles(hold);
          bist_exit();
        end else begin
          core_reset_assert();
          wait_cycles(hold - 1);
          core_reset_release();
        end
      end
    join_none
    apb_back_to_back = 1'b1;
    ready_fell = 1'b0;
    ready_back = 1'b0;
    after_ready = 0;
    rounds = 0;
    while (after_ready < 4 && rounds < 100) begin
      for (int which = 0; which < 2; which++) begin
        check_count_read(which, value, ready_back, name);
        seen[which][value] = 1'b1;
      end
      if (ready_back)
        after_ready++;
      apb_read(REG_STATUS, data, error);
      if (!data[0])
        ready_fell = 1'b1;
      else if (ready_fell)
        ready_back = 1'b1;
      rounds++;
    end
    apb_idle();
    foreach (seen[which]) begin
      list[which] = "";
      foreach (seen[which][v])
        list[which] = {list[which], $sformatf(" %0d", v)};
    end
    $display("run %s: %s, %0d rounds of reads, OUTSTANDING read%s, DROP_COUNT read%s", test_name, name, rounds,
             list[0], list[1]);
    if (!ready_back)
      fail($sformatf("%s: READY did not return", name));
    wait_cycles(20);
  endtask

  task automatic run_core_reset();
    int stale;
    longint reset_cycle;
    hot_lines.delete();
    for (int i = 0; i < 8; i++)
      hot_lines.push_back({random32(), random32()});
    src_mode = SRC_HOT;
    hot_pct = 10;
    host_mode = HOST_RANDOM;
    host_ready_pct = 95;
    cpl_auto = 1'b1;
    cpl_min = 10;
    cpl_max = 80;
    wait_cycles(500);

    // one sticky clear, an odd count of toggles
    inject.push_back(idle_tag());
    wait_cycles(20);
    expect_write(REG_STATUS, 32'h4, 1'b0, "STATUS");
    drop_sticky = 1'b0;

    // drain with STOP, then reset
    apb_stop(1'b1);
    wait_outstanding_zero(200);
    if (model.outstanding != 0)
      fail($sformatf("OUTSTANDING read 0 with %0d accepted operations not completed", model.outstanding));
    stale = model.ops[model.ops.size() - 1].tag;
    if (stale < 0)
      stale = 5;
    core_reset_assert();
    reset_cycle = cycle;
    wait_cycles(60);
    check_status(1'b0, 1'b1, 1'b0);
    expect_write(REG_CTRL, 32'h0, 1'b1, "CTRL during core reset");
    expect_write(REG_STATUS, 32'h4, 1'b1, "STATUS during core reset");
    expect_read(REG_CTRL, 32'h1, 32'h1, "CTRL after refused write");
    inject.push_back(stale);
    core_reset_release();
    $display("run core_reset: rst_n held low for %0d cycles", cycle - reset_cycle);
    expect_write(REG_CTRL, 32'h0, 1'b1, "CTRL right after core reset");
    expect_read(REG_CTRL, 32'h1, 32'h1, "CTRL after refused write");
    wait_open(1000);
    wait_cycles(20);
    if (model.drops != 1)
      fail($sformatf("stale completion of tag %0d: %0d drops, expected 1", stale, model.drops));
    settle();
    check_status(1'b1, 1'b0, 1'b0);
    expect_read(REG_DROP_COUNT, 32'hffff, 1, "DROP_COUNT after stale completion");
    if (last_rx_fire > open_cycle)
      fail("arrival taken after core reset while CTRL.STOP is still set");
    apb_stop(1'b0);
    wait_cycles(200);
    if (cycle - last_rx_fire > 20)
      fail("arrivals did not resume after the core reset");

    // minimum-width reset in mid-traffic without draining, stale completion of a tag held at the host
    stale = -1;
    foreach (model.tag_op[t])
      if (stale < 0 && model.tag_op[t] >= 0)
        stale = t;
    if (stale < 0)
      fail("no operation at the host before the mid-traffic reset");
    core_reset_assert();
    wait_cycles(2);
    core_reset_release();
    inject.push_back(stale);
    wait_open(1000);
    wait_cycles(20);
    if (model.drops != 1)
      fail($sformatf("stale completion of tag %0d after a mid-traffic reset: %0d drops, expected 1",
                     stale, model.drops));
    wait_cycles(800);
    drain(3000);
    credit_probe(1);

    // minimum width with both valids high, at two phases of clk
    case_reset_minimum(0.1);
    case_reset_minimum(0.9);
    wait_cycles(300);

    // drain with arrivals around the STOP write, and counts read while a reset clears them
    case_drain_offers();
    case_count_reset(1'b0, 3);
    case_count_reset(1'b0, 40);
    case_count_reset(1'b1, 60);
    end_checks();
  endtask

  task automatic make_drop();
    int drops;
    drops = model.drops;
    inject.push_back(idle_tag());
    wait_cycles(10);
    if (model.drops != drops + 1)
      fail("completion of an idle tag was not dropped");
  endtask

  task automatic clear_drop();
    expect_write(REG_STATUS, 32'h4, 1'b0, "STATUS");
    drop_sticky = 1'b0;
    settle();
    check_status(1'b1, 1'b0, 1'b0);
  endtask

  // A write as the first access after an APB reset. Edge 0 is the first pclk edge after presetn
  // rises, and the setup phase of the write begins at the given edge. Edge -1 is the edge before the
  // rise, and the setup phase then begins at the falling edge after the rise, so only a rise in the
  // first half of the cycle can take it. A reset of three cycles falls just after an edge, so that it
  // still lasts three full cycles at every phase of its rise.
  localparam int FIRST_WRITE_PHASES = 6;

  function automatic real first_write_rise(int trial, int start_edge);
    case ((trial + 3 * start_edge + FIRST_WRITE_PHASES) % FIRST_WRITE_PHASES)
      0: return 0.1;
      1: return 1.9;
      2: return 3.9;
      3: return 5.1;
      4: return 7.3;
      default: return 9.8;
    endcase
  endfunction

  function automatic bit first_write_fits(int trial, int start_edge);
    return start_edge >= 0 || first_write_rise(trial, start_edge) < 5.0;
  endfunction

  task automatic reset_before_write(input int trial, input int start_edge, output string name);
    int low_cycles;
    real rise_ns;
    low_cycles = 3 + (trial + trial / FIRST_WRITE_PHASES) % 2;
    rise_ns = first_write_rise(trial, start_edge);
    name = $sformatf("presetn low %0d pclk cycles, rising %0.1f ns after an edge, setup from edge %0d", low_cycles,
                     rise_ns, start_edge);
    apb_reset_pulse(low_cycles, low_cycles == 3 ? 0.05 : 3.3, rise_ns);
    repeat (start_edge + 1) @(posedge pclk);
  endtask

  // STOP must hold from the completing edge until the bench clears it, with an offer in every cycle
  task automatic first_write_ctrl(int trial, int start_edge);
    logic [31:0] data;
    logic [31:0] unused;
    bit error;
    bit read_error;
    int waits;
    int first;
    int late;
    int accepted;
    longint done_cycle;
    string name;
    first = model.ops.size();
    reset_before_write(trial, start_edge, name);
    name = {"CTRL write first after an apb reset, ", name};
    apb_back_to_back = 1'b1;
    apb_access(1'b1, REG_CTRL, 32'h1, unused, error, waits);
    done_cycle = apb_done_cycle;
    apb_read(REG_CTRL, data, read_error);
    apb_idle();
    wait_cycles(40);
    late = 0;
    for (int i = first; i < model.ops.size(); i++)
      if (model.ops[i].accepted >= done_cycle)
        late++;
    if (error)
      fail($sformatf("%s: pslverr with STATUS.READY set", name));
    else if (data[0] !== 1'b1 || late > 0)
      fail($sformatf("%s: completed without pslverr after %0d wait states, then CTRL read %0d and %0d arrivals were taken",
                     name, waits, data[0], late));
    if (waits == 0)
      fail($sformatf("%s: completed without wait states", name));

    // open the port again
    accepted = model.accepted_total;
    apb_stop(1'b0);
    wait_cycles(60);
    if (model.accepted_total == accepted)
      fail($sformatf("%s: arrivals did not resume after CTRL.STOP was cleared", name));
  endtask

  // DROP is set before the reset, and nothing can drop between the clear and the read
  task automatic first_write_status(int trial, int start_edge);
    logic [31:0] data;
    logic [31:0] unused;
    bit error;
    bit read_error;
    int waits;
    int drops;
    string name;
    make_drop();
    settle();
    check_status(1'b1, 1'b0, 1'b0);
    drops = model.drops;
    reset_before_write(trial, start_edge, name);
    name = {"STATUS clear first after an apb reset, ", name};
    apb_back_to_back = 1'b1;
    apb_access(1'b1, REG_STATUS, 32'h4, unused, error, waits);
    apb_read(REG_STATUS, data, read_error);
    apb_idle();
    if (model.drops != drops)
      fail($sformatf("%s: %0d completions dropped around the clear", name, model.drops - drops));
    if (error)
      fail($sformatf("%s: pslverr with STATUS.READY set", name));
    else if (data[2] !== 1'b0)
      fail($sformatf("%s: completed without pslverr after %0d wait states, then STATUS read 0x%02x with DROP set",
                     name, waits, data[4:0]));
    if (waits == 0)
      fail($sformatf("%s: completed without wait states", name));
    if (data[2] !== 1'b0)
      clear_drop();
    drop_sticky = 1'b0;
  endtask

  task automatic case_first_write(bit status);
    string register;
    int trials;
    int misses;
    int errors;
    register = status ? "STATUS" : "CTRL";
    for (int start_edge = -1; start_edge < 3; start_edge++) begin
      trials = 0;
      misses = 0;
      for (int trial = 0; trial < 2 * FIRST_WRITE_PHASES; trial++)
        if (first_write_fits(trial, start_edge)) begin
          errors = model.errors;
          if (status)
            first_write_status(trial, start_edge);
          else
            first_write_ctrl(trial, start_edge);
          trials++;
          misses += int'(model.errors != errors);
          wait_cycles(20);
        end
      $display("run %s: first-access write case, %s writes with the setup phase from edge %0d, %0d of %0d failed",
               test_name, register, start_edge, misses, trials);
    end
  endtask

  task automatic run_apb_reset();
    int accepted;
    int value;
    hot_lines.delete();
    for (int i = 0; i < 8; i++)
      hot_lines.push_back({random32(), random32()});
    src_mode = SRC_HOT;
    hot_pct = 10;
    host_mode = HOST_RANDOM;
    host_ready_pct = 90;
    cpl_auto = 1'b1;
    cpl_min = 10;
    cpl_max = 60;
    wait_cycles(300);

    // one sticky clear behind the reset, and DROP set
    drain(2000);
    make_drop();
    clear_drop();
    make_drop();
    settle();
    check_status(1'b1, 1'b0, 1'b0);
    src_mode = SRC_HOT;
    host_mode = HOST_RANDOM;
    wait_cycles(300);

    // reset in mid-traffic, first access right after
    apb_reset_pulse(4);
    apb_first_access();
    settle();
    check_status(1'b1, 1'b0, 1'b0);
    expect_read(REG_DROP_COUNT, 32'hffff, model.drop_count(), "DROP_COUNT after apb reset");
    wait_cycles(300);

    // three clears behind the second reset, and the port stopped: the reset clears STOP
    drain(2000);
    clear_drop();
    make_drop();
    clear_drop();
    make_drop();
    src_mode = SRC_HOT;
    host_mode = HOST_RANDOM;
    apb_stop(1'b1);
    wait_cycles(300);
    accepted = model.accepted_total;
    stop_from = -1;
    apb_reset_pulse(3);
    apb_first_access();
    expect_read(REG_CTRL, 32'h1, 32'h0, "CTRL after apb reset");
    wait_cycles(100);
    if (model.accepted_total == accepted)
      fail("arrivals did not resume after the apb reset cleared CTRL.STOP");
    settle();
    check_status(1'b1, 1'b0, 1'b0);
    expect_read(REG_DROP_COUNT, 32'hffff, model.drop_count(), "DROP_COUNT after apb reset");
    wait_cycles(300);

    // One clear behind a reset of exactly three pclk cycles that ends just after the edge at which
    // the sender's toggle is cleared, so the cleared toggle and the released reset cross together.
    drain(2000);
    clear_drop();
    make_drop();
    apb_reset_pulse(3, 0.05, 0.1);
    apb_first_access();
    settle();
    check_status(1'b1, 1'b0, 1'b0);
    expect_read(REG_DROP_COUNT, 32'hffff, model.drop_count(), "DROP_COUNT after a minimum apb reset");

    // counts read first after an apb reset, which may wait for their first crossing
    for (int i = 0; i < 2; i++) begin
      apb_reset_pulse(4);
      for (int which = 0; which < 2; which++)
        check_count_read(which, value, 1'b0, "first read after an apb reset");
      settle();
      check_status(1'b1, 1'b0, 1'b0);
      wait_cycles(37);
    end

    // writes as the first access after an apb reset, in mid-traffic
    src_mode = SRC_HOT;
    host_mode = HOST_RANDOM;
    case_first_write(1'b0);
    case_first_write(1'b1);
    end_checks();
  endtask

  // bist helpers
  task automatic bist_start(bit by_pin);
    if (by_pin) begin
      @(negedge pclk);
      mbist_start = 1'b1;
      repeat (4) @(negedge pclk);
      mbist_start = 1'b0;
    end else begin
      expect_write(REG_MBIST_CTRL, 32'h1, 1'b0, "MBIST_CTRL.START");
    end
  endtask

  task automatic bist_run(input bit by_pin, input logic [MBIST_MACROS-1:0] expected, output int cycles,
                          input string name);
    logic [31:0] data;
    bit error;
    longint started;
    int polls;
    done_rise = -1;
    bist_start(by_pin);
    started = cycle;

    // busy must show, then clear
    polls = 0;
    data = 0;
    while (!data[0] && polls < 10) begin
      apb_read(REG_MBIST_STATUS, data, error);
      polls++;
    end
    if (!data[0])
      fail($sformatf("%s: MBIST_STATUS.BUSY never rose", name));
    polls = 0;
    while (data[0] && polls < 2000) begin
      repeat (8) @(posedge pclk);
      apb_read(REG_MBIST_STATUS, data, error);
      polls++;
    end
    if (data[0])
      fatal($sformatf("%s: bist still busy after %0d cycles", name, cycle - started));
    cycles = done_rise >= 0 ? int'(done_rise - started) : int'(cycle - started);
    settle();
    expect_read(REG_MBIST_STATUS, 32'h7, {29'h0, expected != 0, 2'b10}, $sformatf("%s MBIST_STATUS", name));
    expect_read(REG_MBIST_FAIL, 32'h7ffff, 32'(expected), $sformatf("%s MBIST_FAIL", name));
    if (mbist_done !== 1'b1 || mbist_fail !== (expected != 0))
      fail($sformatf("%s: pins done %0b fail %0b, expected 1 and %0b", name, mbist_done, mbist_fail,
                     expected != 0));
  endtask

  // From the edge that accepts a start until the run ends, both summary pins are low. The run ends
  // when mbist_done rises, which cannot be sooner than the controller's operations take.
  localparam int BIST_OPERATIONS = 10 * 256 + 6 * 128;
  localparam int RESTART_MACRO = 3 + 4 * 2 + 1;

  task automatic watch_bist_pins();
    longint elapsed;
    elapsed = pclk_cycle - bist_watch_from;
    if (mbist_fail !== 1'b0) begin
      bist_watch_errors++;
      if (bist_watch_errors <= 3)
        fail($sformatf("%s: mbist_fail %0b in pclk cycle %0d after the start was accepted", bist_watch_name,
                       mbist_fail, elapsed));
    end
    if (mbist_done !== 1'b0) begin
      if (elapsed < bist_watch_min) begin
        bist_watch_errors++;
        if (bist_watch_errors <= 3)
          fail($sformatf("%s: mbist_done %0b in pclk cycle %0d after the start was accepted, before the run can have finished",
                         bist_watch_name, mbist_done, elapsed));
      end else begin
        bist_watch = 1'b0;
      end
    end
  endtask

  task automatic watch_bist_start(string name);
    bist_watch_name = name;
    bist_watch_from = pclk_cycle;
    bist_watch_min = int'($floor(BIST_OPERATIONS * period_ns / 10.0)) - 1;
    bist_watch_errors = 0;
    bist_watch = 1'b1;
  endtask

  // A start after a finished run that found a fault. From the write's completion, or from the pclk
  // edge that takes the pin's rise (the second after it, since the pin is registered before its edge
  // is found), the old DONE and fail bits must not show, in MBIST_STATUS read at once nor on the pins.
  task automatic case_bist_restart(bit by_pin);
    logic [31:0] data;
    bit error;
    int cycles;
    longint started;
    string name;
    name = by_pin ? "bist restarted by pin" : "bist restarted by apb";
    aou_fault_pkg::fault_scope = "u_slice_2";
    aou_fault_pkg::fault_macro = "u_bank_1";
    aou_fault_pkg::fault_kind = aou_fault_pkg::FAULT_DATA_STUCK_0;
    aou_fault_pkg::fault_bit = 17;
    bist_run(1'b0, MBIST_MACROS'(1) << RESTART_MACRO, cycles, $sformatf("%s, first run", name));
    aou_fault_pkg::fault_kind = aou_fault_pkg::FAULT_NONE;
    aou_fault_pkg::fault_scope = "";
    aou_fault_pkg::fault_macro = "";

    // the second start, then MBIST_STATUS in the next pclk cycle
    done_rise = -1;
    if (by_pin) begin
      @(negedge pclk);
      mbist_start = 1'b1;
      repeat (2) @(posedge pclk);
      watch_bist_start(name);
      started = cycle;
      fork
        begin
          repeat (3) @(negedge pclk);
          mbist_start = 1'b0;
        end
      join_none
      apb_read(REG_MBIST_STATUS, data, error);
    end else begin
      apb_back_to_back = 1'b1;
      apb_write(REG_MBIST_CTRL, 32'h1, error);
      watch_bist_start(name);
      started = cycle;
      if (error)
        fail($sformatf("%s: the start write gave pslverr", name));
      apb_read(REG_MBIST_STATUS, data, error);
      apb_idle();
    end
    check_started_run(data, started, name);
  endtask

  // MBIST_STATUS read at once after a start shows BUSY alone, and the run then takes its full length
  task automatic check_started_run(input logic [31:0] data, input longint started, input string name);
    bit error;
    int polls;
    int unexpected;
    $display("run %s: %s, MBIST_STATUS read 0x%01x at once", test_name, name, data[2:0]);
    if (data[2:0] != 3'b001)
      fail($sformatf("%s: MBIST_STATUS read BUSY %0b DONE %0b FAIL %0b at once, expected 1, 0, 0", name, data[0],
                     data[1], data[2]));
    expect_read(REG_MBIST_FAIL, 32'h7ffff, 32'h0, $sformatf("%s, MBIST_FAIL at once", name));

    // busy with no fault until the run can have finished, then busy or done
    polls = 0;
    unexpected = 0;
    while (polls < 200 && !(data[2:0] == 3'b010 && pclk_cycle - bist_watch_from >= bist_watch_min)) begin
      repeat (8) @(posedge pclk);
      apb_read(REG_MBIST_STATUS, data, error);
      polls++;
      if (data[2:0] != 3'b001 && (data[2:0] != 3'b010 || pclk_cycle - bist_watch_from < bist_watch_min))
        unexpected++;
    end
    if (unexpected > 0)
      fail($sformatf("%s: %0d of %0d reads of MBIST_STATUS in the run showed other than BUSY alone, or DONE too soon",
                     name, unexpected, polls));
    if (data[2:0] != 3'b010)
      fatal($sformatf("%s: DONE never rose", name));
    settle();
    if (bist_watch) begin
      fail($sformatf("%s: mbist_done did not rise with DONE", name));
      bist_watch = 1'b0;
    end
    expect_read(REG_MBIST_STATUS, 32'h7, 32'h2, $sformatf("%s, MBIST_STATUS at the end", name));
    expect_read(REG_MBIST_FAIL, 32'h7ffff, 32'h0, $sformatf("%s, MBIST_FAIL at the end", name));
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0)
      fail($sformatf("%s: pins done %0b fail %0b at the end, expected 1 and 0", name, mbist_done, mbist_fail));
    $display("run %s: %s, mbist_done rose %0d core cycles after the start, %0d pin errors", test_name, name,
             done_rise - started, bist_watch_errors);
  endtask

  // MBIST_CTRL.START as the first access after an APB reset, in BIST mode with the last run done
  task automatic first_write_start(int trial, int start_edge);
    logic [31:0] data;
    logic [31:0] unused;
    bit error;
    bit read_error;
    int waits;
    longint started;
    string name;
    reset_before_write(trial, start_edge, name);
    name = {"MBIST_CTRL.START first after an apb reset, ", name};
    done_rise = -1;
    apb_back_to_back = 1'b1;
    apb_access(1'b1, REG_MBIST_CTRL, 32'h1, unused, error, waits);
    watch_bist_start(name);
    started = cycle;
    apb_read(REG_MBIST_STATUS, data, read_error);
    apb_idle();
    if (error)
      fail($sformatf("%s: pslverr in BIST mode with the core out of reset", name));
    check_started_run(data, started, name);
  endtask

  task automatic case_first_start();
    int trials;
    int misses;
    int errors;
    for (int start_edge = -1; start_edge < 3; start_edge++) begin
      trials = 0;
      misses = 0;
      for (int trial = 0; trial < FIRST_WRITE_PHASES; trial++)
        if (first_write_fits(trial, start_edge) && (start_edge <= 0 || trial < FIRST_WRITE_PHASES / 2)) begin
          errors = model.errors;
          first_write_start(trial, start_edge);
          trials++;
          misses += int'(model.errors != errors);
        end
      $display("run %s: first-access write case, starts with the setup phase from edge %0d, %0d of %0d failed",
               test_name, start_edge, misses, trials);
    end
  endtask

  task automatic check_no_bist_start(string name);
    logic [31:0] data;
    bit error;
    for (int i = 0; i < 6; i++) begin
      repeat (8) @(posedge pclk);
      apb_read(REG_MBIST_STATUS, data, error);
      if (data[0]) begin
        fail($sformatf("bist started by itself after %s", name));
        break;
      end
    end
  endtask

  task automatic run_mbist();
    int cycles;
    int first_cycles;
    longint started;
    int polls;
    logic [31:0] data;
    bit error;
    int hashes[$];

    src_mode = SRC_UNIFORM;
    host_mode = HOST_RANDOM;
    host_ready_pct = 90;
    cpl_auto = 1'b1;
    cpl_min = 20;
    cpl_max = 200;
    wait_cycles(400);

    // entry in mid-traffic
    bist_enter();
    settle();
    check_status(1'b0, 1'b0, 1'b1);
    expect_read(REG_MBIST_STATUS, 32'h7, 32'h0, "MBIST_STATUS before bist");

    // start by apb
    bist_run(1'b0, '0, first_cycles, "bist by apb");
    $display("FIGURE mbist_cycles %0d", first_cycles);
    if (first_cycles > 10000)
      fail($sformatf("bist took %0d cycles, above 10000", first_cycles));

    // core reset with one apb start behind it
    core_reset_assert();
    wait_cycles(40);
    expect_write(REG_MBIST_CTRL, 32'h1, 1'b1, "MBIST_CTRL.START during core reset");
    core_reset_release();
    check_no_bist_start("a core reset");
    expect_read(REG_MBIST_STATUS, 32'h1, 32'h0, "MBIST_STATUS after core reset");

    // start by pin
    bist_run(1'b1, '0, cycles, "bist by pin");

    // a new start hides the last run's result at once
    case_bist_restart(1'b0);
    case_bist_restart(1'b1);

    // a core reset aborts a run
    bist_start(1'b0);
    wait_cycles(500);
    core_reset_assert();
    wait_cycles(20);
    settle();
    expect_read(REG_MBIST_STATUS, 32'h3, 32'h0, "MBIST_STATUS during a core reset that aborted a run");
    core_reset_release();
    check_no_bist_start("a core reset during a run");

    // apb reset during a run: the run goes on and is not repeated
    bist_start(1'b0);
    started = cycle;
    wait_cycles(1000);
    apb_reset_pulse(4);
    apb_first_access();
    data = 32'h1;
    polls = 0;
    while (data[0] && polls < 100) begin
      repeat (8) @(posedge pclk);
      apb_read(REG_MBIST_STATUS, data, error);
      polls++;
    end
    if (cycle - started > first_cycles + 400)
      fail($sformatf("bist across an apb reset took %0d cycles, so it was restarted", cycle - started));
    settle();
    expect_read(REG_MBIST_STATUS, 32'h7, 32'h2, "MBIST_STATUS after a run across an apb reset");
    expect_read(REG_MBIST_FAIL, 32'h7ffff, 32'h0, "MBIST_FAIL after a run across an apb reset");
    check_no_bist_start("an apb reset during a run");

    // apb reset after a finished run, with four apb starts and one pin start behind it
    bist_run(1'b0, '0, cycles, "bist before apb reset");
    apb_reset_pulse(4);
    apb_first_access();
    check_no_bist_start("an apb reset");
    expect_read(REG_MBIST_STATUS, 32'h7, 32'h2, "MBIST_STATUS after apb reset");

    // one start behind a reset of exactly three pclk cycles, released just after the toggle clears
    bist_run(1'b0, '0, cycles, "bist before a minimum apb reset");
    apb_reset_pulse(3, 0.05, 0.1);
    apb_first_access();
    check_no_bist_start("a minimum apb reset");
    expect_read(REG_MBIST_STATUS, 32'h7, 32'h2, "MBIST_STATUS after a minimum apb reset");

    // starts as the first access after an apb reset
    case_first_start();

    // leave bist mode without a core reset: every counter must be zero again
    bist_exit();
    wait_open(1000);
    settle();
    check_status(1'b1, 1'b0, 1'b0);
    hot_lines.delete();
    for (int i = 0; i < 8; i++)
      hot_lines.push_back({random32(), random32()});
    src_mode = SRC_HOT;
    hot_pct = 10;
    host_mode = HOST_RANDOM;
    host_ready_pct = 95;
    cpl_min = 10;
    cpl_max = 100;
    wait_cycles(1500);
    drain(3000);
    for (int i = 0; i < 64; i++)
      hashes.push_back(random_below(BUCKETS));
    probe_zero(hashes);
    credit_probe(3);
    case_bist_window(2, 16);

    // mbist_mode lost in the middle of a run
    case_bist_abandon(first_cycles);
    end_checks();
  endtask

  task automatic run_mbist_faults();
    int cycles;
    int index = 0;
    string scope;
    string macro;
    string name;
    bist_enter();
    settle();
    for (int kind = 0; kind < 2; kind++) begin
      for (int m = 0; m < MBIST_MACROS; m++) begin
        if (kind == 1 && m < 2)
          continue;
        if (m < 3) begin
          scope = "dut";
          macro = m == 0 ? "u_desc_ram_0" : (m == 1 ? "u_desc_ram_1" : "u_tag_map");
        end else begin
          scope = $sformatf("u_slice_%0d", (m - 3) / 4);
          macro = $sformatf("u_bank_%0d", (m - 3) % 4);
        end
        aou_fault_pkg::fault_scope = scope;
        aou_fault_pkg::fault_macro = macro;
        if (kind == 0) begin
          aou_fault_pkg::fault_kind = m % 2 == 0 ? aou_fault_pkg::FAULT_DATA_STUCK_0
                                                 : aou_fault_pkg::FAULT_DATA_STUCK_1;
          aou_fault_pkg::fault_bit = m < 2 ? (37 * m + 5) % 128 : (13 * m + 3) % 64;
        end else begin
          aou_fault_pkg::fault_kind = aou_fault_pkg::FAULT_MASK_ALWAYS;
          aou_fault_pkg::fault_bit = (11 * m + 1) % 64;
        end
        name = $sformatf("%s fault %0d in %s.%s bit %0d", kind == 0 ? "data" : "mask",
                         aou_fault_pkg::fault_kind, scope, macro, aou_fault_pkg::fault_bit);
        bist_run(1'b0, MBIST_MACROS'(1) << m, cycles, name);
        index++;
      end
    end
    aou_fault_pkg::fault_kind = aou_fault_pkg::FAULT_NONE;
    aou_fault_pkg::fault_scope = "";
    aou_fault_pkg::fault_macro = "";
    bist_run(1'b0, '0, cycles, "bist with the faults removed");
    $display("run mbist_faults: %0d faults, each on its own fail bit", index);
    bist_exit();
    wait_open(1000);
  endtask

  task automatic run_stress();
    hot_lines.delete();
    for (int i = 0; i < 16; i++)
      hot_lines.push_back({random32(), random32()});
    for (int phase = 0; phase < 6; phase++) begin
      src_mode = SRC_HOT;
      hot_pct = random_range(0, 60);
      src_gap_pct = random_range(0, 40);
      src_withdraw_pct = random_range(0, 10);
      host_mode = HOST_RANDOM;
      host_ready_pct = random_range(30, 100);
      cpl_auto = 1'b1;
      cpl_min = random_range(0, 20);
      cpl_max = cpl_min + random_range(0, 400);
      for (int i = 0; i < 4; i++) begin
        wait_cycles(150);
        inject.push_back(idle_tag());
        check_outstanding_window();
      end
    end
    src_gap_pct = 0;
    src_withdraw_pct = 0;
    end_checks();
  endtask

  // main
  initial begin
    model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(random32());
    case (test_name)
      "workload": cycle_limit = 12000;
      "hot": cycle_limit = 40000;
      "mbist": cycle_limit = 140000;
      "mbist_faults": cycle_limit = 160000;
      "completions": cycle_limit = 20000;
      "apb": cycle_limit = 90000;
      "core_reset": cycle_limit = 60000;
      "apb_reset": cycle_limit = 60000;
      default: cycle_limit = 20000;
    endcase
    $display("run %s: seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    start_up();
    case (test_name)
      "workload": run_workload();
      "hot": run_hot();
      "bank": run_bank();
      "backpressure": run_backpressure();
      "exhaust": run_exhaust();
      "completions": run_completions();
      "apb": run_apb();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "mbist": run_mbist();
      "mbist_faults": run_mbist_faults();
      "stress": run_stress();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d errors, last: %s", test_name, model.errors, model.last_error);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // time watchdog in case the core clock stops counting
  initial begin
    #(1.0e6);
    fatal("time watchdog");
  end

endmodule
