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
  localparam int QUEUE_ENTRIES = HOST_ENTRIES - 1;
  localparam int POINTER_WIDTH = $clog2(QUEUE_ENTRIES);
  localparam int QUEUE_COUNT_WIDTH = POINTER_WIDTH + 1;
  localparam int STATE_WIDTH = 1 + 2 * POINTER_WIDTH + QUEUE_COUNT_WIDTH + USED_WIDTH;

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

  // queue behind the output register
  logic [DESC_WIDTH-1:0]        queue_desc [QUEUE_ENTRIES];
  logic [TAG_WIDTH-1:0]         queue_tag [QUEUE_ENTRIES];
  logic [POINTER_WIDTH-1:0]     read_pointer;
  logic [POINTER_WIDTH-1:0]     write_pointer;
  logic [QUEUE_COUNT_WIDTH-1:0] queue_count;
  logic                         queue_filled;
  logic [POINTER_WIDTH-1:0]     read_pointer_step;
  logic [POINTER_WIDTH-1:0]     write_pointer_step;

  assign queue_filled = (queue_count != '0);
  assign read_pointer_step = (read_pointer == POINTER_WIDTH'(QUEUE_ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
  assign write_pointer_step = (write_pointer == POINTER_WIDTH'(QUEUE_ENTRIES - 1)) ? '0 : write_pointer + 1'b1;

  // the slot at the write pointer is written on every t3 beat, because the
  // slot count keeps it free
  always_ff @(posedge clk) begin
    if (t3_valid) begin
      queue_desc[write_pointer] <= t3_desc;
      queue_tag[write_pointer] <= t3_tag;
    end
  end

  // slots held or in flight, counted from the pick
  logic [USED_WIDTH-1:0] used;

  assign host_space = (used != USED_WIDTH'(HOST_ENTRIES));

  // next state with the output register free, also used while it is empty
  logic                         load;
  logic [DESC_WIDTH-1:0]        load_desc;
  logic [TAG_WIDTH-1:0]         load_tag;
  logic                         free_valid;
  logic [DESC_WIDTH-1:0]        free_desc;
  logic [TAG_WIDTH-1:0]         free_tag;
  logic [POINTER_WIDTH-1:0]     free_read_pointer;
  logic [POINTER_WIDTH-1:0]     free_write_pointer;
  logic [QUEUE_COUNT_WIDTH-1:0] free_count;
  logic [USED_WIDTH-1:0]        free_used;

  assign load = queue_filled | t3_valid;
  assign load_desc = queue_filled ? queue_desc[read_pointer] : t3_desc;
  assign load_tag = queue_filled ? queue_tag[read_pointer] : t3_tag;

  assign free_valid = load;
  assign free_desc = load ? load_desc : host_desc;
  assign free_tag = load ? load_tag : host_tag;
  assign free_read_pointer = queue_filled ? read_pointer_step : read_pointer;
  assign free_write_pointer = (queue_filled && t3_valid) ? write_pointer_step : write_pointer;
  assign free_count = (queue_filled && !t3_valid) ? queue_count - 1'b1 : queue_count;

  // next state with the output register held
  logic                         held_valid;
  logic [DESC_WIDTH-1:0]        held_desc;
  logic [TAG_WIDTH-1:0]         held_tag;
  logic [POINTER_WIDTH-1:0]     held_read_pointer;
  logic [POINTER_WIDTH-1:0]     held_write_pointer;
  logic [QUEUE_COUNT_WIDTH-1:0] held_count;
  logic [USED_WIDTH-1:0]        held_used;

  assign held_valid = host_valid | free_valid;
  assign held_desc = host_valid ? host_desc : free_desc;
  assign held_tag = host_valid ? host_tag : free_tag;
  assign held_read_pointer = host_valid ? read_pointer : free_read_pointer;
  assign held_write_pointer = (host_valid && t3_valid) ? write_pointer_step : free_write_pointer;
  assign held_count = !host_valid ? free_count : (t3_valid ? queue_count + 1'b1 : queue_count);
  assign held_used = pick ? used + 1'b1 : used;

  // a taken output frees its slot
  assign free_used = !host_valid ? held_used : (pick ? used : used - 1'b1);

  // host_ready arrives 450 ps into the cycle. both next states are ready by
  // then, so it only drives the final 2:1 select of each register.
  logic                         next_valid;
  logic [DESC_WIDTH-1:0]        next_desc;
  logic [TAG_WIDTH-1:0]         next_tag;
  logic [POINTER_WIDTH-1:0]     next_read_pointer;
  logic [POINTER_WIDTH-1:0]     next_write_pointer;
  logic [QUEUE_COUNT_WIDTH-1:0] next_count;
  logic [USED_WIDTH-1:0]        next_used;

  aou_late_select #(
    .WIDTH(DESC_WIDTH + TAG_WIDTH)
  ) u_output_select (
    .select(host_ready),
    .high({free_desc, free_tag}),
    .low({held_desc, held_tag}),
    .out({next_desc, next_tag})
  );

  aou_late_select #(
    .WIDTH(STATE_WIDTH)
  ) u_state_select (
    .select(host_ready),
    .high({free_valid, free_read_pointer, free_write_pointer, free_count, free_used}),
    .low({held_valid, held_read_pointer, held_write_pointer, held_count, held_used}),
    .out({next_valid, next_read_pointer, next_write_pointer, next_count, next_used})
  );

  // output register drives the port
  always_ff @(posedge clk) begin
    if (reset) begin
      host_valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      queue_count <= '0;
      used <= '0;
    end else begin
      host_valid <= next_valid;
      read_pointer <= next_read_pointer;
      write_pointer <= next_write_pointer;
      queue_count <= next_count;
      used <= next_used;
    end
  end

  always_ff @(posedge clk) begin
    host_desc <= next_desc;
    host_tag <= next_tag;
  end

  // host handshake, marked at host one cycle later
  always_ff @(posedge clk) begin
    if (reset) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= host_valid & host_ready;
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
      assert (!(host_valid && !host_ready && t3_valid && queue_count == QUEUE_COUNT_WIDTH'(QUEUE_ENTRIES)));
      assert (!queue_filled || host_valid);
    end
  end

endmodule
