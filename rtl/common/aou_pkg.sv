package aou_pkg;

  // sizing
  localparam int WAIT_DEPTH = 48;
  localparam int FAST_ENTRIES = 8;
  localparam int SLOW_ENTRIES = 4;
  localparam int HOST_ENTRIES = 4;

  // operation fields
  localparam int DESC_WIDTH = 128;
  localparam int TAG_WIDTH = 9;
  localparam int TAGS = 512;
  localparam int BUCKET_WIDTH = 12;
  localparam int SLICES = 4;
  localparam int BANKS = 4;
  localparam int ROW_WIDTH = 7;
  localparam int LANE_WIDTH = 3;
  localparam int COUNT_WIDTH = 8;

  // memory bist command
  localparam int MBIST_CMD_WIDTH = 14;
  localparam logic [1:0] MBIST_OP_IDLE = 2'd0;
  localparam logic [1:0] MBIST_OP_WRITE = 2'd1;
  localparam logic [1:0] MBIST_OP_READ = 2'd2;
  localparam logic [1:0] MBIST_OP_CLEAR = 2'd3;
  localparam int MBIST_MACROS = 19;

  // scan
  localparam int SLICE_SCAN_CHAINS = 6;
  localparam int TOP_CLK_SCAN_CHAINS = 6;
  localparam int SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + TOP_CLK_SCAN_CHAINS + 1;

  // apb register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_OUTSTANDING = 12'h00C;
  localparam logic [11:0] REG_DROP_COUNT = 12'h010;
  localparam logic [11:0] REG_MBIST_CTRL = 12'h014;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h018;
  localparam logic [11:0] REG_MBIST_FAIL = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h414F_5501;

endpackage
