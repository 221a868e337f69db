module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  import aou_fault_pkg::*;

  reg [127:0] memory [0:255];

  // fault selection
  function automatic bit contains(input string text, input string part);
    integer i;
    contains = (part.len() == 0);
    for (i = 0; i + part.len() <= text.len(); i = i + 1) begin
      if (part.len() > 0 && text.substr(i, i + part.len() - 1) == part) begin
        contains = 1'b1;
      end
    end
  endfunction

  // the path search runs again only when the selection changes
  string path;
  bit    checked;
  bit    selected;
  string checked_scope;
  string checked_macro;

  function automatic [127:0] stuck_mask(input integer kind);
    if (selected && fault_kind == kind && fault_bit >= 0 && fault_bit < 128) begin
      stuck_mask = 128'd1 << fault_bit;
    end else begin
      stuck_mask = 128'd0;
    end
  endfunction

  // one read or write a clock with ce_in high, an unknown control corrupts the array
  integer j;

  always @(posedge clk) begin
    if (!checked || fault_scope != checked_scope || fault_macro != checked_macro) begin
      checked = 1'b1;
      path = $sformatf("%m");
      checked_scope = fault_scope;
      checked_macro = fault_macro;
      selected = contains(path, fault_scope) && contains(path, fault_macro);
    end
    if (ce_in === 1'b1 && (we_in === 1'b0 || we_in === 1'b1) && ^addr_in !== 1'bx) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 128'bx;
      end else begin
        rd_out <= (memory[addr_in] & ~stuck_mask(FAULT_DATA_STUCK_0)) | stuck_mask(FAULT_DATA_STUCK_1);
      end
    end else if (ce_in !== 1'b0) begin
      for (j = 0; j < 256; j = j + 1) begin
        memory[j] <= 128'bx;
      end
      rd_out <= 128'bx;
    end
  end

endmodule
