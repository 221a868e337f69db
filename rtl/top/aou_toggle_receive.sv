module aou_toggle_receive (
  input  logic clk,
  input  logic toggle,
  input  logic hold,
  output logic pulse
);

  logic synced;
  logic last;

  aou_sync u_sync (
    .clk(clk),
    .d(toggle),
    .q(synced)
  );

  // follows the sender through either reset, so no edge appears on release
  always_ff @(posedge clk) begin
    last <= synced;
  end

  assign pulse = (synced ^ last) & ~hold;

endmodule
