module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [6:0]  raddr_in,
  input  wire        ren_in,
  input  wire        rclk,
  input  wire [6:0]  waddr_in,
  input  wire        wen_in,
  input  wire        wclk,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  import aou_fault_pkg::*;

  reg [63:0] memory [0:127];

  string path;

  initial begin
    path = $sformatf("%m");
  end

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

  function automatic bit faulted(input integer kind);
    faulted = (fault_kind == kind) && (fault_bit >= 0) && (fault_bit < 64) &&
              contains(path, fault_scope) && contains(path, fault_macro);
  endfunction

  function automatic [63:0] fault_bit_mask(input integer kind);
    fault_bit_mask = faulted(kind) ? (64'd1 << fault_bit) : 64'd0;
  endfunction

  // read, old word on a write to the same row at the same edge
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (memory[raddr_in] & ~fault_bit_mask(FAULT_DATA_STUCK_0)) | fault_bit_mask(FAULT_DATA_STUCK_1);
    end
  end

  // masked write
  function automatic [63:0] merge(input [63:0] old_word, input [63:0] data, input [63:0] mask);
    merge = (old_word & ~mask) | (data & mask);
  endfunction

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= merge(memory[waddr_in], wdata_in, wmask_in | fault_bit_mask(FAULT_MASK_ALWAYS));
    end
  end

endmodule
