module aou_rf_128x64
  import aou_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       ren,
  input  logic [6:0]                 raddr,
  output logic [63:0]                rdata,
  input  logic                       wen,
  input  logic [6:0]                 waddr,
  input  logic [63:0]                wdata,
  input  logic [63:0]                wmask,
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

  // upper half of the address space is not in this macro
  logic bist_here;
  logic bist_read;
  logic bist_write;
  logic bist_clear;

  assign bist_here = mbist_mode & ~bist_addr[7];
  assign bist_read = bist_here & (bist_op == MBIST_OP_READ);
  assign bist_write = bist_here & (bist_op == MBIST_OP_WRITE);
  assign bist_clear = mbist_mode & (bist_op == MBIST_OP_CLEAR);

  // pattern and mask words
  logic [63:0] bist_data;
  logic [63:0] bist_wmask;

  assign bist_data = {32{bist_pattern[0], bist_pattern[0] ^ bist_pattern[1]}};
  assign bist_wmask = {32{~bist_mask[0], ~bist_mask[1]}};

  // collar muxes on the macro pins
  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic [63:0] macro_rdata;

  assign macro_ren = mbist_mode ? bist_read : ren;
  assign macro_raddr = mbist_mode ? bist_addr[6:0] : raddr;
  assign macro_wen = mbist_mode ? bist_write : wen;
  assign macro_waddr = mbist_mode ? bist_addr[6:0] : waddr;
  assign macro_wdata = mbist_mode ? bist_data : wdata;
  assign macro_wmask = mbist_mode ? bist_wmask : wmask;

  // macro clock gates
  logic read_clk;
  logic write_clk;

  aou_clock_gate u_read_gate (
    .clk(clk),
    .enable(macro_ren | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  aou_clock_gate u_write_gate (
    .clk(clk),
    .enable(macro_wen | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out(macro_rdata),
    .raddr_in(macro_raddr),
    .ren_in(macro_ren),
    .rclk(read_clk),
    .waddr_in(macro_waddr),
    .wen_in(macro_wen),
    .wclk(write_clk),
    .wdata_in(macro_wdata),
    .wmask_in(macro_wmask)
  );

  assign rdata = macro_rdata;

  // read compare
  logic        check_valid;
  logic [1:0]  check_pattern;
  logic [63:0] check_data;
  logic        mismatch;

  always_ff @(posedge clk) begin
    check_valid <= bist_read;
    check_pattern <= bist_pattern;
  end

  assign check_data = {32{check_pattern[0], check_pattern[0] ^ check_pattern[1]}};
  assign mismatch = check_valid & (macro_rdata != check_data);

  // sticky fail bit
  // the functional reset is held through bist mode, so it clears the bit only outside it
  always_ff @(posedge clk) begin
    if ((~rst_n & ~mbist_mode) | bist_clear) begin
      mbist_fail <= 1'b0;
    end else if (mismatch) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule
