module aou_merge
  import aou_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic [SLICES-1:0]    iss_valid,
  input  logic [SLICES-1:0]    iss_fast,
  input  logic [TAG_WIDTH-1:0] iss_tag [SLICES],
  output logic [SLICES-1:0]    iss_credit,
  output logic [SLICES-1:0]    iss_fast_credit,
  input  logic                 host_space,
  output logic                 pick,
  output logic                 read_valid,
  output logic [TAG_WIDTH-1:0] read_tag
);

  // t1 input register
  logic [SLICES-1:0]    t1_valid;
  logic [SLICES-1:0]    t1_fast;
  logic [TAG_WIDTH-1:0] t1_tag [SLICES];

  always_ff @(posedge clk) begin
    if (reset) begin
      t1_valid <= '0;
    end else begin
      t1_valid <= iss_valid;
    end
  end

  always_ff @(posedge clk) begin
    t1_fast <= iss_fast;
    for (int s = 0; s < SLICES; s++) begin
      t1_tag[s] <= iss_tag[s];
    end
  end

  // per-slice queues, bypassed when empty
  logic [SLICES-1:0]    fast_filled;
  logic [SLICES-1:0]    slow_filled;
  logic [TAG_WIDTH-1:0] fast_head [SLICES];
  logic [TAG_WIDTH-1:0] slow_head [SLICES];
  logic [SLICES-1:0]    fast_ready;
  logic [SLICES-1:0]    slow_ready;
  logic [TAG_WIDTH-1:0] fast_tag [SLICES];
  logic [TAG_WIDTH-1:0] slow_tag [SLICES];
  logic [SLICES-1:0]    take_fast;
  logic [SLICES-1:0]    take_slow;

  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    assign fast_ready[s] = fast_filled[s] | (t1_valid[s] & t1_fast[s]);
    assign slow_ready[s] = slow_filled[s] | (t1_valid[s] & ~t1_fast[s]);
    assign fast_tag[s] = fast_filled[s] ? fast_head[s] : t1_tag[s];
    assign slow_tag[s] = slow_filled[s] ? slow_head[s] : t1_tag[s];

    aou_tag_queue #(
      .DEPTH(FAST_ENTRIES)
    ) u_fast_queue (
      .clk(clk),
      .reset(reset),
      .push(t1_valid[s] & t1_fast[s] & (fast_filled[s] | ~take_fast[s])),
      .push_tag(t1_tag[s]),
      .pop(take_fast[s] & fast_filled[s]),
      .filled(fast_filled[s]),
      .head_tag(fast_head[s])
    );

    aou_tag_queue #(
      .DEPTH(SLOW_ENTRIES)
    ) u_slow_queue (
      .clk(clk),
      .reset(reset),
      .push(t1_valid[s] & ~t1_fast[s] & (slow_filled[s] | ~take_slow[s])),
      .push_tag(t1_tag[s]),
      .pop(take_slow[s] & slow_filled[s]),
      .filled(slow_filled[s]),
      .head_tag(slow_head[s])
    );
  end

  // fast entries first, lowest slice wins
  logic any_fast;

  assign any_fast = |fast_ready;

  always_comb begin
    take_fast = '0;
    if (host_space) begin
      for (int s = SLICES - 1; s >= 0; s--) begin
        if (fast_ready[s]) begin
          take_fast = '0;
          take_fast[s] = 1'b1;
        end
      end
    end
  end

  // slow entries round robin
  logic [1:0] turn;

  always_comb begin
    take_slow = '0;
    if (host_space && !any_fast) begin
      for (int i = SLICES - 1; i >= 0; i--) begin
        if (slow_ready[2'(turn + 2'(i))]) begin
          take_slow = '0;
          take_slow[2'(turn + 2'(i))] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (take_slow[s]) begin
          turn <= 2'(s + 1);
        end
      end
    end
  end

  // t2 read-tag register
  logic [TAG_WIDTH-1:0] picked_tag;

  assign pick = |(take_fast | take_slow);

  always_comb begin
    picked_tag = '0;
    for (int s = 0; s < SLICES; s++) begin
      picked_tag = picked_tag | ({TAG_WIDTH{take_fast[s]}} & fast_tag[s]) | ({TAG_WIDTH{take_slow[s]}} & slow_tag[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      iss_credit <= '0;
      iss_fast_credit <= '0;
    end else begin
      read_valid <= pick;
      iss_credit <= take_slow;
      iss_fast_credit <= take_fast;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      read_tag <= picked_tag;
    end
  end

endmodule
