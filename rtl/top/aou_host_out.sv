module aou_host_out
  import aou_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  pick,
  input  logic                  read_valid,
  input  logic [TAG_WIDTH-1:0]  read_tag,
  input  logic [DESC_WIDTH-1:0] ram_rdata [2],
  output logic                  host_space,
  output logic                  host_valid,
  input  logic                  host_ready,
  output logic [DESC_WIDTH-1:0] host_desc,
  output logic [TAG_WIDTH-1:0]  host_tag,
  output logic                  taken_valid,
  output logic [TAG_WIDTH-1:0]  taken_tag
);

  localparam int USED_WIDTH = $clog2(HOST_ENTRIES + 1);

  // t3, read data arrives
  logic                  t3_valid;
  logic [TAG_WIDTH-1:0]  t3_tag;
  logic [DESC_WIDTH-1:0] t3_desc;

  always_ff @(posedge clk) begin
    if (reset) begin
      t3_valid <= 1'b0;
    end else begin
      t3_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    t3_tag <= read_tag;
  end

  assign t3_desc = ram_rdata[t3_tag[TAG_WIDTH-1]];

  // slots held or in flight, counted from the pick
  logic [USED_WIDTH-1:0] used;
  logic                  pop;

  assign pop = host_valid & host_ready;
  assign host_space = (used != USED_WIDTH'(HOST_ENTRIES));

  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
    end else if (pick && !pop) begin
      used <= used + 1'b1;
    end else if (pop && !pick) begin
      used <= used - 1'b1;
    end
  end

  // output register and the queue behind it
  // host_ready arrives late, so it only moves the pointers and loads the output
  // register. the slot at the write pointer is written on every t3 beat, because
  // the slot count keeps it free.
  localparam int QUEUE_ENTRIES = HOST_ENTRIES - 1;
  localparam int POINTER_WIDTH = $clog2(QUEUE_ENTRIES);

  logic [DESC_WIDTH-1:0]    queue_desc [QUEUE_ENTRIES];
  logic [TAG_WIDTH-1:0]     queue_tag [QUEUE_ENTRIES];
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH:0]   queue_count;
  logic                     queue_filled;
  logic                     output_free;
  logic                     bypass;
  logic                     push;
  logic                     queue_pop;

  assign queue_filled = (queue_count != '0);
  assign output_free = ~host_valid | host_ready;
  assign bypass = output_free & ~queue_filled;
  assign push = t3_valid & ~bypass;
  assign queue_pop = output_free & queue_filled;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(QUEUE_ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (queue_pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(QUEUE_ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push && !queue_pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (queue_pop && !push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (t3_valid) begin
      queue_desc[write_pointer] <= t3_desc;
      queue_tag[write_pointer] <= t3_tag;
    end
  end

  // output register drives the port
  always_ff @(posedge clk) begin
    if (reset) begin
      host_valid <= 1'b0;
    end else if (output_free) begin
      host_valid <= queue_filled | t3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && queue_filled) begin
      host_desc <= queue_desc[read_pointer];
      host_tag <= queue_tag[read_pointer];
    end else if (output_free && t3_valid) begin
      host_desc <= t3_desc;
      host_tag <= t3_tag;
    end
  end

  // host handshake, marked at host one cycle later
  always_ff @(posedge clk) begin
    if (reset) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    taken_tag <= host_tag;
  end

  // checks start once a reset has been seen, since a simulation may start from random state
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !reset) begin
      assert (!(push && !queue_pop && queue_count == (POINTER_WIDTH+1)'(QUEUE_ENTRIES)));
      assert (!queue_filled || host_valid);
    end
  end

endmodule
