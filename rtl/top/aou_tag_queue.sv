module aou_tag_queue
  import aou_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 push,
  input  logic [TAG_WIDTH-1:0] push_tag,
  input  logic                 pop,
  output logic                 filled,
  output logic [TAG_WIDTH-1:0] head_tag
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [TAG_WIDTH-1:0]     entries [DEPTH];
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH:0]   count;

  assign filled = (count != '0);
  assign head_tag = entries[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_tag;
    end
  end

  // checks start once a reset has been seen, since a simulation may start from random state
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // the slice's merge credits bound the occupancy
  always_ff @(posedge clk) begin
    if (checking && !reset) begin
      assert (!(push && !pop && count == (POINTER_WIDTH+1)'(DEPTH)));
      assert (!(pop && !filled));
    end
  end

endmodule
