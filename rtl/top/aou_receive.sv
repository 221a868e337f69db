module aou_receive
  import aou_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    rx_valid,
  output logic                    rx_ready,
  input  logic [DESC_WIDTH-1:0]   rx_desc,
  input  logic                    core_ready,
  input  logic                    stop,
  input  logic [SLICES-1:0]       credit_ok,
  input  logic                    tag_ok,
  output logic                    admit,
  output logic [DESC_WIDTH-1:0]   head_desc,
  output logic [1:0]              head_slice,
  output logic [BUCKET_WIDTH-1:0] head_bucket,
  output logic [1:0]              held
);

  localparam int HASH_WIDTH = 2 + BUCKET_WIDTH;
  localparam int PROGRESS_RUN = 20;

  // line hash
  logic [HASH_WIDTH-1:0] rx_hash;

  assign rx_hash = rx_desc[21:8] ^ rx_desc[35:22] ^ rx_desc[49:36] ^ rx_desc[63:50];

  // two entries, the head is always in slot 0
  logic                  head_valid;
  logic                  tail_valid;
  logic [HASH_WIDTH-1:0] head_hash;
  logic [DESC_WIDTH-1:0] tail_desc;
  logic [HASH_WIDTH-1:0] tail_hash;
  logic                  take;

  assign take = rx_valid & rx_ready;
  assign head_slice = head_hash[1:0];
  assign held = 2'(head_valid) + 2'(tail_valid);
  assign head_bucket = head_hash[HASH_WIDTH-1:2];

  // admission
  assign admit = head_valid & core_ready & credit_ok[head_slice] & tag_ok;

  // next occupancy
  logic head_load;
  logic tail_load;
  logic head_next;
  logic tail_next;

  assign head_load = take & (~head_valid | (admit & ~tail_valid));
  assign tail_load = take & ~head_load;
  assign head_next = tail_valid | take | (head_valid & ~admit);
  assign tail_next = (tail_valid & ~admit) | tail_load;

  // forward progress
  // admission runs for at most PROGRESS_RUN cycles in a row, so that a cycle
  // without a fast tag for the woken waiters comes at least every
  // PROGRESS_RUN + 1 cycles. rx_ready high leaves the tail empty, so a
  // transfer either starts a run of its own in an empty stage or, while the
  // head is full and the run goes on, is admitted after admit_run admissions
  // and the head, at place admit_run + 2. the transfer at place PROGRESS_RUN
  // holds rx_ready low for the next cycle, so two cycles later the stage is
  // empty and has no admission. the place is known only in the cycle of the
  // transfer, so the hold term takes it beside the tail's next state.
  localparam int RUN_WIDTH = $clog2(PROGRESS_RUN + 1);

  logic [RUN_WIDTH-1:0] admit_run;
  logic                 run_end;

  assign run_end = take & head_valid & (admit_run >= RUN_WIDTH'(PROGRESS_RUN - 2));

  always_ff @(posedge clk) begin
    if (reset) begin
      admit_run <= '0;
    end else begin
      admit_run <= admit ? admit_run + 1'b1 : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      rx_ready <= 1'b0;
    end else begin
      head_valid <= head_next;
      tail_valid <= tail_next;
      rx_ready <= ~tail_next & core_ready & ~stop & ~run_end;
    end
  end

  // entry data
  always_ff @(posedge clk) begin
    if (admit && tail_valid) begin
      head_desc <= tail_desc;
      head_hash <= tail_hash;
    end else if (head_load) begin
      head_desc <= rx_desc;
      head_hash <= rx_hash;
    end
    if (tail_load) begin
      tail_desc <= rx_desc;
      tail_hash <= rx_hash;
    end
  end

  // checks start once a reset has been seen, since a simulation may start from random state
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // the registered ready leaves room for every arrival it accepts
  always_ff @(posedge clk) begin
    if (checking && !reset) begin
      assert (!(take && tail_valid && !admit));
      assert (admit_run <= RUN_WIDTH'(PROGRESS_RUN));
    end
  end

endmodule
