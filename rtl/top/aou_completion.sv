module aou_completion
  import aou_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    core_ready,
  input  logic                    cpl_valid,
  output logic                    cpl_ready,
  input  logic [TAG_WIDTH-1:0]    cpl_tag,
  input  logic                    taken_valid,
  input  logic [TAG_WIDTH-1:0]    taken_tag,
  output logic                    map_ren,
  output logic [6:0]              map_raddr,
  input  logic [63:0]             map_rdata,
  output logic [SLICES-1:0]       cmp_valid,
  output logic [BUCKET_WIDTH-1:0] cmp_bucket,
  output logic                    free_valid,
  output logic [TAG_WIDTH-1:0]    free_tag,
  output logic                    drop
);

  // c1 input register
  logic                 c1_valid;
  logic [TAG_WIDTH-1:0] c1_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      cpl_ready <= 1'b0;
      c1_valid <= 1'b0;
    end else begin
      cpl_ready <= core_ready;
      c1_valid <= cpl_valid & cpl_ready;
    end
  end

  always_ff @(posedge clk) begin
    c1_tag <= cpl_tag;
  end

  // c2 at-host check
  // the tag map is read for every completion, so the lookup only feeds flops
  logic [TAGS-1:0] at_host;
  logic            known;

  assign known = at_host[c1_tag];
  assign map_ren = c1_valid;
  assign map_raddr = c1_tag[TAG_WIDTH-1:2];

  // a tag is marked the cycle after the host takes it, so a completion offered
  // in the same cycle as the host handshake finds it clear and is dropped
  logic [TAGS-1:0] set_mask;
  logic [TAGS-1:0] clear_mask;

  aou_tag_decode #(
    .INDEX_WIDTH(TAG_WIDTH)
  ) u_set_decode (
    .enable(taken_valid),
    .index(taken_tag),
    .onehot(set_mask)
  );

  // clearing a bit that is already clear does nothing, so the lookup is kept off this path
  aou_tag_decode #(
    .INDEX_WIDTH(TAG_WIDTH)
  ) u_clear_decode (
    .enable(c1_valid),
    .index(c1_tag),
    .onehot(clear_mask)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      at_host <= '0;
    end else begin
      at_host <= (at_host & ~clear_mask) | set_mask;
    end
  end

  // c2 result register
  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
      drop <= 1'b0;
    end else begin
      free_valid <= c1_valid & known;
      drop <= c1_valid & ~known;
    end
  end

  always_ff @(posedge clk) begin
    free_tag <= c1_tag;
  end

  // c3 tag map data to the slices
  logic [15:0] map_entry;

  assign map_entry = map_rdata[{free_tag[1:0], 4'd0} +: 16];

  always_ff @(posedge clk) begin
    if (reset) begin
      cmp_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        cmp_valid[s] <= free_valid & (map_entry[13:12] == 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (free_valid) begin
      cmp_bucket <= map_entry[BUCKET_WIDTH-1:0];
    end
  end

  // checks start once a reset has been seen, since a simulation may start from random state
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !reset) begin
      assert (!(taken_valid && at_host[taken_tag]));
      assert (!free_valid || map_entry[15:14] == 2'b00);
    end
  end

endmodule
