module aou_core_regs
  import aou_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 func_reset,
  input  logic                 apb_reset_seen,
  input  logic [SLICES-1:0]    init_done,
  output logic                 core_ready,
  input  logic                 stop_level,
  output logic                 stop,
  input  logic                 start_toggle,
  input  logic                 drop_clear_toggle,
  input  logic                 underflow_clear_toggle,
  output logic                 bist_start,
  input  logic                 drop,
  input  logic [SLICES-1:0]    err_underflow,
  output logic                 drop_sticky,
  output logic                 underflow_sticky,
  input  logic [TAG_WIDTH:0]   outstanding,
  output logic [TAG_WIDTH:0]   outstanding_gray,
  output logic [15:0]          drop_count_gray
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
    .pulse(bist_start)
  );

  aou_toggle_receive u_drop_clear_receive (
    .clk(clk),
    .toggle(drop_clear_toggle),
    .hold(func_reset | apb_reset_seen),
    .pulse(drop_clear)
  );

  aou_toggle_receive u_underflow_clear_receive (
    .clk(clk),
    .toggle(underflow_clear_toggle),
    .hold(func_reset | apb_reset_seen),
    .pulse(underflow_clear)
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

  // gray-coded counts for the apb domain
  always_ff @(posedge clk) begin
    if (func_reset) begin
      outstanding_gray <= '0;
      drop_count_gray <= '0;
    end else begin
      outstanding_gray <= outstanding ^ (outstanding >> 1);
      drop_count_gray <= drop_count ^ (drop_count >> 1);
    end
  end

endmodule
