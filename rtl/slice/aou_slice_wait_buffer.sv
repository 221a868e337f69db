module aou_slice_wait_buffer
  import aou_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    enqueue,
  input  logic [TAG_WIDTH-1:0]    enqueue_tag,
  input  logic [BUCKET_WIDTH-1:0] enqueue_bucket,
  input  logic [BUCKET_WIDTH-1:0] search_bucket,
  input  logic                    wake,
  input  logic [BUCKET_WIDTH-1:0] wake_bucket,
  output logic [TAG_WIDTH-1:0]    wake_tag
);

  localparam int PAIRS = WAIT_DEPTH * (WAIT_DEPTH - 1) / 2;
  localparam int LEVELS = $clog2(WAIT_DEPTH);

  logic [WAIT_DEPTH-1:0]   valid;
  logic [TAG_WIDTH-1:0]    entry_tag [WAIT_DEPTH];
  logic [BUCKET_WIDTH-1:0] entry_bucket [WAIT_DEPTH];

  // Free entry for the enqueue. The lowest free entry is found with a
  // log-depth prefix, because an incrementer maps to a ripple chain that
  // does not close ahead of the load fanout.
  logic [WAIT_DEPTH-1:0] filled;
  logic [WAIT_DEPTH-1:0] free_first;
  logic [WAIT_DEPTH-1:0] load;

  always_comb begin
    filled = valid;
    for (int level = 0; level < LEVELS; level++) begin
      filled = filled & ((filled << (1 << level)) | ~({WAIT_DEPTH{1'b1}} << (1 << level)));
    end
  end

  assign free_first = ~valid & {filled[WAIT_DEPTH-2:0], 1'b1};
  assign load = free_first & {WAIT_DEPTH{enqueue}};

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WAIT_DEPTH; entry++) begin
      if (load[entry]) begin
        entry_tag[entry] <= enqueue_tag;
        entry_bucket[entry] <= enqueue_bucket;
      end
    end
  end

  // age matrix, one bit per pair i < j, set when i is older than j
  logic [PAIRS-1:0] age;
  logic [WAIT_DEPTH-1:0] older [WAIT_DEPTH];

  for (genvar i = 0; i < WAIT_DEPTH; i++) begin : g_row
    for (genvar j = i + 1; j < WAIT_DEPTH; j++) begin : g_column
      localparam int PAIR = i * WAIT_DEPTH - i * (i + 1) / 2 + j - i - 1;

      always_ff @(posedge clk) begin
        if (load[i]) begin
          age[PAIR] <= 1'b0;
        end else if (load[j]) begin
          age[PAIR] <= 1'b1;
        end
      end

      assign older[j][i] = age[PAIR];
      assign older[i][j] = ~age[PAIR];
    end
    assign older[i][i] = 1'b0;
  end

  // The bucket compare runs a cycle ahead, against the completion one stage
  // before its wake, so the search starts from flops. The entry written at
  // the same edge is compared on the enqueue bus, and the entry that the
  // current wake frees is cleared at the register input, as its valid bit is.
  logic [WAIT_DEPTH-1:0] match;
  logic [WAIT_DEPTH-1:0] match_next;
  logic [WAIT_DEPTH-1:0] oldest;
  logic                  enqueue_match;

  assign enqueue_match = (enqueue_bucket == search_bucket);

  always_comb begin
    for (int entry = 0; entry < WAIT_DEPTH; entry++) begin
      if (load[entry]) begin
        match_next[entry] = enqueue_match;
      end else begin
        match_next[entry] = valid[entry] & ~(oldest[entry] & wake) & (entry_bucket[entry] == search_bucket);
      end
    end
  end

  always_ff @(posedge clk) begin
    match <= match_next;
  end

  // oldest match, older[i][j] is set when entry j is older than entry i
  always_comb begin
    for (int entry = 0; entry < WAIT_DEPTH; entry++) begin
      oldest[entry] = match[entry] & ~|(match & older[entry]);
    end
  end

  always_comb begin
    wake_tag = '0;
    for (int entry = 0; entry < WAIT_DEPTH; entry++) begin
      wake_tag = wake_tag | (entry_tag[entry] & {TAG_WIDTH{oldest[entry]}});
    end
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~(oldest & {WAIT_DEPTH{wake}})) | load;
    end
  end

  // checks start once a reset has been seen, since a simulation may start from random state
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // every wake has a waiter, because its counter was above one
  always @(posedge clk) begin
    if (checking && rst_n && wake) begin
      assert (|match);
    end
  end

  // the early compare gives the same result as a compare with the waking bucket
  logic [WAIT_DEPTH-1:0] match_direct;

  always_comb begin
    for (int entry = 0; entry < WAIT_DEPTH; entry++) begin
      match_direct[entry] = valid[entry] & (entry_bucket[entry] == wake_bucket);
    end
  end

  always @(posedge clk) begin
    if (checking && rst_n && wake) begin
      assert (match == match_direct);
    end
  end

  // dispatch credits bound the occupancy
  always @(posedge clk) begin
    if (checking && rst_n && enqueue) begin
      assert (!(&valid));
    end
  end

endmodule
