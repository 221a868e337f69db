module aou_core_regs
  import aou_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  func_reset,
  input  logic                  apb_reset_seen,
  input  logic [SLICES-1:0]     init_done,
  output logic                  core_ready,
  input  logic                  stop_level,
  output logic                  stop,
  input  logic                  start_toggle,
  input  logic                  drop_clear_toggle,
  input  logic                  underflow_clear_toggle,
  output logic                  bist_start,
  input  logic                  drop,
  input  logic [SLICES-1:0]     err_underflow,
  output logic                  drop_sticky,
  output logic                  underflow_sticky,
  output logic                  start_echo,
  output logic                  drop_clear_echo,
  output logic                  underflow_clear_echo,
  input  logic [TAG_WIDTH:0]    outstanding,
  input  logic [1:0]            held,
  output logic                  count_toggle,
  input  logic                  count_ack,
  output logic [TAG_WIDTH+17:0] count_word
);

  // slices ready
  logic [SLICES-1:0] init_done_seen;

  always_ff @(posedge clk) begin
    if (func_reset) begin
      init_done_seen <= '0;
      core_ready <= 1'b0;
    end else begin
      init_done_seen <= init_done;
      core_ready <= &init_done_seen;
    end
  end

  // stop level from the apb domain
  aou_sync u_stop_sync (
    .clk(clk),
    .d(stop_level),
    .q(stop)
  );

  // toggles from the apb domain
  logic drop_clear;
  logic underflow_clear;

  aou_toggle_receive u_start_receive (
    .clk(clk),
    .toggle(start_toggle),
    .hold(core_reset | apb_reset_seen),
    .pulse(bist_start),
    .echo(start_echo)
  );

  aou_toggle_receive u_drop_clear_receive (
    .clk(clk),
    .toggle(drop_clear_toggle),
    .hold(func_reset | apb_reset_seen),
    .pulse(drop_clear),
    .echo(drop_clear_echo)
  );

  aou_toggle_receive u_underflow_clear_receive (
    .clk(clk),
    .toggle(underflow_clear_toggle),
    .hold(func_reset | apb_reset_seen),
    .pulse(underflow_clear),
    .echo(underflow_clear_echo)
  );

  // sticky bits, a new event wins over a clear
  always_ff @(posedge clk) begin
    if (func_reset) begin
      drop_sticky <= 1'b0;
      underflow_sticky <= 1'b0;
    end else begin
      drop_sticky <= drop | (drop_sticky & ~drop_clear);
      underflow_sticky <= (|err_underflow) | (underflow_sticky & ~underflow_clear);
    end
  end

  // dropped completions, saturating
  logic [15:0] drop_count;

  always_ff @(posedge clk) begin
    if (func_reset) begin
      drop_count <= '0;
    end else if (drop && drop_count != 16'hffff) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // counts for the apb domain
  // the word is loaded only after the apb side has taken the previous one,
  // so it holds still while that side samples it and every value read is
  // one the counts held. neither core reset touches the handshake.
  // the stop bit is the stop register one cycle late, when the count
  // already holds every arrival taken while rx_ready was still open.
  logic                 stop_applied;
  logic [TAG_WIDTH:0]   taken_open;
  logic                 count_ack_seen;
  logic                 count_load;

  always_ff @(posedge clk) begin
    stop_applied <= stop;
  end

  assign taken_open = outstanding + (TAG_WIDTH + 1)'(held);

  aou_sync u_count_ack_sync (
    .clk(clk),
    .d(count_ack),
    .q(count_ack_seen)
  );

  assign count_load = ~apb_reset_seen & (count_ack_seen == count_toggle);

  always_ff @(posedge clk) begin
    if (apb_reset_seen) begin
      count_toggle <= 1'b0;
    end else if (count_load) begin
      count_toggle <= ~count_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (count_load) begin
      count_word <= {stop_applied, drop_count, taken_open};
    end
  end

endmodule
