module aou_slice
  import aou_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         disp_valid,
  input  logic [TAG_WIDTH-1:0]         disp_tag,
  input  logic [BUCKET_WIDTH-1:0]      disp_bucket,
  input  logic                         cmp_valid,
  input  logic [BUCKET_WIDTH-1:0]      cmp_bucket,
  output logic                         iss_valid,
  output logic                         iss_fast,
  output logic [TAG_WIDTH-1:0]         iss_tag,
  input  logic                         iss_credit,
  input  logic                         iss_fast_credit,
  output logic                         init_done,
  output logic                         err_underflow,
  input  logic                         mbist_mode,
  input  logic [MBIST_CMD_WIDTH-1:0]   mbist_cmd,
  output logic [BANKS-1:0]             mbist_fail,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  localparam int BANK_WIDTH = $clog2(BANKS);
  localparam int LANE_LSB = BANK_WIDTH;
  localparam int ROW_LSB = BANK_WIDTH + LANE_WIDTH;
  localparam int FAST_BITS = $clog2(FAST_ENTRIES + 1);
  localparam int SLOW_BITS = $clog2(SLOW_ENTRIES + 1);
  localparam logic [ROW_WIDTH-1:0] LAST_ROW = '1;

  // s1 port registers
  logic                       rst_n_q;
  logic                       mbist_mode_q;
  logic [MBIST_CMD_WIDTH-1:0] mbist_cmd_q;
  logic                       disp_valid_q;
  logic [TAG_WIDTH-1:0]       disp_tag_q;
  logic [BUCKET_WIDTH-1:0]    disp_bucket_q;
  logic                       cmp_valid_q;
  logic [BUCKET_WIDTH-1:0]    cmp_bucket_q;
  logic                       iss_credit_q;
  logic                       iss_fast_credit_q;

  // test_mode keeps the collars functional, because the mode register is on a scan chain
  logic bist_mode;
  logic run;

  assign bist_mode = mbist_mode_q & ~test_mode;
  assign run = rst_n_q & ~bist_mode;

  // the valid and credit inputs are registered as they come, and the run
  // state of the cycle they arrived in is applied after the register, so
  // that no gate stands between a port and its register (runs/slice_backend.rst, B3)
  logic run_q;
  logic disp_valid_in_q;
  logic cmp_valid_in_q;
  logic iss_credit_in_q;
  logic iss_fast_credit_in_q;

  assign disp_valid_q = run_q & disp_valid_in_q;
  assign cmp_valid_q = run_q & cmp_valid_in_q;
  assign iss_credit_q = run_q & iss_credit_in_q;
  assign iss_fast_credit_q = run_q & iss_fast_credit_in_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    mbist_mode_q <= mbist_mode;
    mbist_cmd_q <= mbist_cmd;
    run_q <= run;
    disp_valid_in_q <= disp_valid;
    disp_tag_q <= disp_tag;
    disp_bucket_q <= disp_bucket;
    cmp_valid_in_q <= cmp_valid;
    cmp_bucket_q <= cmp_bucket;
    iss_credit_in_q <= iss_credit;
    iss_fast_credit_in_q <= iss_fast_credit;
  end

  // counter clear sweep
  logic                 clear_active;
  logic                 clear_last;
  logic [ROW_WIDTH-1:0] clear_row;

  always_ff @(posedge clk) begin
    if (!run) begin
      clear_active <= 1'b1;
      clear_last <= 1'b0;
      clear_row <= '0;
      init_done <= 1'b0;
    end else begin
      clear_last <= clear_active & (clear_row == LAST_ROW);
      if (clear_active) begin
        clear_row <= clear_row + 1'b1;
      end
      if (clear_row == LAST_ROW) begin
        clear_active <= 1'b0;
      end
      if (clear_last) begin
        init_done <= 1'b1;
      end
    end
  end

  // s2 arrival queue, bypassed when empty
  logic                    queue_empty;
  logic                    queue_push;
  logic                    queue_pop;
  logic [TAG_WIDTH-1:0]    head_tag;
  logic [BUCKET_WIDTH-1:0] head_bucket;

  aou_slice_arrival_queue u_arrival_queue (
    .clk(clk),
    .rst_n(run),
    .push(queue_push),
    .push_tag(disp_tag_q),
    .push_bucket(disp_bucket_q),
    .pop(queue_pop),
    .empty(queue_empty),
    .head_tag(head_tag),
    .head_bucket(head_bucket)
  );

  // s2 bank arbitration, the completion wins its bank
  logic [TAG_WIDTH-1:0]    arrival_tag;
  logic [BUCKET_WIDTH-1:0] arrival_bucket;
  logic                    dispatch_conflict;
  logic                    head_conflict;
  logic                    arrival_go;

  assign arrival_tag = queue_empty ? disp_tag_q : head_tag;
  assign arrival_bucket = queue_empty ? disp_bucket_q : head_bucket;
  assign dispatch_conflict = cmp_valid_q & (disp_bucket_q[BANK_WIDTH-1:0] == cmp_bucket_q[BANK_WIDTH-1:0]);
  assign head_conflict = cmp_valid_q & (head_bucket[BANK_WIDTH-1:0] == cmp_bucket_q[BANK_WIDTH-1:0]);
  assign arrival_go = queue_empty ? (disp_valid_q & ~dispatch_conflict) : ~head_conflict;
  assign queue_push = disp_valid_q & (dispatch_conflict | ~queue_empty);
  assign queue_pop = ~queue_empty & ~head_conflict;

  // bank pins and read-modify-write
  logic [ROW_WIDTH-1:0]  arrival_row;
  logic [LANE_WIDTH-1:0] arrival_lane;
  logic [ROW_WIDTH-1:0]  cmp_row;
  logic [LANE_WIDTH-1:0] cmp_lane;

  assign arrival_row = arrival_bucket[ROW_LSB +: ROW_WIDTH];
  assign arrival_lane = arrival_bucket[LANE_LSB +: LANE_WIDTH];
  assign cmp_row = cmp_bucket_q[ROW_LSB +: ROW_WIDTH];
  assign cmp_lane = cmp_bucket_q[LANE_LSB +: LANE_WIDTH];

  logic [BANKS-1:0]     cmp_here;
  logic [BANKS-1:0]     bank_ren;
  logic [ROW_WIDTH-1:0] bank_raddr [BANKS];
  logic [63:0]          bank_rdata [BANKS];
  logic [BANKS-1:0]     bank_wen;
  logic [ROW_WIDTH-1:0] bank_waddr [BANKS];
  logic [63:0]          bank_wdata [BANKS];
  logic [63:0]          bank_wmask [BANKS];
  logic [BANKS-1:0]     old_zero;
  logic [BANKS-1:0]     old_one;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign cmp_here[bank] = cmp_valid_q & (cmp_bucket_q[BANK_WIDTH-1:0] == BANK_WIDTH'(bank));
    assign bank_ren[bank] = cmp_here[bank] | (arrival_go & (arrival_bucket[BANK_WIDTH-1:0] == BANK_WIDTH'(bank)));
    assign bank_raddr[bank] = cmp_here[bank] ? cmp_row : arrival_row;

    aou_slice_update u_update (
      .clk(clk),
      .rst_n(run),
      .take(bank_ren[bank] | clear_active),
      .take_decrement(cmp_here[bank] | clear_active),
      .take_full_row(clear_active),
      .take_row(clear_active ? clear_row : bank_raddr[bank]),
      .take_lane(cmp_here[bank] ? cmp_lane : arrival_lane),
      .rdata(bank_rdata[bank]),
      .wen(bank_wen[bank]),
      .waddr(bank_waddr[bank]),
      .wdata(bank_wdata[bank]),
      .wmask(bank_wmask[bank]),
      .old_zero(old_zero[bank]),
      .old_one(old_one[bank])
    );
  end

  aou_rf_128x64 u_bank_0 (
    .clk(clk),
    .rst_n(run),
    .scan_en(scan_en),
    .ren(bank_ren[0]),
    .raddr(bank_raddr[0]),
    .rdata(bank_rdata[0]),
    .wen(bank_wen[0]),
    .waddr(bank_waddr[0]),
    .wdata(bank_wdata[0]),
    .wmask(bank_wmask[0]),
    .mbist_mode(bist_mode),
    .mbist_cmd(mbist_cmd_q),
    .mbist_fail(mbist_fail[0])
  );

  aou_rf_128x64 u_bank_1 (
    .clk(clk),
    .rst_n(run),
    .scan_en(scan_en),
    .ren(bank_ren[1]),
    .raddr(bank_raddr[1]),
    .rdata(bank_rdata[1]),
    .wen(bank_wen[1]),
    .waddr(bank_waddr[1]),
    .wdata(bank_wdata[1]),
    .wmask(bank_wmask[1]),
    .mbist_mode(bist_mode),
    .mbist_cmd(mbist_cmd_q),
    .mbist_fail(mbist_fail[1])
  );

  aou_rf_128x64 u_bank_2 (
    .clk(clk),
    .rst_n(run),
    .scan_en(scan_en),
    .ren(bank_ren[2]),
    .raddr(bank_raddr[2]),
    .rdata(bank_rdata[2]),
    .wen(bank_wen[2]),
    .waddr(bank_waddr[2]),
    .wdata(bank_wdata[2]),
    .wmask(bank_wmask[2]),
    .mbist_mode(bist_mode),
    .mbist_cmd(mbist_cmd_q),
    .mbist_fail(mbist_fail[2])
  );

  aou_rf_128x64 u_bank_3 (
    .clk(clk),
    .rst_n(run),
    .scan_en(scan_en),
    .ren(bank_ren[3]),
    .raddr(bank_raddr[3]),
    .rdata(bank_rdata[3]),
    .wen(bank_wen[3]),
    .waddr(bank_waddr[3]),
    .wdata(bank_wdata[3]),
    .wmask(bank_wmask[3]),
    .mbist_mode(bist_mode),
    .mbist_cmd(mbist_cmd_q),
    .mbist_fail(mbist_fail[3])
  );

  // s2 register
  logic                    s2_arrival_valid;
  logic                    s2_arrival_bypass;
  logic [TAG_WIDTH-1:0]    s2_arrival_tag;
  logic [BUCKET_WIDTH-1:0] s2_arrival_bucket;
  logic                    s2_cmp_valid;
  logic [BUCKET_WIDTH-1:0] s2_cmp_bucket;

  always_ff @(posedge clk) begin
    s2_arrival_valid <= run & arrival_go;
    s2_arrival_bypass <= queue_empty;
    s2_arrival_tag <= arrival_tag;
    s2_arrival_bucket <= arrival_bucket;
    s2_cmp_valid <= cmp_valid_q;
    s2_cmp_bucket <= cmp_bucket_q;
  end

  // s3 register
  logic                    s3_arrival_valid;
  logic                    s3_arrival_issue;
  logic                    s3_arrival_bypass;
  logic [TAG_WIDTH-1:0]    s3_arrival_tag;
  logic [BUCKET_WIDTH-1:0] s3_arrival_bucket;
  logic                    s3_wake;
  logic [BUCKET_WIDTH-1:0] s3_wake_bucket;
  logic                    s3_underflow;
  logic                    cmp_old_zero;
  logic                    cmp_old_one;

  assign cmp_old_zero = old_zero[s2_cmp_bucket[BANK_WIDTH-1:0]];
  assign cmp_old_one = old_one[s2_cmp_bucket[BANK_WIDTH-1:0]];

  always_ff @(posedge clk) begin
    s3_arrival_valid <= run & s2_arrival_valid;
    s3_arrival_issue <= old_zero[s2_arrival_bucket[BANK_WIDTH-1:0]];
    s3_arrival_bypass <= s2_arrival_bypass;
    s3_arrival_tag <= s2_arrival_tag;
    s3_arrival_bucket <= s2_arrival_bucket;
    s3_wake <= run & s2_cmp_valid & ~cmp_old_zero & ~cmp_old_one;
    s3_wake_bucket <= s2_cmp_bucket;
    s3_underflow <= run & s2_cmp_valid & cmp_old_zero;
  end

  // The underflow flag gets a port register of its own a cycle later, so the
  // flop that reads the banks is not also the one that drives the pin.
  always_ff @(posedge clk) begin
    err_underflow <= run & s3_underflow;
  end

  // s4 issue decision
  logic [FAST_BITS-1:0] fast_credits;
  logic [SLOW_BITS-1:0] slow_credits;
  logic                 fast_go;
  logic                 slow_go;
  logic                 issue_empty;
  logic [TAG_WIDTH-1:0] issue_head;
  logic [TAG_WIDTH-1:0] wake_tag;

  assign fast_go = s3_arrival_valid & s3_arrival_issue & s3_arrival_bypass & (fast_credits != '0);
  assign slow_go = ~fast_go & ~issue_empty & (slow_credits != '0);

  aou_slice_wait_buffer u_wait_buffer (
    .clk(clk),
    .rst_n(run),
    .enqueue(s3_arrival_valid & ~s3_arrival_issue),
    .enqueue_tag(s3_arrival_tag),
    .enqueue_bucket(s3_arrival_bucket),
    .search_bucket(s2_cmp_bucket),
    .wake(s3_wake),
    .wake_bucket(s3_wake_bucket),
    .wake_tag(wake_tag)
  );

  // the woken tag is registered before the issue queue to keep the search within one cycle
  logic                 woken_valid;
  logic [TAG_WIDTH-1:0] woken_tag;

  always_ff @(posedge clk) begin
    woken_valid <= run & s3_wake;
    woken_tag <= wake_tag;
  end

  // a non-fast arrival waits one register too, so that it enters the issue queue
  // behind a waiter woken in the same cycle
  logic                 held_valid;
  logic [TAG_WIDTH-1:0] held_tag;

  always_ff @(posedge clk) begin
    held_valid <= run & s3_arrival_valid & s3_arrival_issue & ~fast_go;
    held_tag <= s3_arrival_tag;
  end

  aou_slice_issue_queue u_issue_queue (
    .clk(clk),
    .rst_n(run),
    .push_first(woken_valid),
    .first_tag(woken_tag),
    .push_second(held_valid),
    .second_tag(held_tag),
    .pop(slow_go),
    .empty(issue_empty),
    .head_tag(issue_head)
  );

  // s5 issued-tag register
  always_ff @(posedge clk) begin
    if (!run) begin
      iss_valid <= 1'b0;
      iss_fast <= 1'b0;
    end else begin
      iss_valid <= fast_go | slow_go;
      iss_fast <= fast_go;
    end
    iss_tag <= fast_go ? s3_arrival_tag : issue_head;
  end

  // merge entry credits
  always_ff @(posedge clk) begin
    if (!run) begin
      fast_credits <= FAST_BITS'(FAST_ENTRIES);
      slow_credits <= SLOW_BITS'(SLOW_ENTRIES);
    end else begin
      fast_credits <= fast_credits + FAST_BITS'(iss_fast_credit_q) - FAST_BITS'(fast_go);
      slow_credits <= slow_credits + SLOW_BITS'(iss_credit_q) - SLOW_BITS'(slow_go);
    end
  end

  // chains are stitched in the flow
  assign scan_out = '0;

endmodule
