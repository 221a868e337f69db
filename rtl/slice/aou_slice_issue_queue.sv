module aou_slice_issue_queue
  import aou_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 push_first,
  input  logic [TAG_WIDTH-1:0] first_tag,
  input  logic                 push_second,
  input  logic [TAG_WIDTH-1:0] second_tag,
  input  logic                 pop,
  output logic                 empty,
  output logic [TAG_WIDTH-1:0] head_tag
);

  localparam int POINTER_WIDTH = $clog2(WAIT_DEPTH);
  localparam int COUNT_BITS = $clog2(WAIT_DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(WAIT_DEPTH - 1);

  logic [TAG_WIDTH-1:0]     entry_tag [WAIT_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_BITS-1:0]    count;

  assign empty = (count == '0);
  assign head_tag = entry_tag[read_pointer];

  // two writes a cycle, the second one behind the first
  logic [POINTER_WIDTH-1:0] next_pointer;
  logic [POINTER_WIDTH-1:0] second_pointer;

  assign next_pointer = (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
  assign second_pointer = push_first ? next_pointer : write_pointer;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WAIT_DEPTH; entry++) begin
      if (push_first && write_pointer == POINTER_WIDTH'(entry)) begin
        entry_tag[entry] <= first_tag;
      end else if (push_second && second_pointer == POINTER_WIDTH'(entry)) begin
        entry_tag[entry] <= second_tag;
      end
    end
  end

  // pointers
  logic [POINTER_WIDTH-1:0] after_second;

  assign after_second = (second_pointer == LAST) ? '0 : second_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push_second) begin
        write_pointer <= after_second;
      end else if (push_first) begin
        write_pointer <= next_pointer;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push_first) + COUNT_BITS'(push_second) - COUNT_BITS'(pop);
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
    if (checking && rst_n) begin
      assert (count + COUNT_BITS'(push_first) + COUNT_BITS'(push_second) <= COUNT_BITS'(WAIT_DEPTH) + COUNT_BITS'(pop));
    end
  end

endmodule
