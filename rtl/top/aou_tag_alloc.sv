module aou_tag_alloc
  import aou_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 read_valid,
  input  logic                 read_bank,
  input  logic                 admit,
  input  logic                 free_valid,
  input  logic [TAG_WIDTH-1:0] free_tag,
  output logic                 tag_ok,
  output logic [TAG_WIDTH-1:0] alloc_tag,
  output logic [TAG_WIDTH:0]   outstanding
);

  localparam int BANK_TAGS = TAGS / 2;
  localparam int INDEX_WIDTH = TAG_WIDTH - 1;

  // free vector, one half per descriptor macro
  logic [TAGS-1:0] free_vector;

  // precomputed free tag per macro
  logic [1:0]             candidate_valid;
  logic [INDEX_WIDTH-1:0] candidate_index [2];
  logic [BANK_TAGS-1:0]   candidate_onehot [2];

  // bank choice, away from the host read
  logic       bank;
  logic [1:0] allocate;

  assign bank = read_valid ? ~read_bank : ~candidate_valid[0];
  assign tag_ok = candidate_valid[bank];
  assign alloc_tag = {bank, candidate_index[bank]};
  assign allocate[0] = admit & ~bank;
  assign allocate[1] = admit & bank;

  // next candidate per bank
  logic [BANK_TAGS-1:0]   search [2];
  logic [1:0]             search_found;
  logic [INDEX_WIDTH-1:0] search_index [2];
  logic [BANK_TAGS-1:0]   clear_mask [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    aou_tag_decode #(
      .INDEX_WIDTH(INDEX_WIDTH)
    ) u_candidate_decode (
      .enable(candidate_valid[b]),
      .index(candidate_index[b]),
      .onehot(candidate_onehot[b])
    );

    // the candidate is excluded, so the search result is still free after an allocation
    assign search[b] = free_vector[b*BANK_TAGS +: BANK_TAGS] & ~candidate_onehot[b];

    aou_first_set #(
      .WIDTH(BANK_TAGS)
    ) u_search (
      .bits(search[b]),
      .found(search_found[b]),
      .index(search_index[b])
    );

    assign clear_mask[b] = candidate_onehot[b] & {BANK_TAGS{allocate[b]}};

    always_ff @(posedge clk) begin
      if (reset) begin
        candidate_valid[b] <= 1'b0;
      end else if (allocate[b] || !candidate_valid[b]) begin
        candidate_valid[b] <= search_found[b];
      end
    end

    always_ff @(posedge clk) begin
      if (allocate[b] || !candidate_valid[b]) begin
        candidate_index[b] <= search_index[b];
      end
    end
  end

  // freed tags
  logic [TAGS-1:0] set_mask;

  aou_tag_decode #(
    .INDEX_WIDTH(TAG_WIDTH)
  ) u_free_decode (
    .enable(free_valid),
    .index(free_tag),
    .onehot(set_mask)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      free_vector <= '1;
    end else begin
      free_vector <= (free_vector & ~{clear_mask[1], clear_mask[0]}) | set_mask;
    end
  end

  // tags in use
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else if (admit && !free_valid) begin
      outstanding <= outstanding + 1'b1;
    end else if (free_valid && !admit) begin
      outstanding <= outstanding - 1'b1;
    end
  end

  // checks start once a reset has been seen, since a simulation may start from random state
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (checking && !reset) begin
      assert (!admit || tag_ok);
      assert (!free_valid || !free_vector[free_tag]);
      assert (outstanding <= (TAG_WIDTH+1)'(TAGS));
    end
  end

endmodule
