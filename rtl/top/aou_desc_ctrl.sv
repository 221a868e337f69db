module aou_desc_ctrl
  import aou_pkg::*;
(
  input  logic                 read_valid,
  input  logic [TAG_WIDTH-1:0] read_tag,
  input  logic                 admit,
  input  logic [TAG_WIDTH-1:0] alloc_tag,
  output logic [1:0]           ram_ce,
  output logic [1:0]           ram_we,
  output logic [7:0]           ram_addr [2]
);

  logic [1:0] read_here;
  logic [1:0] write_here;

  for (genvar b = 0; b < 2; b++) begin : g_ram
    assign read_here[b] = read_valid & (read_tag[TAG_WIDTH-1] == 1'(b));
    assign write_here[b] = admit & (alloc_tag[TAG_WIDTH-1] == 1'(b));
    assign ram_ce[b] = read_here[b] | write_here[b];
    assign ram_we[b] = write_here[b];
    assign ram_addr[b] = read_here[b] ? read_tag[7:0] : alloc_tag[7:0];
  end

endmodule
