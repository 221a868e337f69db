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
  input  logic                    start_echo,
  input  logic                    drop_clear_echo,
  input  logic                    underflow_clear_echo,
  input  logic                    count_toggle,
  output logic                    count_ack,
  input  logic [TAG_WIDTH+17:0]   count_word,
  input  logic                    bist_busy,
  input  logic                    bist_done,
  input  logic [MBIST_MACROS-1:0] bist_fail
);

  localparam int LEVELS = 10 + MBIST_MACROS;

  // state from other domains, one synchronizer a bit
  logic [LEVELS-1:0] level_core;
  logic [LEVELS-1:0] level_seen;

  assign level_core = {mbist_mode, underflow_clear_echo, drop_clear_echo, start_echo, count_toggle, bist_fail, bist_done, bist_busy, underflow_sticky, drop_sticky, core_ready};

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
  logic                    count_toggle_seen;
  logic [2:0]              echo_seen;
  logic                    mode_seen;

  assign {mode_seen, echo_seen, count_toggle_seen, fail_seen, done_seen, busy_seen, underflow_seen, drop_seen, ready_seen} = level_seen;

  // echoes of the toggles
  // an echo flips at the clk edge where its command acts, together with the
  // status it changes, so it takes one stage more than that status and is
  // never seen first
  logic [2:0] echo_late;

  always_ff @(posedge pclk) begin
    echo_late <= echo_seen;
  end

  logic start_wait;
  logic clear_wait;

  assign start_wait = start_toggle ^ echo_late[0];
  assign clear_wait = (drop_clear_toggle ^ echo_late[1]) | (underflow_clear_toggle ^ echo_late[2]);

  // counts, taken whole once the core has loaded a new word
  logic                  count_capture;
  logic                  count_valid;
  logic [TAG_WIDTH+17:0] count_seen;
  logic                  stop_seen;
  logic [15:0]           drop_count_seen;
  logic [TAG_WIDTH:0]    outstanding_seen;

  assign count_capture = count_toggle_seen ^ count_ack;

  always_ff @(posedge pclk) begin
    if (reset) begin
      count_ack <= 1'b0;
      count_valid <= 1'b0;
    end else if (count_capture) begin
      count_ack <= count_toggle_seen;
      count_valid <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (count_capture) begin
      count_seen <= count_word;
    end
  end

  assign {stop_seen, drop_count_seen, outstanding_seen} = count_seen;

  // after an apb reset, accesses wait until the core side has followed the
  // cleared toggles and the first count word has arrived
  logic settled;

  always_ff @(posedge pclk) begin
    if (reset) begin
      settled <= 1'b0;
    end else if (count_valid && !start_wait && !clear_wait) begin
      settled <= 1'b1;
    end
  end

  // status bits
  logic                    bist_mode_seen;
  logic [4:0]              status;
  logic                    busy_shown;
  logic                    done_shown;
  logic [MBIST_MACROS-1:0] fail_shown;

  assign bist_mode_seen = mode_seen & ~test_mode;
  assign status = {bist_mode_seen, underflow_seen, drop_seen, core_reset_seen, ready_seen};

  // from a start until the core has taken it, the previous run is hidden
  assign busy_shown = busy_seen | start_wait;
  assign done_shown = done_seen & ~start_wait;
  assign fail_shown = fail_seen & {MBIST_MACROS{~start_wait}};

  // read data and refusals
  logic        setup;
  logic [9:0]  word;
  logic        mapped;
  logic [31:0] read_data;
  logic        refuse;
  logic        acts_on_core;

  assign setup = apb_psel & ~apb_penable;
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
      REG_MBIST_STATUS: read_data = {29'd0, |fail_shown, done_shown, busy_shown};
      REG_MBIST_FAIL: read_data = {13'd0, fail_shown};
      default: read_data = '0;
    endcase
  end

  always_comb begin
    refuse = ~mapped;
    acts_on_core = 1'b0;
    case (apb_paddr[11:0] & 12'hffc)
      REG_CTRL, REG_STATUS: begin
        refuse = apb_pwrite & ~ready_seen;
        acts_on_core = apb_pwrite;
      end
      REG_MBIST_CTRL: begin
        refuse = apb_pwrite & apb_pwdata[0] & (core_reset_seen | ~bist_mode_seen);
      end
      default: begin
      end
    endcase
  end

  // wait states
  // a write to CTRL or STATUS completes once its effect shows in the pclk
  // domain: the stop in the count word, the clears in their echoes
  logic refused;
  logic hold;
  logic complete;

  always_ff @(posedge pclk) begin
    if (setup) begin
      refused <= refuse;
    end
  end

  always_comb begin
    hold = ~settled;
    case (apb_paddr[11:0] & 12'hffc)
      REG_CTRL: hold = ~settled | (apb_pwrite & ~refused & (stop_seen != stop_level));
      REG_STATUS: hold = ~settled | (apb_pwrite & ~refused & clear_wait);
      default: begin
      end
    endcase
  end

  always_comb begin
    if (setup) begin
      complete = settled & (refuse | ~acts_on_core);
    end else begin
      complete = apb_psel & ~apb_pready & ~hold;
    end
  end

  always_ff @(posedge pclk) begin
    if (reset) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= complete;
      apb_pslverr <= complete & (setup ? refuse : refused);
      if (complete && !apb_pwrite) begin
        apb_prdata <= read_data;
      end else begin
        apb_prdata <= '0;
      end
    end
  end

  // a write acts once: at the end of its setup phase, or, where the apb
  // reset held the registers then, at the end of the first access-phase
  // cycle after the reset. address, write and data hold still through the
  // access phase, and the refusal is the one that the setup phase decided.
  logic       write;
  logic       write_done;
  logic [2:0] write_word;

  assign write = apb_psel & apb_pwrite & ~write_done & (setup ? ~refuse : ~refused);
  assign write_word = word[2:0];

  always_ff @(posedge pclk) begin
    if (reset) begin
      write_done <= 1'b0;
    end else if (apb_pready) begin
      write_done <= 1'b0;
    end else if (write) begin
      write_done <= 1'b1;
    end
  end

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
      mbist_done <= settled & done_shown & ~start_request;
      mbist_fail <= settled & |fail_shown & ~start_request;
    end
  end

  // checks start once a reset has been seen, since a simulation may start from random state
  logic checking = 1'b0;

  always_ff @(posedge pclk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // the count word holds still for a whole pclk cycle before it is taken,
  // far longer than the skew that its maximum delay allows between bits
  logic [TAG_WIDTH+17:0] count_word_last;

  always_ff @(posedge pclk) begin
    count_word_last <= count_word;
  end

  always_ff @(posedge pclk) begin
    if (checking && !reset && count_capture) begin
      assert (count_word == count_word_last);
    end
  end

endmodule
