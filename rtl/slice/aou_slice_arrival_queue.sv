module aou_slice_arrival_queue
  import aou_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    push,
  input  logic [TAG_WIDTH-1:0]    push_tag,
  input  logic [BUCKET_WIDTH-1:0] push_bucket,
  input  logic                    pop,
  output logic                    empty,
  output logic [TAG_WIDTH-1:0]    head_tag,
  output logic [BUCKET_WIDTH-1:0] head_bucket
);

  // the head sits in its own register, so the bank arbitration starts from a flop,
  // and the other WAIT_DEPTH - 1 entries form a ring behind it
  localparam int RING = WAIT_DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(RING);
  localparam int COUNT_BITS = $clog2(RING + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(RING - 1);

  logic                     head_valid;
  logic [TAG_WIDTH-1:0]     ring_tag [RING];
  logic [BUCKET_WIDTH-1:0]  ring_bucket [RING];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_BITS-1:0]    count;
  logic                     ring_empty;

  assign empty = ~head_valid;
  assign ring_empty = (count == '0);

  // head register
  logic head_load;
  logic ring_pop;
  logic ring_push;

  assign head_load = ~head_valid | pop;
  assign ring_pop = head_valid & pop & ~ring_empty;
  assign ring_push = push & ~(head_load & ring_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= ~ring_empty | push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_tag <= ring_empty ? push_tag : ring_tag[read_pointer];
      head_bucket <= ring_empty ? push_bucket : ring_bucket[read_pointer];
    end
  end

  // ring
  always_ff @(posedge clk) begin
    if (ring_push) begin
      ring_tag[write_pointer] <= push_tag;
      ring_bucket[write_pointer] <= push_bucket;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (ring_push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (ring_pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(ring_push) - COUNT_BITS'(ring_pop);
    end
  end

  // checks start once a reset has been seen, since a simulation may start from random state
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // dispatch credits bound the occupancy
  always @(posedge clk) begin
    if (checking && rst_n && ring_push && !ring_pop) begin
      assert (count != COUNT_BITS'(RING));
    end
  end

endmodule
