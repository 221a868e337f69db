module aou_ram_256x128
  import aou_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       ce,
  input  logic                       we,
  input  logic [7:0]                 addr,
  input  logic [127:0]               wdata,
  output logic [127:0]               rdata,
  input  logic                       mbist_mode,
  input  logic [MBIST_CMD_WIDTH-1:0] mbist_cmd,
  output logic                       mbist_fail
);

  // bist command fields
  logic [1:0] bist_op;
  logic [7:0] bist_addr;
  logic [1:0] bist_pattern;
  logic [1:0] bist_mask;

  assign bist_op = mbist_cmd[1:0];
  assign bist_addr = mbist_cmd[9:2];
  assign bist_pattern = mbist_cmd[11:10];
  assign bist_mask = mbist_cmd[13:12];

  // this macro has no bit mask, so it sits out the masked elements
  logic bist_here;
  logic bist_read;
  logic bist_write;
  logic bist_clear;

  assign bist_here = mbist_mode & (bist_mask == 2'd0);
  assign bist_read = bist_here & (bist_op == MBIST_OP_READ);
  assign bist_write = bist_here & (bist_op == MBIST_OP_WRITE);
  assign bist_clear = mbist_mode & (bist_op == MBIST_OP_CLEAR);

  // collar muxes on the macro pins
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;

  assign macro_ce = mbist_mode ? (bist_read | bist_write) : ce;
  assign macro_we = mbist_mode ? bist_write : we;
  assign macro_addr = mbist_mode ? bist_addr : addr;
  assign macro_wdata = mbist_mode ? {64{bist_pattern[0], bist_pattern[0] ^ bist_pattern[1]}} : wdata;

  // macro clock gate
  logic macro_clk;

  aou_clock_gate u_clock_gate (
    .clk(clk),
    .enable(macro_ce | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out(macro_rdata),
    .addr_in(macro_addr),
    .we_in(macro_we),
    .wd_in(macro_wdata),
    .clk(macro_clk),
    .ce_in(macro_ce)
  );

  assign rdata = macro_rdata;

  // read compare
  logic         check_valid;
  logic [1:0]   check_pattern;
  logic [127:0] check_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= bist_read;
    end
  end

  always_ff @(posedge clk) begin
    check_pattern <= bist_pattern;
  end

  assign check_data = {64{check_pattern[0], check_pattern[0] ^ check_pattern[1]}};

  // sticky fail bit
  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      mbist_fail <= 1'b0;
    end else if (check_valid && macro_rdata != check_data) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule
