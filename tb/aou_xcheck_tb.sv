`timescale 1ns / 1ps

module aou_xcheck_tb;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg pclk = 1'b0;
  reg presetn = 1'b0;
  reg rx_valid = 1'b0;
  reg [127:0] rx_desc = 128'h0;
  reg host_ready = 1'b0;
  reg cpl_valid = 1'b0;
  reg [8:0] cpl_tag = 9'h0;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [11:0] apb_paddr = 12'h0;
  reg [31:0] apb_pwdata = 32'h0;
  reg mbist_mode = 1'b0;
  reg mbist_start = 1'b0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [30:0] scan_in = 31'h0;

  wire rx_ready;
  wire host_valid;
  wire [127:0] host_desc;
  wire [8:0] host_tag;
  wire cpl_ready;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire mbist_done;
  wire mbist_fail;
  wire [30:0] scan_out;

  aou dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_desc(rx_desc),
    .host_valid(host_valid),
    .host_ready(host_ready),
    .host_desc(host_desc),
    .host_tag(host_tag),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_tag(cpl_tag),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.4545 clk = !clk;

  initial begin
    #3.1;
    forever #5.0 pclk = !pclk;
  end

  integer core_cycles = 0;
  integer apb_cycles = 0;
  integer unknowns = 0;
  integer issued = 0;
  reg [8:0] tags [0:63];

  // judged once each reset has had time to act
  always @(negedge clk) begin
    core_cycles = core_cycles + 1;
    if (core_cycles > 12 && (^{rx_ready, cpl_ready, host_valid}) === 1'bx) begin
      unknowns = unknowns + 1;
      if (unknowns <= 10)
        $display("XCHECK unknown at %0t: rx_ready %b cpl_ready %b host_valid %b", $time, rx_ready, cpl_ready,
                 host_valid);
    end
  end

  always @(negedge pclk) begin
    apb_cycles = apb_cycles + 1;
    if (apb_cycles > 5 && (^{apb_pready, apb_pslverr, mbist_done, mbist_fail}) === 1'bx) begin
      unknowns = unknowns + 1;
      if (unknowns <= 10)
        $display("XCHECK unknown at %0t: apb_pready %b apb_pslverr %b mbist_done %b mbist_fail %b", $time,
                 apb_pready, apb_pslverr, mbist_done, mbist_fail);
    end
  end

  // host side: take every issue and complete it a few cycles later
  always @(negedge clk) begin
    cpl_valid <= 1'b0;
    if (host_valid === 1'b1 && host_ready === 1'b1) begin
      tags[issued % 64] <= host_tag;
      issued <= issued + 1;
    end
    if (issued > 0 && core_cycles % 4 == 0 && cpl_ready === 1'b1) begin
      cpl_valid <= 1'b1;
      cpl_tag <= tags[(core_cycles / 4) % (issued < 64 ? issued : 64)];
    end
  end

  task apb_read(input [11:0] addr);
    begin
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = addr;
      @(negedge pclk);
      apb_penable = 1'b1;
      while (apb_pready !== 1'b1)
        @(negedge pclk);
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  integer i;

  initial begin
    repeat (20) @(posedge clk);
    #0.3 rst_n = 1'b1;
    repeat (6) @(posedge pclk);
    #2.7 presetn = 1'b1;
    wait (cpl_ready === 1'b1);
    host_ready = 1'b1;

    // a short burst of traffic and register reads
    for (i = 0; i < 200; i = i + 1) begin
      @(negedge clk);
      rx_valid = (i % 3) != 2;
      rx_desc = {32'h0, i[31:0], 30'h0, i[25:0], 8'h0};
    end
    apb_read(12'h000);
    apb_read(12'h008);

    // each reset alone in mid-traffic: gated flops must still be cleared
    #0.2 rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #0.3 rst_n = 1'b1;
    wait (cpl_ready === 1'b1);
    for (i = 200; i < 300; i = i + 1) begin
      @(negedge clk);
      rx_valid = (i % 2) != 0;
      rx_desc = {32'h0, i[31:0], 30'h0, i[25:0], 8'h0};
    end
    @(posedge pclk);
    #3.3 presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #2.7 presetn = 1'b1;
    for (i = 300; i < 400; i = i + 1) begin
      @(negedge clk);
      rx_valid = (i % 2) != 0;
      rx_desc = {32'h0, i[31:0], 30'h0, i[25:0], 8'h0};
    end
    @(negedge clk);
    rx_valid = 1'b0;
    apb_read(12'h000);
    apb_read(12'h008);
    apb_read(12'h00c);
    apb_read(12'h018);
    repeat (400) @(posedge clk);

    if (unknowns == 0 && issued > 0) begin
      $display("XCHECK PASS: %0d issued, no unknown control output", issued);
    end else begin
      $display("XCHECK FAIL: %0d unknown samples, %0d issued", unknowns, issued);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK FAIL: time limit");
    $finish;
  end

endmodule
