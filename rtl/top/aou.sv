module aou
  import aou_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   rx_valid,
  output logic                   rx_ready,
  input  logic [DESC_WIDTH-1:0]  rx_desc,
  output logic                   host_valid,
  input  logic                   host_ready,
  output logic [DESC_WIDTH-1:0]  host_desc,
  output logic [TAG_WIDTH-1:0]   host_tag,
  input  logic                   cpl_valid,
  output logic                   cpl_ready,
  input  logic [TAG_WIDTH-1:0]   cpl_tag,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  input  logic                   mbist_mode,
  input  logic                   mbist_start,
  output logic                   mbist_done,
  output logic                   mbist_fail,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets and modes
  logic core_reset;
  logic core_reset_n;
  logic func_reset;
  logic slice_reset_n;
  logic bist_mode;
  logic apb_reset_seen;
  logic apb_reset;
  logic core_reset_seen;

  aou_reset u_reset (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .mbist_mode(mbist_mode),
    .test_mode(test_mode),
    .core_reset(core_reset),
    .core_reset_n(core_reset_n),
    .func_reset(func_reset),
    .slice_reset_n(slice_reset_n),
    .bist_mode(bist_mode),
    .apb_reset_seen(apb_reset_seen),
    .apb_reset(apb_reset),
    .core_reset_seen(core_reset_seen)
  );

  // slice buses
  logic [SLICES-1:0]       disp_valid;
  logic [TAG_WIDTH-1:0]    disp_tag;
  logic [BUCKET_WIDTH-1:0] disp_bucket;
  logic [SLICES-1:0]       cmp_valid;
  logic [BUCKET_WIDTH-1:0] cmp_bucket;
  logic [SLICES-1:0]       iss_valid;
  logic [SLICES-1:0]       iss_fast;
  logic [TAG_WIDTH-1:0]    iss_tag [SLICES];
  logic [SLICES-1:0]       iss_credit;
  logic [SLICES-1:0]       iss_fast_credit;
  logic [SLICES-1:0]       init_done;
  logic [SLICES-1:0]       err_underflow;
  logic [SLICES*BANKS-1:0] slice_bist_fail;

  // receive
  logic                    core_ready;
  logic                    stop;
  logic [SLICES-1:0]       credit_ok;
  logic                    tag_ok;
  logic                    admit;
  logic [DESC_WIDTH-1:0]   head_desc;
  logic [1:0]              head_slice;
  logic [BUCKET_WIDTH-1:0] head_bucket;
  logic [1:0]              held;

  aou_receive u_receive (
    .clk(clk),
    .reset(func_reset),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_desc(rx_desc),
    .core_ready(core_ready),
    .stop(stop),
    .credit_ok(credit_ok),
    .tag_ok(tag_ok),
    .admit(admit),
    .head_desc(head_desc),
    .head_slice(head_slice),
    .head_bucket(head_bucket),
    .held(held)
  );

  // tag allocation
  logic                 read_valid;
  logic [TAG_WIDTH-1:0] read_tag;
  logic                 free_valid;
  logic [TAG_WIDTH-1:0] free_tag;
  logic [TAG_WIDTH-1:0] alloc_tag;
  logic [TAG_WIDTH:0]   outstanding;

  aou_tag_alloc u_tag_alloc (
    .clk(clk),
    .reset(func_reset),
    .read_valid(read_valid),
    .read_bank(read_tag[TAG_WIDTH-1]),
    .admit(admit),
    .free_valid(free_valid),
    .free_tag(free_tag),
    .tag_ok(tag_ok),
    .alloc_tag(alloc_tag),
    .outstanding(outstanding)
  );

  // dispatch and tag map write
  logic        map_wen;
  logic [6:0]  map_waddr;
  logic [63:0] map_wdata;
  logic [63:0] map_wmask;

  aou_dispatch u_dispatch (
    .clk(clk),
    .reset(func_reset),
    .admit(admit),
    .head_slice(head_slice),
    .head_bucket(head_bucket),
    .alloc_tag(alloc_tag),
    .iss_valid(iss_valid),
    .credit_ok(credit_ok),
    .disp_valid(disp_valid),
    .disp_tag(disp_tag),
    .disp_bucket(disp_bucket),
    .map_wen(map_wen),
    .map_waddr(map_waddr),
    .map_wdata(map_wdata),
    .map_wmask(map_wmask)
  );

  // descriptor store
  logic [1:0]            ram_ce;
  logic [1:0]            ram_we;
  logic [7:0]            ram_addr [2];
  logic [DESC_WIDTH-1:0] ram_rdata [2];
  logic [2:0]            local_bist_fail;
  logic [MBIST_CMD_WIDTH-1:0] bist_cmd;

  aou_desc_ctrl u_desc_ctrl (
    .read_valid(read_valid),
    .read_tag(read_tag),
    .admit(admit),
    .alloc_tag(alloc_tag),
    .ram_ce(ram_ce),
    .ram_we(ram_we),
    .ram_addr(ram_addr)
  );

  aou_ram_256x128 u_desc_ram_0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .ce(ram_ce[0]),
    .we(ram_we[0]),
    .addr(ram_addr[0]),
    .wdata(head_desc),
    .rdata(ram_rdata[0]),
    .mbist_mode(bist_mode),
    .mbist_cmd(bist_cmd),
    .mbist_fail(local_bist_fail[0])
  );

  aou_ram_256x128 u_desc_ram_1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .ce(ram_ce[1]),
    .we(ram_we[1]),
    .addr(ram_addr[1]),
    .wdata(head_desc),
    .rdata(ram_rdata[1]),
    .mbist_mode(bist_mode),
    .mbist_cmd(bist_cmd),
    .mbist_fail(local_bist_fail[1])
  );

  // completion
  logic        taken_valid;
  logic [TAG_WIDTH-1:0] taken_tag;
  logic        map_ren;
  logic [6:0]  map_raddr;
  logic [63:0] map_rdata;
  logic        drop;

  aou_completion u_completion (
    .clk(clk),
    .reset(func_reset),
    .core_ready(core_ready),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_tag(cpl_tag),
    .taken_valid(taken_valid),
    .taken_tag(taken_tag),
    .map_ren(map_ren),
    .map_raddr(map_raddr),
    .map_rdata(map_rdata),
    .cmp_valid(cmp_valid),
    .cmp_bucket(cmp_bucket),
    .free_valid(free_valid),
    .free_tag(free_tag),
    .drop(drop)
  );

  aou_rf_128x64 u_tag_map (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .ren(map_ren),
    .raddr(map_raddr),
    .rdata(map_rdata),
    .wen(map_wen),
    .waddr(map_waddr),
    .wdata(map_wdata),
    .wmask(map_wmask),
    .mbist_mode(bist_mode),
    .mbist_cmd(bist_cmd),
    .mbist_fail(local_bist_fail[2])
  );

  // issued tags to the host
  logic host_space;
  logic pick;

  aou_merge u_merge (
    .clk(clk),
    .reset(func_reset),
    .iss_valid(iss_valid),
    .iss_fast(iss_fast),
    .iss_tag(iss_tag),
    .iss_credit(iss_credit),
    .iss_fast_credit(iss_fast_credit),
    .host_space(host_space),
    .pick(pick),
    .read_valid(read_valid),
    .read_tag(read_tag)
  );

  aou_host_out u_host_out (
    .clk(clk),
    .reset(func_reset),
    .pick(pick),
    .read_valid(read_valid),
    .read_tag(read_tag),
    .ram_rdata(ram_rdata),
    .host_space(host_space),
    .host_valid(host_valid),
    .host_ready(host_ready),
    .host_desc(host_desc),
    .host_tag(host_tag),
    .taken_valid(taken_valid),
    .taken_tag(taken_tag)
  );

  // core side of the registers
  logic                  stop_level;
  logic                  start_toggle;
  logic                  drop_clear_toggle;
  logic                  underflow_clear_toggle;
  logic                  bist_start;
  logic                  drop_sticky;
  logic                  underflow_sticky;
  logic                  start_echo;
  logic                  drop_clear_echo;
  logic                  underflow_clear_echo;
  logic                  count_toggle;
  logic                  count_ack;
  logic [TAG_WIDTH+17:0] count_word;

  aou_core_regs u_core_regs (
    .clk(clk),
    .core_reset(core_reset),
    .func_reset(func_reset),
    .apb_reset_seen(apb_reset_seen),
    .init_done(init_done),
    .core_ready(core_ready),
    .stop_level(stop_level),
    .stop(stop),
    .start_toggle(start_toggle),
    .drop_clear_toggle(drop_clear_toggle),
    .underflow_clear_toggle(underflow_clear_toggle),
    .bist_start(bist_start),
    .drop(drop),
    .err_underflow(err_underflow),
    .drop_sticky(drop_sticky),
    .underflow_sticky(underflow_sticky),
    .start_echo(start_echo),
    .drop_clear_echo(drop_clear_echo),
    .underflow_clear_echo(underflow_clear_echo),
    .outstanding(outstanding),
    .held(held),
    .count_toggle(count_toggle),
    .count_ack(count_ack),
    .count_word(count_word)
  );

  // memory bist
  logic                    bist_busy;
  logic                    bist_done;
  logic [MBIST_MACROS-1:0] bist_fail;

  aou_mbist u_mbist (
    .clk(clk),
    .reset(core_reset),
    .bist_mode(bist_mode),
    .start(bist_start),
    .local_fail(local_bist_fail),
    .slice_fail(slice_bist_fail),
    .cmd(bist_cmd),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail)
  );

  // apb registers
  aou_apb_regs u_apb_regs (
    .pclk(pclk),
    .reset(apb_reset),
    .core_reset_seen(core_reset_seen),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .mbist_mode(mbist_mode),
    .test_mode(test_mode),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .stop_level(stop_level),
    .start_toggle(start_toggle),
    .drop_clear_toggle(drop_clear_toggle),
    .underflow_clear_toggle(underflow_clear_toggle),
    .core_ready(core_ready),
    .drop_sticky(drop_sticky),
    .underflow_sticky(underflow_sticky),
    .start_echo(start_echo),
    .drop_clear_echo(drop_clear_echo),
    .underflow_clear_echo(underflow_clear_echo),
    .count_toggle(count_toggle),
    .count_ack(count_ack),
    .count_word(count_word),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // slices
  aou_slice u_slice_0 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .disp_valid(disp_valid[0]),
    .disp_tag(disp_tag),
    .disp_bucket(disp_bucket),
    .cmp_valid(cmp_valid[0]),
    .cmp_bucket(cmp_bucket),
    .iss_valid(iss_valid[0]),
    .iss_fast(iss_fast[0]),
    .iss_tag(iss_tag[0]),
    .iss_credit(iss_credit[0]),
    .iss_fast_credit(iss_fast_credit[0]),
    .init_done(init_done[0]),
    .err_underflow(err_underflow[0]),
    .mbist_mode(bist_mode),
    .mbist_cmd(bist_cmd),
    .mbist_fail(slice_bist_fail[3:0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:0]),
    .scan_out(scan_out[5:0])
  );

  aou_slice u_slice_1 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .disp_valid(disp_valid[1]),
    .disp_tag(disp_tag),
    .disp_bucket(disp_bucket),
    .cmp_valid(cmp_valid[1]),
    .cmp_bucket(cmp_bucket),
    .iss_valid(iss_valid[1]),
    .iss_fast(iss_fast[1]),
    .iss_tag(iss_tag[1]),
    .iss_credit(iss_credit[1]),
    .iss_fast_credit(iss_fast_credit[1]),
    .init_done(init_done[1]),
    .err_underflow(err_underflow[1]),
    .mbist_mode(bist_mode),
    .mbist_cmd(bist_cmd),
    .mbist_fail(slice_bist_fail[7:4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:6]),
    .scan_out(scan_out[11:6])
  );

  aou_slice u_slice_2 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .disp_valid(disp_valid[2]),
    .disp_tag(disp_tag),
    .disp_bucket(disp_bucket),
    .cmp_valid(cmp_valid[2]),
    .cmp_bucket(cmp_bucket),
    .iss_valid(iss_valid[2]),
    .iss_fast(iss_fast[2]),
    .iss_tag(iss_tag[2]),
    .iss_credit(iss_credit[2]),
    .iss_fast_credit(iss_fast_credit[2]),
    .init_done(init_done[2]),
    .err_underflow(err_underflow[2]),
    .mbist_mode(bist_mode),
    .mbist_cmd(bist_cmd),
    .mbist_fail(slice_bist_fail[11:8]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[17:12]),
    .scan_out(scan_out[17:12])
  );

  aou_slice u_slice_3 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .disp_valid(disp_valid[3]),
    .disp_tag(disp_tag),
    .disp_bucket(disp_bucket),
    .cmp_valid(cmp_valid[3]),
    .cmp_bucket(cmp_bucket),
    .iss_valid(iss_valid[3]),
    .iss_fast(iss_fast[3]),
    .iss_tag(iss_tag[3]),
    .iss_credit(iss_credit[3]),
    .iss_fast_credit(iss_fast_credit[3]),
    .init_done(init_done[3]),
    .err_underflow(err_underflow[3]),
    .mbist_mode(bist_mode),
    .mbist_cmd(bist_cmd),
    .mbist_fail(slice_bist_fail[15:12]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:18]),
    .scan_out(scan_out[23:18])
  );

  // the top's own chains are stitched at scan insertion
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_SCAN_CHAINS] = '0;

endmodule
