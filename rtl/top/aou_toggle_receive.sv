module aou_toggle_receive (
  input  logic clk,
  input  logic toggle,
  input  logic hold,
  output logic pulse,
  output logic echo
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

  // flips at the edge where the pulse acts, for the sender to see
  assign echo = last;

endmodule
