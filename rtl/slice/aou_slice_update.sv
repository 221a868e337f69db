module aou_slice_update
  import aou_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  take,
  input  logic                  take_decrement,
  input  logic                  take_full_row,
  input  logic [ROW_WIDTH-1:0]  take_row,
  input  logic [LANE_WIDTH-1:0] take_lane,
  input  logic [63:0]           rdata,
  output logic                  wen,
  output logic [ROW_WIDTH-1:0]  waddr,
  output logic [63:0]           wdata,
  output logic [63:0]           wmask,
  output logic                  old_zero,
  output logic                  old_one
);

  localparam int LANES = 64 / COUNT_WIDTH;

  // operation in s3
  logic                  op_valid;
  logic                  op_decrement;
  logic                  op_full_row;
  logic                  op_forward;
  logic [ROW_WIDTH-1:0]  op_row;
  logic [LANE_WIDTH-1:0] op_lane;

  // the forward match is decided in s2 against the operation now in s3,
  // whose result is the next content of the forward register
  logic forward_next;

  assign forward_next = take_full_row | (op_valid & (op_row == take_row) & (op_lane == take_lane));

  always_ff @(posedge clk) begin
    op_valid <= rst_n & take;
    op_decrement <= take_decrement;
    op_full_row <= take_full_row;
    op_forward <= forward_next;
    op_row <= take_row;
    op_lane <= take_lane;
  end

  // read-modify-write
  logic [COUNT_WIDTH-1:0] lane_value;
  logic [COUNT_WIDTH-1:0] forward_value;
  logic [COUNT_WIDTH-1:0] old_value;
  logic [COUNT_WIDTH-1:0] new_value;

  assign lane_value = rdata[op_lane * COUNT_WIDTH +: COUNT_WIDTH];
  assign old_value = op_forward ? forward_value : lane_value;
  assign old_zero = (old_value == '0);
  assign old_one = (old_value == COUNT_WIDTH'(1));

  // a decrement of zero writes zero back
  always_comb begin
    if (!op_decrement) begin
      new_value = old_value + 1'b1;
    end else if (old_zero) begin
      new_value = '0;
    end else begin
      new_value = old_value - 1'b1;
    end
  end

  // the clear sweep decrements a zero forward value, so the reset value must be zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_value <= '0;
    end else begin
      forward_value <= new_value;
    end
  end

  // write port
  logic [LANES-1:0] lane_select;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_select[lane] = op_full_row | (op_lane == LANE_WIDTH'(lane));
    end
  end

  assign wen = op_valid;
  assign waddr = op_row;
  assign wdata = {LANES{new_value}};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      wmask[lane * COUNT_WIDTH +: COUNT_WIDTH] = {COUNT_WIDTH{lane_select[lane]}};
    end
  end

endmodule
