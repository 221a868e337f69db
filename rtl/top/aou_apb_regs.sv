module aou_apb_regs
  import aou_pkg::*;
(
  input  logic                    pclk,
  input  logic                    reset,
  input  logic                    core_reset_seen,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,
  input  logic                    mbist_mode,
  input  logic                    test_mode,
  input  logic                    mbist_start,
  output logic                    mbist_done,
  output logic                    mbist_fail,
  output logic                    stop_level,
  output logic                    start_toggle,
  output logic                    drop_clear_toggle,
  output logic                    underflow_clear_toggle,
  input  logic                    core_ready,
  input  logic                    drop_sticky,
  input  logic                    underflow_sticky,
  input  logic [TAG_WIDTH:0]      outstanding_gray,
  input  logic [15:0]             drop_count_gray,
  input  logic                    bist_busy,
  input  logic                    bist_done,
  input  logic [MBIST_MACROS-1:0] bist_fail
);

  localparam int LEVELS = 5 + MBIST_MACROS + (TAG_WIDTH + 1) + 16 + 1;

  // state from other domains, one synchronizer a bit
  logic [LEVELS-1:0] level_core;
  logic [LEVELS-1:0] level_seen;

  assign level_core = {mbist_mode, drop_count_gray, outstanding_gray, bist_fail, bist_done, bist_busy, underflow_sticky, drop_sticky, core_ready};

  for (genvar i = 0; i < LEVELS; i++) begin : g_level
    aou_sync u_sync (
      .clk(pclk),
      .d(level_core[i]),
      .q(level_seen[i])
    );
  end

  logic                    ready_seen;
  logic                    drop_seen;
  logic                    underflow_seen;
  logic                    busy_seen;
  logic                    done_seen;
  logic [MBIST_MACROS-1:0] fail_seen;
  logic [TAG_WIDTH:0]      outstanding_gray_seen;
  logic [15:0]             drop_count_gray_seen;
  logic                    mode_seen;

  assign {mode_seen, drop_count_gray_seen, outstanding_gray_seen, fail_seen, done_seen, busy_seen, underflow_seen, drop_seen, ready_seen} = level_seen;

  // gray to binary
  logic [TAG_WIDTH:0] outstanding_seen;
  logic [15:0]        drop_count_seen;

  always_comb begin
    for (int i = 0; i <= TAG_WIDTH; i++) begin
      outstanding_seen[i] = ^(outstanding_gray_seen >> i);
    end
    for (int i = 0; i < 16; i++) begin
      drop_count_seen[i] = ^(drop_count_gray_seen >> i);
    end
  end

  // status bits
  logic       bist_mode_seen;
  logic [4:0] status;

  assign bist_mode_seen = mode_seen & ~test_mode;
  assign status = {bist_mode_seen, underflow_seen, drop_seen, core_reset_seen, ready_seen};

  // read data and refusals, decided in the setup phase
  logic        respond;
  logic [9:0]  word;
  logic        mapped;
  logic [31:0] read_data;
  logic        refuse;

  assign respond = apb_psel & ~apb_pready;
  assign word = apb_paddr[11:2];
  assign mapped = (word[9:3] == 7'd0);

  always_comb begin
    read_data = '0;
    case (apb_paddr[11:0] & 12'hffc)
      REG_ID: read_data = ID_VALUE;
      REG_CTRL: read_data = {31'd0, stop_level};
      REG_STATUS: read_data = {27'd0, status};
      REG_OUTSTANDING: read_data = {22'd0, outstanding_seen};
      REG_DROP_COUNT: read_data = {16'd0, drop_count_seen};
      REG_MBIST_STATUS: read_data = {29'd0, mbist_fail, done_seen, busy_seen};
      REG_MBIST_FAIL: read_data = {13'd0, fail_seen};
      default: read_data = '0;
    endcase
  end

  always_comb begin
    refuse = ~mapped;
    if (apb_pwrite) begin
      case (apb_paddr[11:0] & 12'hffc)
        REG_CTRL, REG_STATUS: refuse = ~ready_seen;
        REG_MBIST_CTRL: refuse = apb_pwdata[0] & (core_reset_seen | ~bist_mode_seen);
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (reset) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= respond;
      apb_pslverr <= respond & refuse;
      if (respond && !apb_pwrite) begin
        apb_prdata <= read_data;
      end else begin
        apb_prdata <= '0;
      end
    end
  end

  // writes take effect as the access completes
  logic write;
  logic [2:0] write_word;

  assign write = apb_psel & apb_penable & apb_pready & apb_pwrite & ~apb_pslverr;
  assign write_word = word[2:0];

  // mbist_start pin, followed through reset so that a held pin is no edge
  logic start_pin;
  logic start_pin_last;
  logic start_request;

  always_ff @(posedge pclk) begin
    start_pin <= mbist_start;
    start_pin_last <= start_pin;
  end

  assign start_request = (write && write_word == REG_MBIST_CTRL[4:2] && apb_pwdata[0]) | (start_pin & ~start_pin_last);

  always_ff @(posedge pclk) begin
    if (reset) begin
      stop_level <= 1'b0;
      start_toggle <= 1'b0;
      drop_clear_toggle <= 1'b0;
      underflow_clear_toggle <= 1'b0;
    end else begin
      if (write && write_word == REG_CTRL[4:2]) begin
        stop_level <= apb_pwdata[0];
      end
      if (write && write_word == REG_STATUS[4:2] && apb_pwdata[2]) begin
        drop_clear_toggle <= ~drop_clear_toggle;
      end
      if (write && write_word == REG_STATUS[4:2] && apb_pwdata[3]) begin
        underflow_clear_toggle <= ~underflow_clear_toggle;
      end
      if (start_request) begin
        start_toggle <= ~start_toggle;
      end
    end
  end

  // bist summary pins
  always_ff @(posedge pclk) begin
    if (reset) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= done_seen;
      mbist_fail <= |fail_seen;
    end
  end

endmodule
