module aou_reset (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic mbist_mode,
  input  logic test_mode,
  output logic core_reset,
  output logic core_reset_n,
  output logic func_reset,
  output logic slice_reset_n,
  output logic bist_mode,
  output logic apb_reset_seen,
  output logic apb_reset,
  output logic core_reset_seen
);

  // core reset pin
  logic core_pin_sync;

  aou_sync u_core_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_pin_sync)
  );

  assign core_reset_n = core_pin_sync;
  assign core_reset = ~core_pin_sync;

  // bist mode pin
  logic mode_sync;
  logic mode_active;

  aou_sync u_mode_sync (
    .clk(clk),
    .d(mbist_mode),
    .q(mode_sync)
  );

  assign mode_active = mode_sync & ~test_mode;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bist_mode <= 1'b0;
    end else begin
      bist_mode <= mode_active;
    end
  end

  // functional reset stretch
  logic       hold;
  logic [2:0] stretch_count;

  assign hold = core_reset | mode_active;

  always_ff @(posedge clk) begin
    if (hold) begin
      stretch_count <= '0;
    end else if (stretch_count != 3'd7) begin
      stretch_count <= stretch_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    func_reset <= hold | (stretch_count != 3'd7);
    slice_reset_n <= ~hold & (stretch_count == 3'd7);
  end

  // apb reset state in the core domain
  // held four cycles past the pin so that a toggle cleared by the apb reset
  // reaches its core-side receiver while the receiver still ignores it
  logic       apb_pin_sync;
  logic [3:0] apb_release;

  aou_sync u_apb_state_sync (
    .clk(clk),
    .d(presetn),
    .q(apb_pin_sync)
  );

  always_ff @(posedge clk) begin
    if (!apb_pin_sync) begin
      apb_release <= '0;
    end else begin
      apb_release <= {apb_release[2:0], 1'b1};
    end
  end

  assign apb_reset_seen = ~apb_release[3];

  // apb reset pin
  logic apb_sync;

  aou_sync u_apb_reset_sync (
    .clk(pclk),
    .d(presetn),
    .q(apb_sync)
  );

  assign apb_reset = ~apb_sync;

  // core reset state in the apb domain
  logic core_state_sync;

  aou_sync u_core_state_sync (
    .clk(pclk),
    .d(rst_n),
    .q(core_state_sync)
  );

  assign core_reset_seen = ~core_state_sync;

endmodule
